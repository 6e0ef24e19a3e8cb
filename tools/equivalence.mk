# ===========================================================================
# equivalence.mk  Equivalence of the netlists against the RTL
# ===========================================================================

.PHONY: equiv-part equiv-top

# ---------------------------------------------------------------------------
# Common settings
# ---------------------------------------------------------------------------

EQUIV_BUILD     := build/equiv
EQUIV_TEMPLATES := tools/equivalence
EQUIV_BUDGET    ?= 1800
EQUIV_LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

# Slow corner cells of each Vt, then the macros
equiv_libraries = $(sort $(foreach vt,$(1),$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
                  $(foreach macro,$(2),$(EQUIV_LIB_DIR)/$(macro).lib)

# The checker refuses paths through symbolic links, and build/ is one
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(realpath $(1))))]

define equiv_job
sed -e "s|@LIBERTY@|$(call equiv_list,$(2))|" \
    -e "s|@HINTS@|$(call equiv_list,$(3))|" \
    -e "s|@THREADS@|$(THREADS)|" \
    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
    $(EQUIV_TEMPLATES)/$(1) > $(4)
endef

# Only exit 0 passes, because exit 2 (no answer) can hide a real fault
define equiv_prove
cd "$$(realpath $(1))" && start=$$(date +%s) && status=0 && \
$(EQCHECK) --config $(2).yaml > $(2).log 2>&1 || status=$$?; \
echo "$(2): exit $$status after $$(($$(date +%s) - start)) s"; \
grep -h -m1 'Verdict' $(2).log || tail -5 $(2).log; \
[ $$status -eq 0 ]
endef

# ---------------------------------------------------------------------------
# Netlists of layout databases
# ---------------------------------------------------------------------------

EQUIV_PART_LAYOUT_NETLISTS := $(addprefix $(PART_STAGE_DIR)/,3_place.v 4_cts.v 5_1_grt.v)
EQUIV_TOP_LAYOUT_NETLISTS  := $(addprefix $(TOP_STAGE_DIR)/,2_floorplan.v 3_place.v)

$(EQUIV_PART_LAYOUT_NETLISTS) $(EQUIV_TOP_LAYOUT_NETLISTS): %.v: %.odb
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR_BATCH) flow/write_netlist.tcl > $@.log 2>&1

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

EQUIV_PART_DIR     := $(EQUIV_BUILD)/part
EQUIV_PART_NETLIST ?= $(PART_LAST)/6_final.v
EQUIV_PART_STAGES  ?= $(PART_SYNTH_DIR)/stages
EQUIV_PART_HINTS   ?= $(PART_SYNTH_DIR)/hints
EQUIV_PART_LIBRARY  = $(call equiv_libraries,$(PART_VT_ORDER),$(PART_MACROS))
EQUIV_PART_COPIES   = $(EQUIV_PART_HINTS)/copies

equiv-part: $(EQUIV_PART_NETLIST) $(PART_NETLIST) $(PART_RTL) $(EQUIV_PART_LIBRARY) $(EQUIV_PART_STAGES)/hints.lec \
            $(EQUIV_PART_COPIES)/single.v $(EQUIV_PART_COPIES)/alike/hints.lec
	rm -rf $(EQUIV_PART_DIR)
	mkdir -p $(EQUIV_PART_DIR)/in

# Reference
	$(GATESYN) ref --top cla_part $(addprefix --lib ,$(EQUIV_PART_LIBRARY)) --threads $(THREADS) \
	    -o $(EQUIV_PART_DIR)/in/ref.v --findings $(EQUIV_PART_DIR)/in/ref.findings \
	    $(PART_RTL) > $(EQUIV_PART_DIR)/ref.log 2>&1 || (tail -5 $(EQUIV_PART_DIR)/ref.log; exit 1)

# Scan outputs come off both netlists, with scan_en held in the jobs
	cp $(EQUIV_PART_COPIES)/single.v $(EQUIV_PART_DIR)/in/single.v
	python3 tools/remove_ports.py --top cla_part --port scan_out \
	    $(EQUIV_PART_DIR)/in/single.v $(EQUIV_PART_DIR)/in/single_functional.v
	python3 tools/remove_ports.py --top cla_part --port scan_out \
	    $(PART_NETLIST) $(EQUIV_PART_DIR)/in/synthesis_functional.v
	python3 tools/remove_ports.py --top cla_part --port scan_out \
	    $(EQUIV_PART_NETLIST) $(EQUIV_PART_DIR)/in/netlist.v

