# ===========================================================================
# eco.mk  Repair round on the routed databases of both levels
# ===========================================================================

.PHONY: eco-top eco-part check-eco-record check-eco-record-faults

ECO_SCRIPT := flow/eco/eco.tcl
ECO_RECORD := flow/eco/eco_record.py
ECO_FILES   = $(ECO_SCRIPT) $(ECO_RECORD) flow/eco/eco.mk

# Router passes of the round, empty for the stock count
ECO_DROUTE_ARGS ?=

# Repairs of a round: limits and hold, and setup where the reroute allows it
ECO_TOP_REPAIRS  ?= design hold setup
ECO_PART_REPAIRS ?= design hold

# Settings that the stock flow derives from the platform and the level's
# configuration, fetched from it so that the round loads what the flow loads
ECO_FLOW_SETTINGS := SLOW_LIB_FILES FAST_LIB_FILES FILL_CELLS RCX_RULES DONT_USE_CELLS PLATFORM_DIR \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN

# ---------------------------------------------------------------------------
# Round
# ---------------------------------------------------------------------------

# $(1) stock flow call of the level, $(2) source stage folder, $(3) source
# stage, $(4) variant folder, $(5) constraints, $(6) repairs. A target may
# set ECO_ROUND_SPEF (the input's parasitics where extraction refuses its
# route), ECO_ROUND_SETUP_ARGS (options of setup repair) and
# ECO_ROUND_HOLD_MARGIN (the hold margin of the round, in place of the
# flow's). The variant starts as a copy
# of the source folder's reports and objects, and takes the repaired layout
# as its fill stage, from which the stock flow writes the final report, DEF
# and GDS.
define eco_round
mkdir -p $(4)/logs
cp -r $(2)/objects $(2)/reports $(4)/
rm -f $(4)/reports/figures_6_final.txt $(4)/reports/final.png
cp $(2)/$(3).sdc $(4)/6_1_fill.sdc
$(1) $(addprefix print-,$(ECO_FLOW_SETTINGS)) > $(4)/eco_settings.txt
setting() { sed -n "s/^$$1: //p" $(4)/eco_settings.txt; }; \
ECO_INPUT_ODB=$(2)/$(3).odb ECO_OUTPUT_ODB=$(4)/6_1_fill.odb ECO_REPORTS_DIR=$(4)/reports \
ECO_SDC=$(5) ECO_SLOW_LIBS="$$(setting SLOW_LIB_FILES)" ECO_FAST_LIBS="$$(setting FAST_LIB_FILES)" \
ECO_FILL_CELLS="$$(setting FILL_CELLS)" ECO_RCX_RULES="$$(setting RCX_RULES)" \
ECO_DONT_USE="$$(setting DONT_USE_CELLS)" ECO_PLATFORM_DIR="$$(setting PLATFORM_DIR)" \
ECO_DROUTE_ARGS="$(ECO_DROUTE_ARGS)" ECO_REPAIRS="$(6)" ECO_MIN_LAYER="$$(setting MIN_ROUTING_LAYER)" ECO_MAX_LAYER="$$(setting MAX_ROUTING_LAYER)" \
ECO_HOLD_MARGIN="$$(setting HOLD_SLACK_MARGIN)" ECO_SETUP_MARGIN="$$(setting SETUP_SLACK_MARGIN)" \
ECO_SPEF="$(ECO_ROUND_SPEF)" ECO_SETUP_ARGS="$(ECO_ROUND_SETUP_ARGS)" ECO_HOLD_MARGIN_ROUND="$(ECO_ROUND_HOLD_MARGIN)" \
$(PNR_BATCH) $(ECO_SCRIPT) > $(4)/logs/eco.log 2>&1 || (tail -20 $(4)/logs/eco.log; exit 1)
python3 $(ECO_RECORD) $(4)/logs/eco.log > $(4)/reports/eco_record.txt
@cat $(4)/reports/eco_record.txt
$(1) WORK_HOME=$(abspath $(4)) RESULTS_DIR=$(abspath $(4)) LOG_DIR=$(abspath $(4))/logs \
    REPORTS_DIR=$(abspath $(4))/reports OBJECTS_DIR=$(abspath $(4))/objects do-6_report do-gds
