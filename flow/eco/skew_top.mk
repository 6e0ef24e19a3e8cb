# ===========================================================================
# skew_top.mk  Clock tree Vt swaps on the top's routed database
# ===========================================================================

.PHONY: skew-top

# After the ECO rounds and the hold trim the top missed setup at SS by
# 10.8 ps at A over 141 ends, 123 of them drn_ready into the drain FIFO's
# output registers, whose capture clock sign-off reads early against the
# late clock of the register that the port delays count from, and whose
# outputs to drn_data keep 130 ps or more (slack check of run S83). The
# clock buffers and gate copies of the failing ends' tree take their Vt
# twins, with no cell moved and no wire changed, where setup gains and hold,
# clock slew and the port registers' offset from the mean hold
# (clock_skew.tcl, as on the partition). A swap can move the mean far
# enough that sign-off picks another register to count the port delays
# from; the script reads the SDC again at its end, and a second pass starts
# from that register. Hold is judged with scan_en free,
# so that the scan paths into a delayed register are timed too. Sign-off
# bounds clock pin slew at TT at 60 ps; the stage reads SS.
SKEW_TOP_SLEW_LIMIT_PS ?= 60
# A swap above the tree's lower levels moves thousands of registers and was
# never kept on either revision, while each trial of one took over a second:
# at B the first round took 90 minutes over 818 ends. Such cells are left
# out.
SKEW_TOP_MAX_REGISTERS ?= 1000
SKEW_TOP_PORT_INPUTS   := lnk_valid lnk_data* lnk_row* lnk_pass* drn_ready
SKEW_TOP_PORT_OUTPUTS  := lnk_ready drn_valid drn_data* drn_row* drn_col* drn_half
SKEW_TOP_SDC           := sdc/cla_top_skew.sdc
SKEW_TOP_DIR           := $(TOP_STAGE_DIR)_skew
SKEW_TOP_INPUT         := $(TRIM_TOP_DIR)
SKEW_TOP_FILES          = flow/eco/clock_skew.tcl flow/eco/skew_top.mk $(SKEW_TOP_SDC)

# The top's last stage: the source of its final netlist's proof
TOP_LAST := $(SKEW_TOP_DIR)

skew-top: $(SKEW_TOP_DIR)/6_final.gds

$(SKEW_TOP_DIR)/skew.sha256: $(SKEW_TOP_INPUT)/6_final.gds FORCE
	@mkdir -p $(SKEW_TOP_DIR)
	@$(STAMP) $@ $(SKEW_TOP_INPUT)/6_1_fill.odb $(SKEW_TOP_INPUT)/6_1_fill.sdc $(SKEW_TOP_INPUT)/6_final.def \
	    flow/eco/extract_def.tcl $(TOP_SDC) $(TOP_CONFIG) $(PART_VIEWS) $(SKEW_TOP_FILES) -- \
	    $(TOP_STAGE_SETTINGS) "$(SKEW_TOP_SLEW_LIMIT_PS)" "$(SKEW_TOP_PORT_INPUTS)" "$(SKEW_TOP_PORT_OUTPUTS)" \
	    "$(SKEW_TOP_MAX_REGISTERS)" \
	    "$$($(PNR_VERSION))"

# The input's wires from the open extractor, which sign-off's extraction
# matches
$(SKEW_TOP_DIR)/input.spef: PLATFORM_LEFS += $(abspath $(PART_LEF))
$(SKEW_TOP_DIR)/input.spef: $(SKEW_TOP_DIR)/skew.sha256
	$(call extract_def,$(SKEW_TOP_INPUT)/6_final.def,$@,$(SKEW_TOP_DIR)/extract.log)

