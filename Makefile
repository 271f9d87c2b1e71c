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

.PHONY: all synth floorplan pdn place cts route final gds views placed_views test clean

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
	$(STAGE) $(BUILD)/stamps/place --in $(BUILD)/pdn.odb $(SDC) flow/platform.tcl flow/place.tcl flow/scan_stitch.tcl flow/check_place.tcl \
	    --out $(BUILD)/place.odb -- \
	    sh -c '$(FLOW_ENV) $(LAYOUT) flow/place.tcl > $(LOGS)/place.log 2>&1 || (tail -40 $(LOGS)/place.log; exit 1)'

netlist: place
	$(STAGE) $(BUILD)/stamps/netlist --in $(BUILD)/place.odb flow/write_netlist.tcl \
	    --out $(BUILD)/place.v -- \
	    sh -c '$(FLOW_ENV) $(LAYOUT) flow/write_netlist.tcl > $(LOGS)/netlist.log 2>&1 || (tail -40 $(LOGS)/netlist.log; exit 1)'

include tools/equivalence.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: netlist ci

ci:
	scripts/ci.sh

cts: place
	$(STAGE) $(BUILD)/stamps/cts --in $(BUILD)/place.odb $(SDC) flow/platform.tcl flow/cts.tcl \
	    --out $(BUILD)/cts.odb -- \
	    sh -c '$(FLOW_ENV) $(LAYOUT) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -40 $(LOGS)/cts.log; exit 1)'

route: cts
	$(STAGE) $(BUILD)/stamps/route --in $(BUILD)/cts.odb $(SDC) flow/platform.tcl flow/route.tcl \
	    --out $(BUILD)/route.odb -- \
	    sh -c '$(FLOW_ENV) $(LAYOUT) flow/route.tcl > $(LOGS)/route.log 2>&1 || (tail -40 $(LOGS)/route.log; exit 1)'

final: route
	$(STAGE) $(BUILD)/stamps/final --in $(BUILD)/route.odb $(SDC) flow/platform.tcl flow/finish.tcl \
	    --out $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/tumut_cmd.lef $(BUILD)/tumut_cmd.spef -- \
	    sh -c '$(FLOW_ENV) $(LAYOUT) flow/finish.tcl > $(LOGS)/final.log 2>&1 || (tail -40 $(LOGS)/final.log; exit 1)'

# ----------------------------------------------------------------------------
# Hand-off views: GDS, and a Liberty view a corner, each in its own session
# ----------------------------------------------------------------------------

PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef \
             $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_128x64.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

gds: final
	$(STAGE) $(BUILD)/stamps/gds --in $(BUILD)/final.def flow/gds.py --out $(BUILD)/final.gds -- \
	    klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$(BUILD)/final.gds \
	    -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)"

views: final
	for corner in slow typical fast; do \
	    $(STAGE) $(BUILD)/stamps/view_$$corner --in $(BUILD)/route.odb $(BUILD)/tumut_cmd.spef $(SDC) flow/views.tcl \
	        --out $(BUILD)/tumut_cmd_$$(echo $$corner | sed 's/slow/SS/;s/typical/TT/;s/fast/FF/').lib \
	              $(BUILD)/tumut_cmd_$$(echo $$corner | sed 's/slow/SS/;s/typical/TT/;s/fast/FF/')_arrival.tcl -- \
	        sh -c "env BUILD_DIR=$(BUILD) VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(LOGS)/view_$$corner.log 2>&1" || exit 1; \
	done

# Views of the placed block on estimated wires, for the column's early checks
placed_views: place
	for corner in slow typical fast; do \
	    env BUILD_DIR=$(BUILD) VIEW_CORNER=$$corner VIEW_PLACED=1 $(LAYOUT) flow/views.tcl \
	        > $(LOGS)/placed_view_$$corner.log 2>&1 || { tail -20 $(LOGS)/placed_view_$$corner.log; exit 1; }; \
	done

clean:
	rm -rf $(BUILD)

# ============================================================================
# Column: four abutted copies of the block
# ============================================================================

COLUMN       := tumut_column
COLUMN_BUILD := build/$(COLUMN)
COLUMN_LOGS  := $(COLUMN_BUILD)/logs
COLUMN_SDC   := constraints/tumut_column.sdc
COLUMN_RTL   := rtl/tumut_column.sv
BLOCK_LEF    := $(BUILD)/$(BLOCK).lef
BLOCK_GDS    := $(BUILD)/final.gds
BLOCK_LIBS   := $(BUILD)/$(BLOCK)_SS.lib $(BUILD)/$(BLOCK)_TT.lib $(BUILD)/$(BLOCK)_FF.lib
COLUMN_KIT   := $(FLOW_HOME)/platforms/asap7

.PHONY: column_synth column column_feedthrough column_ir column_early pictures

# The block's outputs are read as they stand; the column never rebuilds them
column_synth:
	@mkdir -p $(COLUMN_LOGS)
	$(STAGE) $(COLUMN_BUILD)/stamps/synth --in rtl/files.f $(RTL) $(COLUMN_RTL) $(COLUMN_SDC) tools/synth_column.tcl tools/tools.mk \
	    --out $(COLUMN_BUILD)/synth.v -- \
	    sh -c '$(SYNTHESIZE_COLUMN) $(COLUMN) $(BLOCK) rtl/files.f $(COLUMN_RTL) $(COLUMN_SDC) $(COLUMN_BUILD)/synth.v \
	        $(COLUMN_BUILD)/reports/synth $(THREADS) > $(COLUMN_LOGS)/synth.log 2>&1 || (tail -40 $(COLUMN_LOGS)/synth.log; exit 1)'

column: column_synth
	$(STAGE) $(COLUMN_BUILD)/stamps/layout --in $(COLUMN_BUILD)/synth.v $(BLOCK_LEF) flow/column.tcl \
	    --out $(COLUMN_BUILD)/final.def $(COLUMN_BUILD)/final.odb -- \
	    sh -c 'env BUILD_DIR=$(COLUMN_BUILD) BLOCK_LEF=$(BLOCK_LEF) $(LAYOUT) flow/column.tcl > $(COLUMN_LOGS)/layout.log 2>&1 \
	        || (tail -40 $(COLUMN_LOGS)/layout.log; exit 1)'
	$(STAGE) $(COLUMN_BUILD)/stamps/gds --in $(COLUMN_BUILD)/final.def $(BLOCK_LEF) $(BLOCK_GDS) flow/column_gds.py \
	    --out $(COLUMN_BUILD)/final.gds -- \
	    klayout -zz -r flow/column_gds.py -rd def_file=$(COLUMN_BUILD)/final.def -rd gds_file=$(COLUMN_BUILD)/final.gds \
	    -rd lyt=$(COLUMN_KIT)/KLayout/asap7.lyt -rd lef_files="$(COLUMN_KIT)/lef/asap7_tech_1x_201209.lef $(BLOCK_LEF)" \
	    -rd block_gds=$(BLOCK_GDS) -rd block=$(BLOCK)
	python3 scripts/bump_sources.py $(COLUMN_BUILD)/final.def --check signoff/$(COLUMN).toml
	python3 scripts/check_column_pins.py $(COLUMN_BUILD)/final.def $(BUILD)/final.def

# Layout pictures of both levels for the run records
pictures: gds column
	klayout -zz -r flow/picture.py -rd gds_file=$(BUILD)/final.gds -rd def_file=$(BUILD)/final.def \
	    -rd lef_files="$(CELL_LEFS)" -rd lyp=$(PLATFORM)/KLayout/asap7.lyp -rd png_file=runs/layout.png -rd width=640
	klayout -zz -r flow/picture.py -rd gds_file=$(COLUMN_BUILD)/final.gds -rd def_file=$(COLUMN_BUILD)/final.def \
	    -rd block_def=$(BUILD)/final.def -rd lef_files="$(BLOCK_LEF) $(CELL_LEFS)" \
	    -rd lyp=$(PLATFORM)/KLayout/asap7.lyp -rd png_file=runs/column.png -rd width=400

column_feedthrough: column_synth
	env COLUMN_NETLIST=$(COLUMN_BUILD)/synth.v BLOCK_LIBS="$(BLOCK_LIBS)" \
	    $(LAYOUT) scripts/feedthrough_report.tcl

# The block's power comes from its own sign-off run
column_ir:
	python3 scripts/column_ir.py $(BUILD)/final.def $(BUILD)/$(BLOCK)_TT.lib signoff/$(COLUMN).toml \
	    --report build/signoff/$(BLOCK)/report.json

column_early: column_synth
	signoff run signoff/$(COLUMN).toml --early $(COLUMN_BUILD)/synth.v --out build/signoff_early/$(COLUMN)

# ----------------------------------------------------------------------------
# DRC beyond the sampled windows: each seed of the drc check has its own
# folder, build/drc/LEVEL_seedN; this tallies the windows judged
# ----------------------------------------------------------------------------

MEMORY_LEFS := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_128x64.lef
DRC_SEEDS   ?= 1 2 3
LEVEL       ?= $(BLOCK)

.PHONY: drc_seeds drc_screen drc_coverage

# Each seed runs whole; the target fails if any of them did
drc_seeds:
	@mkdir -p build/drc
	status=0; for seed in $(DRC_SEEDS); do \
	    signoff run signoff/$(LEVEL).toml --only drc --seed $$seed -j $(THREADS) --out build/drc/$(LEVEL)_seed$$seed \
	        > build/drc/$(LEVEL)_seed$$seed.log 2>&1 || { echo "seed $$seed: see build/drc/$(LEVEL)_seed$$seed.log"; status=1; }; \
	done; exit $$status

# The windows that seeds would judge, read from their cut alone
drc_screen:
	scripts/drc_screen.sh $(LEVEL) $(DRC_SEEDS)

# Runs are the folders among build/drc/LEVEL_seed*, not their logs
drc_coverage:
	$${PYTHON_EXE:-python3} scripts/drc_coverage.py $(BUILD)/final.def build/signoff/$(BLOCK) \
	    $$(ls -dv build/drc/$(BLOCK)_seed* | grep -v '\.log$$') --lef $(MEMORY_LEFS)
	$${PYTHON_EXE:-python3} scripts/drc_coverage.py $(COLUMN_BUILD)/final.def build/signoff/$(COLUMN) \
	    $$(ls -dv build/drc/$(COLUMN)_seed* | grep -v '\.log$$') --block-def $(BUILD)/final.def --lef $(MEMORY_LEFS)

