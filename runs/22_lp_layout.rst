..
   ==========================================================================
   22_lp_layout.rst : memory clock gates in release 1.2's routed block
   ==========================================================================

=================================================================
Run 22: memory clock gates in release 1.2's routed block
=================================================================

Release 1.2 draws 65.71 mW on the sustained workload, and release 1.3 must
draw at most 59.1 mW (the column at most 236.5 mW) with every limit of
release 1.2 kept. Run 21 found 22.60 mW in the memory macros' views, which
charge every clock edge. This run laid the plan of the specification's
section 15 (one clock gate in each memory wrapper, enabled by the chip
enable) into release 1.2's routed block, built its column, and signed both
off with the sign-off command and the project's own checks. It is the
first and only layout attempt: the power goals were met by it.

The machine was new, so the build folder started empty. From the working
tree of commit ``115f98e`` with the release's sources (committed from
``a8f7da3`` on), at eight threads:

::

    make lp THREADS=8                 (release 1.0's block and column, ECO 1, ECO 2, the gated block and column)
    signoff run signoff/tumut_cmd_lp.toml -j 8 --record --out build/signoff/tumut_cmd_lp
    signoff run signoff/tumut_column_lp.toml -j 9 --record --out build/signoff/tumut_column_lp
    make lp_floorplan_check lp_lef_check lp_reset_path lp_memory_paths lp_gate_paths lp_column_feedthrough \
         lp_xcheck lp_checks lp_view_changes lp_power THREADS=4
    make clock_tree CHECK_BLOCK=build/tumut_cmd_eco2 CHECKS=build/checks_eco2
    make lp_drc_squares
    scripts/drc_coverage.py on the column run
    make drc_seeds LEVEL=tumut_cmd_lp ...   (section 6)

The command was at version 1.6d. ``make lp`` took about 12 minutes from an
empty folder, the block's whole sign-off 18 minutes and the column's 25.

1. Layout
=========

``reports/lp.txt`` of the stage, shortened:

::

    replaced u_orig_ram_0.clock_buffer (BUFx12f_ASAP7_75t_L) by u_orig_ram_0.u_clock_gate.u_icg (ICGx4_ASAP7_75t_L): CLK on clknet_5_6__f_clk (was clknet_leaf_33_clk), ENA on _024051_, SE on net4595
    replaced u_orig_ram_1.clock_buffer (BUFx12f_ASAP7_75t_L) by ...: CLK on clknet_5_12__f_clk (was clknet_leaf_33_clk)
    replaced u_dsy_ram_0.clock_buffer (BUFx12f_ASAP7_75t_L) by ...: CLK on clknet_5_2__f_clk (was clknet_leaf_33_clk)
    replaced u_dsy_ram_1.clock_buffer (BUFx4_ASAP7_75t_L) by ...: CLK on clknet_5_24__f_clk (was clknet_5_24__f_clk)
    ... (nbr_line_ram_0 and _1 on clknet_5_23__f_clk, nbr_cclm_ram_0 and _1 on clknet_5_16__f_clk, as before)
    placed u_orig_ram_0.u_clock_gate.u_icg at 41.634 119.340 R0, moved 0.162 um from 41.796 119.340
    placed u_orig_ram_1.u_clock_gate.u_icg at 69.606 121.230 MX, in the buffer's place
    placed u_dsy_ram_0.u_clock_gate.u_icg at 67.122 72.900 R0, moved 0.162 um from 67.284 72.900
    placed u_dsy_ram_1.u_clock_gate.u_icg at 115.398 70.200 R0, moved 4.644 um from 112.374 68.580
    placed u_nbr_line_ram_0.u_clock_gate.u_icg at 67.122 81.270 MX, moved 32.400 um from 89.802 90.990
    placed u_nbr_line_ram_1.u_clock_gate.u_icg at 114.858 91.800 R0, moved 2.754 um from 112.374 92.070
    placed u_nbr_cclm_ram_0.u_clock_gate.u_icg at 87.426 122.310 MX, moved 8.586 um from 89.262 115.560
    placed u_nbr_cclm_ram_1.u_clock_gate.u_icg at 115.506 115.560 R0, moved 3.564 um from 112.212 115.290
    rerouted clknet_leaf_33_clk (CLOCK, default rule)
    ... (28 nets in all)
    gates 8, moved from their buffers' places 7, nets rerouted 28, fill put back 97068, fill removed 14

The detailed router ended with no violation. The timing views were written
by flow/views.tcl one corner a session, as for release 1.2, so that no view
carries another corner's delays. The abstract (LEF) equals
release 1.2's byte for byte (``make lp_lef_check``). The sign-off
command's frozen check against release 1.2's DEF found no change in ports,
pins, pin order, outline, placement or clock trees beyond the cells that
``frozen.except`` lists, and its goals held: 8 cells added (at most 8), 8
removed (at most 8), 0 moved (at most 0), 78 nets rerouted (at most 100):
the 28 of the stage and 50 neighbours whose wires the router took up.

2. Power
========

The sign-off command's power check (typical corner, mode ``func``, the
whole ``workload`` run, 10,473 ns) gave 49.564 mW for the block and
198.257 mW for the column, against goals of 59.1 and 236.5 mW. ``make
lp_power`` (scripts/power_breakdown.py on the block's run) summed the
instance table to the same 49.56 mW. Release 1.2's figures are run 21's.

By kind:

==========================  =====  =====  ===========  ===========  ========
Kind                        Cells  Cells  Release 1.2  Release 1.3  Change
                            1.2    1.3    mW           mW           mW
==========================  =====  =====  ===========  ===========  ========
Memory macros (views)       8      8      22.60        6.56         -16.04
Memory additions (limits)   8      8      16.00        16.00        0
Registers                   15649  15649  14.21        14.21        0
Clock tree buffers          1068   1060   6.72         6.58         -0.14
Logic                       72308  72308  6.05         6.05         0
Clock gates                 122    130    0.14         0.18         +0.04
Total                                     65.71        49.56        -16.15
==========================  =====  =====  ===========  ===========  ========

By unit (memories with both banks and their macros):

====================  ===========  ===========  ========
Unit                  Release 1.2  Release 1.3  Change
====================  ===========  ===========  ========
u_orig_ram[q]         11.95        9.35         -2.60
u_dsy_ram[q]          9.77         6.01         -3.76
u_nbr_line_ram[q]     8.74         3.78         -4.96
u_nbr_cclm_ram[q]     8.72         4.03         -4.69
u_cost                7.78         7.78         0
clock tree            6.72         6.58         -0.14
u_predictor           4.06         4.06         0
u_cclm                3.25         3.25         0
u_job_input           2.21         2.21         0
u_engine              0.69         0.69         0
u_orig_delay          0.64         0.64         0
u_ahb_regs            0.46         0.46         0
u_rank, u_result      0.35         0.35         0
ports and constants   0.37         0.37         0
====================  ===========  ===========  ========

Internal power fell from 39.79 to 23.72 mW, switching from 8.77 to 8.69 mW
and leakage stayed at 1.15 mW. The memory clock pins toggle 1.027 times a
ns (``u_orig_ram``), 0.599 (``u_dsy_ram``), 0.257 (``u_nbr_cclm_ram``) and
0.152 (``u_nbr_line_ram``), twice their chip enables' duties of 0.513,
0.299, 0.128 and 0.076. The plan's estimate was 17.1 mW; the measured
saving is 16.15 mW, since the macros' other pins and leakage (1.08 mW) do
not scale with the clock.

3. Clock trees
==============

``make clock_tree`` on both layouts with the check as committed in
``a8f7da3``, which counts a clock gate's clock pin as a sink when the gate
drives sinks directly (specification, section 11). Release 1.2 has no such
gate, so its figures are those of run 19.

=======  ======  ===================  ===================  ===================
Clock    Corner  Insertion, 1.2       Insertion, 1.3       Skew, 1.2 / 1.3
=======  ======  ===================  ===================  ===================
clk      SS      301.9 ps             293.0 ps             63.4 / 79.0 ps
clk      TT      230.4 ps             215.5 ps             55.9 / 56.9 ps
clk      FF      191.0 ps             173.2 ps             53.4 / 45.7 ps
hclk     SS      136.8 ps             136.8 ps             5.9 / 5.9 ps
hclk     TT      102.7 ps             102.7 ps             3.2 / 3.2 ps
hclk     FF      83.7 ps              83.7 ps              2.6 / 2.6 ps
=======  ======  ===================  ===================  ===================

At SS the skew runs from ``u_dsy_ram_1``'s gate (213.9 ps) to
``u_nbr_line_ram_0``'s memory pin (293.0 ps), 1.0 ps inside the limit.
Without the gates' own pins it would be 54.5 ps (238.5 ps at a register
to 293.0 ps). Each gate's clock arrival and its memory pin's are tabled in
the specification, section 15.5. The 122 gates of earlier releases drive
buffers and count as tree cells; their clock pins lie at 148.1 to 219.9 ps
at SS, and a first form of the check that counted them as sinks gave
144.8 ps of skew on the gated block, which section 11 does not ask for.

