# ===========================================================================
# trim.mk  Hold buffer trim on the top's routed database
# ===========================================================================

.PHONY: trim-top

# Hold buffers on the paths that miss setup at slow come out where hold
# keeps this margin, in ps, one buffer a round (hold_trim.tcl). The stage
# passes its input through where it is taken back.
TRIM_HOLD_MARGIN_PS ?= 10
TRIM_ROUNDS         ?= 200
TRIM_TOP_DIR        := $(TOP_STAGE_DIR)_trim
TRIM_FILES           = flow/eco/hold_trim.tcl flow/eco/trim.mk

# A second ECO round repairs on the extraction of the nets that the first
# one changed, which it repaired on global route estimates: after the first
# round the worst drn_data path of T23a ran through one of its buffers, a
# BUFx3 that drove 30.8 fF of routed wire at a slew of 120 ps.
ECO2_TOP_DIR := $(TOP_STAGE_DIR)_eco2
TRIM_INPUT   := $(ECO2_TOP_DIR)

$(ECO_TOP_DIR)/6_1_fill.odb $(ECO_TOP_DIR)/6_1_fill.sdc: $(ECO_TOP_DIR)/6_final.gds

$(ECO2_TOP_DIR)/eco.sha256: $(ECO_TOP_DIR)/6_final.gds FORCE
	@mkdir -p $(ECO2_TOP_DIR)
	@$(STAMP) $@ $(ECO_TOP_DIR)/6_1_fill.odb $(ECO_TOP_DIR)/6_1_fill.sdc \
	    $(TOP_SDC) $(TOP_CONFIG) $(TOP_FINAL_HOOKS) $(ECO_FILES) flow/eco/trim.mk $(PART_VIEWS) $(TOP_PART_GDS) -- \
	    $(TOP_STAGE_SETTINGS) "$(ECO_DROUTE_ARGS)" "$(ECO_TOP_REPAIRS)" "$$($(PNR_VERSION))"

$(ECO2_TOP_DIR)/6_1_fill.odb $(ECO2_TOP_DIR)/6_1_fill.sdc: $(ECO2_TOP_DIR)/6_final.gds
$(ECO2_TOP_DIR)/6_final.gds: $(ECO2_TOP_DIR)/eco.sha256
	$(call eco_round,$(TOP_ORFS),$(ECO_TOP_DIR),6_1_fill,$(ECO2_TOP_DIR),$(TOP_SDC),$(ECO_TOP_REPAIRS))

# The top's last stage: the source of its final netlist's proof
TOP_LAST := $(TRIM_TOP_DIR)

trim-top: $(TRIM_TOP_DIR)/6_final.gds

$(TRIM_TOP_DIR)/trim.sha256: $(TRIM_INPUT)/6_final.gds FORCE
	@mkdir -p $(TRIM_TOP_DIR)
	@$(STAMP) $@ $(TRIM_INPUT)/6_1_fill.odb $(TRIM_INPUT)/6_1_fill.sdc $(TRIM_INPUT)/6_final.def flow/eco/extract_def.tcl $(TOP_SDC) $(TOP_CONFIG) $(TRIM_FILES) -- \
	    $(TOP_STAGE_SETTINGS) "$(TRIM_HOLD_MARGIN_PS) $(TRIM_ROUNDS)" "$$($(PNR_VERSION))"

# The input's wires from the open extractor, which sign-off's extraction
# matches
$(TRIM_INPUT)/6_final.def: $(TRIM_INPUT)/6_final.gds
$(TRIM_TOP_DIR)/input.spef: PLATFORM_LEFS += $(abspath $(PART_LEF))
$(TRIM_TOP_DIR)/input.spef: $(TRIM_TOP_DIR)/trim.sha256
	$(call extract_def,$(TRIM_INPUT)/6_final.def,$@,$(TRIM_TOP_DIR)/extract.log)

