# ===========================================================================
# config.mk  Layout settings of the top, revisions A and B
# ===========================================================================

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME     = cla_top
export DESIGN_NICKNAME = cla_top
export PLATFORM        = asap7
export TOP_REVISION   ?= A

export SYNTH_NETLIST_FILES ?= $(TOP_NETLIST)
export SDC_FILE             = $(PROJECT_ROOT)/sdc/cla_top.sdc

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC

FIFO_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
FIFO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS = $(FIFO_LEF) $(PART_LEF)
export ADDITIONAL_LIBS = $(FIFO_LIB) $(PART_LIB_SLOW)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FIFO_LIB) $(PART_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FIFO_LIB) $(PART_LIB_FAST)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The floorplan hook replaces this first outline with the derived die.
export CORE_UTILIZATION  = 20
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN       = 0

export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Rows stop this far from every macro. The FIFO macros get the rest of their
# halo by row cutting in the macro placement hook.
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO  = 2.16 2.16

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY                      = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export GPL_TIMING_DRIVEN                  = 1
export GPL_ROUTABILITY_DRIVEN             = 1
export POST_DETAIL_PLACE_TCL              = $(TOP_FLOW_DIR)/place_repair.tcl

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
