# ===========================================================================
# size_top.mk  Sizing round on the top's routed database after the swaps
# ===========================================================================

.PHONY: size-top

# The swaps leave setup ends within a few ps, whose slack follows the
# register that the port delays count from: the round's session, with both
# corners loaded, picks that register by both corners' arrivals and sign-off
# by the slow corner's alone, which read the drn_ready ends 1.7 ps worse
# than the swap stage on the layout of T30a. The round sizes and swaps the
# Vt of cells on the paths under a setup margin that covers that, with no
# buffer, no cell move and no change to the clock tree, and reroutes the
# nets whose pins changed. Where its router leaves more violations than its
# input's route, or a net without wire, its input passes through.
SIZE_TOP_MARGIN_PS  ?= 5
SIZE_TOP_SETUP_ARGS := -sequence size,vt_swap -skip_last_gasp
SIZE_TOP_REPAIRS    := setup
SIZE_TOP_DIR        := $(TOP_STAGE_DIR)_size
SIZE_TOP_INPUT      := $(SKEW_TOP_DIR)

# The top's last stage: the source of its final netlist's proof
TOP_LAST := $(SIZE_TOP_DIR)

size-top: $(SIZE_TOP_DIR)/6_final.gds

$(SKEW_TOP_DIR)/6_1_fill.odb $(SKEW_TOP_DIR)/6_1_fill.sdc: $(SKEW_TOP_DIR)/6_final.gds

$(SIZE_TOP_DIR)/eco.sha256: $(SIZE_TOP_INPUT)/6_final.gds FORCE
	@mkdir -p $(SIZE_TOP_DIR)
	@$(STAMP) $@ $(SIZE_TOP_INPUT)/6_1_fill.odb $(SIZE_TOP_INPUT)/6_1_fill.sdc $(SIZE_TOP_INPUT)/6_final.def \
	    $(TOP_SDC) $(TOP_CONFIG) $(TOP_FINAL_HOOKS) $(ECO_FILES) flow/eco/size_top.mk flow/eco/extract_def.tcl $(PART_VIEWS) -- \
	    $(TOP_STAGE_SETTINGS) "$(SIZE_TOP_MARGIN_PS)" "$(SIZE_TOP_SETUP_ARGS)" "$(SIZE_TOP_REPAIRS)" "$(ECO_DROUTE_ARGS)" \
	    "$$($(PNR_VERSION))"

$(SIZE_TOP_DIR)/input.spef: PLATFORM_LEFS += $(abspath $(PART_LEF))
$(SIZE_TOP_DIR)/input.spef: $(SIZE_TOP_DIR)/eco.sha256
	$(call extract_def,$(SIZE_TOP_INPUT)/6_final.def,$@,$(SIZE_TOP_DIR)/extract.log)

$(SIZE_TOP_DIR)/6_final.odb $(SIZE_TOP_DIR)/6_final.v $(SIZE_TOP_DIR)/6_final.def: $(SIZE_TOP_DIR)/6_final.gds
$(SIZE_TOP_DIR)/6_final.gds: ECO_ROUND_SPEF = $(SIZE_TOP_DIR)/input.spef
$(SIZE_TOP_DIR)/6_final.gds: ECO_ROUND_SETUP_ARGS = $(SIZE_TOP_SETUP_ARGS)
$(SIZE_TOP_DIR)/6_final.gds: $(SIZE_TOP_DIR)/eco.sha256 $(SIZE_TOP_DIR)/input.spef
	$(call eco_round,$(TOP_ORFS) SETUP_SLACK_MARGIN=$(SIZE_TOP_MARGIN_PS),$(SIZE_TOP_INPUT),6_1_fill,$(SIZE_TOP_DIR),$(TOP_SDC),$(SIZE_TOP_REPAIRS))
	@before=0; \
	for report in $(SIZE_TOP_INPUT)/reports/eco_route_drc.rpt $(SIZE_TOP_INPUT)/reports/5_route_drc.rpt; do \
	    if [ -f $$report ]; then before=$$(grep -c "^violation type" $$report); break; fi; \
	done; \
	test -f $(SIZE_TOP_DIR)/reports/eco_route_drc.rpt || { echo "size-top: no router report"; exit 1; }; \
	after=$$(grep -c "^violation type" $(SIZE_TOP_DIR)/reports/eco_route_drc.rpt); \
	open=$$(sed -n 's/^nets_without_wire //p' $(SIZE_TOP_DIR)/reports/5_route_open.txt); \
	echo "size-top: $$after router violations after the round against $$before before, $$open nets without wire"; \
	if [ "$$after" -gt "$$before" ] || [ "$$open" != "0" ]; then \
	    echo "size-top: the round is taken back, its input passes through"; \
	    for file in 6_1_fill.odb 6_final.odb 6_final.def 6_final.v 6_final.gds; do cp $(SIZE_TOP_INPUT)/$$file $(SIZE_TOP_DIR)/$$file; done; \
	fi
	mkdir -p $(TOP_FINAL_DIR)
	cp $(SIZE_TOP_DIR)/6_final.def $(TOP_FINAL_DIR)/cla_top.def
	cp $(SIZE_TOP_DIR)/6_final.gds $(TOP_FINAL_DIR)/cla_top.gds
