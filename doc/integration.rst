..
   ==========================================================================
   integration.rst : placing the block and its column in the chip
   ==========================================================================

=========================
Tumut-CMD integration
=========================

Tumut-CMD (``tumut_cmd``) chooses the chroma intra mode of one H.266 coding
block. It is an ASAP7 hard macro of 228.096 um by 142.560 um, with its
compute logic and eight SRAM macros on ``clk`` at 1.0 GHz and an AHB-Lite
register slave on ``hclk`` at 400 MHz. The chip holds eight copies, placed
four to a column (``tumut_column``) between the reconstruction buffers to the
west and the rate-distortion stage to the east. Jobs enter at the west edge,
results leave at the east edge, and the AHB-Lite request passes through every
block from south to north. The block is signed off (run 08, reproduced in
runs 09, 11 and 13, the release 1.0 run). The column is not, and its two
open items are given in section 9.1. Release 1.1 is the same layout with a
functional ECO that fixes two reset hazards (section 10), and keeps the
pins, outline and column of release 1.0.

1. Placement
============

1.1 Block
---------

The macro is placed as delivered, unrotated and unmirrored (orientation N).
Its abstract obstructs M1 to M9 over the whole outline, so chip wires reach
the block only at its edge pins and none crosses it. Signal pins lie on M4 at
the west and east edges and on M5 at the south and north edges. The M9
straps are the supply pins (section 6.1).

The eight memories are the kit's fakeram macros: two ``fakeram_256x128``,
two ``fakeram_256x64`` and four ``fakeram7_128x64``. The kit has no layout
for them, so the block's GDS carries their LEF shapes.

1.2 Column
----------

Four copies are stacked north to south by abutment at the 142.560 um pitch
of the outline, with no standard cell of the column's own. The column is
228.096 um by 570.240 um (130,069 um2, run 10). The instances, from south
to north, and the select bit that each answers are listed below.

=============  ===================  ================================  ===================
Instance       Origin (um)          Select bit at the south edge      Response ports
=============  ===================  ================================  ===================
``u_block_0``  (0, 0)               ``ahb_in_sel[0]``                 ``ahb_rsp_*_0``
``u_block_1``  (0, 142.560)         ``ahb_in_sel[1]``                 ``ahb_rsp_*_1``
``u_block_2``  (0, 285.120)         ``ahb_in_sel[2]``                 ``ahb_rsp_*_2``
``u_block_3``  (0, 427.680)         ``ahb_in_sel[3]``                 ``ahb_rsp_*_3``
=============  ===================  ================================  ===================

At each of the three seams the 55 request pins ``ahb_out_*`` of block k meet
the ``ahb_in_*`` pins of block k + 1 at the same x on M5. The column draws a
0.4 um M5 wire across each of the 165 seam nets. The M9 straps of every block
lie at the same x and continue across the seams (section 6.1).

Each block passes the select on rotated by one place, ``ahb_out_sel =
{ahb_in_sel[0], ahb_in_sel[3:1]}``. Bit i of ``ahb_out_sel`` is therefore
bit i + 1 of ``ahb_in_sel`` for i = 0 to 2, and bit 3 is bit 0. Bit k of the
select that enters the column at the south edge reaches ``ahb_in_sel[0]`` of
``u_block_k`` after k rotations, and ``ahb_in_sel[0]`` is the block's HSEL.
After the fourth rotation the select leaves the column at the north edge in
its original order.

The request enters only at ``u_block_0`` (``ahb_in_*``) and leaves only at
``u_block_3`` (``ahb_out_*``). Every other port of a copy is a column port of
the same name with the copy's number appended (``clk_2``, ``job_data_2``).
Each block answers on its own response ports, and the fabric returns the
response of the block that owns the data phase, with its ``hreadyout`` as the
bus HREADY on ``ahb_in_hready``. Outside its own data phases a block holds
``hreadyout`` high, ``hresp`` OKAY and ``hrdata`` 0, which the column
testbench checks. A column port's pin is its block pin at the column's edge,
run on 4 nm inward along the track (specification, section 10.5 Column).

2. Pins
=======

The pins of one block are listed below by edge, from the PINS section of the
final DEF of the signed-off layout (run 08). Positions are pin centres in um
from the block's origin, along x at the south and north edges and along y at
the west and east edges. The function of each port is given in the interface
(Tumut-CMD interface, section 1 Ports).

=====  =======================  =====  =====  ======================
Edge   Pins                     Count  Layer  Position (um)
=====  =======================  =====  =====  ======================
South  ``ahb_in_haddr``         12     M5     5.004 to 7.644
South  ``ahb_in_htrans``        2      M5     7.884 to 8.124
South  ``ahb_in_hwrite``        1      M5     8.364
South  ``ahb_in_hsize``         3      M5     8.604 to 9.084
South  ``ahb_in_hwdata``        32     M5     9.324 to 16.764
South  ``ahb_in_hready``        1      M5     17.004
South  ``ahb_in_sel``           4      M5     17.244 to 17.964
North  ``ahb_out_haddr``        12     M5     5.004 to 7.644
North  ``ahb_out_htrans``       2      M5     7.884 to 8.124
North  ``ahb_out_hwrite``       1      M5     8.364
North  ``ahb_out_hsize``        3      M5     8.604 to 9.084
North  ``ahb_out_hwdata``       32     M5     9.324 to 16.764
North  ``ahb_out_hready``       1      M5     17.004
North  ``ahb_out_sel``          4      M5     17.244 to 17.964
West   ``hresetn``              1      M4     6.060
West   ``ahb_rsp_hresp``        1      M4     6.204
West   ``ahb_rsp_hreadyout``    1      M4     6.348
West   ``ahb_rsp_hrdata``       32     M4     6.492 to 10.956
West   ``hclk``                 1      M4     12.012
West   ``scan_in``              8      M4     13.116 to 23.052
West   ``scan_out``             8      M4     22.044 to 23.484
West   ``test_mode``            1      M4     23.628
West   ``scan_en``              1      M4     23.772
West   ``rst_n``                1      M4     23.916
West   ``clk``                  1      M4     71.292
West   ``job_valid``            1      M4     93.324
West   ``job_ready``            1      M4     93.468
West   ``job_data``             128    M4     93.612 to 111.900
East   ``res_data``             96     M4     76.476 to 95.916
East   ``res_valid``            1      M4     78.924
=====  =======================  =====  =====  ======================

