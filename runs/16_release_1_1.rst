..
   ==========================================================================
   16_release_1_1.rst : release 1.1 from a clean checkout
   ==========================================================================

==========================================================
Run 16: release 1.1 from a clean checkout
==========================================================

Release 1.1 was built in a fresh clone of commit ``3739ebd`` beside the
project's other checkouts, with ``make signoff SIGNOFF_ARGS=--record`` at
eight threads for the layouts and seven for each of the two sign-off runs
that go side by side. Before the columns' sign-off runs began, the clone was
moved on to commit ``5e07281``, whose only changes since ``3739ebd`` are
the ECO column's two rows in signoff/pending and the README's text; the
layouts and the blocks' runs were made at ``3739ebd``. ``make handoff`` and
the sign-off command's ``--release`` on both ECO levels followed, each with
its own output folder (the release runs at four threads, beside the others).

An earlier start of the same procedure, at commit ``4170b21``, was stopped
when the ECO block's crossings check failed on the request synchronizer,
whose two stages the hold-off count now gates. The ECO configuration then
named that count under ``gated_by`` (commit ``3739ebd``). Every layout stage
of the clean build was found up to date by its content stamps when the
procedure started again, so the layouts are those of the first start.

1. Verdicts
===========

The verdict of every step is listed below with its time.

==========================================  ==============================  ============
Step                                        Verdict                         Time
==========================================  ==============================  ============
Layouts of the four levels                  PASS, every stage up to date    48 s
Sign-off, tumut_cmd (recorded)              SIGNOFF PASS, 28 passed         4,367 s, pair
Sign-off, tumut_cmd_eco1 (recorded)         SIGNOFF PASS, 29 passed         4,367 s, pair
Sign-off, tumut_column (recorded)           SIGNOFF OPEN, 27 passed         5,638 s, pair
Sign-off, tumut_column_eco1 (recorded)      SIGNOFF FAIL, 26 passed         5,638 s, pair
Own checks of release 1.0                   FAIL, clock skew at SS alone    144 s
Own checks of the ECO                       FAIL, clock skew at SS alone    131 s
make handoff                                PASS, 14 views                  40 s
Release, tumut_cmd_eco1                     SIGNOFF PASS, 30 passed         3,990 s
Release, tumut_column_eco1                  stopped, see below              about 5,000 s
==========================================  ==============================  ============

A time marked pair is that of the two runs that went side by side.

The release run of the ECO column was stopped unfinished, with its drc
check still running, to land this record within the session. Of its
checks, 25 had passed, the frozen check had stopped as in the whole run, and
the electrical check had failed on its listed item, which a release run
does not accept as open. A release run of the column could not pass while
items are open, as release 1.0's column's did not (run 13).

2. The ECO block
================

The ECO block passed its whole run. Its frozen check held ports, pins, pin
order, outline, placement and the clock trees against release 1.0's DEF,
with the six removed gates of the old cones as its only exceptions, and its
goals held the plan's bounds:

::

    PASS  frozen       7 of 7 items passed, 808 s
            note: placement: frozen.except allows 6 changes
    PASS  goals        6 of 6 items passed, 0 s
    figures: cells_added=17 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=40
    SIGNOFF PASS tumut_cmd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its main figures against release 1.0's block, from the same clean build,
are listed below.

====================================  ================  ================
Figure                                Release 1.0       Release 1.1
====================================  ================  ================
Setup slack, SS                       +25.4 ps          +25.4 ps
Hold slack, FF                        +11.6 ps          +11.4 ps
Power on the workload                 65.69 mW          65.69 mW
Static IR drop                        0.338%            0.338%
16 x 16 job, sustained                707 cycles        707 cycles
Cells added, removed, moved           n/a               17, 6, 0
Nets rerouted                         n/a               40 (goal 100)
Cells placed, with fill               89,136            89,147
Synthesized cells                     69,030            69,271
Lines and branches covered            99.8%, 99.4%      99.8%, 99.4%
Mutants caught, all and control       93.3%, 90.0%      90.0%, 90.0%
DRC markers in the sampled windows    0                 0
====================================  ================  ================

The worst setup path of both is the feedthrough ``ahb_in_hwdata[10]`` to
``ahb_out_hwdata[10]``, and the worst hold paths lie in the compute logic, so
the ECO moved neither. The synthesized count is that of the patched RTL's own
synthesis, which the equivalence check compares the ECO netlist with.

The ECO's mutants leave survivors 11, 13, 18, 90 and 110. Survivor 13 (a
constant bit inverted in ``window_shifter``) is caught by ``test=stalls
+seed=2``, which the ECO configuration runs as an extra bench because the
command takes twelve bench runs at most; an extra bench does not count at a
release, so the ECO's share of all mutants is 90.0% where release 1.0's is
93.3%. Both stand above the bar of 85%.

3. The columns
==============

Release 1.0's column repeated its record: SIGNOFF OPEN on its two listed
items alone, with the counts of its rows (1,226 ports, 23,087 markers),
setup +145.5 ps and hold +21.4 ps through the block's views.

The ECO column's run ended SIGNOFF FAIL. Its electrical and drc checks
failed on the same two items as release 1.0's column, with the same counts
from its own run, and those were open under its own rows:

