# ===========================================================================
# flat_timing.mk  Flat timing across the levels and SLVT share
# ===========================================================================

.PHONY: flat-timing flat-timing-signoff flat-timing-inputs flat-timing-fault vt-share vt-share-signoff vt-share-fault

# ---------------------------------------------------------------------------
# Tool and design
# ---------------------------------------------------------------------------

# Every session runs on three threads, to stay within this work's share.
FLAT_THREADS := 3
FLAT_BATCH    = $(LAYPNR) -exit -threads $(FLAT_THREADS)

FLAT_DIR       := build/flat_timing
FLAT_TOP       := cla_top
FLAT_PART      := cla_part
FLAT_INSTANCES := u_part0 u_part1 u_part2 u_part3
FLAT_CORNERS   := SS FF
FLAT_MODES     := func shift
FLAT_SDC_func  := sdc/cla_top.sdc
FLAT_SDC_shift := sdc/cla_top_shift.sdc
FLAT_PATHS     := 5

FLAT_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
FLAT_MACROS         := fakeram7_64x256

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

FLAT_NLDM_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef
FLAT_LEFS     = $(FLAT_LEF_DIR)/asap7_tech_1x_201209.lef \
                $(foreach vt,L SL R,$(FLAT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(FLAT_MACROS),$(FLAT_LEF_DIR)/$(macro).lef)

# The platform's WC_NLDM_LIB_FILES (SS) or BC_NLDM_LIB_FILES (FF) for each
# Vt that the flow uses, then the macro's single view
flat_cell_files = AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
                  OA_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib \
                  SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
flat_liberty    = $(foreach vt,LVT SLVT RVT,$(addprefix $(FLAT_NLDM_DIR)/asap7sc7p5t_,$(call flat_cell_files,$(vt),$(1)))) \
                  $(foreach macro,$(FLAT_MACROS),$(FLAT_NLDM_DIR)/$(macro).lib)

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Until sign-off has run, the netlists come from the latest databases and the
# SPEF from the layout tool's estimates. ASAP7 has one set of wire values,
# so one estimate serves both corners. @CORNER@ in a SPEF path stands for SS
# or FF.
FLAT_DEV_DIR      := $(FLAT_DIR)/dev
FLAT_TOP_ODB      ?= build/cla_top/revA/3_place.odb
FLAT_TOP_ROUTED   ?= 0
FLAT_PART_ODB     ?= build/cla_part/arr1/5_1_grt.odb
FLAT_PART_ROUTED  ?= 1
FLAT_TOP_VIEW_LIB ?= build/cla_part/views/cla_part_slow.lib

FLAT_RUN          ?= dev
FLAT_TOP_NETLIST  ?= $(FLAT_DEV_DIR)/cla_top.v
FLAT_PART_NETLIST ?= $(FLAT_DEV_DIR)/cla_part.v
FLAT_TOP_SPEF     ?= $(FLAT_DEV_DIR)/cla_top.estimated.spef
FLAT_PART_SPEF    ?= $(FLAT_DEV_DIR)/cla_part.estimated.spef
FLAT_PARASITICS   ?= spef
FLAT_CLOCKS       ?= ideal

# Sign-off's own outputs, from runs with --out under this folder
FLAT_PART_OUT ?= build/signoff/cla_part
FLAT_TOP_OUT  ?= build/signoff/cla_top_a

# The databases belong to other flows, so they are never prerequisites here:
# make would rebuild them in those flows' folders. They are only checked.
flat-timing-inputs:
	@mkdir -p $(FLAT_DEV_DIR)
	@for file in $(FLAT_TOP_ODB) $(FLAT_PART_ODB) $(FLAT_TOP_VIEW_LIB); do \
	    [ -f $$file ] || { echo "FAIL input missing: $$file"; exit 1; }; \
	done
	STAGE_ODB=$(FLAT_TOP_ODB) STAGE_NETLIST=$(FLAT_DEV_DIR)/cla_top.v \
	    $(FLAT_BATCH) flow/write_netlist.tcl > $(FLAT_DEV_DIR)/cla_top.v.log 2>&1
	STAGE_ODB=$(FLAT_PART_ODB) STAGE_NETLIST=$(FLAT_DEV_DIR)/cla_part.v \
	    $(FLAT_BATCH) flow/write_netlist.tcl > $(FLAT_DEV_DIR)/cla_part.v.log 2>&1
	STAGE_ODB=$(FLAT_TOP_ODB) STAGE_ROUTED=$(FLAT_TOP_ROUTED) STAGE_SPEF=$(FLAT_DEV_DIR)/cla_top.estimated.spef \
	    STAGE_LIBERTY="$(call flat_liberty,SS) $(FLAT_TOP_VIEW_LIB)" \
	    $(FLAT_BATCH) flow/checks/estimate_spef.tcl > $(FLAT_DEV_DIR)/cla_top.spef.log 2>&1
	STAGE_ODB=$(FLAT_PART_ODB) STAGE_ROUTED=$(FLAT_PART_ROUTED) STAGE_SPEF=$(FLAT_DEV_DIR)/cla_part.estimated.spef \
	    STAGE_LIBERTY="$(call flat_liberty,SS)" \
	    $(FLAT_BATCH) flow/checks/estimate_spef.tcl > $(FLAT_DEV_DIR)/cla_part.spef.log 2>&1

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# One session for each corner and mode, with that corner's libraries alone.
# A session passes only if it exits cleanly, its last line is COMPLETE, so
# that a crash or a cut-short run fails too, and its report's worst setup
# and hold slack are both at least zero.
define flat_session
FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(FLAT_SDC_$(2)) \
FLAT_TOP=$(FLAT_TOP) FLAT_PART=$(FLAT_PART) FLAT_INSTANCES="$(FLAT_INSTANCES)" \
FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBERTY="$(call flat_liberty,$(1))" FLAT_PHYSICAL_CELLS="$(FLAT_PHYSICAL_CELLS)" \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PARASITICS=$(FLAT_PARASITICS) \
FLAT_TOP_SPEF=$(subst @CORNER@,$(1),$(FLAT_TOP_SPEF)) FLAT_PART_SPEF=$(subst @CORNER@,$(1),$(FLAT_PART_SPEF)) \
FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PATHS=$(FLAT_PATHS) FLAT_REPORT=$(3)/$(1)_$(2).rpt \
FLAT_ACCEPT_WARNINGS="$(FLAT_ACCEPT_WARNINGS)" FLAT_UNANNOTATED_MESSAGE=$(FLAT_UNANNOTATED_MESSAGE) \
FLAT_OPEN_NET_MESSAGE=$(FLAT_OPEN_NET_MESSAGE) \
    $(FLAT_BATCH) flow/checks/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1; \
status=$$?; \
grep -E "^(FLAT|FAIL)|ERROR" $(3)/$(1)_$(2).log; \
[ $$status -eq 0 ] && [ "$$(tail -n 1 $(3)/$(1)_$(2).log)" = COMPLETE ] && \
awk '/^setup worst slack/ { setup = $$4; found++ } /^hold worst slack/ { hold = $$4; found++ } \
     END { if (found != 2) { print "FAIL slack: no worst slack lines in the report"; exit 1 } \
           if (setup < 0 || hold < 0) { print "FAIL slack: setup " setup " ps, hold " hold " ps"; exit 1 } }' \
    $(3)/$(1)_$(2).rpt
endef

FLAT_RUN_DIR = $(FLAT_DIR)/$(FLAT_RUN)

# Message ids that a run reports but does not fail on, empty by default. A
# route with an open net gives STA-3192 for it, and a record run may name it.
# Nets without parasitics give STA-3366, which the script's annotation check
# judges instead.
FLAT_ACCEPT_WARNINGS     ?=
FLAT_OPEN_NET_MESSAGE    := STA-3192
FLAT_UNANNOTATED_MESSAGE := STA-3366

flat-timing: $(if $(filter dev,$(FLAT_RUN)),flat-timing-inputs)
	@mkdir -p $(FLAT_RUN_DIR)
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	    ( $(call flat_session,$(corner),$(mode),$(FLAT_RUN_DIR)) ) || failed=$$((failed + 1));)) \
	echo "flat timing: $$failed of $(words $(foreach corner,$(FLAT_CORNERS),$(FLAT_MODES))) sessions failed or missed, reports in $(FLAT_RUN_DIR)"; \
	[ $$failed -eq 0 ]

