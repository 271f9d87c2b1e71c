# ============================================================================
# checks.mk : own checks of the layout beside the sign-off command
# ============================================================================
# The checks read the flow's outputs as they stand and rebuild none of them.

CHECKS         := build/checks
CHECK_BLOCK    := build/tumut_cmd
CHECK_COLUMN   := build/tumut_column
CHECK_FLOORPLAN = $(CHECK_BLOCK)/floorplan.def
CHECK_KIT      := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS     := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavour,L R SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(CHECK_KIT)/lef/$(macro).lef)
CHECK_LINES    := grep -E '^(PASS|FAIL|note)'

# A session's verdict: its PASS, FAIL and note lines, and a FAIL of its own
# where it ended badly or judged nothing
define check_session
$(CHECK_LINES) $(1); \
if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(1); then echo "FAIL $(2): the session ended with $$status, see $(1)"; fi; \
if [ $$status -eq 0 ] && ! grep -q '^PASS' $(1); then echo "FAIL $(2): no result, see $(1)"; fi; \
[ $$status -eq 0 ] && grep -q '^PASS' $(1) || failed=1
endef

.PHONY: checks clock_tree cell_report view_slack flat_timing scan_shift

# Every check runs, so that one miss does not hide the others
checks:
	@failed=0; for check in clock_tree cell_report view_slack flat_timing scan_shift; do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; exit $$failed

# The timer sessions of the checks keep to four threads
clock_tree view_slack flat_timing: THREADS = 4

# ----------------------------------------------------------------------------
# Clock trees, one corner a session
# ----------------------------------------------------------------------------

# Each session must judge insertion and skew of both clocks
clock_tree:
	@mkdir -p $(CHECKS)/clock_tree
	@failed=0; for corner in SS TT FF; do \
	    log=$(CHECKS)/clock_tree/$$corner.log; \
	    env CHECK_CORNER=$$corner CHECK_LAYOUT=$(CHECK_BLOCK)/route.odb CHECK_SPEF=$(CHECK_BLOCK)/tumut_cmd.spef \
	        $(LAYOUT) scripts/clock_tree.tcl > $$log 2>&1; status=$$?; \
	    $(call check_session,$$log,clock_tree $$corner); \
	    figures=$$(grep -cE '^(PASS|FAIL) clock_tree '$$corner' (clk |hclk) *(insertion|skew) ' $$log); \
	    if [ $$figures -ne 4 ]; then echo "FAIL clock_tree $$corner: $$figures of 4 figures, see $$log"; failed=1; fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Threshold share and utilization
# ----------------------------------------------------------------------------

cell_report:
	python3 scripts/cell_report.py --final $(CHECK_BLOCK)/final.def --floorplan $(CHECK_FLOORPLAN) \
	    --lef $(CHECK_LEFS)

# ----------------------------------------------------------------------------
# Timing views against the extracted block
# ----------------------------------------------------------------------------

view_slack:
	python3 scripts/view_slack.py --tool "$(LAYOUT)" --block $(CHECK_BLOCK) --work $(CHECKS)/view_slack

# ----------------------------------------------------------------------------
# Flat timing of the column, one corner and mode a session
# ----------------------------------------------------------------------------

flat_timing:
	@mkdir -p $(CHECKS)/flat_timing
	@failed=0; for corner in SS FF; do for mode in func shift; do \
	    log=$(CHECKS)/flat_timing/$${corner}_$$mode.log; \
	    env CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_COLUMN=$(CHECK_COLUMN)/synth.v \
	        CHECK_SDC=constraints/tumut_column_flat.sdc \
	        CHECK_BLOCK=$(CHECK_BLOCK)/final.v CHECK_BLOCK_SPEF=$(CHECK_BLOCK)/tumut_cmd.spef \
	        CHECK_REPORTS=$(CHECKS)/flat_timing $(LAYOUT) scripts/flat_timing.tcl > $$log 2>&1; status=$$?; \
	    $(call check_session,$$log,flat_timing $$corner $$mode); \
	done; done; exit $$failed

# ----------------------------------------------------------------------------
# Scan shift through every chain of the final netlist
# ----------------------------------------------------------------------------

SCAN       := $(CHECKS)/scan
SCAN_GIVEN := $(wildcard sim/macros/*.sv sim/cells/*.sv)

$(SCAN)/cells.v: $(CHECK_BLOCK)/final.v tests/scan/models.py $(SCAN_GIVEN)
	@mkdir -p $(SCAN)
	python3 tests/scan/models.py $< --out $(SCAN) --given $(SCAN_GIVEN)

# The netlist takes about four minutes to build for two-state runs
$(SCAN)/obj/Vscan_tb: tests/scan/scan_tb.sv $(CHECK_BLOCK)/final.v $(SCAN)/cells.v $(SCAN_GIVEN)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	    --top-module scan_tb -Mdir $(SCAN)/obj -j 4 \
	    tests/scan/scan_tb.sv $(CHECK_BLOCK)/final.v $(SCAN)/cells.v $(SCAN)/extra.v $(SCAN_GIVEN) \
	    > $(SCAN)/build.log 2>&1 || (tail -20 $(SCAN)/build.log; echo "FAIL scan_shift: build failed"; exit 1)
	touch $@

# Four states from an unknown start, then two states from a random one
scan_shift: $(SCAN)/cells.v $(SCAN)/obj/Vscan_tb
	python3 tests/scan/chains.py $(CHECK_BLOCK)/final.v --plusargs $(SCAN)/chains.args
	@failed=0; for run in four_state two_state; do \
	    log=$(SCAN)/$$run.log; \
	    if [ $$run = four_state ]; then \
	        $(SIMULATE_GATES) tests/scan/scan_tb.sv $(CHECK_BLOCK)/final.v $(SCAN)/cells.v $(SCAN)/extra.v \
	            $(SCAN_GIVEN) --top scan_tb $$(cat $(SCAN)/chains.args) > $$log 2>&1; \
	    else \
	        $(SCAN)/obj/Vscan_tb $$(cat $(SCAN)/chains.args) +verilator+rand+reset+2 > $$log 2>&1; \
	    fi; status=$$?; \
	    sed -n "s/^\(PASS\|FAIL\) scan shift/\1 scan_shift $$run/p; /^chain /p" $$log; \
	    if [ $$status -ne 0 ] || [ $$(grep -c '^PASS scan shift' $$log) -ne 8 ]; then \
	        echo "FAIL scan_shift $$run: exit $$status, see $$log"; failed=1; \
	    fi; \
	done; exit $$failed
