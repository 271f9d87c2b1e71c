..
   ==========================================================================
   18_release_1_1.rst : release 1.1 from a clean checkout, all four levels
   ==========================================================================

==========================================================
Run 18: release 1.1 from a clean checkout
==========================================================

Release 1.1 was built in a fresh clone of commit ``346ddf8``, with its
build folder empty, by the release procedure:

::

    make signoff SIGNOFF_ARGS=--record
    make handoff
    signoff run signoff/tumut_cmd_eco1.toml -j 7 --release --out build/signoff_release/tumut_cmd_eco1
    signoff run signoff/tumut_column_eco1.toml -j 7 --release --out build/signoff_release/tumut_column_eco1

``make signoff`` laid out every level at eight threads and ran the sign-off
command on two levels at a time at seven threads each. The two release runs
went side by side after ``make handoff``. The sign-off command was at
version 1.6d. Commit ``346ddf8`` differs from run 17's ``c3a7723`` in the
ECO's testbench patch (the column runs ``errors`` and ``ready_holdoff``),
the ECO column's bench list, the script and target that list the ECO's DRC
windows, and text; release 1.0's sources, constraints and stage scripts are
the locked ones. ``--record`` wrote runs/signoff.csv again with the figures
that it held, so the file did not change.

1. Verdicts
===========

==========================================  ==============================  ============
Step                                        Verdict                         Time
==========================================  ==============================  ============
Layouts of the four levels, from nothing    PASS                            307 s
Sign-off, tumut_cmd (recorded)              SIGNOFF PASS, 28 passed         1,350 s, pair
Sign-off, tumut_cmd_eco1 (recorded)         SIGNOFF PASS, 29 passed         1,350 s, pair
Sign-off, tumut_column (recorded)           SIGNOFF OPEN, 27 passed         2,001 s, pair
Sign-off, tumut_column_eco1 (recorded)      SIGNOFF OPEN, 28 passed         2,001 s, pair
Own checks of release 1.0                   FAIL, clock skew at SS alone    208 s
Own checks of the ECO                       FAIL, clock skew at SS alone    214 s
make handoff                                PASS, 14 views                  15 s
Release, tumut_cmd_eco1                     SIGNOFF PASS, 30 passed         1,904 s, pair
Release, tumut_column_eco1                  SIGNOFF FAIL, 29 passed         1,904 s, pair
==========================================  ==============================  ============

A time marked pair is that of the two runs that went side by side.
``make signoff`` took 4,096 s and failed, on the two steps of the own
checks that hold the clock skew.

2. Release 1.0's levels
=======================

Release 1.0's block and column gave their recorded verdicts and figures
again: the block SIGNOFF PASS with setup +25.4 ps at SS, hold +11.6 ps at
FF and 65.69 mW, and the column SIGNOFF OPEN on its two listed items alone,
with the counts of its rows (1,226 ports, 23,087 markers), setup +145.5 ps
and hold +21.4 ps through the block's views. Their recorded runs rewrote
runs/signoff.csv with no change.

3. The ECO levels
=================

The ECO block passed its whole run with the figures of runs 16 and 17:

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 6 changes
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tumut_cmd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with 17 cells added, 6 removed, none moved and 40 nets rerouted, setup
+25.4 ps at SS, hold +11.4 ps at FF and 65.69 mW. Its mutants leave
survivors 11, 18, 90 and 110, release 1.0's, at 93.3% of all and 90.0% of
the control draw.

The ECO column's whole run ended SIGNOFF OPEN on its two ``tool:`` rows
alone, with its frozen check and goals passing against release 1.0's
column:

::

    OPEN  electrical   12 of 13 items passed, 20 s
            fail port_buffers: 1226 ports meet logic with no buffer or pad between: ... [open: tool: ...]
    PASS  frozen       6 of 6 items passed, 25 s
    PASS  bench        18 of 18 items passed, 179 s
    PASS  mutants      2 of 2 items passed, 1428 s
    OPEN  drc          3 of 4 items passed, 1991 s
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN tumut_column_eco1 (not signed off): 28 passed; open: drc, electrical;
            not applicable: antenna, rebuilt, faults, record

