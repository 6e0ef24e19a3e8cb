# ===========================================================================
# top.mk  Top level flow from RTL to placement
# ===========================================================================

.PHONY: synth-top floorplan-top place-top report-top picture-top clean-top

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
TOP_HOOKS   = $(wildcard flow/cla_top/*.tcl)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
    TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
    TOP_REVISION=$(TOP_REVISION) \
    PART_LEF=$(abspath $(PART_LEF)) \
    PART_LIB_SLOW=$(abspath $(PART_LIB_SLOW)) \
    PART_LIB_FAST=$(abspath $(PART_LIB_FAST)) \
    DONT_USE_CELLS='$(TOP_DONT_USE)' \
    WORK_HOME=$(abspath $(TOP_STAGE_DIR)) \
    RESULTS_DIR=$(abspath $(TOP_STAGE_DIR)) \
    LOG_DIR=$(abspath $(TOP_STAGE_DIR))/logs \
    REPORTS_DIR=$(abspath $(TOP_STAGE_DIR))/reports \
    OBJECTS_DIR=$(abspath $(TOP_STAGE_DIR))/objects \
    $(ORFS_TOOL_VARS)

TOP_STAGE_SETTINGS = "revision $(TOP_REVISION)" "$(TOP_DONT_USE)"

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
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_HOOKS) $(PART_VIEWS) -- $(TOP_STAGE_SETTINGS)

$(TOP_STAGE_DIR)/2_floorplan.odb: $(TOP_STAGE_DIR)/floorplan.sha256
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan
	$(call top_def,$(TOP_STAGE_DIR)/2_floorplan)

$(TOP_STAGE_DIR)/place.sha256: $(TOP_STAGE_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_CONFIG) $(TOP_HOOKS) -- $(TOP_STAGE_SETTINGS)

$(TOP_STAGE_DIR)/3_place.odb: $(TOP_STAGE_DIR)/place.sha256
	$(TOP_ORFS) do-place
	$(call top_def,$(TOP_STAGE_DIR)/3_place)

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

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

clean-top:
	rm -rf $(TOP_BUILD)