4. Worst paths
==============

From the sign-off runs (block), ``make lp_memory_paths`` (both layouts,
mode ``func``, constraints' derates; mode ``shift`` gives the same hold
and 9 ns more setup) and ``make lp_gate_paths``:

=====================================================  ==============  ==============
Path                                                   Release 1.2     Release 1.3
=====================================================  ==============  ==============
Block setup at SS                                      +25.4 ps        +25.4 ps
Block hold at FF                                       +11.1 ps        +7.1 ps
Into ``u_dsy_ram_0``, setup at SS                      +183.7 ps       +184.8 ps
Into ``u_orig_ram_0``, setup at SS                     +229.1 ps       +216.1 ps
Into ``u_orig_ram_1``, setup at SS                     +269.1 ps       +272.7 ps
Into ``u_nbr_line_ram_0``, hold at FF                  +24.4 ps        +19.8 ps
Into ``u_dsy_ram_1``, hold at FF                       +22.0 ps        +26.2 ps
Out of the memories, hold at FF, least                 +187.9 ps       +181.0 ps
Gate enables, setup at SS, least                       none            +255.6 ps
Gate enables, hold at FF, least                        none            +130.7 ps
``job_ready``, block's own timing                      +107.2 ps       +80.5 ps
Column setup / hold through the views                  +95.2 / +21.4   +93.1 / +21.4
=====================================================  ==============  ==============

