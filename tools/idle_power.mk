# ===========================================================================
# idle_power.mk  Idle power ratios from a gate-level workload run
# ===========================================================================

.PHONY: idle-power idle-power-signoff idle-power-revision idle-power-report idle-power-fault idle-power-signoff-fault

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
idle_liberty   = $(foreach vt,LVT SLVT RVT,$(foreach group,$(IDLE_GROUPS), \
                     $(wildcard $(IDLE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) \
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

# $(1) run folder, $(2) top netlist, $(3) partition netlist. The netlists are
# copied first, so that simulation and power read the same files. Tap, fill
# and decap cells have no pins and no Liberty view, and are left out. The
# simulation has no delays, so its activity serves every corner.
IDLE_PHYSICAL := ^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[A-Z]+ \S+ \(\);$$

define idle_power_sim
@rm -rf $(1) && mkdir -p $(1)/inputs $(1)/saif
grep -vE '$(IDLE_PHYSICAL)' $(2) > $(1)/inputs/cla_top.v
grep -vE '$(IDLE_PHYSICAL)' $(3) > $(1)/inputs/cla_part.v
@printf '%s\n' $(2) $(3) > $(1)/inputs/sources.txt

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

# $(1) run folder, $(2) windows file, $(3) report folder, $(4) corner, $(5)
# top SPEF and $(6) partition SPEF (or none), $(7) limit (none reports the
# ratios alone). A run passes only when the script exits 0 and its last line
# is PASS.
define idle_power_report
@mkdir -p $(3)
@printf '%s\n' $(5) $(6) > $(3)/parasitics.txt
@POWER_WINDOWS=$(2) POWER_GATE_LOG=$(1)/gate.log POWER_SAIF_DIR=$(1)/saif \
POWER_SAIF_SCOPE=TOP/cla_tb/dut POWER_LIBERTY="$(call idle_liberty,$(4))" POWER_CORNER=$(4) \
POWER_TOP=cla_top POWER_TOP_NETLIST=$(1)/inputs/cla_top.v POWER_PART_NETLIST=$(1)/inputs/cla_part.v \
POWER_PART_INSTANCES="$(IDLE_PART_INSTANCES)" POWER_TOP_SPEF=$(5) POWER_PART_SPEF=$(6) \
POWER_SDC=$(IDLE_SDC) POWER_MACROS=fakeram7_64x256 POWER_LIMIT=$(7) \
POWER_MIN_ANNOTATED=$(IDLE_MIN_ANNOTATED) POWER_REPORT_DIR=$(3) \
    $(IDLE_PNR) flow/power/idle_power.tcl > $(3)/idle_power.log 2>&1; \
    status=$$?; \
    grep -E "^(clock|ERROR|RATIO|SUMMARY|IDLE POWER)" $(3)/idle_power.log; \
    [ $$status -eq 0 ] && [ "$$(tail -1 $(3)/idle_power.log)" = "IDLE POWER PASS" ]
endef

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

idle-power: $(IDLE_MODELS)
	$(call idle_power_sim,$(IDLE_RUN_DIR),$(IDLE_TOP_NETLIST),$(IDLE_PART_NETLIST))
	$(call idle_power_report,$(IDLE_RUN_DIR),$(IDLE_RUN_DIR)/windows.txt,$(IDLE_RUN_DIR)/report,$(IDLE_CORNER),$(IDLE_TOP_SPEF),$(IDLE_PART_SPEF),$(IDLE_LIMIT))

# Power alone, on the last simulation of the run
idle-power-report:
	$(call idle_power_report,$(IDLE_RUN_DIR),$(IDLE_RUN_DIR)/windows.txt,$(IDLE_RUN_DIR)/report,$(IDLE_CORNER),$(IDLE_TOP_SPEF),$(IDLE_PART_SPEF),$(IDLE_LIMIT))

.PHONY: idle_power_report_on
idle_power_report_on:
	$(call idle_power_report,$(RUN_DIR),$(WINDOWS_FILE),$(REPORT_DIR),$(CORNER),$(TOP_SPEF),$(PART_SPEF),$(LIMIT))

# ---------------------------------------------------------------------------
# Final layouts of both revisions
# ---------------------------------------------------------------------------

# Each revision's top comes from its final DEF, with its wires extracted by
# the layout tool. That extraction refuses the partition's route (shorts and
# one open net), so the partition's wires are the sign-off command's
# extraction of the same DEF. ASAP7 has one set of wire values, so one
# extraction serves both corners. The limit binds at SS alone.
IDLE_REVISIONS       := A B
IDLE_CORNERS         ?= SS TT
IDLE_LIMIT_CORNERS   := SS
IDLE_TOP_DEF_A       ?= build/cla_top/final/cla_top.def
IDLE_TOP_DEF_B       ?= build/cla_top/final_b/cla_top.def
IDLE_FINAL_PART      ?= build/cla_part/final/cla_part.v
IDLE_PART_LEF        ?= build/cla_part/views/cla_part.lef
IDLE_PART_OUT        ?= build/signoff/cla_part
IDLE_RULES            = $(IDLE_PLATFORM)/rcx_patterns.rules
IDLE_LEFS             = $(IDLE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                        $(foreach vt,L SL R,$(IDLE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                        $(IDLE_PLATFORM)/lef/fakeram7_64x256.lef $(IDLE_PART_LEF)

IDLE_REVISION        ?= A
IDLE_REVISION_DIR    ?= $(IDLE_POWER_DIR)/revision_$(IDLE_REVISION)
IDLE_REVISION_DEF    ?= $(IDLE_TOP_DEF_$(IDLE_REVISION))
IDLE_REVISION_PART   ?= $(IDLE_FINAL_PART)
IDLE_SUMMARY         := $(IDLE_POWER_DIR)/revisions.txt

# One simulation of the revision, then power at each corner
idle-power-revision: $(IDLE_MODELS)
	@for file in $(IDLE_REVISION_DEF) $(IDLE_REVISION_PART) $(IDLE_LEFS) $(IDLE_RULES) \
	    $(foreach corner,$(IDLE_CORNERS),$(IDLE_PART_OUT)/parasitics/$(corner).spef); do \
	    [ -f $$file ] || { echo "ERROR input missing: $$file"; exit 1; }; \
	done
	@rm -rf $(IDLE_REVISION_DIR) && mkdir -p $(IDLE_REVISION_DIR)/layout
	@LAYOUT_LEFS="$(IDLE_LEFS)" LAYOUT_DEF=$(IDLE_REVISION_DEF) LAYOUT_TOP=cla_top LAYOUT_RULES=$(IDLE_RULES) \
	LAYOUT_NETLIST=$(IDLE_REVISION_DIR)/layout/cla_top.v LAYOUT_SPEF=$(IDLE_REVISION_DIR)/layout/cla_top.spef \
	    $(IDLE_PNR) flow/power/top_layout.tcl > $(IDLE_REVISION_DIR)/layout/layout.log 2>&1; \
	    status=$$?; \
	    grep -E "^(LAYOUT|ERROR)" $(IDLE_REVISION_DIR)/layout/layout.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(IDLE_REVISION_DIR)/layout/layout.log)" = "LAYOUT COMPLETE" ]
	$(call idle_power_sim,$(IDLE_REVISION_DIR)/sim,$(IDLE_REVISION_DIR)/layout/cla_top.v,$(IDLE_REVISION_PART))
	@failed=0; \
	for corner in $(IDLE_CORNERS); do \
	    case " $(IDLE_LIMIT_CORNERS) " in *" $$corner "*) limit=$(IDLE_LIMIT);; *) limit=none;; esac; \
	    echo "idle power: revision $(IDLE_REVISION) at $$corner, limit $$limit"; \
	    $(MAKE) --no-print-directory idle_power_report_on RUN_DIR=$(IDLE_REVISION_DIR)/sim \
	        WINDOWS_FILE=$(IDLE_REVISION_DIR)/sim/windows.txt REPORT_DIR=$(IDLE_REVISION_DIR)/report_$$corner \
	        CORNER=$$corner TOP_SPEF=$(IDLE_REVISION_DIR)/layout/cla_top.spef \
	        PART_SPEF=$(IDLE_PART_OUT)/parasitics/$$corner.spef LIMIT=$$limit || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# Both revisions run to the end before the verdict.
idle-power-signoff:
	@failed=0; \
	for revision in $(IDLE_REVISIONS); do \
	    $(MAKE) --no-print-directory idle-power-revision IDLE_REVISION=$$revision || failed=1; \
	done; \
	mkdir -p $(IDLE_POWER_DIR); : > $(IDLE_SUMMARY); \
	for revision in $(IDLE_REVISIONS); do \
	    for corner in $(IDLE_CORNERS); do \
	        log=$(IDLE_POWER_DIR)/revision_$$revision/report_$$corner/idle_power.log; \
	        line=$$(grep -s "^SUMMARY" $$log) || { line="no figures in $$log"; failed=1; }; \
	        echo "revision $$revision $$line" >> $(IDLE_SUMMARY); \
	    done; \
	done; \
	cat $(IDLE_SUMMARY); \
	[ $$failed -eq 0 ]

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
	    WINDOWS_FILE=$(IDLE_FAULT_DIR)/windows_missing.txt REPORT_DIR=$(IDLE_FAULT_DIR)/window_report \
	    CORNER=$(IDLE_CORNER) TOP_SPEF=$(IDLE_TOP_SPEF) PART_SPEF=$(IDLE_PART_SPEF) LIMIT=$(IDLE_LIMIT); then \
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
	    WINDOWS_FILE=$(IDLE_FAULT_DIR)/gates_open/windows.txt REPORT_DIR=$(IDLE_FAULT_DIR)/gates_open/report \
	    CORNER=$(IDLE_CORNER) TOP_SPEF=$(IDLE_TOP_SPEF) PART_SPEF=$(IDLE_PART_SPEF) LIMIT=$(IDLE_LIMIT); then \
	    echo "idle-power-fault: the check passed with the clock gates open"; exit 1; \
	elif ! grep -q "^ERROR .*ratio .* above" $(IDLE_FAULT_DIR)/gates_open/report/idle_power.log; then \
	    echo "idle-power-fault: the check failed, but not on a ratio"; exit 1; \
	else \
	    echo "idle-power-fault: the check failed with the clock gates open, as it must"; \
	fi

# The revision run must fail on a missing layout, and at SS on a final
# partition with every clock gate enabled.
IDLE_SIGNOFF_FAULT_DIR = $(IDLE_POWER_DIR)/signoff_fault

idle-power-signoff-fault: $(IDLE_MODELS)
	@mkdir -p $(IDLE_SIGNOFF_FAULT_DIR)
	@$(MAKE) --no-print-directory idle-power-revision IDLE_REVISION=B IDLE_REVISION_DIR=$(IDLE_SIGNOFF_FAULT_DIR)/missing_def \
	    IDLE_REVISION_DEF=$(IDLE_SIGNOFF_FAULT_DIR)/missing_def.def > $(IDLE_SIGNOFF_FAULT_DIR)/missing_def.log 2>&1; \
	status=$$?; \
	found=$$(grep -m 1 "^ERROR input missing: .*missing_def.def" $(IDLE_SIGNOFF_FAULT_DIR)/missing_def.log); \
	if [ $$status -ne 0 ] && [ -n "$$found" ]; then echo "caught  missing_def: $$found"; \
	else echo "missed  missing_def"; exit 1; fi
	sed -E -e "/^\s*ICGx\S+ /,/\);/s/\.ENA\([^)]*\)/.ENA(1'b1)/" $(IDLE_FINAL_PART) > $(IDLE_SIGNOFF_FAULT_DIR)/cla_part_gates_open.v
	@gates=$$(grep -cE "^\s*ICGx" $(IDLE_FINAL_PART)); opened=$$(grep -c "\.ENA(1'b1)" $(IDLE_SIGNOFF_FAULT_DIR)/cla_part_gates_open.v); \
	    echo "idle-power-signoff-fault: $$opened of $$gates clock gates opened"; \
	    [ $$gates -gt 0 ] && [ $$opened -eq $$gates ] || (echo "idle-power-signoff-fault: the gates were not all opened"; exit 1)
	@$(MAKE) --no-print-directory idle-power-revision IDLE_REVISION=A IDLE_CORNERS=SS \
	    IDLE_REVISION_DIR=$(IDLE_SIGNOFF_FAULT_DIR)/gates_open IDLE_REVISION_PART=$(IDLE_SIGNOFF_FAULT_DIR)/cla_part_gates_open.v \
	    > $(IDLE_SIGNOFF_FAULT_DIR)/gates_open.log 2>&1; \
	status=$$?; \
	found=$$(grep -s -m 1 "^ERROR .*ratio .* above" $(IDLE_SIGNOFF_FAULT_DIR)/gates_open/report_SS/idle_power.log); \
	if [ $$status -ne 0 ] && [ -n "$$found" ]; then echo "caught  gates_open at SS: $$found"; \
	else echo "missed  gates_open at SS"; exit 1; fi
