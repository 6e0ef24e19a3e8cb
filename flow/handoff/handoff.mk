# ===========================================================================
# handoff.mk  Hand-off views of the partition and both top revisions
# ===========================================================================

.PHONY: handoff handoff-part handoff-top-a handoff-top-b

HANDOFF_DIR     := build/handoff
HANDOFF_CORNERS := SS FF TT
HANDOFF_FLOW    := flow/handoff

HANDOFF_PLATFORM   := $(FLOW_HOME)/platforms/asap7
HANDOFF_MACRO_LIB  := $(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_64x256.lib

# The extraction session reads Liberty only for the units of its SPEF
HANDOFF_UNITS_LIBS  = $(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*) $(HANDOFF_MACRO_LIB)

# The final folders are copies that the last stage of each level writes, so
# the layouts are brought up to date first; from a clean checkout that builds
# both levels and both revisions, and otherwise it reruns nothing
handoff:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory handoff-part handoff-top-a handoff-top-b

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

# The abstract and the timing views are those that the top was built on.
# ASAP7 has one set of extraction rules, so one SPEF serves every corner
# and each corner's name is a link to it.
HANDOFF_PART      := $(HANDOFF_DIR)/cla_part
HANDOFF_PART_DEF  := $(PART_FINAL_DIR)/cla_part.def
HANDOFF_PART_LEFS  = $(PLATFORM_LEFS)
HANDOFF_PART_FILES = $(addprefix $(HANDOFF_PART)/, cla_part.gds cla_part.lef cla_part.v \
                     $(foreach corner,$(HANDOFF_CORNERS),cla_part_$(corner).lib cla_part_$(corner).spef) \
                     cla_part_func.sdc cla_part_shift.sdc)

handoff-part: $(HANDOFF_PART_FILES)

$(HANDOFF_PART)/cla_part.gds: $(PART_FINAL_DIR)/cla_part.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/cla_part.v: $(PART_FINAL_DIR)/cla_part.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/cla_part.lef: $(PART_VIEW_DIR)/cla_part.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/cla_part_%.lib: $(PART_VIEW_DIR)/cla_part.lef
	@mkdir -p $(@D)
	cp $(PART_VIEW_DIR)/cla_part_$*.lib $@

$(HANDOFF_PART)/cla_part.spef: $(HANDOFF_PART_DEF) $(HANDOFF_FLOW)/layout.tcl
	@mkdir -p $(@D)
	HANDOFF_LIBS="$(HANDOFF_UNITS_LIBS)" HANDOFF_LEFS="$(HANDOFF_PART_LEFS)" HANDOFF_DEF=$(HANDOFF_PART_DEF) \
	    HANDOFF_SPEF=$@.tmp $(HANDOFF_EXTRACT_PART) $(HANDOFF_FLOW)/layout.tcl > $(HANDOFF_PART)/layout.log 2>&1 || \
	    (tail -20 $(HANDOFF_PART)/layout.log; exit 1)
	mv $@.tmp $@

$(HANDOFF_PART)/cla_part_%.spef: $(HANDOFF_PART)/cla_part.spef
	ln -f $< $@

$(HANDOFF_PART)/cla_part_%.sdc: $(HANDOFF_PART)/cla_part.spef $(HANDOFF_FLOW)/view.tcl sdc/cla_part.sdc sdc/cla_part_shift.sdc
	HANDOFF_CORNER=SS HANDOFF_MACRO_LIBS="$(HANDOFF_MACRO_LIB)" HANDOFF_LEFS="$(HANDOFF_PART_LEFS)" \
	    HANDOFF_DEF=$(HANDOFF_PART_DEF) HANDOFF_SPEF=$< HANDOFF_SDC=$(call handoff_mode_sdc,cla_part,$*) \
	    HANDOFF_SDC_OUT=$@.tmp $(PNR_BATCH) $(HANDOFF_FLOW)/view.tcl > $(HANDOFF_PART)/sdc_$*.log 2>&1 || \
	    (tail -20 $(HANDOFF_PART)/sdc_$*.log; exit 1)
	mv $@.tmp $@

# sdc/LEVEL.sdc is the functional mode, sdc/LEVEL_MODE.sdc any other
handoff_mode_sdc = sdc/$(1)$(if $(filter func,$(2)),,_$(2)).sdc

# ---------------------------------------------------------------------------
# Top, both revisions
# ---------------------------------------------------------------------------

# Each corner's view is written in a session of its own, from the
# constraints without the driving cell, which the timing model would
# otherwise count into every arc. The constraints handed off per mode are
# those that sign-off reads, written out against the extracted layout.
HANDOFF_TOP_LEFS = $(PLATFORM_LEFS) $(PART_VIEW_DIR)/cla_part.lef

# $(1) level, $(2) final folder of the revision
define handoff_top
HANDOFF_$(1)_FILES := $$(addprefix $(HANDOFF_DIR)/$(1)/, cla_top.gds cla_top.lef cla_top.v \
                      $$(foreach corner,$(HANDOFF_CORNERS),cla_top_$$(corner).lib cla_top_$$(corner).spef) \
                      cla_top_func.sdc cla_top_shift.sdc)

$(HANDOFF_DIR)/$(1)/cla_top.gds: $(2)/cla_top.def
	@mkdir -p $$(@D)
	cp $(2)/cla_top.gds $$@

$(HANDOFF_DIR)/$(1)/cla_top.spef $(HANDOFF_DIR)/$(1)/cla_top.v &: $(2)/cla_top.def $(HANDOFF_FLOW)/layout.tcl \
                                                                 $(PART_VIEW_DIR)/cla_part.lef
	@mkdir -p $(HANDOFF_DIR)/$(1)
	HANDOFF_LIBS="$(HANDOFF_UNITS_LIBS)" HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_DEF=$(2)/cla_top.def \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/cla_top.v.tmp HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/cla_top.spef.tmp \
	    $(PNR_BATCH) $(HANDOFF_FLOW)/layout.tcl > $(HANDOFF_DIR)/$(1)/layout.log 2>&1 || \
	    (tail -20 $(HANDOFF_DIR)/$(1)/layout.log; exit 1)
	mv $(HANDOFF_DIR)/$(1)/cla_top.v.tmp $(HANDOFF_DIR)/$(1)/cla_top.v
	mv $(HANDOFF_DIR)/$(1)/cla_top.spef.tmp $(HANDOFF_DIR)/$(1)/cla_top.spef

$(HANDOFF_DIR)/$(1)/cla_top_%.spef: $(HANDOFF_DIR)/$(1)/cla_top.spef
	ln -f $$< $$@

$(HANDOFF_DIR)/$(1)/views.sdc: $(TOP_SDC)
	@mkdir -p $$(@D)
	grep -v "set_driving_cell" $(TOP_SDC) > $$@

$(HANDOFF_DIR)/$(1)/cla_top_%.lib: $(HANDOFF_DIR)/$(1)/cla_top.spef $(HANDOFF_DIR)/$(1)/views.sdc $(HANDOFF_FLOW)/view.tcl \
                                   $(PART_VIEW_DIR)/cla_part.lef
	HANDOFF_CORNER=$$* HANDOFF_MACRO_LIBS="$(HANDOFF_MACRO_LIB) $(PART_VIEW_DIR)/cla_part_$$*.lib" \
	    HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_DEF=$(2)/cla_top.def HANDOFF_SPEF=$$< \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/views.sdc HANDOFF_LIB=$$@.tmp \
	    $(PNR_BATCH) $(HANDOFF_FLOW)/view.tcl > $(HANDOFF_DIR)/$(1)/view_$$*.log 2>&1 || \
	    (tail -20 $(HANDOFF_DIR)/$(1)/view_$$*.log; exit 1)
	mv $$@.tmp $$@

$(HANDOFF_DIR)/$(1)/cla_top.lef: $(HANDOFF_DIR)/$(1)/cla_top.spef $(HANDOFF_DIR)/$(1)/views.sdc $(HANDOFF_FLOW)/view.tcl \
                                 $(HANDOFF_FLOW)/outline_lef.py $(PART_VIEW_DIR)/cla_part.lef
	HANDOFF_CORNER=SS HANDOFF_MACRO_LIBS="$(HANDOFF_MACRO_LIB) $(PART_VIEW_DIR)/cla_part_SS.lib" \
	    HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_DEF=$(2)/cla_top.def HANDOFF_SPEF=$$< \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/views.sdc HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/abstract.lef \
	    $(PNR_BATCH) $(HANDOFF_FLOW)/view.tcl > $(HANDOFF_DIR)/$(1)/abstract.log 2>&1 || \
	    (tail -20 $(HANDOFF_DIR)/$(1)/abstract.log; exit 1)
	python3 $(HANDOFF_FLOW)/outline_lef.py $(HANDOFF_DIR)/$(1)/abstract.lef $(2)/cla_top.def $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF_DIR)/$(1)/cla_top_%.sdc: $(HANDOFF_DIR)/$(1)/cla_top.spef $(HANDOFF_FLOW)/view.tcl sdc/cla_top.sdc sdc/cla_top_shift.sdc
	HANDOFF_CORNER=SS HANDOFF_MACRO_LIBS="$(HANDOFF_MACRO_LIB) $(PART_VIEW_DIR)/cla_part_SS.lib" \
	    HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" HANDOFF_DEF=$(2)/cla_top.def HANDOFF_SPEF=$$< \
	    HANDOFF_SDC=$$(call handoff_mode_sdc,cla_top,$$*) HANDOFF_SDC_OUT=$$@.tmp \
	    $(PNR_BATCH) $(HANDOFF_FLOW)/view.tcl > $(HANDOFF_DIR)/$(1)/sdc_$$*.log 2>&1 || \
	    (tail -20 $(HANDOFF_DIR)/$(1)/sdc_$$*.log; exit 1)
	mv $$@.tmp $$@
endef

$(eval $(call handoff_top,cla_top_a,$(TOP_BUILD)/final))
$(eval $(call handoff_top,cla_top_b,$(TOP_BUILD)/final_b))

handoff-top-a: $(HANDOFF_cla_top_a_FILES)
handoff-top-b: $(HANDOFF_cla_top_b_FILES)
