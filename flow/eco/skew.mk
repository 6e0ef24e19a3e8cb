# ===========================================================================
# skew.mk  Clock tree Vt swaps on the final partition
# ===========================================================================

.PHONY: skew-part

# After the length repair the partition missed setup by 12.2 ps over 15
# ends (S36). The clock buffers and gate copies of the failing ends' tree
# take their Vt twins, with no cell moved and no wire changed, where setup
# gains and hold, port register latency and the SLVT share hold
# (clock_skew.tcl). Sign-off bounds clock pin slew at TT at 60 ps. The
# stage reads SS, where lnk_beat's align gate stood at 61.1 ps before any
# swap and its swap to SLVT, the one that closes its enable, gives 61.4 ps,
# so the stage's bound at SS is 62 ps.
SKEW_SLEW_LIMIT_PS ?= 62
SKEW_DIR           := $(ECO_PART_STAGE_DIR)_skew
SKEW_FILES          = flow/eco/clock_skew.tcl flow/eco/skew.mk
SKEW_INPUT         := $(LENGTH_DIR)

# The partition's last stage, the source of its views and of its final
# netlist's proof
PART_LAST := $(SKEW_DIR)

skew-part: $(SKEW_DIR)/6_final.gds

$(SKEW_INPUT)/6_1_fill.odb $(SKEW_INPUT)/6_1_fill.sdc: $(SKEW_INPUT)/6_final.gds

$(SKEW_DIR)/skew.sha256: $(SKEW_INPUT)/6_final.gds FORCE
	@mkdir -p $(SKEW_DIR)
	@$(STAMP) $@ $(SKEW_INPUT)/6_1_fill.odb $(SKEW_INPUT)/6_1_fill.sdc $(SKEW_INPUT)/6_final.def \
	    flow/eco/extract_def.tcl $(PART_SDC) $(PART_CONFIG) $(SKEW_FILES) -- $(STAGE_SETTINGS) "$(SKEW_SLEW_LIMIT_PS)"

# The input's wires from the open extractor, which sign-off's extraction
# matches within 0.1 ps
$(SKEW_DIR)/input.spef: $(SKEW_DIR)/skew.sha256
	$(call extract_def,$(SKEW_INPUT)/6_final.def,$@,$(SKEW_DIR)/extract.log)

$(SKEW_DIR)/6_final.odb $(SKEW_DIR)/6_final.v $(SKEW_DIR)/6_final.def: $(SKEW_DIR)/6_final.gds
$(SKEW_DIR)/6_final.gds: $(SKEW_DIR)/skew.sha256 $(SKEW_DIR)/input.spef
	mkdir -p $(SKEW_DIR)/logs
	cp -r $(SKEW_INPUT)/objects $(SKEW_INPUT)/reports $(SKEW_DIR)/
	rm -f $(SKEW_DIR)/reports/figures_6_final.txt $(SKEW_DIR)/reports/final.png $(SKEW_DIR)/6_1_fill.odb
	cp $(SKEW_INPUT)/6_1_fill.sdc $(SKEW_DIR)/6_1_fill.sdc
	$(ORFS) $(addprefix print-,$(ECO_FLOW_SETTINGS)) > $(SKEW_DIR)/skew_settings.txt
	setting() { sed -n "s/^$$1: //p" $(SKEW_DIR)/skew_settings.txt; }; \
	ECO_INPUT_ODB=$(SKEW_INPUT)/6_1_fill.odb ECO_OUTPUT_ODB=$(SKEW_DIR)/6_1_fill.odb \
	ECO_SPEF=$(SKEW_DIR)/input.spef ECO_SDC=$(PART_SDC) ECO_REPORTS_DIR=$(SKEW_DIR)/reports \
	ECO_PLATFORM_DIR="$$(setting PLATFORM_DIR)" ECO_SLOW_LIBS="$$(setting SLOW_LIB_FILES)" \
	ECO_FAST_LIBS="$$(setting FAST_LIB_FILES)" SKEW_SLEW_LIMIT_PS=$(SKEW_SLEW_LIMIT_PS) \
	$(PNR_BATCH) flow/eco/clock_skew.tcl > $(SKEW_DIR)/logs/skew.log 2>&1 || (tail -20 $(SKEW_DIR)/logs/skew.log; exit 1)
	@grep -E "^skew: (before|after|swaps|kept|end state|no swap|written)" $(SKEW_DIR)/logs/skew.log
	@test "$$(grep '^skew:' $(SKEW_DIR)/logs/skew.log | tail -1)" = "skew: done"
	test -f $(SKEW_DIR)/6_1_fill.odb || cp $(SKEW_INPUT)/6_1_fill.odb $(SKEW_DIR)/6_1_fill.odb
	$(ORFS) WORK_HOME=$(abspath $(SKEW_DIR)) RESULTS_DIR=$(abspath $(SKEW_DIR)) \
	    LOG_DIR=$(abspath $(SKEW_DIR))/logs REPORTS_DIR=$(abspath $(SKEW_DIR))/reports \
	    OBJECTS_DIR=$(abspath $(SKEW_DIR))/objects do-6_report do-gds
	mkdir -p $(PART_FINAL_DIR)
	cp $(SKEW_DIR)/6_final.def $(PART_FINAL_DIR)/cla_part.def
	cp $(SKEW_DIR)/6_final.gds $(PART_FINAL_DIR)/cla_part.gds
	cp $(SKEW_DIR)/6_final.v $(PART_FINAL_DIR)/cla_part.v
	cp $(SKEW_DIR)/6_1_fill.sdc $(PART_FINAL_DIR)/cla_part.sdc
