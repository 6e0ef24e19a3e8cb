# ===========================================================================
# sim.mk  Four-state simulation of the control outputs after reset
# ===========================================================================

.PHONY: xcheck xcheck-fault

XCHECK_DIR   := build/xcheck
XCHECK_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") rtl/fakeram7_64x256.sv
XCHECK_BENCH := tb/models/icg_latch.sv tb/cla_xcheck_tb.sv

# A run passes only when the simulator exits 0 and the bench's verdict is
# its last line, so that a crash or a cut-short run fails too.
define xcheck_run
@mkdir -p $(2)
@printf '%s\n' $(1) $(XCHECK_BENCH) > $(2)/files.f
@$(POPPY) sim -f $(2)/files.f --top cla_xcheck_tb --seed 1 --threads $(THREADS) > $(2)/xcheck.log 2>&1; \
    status=$$?; \
    grep -E "XCHECK|ERROR" $(2)/xcheck.log | head -8; \
    [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(2)/xcheck.log
endef

xcheck:
	$(call xcheck_run,$(XCHECK_RTL),$(XCHECK_DIR))

# The deliberate fault removes the reset of the drain output valid; the check
# must fail on it.
xcheck-fault:
	@rm -rf $(XCHECK_DIR)/fault
	@mkdir -p $(XCHECK_DIR)/fault
	@cp -r rtl $(XCHECK_DIR)/fault/rtl
	@cd $(XCHECK_DIR)/fault && patch -s -p1 < $(CURDIR)/tests/faults/xcheck_drain_valid.patch
	@if $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_DIR)/fault \
	    XCHECK_RTL="$(addprefix $(XCHECK_DIR)/fault/,$(XCHECK_RTL))"; then \
	    echo "xcheck-fault: the check passed on a faulty design"; exit 1; \
	else \
	    echo "xcheck-fault: the check failed on the faulty design, as it must"; \
	fi
