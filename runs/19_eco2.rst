..
   ==========================================================================
   19_eco2.rst : ECO 2, memory clock buffers resized in release 1.1's block
   ==========================================================================

=====================================================================
Run 19: ECO 2, memory clock buffers resized in release 1.1's block
=====================================================================

Releases 1.0 and 1.1 miss one target of the specification: the skew of
``clk`` at SS, 85.7 ps against 80 ps with the memory clock pins counted.
This run laid ECO 2 (specification, section 14) into release 1.1's routed
block, built its column, and signed both off with the sign-off command and
the project's own checks. Release 1.2 is run 20.

The build folder started as a copy of run 18's (a clean build of commit
``346ddf8``, whose build inputs are those of this run's start); the stage
script found every stage of releases 1.0 and 1.1 up to date. ECO 2's stages
then ran from commit ``bf80d18`` on, at eight threads:

::

    make eco2 eco2_final eco2_gds eco2_views eco2_column eco2_column_start THREADS=8
    signoff run signoff/tumut_cmd_eco2.toml -j 10 --out build/signoff/tumut_cmd_eco2
    signoff run signoff/tumut_cmd_eco2.toml -j 3 --record --only bench,size,placement,routing,power,slack,constrained,exceptions,record \
        --out build/signoff_try/tumut_cmd_eco2_record
    signoff run signoff/tumut_column_eco2.toml -j 9 --record --out build/signoff/tumut_column_eco2
    make eco2_checks eco2_floorplan_check eco2_lef_check eco2_reset_path eco2_column_feedthrough eco2_memory_paths eco2_view_changes
    make drc_seeds LEVEL=tumut_cmd_eco2 DRC_SEEDS=N THREADS=2     (N = 42, 41, 23, 3, 63, 68, 9, 10, 14, 33, 87, 128, 151)
    scripts/drc_screen.sh tumut_cmd 134 ... 158
    make eco2_drc_squares

The command was at version 1.6d.

1. Cause
========

``make eco_checks`` on release 1.1's layout (as in runs 16 and 18):

::

    FAIL clock_tree SS clk  skew        85.7 ps (limit 80), 238.5 ps at u_cost.g_stream[0].u_stream.g_slot[1].slot_row[0][10]$_DFF_P_/CLK to 324.2 ps at u_orig_ram_0.u_macro/clk
    note: clock_tree SS clk: 8 of the sinks are memory clock pins, the registers alone span 238.5 to 286.4 ps (47.9 ps)

The arrival at each memory clock pin at SS, read by the same timer session,
was 324.2 ps (``u_orig_ram_0``), 323.4 (``u_orig_ram_1``), 315.9
(``u_dsy_ram_0``), 286.2 and 285.4 (``u_nbr_line_ram_0`` and ``_1``),
282.8 and 282.3 (``u_nbr_cclm_ram_0`` and ``_1``) and 281.5 ps
(``u_dsy_ram_1``). The three latest pins hang on BUFx4 buffers fed from
``clknet_leaf_33_clk``.

2. Edit
=======

Each candidate was timed first with the timer on release 1.1's extracted
wires, the cells resized in place (``replace_cell``), derates off as in the
clock check:

===========================================  =========  =========  =========
Resized to BUFx12f                           SS skew    TT skew    FF skew
===========================================  =========  =========  =========
none (release 1.1)                           85.7 ps    69.1 ps    60.0 ps
the two orig buffers                         81.7 ps    64.8 ps    56.4 ps
the three on ``clknet_leaf_33_clk``          58.2 ps    52.3 ps    50.4 ps
all eight memory clock buffers               58.2 ps    52.3 ps    50.4 ps
===========================================  =========  =========  =========

With the two orig buffers alone, the larger input load on
``clknet_leaf_33_clk`` took ``u_dsy_ram_0`` to 320.2 ps, the latest sink.
Resizing the other five buffers as well changed no skew, so ECO 2 resizes
the three.

The first layout of the stage resized all eight and took fill out only
within 5 um of them. The channels beside the memories are full of logic
and hold buffers, with no fill next to any buffer, and the legalizer moved
the buffers up to 45.8 um. Taking all fill out before legalizing (the
stage as committed) cut the longest move to 32.2 um for eight buffers. That
layout gave 63.4 ps of skew at SS; it was not kept, since the stage then
changed to the three buffers of the table.

3. Layout
=========

``reports/eco2.txt`` of the stage:

::

    resized u_orig_ram_0.clock_buffer BUFx4_ASAP7_75t_L to BUFx12f_ASAP7_75t_L at 41.796 119.340 R0, moved from 43.848 114.480
    resized u_orig_ram_1.clock_buffer BUFx4_ASAP7_75t_L to BUFx12f_ASAP7_75t_L at 69.606 121.230 MX, moved from 67.122 113.400
    resized u_dsy_ram_0.clock_buffer BUFx4_ASAP7_75t_L to BUFx12f_ASAP7_75t_L at 67.284 72.900 R0, moved from 90.342 69.390
    rerouted clknet_leaf_33_clk (CLOCK, default rule)
    rerouted u_orig_ram_0.memory_clock (CLOCK, default rule)
    rerouted u_orig_ram_1.memory_clock (CLOCK, default rule)
    rerouted u_dsy_ram_0.memory_clock (CLOCK, default rule)
    cells resized 3, moved 3, nets rerouted 4, fill put back 97070, fill removed 7

