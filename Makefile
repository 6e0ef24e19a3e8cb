# ===========================================================================
# Makefile  Partition flow from RTL to global route
# ===========================================================================

include tools/flow.mk
-include flow/cla_top/top.mk
include flow/checks/checks.mk
include flow/eco/eco.mk
include flow/eco/mend.mk
include flow/eco/trim.mk
include flow/eco/skew.mk
include flow/eco/skew_top.mk
include flow/eco/size_top.mk
include flow/eco/touch.mk

.DEFAULT_GOAL := all

PHONY_PART := route-part final-part
.PHONY: all synth-part floorplan-part place-part groute-part $(PHONY_PART) part-arr1 part-arr2 \
        pictures-part views-part clean-part FORCE
all: groute-part

STAMP := sh flow/content_stamp.sh

# ---------------------------------------------------------------------------
# Partition settings
# ---------------------------------------------------------------------------

PART_BUILD       := build/cla_part
PART_ARRANGEMENT ?= 1
PART_STAGE_DIR    = $(PART_BUILD)/arr$(PART_ARRANGEMENT)
PART_SYNTH_DIR   := $(PART_BUILD)/synth
PART_NETLIST     := $(PART_SYNTH_DIR)/cla_part.v
PART_FINAL_DIR   := $(PART_BUILD)/final

PART_RTL := rtl/cla_part.sv rtl/cla_part_slot.sv rtl/cla_clock_gate.sv rtl/cla_sram_64x256.sv
PART_SDC := sdc/cla_part.sdc

# DFFHQx4 and DFFLQx4 show Q, DFFASRHQNx1 has asynchronous controls: none of
# them has a scan twin. The rest is the platform's own list, which it would
# otherwise set over the design's, so the list goes on make's command line.
# Synthesis also bars the scan flops, which come in after the floorplan.
# Layout must not, or repair can neither size them nor change their Vt.
PART_NO_TWIN      := DFFHQx4* DFFLQx4* DFFASRHQNx1*
PART_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* ICG* $(PART_NO_TWIN)
PART_SYNTH_DONT_USE := $(PART_DONT_USE) SDF*
PART_VT_ORDER := LVT SLVT RVT
PART_MACROS   := fakeram7_64x256

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth-part: $(PART_NETLIST)