endef

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

# The round reads the final database of the revision's stage folder unless
# told otherwise (ECO_TOP_STAGE = 5_route)
ECO_TOP_SOURCE    ?= $(TOP_STAGE_DIR)
ECO_TOP_STAGE     ?= 6_final
ECO_TOP_DIR       ?= $(TOP_STAGE_DIR)_eco
ECO_TOP_FINAL_DIR ?= $(TOP_FINAL_DIR)

# The final stage writes the database along with the GDS
$(TOP_STAGE_DIR)/6_final.odb $(TOP_STAGE_DIR)/6_final.sdc $(TOP_STAGE_DIR)/6_final.v: $(TOP_STAGE_DIR)/6_final.gds

eco-top: $(ECO_TOP_DIR)/6_final.gds

# The round's final netlist, which the equivalence proof takes
$(ECO_TOP_DIR)/6_final.v: $(ECO_TOP_DIR)/6_final.gds

$(ECO_TOP_DIR)/eco.sha256: $(ECO_TOP_SOURCE)/$(ECO_TOP_STAGE).odb $(ECO_TOP_SOURCE)/$(ECO_TOP_STAGE).sdc FORCE
	@mkdir -p $(ECO_TOP_DIR)
	@$(STAMP) $@ $(ECO_TOP_SOURCE)/$(ECO_TOP_STAGE).odb $(ECO_TOP_SOURCE)/$(ECO_TOP_STAGE).sdc \
	    $(TOP_SDC) $(TOP_CONFIG) $(TOP_FINAL_HOOKS) $(ECO_FILES) $(PART_VIEWS) $(TOP_PART_GDS) -- \
	    $(TOP_STAGE_SETTINGS) "$(ECO_DROUTE_ARGS)" "$(ECO_TOP_REPAIRS)" "$$($(PNR_VERSION))"

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/eco.sha256
	$(call eco_round,$(TOP_ORFS),$(ECO_TOP_SOURCE),$(ECO_TOP_STAGE),$(ECO_TOP_DIR),$(TOP_SDC),$(ECO_TOP_REPAIRS))
	mkdir -p $(ECO_TOP_FINAL_DIR)
	cp $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_FINAL_DIR)/cla_top.def
	cp $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_FINAL_DIR)/cla_top.gds

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

# This file is read ahead of the partition's settings, so the folders that
# name targets are spelled out here
PART_ARRANGEMENT   ?= 1
ECO_PART_STAGE_DIR := build/cla_part/arr$(PART_ARRANGEMENT)
ECO_PART_SOURCE    ?= $(ECO_PART_STAGE_DIR)
ECO_PART_STAGE     ?= 6_final
ECO_PART_DIR       ?= $(ECO_PART_STAGE_DIR)_eco
ECO_PART_FINAL_DIR ?= $(PART_FINAL_DIR)

$(ECO_PART_STAGE_DIR)/6_final.sdc: $(ECO_PART_STAGE_DIR)/6_final.gds

eco-part: $(ECO_PART_DIR)/6_final.gds

$(ECO_PART_DIR)/eco.sha256: $(ECO_PART_SOURCE)/$(ECO_PART_STAGE).odb $(ECO_PART_SOURCE)/$(ECO_PART_STAGE).sdc FORCE
	@mkdir -p $(ECO_PART_DIR)
	@$(STAMP) $@ $(ECO_PART_SOURCE)/$(ECO_PART_STAGE).odb $(ECO_PART_SOURCE)/$(ECO_PART_STAGE).sdc \
	    $(PART_SDC) $(PART_CONFIG) $(PART_FLOW)/pre_final_report.tcl $(ECO_FILES) -- \
	    $(STAGE_SETTINGS) "$(ECO_DROUTE_ARGS)" "$(ECO_PART_REPAIRS)"

