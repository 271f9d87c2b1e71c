..
   ==========================================================================
   10_column_signoff.rst : whole sign-off run of the column
   ==========================================================================

=============================================
Run 10: the column's whole sign-off run
=============================================

The column's sign-off ran whole on the layout of commit ``bba983d``, with
the column testbench of commit ``ba5d5f4``, and ended OPEN. Every check
passed except two, and both stand in signoff/pending as limits of the
sign-off command:

::

    PASS  slack        36 of 36 items passed, 34 s
    OPEN  electrical   12 of 13 items passed, 34 s
            fail port_buffers: 1226 ports meet logic with no buffer or pad between: ...
    PASS  crossings    5 of 5 items passed, 48 s
    PASS  bench        14 of 14 items passed, 154 s
    PASS  power        10 of 10 items passed, 170 s
    PASS  ir           2 of 2 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 960 s
    PASS  mutants      2 of 2 items passed, 1213 s
    OPEN  drc          3 of 4 items passed, 2412 s
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even integer
            multiple of its minimum width' at (93.54, 542.02) in tumut_column, ...
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN tumut_column (not signed off): 26 passed; open: drc, electrical

1. Changes since run 09
=======================

The column's extraction had stopped on every port (``tilepin inside
iterm``), since each column pin was the block pin's own shape and lay wholly
inside it. So timing, power and drop could not run. Each column pin now runs
4 nm inward past its block pin, and its wire ends in those 4 nm. A new check
of the column flow compares every column pin with the block's DEF.

Timing then showed the column's port budgets counting from the blocks' clock
pins, 240 ps ahead of the registers that the block's own budgets count from,
because the column sees the registers only through the timing views. Hold
missed by 198 ps at ``scan_in`` and setup by 97 ps at ``job_ready``. Each
view session now also writes the block's mean register arrival at its
corner, and the column's constraints carry it on a virtual clock for each
domain. Both margins then became positive.

A new column testbench run, ``far_reference``, plays that case on every
block from a different first job. It catches the clock gate and side-select
mutants of the reference file, which raised the column's mutant score from
83% to 90%. Six mutants survive (three in each draw). tb/README.rst lists
them with the reasons that are known for them.

2. Open items
=============

Every one of the 29,332 M4.W.3 markers in the report's windows lies inside
the outline of a memory, on shapes that the block's GDS takes from the
memories' LEF because the kit has no layout for them. The block's own run
takes those memories for black boxes. None lies at a seam, on a column pin
or on a strap. The markers were counted against the memory outlines of the
block's DEF, from the report's marker lists. The deck ran on 267 of the
column's 1,334 windows, as the command draws them, so most of the column's
pins and seams lay outside the windows of this run.

The port buffer item reads each column port as meeting logic with no
buffer, because the block is a timing view to it. Each column port joins
exactly one block pin, and the block's own run (run 08) finds every one of
those pins buffered.

3. Figures
==========

The figures below are the command's, written to runs/signoff.csv by its
``--record`` option.

=====================================  =============
Figure                                 Column
=====================================  =============
Setup slack, SS                        +145.5 ps
Hold slack, worst (FF)                 +21.4 ps
Power, ``test=workload``               262.8 mW
Static drop from the bumps             0.98% (6.8 mV)
Mutants, all / control                 90% / 85%
Lines / branches                       99.8% / 99.2%
Bench cycles, 16 x 16 job              707
=====================================  =============

The drop is well below the column's 1.5% share, and close to the project's
own estimate from the bumps (0.65% on VDD, 0.95% on VSS, run 09). The
column's flat timing, from both levels' netlists and parasitics, still
passes with the new constraints, unchanged from run 08: setup +33.8 ps at
SS and hold +12.1 ps at FF.