# Revision B runs in a folder of its own (FLAT_SIGNOFF_RUN=signoff_b)
FLAT_SIGNOFF_RUN ?= signoff

flat-timing-signoff:
	$(MAKE) --no-print-directory flat-timing FLAT_RUN=$(FLAT_SIGNOFF_RUN) FLAT_CLOCKS=propagated FLAT_PARASITICS=spef \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v FLAT_PART_NETLIST=$(FLAT_PART_OUT)/layout/final.v \
	    FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/@CORNER@.spef FLAT_PART_SPEF=$(FLAT_PART_OUT)/parasitics/@CORNER@.spef

# Each bad input must stop the session with its own message. The cut clock
# pin is read without SPEF once, because the SPEF no longer matches the
# netlist and stops the run before the clock check.
FLAT_FAULT_DIR := $(FLAT_DIR)/faults

flat-timing-fault: flat-timing-inputs
	@mkdir -p $(FLAT_FAULT_DIR)
	@python3 tests/faults/flat_faults.py clock-cut $(FLAT_DEV_DIR)/cla_part.v $(FLAT_FAULT_DIR)/clock_cut/cla_part.v
	@mkdir -p $(FLAT_FAULT_DIR)/sdc_typo
	@sed 's/get_ports drn_ready\]/get_ports drn_ready_typo]/' $(FLAT_SDC_func) > $(FLAT_FAULT_DIR)/sdc_typo/cla_top.sdc
	@missed=0; \
	for fault in clock_cut clock_cut_spef missing_spef swapped_spef sdc_typo; do \
	    settings="FLAT_RUN=faults/$$fault FLAT_CORNERS=SS FLAT_MODES=func"; \
	    case $$fault in \
	        clock_cut)      expected="unclocked"; \
	                        settings="$$settings FLAT_PART_NETLIST=$(FLAT_FAULT_DIR)/clock_cut/cla_part.v FLAT_PARASITICS=none";; \
	        clock_cut_spef) expected="partition SPEF at u_part0 read with warnings"; \
	                        settings="$$settings FLAT_PART_NETLIST=$(FLAT_FAULT_DIR)/clock_cut/cla_part.v";; \
	        missing_spef)   expected="partition SPEF missing"; \
	                        settings="$$settings FLAT_PART_SPEF=$(FLAT_FAULT_DIR)/missing_spef/none.spef";; \
	        swapped_spef)   expected="top SPEF read with warnings"; \
	                        settings="$$settings FLAT_TOP_SPEF=$(FLAT_PART_SPEF)";; \
	        sdc_typo)       expected="SDC read with warnings"; \
	                        settings="$$settings FLAT_SDC_func=$(FLAT_FAULT_DIR)/sdc_typo/cla_top.sdc";; \
	    esac; \
	    $(MAKE) --no-print-directory flat-timing $$settings > $(FLAT_FAULT_DIR)/$$fault.log 2>&1; \
	    status=$$?; \
	    found=$$(grep "^FAIL" $(FLAT_FAULT_DIR)/$$fault.log | grep -F -m 1 "$$expected"); \
	    if [ $$status -ne 0 ] && [ -n "$$found" ]; then \
	        echo "caught  $$fault: $$found"; \
	    else \
	        echo "missed  $$fault"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	[ $$missed -eq 0 ]

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------

