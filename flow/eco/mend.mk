# ===========================================================================
# mend.mk  Route mend of the partition's routed database
# ===========================================================================

# ---------------------------------------------------------------------------
# Route mend of the partition
# ---------------------------------------------------------------------------

# The sizing rounds' reroutes leave a few dozen router violations where the
# wires crowd (67 after the second round of run E06, 42 of them M6 shorts
# over the pin edges of the middle macros). Further router calls on the
# whole database kept 47 of them and a rip-up of the 6,132 nets whose boxes
# met the crowded places left 1,862 (run C27). The stage takes up the nets
# with wire within MEND_RADIUS_UM of a violation, on any layer, and routes
# them again around the rest; it changes no cell. It is taken back where
# its router leaves more violations than its input's, or a net without wire.
# An input without violations passes through unchanged.
MEND_RADIUS_UM ?= 0.3
MEND_PART_DIR  := $(ECO_PART_STAGE_DIR)_mend
MEND_VT_DIR    := $(ECO_PART_STAGE_DIR)_mend_vt
LENGTH_DIR     := $(ECO_PART_STAGE_DIR)_length
MEND_FILES      = flow/eco/route_mend.tcl flow/eco/mend_nets.py flow/eco/mend_check.py flow/eco/mend.mk

# The partition's last stage, the length repair after the mend and its Vt
# pass below: the source of its views and of its final netlist's proof
PART_LAST := $(LENGTH_DIR)

mend-part: $(MEND_PART_DIR)/6_final.gds

$(SIZE_PART_LAST)/reports/eco_route_drc.rpt: $(SIZE_PART_LAST)/6_final.gds

$(MEND_PART_DIR)/mend.sha256: $(SIZE_PART_LAST)/6_final.gds FORCE
	@mkdir -p $(MEND_PART_DIR)
	@$(STAMP) $@ $(SIZE_PART_LAST)/6_1_fill.odb $(SIZE_PART_LAST)/6_1_fill.sdc $(SIZE_PART_LAST)/6_final.def \
	    $(SIZE_PART_LAST)/reports/eco_route_drc.rpt $(PART_SDC) $(PART_CONFIG) $(MEND_FILES) -- \
	    $(STAGE_SETTINGS) "$(MEND_RADIUS_UM)"

