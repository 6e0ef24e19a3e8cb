# ===========================================================================
# checks.mk  Floorplan and scan checks of the placed levels
# ===========================================================================

ifndef VIEW_BATCH
include tools/flow.mk
endif

.PHONY: check-floorplan-part check-floorplan-top check-floorplan-faults check-pins check-pins-faults

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

PLATFORM_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LEFS    ?= $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
                    $(foreach vt,L SL R,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(PLATFORM_LEF_DIR)/fakeram7_64x256.lef

PART_ARRANGEMENT   ?= 1
PART_CHECK_DIR     ?= build/cla_part/arr$(PART_ARRANGEMENT)
PART_CHECK_DEF     ?= $(PART_CHECK_DIR)/3_place.def
PART_CHECK_CONFIG  ?= flow/cla_part/config.mk
PART_CHECK_REGIONS ?= $(dir $(PART_CHECK_DEF))cla_part_geometry.tcl

TOP_REVISION     ?= A
TOP_CHECK_DEF    ?= build/cla_top/rev$(TOP_REVISION)/3_place.def
TOP_CHECK_CONFIG ?= flow/cla_top/config.mk
PART_LEF         ?= build/cla_part/views/cla_part.lef

CHECK_DIR ?= build/checks

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The script runs on DEF, because the viewer cannot read the layout tool's
# database. A run passes only if it exits cleanly and its last line is PASS,
# so that a crash or a cut-short report fails too.
define floorplan_check
@mkdir -p $(CHECK_DIR)
@CHECK_DEF=$(1) CHECK_CONFIG=$(2) CHECK_GEOMETRY=$(3) CHECK_LEFS="$(4)" CHECK_REVISION=$(TOP_REVISION) \
    $(VIEW_BATCH) flow/checks/floorplan_check.tcl > $(CHECK_DIR)/$(5).log 2>&1; \
    status=$$?; \
    grep -E "^(FIGURE|VIOLATION|NOTE|PASS|FAIL)|ERROR|Error" $(CHECK_DIR)/$(5).log; \
    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CHECK_DIR)/$(5).log)" = PASS ]; then exit 0; fi; \
    [ "$$(tail -n 1 $(CHECK_DIR)/$(5).log)" = FAIL ] && \
    python3 flow/checks/open_violations.py signoff/pending $(6) $(CHECK_DIR)/$(5).log
endef

check-floorplan-part: $(PART_CHECK_DEF) $(PART_CHECK_CONFIG) $(PART_CHECK_REGIONS)
	$(call floorplan_check,$(PART_CHECK_DEF),$(PART_CHECK_CONFIG),$(PART_CHECK_REGIONS),$(PLATFORM_LEFS),floorplan_part,part_floorplan)

# The open list's keys of revision B start with top_b
TOP_CHECK_KEY := $(if $(filter B,$(TOP_REVISION)),top_b,top)_floorplan

check-floorplan-top: $(TOP_CHECK_DEF) $(TOP_CHECK_CONFIG) $(PART_LEF)
	$(call floorplan_check,$(TOP_CHECK_DEF),$(TOP_CHECK_CONFIG),none,$(PLATFORM_LEFS) $(PART_LEF),floorplan_top_$(TOP_REVISION),$(TOP_CHECK_KEY))

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Every faulty copy of the good layouts must fail, and with its own
# violation, which each fault's settings name.
FAULT_DIR ?= $(CHECK_DIR)/faults