# ----------------------------------------------------------------------------
# Hand-off views of both levels, with a manifest
# ----------------------------------------------------------------------------

HANDOFF     := build/handoff
HANDOFF_1_3 := build/handoff_1.3
HANDOFF_1_2 := build/handoff_1.2
HANDOFF_1_1 := build/handoff_1.1
HANDOFF_1_0 := build/handoff_1.0

.PHONY: handoff handoff_1.3 handoff_1.2 handoff_1.1 handoff_1.0

# Release 1.4: the ECO 3 block and its column
handoff: eco3_gds eco3_views eco3_column
	@mkdir -p $(HANDOFF)
	for mode in func shift; do \
	    env BUILD_DIR=$(ECO3_BUILD) SIGNOFF_MODE=$$mode SDC_OUT=$(HANDOFF)/$(BLOCK)_$$mode.sdc $(LAYOUT) flow/handoff_sdc.tcl \
	        > $(ECO3_LOGS)/handoff_$$mode.log 2>&1 || { tail -20 $(ECO3_LOGS)/handoff_$$mode.log; exit 1; }; \
	done
	env BUILD_DIR=$(ECO3_COLUMN_BUILD) BLOCK_LEF=$(ECO3_BLOCK_LEF) NETLIST_OUT=$(HANDOFF)/$(COLUMN).v $(LAYOUT) flow/column_netlist.tcl \
	    > $(ECO3_COLUMN_LOGS)/netlist.log 2>&1 || { tail -20 $(ECO3_COLUMN_LOGS)/netlist.log; exit 1; }
	python3 scripts/handoff.py $(HANDOFF) \
	    $(ECO3_BUILD)/final.gds=$(BLOCK).gds $(ECO3_BLOCK_LEF) \
	    $(ECO3_BUILD)/$(BLOCK)_SS.lib $(ECO3_BUILD)/$(BLOCK)_TT.lib $(ECO3_BUILD)/$(BLOCK)_FF.lib \
	    $(ECO3_BUILD)/final.v=$(BLOCK).v $(ECO3_BUILD)/$(BLOCK).spef \
	    $(HANDOFF)/$(BLOCK)_func.sdc $(HANDOFF)/$(BLOCK)_shift.sdc \
	    $(ECO3_BUILD)/$(BLOCK)_SS_arrival.tcl $(ECO3_BUILD)/$(BLOCK)_TT_arrival.tcl $(ECO3_BUILD)/$(BLOCK)_FF_arrival.tcl \
	    $(ECO3_COLUMN_BUILD)/final.gds=$(COLUMN).gds $(HANDOFF)/$(COLUMN).v

# Release 1.3: the gated block and its column
handoff_1.3: lp_gds lp_views lp_column
	@mkdir -p $(HANDOFF_1_3)
	for mode in func shift; do \
	    env BUILD_DIR=$(LP_BUILD) SIGNOFF_MODE=$$mode SDC_OUT=$(HANDOFF_1_3)/$(BLOCK)_$$mode.sdc $(LAYOUT) flow/handoff_sdc.tcl \
	        > $(LP_LOGS)/handoff_$$mode.log 2>&1 || { tail -20 $(LP_LOGS)/handoff_$$mode.log; exit 1; }; \
	done
	env BUILD_DIR=$(LP_COLUMN_BUILD) BLOCK_LEF=$(LP_BLOCK_LEF) NETLIST_OUT=$(HANDOFF_1_3)/$(COLUMN).v $(LAYOUT) flow/column_netlist.tcl \
	    > $(LP_COLUMN_LOGS)/netlist.log 2>&1 || { tail -20 $(LP_COLUMN_LOGS)/netlist.log; exit 1; }
	python3 scripts/handoff.py $(HANDOFF_1_3) \
	    $(LP_BUILD)/final.gds=$(BLOCK).gds $(LP_BLOCK_LEF) \
	    $(LP_BUILD)/$(BLOCK)_SS.lib $(LP_BUILD)/$(BLOCK)_TT.lib $(LP_BUILD)/$(BLOCK)_FF.lib \
	    $(LP_BUILD)/final.v=$(BLOCK).v $(LP_BUILD)/$(BLOCK).spef \
	    $(HANDOFF_1_3)/$(BLOCK)_func.sdc $(HANDOFF_1_3)/$(BLOCK)_shift.sdc \
	    $(LP_BUILD)/$(BLOCK)_SS_arrival.tcl $(LP_BUILD)/$(BLOCK)_TT_arrival.tcl $(LP_BUILD)/$(BLOCK)_FF_arrival.tcl \
	    $(LP_COLUMN_BUILD)/final.gds=$(COLUMN).gds $(HANDOFF_1_3)/$(COLUMN).v

# Release 1.2: the ECO 2 block and its column
handoff_1.2: eco2_gds eco2_views eco2_column
	@mkdir -p $(HANDOFF_1_2)
	for mode in func shift; do \
	    env BUILD_DIR=$(ECO2_BUILD) SIGNOFF_MODE=$$mode SDC_OUT=$(HANDOFF_1_2)/$(BLOCK)_$$mode.sdc $(LAYOUT) flow/handoff_sdc.tcl \
	        > $(ECO2_LOGS)/handoff_$$mode.log 2>&1 || { tail -20 $(ECO2_LOGS)/handoff_$$mode.log; exit 1; }; \
	done
	env BUILD_DIR=$(ECO2_COLUMN_BUILD) BLOCK_LEF=$(ECO2_BLOCK_LEF) NETLIST_OUT=$(HANDOFF_1_2)/$(COLUMN).v $(LAYOUT) flow/column_netlist.tcl \
	    > $(ECO2_COLUMN_LOGS)/netlist.log 2>&1 || { tail -20 $(ECO2_COLUMN_LOGS)/netlist.log; exit 1; }
	python3 scripts/handoff.py $(HANDOFF_1_2) \
	    $(ECO2_BUILD)/final.gds=$(BLOCK).gds $(ECO2_BLOCK_LEF) \
	    $(ECO2_BUILD)/$(BLOCK)_SS.lib $(ECO2_BUILD)/$(BLOCK)_TT.lib $(ECO2_BUILD)/$(BLOCK)_FF.lib \
	    $(ECO2_BUILD)/final.v=$(BLOCK).v $(ECO2_BUILD)/$(BLOCK).spef \
	    $(HANDOFF_1_2)/$(BLOCK)_func.sdc $(HANDOFF_1_2)/$(BLOCK)_shift.sdc \
	    $(ECO2_BUILD)/$(BLOCK)_SS_arrival.tcl $(ECO2_BUILD)/$(BLOCK)_TT_arrival.tcl $(ECO2_BUILD)/$(BLOCK)_FF_arrival.tcl \
	    $(ECO2_COLUMN_BUILD)/final.gds=$(COLUMN).gds $(HANDOFF_1_2)/$(COLUMN).v

# Release 1.1: the ECO 1 block and its column
handoff_1.1: eco_gds eco_views eco_column
	@mkdir -p $(HANDOFF_1_1)
	for mode in func shift; do \
	    env BUILD_DIR=$(ECO_BUILD) SIGNOFF_MODE=$$mode SDC_OUT=$(HANDOFF_1_1)/$(BLOCK)_$$mode.sdc $(LAYOUT) flow/handoff_sdc.tcl \
	        > $(ECO_LOGS)/handoff_$$mode.log 2>&1 || { tail -20 $(ECO_LOGS)/handoff_$$mode.log; exit 1; }; \
	done
	env BUILD_DIR=$(ECO_COLUMN_BUILD) BLOCK_LEF=$(ECO_BLOCK_LEF) NETLIST_OUT=$(HANDOFF_1_1)/$(COLUMN).v $(LAYOUT) flow/column_netlist.tcl \
	    > $(ECO_COLUMN_LOGS)/netlist.log 2>&1 || { tail -20 $(ECO_COLUMN_LOGS)/netlist.log; exit 1; }
	python3 scripts/handoff.py $(HANDOFF_1_1) \
	    $(ECO_BUILD)/final.gds=$(BLOCK).gds $(ECO_BLOCK_LEF) \
	    $(ECO_BUILD)/$(BLOCK)_SS.lib $(ECO_BUILD)/$(BLOCK)_TT.lib $(ECO_BUILD)/$(BLOCK)_FF.lib \
	    $(ECO_BUILD)/final.v=$(BLOCK).v $(ECO_BUILD)/$(BLOCK).spef \
	    $(HANDOFF_1_1)/$(BLOCK)_func.sdc $(HANDOFF_1_1)/$(BLOCK)_shift.sdc \
	    $(ECO_BUILD)/$(BLOCK)_SS_arrival.tcl $(ECO_BUILD)/$(BLOCK)_TT_arrival.tcl $(ECO_BUILD)/$(BLOCK)_FF_arrival.tcl \
	    $(ECO_COLUMN_BUILD)/final.gds=$(COLUMN).gds $(HANDOFF_1_1)/$(COLUMN).v

# Release 1.0, from the frozen sources
handoff_1.0: gds views column
	@mkdir -p $(HANDOFF_1_0)
	for mode in func shift; do \
	    env BUILD_DIR=$(BUILD) SIGNOFF_MODE=$$mode SDC_OUT=$(HANDOFF_1_0)/$(BLOCK)_$$mode.sdc $(LAYOUT) flow/handoff_sdc.tcl \
	        > $(LOGS)/handoff_$$mode.log 2>&1 || { tail -20 $(LOGS)/handoff_$$mode.log; exit 1; }; \
	done
	env BUILD_DIR=$(COLUMN_BUILD) BLOCK_LEF=$(BLOCK_LEF) NETLIST_OUT=$(HANDOFF_1_0)/$(COLUMN).v $(LAYOUT) flow/column_netlist.tcl \
	    > $(COLUMN_LOGS)/netlist.log 2>&1 || { tail -20 $(COLUMN_LOGS)/netlist.log; exit 1; }
	python3 scripts/handoff.py $(HANDOFF_1_0) \
	    $(BLOCK_GDS)=$(BLOCK).gds $(BLOCK_LEF) $(BLOCK_LIBS) $(BUILD)/final.v=$(BLOCK).v $(BUILD)/$(BLOCK).spef \
	    $(HANDOFF_1_0)/$(BLOCK)_func.sdc $(HANDOFF_1_0)/$(BLOCK)_shift.sdc \
	    $(BUILD)/$(BLOCK)_SS_arrival.tcl $(BUILD)/$(BLOCK)_TT_arrival.tcl $(BUILD)/$(BLOCK)_FF_arrival.tcl \
	    $(COLUMN_BUILD)/final.gds=$(COLUMN).gds $(HANDOFF_1_0)/$(COLUMN).v