$(MEND_PART_DIR)/6_final.gds: $(MEND_PART_DIR)/mend.sha256
	mkdir -p $(MEND_PART_DIR)/logs
	cp -r $(SIZE_PART_LAST)/objects $(SIZE_PART_LAST)/reports $(MEND_PART_DIR)/
	rm -f $(MEND_PART_DIR)/reports/figures_6_final.txt $(MEND_PART_DIR)/reports/final.png
	cp $(SIZE_PART_LAST)/6_1_fill.sdc $(MEND_PART_DIR)/6_1_fill.sdc
	@before=$$(grep -c "^violation type" $(SIZE_PART_LAST)/reports/eco_route_drc.rpt || true); \
	if [ "$$before" = 0 ]; then \
	    echo "mend-part: the input has no router violation and passes through"; \
	    cp $(SIZE_PART_LAST)/6_1_fill.odb $(SIZE_PART_LAST)/6_final.odb $(SIZE_PART_LAST)/6_final.def \
	       $(SIZE_PART_LAST)/6_final.v $(SIZE_PART_LAST)/6_final.gds $(MEND_PART_DIR)/; \
	    exit 0; \
	fi; \
	set -e; \
	python3 flow/eco/mend_nets.py $(MEND_RADIUS_UM) $(SIZE_PART_LAST)/reports/eco_route_drc.rpt \
	    $(SIZE_PART_LAST)/6_final.def > $(MEND_PART_DIR)/mend_nets.txt; \
	$(ORFS) $(addprefix print-,$(ECO_FLOW_SETTINGS)) > $(MEND_PART_DIR)/mend_settings.txt; \
	setting() { sed -n "s/^$$1: //p" $(MEND_PART_DIR)/mend_settings.txt; }; \
	MEND_INPUT_ODB=$(SIZE_PART_LAST)/6_1_fill.odb MEND_OUTPUT_ODB=$(MEND_PART_DIR)/6_1_fill.odb \
	MEND_REPORTS_DIR=$(MEND_PART_DIR)/reports MEND_NETS=$(MEND_PART_DIR)/mend_nets.txt MEND_SDC=$(PART_SDC) \
	MEND_PLATFORM_DIR="$$(setting PLATFORM_DIR)" MEND_SLOW_LIBS="$$(setting SLOW_LIB_FILES)" \
	MEND_FAST_LIBS="$$(setting FAST_LIB_FILES)" MEND_FILL_CELLS="$$(setting FILL_CELLS)" \
	MEND_RCX_RULES="$$(setting RCX_RULES)" MEND_MIN_LAYER="$$(setting MIN_ROUTING_LAYER)" \
	MEND_MAX_LAYER="$$(setting MAX_ROUTING_LAYER)" \
	$(PNR_BATCH) flow/eco/route_mend.tcl > $(MEND_PART_DIR)/logs/mend.log 2>&1 || { tail -20 $(MEND_PART_DIR)/logs/mend.log; exit 1; }; \
	python3 flow/eco/mend_check.py $(MEND_PART_DIR)/logs/mend.log $(SIZE_PART_LAST)/reports/eco_route_drc.rpt \
	    $(MEND_PART_DIR)/reports/mend_route_drc.rpt > $(MEND_PART_DIR)/reports/mend_record.txt \
	    || { cat $(MEND_PART_DIR)/reports/mend_record.txt; exit 1; }; \
	cat $(MEND_PART_DIR)/reports/mend_record.txt; \
	$(ORFS) WORK_HOME=$(abspath $(MEND_PART_DIR)) RESULTS_DIR=$(abspath $(MEND_PART_DIR)) LOG_DIR=$(abspath $(MEND_PART_DIR))/logs \
	    REPORTS_DIR=$(abspath $(MEND_PART_DIR))/reports OBJECTS_DIR=$(abspath $(MEND_PART_DIR))/objects do-6_report do-gds
	mkdir -p $(PART_FINAL_DIR)
	cp $(MEND_PART_DIR)/6_final.def $(PART_FINAL_DIR)/cla_part.def
	cp $(MEND_PART_DIR)/6_final.gds $(PART_FINAL_DIR)/cla_part.gds
	cp $(MEND_PART_DIR)/6_final.v $(PART_FINAL_DIR)/cla_part.v
	cp $(MEND_PART_DIR)/6_1_fill.sdc $(PART_FINAL_DIR)/cla_part.sdc

$(MEND_PART_DIR)/6_final.odb $(MEND_PART_DIR)/6_final.v $(MEND_PART_DIR)/6_final.def: $(MEND_PART_DIR)/6_final.gds

# The guard refuses each bad copy of a good log and a report with more
# violations than the input's
MEND_CHECK_DIR ?= build/eco/mend_faults