check-floorplan-faults: $(PART_CHECK_DEF) $(PART_CHECK_REGIONS) $(TOP_CHECK_DEF) $(PART_LEF)
	@python3 tests/faults/make_faults.py --part-def $(PART_CHECK_DEF) --part-config $(PART_CHECK_CONFIG) \
	    --part-regions $(PART_CHECK_REGIONS) --top-def $(TOP_CHECK_DEF) --top-config $(TOP_CHECK_CONFIG) \
	    --output $(FAULT_DIR) > /dev/null
	@missed=0; \
	for settings in $(FAULT_DIR)/*/check.env; do \
	    . $$settings; \
	    folder=$$(dirname $$settings); \
	    lefs="$(PLATFORM_LEFS)"; \
	    [ $$FAULT_LEVEL = top ] && lefs="$$lefs $(PART_LEF)"; \
	    CHECK_DEF=$$CHECK_DEF CHECK_CONFIG=$$CHECK_CONFIG CHECK_GEOMETRY=$$CHECK_GEOMETRY CHECK_LEFS="$$lefs" CHECK_REVISION=A \
	        $(VIEW_BATCH) flow/checks/floorplan_check.tcl > $$folder/check.log 2>&1; \
	    status=$$?; \
	    found=$$(grep "^VIOLATION" $$folder/check.log | grep -F -m 1 "$$FAULT_EXPECTED"); \
	    if [ $$status -ne 0 ] && [ "$$(tail -n 1 $$folder/check.log)" = FAIL ] && [ -n "$$found" ]; then \
	        echo "caught  $$(basename $$folder): $$found"; \
	    else \
	        echo "missed  $$(basename $$folder)"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	[ $$missed -eq 0 ]

# ---------------------------------------------------------------------------
# Pin comparison between the outlines
# ---------------------------------------------------------------------------

# The final layouts of both revisions, as handed off. The placed ones can be
# compared too (PINS_A_DEF=build/cla_top/revA/3_place.def and so on).
PINS_A_DEF ?= build/cla_top/final/cla_top.def
PINS_B_DEF ?= build/cla_top/final_b/cla_top.def

check-pins: $(PINS_A_DEF) $(PINS_B_DEF)
	python3 flow/checks/pin_compare.py $(PINS_A_DEF) $(PINS_B_DEF)

# Each bad copy of revision B must fail the comparison, with the violation
# that its fault names.
check-pins-faults: $(PINS_A_DEF) $(PINS_B_DEF)
	@rm -rf $(CHECK_DIR)/pin_faults
	@python3 tests/faults/pin_faults.py $(PINS_B_DEF) $(CHECK_DIR)/pin_faults > /dev/null
	@missed=0; \
	for bad in $(CHECK_DIR)/pin_faults/*.def; do \
	    expected=$$(cat $${bad%.def}.expect); \
	    if python3 flow/checks/pin_compare.py $(PINS_A_DEF) $$bad > $$bad.log 2>&1; then \
	        echo "missed  $$(basename $$bad)"; missed=$$((missed + 1)); \
	    elif grep "^VIOLATION" $$bad.log | grep -qF "$$expected"; then \
	        echo "caught  $$(basename $$bad): $$(grep "^VIOLATION" $$bad.log | grep -m 1 -F "$$expected")"; \
	    else \
	        echo "wrong   $$(basename $$bad): $$(grep -m 1 -E '^VIOLATION|FAIL' $$bad.log)"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	[ $$missed -eq 0 ]

# ---------------------------------------------------------------------------
# Top loads on the partition's outputs
# ---------------------------------------------------------------------------

# The load of the partition's constraint on drn_data and scan_out must cover
# the total capacitance that each revision's final layout puts on them, at
# SS with sign-off's extraction.
LOAD_LIMIT_FF ?= $(shell sed -n 's/^set_load \([0-9.]*\) \[get_ports drn_data\*\]$$/\1/p' sdc/cla_part.sdc)
LOAD_TOP_OUTS ?= $(SIGNOFF_OUT)/cla_top_a $(SIGNOFF_OUT)/cla_top_b
LOAD_DIR      ?= $(CHECK_DIR)/port_loads

.PHONY: port-loads-signoff port-loads-fault

port-loads-signoff:
	@mkdir -p $(LOAD_DIR)
	@[ -n "$(LOAD_LIMIT_FF)" ] || { echo "port-loads: FAIL, no drn_data load in sdc/cla_part.sdc"; exit 1; }
	@status=0; for out in $(LOAD_TOP_OUTS); do \
	    log=$(LOAD_DIR)/$$(basename $$out).log; \
	    LOAD_LIBERTY="$(call flat_liberty,SS) $(PART_LIB_SLOW)" LOAD_NETLIST=$$out/layout/final.v LOAD_TOP=cla_top \
	    LOAD_SPEF=$$out/parasitics/SS.spef LOAD_LIMIT_FF=$(LOAD_LIMIT_FF) LOAD_PINS="u_part*/drn_data* u_part*/scan_out*" \
	        $(PNR_BATCH) flow/checks/port_loads.tcl > $$log 2>&1; \
	    result=$$?; \
	    echo "port-loads $$(basename $$out): $$(grep -E '^(LOADS|FAIL)' $$log | tr '\n' ' ')"; \
	    [ $$result -eq 0 ] && [ "$$(tail -n 1 $$log)" = PASS ] || status=1; \
	done; exit $$status

# A limit of 20 fF, below the top's loads, must fail
port-loads-fault:
	@if $(MAKE) --no-print-directory port-loads-signoff LOAD_LIMIT_FF=20 LOAD_DIR=$(LOAD_DIR)/fault; then \
	    echo "port-loads-fault: the check passed under a 20 fF limit"; exit 1; \
	else \
	    echo "port-loads-fault: the check failed under a 20 fF limit, as it must"; \
	fi
