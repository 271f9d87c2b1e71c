# ============================================================================
# Makefile : four-state check of the control outputs after reset
# ============================================================================

ROOT := $(abspath ../..)

include $(ROOT)/tools/tools.mk

FILES ?= rtl/files.f

.PHONY: all

all:
	cd $(ROOT) && $(SIMULATE) -f $(FILES) sim/macros/*.sv sim/cells/*.sv tests/xcheck/xcheck_tb.sv --top tb
