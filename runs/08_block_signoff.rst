..
   ==========================================================================
   08_block_signoff.rst : block sign-off passes
   ==========================================================================

=====================================
Run 08: the block signs off
=====================================

With the M7 and M8 power straps at 5.4 um, the fourth whole sign-off of the
block passed every check that applies, with the figures recorded in
runs/signoff.csv (written by the sign-off command's ``--record``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  placement    4 of 4 items passed, 80 s
    PASS  structure    6 of 6 items passed, 85 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  grid         7 of 7 items passed, 113 s
    PASS  bench        15 of 15 items passed, 166 s
    PASS  crossings    5 of 5 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  equiv        6 of 6 items passed, 435 s
    PASS  parasitics   3 of 3 items passed, 489 s
    PASS  electrical   13 of 13 items passed, 489 s
    PASS  corners      11 of 11 items passed, 493 s
    PASS  slack        39 of 39 items passed, 495 s
    PASS  lvs          7 of 7 items passed, 541 s
    PASS  macros       15 of 15 items passed, 547 s
    PASS  power        4 of 4 items passed, 1228 s
    PASS  exceptions   3 of 3 items passed, 1433 s
    PASS  constrained  19 of 19 items passed, 1434 s
    PASS  clocks       16 of 16 items passed, 1434 s
    PASS  sdc          23 of 23 items passed, 1435 s
    PASS  rtl          7 of 7 items passed, 1438 s
    PASS  gatesim      22 of 22 items passed, 1464 s
    PASS  ir           2 of 2 items passed, 1559 s
    PASS  routing      6 of 6 items passed, 1597 s
    PASS  drc          3 of 3 items passed, 1895 s
    PASS  mutants      2 of 2 items passed, 1962 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS tumut_cmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop fell from 0.504% to 0.338% on VDD. The layout took 5 min
16 s from synthesis to timing views at eight threads, and the sign-off run
33 min at eight.

==============================  ==========  ==========
Figure                          Run 07      Run 08
==============================  ==========  ==========
IR drop, VDD                    0.504%      0.338%
Setup slack, SS (ps)            +12.6       +25.4
Hold slack (ps)                 +8.8        +11.6
Clock latency (ps)              248         241
Clock skew (ps)                 46          46
Clock slew, TT (ps)             33          26
Power (mW)                      65.0        65.7
Placed cells                    89,522      89,136
Utilization (final)             60.5%       60.4%
Router markers, DRC             0, 0        0, 0
Mutants, all / control          93% / 90%   93% / 90%
==============================  ==========  ==========

Not applicable here: frozen (no ECO), antenna (ASAP7 has no antenna
rules), rebuilt (no committed views), levels (no hardened block inside),
faults (none listed), record (this run wrote it).