The request pins are 0.024 um wide and 0.3 um long, five M5 tracks (0.24 um)
apart in the bit order of each bus, and each ``ahb_out_*`` pin lies at the
x of its ``ahb_in_*`` pin. The M4 pins of the west and east edges are
0.024 um wide and at least 0.144 um apart. The bits of those buses are not in
index order, and ``scan_in`` and ``scan_out`` interleave, so each bit's
position must be taken from the LEF. In the column every pin of copy k lies
k times 142.560 um further north.

3. Clocks
=========

3.1 Trees
---------

Each clock has a buffered tree inside the block (specification, section 11
Clock trees). The project's clock check (``make clock_tree``, with
scripts/clock_tree.tcl) reads the arrival at every sink of each clock from
the extracted parasitics, with the derates taken off, one corner a session,
against 350 ps of insertion delay and 80 ps of skew. The sinks are the
register clock pins and, on ``clk``, the clock pins of the eight memories.
The check fails where a sink on the layout's clock nets has no arrival. Its
figures on the release 1.0 layout (a clean build of commit ``4c722c4``,
equal to that of run 13) are listed below, with the memory clock pins
counted.

==========  ======  ================  ========  ==============================
Clock       Corner  Insertion delay   Skew      Latest sink
==========  ======  ================  ========  ==============================
``clk``     SS      324.2 ps          85.7 ps   ``u_orig_ram_0.u_macro/clk``
``clk``     TT      243.5 ps          69.1 ps   ``u_orig_ram_0.u_macro/clk``
``clk``     FF      197.6 ps          60.0 ps   ``u_orig_ram_0.u_macro/clk``
``hclk``    SS      136.8 ps          5.3 ps    a configuration register
``hclk``    TT      102.7 ps          2.8 ps    a configuration register
``hclk``    FF      83.7 ps           2.7 ps    a configuration register
==========  ======  ================  ========  ==============================

In releases 1.0 and 1.1 the skew of ``clk`` at SS misses its target by
5.7 ps. It runs from a register of the cost unit at 238.5 ps to the clock
pin of the memory ``u_orig_ram_0`` at 324.2 ps. Each memory clock pin is
driven by a ``BUFx4_ASAP7_75t_L`` of its own, which is slow into the pin's
25 fF. The registers alone span 47.9 ps at SS, 36.2 ps at TT and 32.2 ps at
FF, the figures that runs 08, 11 and 13 gave without the memories. The miss
stands in signoff/pending for both releases. It lies inside the block, whose
sign-off timing includes the memory clock arrivals.

Release 1.2 (ECO 2, specification, section 14) builds the three memory clock
buffers on ``clknet_leaf_33_clk`` as ``BUFx12f_ASAP7_75t_L``. The registers
keep their arrivals, and the latest sink is now a memory clock pin about
15 ps after the latest register (run 19, repeated in run 20):

==========  ======  ================  ========  ==============================
Clock       Corner  Insertion delay   Skew      Latest sink
==========  ======  ================  ========  ==============================
``clk``     SS      301.9 ps          63.4 ps   ``u_orig_ram_1.u_macro/clk``
``clk``     TT      230.4 ps          55.9 ps   ``u_orig_ram_0.u_macro/clk``
``clk``     FF      191.0 ps          53.4 ps   ``u_orig_ram_0.u_macro/clk``
``hclk``    SS      136.8 ps          5.9 ps    a configuration register
``hclk``    TT      102.7 ps          3.2 ps    a configuration register
``hclk``    FF      83.7 ps           2.6 ps    a configuration register
==========  ======  ================  ========  ==============================

The arrivals of section 3.2 move by 0.03 ps or less in release 1.2.

The sign-off command gives a clock latency of 241 ps, a skew of 46 ps and a
clock slew of 26 ps (runs 08 and 13).

3.2 Arrival for the fabric's trees
----------------------------------

The port budgets of section 5 count from the mean arrival of each clock at
the block's registers, not from the clock pin. The fabric's trees are
balanced to this arrival, so that the fabric's registers on these interfaces
see each edge when the block's registers do. To the fabric's tree the block's
clock pin is therefore a sink with the insertion delay below. flow/views.tcl
writes the figures beside each timing view, with a ``BUFx4_ASAP7_75t_R``
driving the clock pin, into tumut_cmd_SS_arrival.tcl, tumut_cmd_TT_arrival.tcl
and tumut_cmd_FF_arrival.tcl. The figures (ps) are those of the signed-off
layout (run 08), unchanged in run 11.

=========  ========  ========  ========
Clock      SS        TT        FF
=========  ========  ========  ========
``clk``    242.545   179.319   144.396
``hclk``   132.440   99.615    81.132
=========  ========  ========  ========

The column's constraints take the four ``clk_k`` pins as one clock and the
four ``hclk_k`` pins as another, with these arrivals on a virtual clock for
each domain. Each fabric tree must therefore reach the four blocks of a
column balanced.

4. Resets
=========

4.1 Each reset alone
--------------------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both
are asynchronous and active low. Each is synchronized in its own domain and,
through a two-flop synchronizer, into the other (specification, section 9.2
Resets). What each reset does on its own is listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After it ends
   * - ``rst_n``
     - Every job inside the block is dropped, and its result never appears.
       ``job_ready`` and ``res_valid`` are low. The AHB-Lite slave works as
       usual. ``STATUS.cfg_pending`` reads 1 from the first rising ``hclk``
       edge after the fall and ``STATUS.compute_reset`` from the second
       (interface, section 3).
     - The configuration is sent again from the registers, and ``job_ready``
       rises once the copy has arrived. Beats are then accepted and dropped
       up to the next header. ``STATUS.compute_reset`` reads 0 from the
       fourth rising ``hclk`` edge after the rise.
   * - ``hresetn``
     - Every transfer addressed to the block ends with a two-cycle ERROR
       response. The registers return to their defaults. Jobs keep flowing
       with the configuration copy in effect.
     - The defaults are sent to the ``clk`` domain and apply from the next
       header accepted after they arrive.