The moves are 5.3, 8.2 and 23.3 um. ``u_dsy_ram_0``'s buffer found its gap
in the channel west of its memory, so its ``memory_clock`` net crosses the
memory. The detailed router ended with no violation, and 12 fill cells went
into the gaps that the buffers left. The abstract (LEF) equals release
1.1's byte for byte (``make eco2_lef_check``).

Clock trees, before (release 1.1) and after (``make eco2_checks``):

=======  ======  ===================  ===================  ===================
Clock    Corner  Insertion, 1.1       Insertion, ECO 2     Skew, 1.1 / ECO 2
=======  ======  ===================  ===================  ===================
clk      SS      324.2 ps             301.9 ps             85.7 / 63.4 ps
clk      TT      243.5 ps             230.4 ps             69.1 / 55.9 ps
clk      FF      197.6 ps             191.0 ps             60.0 / 53.4 ps
hclk     SS      136.8 ps             136.8 ps             5.9 / 5.9 ps
hclk     TT      102.7 ps             102.7 ps             3.2 / 3.2 ps
hclk     FF      83.7 ps              83.7 ps              2.6 / 2.6 ps
=======  ======  ===================  ===================  ===================

The moved buffers' longer wires put the latest sink 5 ps later than the
plan's 58.2 ps at SS. The registers keep their span (238.5 to 286.4 ps at
SS).

Worst paths, from the sign-off runs (block) and ``make eco2_memory_paths``
(memories, func mode, constraints' derates; shift mode gives the same hold
and 9 ns more setup):

=====================================================  ==============  ==============
Path                                                   Release 1.1     ECO 2
=====================================================  ==============  ==============
Block setup at SS                                      +25.4 ps        +25.4 ps
Block hold at FF                                       +11.4 ps        +11.1 ps
Into ``u_dsy_ram_0``, setup at SS                      +203.1 ps       +183.7 ps
Into ``u_orig_ram_0``, setup at SS                     +251.7 ps       +229.1 ps
Into ``u_orig_ram_1``, setup at SS                     +290.8 ps       +269.1 ps
Out of ``u_dsy_ram_0``, hold at FF                     +215.8 ps       +212.8 ps
Out of ``u_orig_ram_0``, hold at FF                    +221.8 ps       +214.5 ps
Out of ``u_orig_ram_1``, hold at FF                    +219.0 ps       +212.3 ps
Into ``u_dsy_ram_0``, hold at FF                       +26.7 ps        +31.4 ps
Into ``u_orig_ram_0``, hold at FF                      +28.5 ps        +35.4 ps
Into ``u_orig_ram_1``, hold at FF                      +28.5 ps        +34.8 ps
Worst of all memories, setup at SS / hold at FF        +203.1 / +22.0  +183.7 / +22.0
=====================================================  ==============  ==============

The five memories that ECO 2 did not touch kept their figures within
0.3 ps.

4. Sign-off
===========

The block's whole run ended SIGNOFF FAIL with 29 passed, on the record
check alone (979 s), since runs/signoff.csv had no row for the new level:

::

    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tumut_cmd_eco2: run once with --record, and commit it
    figures: ... cells_added=0 cells_removed=0 cells_resized=3 cells_moved=3 nets_rerouted=6
    SIGNOFF FAIL tumut_cmd_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its frozen check against release 1.1's DEF found no change in ports, pins,
pin order or outline, and in placement and clock trees only the three
resized buffers that ``frozen.except`` lists (a first run without the list
printed exactly those three). The goals held: 0 cells added (at most 0), 3
moved (at most 3), 6 nets rerouted (at most 12). Mutants: 93.3% of all and
90.0% of the control draw, with survivors 11, 18, 90 and 110, the same as
release 1.1's block. A run of the figure checks with ``--record`` then wrote
the level's rows into runs/signoff.csv with the same figures (commit
``de73098``).

The column's whole run (``--record``, about 26 minutes) ended SIGNOFF FAIL with 27
passed:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1226 ports meet logic with no buffer or pad between: ahb_in_haddr[0], ...
    FAIL  drc          3 of 4 items passed, 1561 s
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail tumut_cmd: build/signoff/tumut_cmd_eco2/report.json says FAIL
    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed

levels failed because the block's run had failed on its record. electrical
and drc gave the counts of release 1.0's and 1.1's columns, and
scripts/drc_coverage.py placed all 23,087 markers inside memory outlines;
signoff/pending lists both as 'tool:' rows of the ECO 2 column from these
counts. The frozen check against release 1.1's column found no change, and
no cell moved or added and no net rerouted. Column timing through the ECO 2
block's views: setup +95.2 ps, hold +21.4 ps; mutants 93.3% and 85.0%, with
survivors 20, 23, 93, 97 and 107, as release 1.1's column. Run 20 signed
both levels off with the record in place.

