..
   ==========================================================================
   13_release.rst : release 1.0 from a clean checkout
   ==========================================================================

==========================================================
Run 13: release 1.0 from a clean checkout
==========================================================

Release 1.0 was built from a fresh clone of commit ``015a918``, the release
candidate, which names the release (the repository holds no tag for it).
Three steps were run in it at eight threads:
``make signoff SIGNOFF_ARGS=--record``, ``make handoff``, and then the
sign-off command with ``--release`` on each level, each with its own output
folder (the block's at four threads and the column's at six, beside other
runs).

1. Verdicts
===========

The verdict of every step is listed below with its time.

=====================================  ===========================  ==========
Step                                   Verdict                      Time
=====================================  ===========================  ==========
Block layout, GDS and timing views     PASS                         549 s
Column netlist, layout and GDS         PASS                         25 s
Sign-off, block (recorded)             SIGNOFF PASS, 28 passed      2,581 s
Sign-off, column (recorded)            SIGNOFF OPEN, 27 passed      3,814 s
Clock trees, cells, views, flat        PASS                         469 s
timing, scan shift
Feedthrough report                     PASS                         1 s
Four-state check after reset           PASS                         1 s
make handoff                           PASS, 14 views               48 s
Release, block                         SIGNOFF PASS, 29 passed      4,494 s
Release, column                        SIGNOFF FAIL, 28 passed      4,673 s
=====================================  ===========================  ==========

The block passed both runs. Its release run held the recorded figures within
2% (the record check, which a recorded run does not judge), and the outline
goal of 228.096 um by 142.560 um passed, as did the lock check against the
locked limits:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4280 s
    PASS  mutants      2 of 2 items passed, 4481 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tumut_cmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The column's recorded run ended OPEN on its two listed items alone, with
the same counts as run 10, and its outline goal passed:

::

    OPEN  electrical   12 of 13 items passed, 26 s
    OPEN  drc          3 of 4 items passed, 3810 s
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... [open: tool: ...]
            fail port_buffers: 1226 ports meet logic with no buffer or pad
            between ... [open: tool: ...]
    PASS  goals        ... die_area_um2 130069.46 um2
    SIGNOFF OPEN tumut_column (not signed off): 27 passed; open: drc, electrical

At a release an open item fails, so the column's release run ended FAIL, on
its two listed items alone. Every other check passed, among them the lock,
the record, the outline goal and the levels check, which found the block's
report PASS:

::

    FAIL  electrical   12 of 13 items passed, 62 s
            fail port_buffers: 1226 ports meet logic with no buffer or pad
            between ... [open: tool: ...]
    FAIL  drc          3 of 4 items passed, 4665 s
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL tumut_column (not signed off): 28 passed; failed: drc, electrical

Both counts equal those of run 10. All 23,087 M4.W.3 markers lie inside
memory outlines (scripts/drc_coverage.py, run 12), and none lies at a seam,
on a column pin or on a strap. The project's own checks that stand in for the
two items ran in ``make signoff`` and passed: the column layout's seam and
strap checks, its pin check (all 1,242 pins are block pins run on by 4 nm),
and the bump feed points. So release 1.0 signs off the block and hands over
the column as not signed off, on these two items.

2. Reproduction
===============

The synthesized netlists of both levels, the block's final DEF, netlist,
abstract, parasitics, three timing views and arrival files, and the
column's DEF came out byte for byte equal to those of the working tree that
the DRC seeds of run 12 judged. The two GDS files differ only in their time
stamps (1,080 and 1,088 bytes, the same sizes). The recorded runs left
runs/signoff.csv unchanged, so every recorded figure of both levels equals
that of runs 08 and 10. Every figure of the README was compared with this
run and none differs. The hand-off manifest lists the 14 views with their
sizes and SHA-256 sums. Only the two GDS entries differ from a build in the
working tree, by those time stamps.

3. Where the margin lies
========================

The block's setup margin lies at its request feedthroughs, not in its logic.
The 23 worst setup endpoints at SS are ``ahb_in_*`` to ``ahb_out_*`` arcs.
Each is a chain of four cells across the block's height, held to a 250 ps
bound from which the 75 ps ``hclk`` setup uncertainty is taken, and counted
from the latest register arrival of the input's reference. The worst logic
paths follow 19 ps later. The five worst setup paths of the functional mode
at SS are listed below, with a bus given once. The shift mode has the same
worst path and no endpoint worse than in the functional mode.

=====  ==============================  ==============================  =======  ===================================  ================================================
No.    Startpoint                      Endpoint                        Slack    Units crossed                        What limits it
=====  ==============================  ==============================  =======  ===================================  ================================================
1      ``ahb_in_hwdata[10]``           ``ahb_out_hwdata[10]``          +25.4    top level only (feedthrough)         164.7 ps left for a 139.3 ps arc, whose input
                                                                                                                     buffer alone takes 54.6 ps into 14.8 fF; 13 of
                                                                                                                     the 32 bits lie below the first logic path