4.2 First access after a reset
------------------------------

After ``rst_n`` rises, the job source waits for ``job_ready``. The copy needs
two ``hclk`` edges in the synchronizer of ``rst_n``, one ``hclk`` cycle for
the request and two ``clk`` edges on the way back, so ``job_ready`` stays low
at least up to the third ``hclk`` edge after the rise. The column testbench
checks this bound. In release 1.1 it also stays low after each of the first
20 rising ``clk`` edges after the rise (specification, section 9.2), which
the column testbench checks at ``clk`` periods of 1.0 and 2.0 ns. The first beat that the block keeps is a header, so every
job must be sent whole from its header.

After ``hresetn`` rises, a transfer whose address phase is sampled at or
before the second rising ``hclk`` edge ends in ERROR. Transfers sampled from
the third edge on complete normally (interface, section 4.2 Where requests
meet). ``STATUS.cfg_pending`` reads 1 until the copy of the defaults has
been acknowledged, at most 31 ns after the rise at the rated clocks
(interface, section 3), and a job whose header is accepted after it falls
uses them.

The column testbench brings the column up as follows. Every ``hresetn_k`` is
released in turn, ``STATUS`` of every block must then read 0x3 (each
``rst_n_k`` having been low for at least two rising ``hclk`` edges), and every
``rst_n_k`` is released in turn.

4.3 Reset pulses
----------------

Release 1.1 handles an ``rst_n`` pulse of any width from 50 ps, with or
without a ``clk`` edge inside it. A configuration copy that was in flight
when the pulse fell is never taken again, ``job_ready`` rises only once a
copy loaded after the pulse has arrived, and every later job uses the last
written configuration. The reset pulse probe (tests/reset_probe) found no
failure in 84,000 trials on the ECO design (run 15). A write whose data phase
is under way when ``hresetn`` falls ends with a two-cycle ERROR, so the
fabric sees that it did not take effect, and a read in that position
completes with OKAY and the value from before the reset. The fabric reset
probe found no failure in 162,500 trials, among them 13,000 such writes.

The ERROR of such a write follows ``hresetn`` through the asynchronous clear
of its synchronizer, with no clock. A timer session on the ECO layout, with
the clear arcs timed (``make eco_reset_path``), gave 473.6 ps at SS and
259.7 ps at FF from ``hresetn`` to ``ahb_rsp_hreadyout``, and 551.7 ps and
294.1 ps to ``ahb_rsp_hresp`` (run 15). An ``hresetn`` fall closer than that plus the
master's setup time to the rising ``hclk`` edge that ends the data phase is
outside the specification: the write may end either way, and ``hreadyout``
may change inside the master's setup window. A fabric that must know the
fate of every write should assert ``hresetn`` away from that edge, or hold
off writes to the block before it resets the block alone.

Release 1.0 needs each reset asserted across a rising edge of its own clock,
and ``rst_n`` also across a rising ``hclk`` edge at clocks other than the
rated ones (specification, section 9.2, last table). There, at the rated
clocks, an ``rst_n`` pulse of 0.45 ns or less that spans no ``clk`` edge lets
the old copy be taken again (review finding R4, 604 of 84,000 probe trials),
and a write whose data phase is under way when ``hresetn`` falls completes
with OKAY and is lost (finding R5, 13,000 of 162,500).

In test mode the reset synchronizers hold both domains out of reset, and the
shift mode holds both reset pins inactive (section 7).

4.4 Resetting one block alone
-----------------------------

``job_ready`` and ``res_valid`` fall with ``rst_n`` without a clock, through
the asynchronous clear of its synchronizer (interface, section 4.2), so that
no port takes a transfer while the logic behind it is in reset. The
constraints time ``rst_n`` only to the synchronizers (section 5.1), the
sign-off timing leaves the clear arcs untimed, and the timing views carry no
arc from ``rst_n``. A timer session with the clear arcs timed (``make
eco3_reset_output_path``, run 25) gives the delays below, in ps from the
``rst_n`` pin.

======================  ===========  ============  ===========  ============
Path                    SS longest   SS shortest   FF longest   FF shortest
======================  ===========  ============  ===========  ============
``rst_n`` to job_ready  612.9        514.6         328.8        277.6
``rst_n`` to res_valid  549.4        464.5         292.0        248.1
======================  ===========  ============  ===========  ============

An ``rst_n`` fall inside the sampling window of the job source or of the
rate-distortion stage changes ``job_ready`` or ``res_valid`` there, and a
result whose cycle the fall cuts short can then be taken by only part of the
receiver's registers. A chip that resets one block while its neighbours run
must keep such a fall out of those windows in one of two ways:

- Drive the block's ``rst_n`` from a register on the block's ``clk``, so that
  the paths above meet the neighbours' capture within the port budgets of
  section 5.1. The budgets leave 570 ps inside the block for ``job_ready``
  and 520 ps for ``res_valid``, counted from the mean ``clk`` arrival, after
  the 30 ps setup uncertainty. At FF the paths fit with room for the
  register's clock-to-output and the wire to the pin. At SS they do not, even
  for an ``rst_n`` that reaches the pin at the mean ``clk`` arrival, so this
  way is not available at the signed-off corner.
- Assert ``rst_n`` only while the source holds ``job_valid`` low and the
  receiver ignores ``res_valid``. This is the way that holds at every corner.

The shortest paths need no care: the receivers' hold is checked with 0 ps
outside the block, and ``job_ready`` and ``res_valid`` fall at least 248 ps
after ``rst_n`` does.

5. Timing
=========

5.1 Port budgets
----------------