$(TRIM_TOP_DIR)/6_final.odb $(TRIM_TOP_DIR)/6_final.v $(TRIM_TOP_DIR)/6_final.def: $(TRIM_TOP_DIR)/6_final.gds
$(TRIM_TOP_DIR)/6_final.gds: $(TRIM_TOP_DIR)/trim.sha256 $(TRIM_TOP_DIR)/input.spef
	mkdir -p $(TRIM_TOP_DIR)/logs
	cp -r $(TRIM_INPUT)/objects $(TRIM_INPUT)/reports $(TRIM_TOP_DIR)/
	rm -f $(TRIM_TOP_DIR)/reports/figures_6_final.txt $(TRIM_TOP_DIR)/reports/final.png $(TRIM_TOP_DIR)/6_1_fill.odb
	cp $(TRIM_INPUT)/6_1_fill.sdc $(TRIM_TOP_DIR)/6_1_fill.sdc
	$(TOP_ORFS) $(addprefix print-,$(ECO_FLOW_SETTINGS)) > $(TRIM_TOP_DIR)/trim_settings.txt
	setting() { sed -n "s/^$$1: //p" $(TRIM_TOP_DIR)/trim_settings.txt; }; \
	TRIM_INPUT_ODB=$(TRIM_INPUT)/6_1_fill.odb TRIM_OUTPUT_ODB=$(TRIM_TOP_DIR)/6_1_fill.odb \
	TRIM_REPORTS_DIR=$(TRIM_TOP_DIR)/reports TRIM_SDC=$(TOP_SDC) TRIM_PLATFORM_DIR="$$(setting PLATFORM_DIR)" \
	TRIM_SLOW_LIBS="$$(setting SLOW_LIB_FILES)" TRIM_FAST_LIBS="$$(setting FAST_LIB_FILES)" \
	TRIM_RCX_RULES="$$(setting RCX_RULES)" TRIM_FILL_CELLS="$$(setting FILL_CELLS)" \
	TRIM_MIN_LAYER="$$(setting MIN_ROUTING_LAYER)" TRIM_MAX_LAYER="$$(setting MAX_ROUTING_LAYER)" \
	TRIM_HOLD_MARGIN_PS=$(TRIM_HOLD_MARGIN_PS) TRIM_ROUNDS=$(TRIM_ROUNDS) TRIM_SPEF=$(TRIM_TOP_DIR)/input.spef \
	TRIM_DONT_USE="$$(setting DONT_USE_CELLS)" \
	$(PNR_BATCH) flow/eco/hold_trim.tcl > $(TRIM_TOP_DIR)/logs/trim.log 2>&1 || (tail -20 $(TRIM_TOP_DIR)/logs/trim.log; exit 1)
	@grep -E "^trim: (before|open_before|open_after|after|buffers_removed|cells_added|cells_resized|nets_rerouted|router_violations|nets_without_wire|taken_back)" \
	    $(TRIM_TOP_DIR)/logs/trim.log
	@test "$$(grep '^trim:' $(TRIM_TOP_DIR)/logs/trim.log | tail -1)" = "trim: done"
	test -f $(TRIM_TOP_DIR)/6_1_fill.odb || cp $(TRIM_INPUT)/6_1_fill.odb $(TRIM_TOP_DIR)/6_1_fill.odb
	$(TOP_ORFS) WORK_HOME=$(abspath $(TRIM_TOP_DIR)) RESULTS_DIR=$(abspath $(TRIM_TOP_DIR)) \
	    LOG_DIR=$(abspath $(TRIM_TOP_DIR))/logs REPORTS_DIR=$(abspath $(TRIM_TOP_DIR))/reports \
	    OBJECTS_DIR=$(abspath $(TRIM_TOP_DIR))/objects do-6_report do-gds
	mkdir -p $(TOP_FINAL_DIR)
	cp $(TRIM_TOP_DIR)/6_final.def $(TOP_FINAL_DIR)/cla_top.def
	cp $(TRIM_TOP_DIR)/6_final.gds $(TOP_FINAL_DIR)/cla_top.gds
