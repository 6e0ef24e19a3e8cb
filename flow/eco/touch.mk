# ===========================================================================
# touch.mk  Last repair rounds on the final partition
# ===========================================================================

.PHONY: touch-part

# After the clock skew stage the partition missed setup by 3.2 ps on two
# lnk_beat ends into a clock gate's enable, slew by up to 18 ps on two long
# wires, and hold in the shift mode by 0.4 ps on one seq_plan end (slack
# check of run C28). The first round sizes the cells of the failing setup
# paths and repairs the limits in the functional mode. It leaves the clock
# gate's enable 2.4 ps short: the gate's setup time follows its clock pin's
# slew, and its clock buffer also drives the port budgets' reference
# register. Buffering as well left it 2.7 ps short. Its setup margin
# covers the 1.3 ps by which sign-off read the worst end below the layout
# tool on the same extraction. It reroutes only the nets that it changed,
# and is taken back, passing its input through, where its router leaves a
# violation. The shift mode's hold ends, whose minimum port budget of -20 ps
# is 5 ps tighter than the functional mode's, then take slower Vt twins of
# cells on their paths (shift_hold.tcl), timed on the open extractor's
# parasitics as sign-off times them: a hold round there, on the layout
# tool's extraction, which read those ends 3.7 ps better than sign-off,
# added 370 hold buffers and broke functional setup by 43.9 ps on the
# link data (slack check of the same run).
TOUCH_SETUP_MARGIN_PS ?= 3
TOUCH_SETUP_ARGS      := $(SIZE_SETUP_ARGS)
SHIFT_HOLD_MARGIN_PS  ?= 1.5
SHIFT_SETUP_MARGIN_PS ?= 10
TOUCH_INPUT           := $(SKEW_DIR)
TOUCH_DIR1            := $(ECO_PART_STAGE_DIR)_touch1
TOUCH_DIR2            := $(ECO_PART_STAGE_DIR)_touch2
TOUCH_FILES            = flow/eco/touch.mk $(ECO_FILES) flow/eco/extract_def.tcl
PART_SHIFT_SDC        := sdc/cla_part_shift.sdc
SHIFT_HOLD_FILES       = flow/eco/touch.mk flow/eco/shift_hold.tcl flow/eco/extract_def.tcl

# The partition's last stage, the source of its views and of its final
# netlist's proof
PART_LAST := $(TOUCH_DIR2)

touch-part: $(TOUCH_DIR2)/6_final.gds

# $(1) source folder, $(2) round folder, $(3) constraints, $(4) repairs,
# $(5) setup margin, $(6) hold margin, both in ps
define touch_stamp
@mkdir -p $(2)
@$(STAMP) $(2)/eco.sha256 $(1)/6_1_fill.odb $(1)/6_1_fill.sdc $(1)/6_final.def \
    $(3) $(PART_CONFIG) $(TOUCH_FILES) -- \
    $(STAGE_SETTINGS) "$(TOUCH_SETUP_ARGS)" "$(4)" "$(5) $(6)" "$(ECO_DROUTE_ARGS)"
endef

