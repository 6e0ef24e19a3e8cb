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

# The top's last stage: the source of its final netlist's proof
TOP_LAST := $(TRIM_TOP_DIR)

trim-top: $(TRIM_TOP_DIR)/6_final.gds

$(ECO_TOP_DIR)/6_1_fill.odb $(ECO_TOP_DIR)/6_1_fill.sdc: $(ECO_TOP_DIR)/6_final.gds

$(TRIM_TOP_DIR)/trim.sha256: $(ECO_TOP_DIR)/6_final.gds FORCE
	@mkdir -p $(TRIM_TOP_DIR)
	@$(STAMP) $@ $(ECO_TOP_DIR)/6_1_fill.odb $(ECO_TOP_DIR)/6_1_fill.sdc $(TOP_SDC) $(TOP_CONFIG) $(TRIM_FILES) -- \
	    $(TOP_STAGE_SETTINGS) "$(TRIM_HOLD_MARGIN_PS) $(TRIM_ROUNDS)" "$$($(PNR_VERSION))"

$(TRIM_TOP_DIR)/6_final.odb $(TRIM_TOP_DIR)/6_final.v $(TRIM_TOP_DIR)/6_final.def: $(TRIM_TOP_DIR)/6_final.gds
$(TRIM_TOP_DIR)/6_final.gds: $(TRIM_TOP_DIR)/trim.sha256
	mkdir -p $(TRIM_TOP_DIR)/logs
	cp -r $(ECO_TOP_DIR)/objects $(ECO_TOP_DIR)/reports $(TRIM_TOP_DIR)/
	rm -f $(TRIM_TOP_DIR)/reports/figures_6_final.txt $(TRIM_TOP_DIR)/reports/final.png $(TRIM_TOP_DIR)/6_1_fill.odb
	cp $(ECO_TOP_DIR)/6_1_fill.sdc $(TRIM_TOP_DIR)/6_1_fill.sdc
	$(TOP_ORFS) $(addprefix print-,$(ECO_FLOW_SETTINGS)) > $(TRIM_TOP_DIR)/trim_settings.txt
	setting() { sed -n "s/^$$1: //p" $(TRIM_TOP_DIR)/trim_settings.txt; }; \
	TRIM_INPUT_ODB=$(ECO_TOP_DIR)/6_1_fill.odb TRIM_OUTPUT_ODB=$(TRIM_TOP_DIR)/6_1_fill.odb \
	TRIM_REPORTS_DIR=$(TRIM_TOP_DIR)/reports TRIM_SDC=$(TOP_SDC) TRIM_PLATFORM_DIR="$$(setting PLATFORM_DIR)" \
	TRIM_SLOW_LIBS="$$(setting SLOW_LIB_FILES)" TRIM_FAST_LIBS="$$(setting FAST_LIB_FILES)" \
	TRIM_RCX_RULES="$$(setting RCX_RULES)" TRIM_FILL_CELLS="$$(setting FILL_CELLS)" \
	TRIM_MIN_LAYER="$$(setting MIN_ROUTING_LAYER)" TRIM_MAX_LAYER="$$(setting MAX_ROUTING_LAYER)" \
	TRIM_HOLD_MARGIN_PS=$(TRIM_HOLD_MARGIN_PS) TRIM_ROUNDS=$(TRIM_ROUNDS) \
	$(PNR_BATCH) flow/eco/hold_trim.tcl > $(TRIM_TOP_DIR)/logs/trim.log 2>&1 || (tail -20 $(TRIM_TOP_DIR)/logs/trim.log; exit 1)
	@grep -E "^trim: (before|after|buffers_removed|nets_rerouted|router_violations|nets_without_wire|taken_back)" \
	    $(TRIM_TOP_DIR)/logs/trim.log
	@test "$$(grep '^trim:' $(TRIM_TOP_DIR)/logs/trim.log | tail -1)" = "trim: done"
	test -f $(TRIM_TOP_DIR)/6_1_fill.odb || cp $(ECO_TOP_DIR)/6_1_fill.odb $(TRIM_TOP_DIR)/6_1_fill.odb
	$(TOP_ORFS) WORK_HOME=$(abspath $(TRIM_TOP_DIR)) RESULTS_DIR=$(abspath $(TRIM_TOP_DIR)) \
	    LOG_DIR=$(abspath $(TRIM_TOP_DIR))/logs REPORTS_DIR=$(abspath $(TRIM_TOP_DIR))/reports \
	    OBJECTS_DIR=$(abspath $(TRIM_TOP_DIR))/objects do-6_report do-gds
	mkdir -p $(TOP_FINAL_DIR)
	cp $(TRIM_TOP_DIR)/6_final.def $(TOP_FINAL_DIR)/cla_top.def
	cp $(TRIM_TOP_DIR)/6_final.gds $(TOP_FINAL_DIR)/cla_top.gds
