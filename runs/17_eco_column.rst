..
   ==========================================================================
   17_eco_column.rst : the ECO column against release 1.0's column, and DRC of the ECO's windows
   ==========================================================================

==========================================================================
Run 17: the ECO column against release 1.0's column, and DRC of the ECO
==========================================================================

Run 16 left the ECO column unsigned: its frozen check refused a start equal
to its own layout. Commit ``d9325b9`` gave that check release 1.0's column
layout as a database start (``make eco_column_start``, ``flow/frozen_start.tcl``),
and this run signed the ECO column off with it. It also ran the sign-off
DRC on the windows that the ECO changed, and traced the timing that the ECO
moved at ``job_ready``.

The build machine of run 16 had been replaced, and nothing of its build
folder was kept. Every layout was rebuilt in a clean checkout of commit
``c3a7723`` (``make final gds views column eco_gds eco_views eco_column
eco_column_start THREADS=8``, 238 s), and the runs below were made on it,
at seven threads for each sign-off run and two for each DRC seed, side by
side:

::

    signoff run signoff/tumut_cmd_eco1.toml -j 7 --record --out build/signoff/tumut_cmd_eco1
    signoff run signoff/tumut_column_eco1.toml -j 7 --record --out build/signoff/tumut_column_eco1
    make drc_seeds LEVEL=tumut_cmd_eco1 DRC_SEEDS=N THREADS=2     (N = 46, 17, 62, 4, 19)
    make eco_output_arrival

The block's run came first, since the column's levels check reads its
report. The command was at version 1.6d. ``--record`` wrote runs/signoff.csv
again with the figures that it held, so the file did not change.

1. Verdicts
===========

==========================================  ==============================  ============
Step                                        Verdict                         Time
==========================================  ==============================  ============
Layouts of the four levels, from nothing    PASS                            238 s
Sign-off, tumut_cmd_eco1 (recorded)         SIGNOFF PASS, 29 passed         1,142 s
Sign-off, tumut_column_eco1 (recorded)      SIGNOFF OPEN, 28 passed         1,805 s
DRC seeds 46, 17, 62, 4, 19 of the ECO      PASS each, 3 of 3, no marker    1,182 to 1,276 s
``make eco_output_arrival``                 report, both blocks             4 s
CI (``.ci/run``), clean clone of c3a7723    PASS, 14 passed                 678 s
==========================================  ==============================  ============

2. The ECO column
=================

The ECO column's whole run ended SIGNOFF OPEN, on the two items that
signoff/pending lists for it with a ``tool:`` reason, and on nothing else.
Its frozen check compared the ECO column with release 1.0's column and found
no change in ports, pins, pin order, outline, placement or clock trees, and
its goals held the column's bounds of no cell moved or added and no net
rerouted:

::

    OPEN  electrical   12 of 13 items passed, 17 s
            fail port_buffers: 1226 ports meet logic with no buffer or pad between: ... [open: tool: ...]
    PASS  frozen       6 of 6 items passed, 20 s
    PASS  bench        15 of 15 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 1312 s
    OPEN  drc          3 of 4 items passed, 1802 s
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' ... [open: tool: ...]
            note: the deck ran on 267 of the die's 1334 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN tumut_column_eco1 (not signed off): 28 passed; open: drc, electrical;
            not applicable: antenna, rebuilt, faults, record

The frozen items each read ``0 changes``, and the goals gave
``cells_moved`` 0, ``cells_added`` 0 and ``nets_rerouted`` 0 (report.json of
the run). The two open items gave the counts of run 16 again, at the
command's version of this run: 1,226 ports and 23,087 markers.
scripts/drc_coverage.py, run on the column's drc folder, places all 23,087
markers inside memory outlines. The column's figures are those of run 16:
setup +95.0 ps and hold +21.4 ps through the ECO block's views, 262.76 mW.

The column's mutants leave survivors 20, 23, 24 and 25 of all and 93, 97 and
107 of the control draw, 86.7% and 85.0% against bars of 85% and 70%. The
draw numbers the mutants anew on release 1.1's RTL; by the command's
descriptions, 20, 23, 93, 97 and 107 change the logic of release 1.0's
column survivors 21, 24, 93, 97 and 107. Mutant 24 (block 0's compute reset
synchronizer, first stage stuck at 1) is the change that release 1.0's
``reset_pulses`` run caught: the ECO's hold-off hides the early release, and
the mutant only makes ``job_ready`` rise one ``clk`` edge sooner. Mutant 25
(``hresp`` of block 3 stuck at 0) survived because the column's runs ask an
ERROR of block 2 alone. Run 16's column was not read for its survivors.
Commit ``346ddf8`` adds the column runs ``errors`` and ``ready_holdoff`` to
the ECO's testbench patch for these two. With each change forced into the
ECO RTL in the simulator, ``ready_holdoff`` at a ``clk`` period of 2.0 ns
failed on mutant 24 (``job_ready`` high after the 20th edge after the
release, where the ECO RTL gives the 21st) and ``errors`` failed on mutant 25
(OKAY where ERROR was due); at the default period ``ready_holdoff`` passes
mutant 24, since the fabric side's request comes later. Every column run
passed on the unchanged ECO RTL. The sign-off command's mutant check of them is run 18.

3. ``job_ready`` after the ECO
==============================

