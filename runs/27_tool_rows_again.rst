..
   ==========================================================================
   27_tool_rows_again.rst : the ECO 3 column's two 'tool:' items run again
   ==========================================================================

===========================================================
Run 27: the ECO 3 column's two 'tool:' items run again
===========================================================

The two items that signoff/pending lists for the ECO 3 column with a
'tool:' reason were run again on release 1.4's column as built for run 25
(the layout of commit ``ee7171d``, unchanged since), each in a run of its
own, side by side:

::

    signoff run signoff/tumut_column_eco3.toml --only electrical -j 4 --out build/retry_column_electrical
    signoff run signoff/tumut_column_eco3.toml --only drc -j 8 --out build/retry_column_drc

The sign-off command was at version 1.6d, as in runs 25 and 26. With
``--only`` neither run is a sign-off; each ended SIGNOFF PARTIAL with its
one group OPEN on the listed item alone.

1. Results
==========

Excerpts of the command's output:

::

    OPEN  electrical   12 of 13 items passed, 6 s
            fail port_buffers: 1226 ports meet logic with no buffer or pad between: ahb_in_haddr[0],
            ahb_in_haddr[10], ahb_in_haddr[11], ahb_in_haddr[1], ahb_in_haddr[2] and 1221 more [open: tool: ...]
            note: neither Liberty nor the SDC limits fanout

    OPEN  drc          3 of 4 items passed, 1371 s
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even integer multiple of its
            minimum width' at (93.54, 542.02) in tumut_column, (93.76, 542.02) in tumut_column,
            (94.08, 542.40) in tumut_column and 23084 more; stock blocks have none [open: tool: ...]
            note: the deck ran on 267 of the die's 1334 windows; --seed draws others
            note: 414273 markers lie in 17 rules that stock blocks break too, and are not judged

Both counts equal those of runs 25 and 26 (1,226 ports, 23,087 markers),
and every other item of the two groups passed.

scripts/drc_coverage.py, run on the drc folder with the column's and the
ECO 3 block's DEFs and the three memory LEFs, placed all 23,087 markers of
the judged rule inside memory outlines, none outside:

::

    run                                  verdict   windows   new  markers   listed  outside    stock
    retry_column_drc                     open          267   267    23087    23087        0   414273
    union: 267 of 1334 windows (20.0%), grid 23 x 58 of 9.917 x 9.832 um
    drc_coverage: PASS, every marker of a judged rule lies inside a memory outline

2. Outcome
==========

Both rows stay open in signoff/pending with their 'tool:' reasons, which
now name this run. The column layout's own pin, seam and strap checks still
stand in for them, and ``tumut_column_eco3`` stays SIGNOFF OPEN.
