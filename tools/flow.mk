# ===========================================================================
# flow.mk  Tool names, versions and options of the flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

GATESYN        ?= gatesyn
LAYPNR         ?= /usr/local/bin/laypnr
POPPY          ?= poppy
EQCHECK        ?= eqcheck
OPENROAD_VIEW  ?= openroad

# ---------------------------------------------------------------------------
# Threads
# ---------------------------------------------------------------------------

# Every tool call is pinned to this count, so that two flows side by side
# stay within the machine share given to this work.
THREADS        ?= 4

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_SCRIPT_FILE  = tools/synth.tcl
SYNTH_COMMAND      = $(GATESYN) $(SYNTH_SCRIPT_FILE)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The stock flow runs on the layout tool through OPENROAD_EXE. Its own
# picture commands are missing, so pictures are drawn from DEF by openroad.
ORFS_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

PNR_BATCH      = $(LAYPNR) -exit -threads $(THREADS)
VIEW_BATCH     = QT_QPA_PLATFORM=offscreen $(OPENROAD_VIEW) -no_init -exit -threads $(THREADS)

# Reports of the layout tool's own, sourced by the project's reports
TIMING_HOOK    = tools/failing_paths.tcl

# laypnr keeps no parasitics of a route with shorts or opens (RCX-0577, in
# the partition's views_SS.log), so openroad extracts the partition's
# hand-off SPEF. The top's route is clean and stays with laypnr.
HANDOFF_EXTRACT_PART = $(VIEW_BATCH)

# For the same reason openroad extracts the routed partition for its Vt
# stage and its timing views, which took global route estimates before
DEF_EXTRACT = $(VIEW_BATCH)

# ---------------------------------------------------------------------------
# Versions, stamped into every stage's inputs
# ---------------------------------------------------------------------------

SYNTH_VERSION  = $(GATESYN) --version
PNR_VERSION    = $(LAYPNR) -version

# Last violation count that the router printed in a log, or nothing
router_violations = grep 'DRT-0199' $(1) | tail -1 | grep -o '[0-9]*\.$$' | tr -d .

# Lines of the synthesis log that give its cell count and its own proof
synth_summary = grep -E "FLOW-040|PROOF-001" $(1)