# ============================================================================
# ECO 1: reset hazards fixed in release 1.0's routed block (release 1.1)
# ============================================================================
# The patches apply to a copy of the sources; rtl/ and tb/ stay as frozen.
# The endpoints are the registers and outputs whose logic the patch changes,
# and the equivalence checks prove that no other endpoint changed.

ECO_SRC          := build/eco1
ECO_BUILD        := build/$(BLOCK)_eco1
ECO_LOGS         := $(ECO_BUILD)/logs
ECO_PATCHES      := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO_ENDPOINTS    := u_ahb_regs.u_config_request_sync.first_stage u_ahb_regs.u_config_request_sync.second_stage \
                    u_ahb_regs.u_response.error_second ahb_rsp_hreadyout ahb_rsp_hresp
ECO_ORIGINALS    := $(shell find rtl tb tests sim model -type f | sort)
ECO_ENV          := env BUILD_DIR=$(ECO_BUILD) FLOW_FREE_TEST=1 FLOW_CORNER=slow FLOW_THREADS=$(THREADS)
ECO_COLUMN_BUILD := build/$(COLUMN)_eco1
ECO_COLUMN_LOGS  := $(ECO_COLUMN_BUILD)/logs
ECO_BLOCK_LEF    := $(ECO_BUILD)/$(BLOCK).lef

.PHONY: eco_sources eco_synth eco eco_final eco_gds eco_views eco_column eco_column_start eco_handoff

eco_sources:
	$(STAGE) $(ECO_SRC)/stamp --in $(ECO_PATCHES) $(ECO_ORIGINALS) scripts/eco_sources.sh \
	    --out $(ECO_SRC)/rtl/files.f $(ECO_SRC)/tb/tumut_cmd_tb.sv -- \
	    scripts/eco_sources.sh $(ECO_SRC) $(ECO_PATCHES)

# The frozen synthesis script, on the patched copy
eco_synth: eco_sources
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_BUILD)/files.f
	$(STAGE) $(ECO_BUILD)/stamps/synth --in $(ECO_BUILD)/files.f $(shell sed -n 's|^rtl/|$(ECO_SRC)/rtl/|p' rtl/files.f) \
	    $(SDC) tools/synth.tcl tools/tools.mk \
	    --out $(ECO_BUILD)/synth.v -- \
	    sh -c '$(SYNTHESIZE) $(BLOCK) $(ECO_BUILD)/files.f $(SDC) $(ECO_BUILD)/synth.v $(ECO_BUILD)/reports/synth $(THREADS) \
	        > $(ECO_LOGS)/synth.log 2>&1 || (tail -40 $(ECO_LOGS)/synth.log; exit 1)'

# Cones of the changed endpoints, laid into release 1.0's routed block
eco: eco_synth route
	$(STAGE) $(ECO_BUILD)/stamps/cones --in $(ECO_BUILD)/synth.v flow/eco_cones.py \
	    --out $(ECO_BUILD)/eco_edits.tcl -- \
	    python3 flow/eco_cones.py $(ECO_BUILD)/synth.v --lef $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) \
	        --endpoint $(ECO_ENDPOINTS) --out $(ECO_BUILD)/eco_edits.tcl
	$(STAGE) $(ECO_BUILD)/stamps/eco --in $(BUILD)/route.odb $(ECO_BUILD)/eco_edits.tcl $(SDC) flow/platform.tcl flow/eco.tcl \
	    --out $(ECO_BUILD)/route.odb -- \
	    sh -c '$(ECO_ENV) ECO_START=$(BUILD)/route.odb ECO_EDITS=$(ECO_BUILD)/eco_edits.tcl $(LAYOUT) flow/eco.tcl \
	        > $(ECO_LOGS)/eco.log 2>&1 || (tail -40 $(ECO_LOGS)/eco.log; exit 1)'

# The frozen finish, GDS and view scripts on the ECO's own folder
eco_final: eco
	$(STAGE) $(ECO_BUILD)/stamps/final --in $(ECO_BUILD)/route.odb $(SDC) flow/platform.tcl flow/finish.tcl \
	    --out $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BLOCK_LEF) $(ECO_BUILD)/tumut_cmd.spef -- \
	    sh -c '$(ECO_ENV) $(LAYOUT) flow/finish.tcl > $(ECO_LOGS)/final.log 2>&1 || (tail -40 $(ECO_LOGS)/final.log; exit 1)'

eco_gds: eco_final
	$(STAGE) $(ECO_BUILD)/stamps/gds --in $(ECO_BUILD)/final.def flow/gds.py --out $(ECO_BUILD)/final.gds -- \
	    klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$(ECO_BUILD)/final.gds \
	    -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)"

eco_views: eco_final
	for corner in slow typical fast; do \
	    tag=$$(echo $$corner | sed 's/slow/SS/;s/typical/TT/;s/fast/FF/'); \
	    $(STAGE) $(ECO_BUILD)/stamps/view_$$corner --in $(ECO_BUILD)/route.odb $(ECO_BUILD)/tumut_cmd.spef $(SDC) flow/views.tcl \
	        --out $(ECO_BUILD)/tumut_cmd_$$tag.lib $(ECO_BUILD)/tumut_cmd_$${tag}_arrival.tcl -- \
	        sh -c "env BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(ECO_LOGS)/view_$$corner.log 2>&1" || exit 1; \
	done

# The column of four ECO blocks, by the frozen column scripts
eco_column: eco_sources eco_gds eco_final
	@mkdir -p $(ECO_COLUMN_LOGS) $(ECO_COLUMN_BUILD)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_COLUMN_BUILD)/files.f
	$(STAGE) $(ECO_COLUMN_BUILD)/stamps/synth --in $(ECO_COLUMN_BUILD)/files.f $(ECO_SRC)/rtl/tumut_column.sv \
	    $(COLUMN_SDC) tools/synth_column.tcl tools/tools.mk --out $(ECO_COLUMN_BUILD)/synth.v -- \
	    sh -c '$(SYNTHESIZE_COLUMN) $(COLUMN) $(BLOCK) $(ECO_COLUMN_BUILD)/files.f $(ECO_SRC)/rtl/tumut_column.sv $(COLUMN_SDC) \
	        $(ECO_COLUMN_BUILD)/synth.v $(ECO_COLUMN_BUILD)/reports/synth $(THREADS) > $(ECO_COLUMN_LOGS)/synth.log 2>&1 \
	        || (tail -40 $(ECO_COLUMN_LOGS)/synth.log; exit 1)'
	$(STAGE) $(ECO_COLUMN_BUILD)/stamps/layout --in $(ECO_COLUMN_BUILD)/synth.v $(ECO_BLOCK_LEF) flow/column.tcl \
	    --out $(ECO_COLUMN_BUILD)/final.def $(ECO_COLUMN_BUILD)/final.odb -- \
	    sh -c 'env BUILD_DIR=$(ECO_COLUMN_BUILD) BLOCK_LEF=$(ECO_BLOCK_LEF) $(LAYOUT) flow/column.tcl > $(ECO_COLUMN_LOGS)/layout.log 2>&1 \
	        || (tail -40 $(ECO_COLUMN_LOGS)/layout.log; exit 1)'
	$(STAGE) $(ECO_COLUMN_BUILD)/stamps/gds --in $(ECO_COLUMN_BUILD)/final.def $(ECO_BLOCK_LEF) $(ECO_BUILD)/final.gds flow/column_gds.py \
	    --out $(ECO_COLUMN_BUILD)/final.gds -- \
	    klayout -zz -r flow/column_gds.py -rd def_file=$(ECO_COLUMN_BUILD)/final.def -rd gds_file=$(ECO_COLUMN_BUILD)/final.gds \
	    -rd lyt=$(COLUMN_KIT)/KLayout/asap7.lyt -rd lef_files="$(COLUMN_KIT)/lef/asap7_tech_1x_201209.lef $(ECO_BLOCK_LEF)" \
	    -rd block_gds=$(ECO_BUILD)/final.gds -rd block=$(BLOCK)
	python3 scripts/bump_sources.py $(ECO_COLUMN_BUILD)/final.def --check signoff/$(COLUMN)_eco1.toml
	python3 scripts/check_column_pins.py $(ECO_COLUMN_BUILD)/final.def $(ECO_BUILD)/final.def

# Release 1.0's column layout as the start of the ECO column's frozen check, in
# the database schema that the sign-off command reads (the open OpenROAD that
# the command runs; the router writes a newer schema)
OPENROAD ?= openroad

eco_column_start: column
	@mkdir -p $(ECO_COLUMN_LOGS)
	$(STAGE) $(ECO_COLUMN_BUILD)/stamps/frozen_start --in $(COLUMN_BUILD)/final.def $(BLOCK_LEF) flow/frozen_start.tcl \
	    --out $(ECO_COLUMN_BUILD)/frozen_start.odb -- \
	    sh -c 'env TECH_LEF=$(COLUMN_KIT)/lef/asap7_tech_1x_201209.lef BLOCK_LEF=$(BLOCK_LEF) START_DEF=$(COLUMN_BUILD)/final.def \
	        START_ODB=$(ECO_COLUMN_BUILD)/frozen_start.odb $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/frozen_start.tcl \
	        > $(ECO_COLUMN_LOGS)/frozen_start.log 2>&1 || (tail -40 $(ECO_COLUMN_LOGS)/frozen_start.log; exit 1)'

# Own checks of the ECO design: the same scripts on the ECO's folders. The
# floorplan is release 1.0's, which the ECO keeps.
ECO_CHECK_ARGS := CHECK_BLOCK=$(ECO_BUILD) CHECK_COLUMN=$(ECO_COLUMN_BUILD) CHECKS=build/checks_eco1 \
                  CHECK_FLOORPLAN=$(BUILD)/floorplan.def