Its bench now holds the column runs ``errors`` and ``ready_holdoff``, the
latter also at a ``clk`` period of 2.0 ns. The mutant check caught mutant
24 by ``test=ready_holdoff +period_ns=2.0`` and mutant 25 by
``test=errors``, the two that survived in run 17, and leaves survivors 20,
23, 93, 97 and 107. By the command's descriptions in this run's two column
draws, those change the same logic as release 1.0's column survivors 21,
24, 93, 97 and 107. The ECO column catches 93.3% of all mutants and 85.0% of
the control draw, as release 1.0's column. Its timing through the ECO
block's views meets setup by +95.0 ps (at ``job_ready``, run 17, section 3)
and hold by +21.4 ps, at 262.76 mW.

The release runs judged the same items. The ECO block's ended SIGNOFF PASS,
its record check passing against runs/signoff.csv. The ECO
column's ended SIGNOFF FAIL on its two ``tool:`` items, which a release run
does not accept as open, as release 1.0's column's did in run 13; every
other check passed, the frozen check and the goals among them:

::

    PASS  frozen       7 of 7 items passed, 305 s                    (ECO block)
    PASS  record       16 of 16 items passed, 0 s                    (ECO block)
    SIGNOFF PASS tumut_cmd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    FAIL  electrical   12 of 13 items passed, 17 s                   (ECO column)
            fail port_buffers: 1226 ports meet logic with no buffer or pad between: ... [open: tool: ...]
    FAIL  drc          3 of 4 items passed, 1902 s
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' ... [open: tool: ...]
    PASS  frozen       6 of 6 items passed, 22 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL tumut_column_eco1 (not signed off): 29 passed; failed: drc, electrical;
            not applicable: antenna, rebuilt, faults

4. Own checks
=============

The project's own checks ran on both designs. Each passed but the clock
tree check, which failed on the one figure that signoff/pending lists for
both releases, the skew of ``clk`` at SS. The figures of the ECO design:

==========================================  ==============================================
Check                                       ECO design
==========================================  ==============================================
Clock insertion, every sink, SS             ``clk`` 324.2 ps, ``hclk`` 136.8 ps
Clock skew, every sink                      ``clk`` 85.7 ps at SS (missed), 69.1 ps at TT,
                                            60.0 ps at FF; ``hclk`` 5.9 ps at SS
SLVT share, utilization                     0%, 54.5% at the floorplan
Liberty views against the extracted block   1.0 ps worst at SS, limit 10 ps
Flat timing of the column, SS and FF        setup +33.8 ps, hold +12.1 ps
Scan shift, four and two states             all eight chains, 15,641 flops
Floorplan and scan targets                  PASS
Four-state check after reset                PASS
Feedthrough report                          PASS
New block runs against frozen and ECO RTL   fail on the frozen RTL, pass on the ECO RTL
``hresetn`` to the response pins            PASS (clear arcs)
==========================================  ==============================================

The summary of ``make signoff``:

::

    PASS  block layout, GDS and views  187 s
    PASS  column netlist, layout and GDS  13 s
    PASS  ECO block layout, GDS and views  89 s
    PASS  ECO column netlist, layout, GDS and frozen start  18 s
    PASS  sign-off tumut_cmd and tumut_cmd_eco1  1350 s
    PASS  sign-off tumut_column and tumut_column_eco1  2001 s
    FAIL  clock trees, cells, views, flat timing, scan shift  208 s
    PASS  feedthrough report  0 s
    PASS  four-state check after reset  0 s
    PASS  ECO runs against the frozen and the ECO RTL  2 s
    PASS  ECO floorplan and scan chains  9 s
    FAIL  ECO clock trees, cells, views, flat timing, scan shift  214 s
    PASS  ECO feedthrough report  0 s
    PASS  ECO four-state check after reset  0 s
    PASS  ECO reset to response path  5 s

5. Not run or not met
=====================

- The ECO column is not signed off: its whole run is OPEN and its release
  run FAIL on the two items of release 1.0's column, limits of the sign-off
  command that signoff/pending lists with a ``tool:`` reason; the column's
  own pin, seam and strap checks stand in for them.
- The skew of ``clk`` at SS misses its target on both designs (85.7 ps); the
  ECO keeps the tree, and signoff/pending gives the fix for the next layout
  change.
- The release runs of release 1.0's levels were not repeated; run 13 made
  them, and their whole runs here gave their recorded verdicts.
- The DRC seeds of run 17 were not repeated on this build. The ECO block's
  final DEF here equals run 17's byte for byte, and its GDS holds the same
  cells and shapes by KLayout's layout comparison (the files differ in
  1,080 bytes outside the shapes).
- ``make eco_output_arrival`` and ``make eco_drc_squares`` are not part of
  ``make signoff`` and were not run here (run 17).