$(SKEW_TOP_DIR)/6_final.odb $(SKEW_TOP_DIR)/6_final.v $(SKEW_TOP_DIR)/6_final.def: $(SKEW_TOP_DIR)/6_final.gds
$(SKEW_TOP_DIR)/6_final.gds: $(SKEW_TOP_DIR)/skew.sha256 $(SKEW_TOP_DIR)/input.spef
	mkdir -p $(SKEW_TOP_DIR)/logs
	cp -r $(SKEW_TOP_INPUT)/objects $(SKEW_TOP_INPUT)/reports $(SKEW_TOP_DIR)/
	rm -f $(SKEW_TOP_DIR)/reports/figures_6_final.txt $(SKEW_TOP_DIR)/reports/final.png $(SKEW_TOP_DIR)/6_1_fill.odb
	cp $(SKEW_TOP_INPUT)/6_1_fill.sdc $(SKEW_TOP_DIR)/6_1_fill.sdc
	$(TOP_ORFS) $(addprefix print-,$(ECO_FLOW_SETTINGS)) > $(SKEW_TOP_DIR)/skew_settings.txt
	setting() { sed -n "s/^$$1: //p" $(SKEW_TOP_DIR)/skew_settings.txt; }; \
	input=$(SKEW_TOP_INPUT)/6_1_fill.odb; \
	for pass in 1 2; do \
	    rm -f $(SKEW_TOP_DIR)/pass$$pass.odb; \
	    ECO_INPUT_ODB=$$input ECO_OUTPUT_ODB=$(SKEW_TOP_DIR)/pass$$pass.odb \
	    ECO_SPEF=$(SKEW_TOP_DIR)/input.spef ECO_SDC=$(SKEW_TOP_SDC) ECO_REPORTS_DIR=$(SKEW_TOP_DIR)/reports/pass$$pass \
	    ECO_PLATFORM_DIR="$$(setting PLATFORM_DIR)" ECO_SLOW_LIBS="$$(setting SLOW_LIB_FILES)" \
	    ECO_FAST_LIBS="$$(setting FAST_LIB_FILES)" SKEW_SLEW_LIMIT_PS=$(SKEW_TOP_SLEW_LIMIT_PS) \
	    SKEW_MAX_REGISTERS=$(SKEW_TOP_MAX_REGISTERS) \
	    SKEW_PORT_INPUTS="$(SKEW_TOP_PORT_INPUTS)" SKEW_PORT_OUTPUTS="$(SKEW_TOP_PORT_OUTPUTS)" \
	    $(PNR_BATCH) flow/eco/clock_skew.tcl > $(SKEW_TOP_DIR)/logs/skew$$pass.log 2>&1 \
	        || { tail -20 $(SKEW_TOP_DIR)/logs/skew$$pass.log; exit 1; }; \
	    grep -E "^skew: (port delays|before|after|swaps|kept|end state|no swap|written)" $(SKEW_TOP_DIR)/logs/skew$$pass.log; \
	    test "$$(grep '^skew:' $(SKEW_TOP_DIR)/logs/skew$$pass.log | tail -1)" = "skew: done" || exit 1; \
	    if [ -f $(SKEW_TOP_DIR)/pass$$pass.odb ]; then input=$(SKEW_TOP_DIR)/pass$$pass.odb; fi; \
	done; \
	cp $$input $(SKEW_TOP_DIR)/6_1_fill.odb
	$(TOP_ORFS) WORK_HOME=$(abspath $(SKEW_TOP_DIR)) RESULTS_DIR=$(abspath $(SKEW_TOP_DIR)) \
	    LOG_DIR=$(abspath $(SKEW_TOP_DIR))/logs REPORTS_DIR=$(abspath $(SKEW_TOP_DIR))/reports \
	    OBJECTS_DIR=$(abspath $(SKEW_TOP_DIR))/objects do-6_report do-gds
	mkdir -p $(TOP_FINAL_DIR)
	cp $(SKEW_TOP_DIR)/6_final.def $(TOP_FINAL_DIR)/cla_top.def
	cp $(SKEW_TOP_DIR)/6_final.gds $(TOP_FINAL_DIR)/cla_top.gds
