# ===========================================================================
# top.mk  Top level flow from RTL to GDS
# ===========================================================================

.PHONY: synth-top floorplan-top place-top report-top picture-top clean-top \
        cts-top groute-top route-top final-top reports-top picture-route-top \
        check-scan-top check-scan-top-faults check-clock-trim-top

# ---------------------------------------------------------------------------
# Top settings
# ---------------------------------------------------------------------------

TOP_REVISION  ?= A
TOP_BUILD     := build/cla_top
TOP_STAGE_DIR  = $(TOP_BUILD)/rev$(TOP_REVISION)
TOP_SYNTH_DIR := $(TOP_BUILD)/synth
TOP_NETLIST   := $(TOP_SYNTH_DIR)/cla_top.v

# The partition's text declares its ports and parameter, and its view from
# the partition flow takes its place, so it stays a black box. The stamp
# below stops the build while that view is missing.
TOP_RTL := $(filter-out rtl/fakeram7_64x256.sv,$(wildcard rtl/*.sv))
TOP_SDC := sdc/cla_top.sdc

# Weak cells, flops without a scan twin and clock gates stay out, as in the
# partition. Synthesis also bars the scan flops, which come in with scan
# insertion and must stay free for repair in the layout.
TOP_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) SDF*
# The layout also bars the RVT buffers, whose delay scales most between FF
# and SS (1.9 to 2.0 against 1.6 to 1.8 for LVT and SLVT, platform tables):
# at the top every port and partition path is bounded at both corners, and
# the worst drn_ready path of run T11a carried a slew buffer of RVT at
# 81 ps. Synthesis keeps them, so that its netlist stays as proven.
TOP_LAYOUT_DONT_USE := $(TOP_DONT_USE) BUF*_ASAP7_75t_R
TOP_VT_ORDER       := LVT SLVT RVT
TOP_MACROS         := fakeram7_64x256

PART_VIEW_DIR ?= build/cla_part/views
PART_LEF      ?= $(PART_VIEW_DIR)/cla_part.lef
PART_LIB_SLOW ?= $(PART_VIEW_DIR)/cla_part_slow.lib
PART_LIB_FAST ?= $(PART_VIEW_DIR)/cla_part_fast.lib
PART_VIEWS     = $(PART_LEF) $(PART_LIB_SLOW) $(PART_LIB_FAST)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth-top: $(TOP_NETLIST)

$(TOP_SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(TOP_SYNTH_DIR)
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT_FILE) $(PART_LEF) $(PART_LIB_SLOW) -- \
	    "$(TOP_SYNTH_DONT_USE)" "$(TOP_VT_ORDER)" "$(TOP_MACROS)"

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha256
	SYNTH_TOP=cla_top SYNTH_RTL_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_OUT_DIR=$(TOP_SYNTH_DIR) SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	SYNTH_VT_ORDER="$(TOP_VT_ORDER)" SYNTH_MACROS="$(TOP_MACROS)" \
	SYNTH_EXTRA_LIBS="$(PART_LIB_SLOW)" SYNTH_EXTRA_LEFS="$(PART_LEF)" THREADS=$(THREADS) \
	$(SYNTH_COMMAND) > $(TOP_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1)

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

TOP_CONFIG := flow/cla_top/config.mk
TOP_FLOW   := flow/cla_top

TOP_FLOORPLAN_HOOKS := $(addprefix $(TOP_FLOW)/,geometry.tcl floorplan.tcl pins.tcl macro_place.tcl \
                       pdn.tcl scan_swap.tcl)
TOP_PLACE_HOOKS     := $(addprefix $(TOP_FLOW)/,geometry.tcl scan_stitch.tcl place_repair.tcl)
TOP_CTS_HOOKS       := $(addprefix $(TOP_FLOW)/,pre_cts.tcl clock_gates.tcl post_cts.tcl clock_balance.tcl port_hold.tcl)
TOP_GROUTE_HOOKS    := $(addprefix $(TOP_FLOW)/,pre_global_route.tcl port_hold.tcl)
TOP_ROUTE_HOOKS     := $(addprefix $(TOP_FLOW)/,post_detail_route.tcl clock_balance.tcl)
TOP_FINAL_HOOKS     := $(TOP_FLOW)/pre_final_report.tcl

# The partition's layout joins the GDS merge once its level has written it
PART_GDS ?= build/cla_part/final/cla_part.gds
TOP_PART_GDS = $(wildcard $(PART_GDS))

# Revision A's results go where its sign-off reads them
TOP_FINAL_DIR = $(TOP_BUILD)/$(if $(filter A,$(TOP_REVISION)),final,final_$(shell echo $(TOP_REVISION) | tr A-Z a-z))

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
    TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
    TOP_REVISION=$(TOP_REVISION) \
    PART_LEF=$(abspath $(PART_LEF)) \
    PART_LIB_SLOW=$(abspath $(PART_LIB_SLOW)) \
    PART_LIB_FAST=$(abspath $(PART_LIB_FAST)) \
    PART_GDS=$(if $(TOP_PART_GDS),$(abspath $(TOP_PART_GDS))) \
    DONT_USE_CELLS='$(TOP_LAYOUT_DONT_USE)' \
    WORK_HOME=$(abspath $(TOP_STAGE_DIR)) \
    RESULTS_DIR=$(abspath $(TOP_STAGE_DIR)) \
    LOG_DIR=$(abspath $(TOP_STAGE_DIR))/logs \
    REPORTS_DIR=$(abspath $(TOP_STAGE_DIR))/reports \
    OBJECTS_DIR=$(abspath $(TOP_STAGE_DIR))/objects \
    $(ORFS_TOOL_VARS)

TOP_STAGE_SETTINGS = "revision $(TOP_REVISION)" "$(TOP_LAYOUT_DONT_USE)"

# DEF copies serve the picture and the early sign-off run
define top_def
STAGE_ODB=$(1).odb STAGE_DEF=$(1).def $(PNR_BATCH) flow/cla_top/write_def.tcl > $(1).def.log 2>&1
endef

floorplan-top: $(TOP_STAGE_DIR)/2_floorplan.odb
place-top:     $(TOP_STAGE_DIR)/3_place.odb
report-top:    $(TOP_STAGE_DIR)/reports/place_figures.txt
picture-top:   $(TOP_STAGE_DIR)/reports/place.png

$(TOP_STAGE_DIR)/floorplan.sha256: $(TOP_NETLIST) FORCE
	@mkdir -p $(TOP_STAGE_DIR)
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS) $(PART_VIEWS) -- $(TOP_STAGE_SETTINGS)

$(TOP_STAGE_DIR)/2_floorplan.odb: $(TOP_STAGE_DIR)/floorplan.sha256
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan
	$(call top_def,$(TOP_STAGE_DIR)/2_floorplan)

$(TOP_STAGE_DIR)/place.sha256: $(TOP_STAGE_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_CONFIG) $(TOP_PLACE_HOOKS) -- $(TOP_STAGE_SETTINGS)

$(TOP_STAGE_DIR)/3_place.odb: $(TOP_STAGE_DIR)/place.sha256
	$(TOP_ORFS) do-place
	$(call top_def,$(TOP_STAGE_DIR)/3_place)

# Clock trees, FIFO macro clocks, aclk balance and timing repair
cts-top:    $(TOP_STAGE_DIR)/4_cts.odb
groute-top: $(TOP_STAGE_DIR)/5_1_grt.odb
route-top:  $(TOP_STAGE_DIR)/5_route.odb
final-top:  $(TOP_FINAL_DIR)/cla_top.gds

$(TOP_STAGE_DIR)/cts.sha256: $(TOP_STAGE_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_CONFIG) $(TOP_CTS_HOOKS) -- $(TOP_STAGE_SETTINGS)

$(TOP_STAGE_DIR)/4_cts.odb: $(TOP_STAGE_DIR)/cts.sha256
	$(TOP_ORFS) do-cts
	$(call top_def,$(TOP_STAGE_DIR)/4_cts)

# Global route with routed repair
$(TOP_STAGE_DIR)/groute.sha256: $(TOP_STAGE_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_CONFIG) $(TOP_GROUTE_HOOKS) -- $(TOP_STAGE_SETTINGS)

$(TOP_STAGE_DIR)/5_1_grt.odb: $(TOP_STAGE_DIR)/groute.sha256
	$(TOP_ORFS) do-grt
	$(call top_def,$(TOP_STAGE_DIR)/5_1_grt)

# Detailed routing, the clock root trim on its extraction, antenna repair
# and fill cells
$(TOP_STAGE_DIR)/route.sha256: $(TOP_STAGE_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_CONFIG) $(TOP_ROUTE_HOOKS) $(PART_LIB_SLOW) -- $(TOP_STAGE_SETTINGS)

$(TOP_STAGE_DIR)/5_route.odb: $(TOP_STAGE_DIR)/route.sha256
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_def,$(TOP_STAGE_DIR)/5_route)

# Final report, netlist, DEF and GDS. The partition's GDS counts as an input
# once it exists, so its arrival redoes the merge.
$(TOP_STAGE_DIR)/final.sha256: $(TOP_STAGE_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $< $(TOP_CONFIG) $(TOP_FINAL_HOOKS) $(TOP_PART_GDS) -- $(TOP_STAGE_SETTINGS) \
	    "partition layout $(if $(TOP_PART_GDS),merged,empty)"

$(TOP_STAGE_DIR)/6_final.gds: $(TOP_STAGE_DIR)/final.sha256
	$(TOP_ORFS) do-finish do-gds

$(TOP_FINAL_DIR)/cla_top.gds: $(TOP_STAGE_DIR)/6_final.gds
	@mkdir -p $(TOP_FINAL_DIR)
	cp $(TOP_STAGE_DIR)/6_final.def $(TOP_FINAL_DIR)/cla_top.def
	cp $< $@

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

$(TOP_STAGE_DIR)/reports/place_figures.txt: $(TOP_STAGE_DIR)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/cla_top/report_place.tcl) RUN_LOG_NAME_STEM=report_place > /dev/null
	grep -E "^figure:" $(TOP_STAGE_DIR)/logs/report_place.log > $@
	@cat $@

$(TOP_STAGE_DIR)/reports/place.png: $(TOP_STAGE_DIR)/3_place.odb
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(PART_LEF)" \
	PICTURE_DEF=$(TOP_STAGE_DIR)/3_place.def PICTURE_FILE=$@ PICTURE_WIDTH=1400 \
	$(VIEW_BATCH) flow/cla_top/picture.tcl > $@.log 2>&1

# Routed picture with the signal layers up to M7
picture-route-top: $(TOP_STAGE_DIR)/reports/final.png

$(TOP_STAGE_DIR)/reports/final.png: $(TOP_STAGE_DIR)/6_final.gds
	PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(PART_LEF)" \
	PICTURE_DEF=$(TOP_STAGE_DIR)/6_final.def PICTURE_FILE=$@ PICTURE_WIDTH=1400 PICTURE_ROUTED=1 \
	$(VIEW_BATCH) flow/cla_top/picture.tcl > $@.log 2>&1

# Figures of a stage: slack at both corners, trees, scan enable and cells.
# The final figures add the router's and the chains' own.
TOP_REPORTS := $(addprefix $(TOP_STAGE_DIR)/reports/,figures_4_cts.txt figures_5_1_grt.txt figures_6_final.txt)

reports-top: $(TOP_REPORTS)

$(TOP_STAGE_DIR)/reports/figures_4_cts.txt:   REPORT_PARASITICS = placement
$(TOP_STAGE_DIR)/reports/figures_5_1_grt.txt: REPORT_PARASITICS = global_routing
$(TOP_STAGE_DIR)/reports/figures_6_final.txt: REPORT_PARASITICS = extraction

$(TOP_STAGE_DIR)/reports/figures_4_cts.txt:   $(TOP_STAGE_DIR)/4_cts.odb
$(TOP_STAGE_DIR)/reports/figures_5_1_grt.txt: $(TOP_STAGE_DIR)/5_1_grt.odb
$(TOP_STAGE_DIR)/reports/figures_6_final.txt: $(TOP_STAGE_DIR)/6_final.gds

$(TOP_REPORTS): flow/cla_top/report_stage.tcl flow/cla_top/clock_balance.tcl flow/cla_top/scan_check.py \
                tools/route_figures.py
	$(eval stage := $(patsubst figures_%.txt,%,$(notdir $@)))
	STAGE_ODB=$(TOP_STAGE_DIR)/$(stage).odb TOP_SDC_FILE=$(TOP_SDC) REPORT_PARASITICS=$(REPORT_PARASITICS) \
	    REPORT_SPEF=$(TOP_STAGE_DIR)/reports/report_$(stage).spef \
	    PART_LIB_SLOW=$(PART_LIB_SLOW) PART_LIB_FAST=$(PART_LIB_FAST) \
	    $(PNR_BATCH) flow/cla_top/report_stage.tcl > $(TOP_STAGE_DIR)/reports/report_$(stage).log 2>&1
	grep -E "^figure:" $(TOP_STAGE_DIR)/reports/report_$(stage).log > $@.tmp
	python3 flow/cla_top/scan_check.py $(TOP_STAGE_DIR)/$(stage).def | grep "^figure:" >> $@.tmp
	python3 tools/route_figures.py $(TOP_STAGE_DIR) $(stage) >> $@.tmp
	mv $@.tmp $@
	@cat $@

# ---------------------------------------------------------------------------
# Clock root trim check
# ---------------------------------------------------------------------------

# A copy of the routed layout is read against a view whose insertion delay
# is planted 40 ps late. Allowed one round, the trim must refuse it, and
# with three it must add the delay cells and balance the roots again.
TOP_TRIM_DIR = $(TOP_STAGE_DIR)/trim_check
TOP_TRIM_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/cla_top/trim_check.tcl) \
    RESULTS_DIR=$(abspath $(TOP_TRIM_DIR)) LOG_DIR=$(abspath $(TOP_TRIM_DIR))/logs \
    REPORTS_DIR=$(abspath $(TOP_TRIM_DIR))/reports TOP_PART_LIB_SLOW=$(abspath $(TOP_TRIM_DIR))/planted.lib

check-clock-trim-top: $(TOP_STAGE_DIR)/5_route.odb
	@rm -rf $(TOP_TRIM_DIR)
	@mkdir -p $(TOP_TRIM_DIR)/logs $(TOP_TRIM_DIR)/reports
	@cp $(TOP_STAGE_DIR)/5_2_route.odb $(TOP_STAGE_DIR)/5_1_grt.sdc $(TOP_TRIM_DIR)/
	@python3 flow/cla_top/trim_plant.py $(PART_LIB_SLOW) 40 $(TOP_TRIM_DIR)/planted.lib
	@if $(TOP_TRIM_RUN) RUN_LOG_NAME_STEM=refused TOP_TRIM_ROUNDS=1 > /dev/null 2>&1; then \
	    echo "missed  planted insertion passed in one round"; exit 1; fi
	@grep -q "out of balance after 1 rounds" $(TOP_TRIM_DIR)/logs/refused.log || \
	    (echo "wrong   $$(grep -m 1 -E 'Error|ERROR' $(TOP_TRIM_DIR)/logs/refused.log)"; exit 1)
	@echo "caught  planted insertion: $$(grep -m 1 'registers trail' $(TOP_TRIM_DIR)/logs/refused.log)"
	@$(TOP_TRIM_RUN) RUN_LOG_NAME_STEM=trimmed TOP_TRIM_ROUNDS=3 > /dev/null 2>&1 || \
	    (grep -E 'Error|ERROR' $(TOP_TRIM_DIR)/logs/trimmed.log; exit 1)
	@grep -q "clock roots balanced" $(TOP_TRIM_DIR)/logs/trimmed.log
	@test "$$($(call router_violations,$(TOP_TRIM_DIR)/logs/trimmed.log))" = "0" || \
	    (echo "router left violations after the trim"; exit 1)
	@grep "post_detail_route: register tree by\|post_detail_route: round" $(TOP_TRIM_DIR)/logs/trimmed.log

# ---------------------------------------------------------------------------
# Scan chain check
# ---------------------------------------------------------------------------

TOP_SCAN_DEF ?= $(TOP_STAGE_DIR)/3_place.def

check-scan-top: $(TOP_SCAN_DEF)
	python3 flow/cla_top/scan_check.py $(TOP_SCAN_DEF)

# Each bad copy of the stitched layout must fail, with the violation that
# its fault names.
check-scan-top-faults: $(TOP_SCAN_DEF)
	@rm -rf $(TOP_STAGE_DIR)/scan_faults
	@python3 flow/cla_top/scan_faults.py $(TOP_SCAN_DEF) $(TOP_STAGE_DIR)/scan_faults
	@missed=0; \
	for bad in $(TOP_STAGE_DIR)/scan_faults/*.def; do \
	    expected=$$(cat $${bad%.def}.expect); \
	    if python3 flow/cla_top/scan_check.py $$bad > $$bad.log 2>&1; then \
	        echo "missed  $$(basename $$bad)"; missed=$$((missed + 1)); \
	    elif grep -q "^VIOLATION $$expected" $$bad.log; then \
	        echo "caught  $$(basename $$bad): $$(grep -m 1 "^VIOLATION $$expected" $$bad.log)"; \
	    else \
	        echo "wrong   $$(basename $$bad): $$(grep -m 1 -E '^VIOLATION|Error' $$bad.log)"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	[ $$missed -eq 0 ]

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

clean-top:
	rm -rf $(TOP_BUILD)