$(PART_SYNTH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ $(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT_FILE) -- \
	    "$(PART_SYNTH_DONT_USE)" "$(PART_VT_ORDER)" "$(PART_MACROS)" "$$($(SYNTH_VERSION))"

$(PART_NETLIST): $(PART_SYNTH_DIR)/inputs.sha256
	SYNTH_TOP=cla_part SYNTH_RTL_FILES="$(PART_RTL)" SYNTH_SDC=$(PART_SDC) \
	SYNTH_OUT_DIR=$(PART_SYNTH_DIR) SYNTH_DONT_USE="$(PART_SYNTH_DONT_USE)" \
	SYNTH_VT_ORDER="$(PART_VT_ORDER)" SYNTH_MACROS="$(PART_MACROS)" THREADS=$(THREADS) \
	$(SYNTH_COMMAND) > $(PART_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(PART_SYNTH_DIR)/synth.log; exit 1)
	@$(call synth_summary,$(PART_SYNTH_DIR)/synth.log)

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# Each stage runs the stock flow's own steps unconditionally. Whether a stage
# runs at all is decided here, by the content of its inputs.
PART_CONFIG := flow/cla_part/config.mk
PART_FLOW   := flow/cla_part

FLOORPLAN_HOOKS := $(addprefix $(PART_FLOW)/,geometry.tcl floorplan.tcl scan_swap.tcl pins.tcl \
                   macro_place.tcl pdn.tcl)
PLACE_HOOKS     := $(addprefix $(PART_FLOW)/,geometry.tcl place_regions.tcl post_global_place.tcl \
                   scan_stitch.tcl place_repair.tcl)
GROUTE_HOOKS    := $(addprefix $(PART_FLOW)/,pre_cts.tcl clock_gates.tcl post_cts.tcl pre_global_route.tcl)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(PART_CONFIG) \
    PROJECT_ROOT=$(CURDIR) \
    PART_NETLIST=$(CURDIR)/$(PART_NETLIST) \
    PART_ARRANGEMENT=$(PART_ARRANGEMENT) \
    DONT_USE_CELLS='$(PART_DONT_USE)' \
    WORK_HOME=$(CURDIR)/$(PART_STAGE_DIR) \
    RESULTS_DIR=$(CURDIR)/$(PART_STAGE_DIR) \
    LOG_DIR=$(CURDIR)/$(PART_STAGE_DIR)/logs \
    REPORTS_DIR=$(CURDIR)/$(PART_STAGE_DIR)/reports \
    OBJECTS_DIR=$(CURDIR)/$(PART_STAGE_DIR)/objects \
    $(ORFS_TOOL_VARS)

STAGE_SETTINGS = "arrangement $(PART_ARRANGEMENT)" "$(PART_DONT_USE)" "$$($(PNR_VERSION))"

floorplan-part: $(PART_STAGE_DIR)/2_floorplan.odb
place-part:     $(PART_STAGE_DIR)/3_place.odb
groute-part:    $(PART_STAGE_DIR)/5_1_grt.odb
route-part:     $(PART_STAGE_DIR)/5_route.odb
final-part:     $(PART_STAGE_DIR)/6_final.gds

$(PART_STAGE_DIR)/floorplan.sha256: $(PART_NETLIST) FORCE
	@$(STAMP) $@ $(PART_NETLIST) $(PART_SDC) $(PART_CONFIG) $(FLOORPLAN_HOOKS) -- $(STAGE_SETTINGS)

$(PART_STAGE_DIR)/2_floorplan.odb: $(PART_STAGE_DIR)/floorplan.sha256
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(call write_def,$(PART_STAGE_DIR)/2_floorplan)

$(PART_STAGE_DIR)/place.sha256: $(PART_STAGE_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(PART_STAGE_DIR)/cla_part_geometry.tcl $(PART_CONFIG) $(PLACE_HOOKS) -- $(STAGE_SETTINGS)

$(PART_STAGE_DIR)/3_place.odb: $(PART_STAGE_DIR)/place.sha256
	$(ORFS) do-place
	$(call write_def,$(PART_STAGE_DIR)/3_place)
	$(call region_report,3_place,regions_place.txt)
	$(call timing_report,3_place,0,0,timing_place.txt)

$(PART_STAGE_DIR)/groute.sha256: $(PART_STAGE_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< $(PART_CONFIG) $(GROUTE_HOOKS) -- $(STAGE_SETTINGS)

$(PART_STAGE_DIR)/5_1_grt.odb: $(PART_STAGE_DIR)/groute.sha256
	$(ORFS) do-cts do-grt
	$(call write_def,$(PART_STAGE_DIR)/5_1_grt)
	$(call region_report,5_1_grt,regions_groute.txt)
	$(call timing_report,5_1_grt,1,1,timing_groute.txt)
	$(call hold_report,5_1_grt,hold_groute.txt)
	report=$(PART_STAGE_DIR)/reports/congestion_post_recover_power.rpt; \
	[ -f $$report ] || report=$(PART_STAGE_DIR)/reports/congestion.rpt; \
	python3 $(PART_FLOW)/congestion_map.py $$report $(PART_STAGE_DIR)/2_floorplan.def \
	    $(PART_STAGE_DIR)/reports/congestion.png

# Detailed routing, antenna repair and fill cells
ROUTE_HOOKS := $(addprefix $(PART_FLOW)/,pre_detail_route.tcl post_detail_route.tcl)

$(PART_STAGE_DIR)/route.sha256: $(PART_STAGE_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(PART_CONFIG) $(wildcard $(ROUTE_HOOKS)) -- $(STAGE_SETTINGS)

$(PART_STAGE_DIR)/5_route.odb: $(PART_STAGE_DIR)/route.sha256
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(PART_STAGE_DIR)/5_route)
	$(call timing_report,5_route,1,2,timing_route.txt)
	$(call hold_report,5_route,hold_route.txt)

# Final report, netlist and GDS
$(PART_STAGE_DIR)/6_final.odb $(PART_STAGE_DIR)/6_final.v: $(PART_STAGE_DIR)/6_final.gds
$(PART_STAGE_DIR)/final.sha256: $(PART_STAGE_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $< $(PART_CONFIG) -- $(STAGE_SETTINGS)

$(PART_STAGE_DIR)/6_final.gds: $(PART_STAGE_DIR)/final.sha256
	$(ORFS) do-finish do-gds
	$(call write_def,$(PART_STAGE_DIR)/6_final)
	mkdir -p $(PART_FINAL_DIR)
	cp $(PART_STAGE_DIR)/6_final.def $(PART_FINAL_DIR)/cla_part.def
	cp $(PART_STAGE_DIR)/6_final.gds $(PART_FINAL_DIR)/cla_part.gds
	cp $(PART_STAGE_DIR)/6_final.v $(PART_FINAL_DIR)/cla_part.v
	cp $(PART_STAGE_DIR)/6_final.sdc $(PART_FINAL_DIR)/cla_part.sdc
	if [ -f $(PART_STAGE_DIR)/6_final.spef ]; then cp $(PART_STAGE_DIR)/6_final.spef $(PART_FINAL_DIR)/cla_part.spef; fi

# DEF copies for the tools that cannot read the layout tool's database
define write_def
STAGE_ODB=$(1).odb STAGE_DEF=$(1).def $(PNR_BATCH) flow/cla_part/write_def.tcl > $(1).def.log 2>&1
endef

# Hold buffers by the class of endpoint that they serve
define hold_report
STAGE_ODB=$(PART_STAGE_DIR)/$(1).odb $(PNR_BATCH) flow/cla_part/hold_report.tcl > $(PART_STAGE_DIR)/reports/$(2)
endef

.PHONY: hold-report-part
hold-report-part:
	$(call hold_report,5_1_grt,hold_groute.txt)
	$(call hold_report,5_route,hold_route.txt)

# Utilization of each region, and functional timing at both corners
define region_report
STAGE_ODB=$(PART_STAGE_DIR)/$(1).odb PART_FLOW_DIR=flow/cla_part \
    $(PNR_BATCH) flow/cla_part/region_report.tcl > $(PART_STAGE_DIR)/reports/$(2)
endef

define timing_report
STAGE_ODB=$(PART_STAGE_DIR)/$(1).odb PART_SDC=$(PART_SDC) CLOCK_TREE_BUILT=$(2) STAGE_ROUTED=$(3) \
    TOOL_TIMING_HOOK=$(TIMING_HOOK) $(PNR_BATCH) flow/cla_part/timing_report.tcl > $(PART_STAGE_DIR)/reports/$(4)
endef

# ---------------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------------

# The views come from the final partition, with its tree and extracted
# wires. Their SDC leaves out the driving cell, which write_timing_model
# would otherwise count into every arc.
PART_VIEW_STAGE ?= 6_final
PART_VIEW_TREE  := $(if $(filter 6_final 5_route,$(PART_VIEW_STAGE)),1,0)

# The final views come from the layout after its Vt recovery, its sizing
# rounds and its route mend
PART_VIEW_SOURCE ?= $(if $(filter 6_final,$(PART_VIEW_STAGE)),$(PART_LAST),$(PART_STAGE_DIR))
PART_VIEW_DIR   ?= $(PART_BUILD)/views

views-part: $(PART_VIEW_DIR)/cla_part.lef

# Views of a routed stage read the open extractor's parasitics, which put
# the final partition's mean register arrival within 0.1 ps of sign-off's
# extraction (P05); the layout tool's extraction of the clean route put it
# 5.0 ps later (P06)
PART_VIEW_SPEF := $(if $(filter 1,$(PART_VIEW_TREE)),$(PART_VIEW_DIR)/layout.spef)

$(PART_VIEW_DIR)/views.sha256: $(PART_VIEW_SOURCE)/$(PART_VIEW_STAGE).odb FORCE
	@mkdir -p $(PART_VIEW_DIR)
	@$(STAMP) $@ $< $(if $(PART_VIEW_SPEF),$(PART_VIEW_SOURCE)/$(PART_VIEW_STAGE).def flow/eco/extract_def.tcl) \
	    flow/cla_part/views.tcl $(PART_SDC) -- "$$($(PNR_VERSION))"

$(PART_VIEW_DIR)/layout.spef: $(PART_VIEW_DIR)/views.sha256
	$(call extract_def,$(PART_VIEW_SOURCE)/$(PART_VIEW_STAGE).def,$@,$(PART_VIEW_DIR)/extract.log)

$(PART_VIEW_DIR)/cla_part.lef: $(PART_VIEW_DIR)/views.sha256 $(PART_VIEW_SPEF)
	grep -v "set_driving_cell" $(PART_SDC) > $(PART_VIEW_DIR)/views.sdc
	for corner in FF TT; do \
	    STAGE_ODB=$(PART_VIEW_SOURCE)/$(PART_VIEW_STAGE).odb VIEW_CORNER=$$corner VIEW_SDC=$(PART_VIEW_DIR)/views.sdc CLOCK_TREE_BUILT=$(PART_VIEW_TREE) \
	    VIEW_LIB=$(PART_VIEW_DIR)/cla_part_$$corner.lib VIEW_SPEF=$(PART_VIEW_SPEF) \
	    $(PNR_BATCH) flow/cla_part/views.tcl > $(PART_VIEW_DIR)/views_$$corner.log 2>&1 || exit 1; \
	done
	STAGE_ODB=$(PART_VIEW_SOURCE)/$(PART_VIEW_STAGE).odb VIEW_CORNER=SS VIEW_SDC=$(PART_VIEW_DIR)/views.sdc CLOCK_TREE_BUILT=$(PART_VIEW_TREE) \
	    VIEW_LIB=$(PART_VIEW_DIR)/cla_part_SS.lib VIEW_LEF=$@.tmp VIEW_SPEF=$(PART_VIEW_SPEF) \
	    $(PNR_BATCH) flow/cla_part/views.tcl > $(PART_VIEW_DIR)/views_SS.log 2>&1
	cp $(PART_VIEW_DIR)/cla_part_SS.lib $(PART_VIEW_DIR)/cla_part_slow.lib
	cp $(PART_VIEW_DIR)/cla_part_FF.lib $(PART_VIEW_DIR)/cla_part_fast.lib
	cp $(PART_VIEW_DIR)/cla_part_SS.mean $(PART_VIEW_DIR)/cla_part_slow.mean
	cp $(PART_VIEW_DIR)/cla_part_FF.mean $(PART_VIEW_DIR)/cla_part_fast.mean
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

pictures-part: $(PART_STAGE_DIR)/reports/place.png $(PART_STAGE_DIR)/reports/final.png

$(PART_STAGE_DIR)/reports/final.png: $(PART_STAGE_DIR)/6_final.gds
	STAGE_DEF=$(PART_STAGE_DIR)/6_final.def PICTURE_RESOLUTION=0.25 PICTURE_FILE=$@ \
	    $(VIEW_BATCH) flow/cla_part/picture.tcl > $@.log 2>&1

$(PART_STAGE_DIR)/reports/place.png: $(PART_STAGE_DIR)/3_place.odb
	STAGE_DEF=$(PART_STAGE_DIR)/3_place.def PICTURE_RESOLUTION=0.25 PICTURE_FILE=$@ \
	    $(VIEW_BATCH) flow/cla_part/picture.tcl > $@.log 2>&1

# ---------------------------------------------------------------------------
# Trial arrangements
# ---------------------------------------------------------------------------

part-arr1:
	$(MAKE) --no-print-directory groute-part PART_ARRANGEMENT=1

part-arr2:
	$(MAKE) --no-print-directory groute-part PART_ARRANGEMENT=2

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

clean-part:
	rm -rf $(PART_BUILD)

FORCE:

# ---------------------------------------------------------------------------
# Sign-off and continuous integration
# ---------------------------------------------------------------------------

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
PENDING       := signoff/pending
CI_OUT        := build/ci

.PHONY: ci ci-model ci-bench ci-xcheck ci-flow ci-checks ci-early ci-equiv

ci: ci-model ci-bench ci-xcheck ci-flow ci-checks ci-early ci-equiv

ci-xcheck: xcheck xcheck-fault

# The system interpreter, whose test runner comes from the distribution
PYTHON_TEST ?= /usr/bin/python3

ci-model:
	$(PYTHON_TEST) -m pytest -q tests/test_model.py tests/test_stage_gate.py tests/test_open_violations.py tests/test_load_comments.py

# Coverage runs in CI from the RTL freeze on
ci-bench:
	$(SIGNOFF) run signoff/cla_top_a.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/cla_top_a
	$(SIGNOFF) run signoff/cla_part.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/cla_part

# The flow at full size through detailed routing and GDS at both levels and
# both revisions of the top, each stage held to the open list. Keys of
# revision B start with top_b.

ci-flow: final-part views-part final-top report-top reports-top
	$(MAKE) --no-print-directory final-top report-top reports-top TOP_REVISION=B
	python3 flow/stage_gate.py $(PENDING) part_place $(PART_STAGE_DIR)/reports/timing_place.txt
	python3 flow/stage_gate.py $(PENDING) part_groute $(PART_STAGE_DIR)/reports/timing_groute.txt $(PART_STAGE_DIR)/logs/5_1_grt.log
	python3 flow/stage_gate.py $(PENDING) part_route $(PART_STAGE_DIR)/reports/timing_route.txt \
	    $(PART_STAGE_DIR)/reports/5_route_drc.rpt $(PART_STAGE_DIR)/reports/5_route_open.txt
	python3 flow/stage_gate.py $(PENDING) part_final - $(PART_LAST)/reports/5_route_open.txt
	python3 flow/stage_gate.py $(PENDING) top_place $(TOP_BUILD)/revA/reports/place_figures.txt
	python3 flow/stage_gate.py $(PENDING) top_route $(TOP_BUILD)/revA/reports/figures_6_final.txt \
	    $(TOP_BUILD)/revA/reports/5_route_drc.rpt $(TOP_BUILD)/revA/reports/5_route_open.txt
	python3 flow/stage_gate.py $(PENDING) top_b_place $(TOP_BUILD)/revB/reports/place_figures.txt
	python3 flow/stage_gate.py $(PENDING) top_b_route $(TOP_BUILD)/revB/reports/figures_6_final.txt \
	    $(TOP_BUILD)/revB/reports/5_route_drc.rpt $(TOP_BUILD)/revB/reports/5_route_open.txt

# ---------------------------------------------------------------------------
# Sign-off of every level
# ---------------------------------------------------------------------------

# Rebuilds both levels to GDS, the top's ECO rounds, hold trim, clock skew
# stage and sizing round included, runs the
# sign-off command on the partition and then on both revisions of the top,
# and the project's own checks on the final netlists. Every step runs, and
# the target fails at the end if any of them failed.
SIGNOFF_OUT := build/signoff

.PHONY: signoff signoff-layout signoff-part signoff-top signoff-top-b signoff-scripts

signoff-layout: final-part views-part final-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory trim-top
	$(MAKE) --no-print-directory skew-top
	$(MAKE) --no-print-directory size-top
	$(MAKE) --no-print-directory final-top TOP_REVISION=B
	$(MAKE) --no-print-directory eco-top TOP_REVISION=B
	$(MAKE) --no-print-directory trim-top TOP_REVISION=B
	$(MAKE) --no-print-directory skew-top TOP_REVISION=B
	$(MAKE) --no-print-directory size-top TOP_REVISION=B
	$(MAKE) --no-print-directory final-sync
	$(MAKE) --no-print-directory final-sync TOP_REVISION=B

# Each stage copies its layout into its level's final folder when it runs.
# A stage redone alone, whose outputs came out as before so that the stages
# after it are not redone, would leave its own layout there, so the final
# folders are set from each level's last stage once every stage has run.
.PHONY: final-sync
final-sync:
	@for file in $(PART_LAST)/6_final.def $(PART_LAST)/6_final.gds $(PART_LAST)/6_final.v $(PART_LAST)/6_1_fill.sdc \
	             $(TOP_LAST)/6_final.def $(TOP_LAST)/6_final.gds; do \
	    test -f $$file || { echo "final-sync: no $$file"; exit 1; }; \
	done
	cmp -s $(PART_LAST)/6_final.def $(PART_FINAL_DIR)/cla_part.def || cp $(PART_LAST)/6_final.def $(PART_FINAL_DIR)/cla_part.def
	cmp -s $(PART_LAST)/6_final.gds $(PART_FINAL_DIR)/cla_part.gds || cp $(PART_LAST)/6_final.gds $(PART_FINAL_DIR)/cla_part.gds
	cmp -s $(PART_LAST)/6_final.v $(PART_FINAL_DIR)/cla_part.v || cp $(PART_LAST)/6_final.v $(PART_FINAL_DIR)/cla_part.v
	cmp -s $(PART_LAST)/6_1_fill.sdc $(PART_FINAL_DIR)/cla_part.sdc || cp $(PART_LAST)/6_1_fill.sdc $(PART_FINAL_DIR)/cla_part.sdc
	cmp -s $(TOP_LAST)/6_final.def $(TOP_FINAL_DIR)/cla_top.def || cp $(TOP_LAST)/6_final.def $(TOP_FINAL_DIR)/cla_top.def
	cmp -s $(TOP_LAST)/6_final.gds $(TOP_FINAL_DIR)/cla_top.gds || cp $(TOP_LAST)/6_final.gds $(TOP_FINAL_DIR)/cla_top.gds

signoff-part: signoff-layout
	$(SIGNOFF) run signoff/cla_part.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/cla_part

signoff-top: signoff-part
	$(SIGNOFF) run signoff/cla_top_a.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/cla_top_a

signoff-top-b: signoff-top
	$(SIGNOFF) run signoff/cla_top_b.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/cla_top_b

SIGNOFF_CHECKS := scan-sim scan-sim-top-b flat-timing-signoff flat-timing-signoff-b port-latency-signoff port-loads-signoff \
                  idle-power-signoff vt-share-signoff vt-share-signoff-b check-pins xcheck

.PHONY: scan-sim-top-b flat-timing-signoff-b vt-share-signoff-b

# Revision B's final netlist through the same checks as A's
scan-sim-top-b:
	$(MAKE) --no-print-directory scan-sim-top SCAN_TOP_NETLIST=$(SIGNOFF_OUT)/cla_top_b/layout/final.v \
	    SCAN_TOP_DIR=build/scan_sim/cla_top_b

flat-timing-signoff-b:
	$(MAKE) --no-print-directory flat-timing-signoff FLAT_TOP_OUT=$(SIGNOFF_OUT)/cla_top_b FLAT_SIGNOFF_RUN=signoff_b

vt-share-signoff-b:
	$(MAKE) --no-print-directory vt-share-signoff FLAT_TOP_OUT=$(SIGNOFF_OUT)/cla_top_b

signoff-scripts: signoff-top-b
	@status=0; for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-layout || status=1; \
	$(MAKE) --no-print-directory signoff-part -o signoff-layout || status=1; \
	$(MAKE) --no-print-directory signoff-top -o signoff-layout -o signoff-part || status=1; \
	$(MAKE) --no-print-directory signoff-top-b -o signoff-layout -o signoff-part -o signoff-top || status=1; \
	$(MAKE) --no-print-directory signoff-scripts -o signoff-layout -o signoff-part -o signoff-top -o signoff-top-b || status=1; \
	exit $$status

ci-checks: check-floorplan-part check-floorplan-top check-floorplan-faults check-pins check-pins-faults
	$(MAKE) --no-print-directory check-floorplan-top TOP_REVISION=B

ci-early:
	$(SIGNOFF) run signoff/cla_part.toml --early $(PART_STAGE_DIR)/3_place.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/cla_part.early
	$(SIGNOFF) run signoff/cla_top_a.toml --early $(TOP_BUILD)/revA/3_place.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/cla_top_a.early
	$(SIGNOFF) run signoff/cla_top_b.toml --early $(TOP_BUILD)/revB/3_place.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/cla_top_b.early

ci-equiv: equiv-part equiv-top

include tools/equivalence.mk
include tools/sim.mk
include tools/idle_power.mk
include tools/flat_timing.mk
include tools/port_latency.mk
include tools/scan_sim.mk
include flow/handoff/handoff.mk
