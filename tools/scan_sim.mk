# ===========================================================================
# scan_sim.mk  Scan shift simulation of the final netlists
# ===========================================================================

.PHONY: scan-sim scan-sim-part scan-sim-top scan-sim-stages scan-sim-fault scan-netlists

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

SCAN_BUILD   := build/scan_sim
SCAN_THREADS ?= 2
SCAN_SEED    ?= 1

SCAN_PART_NETLIST     ?= build/signoff/cla_part/layout/final.v
SCAN_TOP_NETLIST      ?= build/signoff/cla_top_a/layout/final.v
SCAN_TOP_PART_NETLIST ?= $(SCAN_PART_NETLIST)

SCAN_PART_DIR ?= $(SCAN_BUILD)/cla_part
SCAN_TOP_DIR  ?= $(SCAN_BUILD)/cla_top

# Test pins held in shift. Both clock ports carry the scan clock, and the
# four flops of the two reset synchronizers are the top's only flops off
# the chains.
SCAN_PART_PORTS := --chains 8 --clock clk --high scan_en --high test_mode --high rst_n
SCAN_TOP_PORTS  := --chains 36 --clock clk --clock aclk --high scan_en --high test_mode \
                   --high rst_n --high aresetn --plain-flops 4 \
                   --blocks u_part0,u_part1,u_part2,u_part3

SCAN_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
                  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_CELLS     := $(SCAN_BUILD)/cells.v
SCAN_MACROS    := rtl/fakeram7_64x256.sv
SCAN_BENCH     := tb/scan/scan_shift_tb.sv

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

$(SCAN_CELLS): tb/scan/cell_models.py $(SCAN_KIT_MODELS)
	@mkdir -p $(@D)
	python3 tb/scan/cell_models.py $@ $(SCAN_KIT_MODELS)

# ---------------------------------------------------------------------------
# Shift run of one level
# ---------------------------------------------------------------------------

# $(1) run folder, $(2) module, $(3) netlists, $(4) port roles. The run
# passes only when the tracer and the simulator exit 0 and the bench's
# verdict is the last line of its log, so a crash or a cut-short run fails.
define scan_run
@mkdir -p $(1)
@for netlist in $(3); do \
    [ -f $$netlist ] || { echo "scan-sim $(2): FAIL, no netlist $$netlist"; exit 1; }; \
done
@echo "scan-sim $(2): $(3)"
@python3 tb/scan/scan_trace.py --top $(2) $(addprefix --netlist ,$(3)) \
    $(addprefix --models ,$(SCAN_CELLS) $(SCAN_MACROS)) $(4) \
    --json $(1)/chains.json --include $(1)/chains.svh > $(1)/trace.log 2>&1 || \
    { cat $(1)/trace.log; echo "scan-sim $(2): FAIL, the tracer stopped"; exit 1; }
@printf '%s\n' $(abspath $(SCAN_CELLS) $(SCAN_MACROS) $(3) $(SCAN_BENCH)) > $(1)/files.f
@cd $(1) && start=$$(date +%s) && \
    $(POPPY) sim -f files.f --top scan_shift_tb -nospecify -I. --seed $(SCAN_SEED) +seed=$(SCAN_SEED) \
        --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) > sim.log 2>&1; \
    status=$$?; seconds=$$(($$(date +%s) - start)); \
    grep -E "^(SCAN|chain|trace|ERROR)" sim.log || tail -20 sim.log; \
    if [ $$status -eq 0 ] && tail -n 1 sim.log | grep -q "^SCAN PASS"; then \
        echo "scan-sim $(2): PASS in $$seconds s"; \
    else \
        echo "scan-sim $(2): FAIL (simulator exit $$status) in $$seconds s"; exit 1; \
    fi
endef

# Both levels run, whatever the first gives
scan-sim: $(SCAN_CELLS)
	@status=0; \
	$(MAKE) --no-print-directory scan-sim-part || status=1; \
	$(MAKE) --no-print-directory scan-sim-top || status=1; \
	exit $$status

scan-sim-part: $(SCAN_CELLS)
	$(call scan_run,$(SCAN_PART_DIR),cla_part,$(SCAN_PART_NETLIST),$(SCAN_PART_PORTS))

scan-sim-top: $(SCAN_CELLS)
	$(call scan_run,$(SCAN_TOP_DIR),cla_top,$(SCAN_TOP_NETLIST) $(SCAN_TOP_PART_NETLIST),$(SCAN_TOP_PORTS))

# ---------------------------------------------------------------------------
# Stage netlists
# ---------------------------------------------------------------------------

# Until the final netlists exist, the runs take netlists written from the
# last stage of each level. The databases are not prerequisites, because
# make would then run the flow's stages in the flow's own build folders.
SCAN_PART_ODB     ?= $(PART_STAGE_DIR)/5_1_grt.odb
SCAN_TOP_ODB      ?= $(TOP_STAGE_DIR)/3_place.odb
SCAN_STAGE_DIR    := $(SCAN_BUILD)/netlists
SCAN_PART_STAGE_V := $(SCAN_STAGE_DIR)/cla_part.v
SCAN_TOP_STAGE_V  := $(SCAN_STAGE_DIR)/cla_top.v