The block is timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% on-chip variation and 10% on the memories (specification, section 12
Timing budgets). The budgets of the ports are listed below. Each is the time
allowed outside the block, counted from the mean register arrival of
section 3.2, except the feedthrough, which is the time allowed through each
block. Hold is checked with 0 ps outside the block. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF, unless the table gives a load.

==================================  =======  ==============================================
Ports                               Clock    Budget outside the block
==================================  =======  ==============================================
``job_valid``, ``job_data``         clk      400 ps
``job_ready``                       clk      400 ps, 450 ps in the shift mode
``res_valid``, ``res_data``         clk      450 ps, with a 10 fF load
``ahb_in_*``                        hclk     2.0 ns at the block, 1.25 ns at the column's
                                             south edge
``ahb_rsp_*``                       hclk     1.25 ns
``ahb_in_*`` to ``ahb_out_*``       hclk     250 ps through each block, with no register
``scan_in``, ``scan_out``           both     2.0 ns in the shift mode, 400 ps in and
                                             450 ps out in the functional mode
``rst_n``, ``hresetn``              none     1.0 ns to the synchronizers, no hold check,
                                             functional mode only
==================================  =======  ==============================================

Chains 0 to 6 of ``scan_in`` and ``scan_out`` are timed on ``clk`` and chain
7 on ``hclk``. The clocks are constrained as below.

==========  ==========  ==================  ===================  ==================
Clock       Period      Shift mode period   Setup uncertainty    Hold uncertainty
==========  ==========  ==================  ===================  ==================
``clk``     1.0 ns      10 ns               30 ps                10 ps
``hclk``    2.5 ns      10 ns               75 ps                10 ps
==========  ==========  ==================  ===================  ==================

The function holds for ``clk`` up to 1.0 GHz and ``hclk`` up to 400 MHz,
with an ``hclk`` period of 1 to 16 ``clk`` periods (specification, section
9.1).

5.2 Request through the column
------------------------------

The request enters the column 1.25 ns after the mean arrival of ``hclk`` and
passes three blocks before it reaches ``u_block_3``. At 250 ps a block this
is the 2.0 ns that every block allows, within the 2.5 ns cycle. The
feedthrough report (``make column_feedthrough``, with
scripts/feedthrough_report.tcl) times the column netlist through the block's
timing views at SS, TT and FF. Its recorded figures are listed below. They
rest on the timing views, an abstract of the block, and are estimates.

======  ===========================  ============================
Corner  Feedthrough, worst bit       Arrival at ``u_block_3``
======  ===========================  ============================
SS      137.0 ps (``hwdata[10]``)    1,649.1 ps
TT      97.5 ps (``hwdata[29]``)     1,534.7 ps
FF      76.7 ps (``hwdata[29]``)     1,473.9 ps
Limit   250 ps                       2,000 ps
======  ===========================  ============================

The figures are those of run 13, equal to runs 08 and 11. The slowest copy
is ``u_block_3``, which drives the column's 4 fF port load, where the other
copies drive the next block's pin. At every corner the arc is the block's
own chain of an input buffer, two inverters and an output buffer.

5.3 Slack
---------

The sign-off slacks of both levels are listed below. Run 13 repeated every
figure.

=====================================  =======================  ==========================
Figure                                 Block                    Column
=====================================  =======================  ==========================
Setup slack, SS                        +25.4 ps (run 08)        +145.5 ps (run 10)
Hold slack, worst corner               +11.6 ps (run 08)        +21.4 ps at FF (run 10)
Flat timing of the column, SS and FF                            setup +33.8 ps, hold
                                                                +12.1 ps (runs 08, 10)
Timing views against the block         0.9 ps worst (run 08)
=====================================  =======================  ==========================

Paths that touch a memory rest on its typical-only timing view, since the
fakeram Liberty has one corner, derated by 10%. Their slacks at SS and FF
are estimates. The column's slacks come through the block's timing views and
are estimates too. The flat timing links the block's netlist and parasitics
under each of the four instances instead.

6. Supplies
===========

6.1 Straps
----------

The supply pins of the block are its M9 straps, 1.6 um wide at an 8.0 um
pitch, each running the full height of the outline from y = 0 to
142.560 um. They are listed below from the DEF and the LEF of run 08.

=======  ======  ========================  ========  ========
Net      Straps  Centres, x (um)           Width     Pitch
=======  ======  ========================  ========  ========
``VDD``  28      6.54 to 222.54            1.6 um    8.0 um
``VSS``  29      2.54 to 226.54            1.6 um    8.0 um
=======  ======  ========================  ========  ========

The grid below the straps is given in section 10.4 (Power grid) of the
specification. M8 and M9 carry only power, and the block's signals route on
M2 to M7. In the column the 57 straps run from the south edge to the north
edge (570.240 um) as the column's supply pins, over the straps of the four
blocks.

6.2 Bumps
---------

The column's drop was computed with the supplies fed from the bump array
that signoff/tumut_column.toml lists and scripts/bump_sources.py derives
from the column's DEF. Each rail has bumps on a 50 um square grid. The bump
columns are 50 um apart, VDD and VSS alternate every 25 um along each column,
and the array is centred on the column. Each bump's 16 um pad feeds every M9
strap of its net whose centre line lies under it, which gives 120 feed
points on VDD and 110 on VSS. A chip bump array other than this one needs a
new drop check of the column.

6.3 Drop and power
------------------

The static drop is held to 2% on each rail, split into 0.5% for the block, fed
at its M9 pins, and 1.5% for the column, fed from the bumps (specification,
section 10.4 Power grid). The limits and the measured figures are listed
below.

=============================  =========================  ====================================
Figure                         Block                      Column
=============================  =========================  ====================================
Static drop, limit             0.5%                       1.5%
Static drop                    0.338% on VDD (run 08)     0.98%, 6.8 mV (run 10), 0.976%
                                                          (run 11)
Power                          65.7 mW (run 08)           262.8 mW (run 10)
=============================  =========================  ====================================

