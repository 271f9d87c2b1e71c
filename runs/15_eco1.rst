..
   ==========================================================================
   15_eco1.rst : ECO 1, reset hazards fixed in release 1.0's layout
   ==========================================================================

==================================================================
Run 15: ECO 1, reset hazards fixed in release 1.0's layout
==================================================================

ECO 1 fixes review findings R4 and R5 in release 1.0's routed block
(specification, section 13). Release 1.0's RTL, constraints and stage
scripts are unchanged, and ``make`` still builds release 1.0 from them. The
ECO is built from a patched copy of the sources (``make eco_sources``), and
its layout from release 1.0's routed database (``make eco``). This run covers
the patch, its review and the layout. The whole sign-off from a clean
checkout is run 16.

1. Patch
========

eco/eco1_rtl.patch changes two files of the RTL:

- ``ahb_regs``: the ``clk`` side's request synchronizer of the configuration
  crossing stays in reset until the status crossing's hold-off ends, 15
  ``clk`` cycles after that side leaves reset. A request raised before a
  reset is dropped by the ``hclk`` side at its first edge after the fall,
  so the ``clk`` side never takes it (R4).
- ``ahb_response``: ``error_first`` also rises while the fabric reset is
  asserted in the data phase of a write, so such a write ends with the
  two-cycle ERROR instead of OKAY (R5).

eco/eco1_tb.patch adds the testbench runs ``test=rst_copy_pulse`` and
``test=write_fabric_reset``, makes the two reset probes judge release 1.1's
outcomes, adds the stopped-clock probe, and regenerates the probes'
summaries on the ECO RTL. A failed bench run now also exits with a nonzero
status. The existing checks that it changes are these:

