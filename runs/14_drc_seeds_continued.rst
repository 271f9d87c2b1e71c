..
   ==========================================================================
   14_drc_seeds_continued.rst : block DRC beyond the sampled windows, continued
   ==========================================================================

==================================================================
Run 14: block DRC beyond the sampled windows, continued
==================================================================

Run 12 judged 283 of the block's 345 windows (82.0%), short of the 90%
that the hand-off asks for. This run judged the block again, on a new
build machine, until its own runs reached that share. Run 12's figures
stay as recorded; nothing of run 12 is counted here. Seeds run whole after
run 12 on the earlier machine were lost with it before they were recorded,
and are not counted either.

1. Rebuild and whole sign-off
=============================

The layout was rebuilt from the tree of commit ``594181d``, whose RTL,
constraints, synthesis and layout scripts are those of release 1.0, with
``make handoff`` at eight threads. The whole sign-off of the block was run
on it at four threads, beside the screening below:

::

    signoff run signoff/tumut_cmd.toml -j 4 --out build/signoff/tumut_cmd

It ended SIGNOFF PASS, and each of the 14 figures that runs/signoff.csv
records for the block (run 08) equals the run's own at the csv's precision,
among them setup +25.4 ps at SS, hold +11.6 ps at FF and 65.69 mW:

::

    PASS  drc          3 of 3 items passed, 4241 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
            note: 116762 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PASS tumut_cmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its drc check is the default draw (seed 0 below).

2. Choice of seeds
==================

Each whole seed of the drc check took 23 to 38 minutes here.
To spend them on seeds that judge windows not judged yet, each candidate
seed was first screened with scripts/drc_screen.sh (``make drc_screen``):
the drc check starts on one thread, cuts its window files, and is stopped
before the deck judges any of them, and the grid squares of the files are
listed. A screened seed judges nothing and counts for no coverage. The
command was run as it is; its draw was not changed, and only the choice of
which seeds to run whole was made from the cut.

134 seeds were screened, 0 to 133, about six minutes each on one
thread. Their list is runs/14_screened.squares, as scripts/drc_screen.sh
wrote it. Screening seed 0 gave the same 69 squares as the default draw of
the whole sign-off, and every seed run whole judged exactly the squares
that its screen had listed, so the cut depends on the seed and the layout
alone.

The seeds were taken in two steps, as screens came in. The first seven
(16, 12, 41, 40, 3, 52, 70) were the leading picks of a greedy choice, each
seed adding the most windows not judged yet, over the 33 to 92 seeds
screened by then. Seed 23 was next in that choice and started before the
choice was redone. The rest were chosen over the 128 or so seeds screened
by then, by a greedy choice with a random term, repeated and the shortest
list kept, that reaches 312 or more windows: seeds 25, 126, 115, 17, 14,
56, 53, 24, 75, 72 and 87. Seed 87, last in that list, was dropped once
seed 23 was counted, since the others then reach 313 without it. The
choice was made with a short script outside the project, which is not part
of the flow; its picks are given here in full.

3. Block
========

Each seed below ran whole on its own:

::

    signoff run signoff/tumut_cmd.toml --only drc --seed N -j 4 --out build/drc/tumut_cmd_seedN

through ``make drc_seeds`` at four threads (seeds 126 and 53 at three), up to four
side by side. The table is the output of scripts/drc_coverage.py (``make
drc_coverage``, block part), with the run time from each run's report,
in the order that the runs were started.

==================  =======  ====  =======  =============  ========
Run                 Windows  New   Markers  Stock markers  Time
==================  =======  ====  =======  =============  ========
seed 0, whole run   69       69    0        116,762        4,241 s
seed 16             69       56    0        115,482        1,750 s
seed 12             69       40    0        113,262        1,629 s
seed 41             69       31    0        112,544        1,604 s
seed 40             69       25    0        111,273        1,360 s
seed 3              69       17    0        112,310        1,393 s
seed 52             69       13    0        112,733        1,413 s
seed 70             69       12    0        111,779        1,577 s
seed 23             69       9     0        112,136        1,607 s
seed 25             69       7     0        113,024        1,632 s
seed 126            69       5     0        115,311        2,046 s
seed 115            69       4     0        111,041        1,535 s
seed 17             69       5     0        115,113        1,675 s
seed 14             69       4     0        112,090        1,658 s
seed 56             69       4     0        115,735        1,643 s
seed 53             69       3     0        114,027        2,265 s
seed 24             69       3     0        115,506        1,775 s
seed 75             69       3     0        112,305        1,743 s
seed 72             69       3     0        111,014        1,690 s
Union               313
==================  =======  ====  =======  =============  ========

