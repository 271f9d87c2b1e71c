# ============================================================================
# Makefile : cost unit, ranker and result output benches
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/cost
SEED      ?= 1
JOBS      ?= 8
PYTHON    ?= python3
VERILATOR ?= verilator

BENCHES   := cost_unit cost_select rank_best3 result_output

PACKAGE   := $(ROOT)/rtl/tumut_pkg.sv
GATE      := $(ROOT)/rtl/clock_gate.sv $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv
STREAM    := $(ROOT)/rtl/hadamard4.sv $(ROOT)/rtl/satd_stream.sv $(ROOT)/rtl/cost_select.sv

SOURCES_cost_unit     := $(PACKAGE) $(GATE) $(STREAM) $(ROOT)/rtl/cost_unit.sv
SOURCES_cost_select   := $(PACKAGE) $(ROOT)/rtl/cost_select.sv
SOURCES_rank_best3    := $(PACKAGE) $(ROOT)/rtl/rank_best3.sv
SOURCES_result_output := $(ROOT)/rtl/result_output.sv

VFLAGS    := --binary --timing --build-jobs 2 -Wall -Wno-fatal -Wno-DECLFILENAME

.PHONY: all lint corrupt $(BENCHES)

all: $(BENCHES)

# ============================================================================
# Simulation
# ============================================================================

define bench
$(1): $(BUILD)/$(1)/Vtb_$(1)
	$(PYTHON) vectors.py $(1) $(BUILD)/$(1)/vectors --seed $(SEED) --jobs $(JOBS)
	$(BUILD)/$(1)/Vtb_$(1) +vectors=$(BUILD)/$(1)/vectors

$(BUILD)/$(1)/Vtb_$(1): $$(SOURCES_$(1)) tb_$(1).sv
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/$(1) --top-module tb_$(1) $$^ > $(BUILD)/$(1).build.log 2>&1 \
	  || (cat $(BUILD)/$(1).build.log; false)
endef

$(foreach name,$(BENCHES),$(eval $(call bench,$(name))))

# ============================================================================
# Lint
# ============================================================================

lint:
	$(VERILATOR) --lint-only -Wall --top-module cost_unit $(SOURCES_cost_unit)
	$(VERILATOR) --lint-only -Wall --top-module cost_select $(SOURCES_cost_select)
	$(VERILATOR) --lint-only -Wall --top-module rank_best3 $(SOURCES_rank_best3)
	$(VERILATOR) --lint-only -Wall --top-module result_output $(SOURCES_result_output)

# ============================================================================
# Each bench must fail on one flipped expected bit
# ============================================================================

corrupt: $(foreach name,$(BENCHES),$(BUILD)/$(name)/Vtb_$(name))
	@for name in $(BENCHES); do \
	  $(PYTHON) vectors.py $$name $(BUILD)/$$name/corrupt --seed $(SEED) --jobs $(JOBS) --corrupt; \
	  if $(BUILD)/$$name/Vtb_$$name +vectors=$(BUILD)/$$name/corrupt; then \
	    echo "$$name did not fail on a corrupted vector"; exit 1; \
	  fi; \
	done
	@echo "every bench failed on its corrupted vector"