The power is that of the sustained workload of the testbench run
``test=workload``. The memories' power is only what their Liberty view and
the block's limits state (3.0 mW for ``fakeram_256x128``, 2.0 mW for
``fakeram_256x64`` and 1.5 mW for ``fakeram7_128x64``), so the power and both
drops are estimates.

7. Test
=======

Every flip-flop except the reset synchronizers is on one of eight scan chains
(specification, section 9.4 Test). The chains are listed below as
tests/scan/chains.py traces them from the final netlist of run 08. Together
they hold 15,641 flops.

=====  ========  =======  =========
Chain  Clock     Flops    Inverting
=====  ========  =======  =========
0      clk       2,192    no
1      clk       2,192    no
2      clk       2,192    no
3      clk       2,192    no
4      clk       2,192    no
5      clk       2,192    no
6      clk       2,191    yes
7      hclk      298      no
=====  ========  =======  =========

In functional operation ``scan_en`` and ``test_mode`` are held low. To shift,
both are held high with both reset pins inactive, and both clock ports run at
100 MHz. Chains 0 to 6 then shift on ``clk`` and chain 7 on ``hclk``.
``scan_en`` is the test enable of the clock gates and holds the memory enables
off. In test mode the reset synchronizers hold both domains out of reset.

The scan shift check (``make scan_shift``, part of ``make checks``) traces
each chain from ``scan_in[i]`` to ``scan_out[i]`` and fails on a break, a
fork, a loop or a scan flop on no chain. Its testbench then shifts a 96-bit
pattern into every chain at 100 MHz, and each bit must leave ``scan_out[i]``
exactly the chain's length later, inverted where the chain inverts. It runs
in the simulator in four states from an unknown start, and in Verilator in
two states from a random start. All eight chains passed in run 08 and again
in run 11. The shift check is the only scan test on record.

8. Views
========

``make handoff`` builds the files below into build/handoff/ from a clean
checkout. It writes manifest.txt with the size and SHA-256 of each file, and
fails when a file is missing or empty. The tool that runs each step is named
in tools/README.rst.

=============================  ================================================  ==================
File                           Content                                           Corners
=============================  ================================================  ==================
tumut_cmd.gds                  layout of the block, memories as LEF shapes       none
tumut_cmd.lef                  abstract: pins, M9 supply pins, M1 to M9          none
                               obstruction over the outline
tumut_cmd_SS.lib               timing view                                       SS
tumut_cmd_TT.lib               timing view                                       TT
tumut_cmd_FF.lib               timing view                                       FF
tumut_cmd.v                    final netlist                                     none
tumut_cmd.spef                 parasitics of the routed block                    one extraction,
                                                                                 typical rules
tumut_cmd_func.sdc             functional mode constraints                       SS
tumut_cmd_shift.sdc            shift mode constraints                            SS
tumut_cmd_SS_arrival.tcl       mean register arrival of each clock               SS
tumut_cmd_TT_arrival.tcl       mean register arrival of each clock               TT
tumut_cmd_FF_arrival.tcl       mean register arrival of each clock               FF
tumut_column.gds               layout of the column, with the block's GDS        none
tumut_column.v                 column netlist, written from its layout           none
manifest.txt                   size and SHA-256 of each file                     none
=============================  ================================================  ==================

The timing views and the arrival files are written one corner a session from
the routed block and its parasitics. Arcs of a view that pass through a
memory use the memory's typical timing view at every corner, so the SS and FF
views are estimates on those arcs. At every port the views agree with the
extracted block within 0.9 ps (run 08, the project's view check).

The SPEF holds one extraction, made with the kit's only rule set (OpenRCX
``rcx_patterns.rules``, typical), and every corner is timed with it. The two
constraint files are constraints/tumut_cmd.sdc of each mode, written at SS
with every computed value as a number. Figures in them that depend on the
clock arrival, such as the feedthrough bound, carry the SS arrival. The
arrival files give it at TT and FF.

The figures that are estimates are these: slacks of paths that touch a
memory, the column's slacks, the feedthrough and request arrival figures of
section 5.2, the power and both drops.

9. Known limits
===============

9.1 Open items of the column
----------------------------

The column's whole sign-off (run 10, repeated in runs 11 and 13) ended OPEN
on two items, and its release run (run 13) failed on the same two alone.
Both are limits of the sign-off command and stand in signoff/pending with a
``tool:`` reason. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 30

   * - Item
     - Count
     - Reason
     - Stand-in
   * - ``drc``, rule M4.W.3
     - 23,087 markers (runs 10, 13 and 14, and every later column to run
       27)
     - Every marker lies inside a memory outline, on the memories' LEF shapes
       that the block's GDS carries. The block's own run takes the memories
       as black boxes.
     - None lies at a seam, on a column pin or on a strap, in the default
       draw or in three further seeds (run 12). The column's own checks of
       pins, seams and straps pass.
   * - ``electrical``, ``port_buffers``
     - 1,226 ports (runs 10, 13 and 14, and every later column to run 27)
     - The command sees no cell inside the block's timing view, so each
       column port seems to meet logic with no buffer.
     - Each column port joins exactly one block pin, which the column pin
       check holds, and the block's runs 08 and 13 find every one of those
       pins buffered.

A DRC of the chip that reads the block's GDS will meet the same markers
inside the memory outlines.

9.2 Resets
----------

In releases 1.3 and 1.4, the layouts measured, ``rst_n`` reaches
``job_ready`` and ``res_valid`` at SS later than the port budgets allow for
a neighbour's capture in the same cycle (section 4.4).

In release 1.1 an ``hresetn`` fall just before the rising ``hclk`` edge that
ends a write's data phase is outside the specification (section 4.3). In
release 1.0 a reset pulse that breaks its pulse rule (specification, section
9.2, last table) is outside it (finding R4), and a write whose data phase is
under way when ``hresetn`` falls is lost although it completes with OKAY
(finding R5).

9.3 Surviving mutants
---------------------