.PHONY: mend-part check-mend-faults
check-mend-faults: $(MEND_PART_DIR)/6_final.gds
	@mkdir -p $(MEND_CHECK_DIR)
	@log=$(MEND_PART_DIR)/logs/mend.log; before=$(SIZE_PART_LAST)/reports/eco_route_drc.rpt; \
	after=$(MEND_PART_DIR)/reports/mend_route_drc.rpt; missed=0; \
	python3 flow/eco/mend_check.py $$log $$before $$after > /dev/null || { echo "check-mend-faults: the good log is refused"; exit 1; }; \
	grep -v "^mend: done" $$log > $(MEND_CHECK_DIR)/no_done.log; \
	sed 's/^mend: slow setup_wns_ps .*/mend: slow setup_wns_ps nan/' $$log > $(MEND_CHECK_DIR)/bad_number.log; \
	sed 's/^mend: router_violations .*/mend: router_violations 999/' $$log > $(MEND_CHECK_DIR)/wrong_count.log; \
	sed 's/^mend: nets_without_wire .*/mend: nets_without_wire 3/' $$log > $(MEND_CHECK_DIR)/open_net.log; \
	for bad in no_done bad_number wrong_count open_net; do \
	    if python3 flow/eco/mend_check.py $(MEND_CHECK_DIR)/$$bad.log $$before $$after > $(MEND_CHECK_DIR)/$$bad.out; then \
	        echo "missed  $$bad"; missed=$$((missed + 1)); \
	    else echo "caught  $$bad: $$(tail -1 $(MEND_CHECK_DIR)/$$bad.out)"; fi; \
	done; \
	{ cat $$after; for i in 1 2 3 4 5 6 7 8 9 10; do printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M6\n'; done; \
	  cat $$before; } > $(MEND_CHECK_DIR)/worse.rpt; \
	sed "s/^mend: router_violations .*/mend: router_violations $$(grep -c '^violation type' $(MEND_CHECK_DIR)/worse.rpt)/" $$log > $(MEND_CHECK_DIR)/worse.log; \
	if python3 flow/eco/mend_check.py $(MEND_CHECK_DIR)/worse.log $$before $(MEND_CHECK_DIR)/worse.rpt > $(MEND_CHECK_DIR)/worse.out; then \
	    echo "missed  worse"; missed=$$((missed + 1)); \
	else echo "caught  worse: $$(tail -1 $(MEND_CHECK_DIR)/worse.out)"; fi; \
	[ $$missed -eq 0 ]


# ---------------------------------------------------------------------------
# Vt pass after the mend
# ---------------------------------------------------------------------------

# The mend's reroute lengthened some of the nets that it took up, among
# them read words into the sum registers, and the partition's setup went
# from -7.9 ps over 16 ends (S20) to -35.5 ps over 50 (S33). A third
# sizing round on the mended layout left 31 router violations, and a mend
# after it 5,805 (run M01), so the setup is won back without new wires: the
# Vt stage's script swaps the cells of the failing paths to their SLVT twins
# and the SLVT cells with slack to spare back to LVT, on the same footprint.
$(MEND_PART_DIR)/6_1_fill.odb $(MEND_PART_DIR)/6_1_fill.sdc: $(MEND_PART_DIR)/6_final.gds

$(MEND_VT_DIR)/vt.sha256: $(MEND_PART_DIR)/6_final.gds FORCE
	@mkdir -p $(MEND_VT_DIR)
	@$(STAMP) $@ $(MEND_PART_DIR)/6_1_fill.odb $(MEND_PART_DIR)/6_1_fill.sdc $(PART_SDC) $(PART_CONFIG) \
	    flow/eco/vt_recover.tcl flow/eco/mend.mk -- $(STAGE_SETTINGS) "$(VT_TARGET_PCT) $(VT_MIN_SLACK_PS) $(VT_HOLD_KEEP_PS)"

$(MEND_VT_DIR)/6_final.odb $(MEND_VT_DIR)/6_final.v $(MEND_VT_DIR)/6_final.def: $(MEND_VT_DIR)/6_final.gds
$(MEND_VT_DIR)/6_final.gds: $(MEND_VT_DIR)/vt.sha256
	mkdir -p $(MEND_VT_DIR)/logs
	cp -r $(MEND_PART_DIR)/objects $(MEND_PART_DIR)/reports $(MEND_VT_DIR)/
	rm -f $(MEND_VT_DIR)/reports/figures_6_final.txt $(MEND_VT_DIR)/reports/final.png
	cp $(MEND_PART_DIR)/6_1_fill.sdc $(MEND_VT_DIR)/6_1_fill.sdc
	$(ORFS) $(addprefix print-,$(ECO_FLOW_SETTINGS)) > $(MEND_VT_DIR)/vt_settings.txt
	setting() { sed -n "s/^$$1: //p" $(MEND_VT_DIR)/vt_settings.txt; }; \
	ECO_INPUT_ODB=$(MEND_PART_DIR)/6_1_fill.odb ECO_OUTPUT_ODB=$(MEND_VT_DIR)/6_1_fill.odb ECO_SPEF= \
	ECO_REPORTS_DIR=$(MEND_VT_DIR)/reports ECO_SDC=$(PART_SDC) ECO_PLATFORM_DIR="$$(setting PLATFORM_DIR)" \
	ECO_SLOW_LIBS="$$(setting SLOW_LIB_FILES)" ECO_FAST_LIBS="$$(setting FAST_LIB_FILES)" \
	ECO_RCX_RULES="$$(setting RCX_RULES)" ECO_FILL_CELLS="$$(setting FILL_CELLS)" \
	VT_TARGET_PCT=$(VT_TARGET_PCT) VT_MIN_SLACK_PS=$(VT_MIN_SLACK_PS) VT_HOLD_KEEP_PS=$(VT_HOLD_KEEP_PS) \
	$(PNR_BATCH) flow/eco/vt_recover.tcl > $(MEND_VT_DIR)/logs/vt.log 2>&1 || (tail -20 $(MEND_VT_DIR)/logs/vt.log; exit 1)
	@grep "^vt:" $(MEND_VT_DIR)/logs/vt.log
	@test "$$(grep '^vt:' $(MEND_VT_DIR)/logs/vt.log | tail -1)" = "vt: done"
	$(ORFS) WORK_HOME=$(abspath $(MEND_VT_DIR)) RESULTS_DIR=$(abspath $(MEND_VT_DIR)) \
	    LOG_DIR=$(abspath $(MEND_VT_DIR))/logs REPORTS_DIR=$(abspath $(MEND_VT_DIR))/reports \
	    OBJECTS_DIR=$(abspath $(MEND_VT_DIR))/objects do-6_report do-gds
	mkdir -p $(PART_FINAL_DIR)
	cp $(MEND_VT_DIR)/6_final.def $(PART_FINAL_DIR)/cla_part.def
	cp $(MEND_VT_DIR)/6_final.gds $(PART_FINAL_DIR)/cla_part.gds
	cp $(MEND_VT_DIR)/6_final.v $(PART_FINAL_DIR)/cla_part.v
	cp $(MEND_VT_DIR)/6_1_fill.sdc $(PART_FINAL_DIR)/cla_part.sdc

# ---------------------------------------------------------------------------
# Length repair after the Vt pass
# ---------------------------------------------------------------------------

# After the Vt pass the partition still missed setup by -39.1 ps on the
# layout tool's extraction, on read words whose nets the mend had made 20
# to 45 um longer. The nets of the failing paths that the mend lengthened
# by more than LENGTH_GROWTH_UM are routed again, each bounded at
# LENGTH_FACTOR times its length before the mend (run M01: 6 nets, -39.1
# to -23.1 ps, no router violation). The mend's guard takes the stage back
# where it leaves a router violation or a net without wire.
LENGTH_GROWTH_UM ?= 5
LENGTH_FACTOR    ?= 1.05
LENGTH_PATHS     ?= 500
LENGTH_FILES      = flow/eco/length_repair.tcl flow/eco/grown_nets.py flow/eco/mend_check.py flow/eco/mend.mk

$(MEND_VT_DIR)/6_1_fill.odb $(MEND_VT_DIR)/6_1_fill.sdc: $(MEND_VT_DIR)/6_final.gds
$(MEND_PART_DIR)/6_final.def $(MEND_PART_DIR)/mend_nets.txt $(MEND_PART_DIR)/reports/mend_route_drc.rpt: $(MEND_PART_DIR)/6_final.gds

$(LENGTH_DIR)/length.sha256: $(MEND_VT_DIR)/6_final.gds FORCE
	@mkdir -p $(LENGTH_DIR)
	@$(STAMP) $@ $(MEND_VT_DIR)/6_1_fill.odb $(MEND_VT_DIR)/6_1_fill.sdc $(MEND_PART_DIR)/6_final.def \
	    $(SIZE_PART_LAST)/6_final.def $(PART_SDC) $(PART_CONFIG) $(LENGTH_FILES) -- \
	    $(STAGE_SETTINGS) "$(LENGTH_GROWTH_UM) $(LENGTH_FACTOR) $(LENGTH_PATHS)"

$(LENGTH_DIR)/6_final.odb $(LENGTH_DIR)/6_final.v $(LENGTH_DIR)/6_final.def: $(LENGTH_DIR)/6_final.gds
$(LENGTH_DIR)/6_final.gds: $(LENGTH_DIR)/length.sha256
	mkdir -p $(LENGTH_DIR)/logs
	cp -r $(MEND_VT_DIR)/objects $(MEND_VT_DIR)/reports $(LENGTH_DIR)/
	rm -f $(LENGTH_DIR)/reports/figures_6_final.txt $(LENGTH_DIR)/reports/final.png $(LENGTH_DIR)/reports/mend_route_drc.rpt
	cp $(MEND_VT_DIR)/6_1_fill.sdc $(LENGTH_DIR)/6_1_fill.sdc
	@set -e; \
	if [ -f $(MEND_PART_DIR)/mend_nets.txt ]; then \
	    python3 flow/eco/grown_nets.py $(LENGTH_GROWTH_UM) $(MEND_PART_DIR)/mend_nets.txt $(SIZE_PART_LAST)/6_final.def \
	        $(MEND_PART_DIR)/6_final.def > $(LENGTH_DIR)/grown_nets.txt; \
	else \
	    echo "length-part: the mend routed no net again"; : > $(LENGTH_DIR)/grown_nets.txt; \
	fi; \
	$(ORFS) $(addprefix print-,$(ECO_FLOW_SETTINGS)) > $(LENGTH_DIR)/length_settings.txt; \
	setting() { sed -n "s/^$$1: //p" $(LENGTH_DIR)/length_settings.txt; }; \
	MEND_INPUT_ODB=$(MEND_VT_DIR)/6_1_fill.odb MEND_OUTPUT_ODB=$(LENGTH_DIR)/6_1_fill.odb \
	MEND_REPORTS_DIR=$(LENGTH_DIR)/reports LENGTH_GROWN=$(LENGTH_DIR)/grown_nets.txt MEND_SDC=$(PART_SDC) \
	LENGTH_FACTOR=$(LENGTH_FACTOR) LENGTH_PATHS=$(LENGTH_PATHS) \
	MEND_PLATFORM_DIR="$$(setting PLATFORM_DIR)" MEND_SLOW_LIBS="$$(setting SLOW_LIB_FILES)" \
	MEND_FAST_LIBS="$$(setting FAST_LIB_FILES)" MEND_FILL_CELLS="$$(setting FILL_CELLS)" \
	MEND_RCX_RULES="$$(setting RCX_RULES)" MEND_MIN_LAYER="$$(setting MIN_ROUTING_LAYER)" \
	MEND_MAX_LAYER="$$(setting MAX_ROUTING_LAYER)" \
	$(PNR_BATCH) flow/eco/length_repair.tcl > $(LENGTH_DIR)/logs/length.log 2>&1 || { tail -20 $(LENGTH_DIR)/logs/length.log; exit 1; }; \
	grep "^length:" $(LENGTH_DIR)/logs/length.log; \
	before=$(MEND_PART_DIR)/reports/mend_route_drc.rpt; [ -f $$before ] || before=$(SIZE_PART_LAST)/reports/eco_route_drc.rpt; \
	python3 flow/eco/mend_check.py $(LENGTH_DIR)/logs/length.log $$before $(LENGTH_DIR)/reports/mend_route_drc.rpt \
	    > $(LENGTH_DIR)/reports/length_record.txt || { cat $(LENGTH_DIR)/reports/length_record.txt; exit 1; }; \
	cat $(LENGTH_DIR)/reports/length_record.txt
	$(ORFS) WORK_HOME=$(abspath $(LENGTH_DIR)) RESULTS_DIR=$(abspath $(LENGTH_DIR)) \
	    LOG_DIR=$(abspath $(LENGTH_DIR))/logs REPORTS_DIR=$(abspath $(LENGTH_DIR))/reports \
	    OBJECTS_DIR=$(abspath $(LENGTH_DIR))/objects do-6_report do-gds
	mkdir -p $(PART_FINAL_DIR)
	cp $(LENGTH_DIR)/6_final.def $(PART_FINAL_DIR)/cla_part.def
	cp $(LENGTH_DIR)/6_final.gds $(PART_FINAL_DIR)/cla_part.gds
	cp $(LENGTH_DIR)/6_final.v $(PART_FINAL_DIR)/cla_part.v
	cp $(LENGTH_DIR)/6_1_fill.sdc $(PART_FINAL_DIR)/cla_part.sdc
