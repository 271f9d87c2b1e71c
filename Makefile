# ============================================================================
# Makefile : Tumut-CMD synthesis, layout, views and sign-off
# ============================================================================

include tools/tools.mk

BLOCK  := tumut_cmd
BUILD  := build/$(BLOCK)
RTL    := $(shell grep -v '^\#' rtl/files.f)
SDC    := constraints/tumut_cmd.sdc
STAGE  := python3 flow/stage.py
LOGS   := $(BUILD)/logs
FLOW_ENV := env BUILD_DIR=$(BUILD) FLOW_FREE_TEST=1 FLOW_CORNER=slow FLOW_THREADS=$(THREADS)

.PHONY: all synth floorplan pdn place cts route final test clean

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	@mkdir -p $(LOGS)
	$(STAGE) $(BUILD)/stamps/synth --in rtl/files.f $(RTL) $(SDC) tools/synth.tcl tools/tools.mk \
	    --out $(BUILD)/synth.v -- \
	    sh -c '$(SYNTHESIZE) $(BLOCK) rtl/files.f $(SDC) $(BUILD)/synth.v $(BUILD)/reports/synth $(THREADS) > $(LOGS)/synth.log 2>&1 || (tail -40 $(LOGS)/synth.log; exit 1)'

# ----------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ----------------------------------------------------------------------------

floorplan: synth
	$(STAGE) $(BUILD)/stamps/floorplan --in $(BUILD)/synth.v $(SDC) flow/platform.tcl flow/floorplan.tcl flow/scan_replace.tcl \
	    --out $(BUILD)/floorplan.odb -- \
	    sh -c '$(FLOW_ENV) $(LAYOUT) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -40 $(LOGS)/floorplan.log; exit 1)'

pdn: floorplan
	$(STAGE) $(BUILD)/stamps/pdn --in $(BUILD)/floorplan.odb flow/platform.tcl flow/pdn.tcl \
	    --out $(BUILD)/pdn.odb -- \
	    sh -c '$(FLOW_ENV) $(LAYOUT) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || (tail -40 $(LOGS)/pdn.log; exit 1)'

place: pdn
	$(STAGE) $(BUILD)/stamps/place --in $(BUILD)/pdn.odb $(SDC) flow/platform.tcl flow/place.tcl flow/scan_stitch.tcl \
	    --out $(BUILD)/place.odb -- \
	    sh -c '$(FLOW_ENV) $(LAYOUT) flow/place.tcl > $(LOGS)/place.log 2>&1 || (tail -40 $(LOGS)/place.log; exit 1)'

clean:
	rm -rf $(BUILD)