The mutant checks leave four block mutants (11, 18, 90 and 110) and five
column mutants (21, 24, 93, 97 and 107) alive. Each was simulated in every
run of its testbench and matched the unchanged RTL at every ``clk`` and
``hclk`` edge, and no test sees them at the ports. The reasons are given in
the testbench document (Tumut-CMD testbench, section 6 Known misses). The
block catches 93% of all mutants and 90% of the control draw, and the column
93% and 85% (run 11).

Run 16's ECO block left survivor 13 as well: a constant bit inverted in
``window_shifter`` where an entry past the end of the main reference line
reads as zero. Release 1.0's run proved the same change equivalent (its
mutant 12) on the same predictor RTL, which the ECO does not change. In run
16 the command's proof of it stopped at its time limit, so it counted as a
survivor there, and no testbench run of either release catches it, the
extra stall run included. In run 17 the command proved it equivalent on the
ECO RTL, and the ECO block catches 93% of all mutants and 90% of the control
draw, as release 1.0's does.

The ECO column's draw numbers its mutants anew. Its survivors 20, 23, 93, 97
and 107 change the same logic as release 1.0's column survivors 21, 24, 93,
97 and 107, by the command's descriptions. Two more survived release 1.0's
five column runs on the ECO RTL in run 17: mutant 24, the first stage of
block 0's compute reset synchronizer stuck at 1, which release 1.0's
``reset_pulses`` run caught but whose early release the ECO's hold-off
hides, and mutant 25, ``hresp`` of block 3 stuck at 0. The ECO's column
runs ``ready_holdoff`` (at a ``clk`` period of 2.0 ns) and ``errors``
catch them, and the ECO column catches 93% of all mutants and 85% of the
control draw (run 18).

Release 1.3's block leaves survivors 11, 18, 90 and 110, as release 1.2's,
and 13 again: the ``window_shifter`` constant above, whose proof the command
did not finish in run 22. The block catches 90% of all mutants and 90% of
the control draw, and its column 93% and 85%, with survivors 20, 23, 93, 97
and 107 as release 1.2's column. No mutant was drawn in the memory clock
gates. A gate whose enable is stuck at 1 clocks its memory in every cycle:
no port changes, only the power, which the power goal bounds; one stuck at
0 never clocks it, so no job could read what it wrote. Both follow from
reasoning; neither was drawn or run as a mutant.

Release 1.4's block leaves survivors 11, 18, 90 and 110 and catches 93% of
all mutants and 90% of the control draw (run 25). Survivor 13 is caught
again. Its column leaves survivors 20, 23, 93, 97 and 107 and catches 93%
and 85%, as release 1.3's.

9.4 DRC coverage
----------------

The sign-off command's DRC judges a sample of windows of about 10 um, 69
of the block's 345 and 267 of the column's 1,334 in each run. With further
seeds, 313 of the block's windows (90.7%, run 14) and 745 of the column's
(55.8%, run 12) have been judged, with no marker on the block and none on
the column outside a memory outline. The rest of each die, mostly over the
memories, has not been judged.

On the ECO block, the cells, fill and wiring that the ECO changed lie in 23
of the 345 windows, all in the west columns of the die. The sign-off run
and five further seeds judged all 23, and 224 windows in all (64.9%), with
no marker (run 17, ``make eco_drc_squares``). The ECO block's other windows
hold release 1.0's layout.

On the ECO 2 block, the resized buffers, the fill around them and the four
rerouted clock nets lie in 37 windows, since ``clknet_leaf_33_clk`` runs
through the columns of memories. The sign-off run and thirteen further
seeds judged all 37, and 287 windows in all (83.2%), with no marker (run
19, ``make eco2_drc_squares``). The seeds run apart from ``make signoff``,
about 20 minutes each.

On release 1.3's block, the gates, the fill around them and the 78 nets
whose wires changed lie in 126 windows, since six rerouted branch nets of
the ``clk`` tree span wide parts of the die. The sign-off run and twenty further seeds
judged 123 of them, and 305 windows in all (88.4%), with no marker (run 22,
``make lp_drc_squares``). The other three lie over ``u_orig_ram_0``,
``u_orig_ram_1`` and ``u_dsy_ram_0``, where only wires above the macros
changed; no seed draws a window there, so they have not been judged.

On release 1.4's block, the cones, flops, fill and the 580 nets whose wires
changed lie in 44 windows along the west edge and the north-west. The
sign-off run and nine further seeds judged 41 of them, and 253 windows in
all (73.3%), with no marker (run 25, ``make eco3_drc_squares``). The other
three overlap ``u_orig_ram_0``, where no seed draws a window, and one of
them holds new cells beside the memory's west edge, so they have not been
judged.

10. Release 1.1
===============

Release 1.1 is release 1.0's layout with ECO 1 (specification, section 13),
which fixes the reset hazards of section 4.3. ``make handoff_1.1`` builds its
views and ``make handoff_1.0`` those of release 1.0, into build/handoff_1.1 and
build/handoff_1.0, with the same file names and manifest. What changed in
the views is listed below.

=============================  ==============================================================
File                           Release 1.1 against release 1.0
=============================  ==============================================================
tumut_cmd.lef                  unchanged, byte for byte: pins, outline and obstructions
tumut_cmd.gds                  17 cells added and 6 removed near the west edge, with their
                               wires and fill; pins, memories, supply straps and clock
                               trees unchanged
tumut_cmd.v, tumut_cmd.spef    the same edits
tumut_cmd_SS/TT/FF.lib         new timing of the response pins and of every arc; port slacks
                               within 10 ps of the extracted ECO block (own view check)
tumut_cmd_*_arrival.tcl        mean register arrival within 0.01 ps of release 1.0's
tumut_cmd_func/shift.sdc       the same constraints, written from the ECO block: the port
                               budgets' reference register and the feedthrough bound follow
                               the mean ``hclk`` arrival, which moved by 0.007 ps
tumut_column.gds, .v           the same column with the ECO block's GDS; the column's own
                               layout is release 1.0's, byte for byte
=============================  ==============================================================

