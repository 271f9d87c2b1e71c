# ============================================================================
# equivalence.mk : eqcheck of the placed netlist against the RTL
# ============================================================================

EQUIVALENCE_DIR ?= $(BUILD)/equivalence

.PHONY: equivalence

equivalence: netlist
	tools/equivalence.sh $(BLOCK) rtl/files.f $(SDC) $(BUILD)/place.v $(EQUIVALENCE_DIR) $(THREADS)

# Release 1.3: the routed gated block against the gated RTL
.PHONY: lp_equivalence

lp_equivalence: lp_final
	tools/equivalence.sh $(BLOCK) $(LP_BUILD)/files.f $(SDC) $(LP_BUILD)/final.v $(LP_BUILD)/equivalence $(THREADS)

# Release 1.4: the routed ECO 3 block against its RTL
.PHONY: eco3_equivalence

eco3_equivalence: eco3_final
	tools/equivalence.sh $(BLOCK) $(ECO3_BUILD)/files.f $(SDC) $(ECO3_BUILD)/final.v $(ECO3_BUILD)/equivalence $(THREADS)