::

    OPEN  electrical   12 of 13 items passed, 44 s
    OPEN  drc          3 of 4 items passed, 5633 s
    ERROR frozen       0 of 1 items passed, 1 s
            error run: frozen.start is the final layout itself
    ERROR goals        2 of 5 items passed, 0 s
            error cells_moved: this run measured no figure cells_moved; ...
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL tumut_column_eco1 (not signed off): 26 passed; failed: frozen, goals; open: drc, electrical

The frozen check stopped because the ECO column's DEF equals release 1.0's
column DEF byte for byte: the frozen column script laid the same netlist
against the same block abstract. Its goals then had no figures. A start in
the layout database instead cannot be read by the command's timer (schema
revision 0.139 against 0.129, tried after this run). ``make
eco_column_frozen``, which compares the two DEFs and fails where they
differ, stands in, and signoff/pending now lists the check and its three
goals with a ``tool:`` reason. With those rows, a run of the frozen and
goals checks alone ended OPEN on them; a whole run of the column with the
rows in place was not made. scripts/drc_coverage.py finds all 23,087
markers of rule M4.W.3 inside memory outlines.

The ECO column's worst setup path is ``job_ready`` through the ECO block's
view, +95.0 ps, where release 1.0's column times the same output at
+145.5 ps. Release 1.0's column takes the falling arc of the view
(0.662 ns to the pin) and the ECO column the rising arc (0.712 ns), and the
two views' tables for those arcs agree within 0.1 ps. Why the worst edge
changed was not traced. Hold (+21.4 ps), power (262.76 mW) and the drop
(0.976%) are release 1.0's.

4. Own checks
=============

The project's own checks ran on both designs. Each passed but the clock
tree check, which failed on the one figure that signoff/pending lists for
both releases, the skew of ``clk`` at SS (85.7 ps with the memory clock
pins counted). The other figures of the ECO design:

==========================================  ==============================================
Check                                       ECO design (release 1.0's where it differs)
==========================================  ==============================================
Clock insertion, every sink, SS             ``clk`` 324.2 ps, ``hclk`` 136.9 ps
Clock skew, every sink, TT and FF           69.1 ps and 60.0 ps
SLVT share, utilization                     0%, 54.5% at the floorplan, 60.4% final
Liberty views against the extracted block   1.0 ps worst at SS (0.9 ps), limit 10 ps
Flat timing of the column, SS and FF        setup +33.8 ps, hold +12.1 ps
Scan shift, four and two states             all eight chains, 15,641 flops
Floorplan and scan targets                  9 of 9
Four-state check after reset                PASS
Feedthrough report                          PASS, 137 ps worst at SS
New runs against frozen and ECO RTL         fail on the frozen RTL, pass on the ECO RTL
``hresetn`` to ``ahb_rsp_hreadyout``        473.6 ps at SS, 259.7 ps at FF (clear arcs)
Column DEF against release 1.0's            equal (run by hand after the procedure)
==========================================  ==============================================

The summary of ``make signoff``:

::

    PASS  sign-off tumut_cmd and tumut_cmd_eco1  4367 s
    FAIL  sign-off tumut_column and tumut_column_eco1  5638 s
    FAIL  clock trees, cells, views, flat timing, scan shift  144 s
    PASS  ECO runs against the frozen and the ECO RTL  3 s
    PASS  ECO floorplan and scan chains  15 s
    FAIL  ECO clock trees, cells, views, flat timing, scan shift  131 s
    PASS  ECO reset to response path  9 s

5. Not run or not met
=====================

- The ECO column is not signed off: its recorded run ended FAIL on the
  frozen check and its goals, which the command could not run on a start
  equal to the final layout, and OPEN on the two items of release 1.0's
  column. Its rows were added after the run, and no whole run was made with
  them.
- The skew of ``clk`` at SS misses its target on both designs (85.7 ps); the
  ECO keeps the tree (run 15 gives the fix for the next layout change).
- The ECO's mutants leave survivor 13 beside release 1.0's four, caught only
  by the stall run that the twelve-run limit made an extra bench.
- The sign-off DRC judged the default sample of windows of each level; no
  further seeds were run on the ECO's GDS.
- The ECO column's worst setup edge through the block's view changed from
  falling to rising, which was not traced.
- The release run of release 1.0's levels was not repeated; their recorded
  whole runs above gave their recorded verdicts and figures.

6. Corrections after the run
============================

Two statements above were found wrong after this run; run 17 gives the
evidence. They are left as written, and corrected here.

- Survivor 13 of the ECO's mutants is not caught by ``test=stalls
  +seed=2``: the command's last run of that mutant was that very run, and it
  passed. The mutant is the change that release 1.0's run proved equivalent
  as its mutant 12; in this run the proof of it stopped at its time limit.
- The timing views of the two releases do not agree on ``job_ready``: the
  ECO block's view gives the arcs from ``clk`` to ``job_ready`` 46 to 49 ps
  more than release 1.0's, because a cell of the ECO's cones loads the
  compute reset synchronizer's output (run 17, section 3). The comparison
  above read another arc of the same pin.
