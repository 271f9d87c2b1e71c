..
   ==========================================================================
   12_drc_seeds.rst : DRC of both levels beyond the sampled windows
   ==========================================================================

==============================================================
Run 12: DRC of both levels beyond the sampled windows
==============================================================

A whole sign-off run checks a sample of each die's windows of about 10 um
with the kit's deck: on the block 69 of its 345 windows, on the column 267
of 1,334. To judge more of each die, the drc check was run alone with
further seeds, each into its own folder, on the layout of the release
candidate (byte for byte the layout of run 13), with the thread count fixed
for each run::

    signoff run signoff/LEVEL.toml --only drc --seed N -j T --out build/drc/LEVEL_seedN

``make drc_seeds LEVEL=... DRC_SEEDS=...`` runs the same commands. The
draw depends on the seed, and each window's chance rises with the signal
wires inside it, so windows over the memories and along the east edge,
which hold few wires, come up rarely. scripts/drc_coverage.py
(``make drc_coverage``) finds the windows of each run from its window
files, counts the union, and places every marker of a rule that the run
judged against the memory outlines. It fails on a marker outside them, which
was seen once on a run folder with a planted marker outside the memories.

1. Block
========

The block's default draw and 15 further seeds are listed below, each with
the windows that it judged, those that no earlier run had judged, and its
markers of judged rules. The runs took two to four threads each, beside
other runs, so their times are not comparable. Seeds were taken in turn as threads
came free, so seed 17 ran and seeds 15 and 16 did not. No run found a marker: the
block's markers all lie in the 17 rules that stock blocks break too (about
115,000 a run), which the command does not judge.

================  =========  ======  ========  ============
Run               Windows    New     Markers   Time
================  =========  ======  ========  ============
seed 0, run 13    69         69      0         4,280 s
seed 1            69         44      0         1,742 s
seed 2            69         42      0         2,373 s
seed 3            69         32      0         2,268 s
seed 4            69         19      0         1,854 s
seed 5            69         13      0         2,430 s
seed 6            69         11      0         1,933 s
seed 7            69         6       0         3,218 s
seed 8            69         14      0         1,860 s
seed 9            69         5       0         3,060 s
seed 10           69         6       0         1,933 s
seed 11           69         3       0         1,570 s
seed 12           69         3       0         1,748 s
seed 13           69         7       0         1,855 s
seed 14           69         5       0         1,433 s
seed 17           69         4       0         1,835 s
================  =========  ======  ========  ============

Together the runs judged 283 of the block's 345 windows
(82.0%). **The target of 90% was not reached.** The draw weights
each window by its signal wires, so once the busy windows had been judged a
seed added few new ones (44 with seed 1, 4 with the last).
The windows that no run judged lie mostly over the memories, where few
signal wires pass, and at the north-east corner. Their map is given below,
north up and west left, one character a window (X judged, . not). The
command was run as it draws, and its draw was not steered.

::

    .XXX.XX.XXXXXXXXXXX....
    .XXXXXXXXXXXXXXXXXXXX..
    XXXXXXXXXXXXXXXXXXXXX..
    XXXXX.X....XXXXXXXXXXXX
    XXX.X....X.XXXXXXXXXXXX
    XX....XX.X.XXXXXXXXXXXX
    XXX.X..X.X...XXXXXXXXXX
    XXX.XXXXXXXX.XXXXXXXXXX
    XXX.XXX..X.XXXXXXXXXXXX
    XXX.X.X.XX.XXXXX.XXXXXX
    XXXXXXX..X.XXXXXXXXXXXX
    XXXXX.X..X.XXXXXXXXXXX.
    XXXXXXXXXXXXXXXXXXXXXXX
    XXXXXXXXXXXXXXXXXXX.X.X
    XXXXXXXXXXXXXXXX..X..X.

2. Column
=========

Three further seeds were run on the column, at four threads (seeds 1 and
2) and three (seed 3), beside other runs. The default draw of run 13 and the
three seeds are listed below. Every run reported only rule M4.W.3, which the
column's pending row lists, and every one of its markers lies inside a
memory outline. The union is 745 of the 1,334 windows (55.8%).

===============  ========  =====  ========  ===============  ===========
Run              Windows   New    M4.W.3    Outside memory   Time
===============  ========  =====  ========  ===============  ===========
seed 0, run 13   267       267    23,087    0                3,810 s
seed 1           267       189    19,944    0                5,933 s
seed 2           267       154    18,045    0                5,916 s
seed 3           267       135    20,389    0                7,218 s
Union            745       745
===============  ========  =====  ========  ===============  ===========

No marker of a judged rule lies at a seam, on a column pin that runs 4 nm
past its block pin, or on a strap, in any window judged. The stock rules
that every block breaks (17 rules, about 415,000 markers a run) are not
judged, as in every run of the command.

3. Not judged
=============

On the block, 62 of the 345 windows were judged in no run, and on the
column 589 of 1,334. Inside the memory outlines the command checks only the
memories' LEF pins and the block's metal over them, since the kit has no
layout for the memories. More seeds would judge more windows, each more
slowly than the last.