5. Own checks
=============

============================================  =========================================================
Check                                         Result
============================================  =========================================================
``make eco2_checks`` clock trees              PASS at SS, TT and FF, both clocks (table of section 3)
cell report                                   PASS, SLVT 0.0%, floorplan utilization 54.5%
view check                                    PASS, worst 1.0 ps (SS), 0.8 (TT), 0.6 ps (FF)
flat timing of the column                     PASS, setup +33.8 ps (SS), hold +11.8 ps (FF)
scan shift                                    PASS, eight chains, four-state and two-state
``make eco2_floorplan_check``                 PASS, die, halo, pins, memories, scan chains, layers
``make eco2_lef_check``                       PASS, equal to release 1.1's
``make eco2_reset_path``                      PASS, 473.6 ps (SS) and 259.7 ps (FF) to hreadyout
``make eco2_column_feedthrough``              met, 137.0 ps worst (SS), request 1,649 ps at block 3
``make eco2_memory_paths``                    PASS, 16 figures a session (section 3)
``make eco2_view_changes``                    report: section 11 of the integration notes
============================================  =========================================================

Each new check was seen to fail once on a bad input: scripts/memory_paths.tcl
with a 400 ps clock (``CHECK_SDC``; setup into ``u_dsy_ram_0`` -416.3 ps,
exit 1), ``make eco2_lef_check`` on a copy of the LEF with one size changed,
``make eco2_reset_path`` on a missing build folder (its make target now
keeps the timer's exit status, which it lost through a pipe before; the same
fix went into ``make eco_reset_path``), scripts/lib_compare.py on a
truncated view, and CI's configuration step on a configuration with an
unknown key.

6. DRC of the changed windows
=============================

ECO 2 changed 37 of the block's 345 DRC grid squares (scripts/eco_squares.py
against release 1.1's block): the moved buffers, the fill around them and
the wiring of the four rerouted nets, ``clknet_leaf_33_clk`` among them,
which runs through the columns of memories. The sign-off run's default
draw judged 4 of them. Further seeds were taken from the windows that run
14's screens list for each seed (runs/14_screened.squares), in the order
that covers the most squares not yet judged:

====================  ==============  =====================  ===========  =========
Run                   Windows judged  New changed squares    Markers      Time
====================  ==============  =====================  ===========  =========
sign-off, default     69              4                      0            887 s
seed 42               69              11                     0            1,310 s
seed 41               69              5                      0            1,279 s
seed 23               69              4                      0            1,233 s
seed 3                69              2                      0            1,247 s
seed 63               69              2                      0            1,292 s
seed 68               69              2                      0            1,302 s
seed 9                69              1                      0            1,284 s
seed 10               69              1                      0            1,345 s
seed 14               69              1                      0            1,298 s
seed 33               69              1                      0            1,328 s
seed 87               69              1                      0            1,254 s
seed 128              69              1                      0            1,274 s
seed 151              69              1                      0            1,341 s
====================  ==============  =====================  ===========  =========

The column of new squares counts what each seed was chosen for from its
screen; the runs' own windows were not compared with the screens. Square
7,11 (69 to 79 um east, 105 to 114 um north, mostly over the memory
``u_nbr_cclm_ram_0``, which rerouted wiring crosses) is drawn by none of the
134 seeds that run 14 screened. Further seeds were screened here
(``scripts/drc_screen.sh tumut_cmd 134 ...``, one at a time on one thread;
seeds 134 to 158, listed in runs/19_screened.squares as the script wrote
them; the screen of seed 159 was stopped and not kept), and seed 151 draws
it. Every seed's drc check passed with no marker of a judged rule, and
together the runs judged 287 of the block's 345 windows (83.2%). ``make
eco2_drc_squares`` then reads:

::

    judged: 37 of the 37 changed squares

and passes. Before seed 151 it read 36 of 37, ``not judged: 7,11``, and
failed.

The block's own timing of ``job_ready`` (scripts/output_arrival.tcl, run
with ``BUILD_DIR=build/tumut_cmd_eco2 OUTPUT_PORTS=job_ready`` as ``make
eco_output_arrival`` runs it on the earlier blocks) meets its budget by
107.2 ps on the rising edge and 109.7 ps on the falling one, against 101.3
and 103.9 ps on release 1.1's block, from the same start register with the
same load (6.87 fF); release 1.0 had 164.8 ps.

7. Failed or not run
====================

- The first layouts of the stage (eight buffers) were not kept; section 2
  is their only record.
- Whether each seed judged exactly the windows of its screen was not
  checked; the coverage counts the windows that the runs themselves judged.
- The block's whole run failed on its record and the column's on levels,
  both until the record was written; run 20 repeats both whole.
- The ECO 2 column had no DRC seeds beyond its default draw.
- ``make signoff`` does not run the DRC seeds, which take about 20 minutes
  each; ``make eco2_drc_squares`` reads those that ``make drc_seeds`` left.