One output's timing moved with the ECO. A cell of the ECO's cones, placed
about 20 um west of the compute reset synchronizer, loads that
synchronizer's output, which also gates ``job_ready``. The views' arcs from
``clk`` to ``job_ready`` through it grow by 46 to 49 ps at SS. The block's
own timing of that output (``make eco_output_arrival``) meets its budget by
101.3 ps where release 1.0 met it by 164.8 ps, and the column's worst setup path, at that
output, meets by 95.0 ps where release 1.0's met by 145.5 ps (run 17,
section 3). A buffer beside the synchronizer would take the load off it at
the next layout change.

The pins, the outline, the supply straps and the column's layout did not
change, so a chip placed with release 1.0 takes release 1.1 without a change
of its floorplan or routing to the block. The reset outcomes that changed are
tabled in the specification, section 9.2.

11. Release 1.2
===============

Release 1.2 is release 1.1's layout with ECO 2 (specification, section 14),
which resizes the three memory clock buffers on ``clknet_leaf_33_clk`` to
bring the ``clk`` skew within 80 ps at every corner (section 3.1). No
source changed: the netlist is release 1.1's with three cells of another
size. ``make handoff`` builds its views into build/handoff, and ``make
handoff_1.1`` and ``make handoff_1.0`` those of the earlier releases into
build/handoff_1.1 and build/handoff_1.0, with the same file names and
manifest. What changed in the views is listed below (``make
eco2_lef_check`` and ``make eco2_view_changes``, run 19).

=============================  ==============================================================
File                           Release 1.2 against release 1.1
=============================  ==============================================================
tumut_cmd.lef                  unchanged, byte for byte: pins, outline and obstructions
tumut_cmd.gds                  three clock buffers resized and moved 5.3 to 23.3 um between
                               the memories, 7 fill cells under them removed and 12 placed
                               in the gaps that they left, and the wires of the four nets on their
                               pins; pins, memories and supply straps unchanged
tumut_cmd.v, tumut_cmd.spef    the same edits
tumut_cmd_SS/TT/FF.lib         area +0.481 um2; the ``clk`` pin's maximum clock tree path
                               22.3 ps shorter at SS (13.1 TT, 6.6 FF) and its minimum
                               pulse width up to 6.3 ps different; every other arc within
                               0.22 ps of release 1.1's; port slacks within 1.0 ps of the
                               extracted ECO 2 block (own view check)
tumut_cmd_*_arrival.tcl        mean ``clk`` arrival 0.03 ps earlier, ``hclk`` unchanged
tumut_cmd_func/shift.sdc       the same constraints, written from the ECO 2 block; the
                               ``clk`` port budgets name another reference register
                               (``u_engine.loading_context[11]``), the one whose arrival
                               now lies nearest the mean ``clk`` arrival
tumut_column.gds, .v           the same column with the ECO 2 block's GDS; the column's own
                               layout is release 1.1's, byte for byte
=============================  ==============================================================

The memory paths keep their margins. At SS the setup of the paths into the
three memories whose clock is now earlier fell by 19 to 23 ps, to 183.7 ps
at the least, and at FF the hold of their read paths fell by 3 to 7 ps, to
212.3 ps at the least, while the hold into them grew by 5 to 7 ps, to
31.4 ps at the least (``make eco2_memory_paths``, run 19). The block's
worst setup slack (+25.4 ps) is unchanged and its worst hold slack at FF
moved from +11.4 to +11.1 ps.

A chip placed with release 1.1 takes release 1.2 without a change of its
floorplan or routing to the block. A chip whose ``clk`` tree was balanced to
the arrival files needs no change either; one balanced to the views'
maximum clock tree path would see that path shorter by the figures above.


12. Release 1.3
===============

Release 1.3 is release 1.2's layout with the memory clock gates
(specification, section 15): each memory's clock passes a clock gate
enabled by the memory's chip enable, in place of the buffer that drove it.
The function, the ports and the cycle at which each port acts do not
change. ``make handoff`` builds its views into build/handoff, and ``make
handoff_1.2`` and the earlier targets those of the earlier releases, with
the same file names and manifest. What changed in the views is listed below
(``make lp_lef_check`` and ``make lp_view_changes``, against ``make
handoff_1.2``, run 22).

=============================  ==============================================================
File                           Release 1.3 against release 1.2
=============================  ==============================================================
tumut_cmd.lef                  unchanged, byte for byte: pins, outline and obstructions
tumut_cmd.gds                  the eight memory clock buffers replaced by ICGx4 clock gates,
                               moved 0 to 32.4 um between the memories, 14 fill cells under
                               them removed and fill placed in the gaps they left, and the
                               wires of 28 nets on their pins and of the neighbouring wires
                               that the router took up; pins, memories and supply straps
                               unchanged
tumut_cmd.v, tumut_cmd.spef    the same edits
tumut_cmd_SS/TT/FF.lib         area +1.152 um2; the ``clk`` pin's maximum clock tree path
                               20.0 ps shorter at SS (22.3 TT, 23.6 FF), since the latest
                               memory pin is now earlier; other arcs within 8.4 ps of release
                               1.2's (``res_data[44]`` at TT); one table at FF written on
                               other index points; port slacks within 1.0 ps of the
                               extracted block (own view check)
tumut_cmd_*_arrival.tcl        mean ``clk`` arrival 0.06 ps later at each corner, ``hclk``
                               unchanged
tumut_cmd_func/shift.sdc       the same constraints, written from the gated block; the
                               ``clk`` port budgets name another reference register
                               (``u_cost.g_stream[1].u_stream.coefficient[2][1][12]``),
                               the one whose arrival now lies nearest the mean ``clk``
                               arrival
tumut_column.gds               the same column with the gated block's GDS
tumut_column.v                 equal to release 1.2's, byte for byte
=============================  ==============================================================