- Fabric probe: a data-phase write that completes OKAY after the fall was
  dropped from the register model (release 1.0's outcome) and is now a
  fail; the check that flagged an ERROR to a transfer sampled before the
  fall exempts that write, which must now get one.
- Reset pulse probe: a stale copy, which was only printed, and a
  ``job_ready`` that rises before a fresh copy are now fails.
- Probe scripts: the summaries' first line names the script and the RTL.

No check of the block bench, the column bench or the unit benches held a
release 1.0 outcome, and none was changed. The command takes twelve bench
runs at most, so the ECO configuration runs ``test=stalls +seed=2`` as an
extra bench, which counts for coverage and mutants but not at a release.

2. Review and the second form of the patch
==========================================

The first form of the patch reset the request synchronizer and the
acknowledge high, so that the ``clk`` side waited for the request to read
low. It fixed R4, and its first layout passed the equivalence, frozen,
timing and electrical checks. The review of the patch (design review,
section 4) then showed finding E1: with ``clk`` stopped across a reset, the
``clk`` side took the fresh copy for a stale one and never took it, at
power-on with ``clk`` 30 ns late in 11 of 20 start states. The second form
above replaced it before any sign-off of the whole layout. The stopped-clock
probe shows the difference:

=========================  =============================
RTL                        Stopped-clock probe, passing
=========================  =============================
Release 1.0                38 of 38
First form of the patch    18 of 38
Second form (ECO 1)        38 of 38
=========================  =============================

The review's own benches, run on the second form, found no fault: 6,336
``rst_n`` pulses at four ``hclk`` phases with no stale take and the first
copy at most 24.99 ns after the rise, 12,000 random resets against writes
with no stale or double take, 2,196 cut data phases, and every first access
after a reset as specified. Findings E2 to E4 are listed in the design
review with their cover.

3. Tests on the ECO RTL
=======================

The results below were run on the second form.

======================================  =====================  ====================
Test                                    Frozen RTL             ECO RTL
======================================  =====================  ====================
``test=rst_copy_pulse``                 BENCH FAIL, 3 errors   BENCH PASS
``test=write_fabric_reset``             BENCH FAIL, 1 error    BENCH PASS
Reset pulse probe                       604 of 84,000 fail     0 of 84,000 fail
Fabric reset probe                      13,000 of 162,500      0 of 162,500 fail
Stopped-clock probe                     0 of 38 fail           0 of 38 fail
======================================  =====================  ====================

``make eco_counterexamples`` repeats the first two rows in the simulator;
given a run that passes on both RTLs it fails. On the frozen RTL the R4 run
reports ``job_ready rose 2 hclk edges after the short rst_n pulse, before a
fresh copy can arrive`` and a job without the last written ``CAND_MASK``;
the R5 run reports ``write to CAND_MASK cut by hresetn in its data phase:
response 0, expected ERROR``. The probes' summaries in the patch were
written by their scripts on the ECO RTL. Coverage and mutants on the ECO
RTL, at release 1.0's bars, are in run 16.

4. Layout
=========

``make eco`` synthesized the patched copy with release 1.0's synthesis
script, traced the cones of the five changed endpoints, and laid them into
release 1.0's routed database. The stage's report
(build/tumut_cmd_eco1/reports/eco.txt) gives the edits below.

===============================  ======  ====================================
Edit                             Count   Cells
===============================  ======  ====================================
Cells added                      17      6 INVx1, 2 NAND2x1, 2 AND2x2,
                                         2 OR2x2, BUFx2, AO221x1, AO21x1,
                                         OR3x1, NOR2x1
Cells removed                    6       ``_084250_``, ``_084251_``,
                                         ``_084252_``, ``_109132_``,
                                         ``_109134_``, ``rebuffer961``
Fill removed under new cells     24      of 2,196 taken out around them
New fill in the gaps left        28
Nets routed again by the stage   31
===============================  ======  ====================================

The detailed placer moved three new cells more than 12 rows from their start
to find room, the farthest by 9.7 um, and the router ended with no
violation. No cell of release 1.0 moved. The
frozen check's own figures are in run 16.

The flow's timer on the two layouts gives the slacks below at the changed
endpoints, in ps (setup at SS, hold at FF), and the same worst slacks of
the whole block (+25.3 ps setup, +12.1 ps hold) before and after.

===================================================  ===========  ==========  ==========  ==========
Endpoint                                             Setup 1.0    Setup 1.1   Hold 1.0    Hold 1.1
===================================================  ===========  ==========  ==========  ==========
``u_config_request_sync.first_stage`` D              852.6        857.9       49.9        44.5
``u_config_request_sync.second_stage`` D             533.3        651.5       24.7        25.2
``u_response.error_second`` D                        2,153.4      1,982.6     77.6        123.0
``ahb_rsp_hreadyout``                                874.7        793.5       110.2       113.9
``ahb_rsp_hresp``                                    850.6        737.3       55.4        78.2
===================================================  ===========  ==========  ==========  ==========

The ERROR to a cut write follows ``hresetn`` through the fabric reset
synchronizer's asynchronous clear. ``make eco_reset_path`` times that arc,
which the sign-off timing leaves untimed: 473.6 ps at SS and 259.7 ps at FF
to ``ahb_rsp_hreadyout``, 551.7 and 294.1 ps to ``ahb_rsp_hresp``. Release
1.0's layout has no such path.

5. Clock tree
=============

The ECO keeps release 1.0's clock trees, so the clock check's miss stays:
``clk`` spans 85.7 ps at SS with the memory clock pins counted, from
238.5 ps at a cost unit register to 324.2 ps at ``u_orig_ram_0``'s clock
pin. Each memory clock pin hangs on its own BUFx4 beside the memory, on a
leaf that arrives at about 220 ps. Built as BUFx12f, those eight buffers
gave 58.2 ps at SS in a timer session with the wires unchanged, 52.3 ps at
TT and 50.4 ps at FF, with at least 174 ps of setup and 36 ps of hold left
on the memories' paths. That is the fix for the next layout change.

6. Not run or not met
=====================

- The clock skew of ``clk`` at SS (85.7 ps) misses its target, as in
  release 1.0, and stands in signoff/pending.
- The fall of ``hresetn`` just before the edge that ends a write's data
  phase was judged only in simulation without delays (finding E4), and is
  outside the specification.
- The stopped-clock probe, the review's benches and the reset probes are
  not in CI. Timed and gate-level simulation of the reset cases were not
  run, other than the sign-off command's runs of the bench on the netlists.
- The layout tool's own netlist update was tried once on release 1.0's
  database and not kept (tools/README.rst).
