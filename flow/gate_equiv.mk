# -----------------------------------------------------------------------------
# gate_equiv.mk
# Gated modules proven equal to release 1.3
# -----------------------------------------------------------------------------
ifeq ($(BUILD),)
$(error flow/gate_equiv.mk needs BUILD: include it after its definition)
endif

PYTHON ?= python3

GATE_EQUIV_THREADS ?= $(FLOW_THREADS)
GATE_EQUIV_RUN      = $(PYTHON) scripts/gate_equiv/run_gate_equiv.py --threads $(GATE_EQUIV_THREADS)

.PHONY: gate-equiv gate-equiv-negative
gate-equiv:
	$(GATE_EQUIV_RUN) --work $(BUILD)/gate_equiv/proof

# The register bank with drop moved behind the memory window gate must fail
# on drop, because drop then never sets.
gate-equiv-negative:
	$(GATE_EQUIV_RUN) --work $(BUILD)/gate_equiv/negative --module nse_reg_bank \
	  --patch scripts/gate_equiv/drop_in_window.patch --expect-fail drop