Power. The block draws 49.56 mW on the sustained workload (65.71 mW in
release 1.2) and the column 198.26 mW (262.86 mW in release 1.2's recorded
figures), at the typical corner in
the functional mode, by the sign-off command's power check (run 22). The
saving lies in the memories' clock pins, whose abstract views charge every
clock edge: with the gates a macro is clocked only in the cycles that access
it. The figure is an estimate on those views (section 6.3); a memory whose
own view charges less while it is idle would save less. In scan shift the
gates are open and the macros are clocked but idle, as before. The block's
static drop is 0.240% on VDD (0.338% in release 1.2).

Clock. Each memory's clock pin now arrives after a clock gate, whose own
clock pin counts as a sink of the ``clk`` tree (specification, section 11).
The ``clk`` skew over every sink is 79.0 ps at SS (limit 80), 56.9 at TT and
45.7 at FF; insertion is 293.0, 215.5 and 173.2 ps. A chip balanced to the
arrival files needs no change; one balanced to the views' maximum clock
tree path sees that path shorter by the figures above.

Timing. The block's worst setup slack is +25.4 ps as before, and its worst
hold slack at FF +7.1 ps (+11.1 ps in release 1.2), on a scan path into a
read register of ``u_dsy_ram_0``. The gates' enables meet setup at SS by
255.6 ps and hold at FF by 130.7 ps at the least (``make lp_gate_paths``).
The memory paths keep their margins: setup into a memory at SS 184.8 ps and
hold into one at FF 19.8 ps at the least, against 183.7 and 22.0 ps in
release 1.2 (``make lp_memory_paths``).
``job_ready`` meets its 400 ps budget in the block's own timing by 80.5 ps
(107.2 ps in release 1.2). Its launch clock arrives 2.1 ps later, through
``clknet_5_6__f_clk``, which now feeds ``u_orig_ram_0``'s gate; the rest
is the credit for the clock path that the synchronizer shares with the
budget's reference register, which the new reference register does not
share. The column's timing through the views, which count from the block's
clock pin, meets by 93.1 ps (95.2 ps in release 1.2).

The pins, the outline, the supply straps and the column's layout did not
change, so a chip placed with release 1.2 takes release 1.3 without a
change of its floorplan or routing to the block.

13. Release 1.4
===============

Release 1.4 is release 1.3's layout with a functional ECO (ECO 3) that
mends three behaviours at the ports. The ports, pins, outline, abstract and
column layout do not change. ``make handoff`` builds its views into
build/handoff, and ``make handoff_1.3`` those of release 1.3.

- A job's last original beat is accepted at once when the source pauses
  just before it. Release 1.3 held it until the previous job's engine had
  issued its last row (specification, section 8.2, rule 3).
- ``JOB_COUNT`` returns the counts of one ``clk`` edge. Release 1.3 paired
  a header count two edges late with a result count of the current edge
  (interface, section 3).
- ``ahb_rsp_hrdata`` changes only after rising ``hclk`` edges.
  ``STATUS.compute_reset`` is read through two ``hclk`` registers, so it
  rises up to two ``hclk`` edges after ``rst_n`` falls. In release 1.3 an
  ``rst_n`` fall changed the read data between edges.

The ECO adds 249 cells, four of them scan flops, removes 110, moves none and
reroutes 580 nets (run 25). Two of the new flops are on ``clk`` chain 5 and
two on the ``hclk`` chain 7, which now hold 2,194 and 300 flops, and no
chain changes its inversion. What changed in the views is listed below
(``make eco3_lef_check`` and ``make eco3_view_changes``, run 25).

=============================  ==============================================================
File                           Release 1.4 against release 1.3
=============================  ==============================================================
tumut_cmd.lef                  unchanged, byte for byte
tumut_cmd.gds                  the cones of the changed registers and the four flops placed
                               in gaps near their logic, 300 fill cells under them removed
                               and the gaps filled, and the wires of 580 nets; pins,
                               memories and supply straps unchanged
tumut_cmd.v, tumut_cmd.spef    the same edits
tumut_cmd_SS/TT/FF.lib         area +11.752 um2; ``job_valid`` setup up to 246.6 ps longer
                               at SS, since the input now also reaches the ready register
                               through the prediction of the first luma beat; the ``hclk``
                               pin's maximum clock tree path 2.4 ps longer at SS, to a new
                               status flop; two to eight tables written on other index
                               points
tumut_cmd_*_arrival.tcl        mean ``clk`` arrival within 0.03 ps of release 1.3's, mean
                               ``hclk`` arrival 0.26 ps later at SS (0.20 TT, 0.16 FF)
tumut_cmd_func/shift.sdc       the same constraints, written from the ECO 3 block
tumut_column.gds               the same column with the ECO 3 block's GDS
=============================  ==============================================================

Timing. The block's worst setup slack is +25.2 ps and its worst hold slack
at FF +7.1 ps, on the same paths as in release 1.3 (run 25). ``job_valid``
meets its 400 ps budget by 105.9 ps at SS (343.8 ps in release 1.3), on the
path into the ready register. The memory and gate-enable paths keep release
1.3's margins (``make eco3_memory_paths`` and ``make eco3_gate_paths``). The
``clk`` skew over every sink is 79.0 ps at SS, 56.9 at TT and 45.6 at FF, and
the ``hclk`` skew 8.3, 4.9 and 3.0 ps, with a new status flop as the latest
``hclk`` sink at 139.1 ps at SS. The column meets its timing through the
views by 87.6 ps for setup and 21.3 ps for hold, and flat timing gives hold
+8.4 ps at FF.

Power. The block draws 49.58 mW and the column 198.31 mW on the sustained
workload (49.56 and 198.26 mW in release 1.3), estimates on the memories'
abstract views as before.

Resets. The delays from ``rst_n`` to ``job_ready`` and ``res_valid`` of
section 4.4 are those of this layout. On release 1.3's layout the same
session gives 610.6 ps and 521.8 ps at SS at the longest (335.0 and
279.0 ps at FF). ``res_valid`` is 27.6 ps later at SS in release 1.4, since
its net now also feeds the new result flop of the job counter, so the
conclusion of section 4.4 holds for releases 1.3 and 1.4 alike.