# The specification's limit on SLVT cells at each level, in percent
VT_SHARE_LIMIT     := 25
VT_PART_NETLIST    ?= $(FLAT_PART_NETLIST)
VT_TOP_NETLIST     ?= $(FLAT_TOP_NETLIST)
VT_SHARE_OPTIONS    = --limit $(VT_SHARE_LIMIT) --physical $(foreach pattern,$(FLAT_PHYSICAL_CELLS),'$(pattern)') \
                      --macros $(FLAT_MACROS)

# Both levels are counted before the verdict.
vt-share:
	@failed=0; \
	python3 flow/checks/vt_share.py $(VT_PART_NETLIST) --module $(FLAT_PART) $(VT_SHARE_OPTIONS) || failed=1; \
	python3 flow/checks/vt_share.py $(VT_TOP_NETLIST) --module $(FLAT_TOP) --blocks $(FLAT_PART) \
	    $(VT_SHARE_OPTIONS) || failed=1; \
	[ $$failed -eq 0 ]

vt-share-signoff:
	$(MAKE) --no-print-directory vt-share VT_PART_NETLIST=$(FLAT_PART_OUT)/layout/final.v \
	    VT_TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v

# A copy of the top with SLVT at 30% must fail.
vt-share-fault:
	@python3 tests/faults/flat_faults.py slvt-over $(VT_TOP_NETLIST) 30 $(FLAT_FAULT_DIR)/slvt_over/cla_top.v
	@python3 flow/checks/vt_share.py $(FLAT_FAULT_DIR)/slvt_over/cla_top.v --module $(FLAT_TOP) \
	    --blocks $(FLAT_PART) $(VT_SHARE_OPTIONS) > $(FLAT_FAULT_DIR)/slvt_over.log 2>&1; \
	status=$$?; \
	verdict=$$(tail -n 1 $(FLAT_FAULT_DIR)/slvt_over.log); \
	case "$$status $$verdict" in \
	    "1 FAIL SLVT share"*) echo "caught  slvt_over: $$verdict";; \
	    *) echo "missed  slvt_over"; exit 1;; \
	esac
