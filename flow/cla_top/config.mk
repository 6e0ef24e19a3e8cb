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

# The hook after the tree reads the constraints again, when SDC_FILE is no
# longer set
export TOP_SDC_FILE         = $(SDC_FILE)

# Scan controls stay free in the flow, so that shift paths are repaired too
export SCAN_CONTROLS_FREE   = 1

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
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl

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
export POST_GLOBAL_PLACE_TCL              = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL              = $(TOP_FLOW_DIR)/place_repair.tcl

# Ports that port buffering passes by get this buffer after placement, the
# one that it gives the other ports
export TOP_PORT_BUFFER                    = BUFx3_ASAP7_75t_SL
export TOP_LINK_INPUT_BUFFER              = BUFx6f_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The reset synchronizers keep their plain flops and stay out of the chains.
# Chains 32 to 34 take the clk flops and chain 35 the aclk flops.
export TOP_SCAN_EXCLUDE    = u_core_reset_sync.* u_axi_reset_sync.*
export TOP_SCAN_CHAINS     = 32 33 34
export TOP_SCAN_ACLK_CHAIN = 35

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The FIFO macros stay on the tree builder's macro tree. Taken off and hung
# beside their nearest register, they were clocked up to 190 ps late,
# because the registers behind the FIFO branch gate sit far from them
# (1 to take them off).
export TOP_FIFO_CLOCKS_OFF    = 0

# The output and skid gates are copied down to clusters of registers
# before the tree, the FIFO branch gate stays single
export TOP_COPIED_GATES       = u_drain_fifo.u_out_gate.u_icg u_drain_fifo.u_skid_gate.u_icg
export TOP_GATE_CLUSTER       = 160

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export TOP_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Delay between the trees and the partition branch scales between the
# corners as its cells do. The fast view's mean arrival is 248.8 ps against
# 390.2 ps at slow, a ratio of 1.57, and the balance is set at slow alone,
# so a chain of a higher ratio leaves the registers early against the
# partitions at FF (hold on the link) and a lower one late. BUFx4f_L, lightly
# loaded, scales by about 1.8 in the platform's tables and BUFx16f_SL by
# 1.53 (run T11). The FIFO macros keep BUFx4f_L: a higher ratio there clocks
# them earlier at FF, where drn_ready needs hold, and later at SS.
export TOP_DELAY_BUFFER       = BUFx16f_ASAP7_75t_SL
# The root chains wind through a grid beside their port, four columns of
# buffers 4 um apart, rather than stand in one place, where the clk chain
# drew the top's worst static drop (1.411% on VDD, sign-off run S49)
export TOP_DELAY_PITCH        = 4
export TOP_DELAY_COLUMNS      = 4
export TOP_FIFO_DELAY_BUFFER  = BUFx4f_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl

# The partitions' clock pins get a branch of their own, with repeaters at
# most this many um apart, and the register tree is delayed until it trails
# them by the views' insertion delay to within the balance given. At 100 um
# the branch's delay was mostly wire, which does not scale between the
# corners (1.32 from FF to SS in sign-off run S21, against 1.61 for the
# register tree), so the registers trailed the partition pins by about 40 ps
# less than the fast view's mean at FF and the link missed hold there.
# Repeaters at half the distance take a quarter of the wire delay each.
export TOP_BRANCH_SPACING     = 50
export TOP_PART_BALANCE_PS    = 10
export TOP_PART_LIB_SLOW      = $(PART_LIB_SLOW)
export TOP_PART_LIB_FAST      = $(PART_LIB_FAST)

# Each FIFO macro is delayed at its clock pin until it comes within this
# many ps of the register mean
export TOP_FIFO_BALANCE_PS    = 10

# aclk is delayed at its root until the mean arrival at its crossing
# registers lies within this many ps of clk's
export TOP_ACLK_BALANCE_PS    = 10

export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Hold between the clk ports and the top's registers and FIFO macros is held
# to these margins by corner. The input margins were 80 ps at slow and 45 ps
# at fast while the top clocked the partitions about 60 ps ahead of its own
# registers, which moved the mean arrival of flat timing (runs F02, T04).
# Since the top balances to the partitions' mean (T06), the fast margin
# covers the 16 ps by which the layout tool's extraction reads the clock
# earlier than sign-off's (T07), and the padding they left on drn_ready
# into the FIFO macros (eight buffers, 225 ps at SS) was the worst setup
# path of sign-off runs S10 and S13. At 40 and 25 ps the flow's setup after
# the ECO round went from -121.2 to -72.0 ps (trial T08t). With the trunk
# shared and the ring enables free of drn_ready (T20a), sign-off read hold
# from drn_ready 25 to 45 ps over at FF and 54 to 95 ps at SS on every end,
# while its setup missed by up to 77 ps through the port hold buffers, so
# the margins are now 10 and 25 ps.
export TOP_PORT_HOLD_MARGIN_PS   = slow 25 fast 10
export TOP_OUTPUT_HOLD_MARGIN_PS = fast 35
# Hold delay at FF costs setup at SS on the same path by the cell's ratio
# between the corners: about 1.9 to 2.0 for BUFx2_R, 1.53 for BUFx16f_SL
# (platform tables, lightly loaded). drn_ready needs about 120 ps of hold at
# FF into the FIFO macros and has about 250 ps of room at SS, so port hold
# takes the lower ratio, and hold repair takes delay cells and buffers of
# LVT and SLVT only (RVT's scale by 1.9 to 2.1).
export TOP_PORT_HOLD_BUFFER      = BUFx16f_ASAP7_75t_SL
export TOP_HOLD_DELAY_CELLS      = HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL
export TOP_HOLD_BARRED_CELLS     = BUF*_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_detail_route.tcl

# The stage ends with its overflow reported rather than stopping, so that the
# routed timing and congestion can be read
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 \
                              -allow_congestion -verbose

# ---------------------------------------------------------------------------
# Final report and GDS
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl

# The kit's FIFO macro has no layout. The partition's layout joins the merge
# once its level has written it, and until then its cell stays empty.
PART_GDS ?=
export ADDITIONAL_GDS  = $(PART_GDS)
export GDS_ALLOW_EMPTY = $(if $(PART_GDS),fakeram.*,fakeram.*|cla_part)