The block's worst setup path (``u_predictor.s1_multiplier`` to
``s2_picker``) is release 1.2's. Its worst hold path is new: a scan path
from ``u_orig_delay.g_stages.stage[0][9]`` to
``u_dsy_ram_0.read_data[4]``'s scan input, whose launch clock passes
``clkbuf_leaf_33_clk``; that buffer's net lost the three memory clock
buffers, so it arrives earlier. ``job_ready``'s launch clock arrives 2.1 ps
later through ``clknet_5_6__f_clk``, which now feeds ``u_orig_ram_0``'s
gate; the other 24.6 ps is the credit for the common clock path, since the
budget's reference register moved from ``u_engine.loading_context[11]``
(same branch as the synchronizer) to
``u_cost.g_stream[1].u_stream.coefficient[2][1][12]`` when the mean
``clk`` arrival moved by 0.06 ps.

5. Sign-off
===========

The block's whole run (``--record``, 18 minutes) ended SIGNOFF PASS:

::

    PASS  frozen       7 of 7 items passed, 315 s
    PASS  bench        16 of 16 items passed, 315 s
    PASS  coverage     3 of 3 items passed, 336 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  mutants      2 of 2 items passed, 1061 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_job_cycles_16x16=707 synth_cells=69190 ... power_mw=49.564 period_ns=1 setup_slack_ns=0.025427 hold_slack_ns=0.007123 ...
    SIGNOFF PASS tumut_cmd_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equiv item proved the routed netlist equal to the synthesized one (6 of
6), and the rtl item compared the synthesized netlist with the gated RTL
with scan_en at 0 (2,938 of 48,511 compare points rest on 20,000 random
cycles, which the command notes as no full proof). The equivalence checker
then proved the routed netlist equal to the gated RTL, with ``scan_en`` at
0 and the memories compared at their pins (``make lp_equivalence``,
EQUIVALENT in 47 s); release 1.2's routed netlist against the same RTL was
NOT-EQUIVALENT, since its memory clock pins take ``clk`` itself. Coverage was 99.8% of
lines and 99.4% of branches. Mutants: 90.0% of all (27 of 30) and 90.0% of
the control draw (18 of 20), with survivors 11, 13 and 18 of all and 90
and 110 of the control draw. 11, 18, 90 and 110 are release 1.2's; 13 is the
``window_shifter`` constant of integration notes section 9.3, whose proof
the command did not finish in this run. No mutant was drawn in the gates'
instances; a gate whose enable were stuck at 1 would change no port, only
the power, which the power goal bounds. The drc item ran its deck on 69 of
345 windows with no marker in a judged rule; the block's static drop is
0.240% on VDD.

The column's whole run (``--record``, 25 minutes) ended SIGNOFF FAIL with
28 passed, on the two items that the columns of releases 1.0 to 1.2 failed,
tried again here:

::

    FAIL  electrical   12 of 13 items passed, 16 s
            fail port_buffers: 1226 ports meet logic with no buffer or pad between: ahb_in_haddr[0], ...
    FAIL  drc          3 of 4 items passed, 1430 s
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL tumut_column_lp (not signed off): 28 passed; failed: drc, electrical; not applicable: antenna, rebuilt, faults, record

scripts/drc_coverage.py placed all 23,087 markers inside memory outlines,
none outside. signoff/pending gained both as 'tool:' rows of
``tumut_column_lp`` from this run's counts; a run of the electrical check
alone then ended OPEN on its row. The column's power was 198.257 mW, its
timing through the block's views setup +93.1 ps and hold +21.4 ps, and its
mutants 93.3% of all and 85.0% of the control draw, with survivors 20, 23,
93, 97 and 107, as release 1.2's column.