define touch_round
mkdir -p $(2)/logs
cp -r $(1)/objects $(1)/reports $(2)/
rm -f $(2)/reports/figures_6_final.txt $(2)/reports/final.png $(2)/reports/eco_route_drc.rpt
cp $(1)/6_1_fill.sdc $(2)/6_1_fill.sdc
$(ORFS) $(addprefix print-,$(ECO_FLOW_SETTINGS)) > $(2)/eco_settings.txt
setting() { sed -n "s/^$$1: //p" $(2)/eco_settings.txt; }; \
ECO_INPUT_ODB=$(1)/6_1_fill.odb ECO_OUTPUT_ODB=$(2)/6_1_fill.odb ECO_REPORTS_DIR=$(2)/reports \
ECO_SDC=$(3) ECO_SLOW_LIBS="$$(setting SLOW_LIB_FILES)" ECO_FAST_LIBS="$$(setting FAST_LIB_FILES)" \
ECO_FILL_CELLS="$$(setting FILL_CELLS)" ECO_RCX_RULES="$$(setting RCX_RULES)" \
ECO_DONT_USE="$$(setting DONT_USE_CELLS)" ECO_PLATFORM_DIR="$$(setting PLATFORM_DIR)" \
ECO_DROUTE_ARGS="$(ECO_DROUTE_ARGS)" ECO_REPAIRS="$(4)" ECO_MIN_LAYER="$$(setting MIN_ROUTING_LAYER)" \
ECO_MAX_LAYER="$$(setting MAX_ROUTING_LAYER)" ECO_HOLD_MARGIN="$(6)" ECO_SETUP_MARGIN="$(5)" \
ECO_SPEF=$(2)/input.spef ECO_SETUP_ARGS="$(TOUCH_SETUP_ARGS)" ECO_HOLD_MARGIN_ROUND="" \
$(PNR_BATCH) $(ECO_SCRIPT) > $(2)/logs/eco.log 2>&1 || (tail -20 $(2)/logs/eco.log; exit 1)
python3 $(ECO_RECORD) $(2)/logs/eco.log > $(2)/reports/eco_record.txt
@cat $(2)/reports/eco_record.txt
@test -f $(2)/reports/eco_route_drc.rpt || { echo "touch-part: no router report in $(2)"; exit 1; }
@after=$$(grep -c "^violation type" $(2)/reports/eco_route_drc.rpt); \
open=$$(sed -n 's/^nets_without_wire //p' $(2)/reports/5_route_open.txt); \
echo "touch-part: $$after router violations and $$open nets without wire after the round"; \
if [ "$$after" -gt 0 ] || [ "$$open" != 0 ]; then \
    echo "touch-part: the round is taken back"; \
    cp $(1)/6_1_fill.odb $(2)/6_1_fill.odb; \
    cp -r $(1)/reports/. $(2)/reports/; \
    echo "taken back: $$after router violations, $$open nets without wire" > $(2)/reports/touch_taken_back.txt; \
fi
$(ORFS) WORK_HOME=$(abspath $(2)) RESULTS_DIR=$(abspath $(2)) LOG_DIR=$(abspath $(2))/logs \
    REPORTS_DIR=$(abspath $(2))/reports OBJECTS_DIR=$(abspath $(2))/objects do-6_report do-gds
mkdir -p $(PART_FINAL_DIR)
cp $(2)/6_final.def $(PART_FINAL_DIR)/cla_part.def
cp $(2)/6_final.gds $(PART_FINAL_DIR)/cla_part.gds
cp $(2)/6_final.v $(PART_FINAL_DIR)/cla_part.v
cp $(2)/6_1_fill.sdc $(PART_FINAL_DIR)/cla_part.sdc
endef

# ---------------------------------------------------------------------------
# Functional round: setup sizing and limits
# ---------------------------------------------------------------------------

$(TOUCH_INPUT)/6_1_fill.odb $(TOUCH_INPUT)/6_1_fill.sdc $(TOUCH_INPUT)/6_final.def: $(TOUCH_INPUT)/6_final.gds

$(TOUCH_DIR1)/eco.sha256: $(TOUCH_INPUT)/6_final.gds FORCE
	$(call touch_stamp,$(TOUCH_INPUT),$(TOUCH_DIR1),$(PART_SDC),design setup,$(TOUCH_SETUP_MARGIN_PS),0)

$(TOUCH_DIR1)/input.spef: $(TOUCH_DIR1)/eco.sha256
	$(call extract_def,$(TOUCH_INPUT)/6_final.def,$@,$(TOUCH_DIR1)/extract.log)

$(TOUCH_DIR1)/6_final.gds: $(TOUCH_DIR1)/eco.sha256 $(TOUCH_DIR1)/input.spef
	$(call touch_round,$(TOUCH_INPUT),$(TOUCH_DIR1),$(PART_SDC),design setup,$(TOUCH_SETUP_MARGIN_PS),0)

$(TOUCH_DIR1)/6_1_fill.odb $(TOUCH_DIR1)/6_1_fill.sdc $(TOUCH_DIR1)/6_final.def: $(TOUCH_DIR1)/6_final.gds

# ---------------------------------------------------------------------------
# Shift mode hold: Vt swaps
# ---------------------------------------------------------------------------

