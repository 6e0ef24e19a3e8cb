# ===========================================================================
# touch.mk  Last repair rounds on the final partition
# ===========================================================================

.PHONY: touch-part

# After the clock skew stage the partition missed setup by 3.2 ps on two
# lnk_beat ends into a clock gate's enable, slew by up to 18 ps on two long
# wires, and hold in the shift mode by 0.4 ps on one seq_plan end (slack
# check of run C28). The first round sizes the cells of the failing setup
# paths and repairs the limits in the functional mode. Its setup margin
# covers the 1.3 ps by which sign-off read the worst end below the layout
# tool on the same extraction. The second round repairs hold in the shift
# mode, whose minimum port budget of -20 ps is 5 ps tighter than the
# functional mode's, with the hold uncertainty raised by 5 ps for the
# difference between the two tools' extractions (touch_shift.sdc). Each round times its input on the open extractor's
# parasitics, reroutes only the nets that it changed, and is taken back,
# passing its input through, where its router leaves a violation.
TOUCH_SETUP_MARGIN_PS ?= 3
TOUCH_HOLD_MARGIN_PS  ?= 0
TOUCH_INPUT           := $(SKEW_DIR)
TOUCH_DIR1            := $(ECO_PART_STAGE_DIR)_touch1
TOUCH_DIR2            := $(ECO_PART_STAGE_DIR)_touch2
TOUCH_FILES            = flow/eco/touch.mk $(ECO_FILES) flow/eco/extract_def.tcl
TOUCH_SHIFT_SDC       := flow/eco/touch_shift.sdc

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
    $(STAGE_SETTINGS) "$(SIZE_SETUP_ARGS)" "$(4)" "$(5) $(6)" "$(ECO_DROUTE_ARGS)"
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
ECO_SPEF=$(2)/input.spef ECO_SETUP_ARGS="$(SIZE_SETUP_ARGS)" ECO_HOLD_MARGIN_ROUND="" \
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
# Shift round: hold
# ---------------------------------------------------------------------------

$(TOUCH_DIR2)/eco.sha256: $(TOUCH_DIR1)/6_final.gds FORCE
	$(call touch_stamp,$(TOUCH_DIR1),$(TOUCH_DIR2),$(TOUCH_SHIFT_SDC) sdc/cla_part_shift.sdc,hold,0,$(TOUCH_HOLD_MARGIN_PS))

$(TOUCH_DIR2)/input.spef: $(TOUCH_DIR2)/eco.sha256
	$(call extract_def,$(TOUCH_DIR1)/6_final.def,$@,$(TOUCH_DIR2)/extract.log)

$(TOUCH_DIR2)/6_final.gds: $(TOUCH_DIR2)/eco.sha256 $(TOUCH_DIR2)/input.spef
	$(call touch_round,$(TOUCH_DIR1),$(TOUCH_DIR2),$(TOUCH_SHIFT_SDC),hold,0,$(TOUCH_HOLD_MARGIN_PS))

$(TOUCH_DIR2)/6_final.odb $(TOUCH_DIR2)/6_final.v $(TOUCH_DIR2)/6_final.def: $(TOUCH_DIR2)/6_final.gds