$(ECO_PART_DIR)/6_final.gds: $(ECO_PART_DIR)/eco.sha256
	$(call eco_round,$(ORFS),$(ECO_PART_SOURCE),$(ECO_PART_STAGE),$(ECO_PART_DIR),$(PART_SDC),$(ECO_PART_REPAIRS))
	@for report in $(ECO_PART_SOURCE)/reports/5_route_drc.rpt $(ECO_PART_DIR)/reports/eco_route_drc.rpt; do \
	    test -f $$report || { echo "eco-part: no router report $$report"; exit 1; }; \
	done; \
	before=$$(grep -c "^violation type" $(ECO_PART_SOURCE)/reports/5_route_drc.rpt); \
	after=$$(grep -c "^violation type" $(ECO_PART_DIR)/reports/eco_route_drc.rpt); \
	if [ "$$after" -gt "$$before" ]; then \
	    echo "eco-part: $$after router violations after the round against $$before before, so the round is taken back"; \
	    exit 1; \
	fi
	mkdir -p $(ECO_PART_FINAL_DIR)
	cp $(ECO_PART_DIR)/6_final.def $(ECO_PART_FINAL_DIR)/cla_part.def
	cp $(ECO_PART_DIR)/6_final.gds $(ECO_PART_FINAL_DIR)/cla_part.gds
	cp $(ECO_PART_DIR)/6_final.v $(ECO_PART_FINAL_DIR)/cla_part.v
	cp $(ECO_PART_DIR)/6_1_fill.sdc $(ECO_PART_FINAL_DIR)/cla_part.sdc
	if [ -f $(ECO_PART_DIR)/6_final.spef ]; then cp $(ECO_PART_DIR)/6_final.spef $(ECO_PART_FINAL_DIR)/cla_part.spef; fi

# ---------------------------------------------------------------------------
# Vt recovery of the partition
# ---------------------------------------------------------------------------

# Cells of failing setup paths go to their SLVT twins, and then SLVT cells
# with setup slack to spare to their LVT twins, on the final database with
# no new wires; the pin strips take fill cells. The
# result is the partition's final layout and the source of its views.
VT_PART_DIR     ?= $(ECO_PART_STAGE_DIR)_vt
VT_TARGET_PCT   ?= 24.0
VT_MIN_SLACK_PS ?= 40
VT_HOLD_KEEP_PS ?= 15

.PHONY: vt-part
vt-part: $(VT_PART_DIR)/6_final.gds

$(VT_PART_DIR)/vt.sha256: $(ECO_PART_STAGE_DIR)/6_final.odb $(ECO_PART_STAGE_DIR)/6_final.sdc FORCE
	@mkdir -p $(VT_PART_DIR)
	@$(STAMP) $@ $(ECO_PART_STAGE_DIR)/6_final.odb $(ECO_PART_STAGE_DIR)/6_final.def $(ECO_PART_STAGE_DIR)/6_final.sdc \
	    $(PART_SDC) $(PART_CONFIG) flow/eco/vt_recover.tcl flow/eco/extract_def.tcl -- \
	    $(STAGE_SETTINGS) "$(VT_TARGET_PCT) $(VT_MIN_SLACK_PS) $(VT_HOLD_KEEP_PS)"