2      ``ahb_in_hwrite``               ``ahb_out_hwrite``              +28.9    top level only (feedthrough)         the same window for a 135.8 ps arc
3      ``ahb_in_haddr[5]``             ``ahb_out_haddr[5]``            +29.7    top level only (feedthrough)         the same window for a 134.9 ps arc; 9 of the
                                                                                                                     12 bits lie below the first logic path
4      ``u_cost...coefficient[3][1]``  ``u_cost...group_sum[3][16]``   +44.7    ``cost_unit``, one ``satd_stream``   the sign bit complements all 15 magnitude bits
       ``[15]``                                                                                                      (190 ps in two cells at fanout 16 and 13) ahead
                                                                                                                     of a carry chain of 13 adder and majority cells
5      ``u_predictor.s1_multiplier``   ``u_predictor.s2_picker[15]``   +45.9    ``intra_predictor``, stage 1 to 2    a 27-cell multiply, add and clamp chain with
       ``[19]``                                                                                                      no dominant cell, and a capture clock 7.6 ps
                                                                                                                     early
=====  ==============================  ==============================  =======  ===================================  ================================================

Other classes keep more room: clock gate enables +244.8 ps, memory inputs
+215.1 ps, memory read data +536.2 ps (at the typical view with the 10%
derate, an estimate) and ``job_ready`` +162.7 ps.

Hold at FF has a flat floor near +12 ps, set by scan hops, in which a
flop's QN pin drives the next flop's SI pin with no cell between. The 18
worst hold endpoints are all such hops, and the first ordinary data pin is at
+13.0 ps. 556 endpoints lie within 15 ps. The five worst are listed below.
Both modes give the same five.

=====  ========================================  ========================================  =======  =====================================  ==============================================
No.    Startpoint                                Endpoint (SI pin)                         Slack    Units crossed                          What limits it
=====  ========================================  ========================================  =======  =====================================  ==============================================
1      ``g_lane[2]...s4_filter_base[10]``        ``u_predictor.s2_lane[51]``               +11.6    ``prediction_lane`` to                 launch through the lane clock gate 13.5 ps
                                                                                                    ``intra_predictor``                    before an ungated capture leaf
2      ``g_lane[3]...s4_filter_base[21]``        ``g_model[0]...s3_luma[4]``               +11.7    ``prediction_lane`` to                 two gated branches 8.2 ps apart, and a
                                                                                                    ``linear_model_lane``                  30.6 ps clock-to-output into 1.7 fF
3      ``g_lane[1]...s4_filter_base[35]``        ``u_predictor.pred_cr[4]``                +11.9    ``prediction_lane`` to                 capture clock 12.2 ps after the gated launch
                                                                                                    ``intra_predictor``
4      ``u_cost.s2_plane[3][3][5]``              ``u_cost.s2_plane[3][1][4]``              +12.0    ``cost_unit``                          two ungated leaves 19.8 ps apart, 10.8 ps of
                                                                                                                                           it returned by pessimism removal
5      ``g_left[59].word[16]``                   ``g_top[13].word[30]``                    +12.1    ``reference_file``                     two different clock gates, 5.7 ps of skew
                                                                                                                                           after pessimism removal
=====  ========================================  ========================================  =======  =====================================  ==============================================

In the column the worst feedthrough arc through one block is listed below
for each corner, from the feedthrough report. The arcs rest on the block's
timing views and are estimates. ``u_block_3`` is the slowest copy because it
drives the column port's 4 fF load, where the inner copies drive the next
block's pin. The column takes the 75 ps uncertainty once for the four arcs,
so its whole request path keeps +387.4 ps at SS while each block alone keeps
+25.4 ps.

======  =============  ==========================  ==========  ===================  ===============
Corner  Block          Bit                         Arc (ps)    Arrival at block 3   Limit
======  =============  ==========================  ==========  ===================  ===============
SS      ``u_block_3``  ``hwdata[10]``              137.0       1,649.1 ps           250 ps, 2.0 ns
TT      ``u_block_3``  ``hwdata[29]``              97.5        1,534.7 ps           250 ps, 2.0 ns
FF      ``u_block_3``  ``hwdata[29]``              76.7        1,473.9 ps           250 ps, 2.0 ns
======  =============  ==========================  ==========  ===================  ===============

At every corner the arc is the block's own chain of an input buffer, two
inverters and an output buffer, so cell speed alone sets it. The figures of
the tables come from the sign-off command's timing reports of the block and
the column and from the feedthrough report. The split of wire and cell delay
and the ``haddr[5]`` arc come from a timer session on the command's
exported netlist and parasitics, whose slacks agreed with the command's
within 0.6 ps.

4. Not run or not judged
========================

The sign-off DRC of both levels judged its default sample of windows (69 of
345 on the block, 267 of 1,334 on the column). The further seeds of run 12
widen that. Timing of paths through the memories rests on their
typical-only views and is an estimate, as are the power and the drops.
