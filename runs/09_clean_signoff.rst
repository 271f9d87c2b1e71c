..
   ==========================================================================
   09_clean_signoff.rst : make signoff from a clean checkout
   ==========================================================================

==============================================
Run 09: make signoff from a clean checkout
==============================================

``make signoff`` ran on a fresh clone of commit ``31a8da0`` at eight
threads. It rebuilt the block from synthesis to GDS and timing views in
about five minutes; the synthesized netlist and the final DEF came out byte
for byte equal to those of run 08. The block's whole sign-off then passed
again, the recorded figures included:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tumut_cmd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone that stands alone, and passes
in the working tree (run 08).

The column's whole sign-off ran on the column as it stood at that commit,
and a second run in the working tree on the column with its nets wired
(commit ``5bcc5cb``). Both failed the same items so far:

::

    FAIL  crossings    4 of 7 items passed, 46 s
            fail reset/rst_n_*: hresetn_0 reaches u_block_0.hresetn, which is no flip-flop, ...
    FAIL  mutants      1 of 2 items passed, 2457 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)

The crossing entries of the column had been copied from the block's and
named the reset synchronizers and handshake registers inside the blocks,
which the column sees only as hard macros. They now take the reset pins as
plain inputs of the blocks (commit ``f1e76f3``), not yet rerun whole. The
mutant draw over the column's RTL lands inside the blocks, where the
column's three testbench runs reach less than the block's own testbench,
which catches 28 of 30 over the same RTL. Five of the eight survivors lie in
the predictor, the memory wrappers and the parameter unit; more column runs
are the next work.

The column's design, bench, coverage, gate-level simulation, structure,
equivalence, placement, grid, routing, macros and LVS checks passed. Every
open item stands in signoff/pending.

=====================================  =============  =============
Figure                                 Block          Column
=====================================  =============  =============
Verdict                                PASS           FAIL
Checks passed                          28             see above
Mutants, all                           93%            83%
Bench cycles, 16 x 16 job              707            707
=====================================  =============  =============
