# ===========================================================================
# idle_power.mk  Idle power ratios from a gate-level workload run
# ===========================================================================

.PHONY: idle-power idle-power-signoff idle-power-report idle-power-fault

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The defaults are the synthesized netlists, which have no parasitics. For
# sign-off, give the final netlists and the typical corner's SPEF files.
IDLE_TOP_NETLIST  ?= build/cla_top/synth/cla_top.v
IDLE_PART_NETLIST ?= build/cla_part/synth/cla_part.v
IDLE_TOP_SPEF     ?= none
IDLE_PART_SPEF    ?= none
IDLE_SDC          ?= sdc/cla_top.sdc
IDLE_CORNER       ?= TT

IDLE_POWER_DIR    ?= build/idle_power
IDLE_RUN          ?= synth
IDLE_RUN_DIR       = $(IDLE_POWER_DIR)/$(IDLE_RUN)
IDLE_THREADS      ?= 3

IDLE_LIMIT         := 0.15
IDLE_MIN_ANNOTATED ?= 0.95
IDLE_PERIOD_NS     := 0.6734
IDLE_WINDOWS       := workload idle_nolayer idle_paused
IDLE_PART_INSTANCES := u_part0 u_part1 u_part2 u_part3

IDLE_PLATFORM  = $(FLOW_HOME)/platforms/asap7
IDLE_VTS      := R L SL
IDLE_GROUPS   := AO INVBUF OA SEQ SIMPLE
IDLE_LIBERTY   = $(foreach vt,LVT SLVT RVT,$(foreach group,$(IDLE_GROUPS), \
                     $(wildcard $(IDLE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(IDLE_CORNER)_nldm_2*.lib*))) \
                 $(IDLE_PLATFORM)/lib/NLDM/fakeram7_64x256.lib

IDLE_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
IDLE_MODELS = $(addprefix $(IDLE_POWER_DIR)/cells/cells_,$(addsuffix .v,$(IDLE_VTS))) rtl/fakeram7_64x256.sv
IDLE_BENCH := tb/cla_tb_pkg.sv tb/cla_tb.sv

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

IDLE_VERILATE = $(POPPY) verilate --timing -j $(IDLE_THREADS) --top-module cla_tb \
                -Wno-fatal -Wno-lint -Wno-style --trace-max-width 8192
IDLE_PNR      = $(LAYPNR) -exit -threads $(IDLE_THREADS)

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The platform models only the RVT cells. Each Vt gets a copy under its own
# suffix, which is the same function.
IDLE_CELL_SOURCES = $(foreach group,$(IDLE_GROUPS),$(wildcard $(IDLE_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))

$(IDLE_POWER_DIR)/cells/cells_%.v: $(IDLE_CELL_SOURCES)
	@mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(IDLE_CELL_SOURCES) > $@.tmp
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# $(1) run folder, $(2) top netlist, $(3) partition netlist. The inputs are
# copied first, so that simulation and power read the same files. Tap, fill
# and decap cells have no pins and no Liberty view, and are left out.
IDLE_PHYSICAL := ^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[A-Z]+ \S+ \(\);$$

define idle_power_sim
@rm -rf $(1) && mkdir -p $(1)/inputs $(1)/saif
grep -vE '$(IDLE_PHYSICAL)' $(2) > $(1)/inputs/cla_top.v
grep -vE '$(IDLE_PHYSICAL)' $(3) > $(1)/inputs/cla_part.v
$(if $(filter none,$(IDLE_TOP_SPEF)),,cp $(IDLE_TOP_SPEF) $(1)/inputs/cla_top.spef)
$(if $(filter none,$(IDLE_PART_SPEF)),,cp $(IDLE_PART_SPEF) $(1)/inputs/cla_part.spef)
@printf '%s\n' $(2) $(3) $(IDLE_TOP_SPEF) $(IDLE_PART_SPEF) > $(1)/inputs/sources.txt

@printf '%s\n' $(IDLE_MODELS) $(IDLE_RTL) $(IDLE_BENCH) > $(1)/rtl.f
$(IDLE_VERILATE) --binary --Mdir $(1)/rtl_obj -f $(1)/rtl.f > $(1)/rtl_build.log 2>&1 || (tail -20 $(1)/rtl_build.log; exit 1)
$(1)/rtl_obj/Vcla_tb +test=workload +period_ns=$(IDLE_PERIOD_NS) > $(1)/rtl.log 2>&1 || (tail -20 $(1)/rtl.log; exit 1)
@grep -q "^BENCH PASS" $(1)/rtl.log || (echo "the RTL workload run failed"; tail -20 $(1)/rtl.log; exit 1)
grep "^FIGURE" $(1)/rtl.log > $(1)/windows.txt

@printf '%s\n' $(IDLE_MODELS) $(1)/inputs/cla_part.v $(1)/inputs/cla_top.v $(IDLE_BENCH) > $(1)/gate.f
$(IDLE_VERILATE) --cc --exe --build --trace-saif --trace-underscore --Mdir $(1)/gate_obj \
    -f $(1)/gate.f $(CURDIR)/tb/power/idle_power_main.cpp > $(1)/gate_build.log 2>&1 || (tail -20 $(1)/gate_build.log; exit 1)
@start=$$(date +%s); \
$(1)/gate_obj/Vcla_tb +test=workload +period_ns=$(IDLE_PERIOD_NS) +windows=$(1)/windows.txt +saif_dir=$(1)/saif \
    > $(1)/gate.log 2>&1 || { tail -20 $(1)/gate.log; exit 1; }; \
echo "gate-level run: $$(($$(date +%s) - start)) s"
for window in $(IDLE_WINDOWS); do \
    python3 tb/power/saif_window.py $(1)/saif/$$window.start.saif $(1)/saif/$$window.end.saif \
        $(1)/saif/$$window.saif || exit 1; \
done
endef

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# $(1) run folder, $(2) windows file, $(3) report folder. A run passes only
# when the script exits 0 and its last line is PASS.
define idle_power_report
@mkdir -p $(3)
@POWER_WINDOWS=$(2) POWER_GATE_LOG=$(1)/gate.log POWER_SAIF_DIR=$(1)/saif \
POWER_SAIF_SCOPE=TOP/cla_tb/dut POWER_LIBERTY="$(IDLE_LIBERTY)" \
POWER_TOP=cla_top POWER_TOP_NETLIST=$(1)/inputs/cla_top.v POWER_PART_NETLIST=$(1)/inputs/cla_part.v \
POWER_PART_INSTANCES="$(IDLE_PART_INSTANCES)" \
POWER_TOP_SPEF=$(if $(filter none,$(IDLE_TOP_SPEF)),none,$(1)/inputs/cla_top.spef) \
POWER_PART_SPEF=$(if $(filter none,$(IDLE_PART_SPEF)),none,$(1)/inputs/cla_part.spef) \
POWER_SDC=$(IDLE_SDC) POWER_MACROS=fakeram7_64x256 POWER_LIMIT=$(IDLE_LIMIT) \
POWER_MIN_ANNOTATED=$(IDLE_MIN_ANNOTATED) POWER_REPORT_DIR=$(3) \
    $(IDLE_PNR) flow/power/idle_power.tcl > $(3)/idle_power.log 2>&1; \
    status=$$?; \
    grep -E "^(clock|ERROR|RATIO|IDLE POWER)" $(3)/idle_power.log; \
    [ $$status -eq 0 ] && [ "$$(tail -1 $(3)/idle_power.log)" = "IDLE POWER PASS" ]
endef

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# On the sign-off command's final netlists and typical parasitics
IDLE_PART_OUT ?= build/signoff/cla_part
IDLE_TOP_OUT  ?= build/signoff/cla_top_a

idle-power-signoff:
	$(MAKE) --no-print-directory idle-power IDLE_RUN=signoff \
	    IDLE_TOP_NETLIST=$(IDLE_TOP_OUT)/layout/final.v IDLE_PART_NETLIST=$(IDLE_PART_OUT)/layout/final.v \
	    IDLE_TOP_SPEF=$(IDLE_TOP_OUT)/parasitics/$(IDLE_CORNER).spef IDLE_PART_SPEF=$(IDLE_PART_OUT)/parasitics/$(IDLE_CORNER).spef

idle-power: $(IDLE_MODELS)
	$(call idle_power_sim,$(IDLE_RUN_DIR),$(IDLE_TOP_NETLIST),$(IDLE_PART_NETLIST))
	$(call idle_power_report,$(IDLE_RUN_DIR),$(IDLE_RUN_DIR)/windows.txt,$(IDLE_RUN_DIR)/report)

# Power alone, on the last simulation of the run
idle-power-report:
	$(call idle_power_report,$(IDLE_RUN_DIR),$(IDLE_RUN_DIR)/windows.txt,$(IDLE_RUN_DIR)/report)

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------

# Both must fail, each for its own reason. The first drops a window edge
# from the figures of a finished run. The second ties the enable of every
# clock gate of the partition high, so that the partitions stay clocked
# while idle. The root gate alone is not enough: on the synthesized
# netlists it gave 0.13, because the leaf gates still close.
IDLE_FAULT_DIR = $(IDLE_POWER_DIR)/fault

idle-power-fault: $(IDLE_MODELS)
	@mkdir -p $(IDLE_FAULT_DIR)
	@test -f $(IDLE_RUN_DIR)/windows.txt || (echo "idle-power-fault: run make idle-power first"; exit 1)
	grep -v "idle_paused_end_ns" $(IDLE_RUN_DIR)/windows.txt > $(IDLE_FAULT_DIR)/windows_missing.txt
	@if $(MAKE) --no-print-directory idle_power_report_on RUN_DIR=$(IDLE_RUN_DIR) \
	    WINDOWS_FILE=$(IDLE_FAULT_DIR)/windows_missing.txt REPORT_DIR=$(IDLE_FAULT_DIR)/window_report; then \
	    echo "idle-power-fault: the check passed without a window edge"; exit 1; \
	elif ! grep -q "^ERROR no FIGURE idle_paused_end_ns" $(IDLE_FAULT_DIR)/window_report/idle_power.log; then \
	    echo "idle-power-fault: the check failed, but not on the missing window edge"; exit 1; \
	else \
	    echo "idle-power-fault: the check failed without a window edge, as it must"; \
	fi
	sed -E -e "/^\s*ICGx\S+ /,/\);/s/\.ENA\([^)]*\)/.ENA(1'b1)/" $(IDLE_PART_NETLIST) > $(IDLE_FAULT_DIR)/cla_part_gates_open.v
	@gates=$$(grep -cE "^\s*ICGx" $(IDLE_PART_NETLIST)); opened=$$(grep -c "\.ENA(1'b1)" $(IDLE_FAULT_DIR)/cla_part_gates_open.v); \
	    echo "idle-power-fault: $$opened of $$gates clock gates opened"; \
	    [ $$gates -gt 0 ] && [ $$opened -eq $$gates ] || (echo "idle-power-fault: the gates were not all opened"; exit 1)
	$(call idle_power_sim,$(IDLE_FAULT_DIR)/gates_open,$(IDLE_TOP_NETLIST),$(IDLE_FAULT_DIR)/cla_part_gates_open.v)
	@if $(MAKE) --no-print-directory idle_power_report_on RUN_DIR=$(IDLE_FAULT_DIR)/gates_open \
	    WINDOWS_FILE=$(IDLE_FAULT_DIR)/gates_open/windows.txt REPORT_DIR=$(IDLE_FAULT_DIR)/gates_open/report; then \
	    echo "idle-power-fault: the check passed with the clock gates open"; exit 1; \
	elif ! grep -q "^ERROR .*ratio .* above" $(IDLE_FAULT_DIR)/gates_open/report/idle_power.log; then \
	    echo "idle-power-fault: the check failed, but not on a ratio"; exit 1; \
	else \
	    echo "idle-power-fault: the check failed with the clock gates open, as it must"; \
	fi

.PHONY: idle_power_report_on
idle_power_report_on:
	$(call idle_power_report,$(RUN_DIR),$(WINDOWS_FILE),$(REPORT_DIR))
