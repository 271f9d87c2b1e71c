# ============================================================================
# Makefile : register slave unit test
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/ahb/unit
SEED  ?= 1
RTL   := tumut_pkg sync_2ff reset_sync ahb_response ahb_regs

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps --assert -Wno-fatal -j 2 \
                   --x-initial unique --x-assign unique

.PHONY: all lint sim clean

all: lint sim

lint:
	verilator --lint-only -Wall $(RTL:%=$(ROOT)/rtl/%.sv) --top-module ahb_regs

sim:
	verilator $(VERILATOR_FLAGS) -F files.f --top-module tb_ahb_regs -Mdir $(BUILD)
	$(BUILD)/Vtb_ahb_regs +verilator+rand+reset+2 +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)
