# ===========================================================================
# port_latency.mk  Clock latency of the partition's port registers
# ===========================================================================

.PHONY: port-latency port-latency-signoff port-latency-fault

# ---------------------------------------------------------------------------
# Tool and design
# ---------------------------------------------------------------------------

PORT_THREADS := 3
PORT_BATCH    = $(LAYPNR) -exit -threads $(PORT_THREADS)
PORT_HOOK    := tools/sta_names.tcl

PORT_DIR     := build/port_latency
PORT_TOP     := cla_part
PORT_CLOCK   := clk
PORT_CORNER  := SS
PORT_LIMIT   := 30
PORT_SDC     := sdc/cla_part.sdc
PORT_MACROS  := fakeram7_64x256

# Class, port patterns and direction of each group of port registers
PORT_CLASSES := lnk_data lnk_data* input \
                lnk_beat lnk_beat  input \
                seq      seq_*     input \
                drn_rd   drn_rd_*  input \
                drn_data drn_data* output

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The final partition with the sign-off command's extraction of the same DEF,
# and the slow view with the mean arrival that the top is balanced to
PORT_RUN      ?= dev
PORT_RUN_DIR   = $(PORT_DIR)/$(PORT_RUN)
PORT_DEF      ?= build/cla_part/final/cla_part.def
PORT_SPEF     ?= build/signoff/cla_part/parasitics/$(PORT_CORNER).spef
PORT_VIEW_LIB ?= build/cla_part/views/cla_part_$(PORT_CORNER).lib

# The partition's route has one open net, which the timer reports as
# STA-3192 at its first update. The script checks that no such net is on the
# clock network.
PORT_ACCEPT_WARNINGS ?= STA-3192

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# The SDC is read as the views read it, without its driving cell. A run
# passes only if it exits cleanly and its last line is PASS.
define port_latency_run
@mkdir -p $(1)
@grep -v "set_driving_cell" $(PORT_SDC) > $(1)/views.sdc
@PORT_TOP=$(PORT_TOP) PORT_CLOCK=$(PORT_CLOCK) PORT_CORNER=$(PORT_CORNER) PORT_LIMIT=$(PORT_LIMIT) \
PORT_CLASSES="$(PORT_CLASSES)" PORT_MACROS="$(PORT_MACROS)" PORT_TOOL_HOOK=$(PORT_HOOK) \
PORT_LEFS="$(FLAT_LEFS)" PORT_LIBERTY="$(call flat_liberty,$(PORT_CORNER))" \
PORT_DEF=$(2) PORT_SPEF=$(3) PORT_VIEW_LIB=$(4) PORT_SDC=$(1)/views.sdc \
PORT_ACCEPT_WARNINGS="$(PORT_ACCEPT_WARNINGS)" PORT_REPORT=$(1)/port_latency.rpt \
    $(PORT_BATCH) flow/checks/port_latency.tcl > $(1)/port_latency.log 2>&1; \
status=$$?; \
grep -E "^(PORT|FAIL)" $(1)/port_latency.log; \
[ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/port_latency.log)" = "PORT LATENCY PASS" ]
endef

port-latency:
	$(call port_latency_run,$(PORT_RUN_DIR),$(PORT_DEF),$(PORT_SPEF),$(PORT_VIEW_LIB))

port-latency-signoff:
	$(MAKE) --no-print-directory port-latency PORT_RUN=signoff

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# Each bad input must stop the run with its own message. The last drops the
# wires of the clock port's net, which the first timing update reports.
PORT_FAULT_DIR := $(PORT_DIR)/faults

port-latency-fault:
	@mkdir -p $(PORT_FAULT_DIR)
	@test -f $(PORT_VIEW_LIB) || { echo "port-latency-fault: no view $(PORT_VIEW_LIB)"; exit 1; }
	@sed '/_clock_tree_path/d' $(PORT_VIEW_LIB) > $(PORT_FAULT_DIR)/view_cut.lib
	@cp $(PORT_VIEW_LIB) $(PORT_FAULT_DIR)/view_alone.lib
	@rm -f $(PORT_FAULT_DIR)/view_alone.mean
	@python3 tests/faults/port_faults.py drop-net $(PORT_SPEF) $(PORT_CLOCK) $(PORT_FAULT_DIR)/clock_cut.spef
	@missed=0; \
	for fault in missing_def missing_spef view_cut view_alone clock_wires; do \
	    settings="PORT_RUN=faults/$$fault"; \
	    case $$fault in \
	        missing_def)  expected="DEF missing"; \
	                      settings="$$settings PORT_DEF=$(PORT_FAULT_DIR)/none.def";; \
	        missing_spef) expected="SPEF missing"; \
	                      settings="$$settings PORT_SPEF=$(PORT_FAULT_DIR)/none.spef";; \
	        view_cut)     expected="clock_tree_path of $(PORT_CLOCK)"; \
	                      settings="$$settings PORT_VIEW_LIB=$(PORT_FAULT_DIR)/view_cut.lib";; \
	        view_alone)   expected="no mean clock arrival"; \
	                      settings="$$settings PORT_VIEW_LIB=$(PORT_FAULT_DIR)/view_alone.lib";; \
	        clock_wires)  expected="STA-3366"; \
	                      settings="$$settings PORT_SPEF=$(PORT_FAULT_DIR)/clock_cut.spef";; \
	    esac; \
	    $(MAKE) --no-print-directory port-latency $$settings > $(PORT_FAULT_DIR)/$$fault.log 2>&1; \
	    status=$$?; \
	    found=$$(grep "^FAIL" $(PORT_FAULT_DIR)/$$fault.log | grep -F -m 1 "$$expected"); \
	    if [ $$status -ne 0 ] && [ -n "$$found" ]; then \
	        echo "caught  $$fault: $$found"; \
	    else \
	        echo "missed  $$fault"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	[ $$missed -eq 0 ]