# Jobs
	$(call equiv_job,part_synthesis.yaml,$(EQUIV_PART_LIBRARY),$(EQUIV_PART_STAGES),$(EQUIV_PART_DIR)/synthesis.yaml)
	$(call equiv_job,part_copies.yaml,$(EQUIV_PART_LIBRARY),$(EQUIV_PART_COPIES)/alike,$(EQUIV_PART_DIR)/copies.yaml)
	$(call equiv_job,part_layout.yaml,$(EQUIV_PART_LIBRARY),,$(EQUIV_PART_DIR)/layout.yaml)
	$(call equiv_job,part_reset.yaml,$(EQUIV_PART_LIBRARY),,$(EQUIV_PART_DIR)/reset.yaml)

# Proofs
# RTL against the copy-free netlist, that against the netlist of synthesis,
# and the layout's netlist against the netlist of synthesis
	@$(call equiv_prove,$(EQUIV_PART_DIR),synthesis)
	@$(call equiv_prove,$(EQUIV_PART_DIR),copies)
	@$(call equiv_prove,$(EQUIV_PART_DIR),layout)

# Reset of the copies
	cd "$$(realpath $(EQUIV_PART_DIR))" && $(EQCHECK) resets --config reset.yaml --design 1 > resets.txt 2>&1
	python3 tools/equivalence_copies.py $(EQUIV_PART_COPIES)/alike/hints.lec $(EQUIV_PART_DIR)/resets.txt

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

# The partitions are boxes of their slow Liberty view, as in synthesis
EQUIV_TOP_DIR      := $(EQUIV_BUILD)/top
EQUIV_TOP_NETLIST  ?= $(TOP_LAST)/6_final.v
EQUIV_TOP_STAGES   ?= $(TOP_SYNTH_DIR)/stages
EQUIV_TOP_LIBRARY   = $(call equiv_libraries,$(TOP_VT_ORDER),$(TOP_MACROS)) $(PART_LIB_SLOW)

equiv-top: $(EQUIV_TOP_NETLIST) $(TOP_NETLIST) $(TOP_RTL) $(EQUIV_TOP_LIBRARY) $(addsuffix /hints.lec,$(EQUIV_TOP_STAGES))
	rm -rf $(EQUIV_TOP_DIR)
	mkdir -p $(EQUIV_TOP_DIR)/in

# Reference and job
# The top's own chains (32 to 35) drive scan_out in the netlist and zeros in
# the RTL, so scan_out comes off both, with scan_en held in the job
	$(GATESYN) ref --top cla_top $(addprefix --lib ,$(EQUIV_TOP_LIBRARY)) --threads $(THREADS) \
	    --remove-port scan_out \
	    -o $(EQUIV_TOP_DIR)/in/ref.v --findings $(EQUIV_TOP_DIR)/in/ref.findings \
	    $(TOP_RTL) > $(EQUIV_TOP_DIR)/ref.log 2>&1 || (tail -5 $(EQUIV_TOP_DIR)/ref.log; exit 1)
	python3 tools/remove_ports.py --top cla_top --port scan_out \
	    $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_DIR)/in/netlist.v
	python3 tools/remove_ports.py --top cla_top --port scan_out \
	    $(TOP_NETLIST) $(EQUIV_TOP_DIR)/in/synthesis.v
	$(call equiv_job,top.yaml,$(EQUIV_TOP_LIBRARY),$(EQUIV_TOP_STAGES),$(EQUIV_TOP_DIR)/top.yaml)
	$(call equiv_job,top_layout.yaml,$(EQUIV_TOP_LIBRARY),,$(EQUIV_TOP_DIR)/layout.yaml)

# Proofs
# RTL against the netlist of synthesis, and the layout's netlist against
# that, since the layout's copies of the clock gates have no partner in the
# RTL's own gates
	@$(call equiv_prove,$(EQUIV_TOP_DIR),top)
	@$(call equiv_prove,$(EQUIV_TOP_DIR),layout)