# Parasitics of the routed partition for the stage. The layout tool keeps
# none of a route with shorts, and the global route estimates that the stage
# took in their place read the worst path of sign-off run S09 (-95.5 ps on a
# scan input) as passing, so the open extractor extracts the DEF. On the
# route of run C20 the stage's input then read -109.4 ps of setup, where
# sign-off read -108.9 ps after the Vt recovery of V01 (S06).
EXTRACT_PLATFORM := $(FLOW_HOME)/platforms/asap7
EXTRACT_LIBS      = $(wildcard $(EXTRACT_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*)

# $(1) DEF, $(2) SPEF, $(3) log
define extract_def
EXTRACT_PLATFORM_DIR=$(EXTRACT_PLATFORM) EXTRACT_LIBS="$(EXTRACT_LIBS)" EXTRACT_LEFS="$(PLATFORM_LEFS)" \
EXTRACT_DEF=$(1) EXTRACT_RULES=$(EXTRACT_PLATFORM)/rcx_patterns.rules EXTRACT_SPEF=$(2).tmp \
$(DEF_EXTRACT) flow/eco/extract_def.tcl > $(3) 2>&1 || (tail -20 $(3); exit 1)
mv $(2).tmp $(2)
endef

$(VT_PART_DIR)/input.spef: $(VT_PART_DIR)/vt.sha256
	$(call extract_def,$(ECO_PART_STAGE_DIR)/6_final.def,$@,$(VT_PART_DIR)/extract.log)

$(VT_PART_DIR)/6_final.odb $(VT_PART_DIR)/6_final.v: $(VT_PART_DIR)/6_final.gds
$(VT_PART_DIR)/6_final.gds: $(VT_PART_DIR)/vt.sha256 $(VT_PART_DIR)/input.spef
	mkdir -p $(VT_PART_DIR)/logs
	cp -r $(ECO_PART_STAGE_DIR)/objects $(ECO_PART_STAGE_DIR)/reports $(VT_PART_DIR)/
	cp $(ECO_PART_STAGE_DIR)/6_final.sdc $(VT_PART_DIR)/6_1_fill.sdc
	$(ORFS) $(addprefix print-,$(ECO_FLOW_SETTINGS)) > $(VT_PART_DIR)/vt_settings.txt
	setting() { sed -n "s/^$$1: //p" $(VT_PART_DIR)/vt_settings.txt; }; \
	ECO_INPUT_ODB=$(ECO_PART_STAGE_DIR)/6_final.odb ECO_OUTPUT_ODB=$(VT_PART_DIR)/6_1_fill.odb ECO_SPEF=$(VT_PART_DIR)/input.spef \
	ECO_REPORTS_DIR=$(VT_PART_DIR)/reports ECO_SDC=$(PART_SDC) ECO_PLATFORM_DIR="$$(setting PLATFORM_DIR)" \
	ECO_SLOW_LIBS="$$(setting SLOW_LIB_FILES)" ECO_FAST_LIBS="$$(setting FAST_LIB_FILES)" \
	ECO_RCX_RULES="$$(setting RCX_RULES)" ECO_FILL_CELLS="$$(setting FILL_CELLS)" \
	VT_TARGET_PCT=$(VT_TARGET_PCT) VT_MIN_SLACK_PS=$(VT_MIN_SLACK_PS) VT_HOLD_KEEP_PS=$(VT_HOLD_KEEP_PS) \
	$(PNR_BATCH) flow/eco/vt_recover.tcl > $(VT_PART_DIR)/logs/vt.log 2>&1 || (tail -20 $(VT_PART_DIR)/logs/vt.log; exit 1)
	@grep "^vt:" $(VT_PART_DIR)/logs/vt.log
	@test "$$(grep '^vt:' $(VT_PART_DIR)/logs/vt.log | tail -1)" = "vt: done"
	$(ORFS) WORK_HOME=$(abspath $(VT_PART_DIR)) RESULTS_DIR=$(abspath $(VT_PART_DIR)) \
	    LOG_DIR=$(abspath $(VT_PART_DIR))/logs REPORTS_DIR=$(abspath $(VT_PART_DIR))/reports \
	    OBJECTS_DIR=$(abspath $(VT_PART_DIR))/objects do-6_report do-gds
	STAGE_ODB=$(VT_PART_DIR)/6_final.odb STAGE_DEF=$(VT_PART_DIR)/6_final.def $(PNR_BATCH) flow/cla_part/write_def.tcl \
	    > $(VT_PART_DIR)/6_final.def.log 2>&1
	mkdir -p $(ECO_PART_FINAL_DIR)
	cp $(VT_PART_DIR)/6_final.def $(ECO_PART_FINAL_DIR)/cla_part.def
	cp $(VT_PART_DIR)/6_final.gds $(ECO_PART_FINAL_DIR)/cla_part.gds
	cp $(VT_PART_DIR)/6_final.v $(ECO_PART_FINAL_DIR)/cla_part.v
	cp $(VT_PART_DIR)/6_1_fill.sdc $(ECO_PART_FINAL_DIR)/cla_part.sdc

# ---------------------------------------------------------------------------
# Sizing rounds of the partition
# ---------------------------------------------------------------------------

# After the Vt stage the partition still missed setup on paths whose cells
# the route stage never sized (chains of INVx1 over 100 um wires), and slew
# on 25 pins (sign-off run S12). Each round sizes the cells of the failing
# setup paths and nothing else for setup (no buffers, no Vt swaps, no cell
# moves), buffers the slew misses, repairs only the hold ends that miss, and
# reroutes the nets whose pins changed. It times its input on the open
# extractor's parasitics of that input's DEF. Full setup and hold repair in
# one round resized 7,776 cells and its reroute did not converge (E02).
# The second round repairs what the first round's reroute left.
SIZE_SETUP_ARGS  := -sequence size -skip_vt_swap
SIZE_REPAIRS     := design hold setup
SIZE_HOLD_MARGIN := 0
SIZE_PART_DIR1   := $(ECO_PART_STAGE_DIR)_size1
SIZE_PART_DIR2   := $(ECO_PART_STAGE_DIR)_size2
SIZE_PART_LAST   := $(SIZE_PART_DIR2)

size-part: $(SIZE_PART_LAST)/6_final.gds

# $(1) source folder, $(2) round folder
define size_stamp
@mkdir -p $(2)
@$(STAMP) $(2)/eco.sha256 $(1)/6_1_fill.odb $(1)/6_1_fill.sdc $(1)/6_final.def \
    $(PART_SDC) $(PART_CONFIG) $(ECO_FILES) flow/eco/extract_def.tcl -- \
    $(STAGE_SETTINGS) "$(SIZE_SETUP_ARGS)" "$(SIZE_REPAIRS)" "$(SIZE_HOLD_MARGIN)" "$(ECO_DROUTE_ARGS)"
endef

# The round is taken back where its router leaves more violations than
# the last route of its source
define size_round
$(call eco_round,$(ORFS),$(1),6_1_fill,$(2),$(PART_SDC),$(SIZE_REPAIRS))
@before_report=$(1)/reports/eco_route_drc.rpt; \
[ -f $$before_report ] || before_report=$(1)/reports/5_route_drc.rpt; \
for report in $$before_report $(2)/reports/eco_route_drc.rpt; do \
    test -f $$report || { echo "size-part: no router report $$report"; exit 1; }; \
done; \
before=$$(grep -c "^violation type" $$before_report); \
after=$$(grep -c "^violation type" $(2)/reports/eco_route_drc.rpt); \
echo "size-part: $$after router violations after the round against $$before before"; \
if [ "$$after" -gt "$$before" ]; then \
    echo "size-part: the round is taken back"; exit 1; \
fi
mkdir -p $(PART_FINAL_DIR)
cp $(2)/6_final.def $(PART_FINAL_DIR)/cla_part.def
cp $(2)/6_final.gds $(PART_FINAL_DIR)/cla_part.gds
cp $(2)/6_final.v $(PART_FINAL_DIR)/cla_part.v
cp $(2)/6_1_fill.sdc $(PART_FINAL_DIR)/cla_part.sdc
endef

$(VT_PART_DIR)/6_1_fill.odb $(VT_PART_DIR)/6_1_fill.sdc $(VT_PART_DIR)/6_final.def: $(VT_PART_DIR)/6_final.gds

$(SIZE_PART_DIR1)/eco.sha256: $(VT_PART_DIR)/6_final.gds FORCE
	$(call size_stamp,$(VT_PART_DIR),$(SIZE_PART_DIR1))

$(SIZE_PART_DIR1)/input.spef: $(SIZE_PART_DIR1)/eco.sha256
	$(call extract_def,$(VT_PART_DIR)/6_final.def,$@,$(SIZE_PART_DIR1)/extract.log)

$(SIZE_PART_DIR1)/6_final.gds: ECO_ROUND_SPEF = $(SIZE_PART_DIR1)/input.spef
$(SIZE_PART_DIR1)/6_final.gds: ECO_ROUND_SETUP_ARGS = $(SIZE_SETUP_ARGS)
$(SIZE_PART_DIR1)/6_final.gds: ECO_ROUND_HOLD_MARGIN = $(SIZE_HOLD_MARGIN)
$(SIZE_PART_DIR1)/6_final.gds: $(SIZE_PART_DIR1)/eco.sha256 $(SIZE_PART_DIR1)/input.spef
	$(call size_round,$(VT_PART_DIR),$(SIZE_PART_DIR1))

$(SIZE_PART_DIR1)/6_1_fill.odb $(SIZE_PART_DIR1)/6_1_fill.sdc $(SIZE_PART_DIR1)/6_final.def: $(SIZE_PART_DIR1)/6_final.gds

$(SIZE_PART_DIR2)/eco.sha256: $(SIZE_PART_DIR1)/6_final.gds FORCE
	$(call size_stamp,$(SIZE_PART_DIR1),$(SIZE_PART_DIR2))

$(SIZE_PART_DIR2)/input.spef: $(SIZE_PART_DIR2)/eco.sha256
	$(call extract_def,$(SIZE_PART_DIR1)/6_final.def,$@,$(SIZE_PART_DIR2)/extract.log)

$(SIZE_PART_DIR2)/6_final.gds: ECO_ROUND_SPEF = $(SIZE_PART_DIR2)/input.spef
$(SIZE_PART_DIR2)/6_final.gds: ECO_ROUND_SETUP_ARGS = $(SIZE_SETUP_ARGS)
$(SIZE_PART_DIR2)/6_final.gds: ECO_ROUND_HOLD_MARGIN = $(SIZE_HOLD_MARGIN)
$(SIZE_PART_DIR2)/6_final.gds: $(SIZE_PART_DIR2)/eco.sha256 $(SIZE_PART_DIR2)/input.spef
	$(call size_round,$(SIZE_PART_DIR1),$(SIZE_PART_DIR2))

$(SIZE_PART_DIR2)/6_final.odb $(SIZE_PART_DIR2)/6_final.v $(SIZE_PART_DIR2)/6_final.def: $(SIZE_PART_DIR2)/6_final.gds

# ---------------------------------------------------------------------------
# Record check
# ---------------------------------------------------------------------------

ECO_CHECK_LOG ?= $(ECO_TOP_DIR)/logs/eco.log
ECO_CHECK_DIR ?= build/eco/record_faults

check-eco-record: $(ECO_CHECK_LOG)
	python3 $(ECO_RECORD) $(ECO_CHECK_LOG)

# Each bad copy of a round's log must be refused by the record
check-eco-record-faults: $(ECO_CHECK_LOG)
	@python3 $(ECO_RECORD) --plant $(ECO_CHECK_DIR) $(ECO_CHECK_LOG)
	@missed=0; \
	for bad in $(ECO_CHECK_DIR)/*.log; do \
	    if python3 $(ECO_RECORD) $$bad > $$bad.out 2>&1; then \
	        echo "missed  $$(basename $$bad)"; missed=$$((missed + 1)); \
	    else \
	        echo "caught  $$(basename $$bad): $$(tail -1 $$bad.out)"; \
	    fi; \
	done; \
	[ $$missed -eq 0 ]