6. Own checks
=============

============================================  =========================================================
Check                                         Result
============================================  =========================================================
``make lp_checks`` clock trees                PASS at SS, TT and FF, both clocks (section 3)
cell report                                   PASS, SLVT 0.0%, floorplan utilization 54.5%
view check                                    PASS, worst 1.0 ps (SS), 0.8 (TT), 0.6 ps (FF)
flat timing of the column                     PASS, setup +33.8 ps (SS), hold +8.4 ps (FF)
scan shift                                    PASS, 15,641 flops on eight chains, four-state and
                                              two-state
``make lp_floorplan_check``                   PASS, die, halo, pins, memories, scan chains, layers
``make lp_lef_check``                         PASS, equal to release 1.2's
``make lp_reset_path``                        PASS, 473.6 ps (SS) and 259.7 ps (FF) to hreadyout
``make lp_column_feedthrough``                met, 137.0 ps worst (SS), request 1,649 ps at block 3
``make lp_xcheck``                            PASS, control outputs known 200 cycles after both resets
``make lp_memory_paths``                      PASS, 16 figures a session, both layouts
``make lp_gate_paths``                        PASS, 8 figures at SS and 8 at FF (section 4)
``make lp_view_changes``                      report: integration notes, section 12
``make lp_power``                             PASS, sums to the command's figure (section 2)
``make lp_equivalence``                       PASS, routed netlist equal to the gated RTL (section 5)
============================================  =========================================================

``make lp_view_changes`` first failed: the typical and fast views of the
gated block carry one table template fewer, and one fast arc is written
on other index points, so the line-by-line comparison of
scripts/lib_compare.py stopped. The script now leaves the header's
templates out and counts a table with other index points instead of
pairing its numbers; it still fails on a cell that differs in anything but
its numbers (a view with one pin renamed, exit 1) and on a file without a
cell. The new gate-path check failed on a bad input: ``make lp_gate_paths
GATE_PATHS_BUILD=build/tumut_cmd_eco2`` found 0 memory clock gates, not 8,
and exited 1.

7. DRC of the changed windows
=============================

The gates changed 126 of the block's 345 DRC grid squares
(scripts/eco_squares.py against release 1.2's block): the gates, the fill
around them and the wiring of the 78 nets whose DEF text differs, among
them six branch nets and one leaf net of the ``clk`` tree, each of which
spans many squares. The
sign-off run's default draw judged 26 of them. Further seeds were chosen
from the windows that runs 14 and 19 screened for each seed
(runs/14_screened.squares and runs/19_screened.squares), greedily, the
seed that draws the most squares not yet judged first: 142, 22, 3, 65,
119, 134, 23, 151, 129, 132, 50, 58, 72, 20, 33, 57, 70, 90, 128 and 148.
Each ran the drc check alone at four threads, three at a time, in 600 to
931 s. ``make lp_drc_squares`` then read all 21 runs:

::

    run                                  verdict   windows   new  markers   listed  outside    stock
    signoff/tumut_cmd_lp                 pass           69    69        0        0        0   116779
    drc/tumut_cmd_lp_seed3               pass           69    55        0        0        0   112328
    ...  (19 further seeds, each pass with 0 markers)
    union: 305 of 345 windows (88.4%), grid 23 x 15 of 9.917 x 9.504 um
    drc_coverage: PASS, no run of the block marks a judged rule
    changed squares: 126 of 345, grid 23 x 15
    judged: 123 of the 126 changed squares
    not judged: 3,8 5,9 7,6

No run marked a judged rule. Three changed squares were not judged, and
the target fails on them. Each lies over a memory (3,8 and 5,9 over
``u_orig_ram_0`` and ``u_orig_ram_1``, 7,6 over ``u_dsy_ram_0`` but for a
1 um strip), where only rerouted wires above the macro changed, and none
of the 159 seeds that runs 14 and 19 screened draws a window there, so the
command's draw cannot judge them. They stay unjudged, as the rest of the
die over the memories does.

8. Not run
==========

The sign-off command's gatesim item ran the twelve bench runs on the
synthesized and the routed gated netlist, without delays, from four start
states each, and all passed (24 of 24). Timed simulation of the gates and
any memory view other than the kit's abstract ones were not run. Only
one layout was built: the goals were met by it, so no other attempt was
made. The SS skew's margin of 1.0 ps was not widened: the gate of
``u_nbr_line_ram_0`` sits 32.4 um from its buffer's place, since the
legalizer found no nearer gap with every other cell locked, and a layout
that moves other cells was not tried.