Together the runs judged 313 of the block's 345 windows (90.7%), which
meets the 90% asked for. The times are of each run's drc check; the runs
shared the machine with up to three others and with the screens, so they
are not comparable, and the default draw ran inside the whole sign-off,
beside its other checks. The command that gave the table is::

    $PYTHON_EXE scripts/drc_coverage.py build/tumut_cmd/final.def build/signoff/tumut_cmd \
        build/drc/tumut_cmd_seed16 ... build/drc/tumut_cmd_seed72 --lef MEMORY_LEFS

with the seed folders in the order of the table. It ended::

    union: 313 of 345 windows (90.7%), grid 23 x 15 of 9.917 x 9.504 um
    drc_coverage: PASS, no run of the block marks a judged rule

``make drc_coverage`` runs the same block tally over all the block's seed
folders and then the column's. Run here too, its block part gave the same
union and PASS, and its column part failed (``build/signoff/tumut_column/report.json
is missing``), since the column's whole run and seeds (those of run 12)
were not rerun on this machine.

No run found a marker of a judged rule. As in every run, the block's
markers all lie in the 17 rules that stock blocks break too (111,014 to
116,762 a run), which the command does not judge. The map below shows the
windows judged, north up and west left, one character a window (X judged,
. not).

::

    .XXXXXXXXXXXXXXXXXX....
    XXXXXXXXXXXXXXXXXXXXX..
    XXXXXXXXXXXXXXXXXXXXXXX
    XXX.X.X.XX.XXXXXXXXXXXX
    XXXXXXX..XXXXXXXXXXXXXX
    XXX.X.XXXXXXXXXXXXXXXXX
    XXX.XXXXXXXX.XXXXXXXXXX
    XXX.XXX.XXXXXXXXXXXXXXX
    XXX.X.X..X.XXXXXXXXXXXX
    XXX.X.XXXXXXXXXXXXXXXXX
    XXXXXXXX.X.XXXXXXXXXXXX
    XXXXXXXXXX.XXXXXXXXXXXX
    XXXXXXXXXXXXXXXXXXXXXXX
    XXXXXXXXXXXXXXXXXXXXXXX
    XXXXXXXXXXXXXXXX..X.XXX

4. The column's two 'tool:' rows, tried again
=============================================

The column was rebuilt by the same ``make handoff``, and its electrical
and drc checks were run again, each alone in its own folder, with sign-off
command 1.6d, the version of runs 10 and 13 (the drc check at ten threads,
beside the CI run):

::

    signoff run signoff/tumut_column.toml --only electrical -j 1 --out build/retry/column_electrical
    signoff run signoff/tumut_column.toml --only drc -j 10 --out build/retry/column_drc

The electrical check stays open on the same item with the same count as
runs 10 and 13:

::

    OPEN  electrical   12 of 13 items passed, 37 s
            fail port_buffers: 1226 ports meet logic with no buffer or pad
            between: ahb_in_haddr[0], ... and 1221 more [open: tool: ...]

The drc check, on its default draw of 267 windows, stays open on the same
rule with the same count:

::

    OPEN  drc          3 of 4 items passed, 3207 s
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... [open: tool: ...]
            note: 414088 markers lie in 17 rules that stock blocks break too, and are not judged

scripts/drc_coverage.py, given the column's DEF, the block's DEF and this
folder, placed all 23,087 markers inside memory outlines and none outside:

::

    retry/column_drc    open    267 windows    23087 markers    0 outside
    drc_coverage: PASS, every marker of a judged rule lies inside a memory outline

Both rows stay as they are, with run 14 named in each.

5. Not judged
=============

The 32 windows that no run of this record judged are the dots of the map
above (north up, west left, one character a window). 21 of them lie mostly
over a memory, where the command checks only the memory's LEF pins and the
block's metal over it, and few signal wires pass, so the draw rarely takes
them. Of the other 11, six lie at the north-east corner, three on the
south edge, one at the north-west corner and one near the middle of the
die. Ten of the 32 are drawn by none of the 134 screened seeds, whose
union is 335 windows.