Run 16 found the ECO column's worst setup path at ``job_ready``, +95.0 ps
where release 1.0's column gives +145.5 ps, and did not trace why.
``make eco_output_arrival`` times the worst path to ``job_ready`` on each
edge at SS in the routed block, release 1.0's and the ECO's:

::

    output_arrival build/tumut_cmd        job_ready  rise slack   164.8 ps  from u_compute_reset.second_stage$_DFF_PN0_ (1 loads, 1.23 fF)
    output_arrival build/tumut_cmd        job_ready  fall slack   164.4 ps  from u_compute_reset.second_stage$_DFF_PN0_ (1 loads, 1.23 fF)
    output_arrival build/tumut_cmd_eco1   job_ready  rise slack   101.3 ps  from u_compute_reset.second_stage$_DFF_PN0_ (2 loads, 6.87 fF)
    output_arrival build/tumut_cmd_eco1   job_ready  fall slack   103.9 ps  from u_compute_reset.second_stage$_DFF_PN0_ (2 loads, 6.87 fF)

Both paths start at the second stage of the compute reset synchronizer,
which gates ``job_ready``. In the ECO its output also drives ``eco1_cell_2``,
a NAND2 of the ECO's cones placed near x = 19.2 um, about 20 um west of the
synchronizer (x = 39.4 um): its load grows from 1.23 to 6.87 fF, the
register's clock-to-output delay from 71.6 to 106.7 ps, and the data arrival
at the pin from 665.9 to 717.1 ps. The required time falls by 12.3 ps as
well: the port budget refers to the register nearest the clock's mean
arrival, which is another register in the ECO, and the clock pessimism
removed on its path falls from 36.8 to 24.6 ps. The ECO block's timing
views carry the same growth: the arcs from ``clk`` to ``job_ready`` through
the synchronizer are 46 to 49 ps longer than release 1.0's, and the column
times that port through them. Run 16 compared a different arc of the same
pin, which the ECO did not change. The path meets its budget in both
releases. A buffer beside the synchronizer for the ECO's new load would take
it off the path at the next layout change.

4. The ECO block
================

The ECO block's whole run ended SIGNOFF PASS with 29 checks passed, with
the frozen check (7 of 7, the six removed gates as its exceptions) and the
goals (17 cells added, 6 removed, 0 moved, 40 nets rerouted) of run 16. Its
14 recorded figures equal those of run 16, among them setup +25.4 ps at SS,
hold +11.4 ps at FF and 65.69 mW.

Its mutants leave survivors 11, 18, 90 and 110, which are release 1.0's
block survivors, at 93.3% of all and 90.0% of the control draw. Mutant 13,
which counted as a survivor in run 16 when the command's proof of it
stopped at its time limit, was proved equivalent by the command in this run
and in the CI run, both on this machine.

5. DRC of the windows that the ECO changed
==========================================

The sign-off DRC of the ECO block judges 69 of its 345 windows of about
10 um. ``scripts/eco_squares.py`` (commit ``7f7bc6d``, ``make
eco_drc_squares``) compares the ECO's final DEF with release 1.0's and finds
36 cells added and 21 removed, fill included, 9 fill cells of another master
at the same place, and 40 nets whose routing changed. Together they touch 23
grid squares, all in the west columns of the die:

::

    0,0 0,1 0,2 0,3 0,4 0,5 0,6 0,7 0,8 0,9 0,10 0,11 0,12 0,13
    1,8 1,9 1,10 1,11 1,12 2,11 2,12 3,12 4,12

The sign-off run's default draw judged 7 of them. Seeds 46, 17, 62, 4 and 19
were chosen from the screens of run 14 (runs/14_screened.squares, release
1.0's layout) as seeds that draw the other 16, and each was run whole on the
ECO block. Each judged exactly the squares that its screen lists, as the
default draw judged those of seed 0's screen, and each passed with no
marker:

::

    run                                  verdict   windows   new  markers   listed  outside    stock
    signoff/tumut_cmd_eco1               pass           69    69        0        0        0   116775
    drc/tumut_cmd_eco1_seed4             pass           69    50        0        0        0   113484
    drc/tumut_cmd_eco1_seed17            pass           69    43        0        0        0   115124
    drc/tumut_cmd_eco1_seed19            pass           69    28        0        0        0   111121
    drc/tumut_cmd_eco1_seed46            pass           69    23        0        0        0   115305
    drc/tumut_cmd_eco1_seed62            pass           69    11        0        0        0   113938
    union: 224 of 345 windows (64.9%), grid 23 x 15 of 9.917 x 9.504 um
    ...
    judged: 23 of the 23 changed squares

The two scripts of ``make eco_drc_squares`` were run by hand on this build
from commit ``7f7bc6d``, since the checkout of ``c3a7723`` predates the
target. With the default draw alone the script fails, judging 7 of the 23.
The other windows of the ECO block are release 1.0's layout, which run 14
judged to 90.7%.

6. Not run or not met
=====================

- The ECO column's release run was not made here; run 18 makes it from a
  clean checkout with the whole procedure.
- The two new column runs of commit ``346ddf8`` were checked against the two
  mutants by forcing each change in the simulator, not by the command's
  mutant check, which run 18 makes.
- Run 16's ECO column was not read for its surviving mutants, and its
  record does not list them.
- The skew of ``clk`` at SS (85.7 ps with the memory clock pins, target
  80 ps) was not measured again; the clock trees are release 1.0's.
- The job_ready path was traced, not changed; the ECO is not laid out again.
- Release 1.0's levels were not signed off in this run.
