..
   ==========================================================================
   20_release_1_2.rst : release 1.2 from a clean checkout
   ==========================================================================

==========================================================
Run 20: release 1.2 from a clean checkout
==========================================================

Release 1.2 was built in a fresh clone of commit ``981881e``, with its
build folder empty, by the release procedure:

::

    make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_THREADS=10
    make handoff THREADS=8
    signoff run signoff/tumut_cmd_eco2.toml -j 10 --release --out build/signoff_release/tumut_cmd_eco2
    signoff run signoff/tumut_column_eco2.toml -j 10 --release --out build/signoff_release/tumut_column_eco2

``make signoff`` built every layout (release 1.0's block and column, ECO 1
and its column, ECO 2 and its column) at eight threads, signed off ECO 2's
block and then its column at ten threads, and ran release 1.2's own checks.
The release runs went one after the other, the block first. The sign-off
command was at version 1.6d. Up to four DRC seeds of run 19 (two threads
each) and CI shared the machine. ``--record`` wrote runs/signoff.csv again
with the figures that it held, so the file did not change, and the clone
ended with no change to any committed file.

1. Verdicts
===========

==================================================  ====================================  ==========
Step                                                Verdict                               Time
==================================================  ====================================  ==========
Layouts of the six levels, from nothing             PASS                                  348 s
Sign-off, tumut_cmd_eco2 (recorded)                 SIGNOFF PASS, 29 passed               939 s
Sign-off, tumut_column_eco2 (recorded)              SIGNOFF OPEN, 28 passed               1,460 s
Own checks of release 1.2 (nine steps)              PASS each                             221 s
make signoff                                        PASS (exit 0)                         2,968 s
make handoff                                        PASS, 14 views                        18 s
Release, tumut_cmd_eco2                             SIGNOFF PASS, 30 passed               1,134 s
Release, tumut_column_eco2                          SIGNOFF FAIL, 29 passed               1,409 s
CI (.ci/run), clean clone of 981881e                PASS, 15 passed                       712 s
==================================================  ====================================  ==========

2. The ECO 2 block
==================

::

    PASS  frozen       7 of 7 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 909 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tumut_cmd_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures were run 19's: setup +25.4 ps at SS, hold +11.1 ps at FF,
65.71 mW, 0 cells added, 3 resized and moved, 6 nets rerouted, mutants
93.3% and 90.0% with survivors 11, 18, 90 and 110. Its final DEF, LEF, SS
view and ``reports/eco2.txt`` are byte for byte those of run 19's build.

The release run of the block ended SIGNOFF PASS with 30 passed, its record
check among them (16 of 16 figures within 2% of runs/signoff.csv).

3. The ECO 2 column
===================

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1226 ports meet logic with no buffer or pad between: ...
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    PASS  levels       1 of 1 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF OPEN tumut_column_eco2 (not signed off): 28 passed; open: drc, electrical; not applicable: antenna, rebuilt, faults, record

The release run, where nothing may stay open, ended SIGNOFF FAIL with 29
passed, on the same two items alone; its levels, frozen, goals and record
checks passed. Both open items are the ECO 2 column's 'tool:' rows of signoff/pending, with
the counts of run 19 (1,226 ports, 23,087 markers). Its frozen check against
release 1.1's column found no change, and no cell moved or added and no net
rerouted. Timing through the ECO 2 block's views: setup +95.2 ps, hold
+21.4 ps.

4. Own checks
=============

::

    PASS clock_tree SS clk  skew        63.4 ps (limit 80), 238.5 ps at u_cost.g_stream[0].u_stream.g_slot[1].slot_row[0][10]$_DFF_P_/CLK to 301.9 ps at u_orig_ram_1.u_macro/clk
    PASS clock_tree TT clk  skew        55.9 ps (limit 80), 174.4 ps at u_cost.g_stream[0].u_stream.g_slot[1].slot_row[0][10]$_DFF_P_/CLK to 230.4 ps at u_orig_ram_0.u_macro/clk
    PASS clock_tree FF clk  skew        53.4 ps (limit 80), 137.6 ps at u_predictor.g_model[0].u_linear_model_lane.s3_luma[7]$_DFF_P_/CLK to 191.0 ps at u_orig_ram_0.u_macro/clk

Every step of the summary passed: the ECO's testbench runs on the frozen and
the ECO RTL, the four-state check, floorplan and scan chains, clock trees at
SS, TT and FF (both clocks, insertion and skew), cell report, view check
(1.0 ps worst), flat timing of the column, scan shift of the eight chains,
feedthrough report, reset response path, memory paths, abstract against
release 1.1, and the view changes report. The figures are run 19's.

5. The earlier releases
=======================

After the release runs, the same clone ran the targets of the earlier
releases side by side, each with ``SIGNOFF_ARGS=--record``, seven threads
for each sign-off run, and ``make handoff_1.1``:

==========================================  ==============================  ==========
Step                                        Verdict                         Time
==========================================  ==============================  ==========
Sign-off, tumut_cmd_eco1 (recorded)         SIGNOFF PASS, 29 passed         1,268 s
Sign-off, tumut_column_eco1 (recorded)      SIGNOFF OPEN, 28 passed         1,968 s
Own checks of release 1.1 (six steps)       FAIL, clock skew at SS alone    180 s
make signoff_1.1                            FAIL (exit 2)                   3,435 s
Sign-off, tumut_cmd (recorded)              SIGNOFF PASS, 28 passed         1,269 s
Sign-off, tumut_column (recorded)           SIGNOFF OPEN, 27 passed         1,917 s
Own checks of release 1.0 (three steps)     FAIL, clock skew at SS alone    170 s
make signoff_1.0                            FAIL (exit 2)                   3,363 s
make handoff_1.1                            PASS, 14 views                  under 20 s
==========================================  ==============================  ==========

Each gave its recorded verdicts and its one recorded miss:

::

    FAIL clock_tree SS clk  skew        85.7 ps (limit 80), 238.5 ps at u_cost.g_stream[0].u_stream.g_slot[1].slot_row[0][10]$_DFF_P_/CLK to 324.2 ps at u_orig_ram_0.u_macro/clk

which signoff/pending lists for both. Every other own check of both passed,
the columns stayed open on their 'tool:' rows alone, and the recorded runs
left runs/signoff.csv unchanged. Release 1.1's hand-off views against
release 1.2's: the LEF and the column netlist are the same byte for byte,
and the constraint files differ only in the ``clk`` reference register
(integration notes, section 11).

6. Not run here
===============

The DRC seeds of ECO 2's changed windows ran in run 19's build, not here.
CI ran at ``981881e``; the later commits change documents and run records
alone.