$(TOUCH_DIR2)/eco.sha256: $(TOUCH_DIR1)/6_final.gds FORCE
	@mkdir -p $(TOUCH_DIR2)
	@$(STAMP) $@ $(TOUCH_DIR1)/6_1_fill.odb $(TOUCH_DIR1)/6_1_fill.sdc $(TOUCH_DIR1)/6_final.def \
	    $(PART_SDC) $(PART_SHIFT_SDC) $(PART_CONFIG) $(SHIFT_HOLD_FILES) -- $(STAGE_SETTINGS) \
	    "$(SHIFT_HOLD_MARGIN_PS) $(SHIFT_SETUP_MARGIN_PS)"

$(TOUCH_DIR2)/input.spef: $(TOUCH_DIR2)/eco.sha256
	$(call extract_def,$(TOUCH_DIR1)/6_final.def,$@,$(TOUCH_DIR2)/extract.log)

$(TOUCH_DIR2)/6_final.odb $(TOUCH_DIR2)/6_final.v $(TOUCH_DIR2)/6_final.def: $(TOUCH_DIR2)/6_final.gds
$(TOUCH_DIR2)/6_final.gds: $(TOUCH_DIR2)/eco.sha256 $(TOUCH_DIR2)/input.spef
	mkdir -p $(TOUCH_DIR2)/logs
	cp -r $(TOUCH_DIR1)/objects $(TOUCH_DIR1)/reports $(TOUCH_DIR2)/
	rm -f $(TOUCH_DIR2)/reports/figures_6_final.txt $(TOUCH_DIR2)/reports/final.png $(TOUCH_DIR2)/6_1_fill.odb
	cp $(TOUCH_DIR1)/6_1_fill.sdc $(TOUCH_DIR2)/6_1_fill.sdc
	$(ORFS) $(addprefix print-,$(ECO_FLOW_SETTINGS)) > $(TOUCH_DIR2)/shift_settings.txt
	setting() { sed -n "s/^$$1: //p" $(TOUCH_DIR2)/shift_settings.txt; }; \
	ECO_INPUT_ODB=$(TOUCH_DIR1)/6_1_fill.odb ECO_OUTPUT_ODB=$(TOUCH_DIR2)/6_1_fill.odb \
	ECO_SPEF=$(TOUCH_DIR2)/input.spef FUNC_SDC=$(PART_SDC) SHIFT_SDC=$(PART_SHIFT_SDC) \
	ECO_PLATFORM_DIR="$$(setting PLATFORM_DIR)" ECO_SLOW_LIBS="$$(setting SLOW_LIB_FILES)" \
	ECO_FAST_LIBS="$$(setting FAST_LIB_FILES)" SHIFT_HOLD_MARGIN_PS=$(SHIFT_HOLD_MARGIN_PS) \
	SHIFT_SETUP_MARGIN_PS=$(SHIFT_SETUP_MARGIN_PS) \
	$(PNR_BATCH) flow/eco/shift_hold.tcl > $(TOUCH_DIR2)/logs/shift_hold.log 2>&1 || (tail -20 $(TOUCH_DIR2)/logs/shift_hold.log; exit 1)
	@grep "^shift_hold:" $(TOUCH_DIR2)/logs/shift_hold.log
	@test "$$(grep '^shift_hold:' $(TOUCH_DIR2)/logs/shift_hold.log | tail -1)" = "shift_hold: done"
	$(ORFS) WORK_HOME=$(abspath $(TOUCH_DIR2)) RESULTS_DIR=$(abspath $(TOUCH_DIR2)) \
	    LOG_DIR=$(abspath $(TOUCH_DIR2))/logs REPORTS_DIR=$(abspath $(TOUCH_DIR2))/reports \
	    OBJECTS_DIR=$(abspath $(TOUCH_DIR2))/objects do-6_report do-gds
	mkdir -p $(PART_FINAL_DIR)
	cp $(TOUCH_DIR2)/6_final.def $(PART_FINAL_DIR)/cla_part.def
	cp $(TOUCH_DIR2)/6_final.gds $(PART_FINAL_DIR)/cla_part.gds
	cp $(TOUCH_DIR2)/6_final.v $(PART_FINAL_DIR)/cla_part.v
	cp $(TOUCH_DIR2)/6_1_fill.sdc $(PART_FINAL_DIR)/cla_part.sdc
