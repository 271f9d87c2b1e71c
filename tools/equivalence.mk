# ============================================================================
# equivalence.mk : eqcheck of the placed netlist against the RTL
# ============================================================================

EQUIVALENCE_DIR ?= $(BUILD)/equivalence

.PHONY: equivalence

equivalence: netlist
	tools/equivalence.sh $(BLOCK) rtl/files.f $(SDC) $(BUILD)/place.v $(EQUIVALENCE_DIR) $(THREADS)
