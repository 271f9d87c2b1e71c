..
   ==========================================================================
   11_clean_signoff.rst : make signoff of both levels from a clean checkout
   ==========================================================================

===============================================================
Run 11: make signoff of both levels from a clean checkout
===============================================================

``make signoff`` ran on a fresh clone of commit ``d561186`` at eight
threads. It rebuilt the block and the column, ran the sign-off command on
both levels and the project's own checks. The synthesized netlists, the
final DEFs, the timing views and the block's clock arrival files came out
byte for byte equal to those of the working tree (the GDS files differ only
in their time stamps). The block passed again, and the column ended OPEN on
the same two items as in run 10, both listed in signoff/pending:

::

    SIGNOFF PASS tumut_cmd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    OPEN  electrical   12 of 13 items passed, 34 s
    OPEN  drc          3 of 4 items passed, 3288 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN tumut_column (not signed off): 26 passed; open: drc, electrical

The lock check is not applicable in a clone that stands alone. The column's
recorded figures (run 10) were met within 2%, and its testbench now held the
``reset_pulses`` run as well. That run catches column mutant 25, so five
column mutants survive, listed in tb/README.rst as known misses.

One step failed: the feedthrough report, whose single session loads every
corner, could not read the column constraints, which now take the blocks'
register arrival for one corner at a time. It sets the same switch as flat
timing since commit ``0ed6127``, and that step alone, rerun in the same
clone at that commit, passed with the figures of run 08.

=====================================  =============  =============
Figure                                 Block          Column
=====================================  =============  =============
Verdict                                PASS           OPEN
Checks passed                          28             26
Setup slack, SS                        +25.4 ps       +145.5 ps
Hold slack, worst                      +11.6 ps       +21.4 ps
Static drop                            0.338%         0.976%
Mutants, all / control                 93% / 90%      93% / 85%
Lines / branches                       99.8% / 99.4%  99.8% / 99.2%
Bench cycles, 16 x 16 job              707            707
Step time                              1,946 s        3,293 s
=====================================  =============  =============

The own checks passed as in run 08: clock insertion 286.4 ps and skew 47.9
ps on ``clk`` at SS, SLVT share 0%, view slack within 0.9 ps, flat timing of
the column (setup +33.8 ps at SS, hold +12.1 ps at FF), scan shift through
all eight chains, and the four-state check after reset.

After this run the column's virtual clocks took their latency as source
latency (commit ``71b5067``), because a virtual clock's network
latency can be dropped once clocks are propagated. The column's timing
checks, rerun alone on that commit, gave the same figures (setup +145.5 ps,
hold +21.4 ps, every sdc item passed).
