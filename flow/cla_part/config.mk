# ===========================================================================
# config.mk  Stock flow settings of the partition cla_part
# ===========================================================================

# PROJECT_ROOT, PART_NETLIST and PART_ARRANGEMENT come from the Makefile.

export DESIGN_NAME      = cla_part
export DESIGN_NICKNAME  = cla_part
export PLATFORM         = asap7
export PART_FLOW_DIR    = $(PROJECT_ROOT)/flow/cla_part

# ---------------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PART_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/sdc/cla_part.sdc

# The hook after the tree reads the constraints again, when SDC_FILE is no
# longer set
export PART_SDC            = $(SDC_FILE)

# Scan controls stay free in the flow, so that shift paths are repaired too
export SCAN_CONTROLS_FREE  = 1

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

export ASAP7_USE_VT     = LVT SLVT RVT
export CORNER           = WC
export CORNERS          = slow fast
export MACRO_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export ADDITIONAL_LIBS  = $(MACRO_LIB)
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Region sizing, with the hold buffers counted per macro input net and per
# link bit
export PART_UTILIZATION       = 0.62

# The channels are sized by their vertical wires rather than by their cells.
# At 62% every adder's reads and writes of the four macro rows overflowed the
# channels at mid height and spilled onto M6 over the macros (runs C02, C03).
export PART_CHANNEL_UTILIZATION = 0.50
export PART_HOLD_BUFFERS      = 5
export PART_LINK_HOLD_BUFFERS = 4

export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 1.5 1.08

# Cell-free strip beyond the halo in front of each macro's pin zone
export PART_PIN_STRIP      = 1.5

export PRE_FLOORPLAN_TCL   = $(PART_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PART_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(PART_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(PART_FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(PART_FLOW_DIR)/place_regions.tcl
export POST_GLOBAL_PLACE_TCL  = $(PART_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(PART_FLOW_DIR)/place_repair.tcl

# Drives the top's load on drn_data and scan_out, up to 31.8 fF (budgets,
# section 3)
export PART_PORT_BUFFER       = BUFx12f_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Clock tree and global route
# ---------------------------------------------------------------------------

export CTS_BUF_LIST            = BUFx12f_ASAP7_75t_L

# The SRAMs' lead on the registers is built by the tree from pin latencies
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -buf_list $(CTS_BUF_LIST) -latency_as_skew

# Registers behind one copy of a clock gate
export PART_GATE_CLUSTER       = 64

# Leads on the mean register arrival that the tree builds, in ps at the
# slow corner (partition budgets, section 5)
export PART_SRAM_CLOCK_OFFSET    = -30
export PART_INGRESS_CLOCK_OFFSET = -15
export PRE_CTS_TCL             = $(PART_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(PART_FLOW_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL    = $(PART_FLOW_DIR)/pre_global_route.tcl

# The stage ends with its overflow reported rather than stopping, so that the
# routed timing and congestion can be read
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 \
                                 -allow_congestion -verbose
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The first full pass keeps a route with open nets, so that every later stage
# is measured. The open nets and the router's violations are listed.
export PART_KEEP_UNCLEAN_ROUTE = 1
export POST_DETAIL_ROUTE_TCL   = $(PART_FLOW_DIR)/post_detail_route.tcl
export PRE_FINAL_REPORT_TCL    = $(PART_FLOW_DIR)/pre_final_report.tcl