# Each run that the ECO adds must fail on the frozen RTL and pass on the ECO's
ECO_RUNS := rst_copy_pulse write_fabric_reset

.PHONY: eco_counterexamples

eco_counterexamples: eco_sources
	@mkdir -p $(ECO_BUILD)/counterexamples
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_BUILD)/files.f
	@failed=0; for run in $(ECO_RUNS); do for rtl in frozen eco; do \
	    list=rtl/files.f; [ $$rtl = eco ] && list=$(ECO_BUILD)/files.f; \
	    log=$(ECO_BUILD)/counterexamples/$${run}_$$rtl.log; \
	    $(SIMULATE) -f $$list sim/macros/*.sv sim/cells/*.sv $(ECO_SRC)/tb/tumut_tb_pkg.sv $(ECO_SRC)/tb/tumut_cmd_tb.sv \
	        --top tumut_cmd_tb +test=$$run +period_ns=1.0 > $$log 2>&1; status=$$?; \
	    verdict=$$(grep -o 'BENCH \(PASS\|FAIL\)' $$log | tail -1); \
	    echo "$$run on the $$rtl RTL: exit $$status, $${verdict:-no verdict} ($$log)"; \
	    if [ $$rtl = frozen ] && { [ $$status -eq 0 ] || [ "$$verdict" != "BENCH FAIL" ]; }; then failed=1; fi; \
	    if [ $$rtl = eco ] && { [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; }; then failed=1; fi; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "PASS eco_counterexamples"; else echo "FAIL eco_counterexamples"; fi; exit $$failed

.PHONY: eco_floorplan_check eco_checks eco_column_feedthrough eco_xcheck eco_reset_path eco_output_arrival eco_drc_squares

# hresetn to the response pins through the clear arcs, which the sign-off
# timing leaves untimed; release 1.0 has no such path
eco_reset_path:
	@mkdir -p build/checks_eco1
	@$(ECO_ENV) $(LAYOUT) scripts/reset_response_path.tcl > build/checks_eco1/reset_response_path.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' build/checks_eco1/reset_response_path.log; \
	[ $$status -eq 0 ] && [ $$(grep -c '^PASS' build/checks_eco1/reset_response_path.log) -eq 4 ] \
	    || { echo "FAIL reset_response_path: exit $$status, see build/checks_eco1/reset_response_path.log"; exit 1; }

# What the ECO moved at the block's outputs: the worst path to each named
# output on each edge, release 1.0's block against the ECO's (report only)
OUTPUT_PORTS ?= job_ready
eco_output_arrival:
	@mkdir -p build/checks_eco1
	for build in $(BUILD) $(ECO_BUILD); do \
	    env BUILD_DIR=$$build OUTPUT_PORTS="$(OUTPUT_PORTS)" $(LAYOUT) scripts/output_arrival.tcl \
	        > build/checks_eco1/output_arrival_$$(basename $$build).log 2>&1 || exit 1; \
	    grep '^output_arrival' build/checks_eco1/output_arrival_$$(basename $$build).log; \
	done

# The DRC grid squares that the ECO changed (cells, fill and rerouted wiring
# against release 1.0's block), and whether the ECO block's sign-off run and
# seeds judged every one; fails on a square that none judged
eco_drc_squares:
	@mkdir -p build/checks_eco1
	$${PYTHON_EXE:-python3} scripts/drc_coverage.py $(ECO_BUILD)/final.def build/signoff/$(BLOCK)_eco1 \
	    $$(ls -dv build/drc/$(BLOCK)_eco1_seed* | grep -v '\.log$$') --lef $(MEMORY_LEFS) > build/checks_eco1/drc_coverage.txt
	cat build/checks_eco1/drc_coverage.txt
	$${PYTHON_EXE:-python3} scripts/eco_squares.py $(BUILD)/final.def $(ECO_BUILD)/final.def --lef $(CELL_LEFS) \
	    --coverage build/checks_eco1/drc_coverage.txt

eco_floorplan_check:
	python3 scripts/check_floorplan.py --def $(ECO_BUILD)/final.def --floorplan-def $(BUILD)/floorplan.def

eco_checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECK_ARGS)

eco_column_feedthrough:
	env COLUMN_NETLIST=$(ECO_COLUMN_BUILD)/synth.v \
	    BLOCK_LIBS="$(ECO_BUILD)/$(BLOCK)_SS.lib $(ECO_BUILD)/$(BLOCK)_TT.lib $(ECO_BUILD)/$(BLOCK)_FF.lib" \
	    $(LAYOUT) scripts/feedthrough_report.tcl

eco_xcheck: eco_sources
	@mkdir -p $(ECO_BUILD)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_BUILD)/files.f
	$(MAKE) -C tests/xcheck FILES=$(ECO_BUILD)/files.f

# ============================================================================
# ECO 2: memory clock buffers resized in release 1.1's routed block (release 1.2)
# ============================================================================
# No source changes: the netlist is ECO 1's with eight clock buffers resized,
# and every view of the block and its column is rebuilt by the frozen scripts.

ECO2_BUILD          := build/$(BLOCK)_eco2
ECO2_LOGS           := $(ECO2_BUILD)/logs
ECO2_ENV            := env BUILD_DIR=$(ECO2_BUILD) FLOW_FREE_TEST=1 FLOW_CORNER=slow FLOW_THREADS=$(THREADS)
ECO2_COLUMN_BUILD   := build/$(COLUMN)_eco2
ECO2_COLUMN_LOGS    := $(ECO2_COLUMN_BUILD)/logs
ECO2_BLOCK_LEF      := $(ECO2_BUILD)/$(BLOCK).lef

.PHONY: eco2 eco2_final eco2_gds eco2_views eco2_column eco2_column_start

# The resize on ECO 1's routed database
eco2: eco
	@mkdir -p $(ECO2_LOGS)
	$(STAGE) $(ECO2_BUILD)/stamps/eco2 --in $(ECO_BUILD)/route.odb $(SDC) flow/platform.tcl flow/eco2.tcl \
	    --out $(ECO2_BUILD)/route.odb -- \
	    sh -c '$(ECO2_ENV) ECO_START=$(ECO_BUILD)/route.odb $(LAYOUT) flow/eco2.tcl \
	        > $(ECO2_LOGS)/eco2.log 2>&1 || (tail -40 $(ECO2_LOGS)/eco2.log; exit 1)'

# The frozen finish, GDS and view scripts on ECO 2's own folder
eco2_final: eco2
	$(STAGE) $(ECO2_BUILD)/stamps/final --in $(ECO2_BUILD)/route.odb $(SDC) flow/platform.tcl flow/finish.tcl \
	    --out $(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v $(ECO2_BLOCK_LEF) $(ECO2_BUILD)/tumut_cmd.spef -- \
	    sh -c '$(ECO2_ENV) $(LAYOUT) flow/finish.tcl > $(ECO2_LOGS)/final.log 2>&1 || (tail -40 $(ECO2_LOGS)/final.log; exit 1)'

eco2_gds: eco2_final
	$(STAGE) $(ECO2_BUILD)/stamps/gds --in $(ECO2_BUILD)/final.def flow/gds.py --out $(ECO2_BUILD)/final.gds -- \
	    klayout -zz -r flow/gds.py -rd def_file=$(ECO2_BUILD)/final.def -rd gds_file=$(ECO2_BUILD)/final.gds \
	    -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)"

eco2_views: eco2_final
	for corner in slow typical fast; do \
	    tag=$$(echo $$corner | sed 's/slow/SS/;s/typical/TT/;s/fast/FF/'); \
	    $(STAGE) $(ECO2_BUILD)/stamps/view_$$corner --in $(ECO2_BUILD)/route.odb $(ECO2_BUILD)/tumut_cmd.spef $(SDC) flow/views.tcl \
	        --out $(ECO2_BUILD)/tumut_cmd_$$tag.lib $(ECO2_BUILD)/tumut_cmd_$${tag}_arrival.tcl -- \
	        sh -c "env BUILD_DIR=$(ECO2_BUILD) VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(ECO2_LOGS)/view_$$corner.log 2>&1" || exit 1; \
	done

# The column of four ECO 2 blocks, by the frozen column scripts, from ECO 1's
# sources
eco2_column: eco_sources eco2_gds eco2_final
	@mkdir -p $(ECO2_COLUMN_LOGS) $(ECO2_COLUMN_BUILD)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO2_COLUMN_BUILD)/files.f
	$(STAGE) $(ECO2_COLUMN_BUILD)/stamps/synth --in $(ECO2_COLUMN_BUILD)/files.f $(ECO_SRC)/rtl/tumut_column.sv \
	    $(COLUMN_SDC) tools/synth_column.tcl tools/tools.mk --out $(ECO2_COLUMN_BUILD)/synth.v -- \
	    sh -c '$(SYNTHESIZE_COLUMN) $(COLUMN) $(BLOCK) $(ECO2_COLUMN_BUILD)/files.f $(ECO_SRC)/rtl/tumut_column.sv $(COLUMN_SDC) \
	        $(ECO2_COLUMN_BUILD)/synth.v $(ECO2_COLUMN_BUILD)/reports/synth $(THREADS) > $(ECO2_COLUMN_LOGS)/synth.log 2>&1 \
	        || (tail -40 $(ECO2_COLUMN_LOGS)/synth.log; exit 1)'
	$(STAGE) $(ECO2_COLUMN_BUILD)/stamps/layout --in $(ECO2_COLUMN_BUILD)/synth.v $(ECO2_BLOCK_LEF) flow/column.tcl \
	    --out $(ECO2_COLUMN_BUILD)/final.def $(ECO2_COLUMN_BUILD)/final.odb -- \
	    sh -c 'env BUILD_DIR=$(ECO2_COLUMN_BUILD) BLOCK_LEF=$(ECO2_BLOCK_LEF) $(LAYOUT) flow/column.tcl > $(ECO2_COLUMN_LOGS)/layout.log 2>&1 \
	        || (tail -40 $(ECO2_COLUMN_LOGS)/layout.log; exit 1)'
	$(STAGE) $(ECO2_COLUMN_BUILD)/stamps/gds --in $(ECO2_COLUMN_BUILD)/final.def $(ECO2_BLOCK_LEF) $(ECO2_BUILD)/final.gds flow/column_gds.py \
	    --out $(ECO2_COLUMN_BUILD)/final.gds -- \
	    klayout -zz -r flow/column_gds.py -rd def_file=$(ECO2_COLUMN_BUILD)/final.def -rd gds_file=$(ECO2_COLUMN_BUILD)/final.gds \
	    -rd lyt=$(COLUMN_KIT)/KLayout/asap7.lyt -rd lef_files="$(COLUMN_KIT)/lef/asap7_tech_1x_201209.lef $(ECO2_BLOCK_LEF)" \
	    -rd block_gds=$(ECO2_BUILD)/final.gds -rd block=$(BLOCK)
	python3 scripts/bump_sources.py $(ECO2_COLUMN_BUILD)/final.def --check signoff/$(COLUMN)_eco2.toml
	python3 scripts/check_column_pins.py $(ECO2_COLUMN_BUILD)/final.def $(ECO2_BUILD)/final.def

# Release 1.1's column layout as the start of the ECO 2 column's frozen check,
# written as eco_column_start writes release 1.0's
eco2_column_start: eco_column
	@mkdir -p $(ECO2_COLUMN_LOGS)
	$(STAGE) $(ECO2_COLUMN_BUILD)/stamps/frozen_start --in $(ECO_COLUMN_BUILD)/final.def $(ECO_BLOCK_LEF) flow/frozen_start.tcl \
	    --out $(ECO2_COLUMN_BUILD)/frozen_start.odb -- \
	    sh -c 'env TECH_LEF=$(COLUMN_KIT)/lef/asap7_tech_1x_201209.lef BLOCK_LEF=$(ECO_BLOCK_LEF) START_DEF=$(ECO_COLUMN_BUILD)/final.def \
	        START_ODB=$(ECO2_COLUMN_BUILD)/frozen_start.odb $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/frozen_start.tcl \
	        > $(ECO2_COLUMN_LOGS)/frozen_start.log 2>&1 || (tail -40 $(ECO2_COLUMN_LOGS)/frozen_start.log; exit 1)'

# Own checks of ECO 2: the same scripts on its folders. The floorplan is
# release 1.0's, which both ECOs keep.
ECO2_CHECK_ARGS := CHECK_BLOCK=$(ECO2_BUILD) CHECK_COLUMN=$(ECO2_COLUMN_BUILD) CHECKS=build/checks_eco2 \
                   CHECK_FLOORPLAN=$(BUILD)/floorplan.def

.PHONY: eco2_view_changes eco2_reset_path eco2_checks eco2_floorplan_check eco2_column_feedthrough eco2_memory_paths eco2_drc_squares eco2_lef_check

eco2_checks:
	$(MAKE) --no-print-directory checks $(ECO2_CHECK_ARGS)

eco2_floorplan_check:
	python3 scripts/check_floorplan.py --def $(ECO2_BUILD)/final.def --floorplan-def $(BUILD)/floorplan.def

eco2_column_feedthrough:
	env COLUMN_NETLIST=$(ECO2_COLUMN_BUILD)/synth.v \
	    BLOCK_LIBS="$(ECO2_BUILD)/$(BLOCK)_SS.lib $(ECO2_BUILD)/$(BLOCK)_TT.lib $(ECO2_BUILD)/$(BLOCK)_FF.lib" \
	    $(LAYOUT) scripts/feedthrough_report.tcl

# Paths into and out of the memories, release 1.1's block against ECO 2's:
# setup at SS, hold at FF, in both modes
eco2_memory_paths:
	@mkdir -p build/checks_eco2
	@failed=0; for build in $(ECO_BUILD) $(ECO2_BUILD); do for corner in SS FF; do for mode in func shift; do \
	    log=build/checks_eco2/memory_paths_$$(basename $$build)_$${corner}_$$mode.log; \
	    env CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_LAYOUT=$$build/route.odb CHECK_SPEF=$$build/tumut_cmd.spef \
	        $(LAYOUT) scripts/memory_paths.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|memory_paths)' $$log | sed "s|^|$$(basename $$build) |"; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS' $$log; then echo "FAIL memory_paths $$build $$corner $$mode: see $$log"; failed=1; fi; \
	done; done; done; exit $$failed

# The DRC grid squares that ECO 2 changed against release 1.1's block, and
# whether ECO 2's sign-off run and seeds judged every one
eco2_drc_squares:
	@mkdir -p build/checks_eco2
	$${PYTHON_EXE:-python3} scripts/drc_coverage.py $(ECO2_BUILD)/final.def build/signoff/$(BLOCK)_eco2 \
	    $$(ls -dv build/drc/$(BLOCK)_eco2_seed* 2>/dev/null | grep -v '\.log$$') --lef $(MEMORY_LEFS) > build/checks_eco2/drc_coverage.txt
	cat build/checks_eco2/drc_coverage.txt
	$${PYTHON_EXE:-python3} scripts/eco_squares.py $(ECO_BUILD)/final.def $(ECO2_BUILD)/final.def --lef $(CELL_LEFS) \
	    --coverage build/checks_eco2/drc_coverage.txt

# hresetn to the response pins through the clear arcs, as eco_reset_path
eco2_reset_path:
	@mkdir -p build/checks_eco2
	@$(ECO2_ENV) $(LAYOUT) scripts/reset_response_path.tcl > build/checks_eco2/reset_response_path.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' build/checks_eco2/reset_response_path.log; \
	[ $$status -eq 0 ] && [ $$(grep -c '^PASS' build/checks_eco2/reset_response_path.log) -eq 4 ] \
	    || { echo "FAIL reset_response_path: exit $$status, see build/checks_eco2/reset_response_path.log"; exit 1; }

# What changed in the timing views against release 1.1's (report only)
eco2_view_changes:
	@for corner in SS TT FF; do \
	    python3 scripts/lib_compare.py $(ECO_BUILD)/$(BLOCK)_$$corner.lib $(ECO2_BUILD)/$(BLOCK)_$$corner.lib || exit 1; \
	done

# The block's abstract stays as release 1.1 gave it
eco2_lef_check:
	cmp $(ECO_BLOCK_LEF) $(ECO2_BLOCK_LEF) && echo "PASS eco2_lef_check: $(ECO2_BLOCK_LEF) equals $(ECO_BLOCK_LEF)"

# ============================================================================
# Power recovery: memory clock gates in release 1.2's routed block (release 1.3)
# ============================================================================
# The memory wrappers gate their macro's clock with the chip enable. The RTL
# is ECO 1's with one more patch; the layout is ECO 2's with the eight memory
# clock buffers replaced by the gates, and every view of the block and its
# column is rebuilt by the frozen scripts.

LP_SRC            := build/lp
LP_PATCHES        := $(ECO_PATCHES) eco/lp_rtl.patch
LP_BUILD          := build/$(BLOCK)_lp
LP_LOGS           := $(LP_BUILD)/logs
LP_ENV            := env BUILD_DIR=$(LP_BUILD) FLOW_FREE_TEST=1 FLOW_CORNER=slow FLOW_THREADS=$(THREADS)
LP_COLUMN_BUILD   := build/$(COLUMN)_lp
LP_COLUMN_LOGS    := $(LP_COLUMN_BUILD)/logs
LP_BLOCK_LEF      := $(LP_BUILD)/$(BLOCK).lef

.PHONY: lp lp_sources lp_synth lp_route lp_final lp_gds lp_views lp_column_synth lp_column lp_column_start

# The release's block and column
lp: lp_gds lp_views lp_column lp_column_start

lp_sources:
	$(STAGE) $(LP_SRC)/stamp --in $(LP_PATCHES) $(ECO_ORIGINALS) scripts/eco_sources.sh \
	    --out $(LP_SRC)/rtl/files.f $(LP_SRC)/tb/tumut_cmd_tb.sv -- \
	    scripts/eco_sources.sh $(LP_SRC) $(LP_PATCHES)

# The frozen synthesis script on the patched copy: the netlist that
# equivalence compares the layout with
lp_synth: lp_sources
	@mkdir -p $(LP_LOGS) $(LP_BUILD)
	sed 's|^rtl/|$(LP_SRC)/rtl/|' $(LP_SRC)/rtl/files.f > $(LP_BUILD)/files.f
	$(STAGE) $(LP_BUILD)/stamps/synth --in $(LP_BUILD)/files.f $(shell sed -n 's|^rtl/|$(LP_SRC)/rtl/|p' rtl/files.f) \
	    $(SDC) tools/synth.tcl tools/tools.mk \
	    --out $(LP_BUILD)/synth.v -- \
	    sh -c '$(SYNTHESIZE) $(BLOCK) $(LP_BUILD)/files.f $(SDC) $(LP_BUILD)/synth.v $(LP_BUILD)/reports/synth $(THREADS) \
	        > $(LP_LOGS)/synth.log 2>&1 || (tail -40 $(LP_LOGS)/synth.log; exit 1)'

# The clock gates on ECO 2's routed database
lp_route: lp_synth eco2
	$(STAGE) $(LP_BUILD)/stamps/route --in $(ECO2_BUILD)/route.odb $(SDC) flow/platform.tcl flow/lp.tcl \
	    --out $(LP_BUILD)/route.odb -- \
	    sh -c '$(LP_ENV) ECO_START=$(ECO2_BUILD)/route.odb $(LAYOUT) flow/lp.tcl \
	        > $(LP_LOGS)/lp.log 2>&1 || (tail -40 $(LP_LOGS)/lp.log; exit 1)'

lp_final: lp_route
	$(STAGE) $(LP_BUILD)/stamps/final --in $(LP_BUILD)/route.odb $(SDC) flow/platform.tcl flow/finish.tcl \
	    --out $(LP_BUILD)/final.def $(LP_BUILD)/final.v $(LP_BLOCK_LEF) $(LP_BUILD)/tumut_cmd.spef -- \
	    sh -c '$(LP_ENV) $(LAYOUT) flow/finish.tcl > $(LP_LOGS)/final.log 2>&1 || (tail -40 $(LP_LOGS)/final.log; exit 1)'

lp_gds: lp_final
	$(STAGE) $(LP_BUILD)/stamps/gds --in $(LP_BUILD)/final.def flow/gds.py --out $(LP_BUILD)/final.gds -- \
	    klayout -zz -r flow/gds.py -rd def_file=$(LP_BUILD)/final.def -rd gds_file=$(LP_BUILD)/final.gds \
	    -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)"

lp_views: lp_final
	for corner in slow typical fast; do \
	    tag=$$(echo $$corner | sed 's/slow/SS/;s/typical/TT/;s/fast/FF/'); \
	    $(STAGE) $(LP_BUILD)/stamps/view_$$corner --in $(LP_BUILD)/route.odb $(LP_BUILD)/tumut_cmd.spef $(SDC) flow/views.tcl \
	        --out $(LP_BUILD)/tumut_cmd_$$tag.lib $(LP_BUILD)/tumut_cmd_$${tag}_arrival.tcl -- \
	        sh -c "env BUILD_DIR=$(LP_BUILD) VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(LP_LOGS)/view_$$corner.log 2>&1" || exit 1; \
	done

# The column's synthesis alone, as lp_column starts, for CI's early checks
lp_column_synth: lp_sources
	@mkdir -p $(LP_COLUMN_LOGS) $(LP_COLUMN_BUILD)
	sed 's|^rtl/|$(LP_SRC)/rtl/|' $(LP_SRC)/rtl/files.f > $(LP_COLUMN_BUILD)/files.f
	$(STAGE) $(LP_COLUMN_BUILD)/stamps/synth --in $(LP_COLUMN_BUILD)/files.f $(LP_SRC)/rtl/tumut_column.sv \
	    $(COLUMN_SDC) tools/synth_column.tcl tools/tools.mk --out $(LP_COLUMN_BUILD)/synth.v -- \
	    sh -c '$(SYNTHESIZE_COLUMN) $(COLUMN) $(BLOCK) $(LP_COLUMN_BUILD)/files.f $(LP_SRC)/rtl/tumut_column.sv $(COLUMN_SDC) \
	        $(LP_COLUMN_BUILD)/synth.v $(LP_COLUMN_BUILD)/reports/synth $(THREADS) > $(LP_COLUMN_LOGS)/synth.log 2>&1 \
	        || (tail -40 $(LP_COLUMN_LOGS)/synth.log; exit 1)'

# The column of four gated blocks, by the frozen column scripts
lp_column: lp_sources lp_gds lp_final
	@mkdir -p $(LP_COLUMN_LOGS) $(LP_COLUMN_BUILD)
	sed 's|^rtl/|$(LP_SRC)/rtl/|' $(LP_SRC)/rtl/files.f > $(LP_COLUMN_BUILD)/files.f
	$(STAGE) $(LP_COLUMN_BUILD)/stamps/synth --in $(LP_COLUMN_BUILD)/files.f $(LP_SRC)/rtl/tumut_column.sv \
	    $(COLUMN_SDC) tools/synth_column.tcl tools/tools.mk --out $(LP_COLUMN_BUILD)/synth.v -- \
	    sh -c '$(SYNTHESIZE_COLUMN) $(COLUMN) $(BLOCK) $(LP_COLUMN_BUILD)/files.f $(LP_SRC)/rtl/tumut_column.sv $(COLUMN_SDC) \
	        $(LP_COLUMN_BUILD)/synth.v $(LP_COLUMN_BUILD)/reports/synth $(THREADS) > $(LP_COLUMN_LOGS)/synth.log 2>&1 \
	        || (tail -40 $(LP_COLUMN_LOGS)/synth.log; exit 1)'
	$(STAGE) $(LP_COLUMN_BUILD)/stamps/layout --in $(LP_COLUMN_BUILD)/synth.v $(LP_BLOCK_LEF) flow/column.tcl \
	    --out $(LP_COLUMN_BUILD)/final.def $(LP_COLUMN_BUILD)/final.odb -- \
	    sh -c 'env BUILD_DIR=$(LP_COLUMN_BUILD) BLOCK_LEF=$(LP_BLOCK_LEF) $(LAYOUT) flow/column.tcl > $(LP_COLUMN_LOGS)/layout.log 2>&1 \
	        || (tail -40 $(LP_COLUMN_LOGS)/layout.log; exit 1)'
	$(STAGE) $(LP_COLUMN_BUILD)/stamps/gds --in $(LP_COLUMN_BUILD)/final.def $(LP_BLOCK_LEF) $(LP_BUILD)/final.gds flow/column_gds.py \
	    --out $(LP_COLUMN_BUILD)/final.gds -- \
	    klayout -zz -r flow/column_gds.py -rd def_file=$(LP_COLUMN_BUILD)/final.def -rd gds_file=$(LP_COLUMN_BUILD)/final.gds \
	    -rd lyt=$(COLUMN_KIT)/KLayout/asap7.lyt -rd lef_files="$(COLUMN_KIT)/lef/asap7_tech_1x_201209.lef $(LP_BLOCK_LEF)" \
	    -rd block_gds=$(LP_BUILD)/final.gds -rd block=$(BLOCK)
	python3 scripts/bump_sources.py $(LP_COLUMN_BUILD)/final.def --check signoff/$(COLUMN)_lp.toml
	python3 scripts/check_column_pins.py $(LP_COLUMN_BUILD)/final.def $(LP_BUILD)/final.def

# Release 1.2's column layout as the start of this column's frozen check,
# written as eco_column_start writes release 1.0's
lp_column_start: eco2_column
	@mkdir -p $(LP_COLUMN_LOGS)
	$(STAGE) $(LP_COLUMN_BUILD)/stamps/frozen_start --in $(ECO2_COLUMN_BUILD)/final.def $(ECO2_BLOCK_LEF) flow/frozen_start.tcl \
	    --out $(LP_COLUMN_BUILD)/frozen_start.odb -- \
	    sh -c 'env TECH_LEF=$(COLUMN_KIT)/lef/asap7_tech_1x_201209.lef BLOCK_LEF=$(ECO2_BLOCK_LEF) START_DEF=$(ECO2_COLUMN_BUILD)/final.def \
	        START_ODB=$(LP_COLUMN_BUILD)/frozen_start.odb $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/frozen_start.tcl \
	        > $(LP_COLUMN_LOGS)/frozen_start.log 2>&1 || (tail -40 $(LP_COLUMN_LOGS)/frozen_start.log; exit 1)'

# Own checks of the release: the same scripts on its folders. The floorplan
# is release 1.0's, which every release keeps.
LP_CHECK_ARGS := CHECK_BLOCK=$(LP_BUILD) CHECK_COLUMN=$(LP_COLUMN_BUILD) CHECKS=build/checks_lp \
                 CHECK_FLOORPLAN=$(BUILD)/floorplan.def

.PHONY: lp_checks lp_floorplan_check lp_column_feedthrough lp_xcheck lp_reset_path lp_memory_paths lp_drc_squares \
        lp_lef_check lp_view_changes lp_power lp_gate_paths

lp_checks:
	$(MAKE) --no-print-directory checks $(LP_CHECK_ARGS)

lp_floorplan_check:
	python3 scripts/check_floorplan.py --def $(LP_BUILD)/final.def --floorplan-def $(BUILD)/floorplan.def

lp_column_feedthrough:
	env COLUMN_NETLIST=$(LP_COLUMN_BUILD)/synth.v \
	    BLOCK_LIBS="$(LP_BUILD)/$(BLOCK)_SS.lib $(LP_BUILD)/$(BLOCK)_TT.lib $(LP_BUILD)/$(BLOCK)_FF.lib" \
	    $(LAYOUT) scripts/feedthrough_report.tcl

lp_xcheck: lp_sources
	@mkdir -p $(LP_BUILD)
	sed 's|^rtl/|$(LP_SRC)/rtl/|' $(LP_SRC)/rtl/files.f > $(LP_BUILD)/files.f
	$(MAKE) -C tests/xcheck FILES=$(LP_BUILD)/files.f

# hresetn to the response pins through the clear arcs, as eco_reset_path
lp_reset_path:
	@mkdir -p build/checks_lp
	@$(LP_ENV) $(LAYOUT) scripts/reset_response_path.tcl > build/checks_lp/reset_response_path.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' build/checks_lp/reset_response_path.log; \
	[ $$status -eq 0 ] && [ $$(grep -c '^PASS' build/checks_lp/reset_response_path.log) -eq 4 ] \
	    || { echo "FAIL reset_response_path: exit $$status, see build/checks_lp/reset_response_path.log"; exit 1; }

# Paths into and out of the memories, release 1.2's block against this one:
# setup at SS, hold at FF, in both modes
lp_memory_paths:
	@mkdir -p build/checks_lp
	@failed=0; for build in $(ECO2_BUILD) $(LP_BUILD); do for corner in SS FF; do for mode in func shift; do \
	    log=build/checks_lp/memory_paths_$$(basename $$build)_$${corner}_$$mode.log; \
	    env CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_LAYOUT=$$build/route.odb CHECK_SPEF=$$build/tumut_cmd.spef \
	        $(LAYOUT) scripts/memory_paths.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|memory_paths)' $$log | sed "s|^|$$(basename $$build) |"; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS' $$log; then echo "FAIL memory_paths $$build $$corner $$mode: see $$log"; failed=1; fi; \
	done; done; done; exit $$failed

# Enable paths of the memory clock gates: setup at SS, hold at FF, mode func
lp_gate_paths:
	@mkdir -p build/checks_lp
	@failed=0; for corner in SS FF; do \
	    log=build/checks_lp/gate_paths_$$corner.log; \
	    env CHECK_CORNER=$$corner SIGNOFF_MODE=func CHECK_LAYOUT=$(GATE_PATHS_BUILD)/route.odb \
	        CHECK_SPEF=$(GATE_PATHS_BUILD)/tumut_cmd.spef $(LAYOUT) scripts/gate_paths.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $$log; \
	    if [ $$status -ne 0 ] || [ $$(grep -c '^PASS' $$log) -ne 8 ]; then echo "FAIL gate_paths $$corner: see $$log"; failed=1; fi; \
	done; exit $$failed

GATE_PATHS_BUILD = $(LP_BUILD)

# The DRC grid squares that the gates changed against release 1.2's block,
# and whether this block's sign-off run and seeds judged every one
lp_drc_squares:
	@mkdir -p build/checks_lp
	$${PYTHON_EXE:-python3} scripts/drc_coverage.py $(LP_BUILD)/final.def build/signoff/$(BLOCK)_lp \
	    $$(ls -dv build/drc/$(BLOCK)_lp_seed* 2>/dev/null | grep -v '\.log$$') --lef $(MEMORY_LEFS) > build/checks_lp/drc_coverage.txt
	cat build/checks_lp/drc_coverage.txt
	$${PYTHON_EXE:-python3} scripts/eco_squares.py $(ECO2_BUILD)/final.def $(LP_BUILD)/final.def --lef $(CELL_LEFS) \
	    --coverage build/checks_lp/drc_coverage.txt

# The block's abstract stays as release 1.2 gave it
lp_lef_check:
	cmp $(ECO2_BLOCK_LEF) $(LP_BLOCK_LEF) && echo "PASS lp_lef_check: $(LP_BLOCK_LEF) equals $(ECO2_BLOCK_LEF)"

# Power of the release's sign-off run by unit, kind and clock gate; the run
# must be whole, so that its activity and instance table are there
lp_power:
	python3 scripts/power_breakdown.py build/signoff/$(BLOCK)_lp $(LP_BUILD)/final.v

# What changed in the timing views against release 1.2's (report only)
lp_view_changes: eco2_views lp_views
	@for corner in SS TT FF; do \
	    python3 scripts/lib_compare.py $(ECO2_BUILD)/$(BLOCK)_$$corner.lib $(LP_BUILD)/$(BLOCK)_$$corner.lib || exit 1; \
	done

# ============================================================================
# ECO 3 on release 1.3's routed block (release 1.4)
# ============================================================================
# The input pipeline, the job counters and the status bit are mended by one
# more patch on release 1.3's RTL, laid into release 1.3's routed block.

ECO3_SRC          := build/eco3
ECO3_PATCHES      := $(LP_PATCHES) eco/eco3_rtl.patch eco/eco3_tb.patch
ECO3_BUILD        := build/$(BLOCK)_eco3
ECO3_LOGS         := $(ECO3_BUILD)/logs
ECO3_ENV          := env BUILD_DIR=$(ECO3_BUILD) FLOW_FREE_TEST=1 FLOW_CORNER=slow FLOW_THREADS=$(THREADS)
ECO3_COLUMN_BUILD := build/$(COLUMN)_eco3
ECO3_COLUMN_LOGS  := $(ECO3_COLUMN_BUILD)/logs
ECO3_BLOCK_LEF    := $(ECO3_BUILD)/$(BLOCK).lef
ECO3_NEW_FLOPS    := u_job_input.header_waiting u_engine.result_counted \
                     u_ahb_regs.compute_reset_status[0] u_ahb_regs.compute_reset_status[1]
ECO3_ENDPOINTS    := u_job_input.ready ahb_rsp_hrdata[0] $(ECO3_NEW_FLOPS) \
                     $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_engine.headers_accepted[$(bit)] u_engine.results_sent[$(bit)])

.PHONY: eco3 eco3_sources eco3_synth eco3_final eco3_gds eco3_views eco3_column_synth eco3_column eco3_column_start

eco3_sources:
	$(STAGE) $(ECO3_SRC)/stamp --in $(ECO3_PATCHES) $(ECO_ORIGINALS) scripts/eco_sources.sh \
	    --out $(ECO3_SRC)/rtl/files.f $(ECO3_SRC)/tb/tumut_cmd_tb.sv -- \
	    scripts/eco_sources.sh $(ECO3_SRC) $(ECO3_PATCHES)

eco3_synth: eco3_sources
	@mkdir -p $(ECO3_LOGS) $(ECO3_BUILD)
	sed 's|^rtl/|$(ECO3_SRC)/rtl/|' $(ECO3_SRC)/rtl/files.f > $(ECO3_BUILD)/files.f
	$(STAGE) $(ECO3_BUILD)/stamps/synth --in $(ECO3_BUILD)/files.f $(shell sed -n 's|^rtl/|$(ECO3_SRC)/rtl/|p' rtl/files.f) \
	    $(SDC) tools/synth.tcl tools/tools.mk \
	    --out $(ECO3_BUILD)/synth.v -- \
	    sh -c '$(SYNTHESIZE) $(BLOCK) $(ECO3_BUILD)/files.f $(SDC) $(ECO3_BUILD)/synth.v $(ECO3_BUILD)/reports/synth $(THREADS) \
	        > $(ECO3_LOGS)/synth.log 2>&1 || (tail -40 $(ECO3_LOGS)/synth.log; exit 1)'

# Cones of the changed registers and the new flops, laid into release 1.3's
# routed block; the new flops join the scan chain of their nearest neighbour
eco3: eco3_synth lp_route
	$(STAGE) $(ECO3_BUILD)/stamps/cones --in $(ECO3_BUILD)/synth.v flow/eco_cones.py \
	    --out $(ECO3_BUILD)/eco_edits.tcl -- \
	    python3 flow/eco_cones.py $(ECO3_BUILD)/synth.v --lef $(filter-out %tech_1x_201209.lef,$(CELL_LEFS)) \
	        --endpoint $(ECO3_ENDPOINTS) --out $(ECO3_BUILD)/eco_edits.tcl
	$(STAGE) $(ECO3_BUILD)/stamps/eco --in $(LP_BUILD)/route.odb $(ECO3_BUILD)/eco_edits.tcl $(ECO3_BUILD)/synth.v \
	    $(SDC) flow/platform.tcl flow/eco3.tcl \
	    --out $(ECO3_BUILD)/route.odb -- \
	    sh -c '$(ECO3_ENV) ECO_START=$(LP_BUILD)/route.odb ECO_EDITS=$(ECO3_BUILD)/eco_edits.tcl ECO_SYNTH=$(ECO3_BUILD)/synth.v \
	        ECO_NEW_REGISTERS="$(ECO3_NEW_FLOPS)" $(LAYOUT) flow/eco3.tcl \
	        > $(ECO3_LOGS)/eco3.log 2>&1 || (tail -40 $(ECO3_LOGS)/eco3.log; exit 1)'

eco3_final: eco3
	$(STAGE) $(ECO3_BUILD)/stamps/final --in $(ECO3_BUILD)/route.odb $(SDC) flow/platform.tcl flow/finish.tcl \
	    --out $(ECO3_BUILD)/final.def $(ECO3_BUILD)/final.v $(ECO3_BLOCK_LEF) $(ECO3_BUILD)/tumut_cmd.spef -- \
	    sh -c '$(ECO3_ENV) $(LAYOUT) flow/finish.tcl > $(ECO3_LOGS)/final.log 2>&1 || (tail -40 $(ECO3_LOGS)/final.log; exit 1)'

eco3_gds: eco3_final
	$(STAGE) $(ECO3_BUILD)/stamps/gds --in $(ECO3_BUILD)/final.def flow/gds.py --out $(ECO3_BUILD)/final.gds -- \
	    klayout -zz -r flow/gds.py -rd def_file=$(ECO3_BUILD)/final.def -rd gds_file=$(ECO3_BUILD)/final.gds \
	    -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)"

eco3_views: eco3_final
	for corner in slow typical fast; do \
	    tag=$$(echo $$corner | sed 's/slow/SS/;s/typical/TT/;s/fast/FF/'); \
	    $(STAGE) $(ECO3_BUILD)/stamps/view_$$corner --in $(ECO3_BUILD)/route.odb $(ECO3_BUILD)/tumut_cmd.spef $(SDC) flow/views.tcl \
	        --out $(ECO3_BUILD)/tumut_cmd_$$tag.lib $(ECO3_BUILD)/tumut_cmd_$${tag}_arrival.tcl -- \
	        sh -c "env BUILD_DIR=$(ECO3_BUILD) VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(ECO3_LOGS)/view_$$corner.log 2>&1" || exit 1; \
	done

# The column's synthesis alone, for CI's early checks
eco3_column_synth: eco3_sources
	@mkdir -p $(ECO3_COLUMN_LOGS) $(ECO3_COLUMN_BUILD)
	sed 's|^rtl/|$(ECO3_SRC)/rtl/|' $(ECO3_SRC)/rtl/files.f > $(ECO3_COLUMN_BUILD)/files.f
	$(STAGE) $(ECO3_COLUMN_BUILD)/stamps/synth --in $(ECO3_COLUMN_BUILD)/files.f $(ECO3_SRC)/rtl/tumut_column.sv \
	    $(COLUMN_SDC) tools/synth_column.tcl tools/tools.mk --out $(ECO3_COLUMN_BUILD)/synth.v -- \
	    sh -c '$(SYNTHESIZE_COLUMN) $(COLUMN) $(BLOCK) $(ECO3_COLUMN_BUILD)/files.f $(ECO3_SRC)/rtl/tumut_column.sv $(COLUMN_SDC) \
	        $(ECO3_COLUMN_BUILD)/synth.v $(ECO3_COLUMN_BUILD)/reports/synth $(THREADS) > $(ECO3_COLUMN_LOGS)/synth.log 2>&1 \
	        || (tail -40 $(ECO3_COLUMN_LOGS)/synth.log; exit 1)'

# The column of four ECO 3 blocks, by the frozen column scripts
eco3_column: eco3_column_synth eco3_gds eco3_final
	$(STAGE) $(ECO3_COLUMN_BUILD)/stamps/layout --in $(ECO3_COLUMN_BUILD)/synth.v $(ECO3_BLOCK_LEF) flow/column.tcl \
	    --out $(ECO3_COLUMN_BUILD)/final.def $(ECO3_COLUMN_BUILD)/final.odb -- \
	    sh -c 'env BUILD_DIR=$(ECO3_COLUMN_BUILD) BLOCK_LEF=$(ECO3_BLOCK_LEF) $(LAYOUT) flow/column.tcl > $(ECO3_COLUMN_LOGS)/layout.log 2>&1 \
	        || (tail -40 $(ECO3_COLUMN_LOGS)/layout.log; exit 1)'
	$(STAGE) $(ECO3_COLUMN_BUILD)/stamps/gds --in $(ECO3_COLUMN_BUILD)/final.def $(ECO3_BLOCK_LEF) $(ECO3_BUILD)/final.gds flow/column_gds.py \
	    --out $(ECO3_COLUMN_BUILD)/final.gds -- \
	    klayout -zz -r flow/column_gds.py -rd def_file=$(ECO3_COLUMN_BUILD)/final.def -rd gds_file=$(ECO3_COLUMN_BUILD)/final.gds \
	    -rd lyt=$(COLUMN_KIT)/KLayout/asap7.lyt -rd lef_files="$(COLUMN_KIT)/lef/asap7_tech_1x_201209.lef $(ECO3_BLOCK_LEF)" \
	    -rd block_gds=$(ECO3_BUILD)/final.gds -rd block=$(BLOCK)
	python3 scripts/bump_sources.py $(ECO3_COLUMN_BUILD)/final.def --check signoff/$(COLUMN)_eco3.toml
	python3 scripts/check_column_pins.py $(ECO3_COLUMN_BUILD)/final.def $(ECO3_BUILD)/final.def

# Release 1.3's column layout as the start of this column's frozen check
eco3_column_start: lp_column
	@mkdir -p $(ECO3_COLUMN_LOGS)
	$(STAGE) $(ECO3_COLUMN_BUILD)/stamps/frozen_start --in $(LP_COLUMN_BUILD)/final.def $(LP_BLOCK_LEF) flow/frozen_start.tcl \
	    --out $(ECO3_COLUMN_BUILD)/frozen_start.odb -- \
	    sh -c 'env TECH_LEF=$(COLUMN_KIT)/lef/asap7_tech_1x_201209.lef BLOCK_LEF=$(LP_BLOCK_LEF) START_DEF=$(LP_COLUMN_BUILD)/final.def \
	        START_ODB=$(ECO3_COLUMN_BUILD)/frozen_start.odb $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/frozen_start.tcl \
	        > $(ECO3_COLUMN_LOGS)/frozen_start.log 2>&1 || (tail -40 $(ECO3_COLUMN_LOGS)/frozen_start.log; exit 1)'

# Each run that ECO 3 adds must fail on release 1.3's RTL and pass on the ECO's
ECO3_RUNS := orig_pause count_snapshot status_retime

.PHONY: eco3_counterexamples

eco3_counterexamples: lp_sources eco3_sources
	@mkdir -p $(ECO3_BUILD)/counterexamples
	sed 's|^rtl/|$(LP_SRC)/rtl/|' $(LP_SRC)/rtl/files.f > $(ECO3_BUILD)/counterexamples/release13.f
	sed 's|^rtl/|$(ECO3_SRC)/rtl/|' $(ECO3_SRC)/rtl/files.f > $(ECO3_BUILD)/counterexamples/eco3.f
	@failed=0; for run in $(ECO3_RUNS); do for rtl in release13 eco3; do \
	    log=$(ECO3_BUILD)/counterexamples/$${run}_$$rtl.log; \
	    $(SIMULATE) -f $(ECO3_BUILD)/counterexamples/$$rtl.f sim/macros/*.sv sim/cells/*.sv \
	        $(ECO3_SRC)/tb/tumut_tb_pkg.sv $(ECO3_SRC)/tb/tumut_cmd_tb.sv \
	        --top tumut_cmd_tb +test=$$run +period_ns=1.0 > $$log 2>&1; status=$$?; \
	    verdict=$$(grep -o 'BENCH \(PASS\|FAIL\)' $$log | tail -1); \
	    echo "$$run on the $$rtl RTL: exit $$status, $${verdict:-no verdict} ($$log)"; \
	    if [ $$rtl = release13 ] && { [ $$status -eq 0 ] || [ "$$verdict" != "BENCH FAIL" ]; }; then failed=1; fi; \
	    if [ $$rtl = eco3 ] && { [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; }; then failed=1; fi; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "PASS eco3_counterexamples"; else echo "FAIL eco3_counterexamples"; fi; exit $$failed

# Own checks of the release: the same scripts on its folders, with release
# 1.0's floorplan, which every release keeps
ECO3_CHECK_ARGS := CHECK_BLOCK=$(ECO3_BUILD) CHECK_COLUMN=$(ECO3_COLUMN_BUILD) CHECKS=build/checks_eco3 \
                   CHECK_FLOORPLAN=$(BUILD)/floorplan.def

.PHONY: eco3_checks eco3_floorplan_check eco3_column_feedthrough eco3_xcheck eco3_reset_path eco3_reset_output_path \
        eco3_memory_paths eco3_gate_paths eco3_lef_check eco3_view_changes eco3_power eco3_drc_squares

eco3_checks:
	$(MAKE) --no-print-directory checks $(ECO3_CHECK_ARGS)

eco3_floorplan_check:
	python3 scripts/check_floorplan.py --def $(ECO3_BUILD)/final.def --floorplan-def $(BUILD)/floorplan.def

eco3_column_feedthrough:
	env COLUMN_NETLIST=$(ECO3_COLUMN_BUILD)/synth.v \
	    BLOCK_LIBS="$(ECO3_BUILD)/$(BLOCK)_SS.lib $(ECO3_BUILD)/$(BLOCK)_TT.lib $(ECO3_BUILD)/$(BLOCK)_FF.lib" \
	    $(LAYOUT) scripts/feedthrough_report.tcl

eco3_xcheck: eco3_sources
	@mkdir -p $(ECO3_BUILD)
	sed 's|^rtl/|$(ECO3_SRC)/rtl/|' $(ECO3_SRC)/rtl/files.f > $(ECO3_BUILD)/files.f
	$(MAKE) -C tests/xcheck FILES=$(ECO3_BUILD)/files.f

# hresetn to the response pins through the clear arcs
eco3_reset_path:
	@mkdir -p build/checks_eco3
	@$(ECO3_ENV) $(LAYOUT) scripts/reset_response_path.tcl > build/checks_eco3/reset_response_path.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' build/checks_eco3/reset_response_path.log; \
	[ $$status -eq 0 ] && [ $$(grep -c '^PASS' build/checks_eco3/reset_response_path.log) -eq 4 ] \
	    || { echo "FAIL reset_response_path: exit $$status, see build/checks_eco3/reset_response_path.log"; exit 1; }

# rst_n to job_ready and res_valid through the clear arcs, longest and
# shortest, at SS and FF, one corner a session
eco3_reset_output_path:
	@mkdir -p build/checks_eco3
	@failed=0; for corner in SS FF; do \
	    log=build/checks_eco3/reset_output_path_$$corner.log; \
	    env CHECK_CORNER=$$corner CHECK_LAYOUT=$(ECO3_BUILD)/route.odb CHECK_SPEF=$(ECO3_BUILD)/tumut_cmd.spef \
	        $(LAYOUT) scripts/reset_output_path.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $$log; \
	    if [ $$status -ne 0 ] || [ $$(grep -c '^PASS' $$log) -ne 4 ]; then echo "FAIL reset_output_path $$corner: see $$log"; failed=1; fi; \
	done; exit $$failed

# Paths into and out of the memories, release 1.3's block against this one
eco3_memory_paths:
	@mkdir -p build/checks_eco3
	@failed=0; for build in $(LP_BUILD) $(ECO3_BUILD); do for corner in SS FF; do for mode in func shift; do \
	    log=build/checks_eco3/memory_paths_$$(basename $$build)_$${corner}_$$mode.log; \
	    env CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_LAYOUT=$$build/route.odb CHECK_SPEF=$$build/tumut_cmd.spef \
	        $(LAYOUT) scripts/memory_paths.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|memory_paths)' $$log | sed "s|^|$$(basename $$build) |"; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS' $$log; then echo "FAIL memory_paths $$build $$corner $$mode: see $$log"; failed=1; fi; \
	done; done; done; exit $$failed

eco3_gate_paths:
	@mkdir -p build/checks_eco3
	@failed=0; for corner in SS FF; do \
	    log=build/checks_eco3/gate_paths_$$corner.log; \
	    env CHECK_CORNER=$$corner SIGNOFF_MODE=func CHECK_LAYOUT=$(ECO3_BUILD)/route.odb \
	        CHECK_SPEF=$(ECO3_BUILD)/tumut_cmd.spef $(LAYOUT) scripts/gate_paths.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $$log; \
	    if [ $$status -ne 0 ] || [ $$(grep -c '^PASS' $$log) -ne 8 ]; then echo "FAIL gate_paths $$corner: see $$log"; failed=1; fi; \
	done; exit $$failed

# The DRC grid squares that ECO 3 changed against release 1.3's block, and
# whether this block's sign-off run and seeds judged every one
eco3_drc_squares:
	@mkdir -p build/checks_eco3
	$${PYTHON_EXE:-python3} scripts/drc_coverage.py $(ECO3_BUILD)/final.def build/signoff/$(BLOCK)_eco3 \
	    $$(ls -dv build/drc/$(BLOCK)_eco3_seed* 2>/dev/null | grep -v '\.log$$') --lef $(MEMORY_LEFS) > build/checks_eco3/drc_coverage.txt
	cat build/checks_eco3/drc_coverage.txt
	$${PYTHON_EXE:-python3} scripts/eco_squares.py $(LP_BUILD)/final.def $(ECO3_BUILD)/final.def --lef $(CELL_LEFS) \
	    --coverage build/checks_eco3/drc_coverage.txt

# The block's abstract stays as release 1.3 gave it
eco3_lef_check:
	cmp $(LP_BLOCK_LEF) $(ECO3_BLOCK_LEF) && echo "PASS eco3_lef_check: $(ECO3_BLOCK_LEF) equals $(LP_BLOCK_LEF)"

# What changed in the timing views against release 1.3's (report only)
eco3_view_changes: lp_views eco3_views
	@for corner in SS TT FF; do \
	    python3 scripts/lib_compare.py $(LP_BUILD)/$(BLOCK)_$$corner.lib $(ECO3_BUILD)/$(BLOCK)_$$corner.lib || exit 1; \
	done

eco3_power:
	python3 scripts/power_breakdown.py build/signoff/$(BLOCK)_eco3 $(ECO3_BUILD)/final.v

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include scripts/checks.mk

# ============================================================================
# Sign-off of both levels from a clean build
# ============================================================================

.PHONY: signoff signoff_1.3 signoff_1.2 signoff_1.1 signoff_1.0

# Release 1.4 by default; the earlier releases keep their own targets
signoff:
	THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh 1.4

signoff_1.3:
	THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh 1.3

signoff_1.2:
	THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh 1.2

signoff_1.1:
	THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh 1.1

signoff_1.0:
	THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh 1.0