define scan_stage_netlist
@mkdir -p $(SCAN_STAGE_DIR)
@[ -f $(1) ] || { echo "scan-sim: FAIL, no database $(1)"; exit 1; }
STAGE_ODB=$(1) STAGE_NETLIST=$(2) $(LAYPNR) -exit -threads $(SCAN_THREADS) flow/write_netlist.tcl > $(2).log 2>&1
endef

.PHONY: $(SCAN_PART_STAGE_V) $(SCAN_TOP_STAGE_V)
$(SCAN_PART_STAGE_V):
	$(call scan_stage_netlist,$(SCAN_PART_ODB),$@)

$(SCAN_TOP_STAGE_V):
	$(call scan_stage_netlist,$(SCAN_TOP_ODB),$@)

scan-netlists: $(SCAN_PART_STAGE_V) $(SCAN_TOP_STAGE_V)

scan-sim-stages: scan-netlists
	@status=0; \
	$(MAKE) --no-print-directory scan-sim-part SCAN_PART_NETLIST=$(SCAN_PART_STAGE_V) || status=1; \
	$(MAKE) --no-print-directory scan-sim-top SCAN_TOP_NETLIST=$(SCAN_TOP_STAGE_V) \
	    SCAN_TOP_PART_NETLIST=$(SCAN_PART_STAGE_V) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------

# Each fault breaks chain 3 of a copy of a netlist: five in the partition's
# and one in the top's. The clean copies must pass, and every faulty one
# must fail with a line that names chain 3.
SCAN_FAULT_NETLIST     ?= $(SCAN_PART_STAGE_V)
SCAN_FAULT_TOP_NETLIST ?= $(SCAN_TOP_STAGE_V)
SCAN_FAULT_CHAIN       ?= 3
SCAN_PART_FAULTS       := si-tie si-fork si-swap clock-tie gate-se
SCAN_TOP_FAULTS        := block-swap
SCAN_FAULT_DIR         := $(SCAN_BUILD)/fault

# $(1) level target, $(2) netlist variable, $(3) folder variable, $(4)
# netlist, $(5) folder, $(6) other settings
define scan_clean_run
@$(MAKE) --no-print-directory $(1) $(2)=$(4) $(3)=$(5) $(6) > $(5).log 2>&1 || \
    { cat $(5).log; echo "scan-sim-fault: the clean netlist $(4) failed"; exit 1; }
@echo "scan-sim-fault: clean $(4), $$(tail -n 1 $(5).log)"
endef

# $(1) level target, $(2) netlist variable, $(3) folder variable, $(4)
# clean netlist, $(5) clean folder, $(6) faults, $(7) other settings
define scan_fault_runs
@for fault in $(6); do \
    dir=$(SCAN_FAULT_DIR)/$$fault; mkdir -p $$dir; \
    python3 tb/scan/plant_fault.py $$fault $(SCAN_FAULT_CHAIN) $(5)/chains.json $(4) $$dir/$(notdir $(4)) || exit 1; \
    if $(MAKE) --no-print-directory $(1) $(2)=$$dir/$(notdir $(4)) $(3)=$$dir/run $(7) > $$dir/run.log 2>&1; then \
        cat $$dir/run.log; echo "scan-sim-fault: $$fault passed"; exit 1; \
    fi; \
    grep -E "FAIL" $$dir/run.log; \
    grep -q "^chain $(SCAN_FAULT_CHAIN): FAIL" $$dir/run.log || \
        { echo "scan-sim-fault: $$fault failed without naming chain $(SCAN_FAULT_CHAIN)"; exit 1; }; \
    echo "scan-sim-fault: $$fault failed on chain $(SCAN_FAULT_CHAIN), as it must"; \
done
endef

scan-sim-fault: $(SCAN_CELLS) $(filter $(SCAN_PART_STAGE_V) $(SCAN_TOP_STAGE_V),$(SCAN_FAULT_NETLIST) $(SCAN_FAULT_TOP_NETLIST))
	@rm -rf $(SCAN_FAULT_DIR)
	@mkdir -p $(SCAN_FAULT_DIR)
	$(call scan_clean_run,scan-sim-part,SCAN_PART_NETLIST,SCAN_PART_DIR,$(SCAN_FAULT_NETLIST),$(SCAN_FAULT_DIR)/clean_part)
	$(call scan_fault_runs,scan-sim-part,SCAN_PART_NETLIST,SCAN_PART_DIR,$(SCAN_FAULT_NETLIST),$(SCAN_FAULT_DIR)/clean_part,$(SCAN_PART_FAULTS))
	$(call scan_clean_run,scan-sim-top,SCAN_TOP_NETLIST,SCAN_TOP_DIR,$(SCAN_FAULT_TOP_NETLIST),$(SCAN_FAULT_DIR)/clean_top,SCAN_TOP_PART_NETLIST=$(SCAN_FAULT_NETLIST))
	$(call scan_fault_runs,scan-sim-top,SCAN_TOP_NETLIST,SCAN_TOP_DIR,$(SCAN_FAULT_TOP_NETLIST),$(SCAN_FAULT_DIR)/clean_top,$(SCAN_TOP_FAULTS),SCAN_TOP_PART_NETLIST=$(SCAN_FAULT_NETLIST))
