..
   ==========================================================================
   26_release_1_4.rst : release 1.4 from a clean checkout
   ==========================================================================

==========================================================
Run 26: release 1.4 from a clean checkout
==========================================================

Release 1.4 was built in a fresh clone of commit ``ee7171d``, with its
build folder empty, by the release procedure:

::

    make signoff SIGNOFF_ARGS=--record THREADS=8
    make handoff THREADS=4
    signoff run signoff/tumut_cmd_eco3.toml --release -j 7 --out build/signoff_release/tumut_cmd_eco3
    signoff run signoff/tumut_column_eco3.toml --release -j 7 --out build/signoff_release/tumut_column_eco3

``make signoff`` built every layout (release 1.0's block and column, ECO 1,
ECO 2, the gated block and ECO 3, each with its column) at eight threads,
signed off the ECO 3 block and then its column at 14 threads, and ran
release 1.4's own checks. The two release runs went side by side, the
block's after the hand-off. The sign-off command was at version 1.6d. DRC
seeds of run 25 (six threads) and, for its first 50 minutes, CI shared the
machine. ``--record`` wrote release 1.4's rows into runs/signoff.csv, which
were committed as written (``fdb630c``); the clone changed no other
committed file.

1. Verdicts
===========

==================================================  ====================================  ==========
Step                                                Verdict                               Time
==================================================  ====================================  ==========
Layouts of the ten levels, from nothing             PASS                                  620 s
Sign-off, tumut_cmd_eco3 (recorded)                 SIGNOFF PASS, 28 passed               1,468 s
Sign-off, tumut_column_eco3 (recorded)              SIGNOFF OPEN, 27 passed               1,425 s
Own checks of release 1.4 (fourteen steps)          PASS each                             381 s
make signoff                                        PASS (exit 0)                         3,892 s
make handoff                                        PASS, 14 views                        under 60 s
Release, tumut_cmd_eco3                             SIGNOFF PASS, 29 passed               about 1,750 s
Release, tumut_column_eco3                          SIGNOFF FAIL, 28 passed               about 1,940 s
==================================================  ====================================  ==========

The clone lies outside the project's working folder, where the sign-off
command finds no locked files beside it, so the lock check of each run was
not applicable there. ``signoff lock`` passed in the working tree (0 of 61
locked files missing or changed, no pending row off the locked list).

2. The ECO 3 block
==================

::

    PASS  frozen       7 of 7 items passed, 357 s
            note: placement: frozen.except allows 110 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  bench        16 of 16 items passed, 1024 s
    PASS  gatesim      24 of 24 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  mutants      2 of 2 items passed, 1264 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS tumut_cmd_eco3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every figure equals run 25's: setup +25.2 ps, hold +7.1 ps, 49.576 mW,
68,966 synthesized cells, 249 cells added, 110 removed, 0 moved and 580 nets
rerouted (at most 726), mutants 93.3% and 90.0% with survivors 11, 18, 90
and 110. The release run added the record check and passed it (29 passed).

3. The ECO 3 column
===================

The whole run ended OPEN on the two items that signoff/pending lists for
the ECO 3 column as 'tool:' rows, and the release run, which allows no open
item, failed on those two alone:

::

    fail port_buffers: 1226 ports meet logic with no buffer or pad between: ahb_in_haddr[0], ...
    fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF FAIL tumut_column_eco3 (not signed off): 28 passed; failed: drc, electrical

Its figures equal run 25's: setup +87.6 ps and hold +21.3 ps through the
views, 198.31 mW, 0.737% of static drop, mutants 93.3% and 85.0%. The
column is therefore not signed off, as no column of any release has been,
for the reasons of the integration notes, section 9.1.

4. Own checks
=============

The fourteen steps of release 1.4 passed: both ECOs' bench runs against
their earlier RTL, the four-state check after reset, floorplan and chains
(2192 2192 2192 2192 2192 2194 2191 300), clock trees, cells, views, flat
timing and scan shift, the feedthrough report, both reset paths (``rst_n``
to ``job_ready`` 612.9 ps and to ``res_valid`` 549.4 ps at SS, as in run
25), the memory and gate-enable paths against release 1.3, equivalence of
the routed netlist to the ECO 3 RTL, the abstract against release 1.3's,
the view changes (report) and the power breakdown.

5. Not run here
===============

The DRC seeds of the changed windows ran in the working tree on run 25's
layout, whose DEF equals this run's (run 25, section 6). ``make
signoff_1.3`` and the earlier releases' targets were not run again, so
their verdicts are those of runs 23 and 20. CI ran in a clean clone of a
later commit (README, section 3).
