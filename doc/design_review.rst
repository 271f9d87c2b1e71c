..
   ==========================================================================
   design_review.rst : review findings against the plan and their cover
   ==========================================================================

=========================
Tumut-CMD design review
=========================

1. Findings
===========

Before design work the plan was checked against the statement of work alone.
Concrete cases were worked through it step by step, its budgets were
recomputed, and a fault was kept only when a failing case showed it. Each
finding below has been fixed in the specification. The last column
names the testbench run, unit bench, check or sign-off item that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Jobs of 16x16, 4x4 and 4x4 back to back: the third header overwrote
       the tag and lambda of the first job while its result was still
       leaving, and a configuration write between the jobs mixed two
       configurations in one result.
     - serious
     - Up to three jobs can be inside. Each job's context, with its
       configuration copy, is taken with its header and travels with its
       data.
     - testbench run ``test=overlap`` (case ``overlap``)
   * - 2
     - A fabric reset alone after one configuration write reset the
       request toggle, and the compute side took the change as a new
       request. The outcome depended on the number of writes.
     - serious
     - Each reset is synchronized into the other domain. A compute reset
       requests the whole configuration and raises ``job_ready`` once it
       has arrived. A fabric reset sends the defaults, which apply from the
       next header.
     - testbench run ``test=config_reset``, register unit bench
   * - 3
     - Data and toggle leaving on one ``hclk`` edge: data routed in 2.3 ns
       met a 2.5 ns bound and was captured stale.
     - serious
     - ``hclk`` to ``clk`` data is bounded at 1.0 ns and the request rises
       one ``hclk`` cycle after the data.
     - ``func`` mode constraints, timed by the sign-off timing checks at
       every corner
   * - 4
     - AHB-Lite transfers during and just after a fabric reset ended with
       OKAY and were lost.
     - serious
     - A response machine with no reset answers ERROR for two cycles while
       the fabric domain is in reset and until its synchronizer releases.
     - testbench run ``test=rst_fabric``, register unit bench
   * - 5
     - A compute reset in the middle of a job left the source sending, and
       the block parsed an original beat as a header.
     - serious
     - Bit 127 marks a header, and after a compute reset the input drops
       beats until a header.
     - testbench run ``test=rst_compute``, job input unit bench
   * - 6
     - The memories alone take 0.74 W/mm2, which leaves the column no room
       in a 0.75% and 1.25% split of the 2% drop.
     - serious
     - Block 0.5% fed at its M9 pins, column 1.5% fed from bumps under
       16 um pads. M9 straps are sized before the outline is frozen.
     - sign-off item ``ir`` at both levels
   * - 7
     - Two chroma positions a word plus separate column -1 words needed
       1.5 writes a beat in the left neighbours at N = 32.
     - minor
     - One word per left position holds Cb, Cr and its two column -1 luma
       samples. Two top positions share a word.
     - job input unit bench, testbench run ``test=mix``
   * - 8
     - 116 um is 429.6 rows and 186 um is 3,444.4 sites, and the ratio was
       not exactly 1.6.
     - minor
     - The die is eight sites wide for every row, which gives exactly 1.6
       on the grid.
     - floorplan check script (outline)

2. Second review
================

A second reading of the plan raised the cases below. Each held for the plan
and is now settled in the specification, the model and the tests.

.. list-table::
   :header-rows: 1
   :widths: 4 34 32 30

   * - No.
     - Case
     - Resolution
     - Covered by
   * - R1
     - A fabric reset while a configuration copy is in flight: the
       registers return to defaults during the compute side's load, which
       mixes old, new and default bits.
     - The copy is sent from a holding register with no reset, loaded only
       while no transfer is outstanding, by a four-phase handshake. A load
       that has started reads stable data.
     - register unit bench (reset in flight), testbench run
       ``test=config_reset``
   * - R2
     - A block at the left picture edge: ordinary substitution fills luma
       column -1 from the top, where H.266 pads it with column 0 for
       cross-component prediction.
     - With ``avail_left`` 0, column -1 takes column 0 in the block and in
       the window of top position 0.
     - case ``edge`` (testbench run ``test=edge``), job input unit bench
   * - R3
     - A register read directly after a write to it returned the old value,
       because the write data is captured at the pins a cycle later.
     - The captured write data is forwarded to a read of the same register
       in the next data phase.
     - testbench run ``test=regs``, register unit bench

3. Findings after the freeze
============================

The cases below were found by simulation probes of the frozen RTL. Release
1.0 avoided R4 by a rule on the reset pulse and left R5 open. Both are fixed
in release 1.1 by ECO 1 (specification, section 13), whose RTL change is a
patch applied to a copy of the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 32 30

   * - No.
     - Case
     - Resolution
     - Covered by
   * - R4
     - At the rated clocks, an ``rst_n`` pulse of 0.45 ns or less that
       spans no ``clk`` edge, falling while a configuration copy is in
       flight: the compute side leaves reset before the ``hclk`` side drops
       the request and takes the old copy again, so ``job_ready`` rises
       early and a job may run with a configuration older than the last
       write (604 of 84,000 probe trials).
     - Release 1.0 needs each reset asserted across a rising edge of its
       own clock, and ``rst_n`` also across a rising ``hclk`` edge at
       clocks other than the rated ones. Release 1.1 (and 1.2, which keeps
       its RTL): the ``clk`` side's request synchronizer is held in reset,
       at its reset values of release 1.0, until 15 ``clk`` cycles after
       that side leaves reset (the status crossing's settle count). The ``hclk`` side
       drops a request raised before the reset within one ``hclk`` cycle,
       so the old copy is never taken again, and the pulse rule is dropped.
       The first form of the patch reset the synchronizer and acknowledge
       high instead; finding E1 below replaced it.
     - testbench run ``test=rst_copy_pulse`` (fails on the frozen RTL,
       passes on the ECO RTL), reset pulse probe on the ECO RTL (0 of 84,000
       trials fail), run 15
   * - R5
     - A write whose data phase is under way when ``hresetn`` falls
       completes with OKAY, but its commit is held in reset, so the write is
       lost and the register reads its reset value (13,000 of the 162,500
       fabric probe trials; 26,000 reads in the same position complete with
       the value from before the reset). This breaks the rule that no port
       accepts a transfer while the logic behind it is in reset.
       ``hresetn`` pulses of 0.05 to 2.6 ns otherwise failed in no trial.
     - Open in release 1.0. Release 1.1: a write in that position ends
       with a two-cycle ERROR, since ``hreadyout`` falls with the fabric
       reset. Reads keep OKAY with the value from before the reset.
     - testbench run ``test=write_fabric_reset`` (fails on the frozen RTL,
       passes on the ECO RTL), fabric reset probe on the ECO RTL (0 of
       162,500 trials fail; 13,000 data-phase writes end in ERROR), run 15

4. Review of ECO 1
==================

The patch of ECO 1 was reviewed against the statement of work, the
specification and the interface alone. R4, R5, each reset alone in
mid-traffic and the first access after each reset were worked through the
patch in simulation benches of the review, and a fault was kept only when a
failing case showed it. The findings below are from that review (E1 to E3)
and from the work on the ECO's testbench (E4).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the first form of the patch, which reset the ``clk`` side's
       request synchronizer and acknowledge high, ``clk`` stopped across a
       reset: ``rst_n`` low from 60 to 70 ns with ``clk`` stopped from 57 ns
       to 100 ns. The ``hclk`` side sent a fresh copy at 90.6 ns, which the
       ``clk`` side took for a stale one, so ``job_ready`` stayed low 2 us
       later with ``cfg_pending`` 0. The same held for ``hresetn`` (the
       defaults never arrived) and at power-on with ``clk`` starting 30 ns
       after ``rst_n`` rose (11 of 20 random start states). Release 1.0
       passed all three.
     - High where ``clk`` may start after a reset ends
     - The patch holds the request synchronizer in reset until 15 ``clk``
       cycles after the ``clk`` side leaves reset, and keeps the reset
       values of release 1.0. All three cases pass at delays of 0 to 100 ns
       and in 20 random start states.
     - stopped-clock probe (tests/reset_probe, run_late_clock.sh, in the
       ECO's testbench patch; 38 of 38 cases pass, 20 failed on the first
       form), reset pulse probe, testbench run ``test=rst_copy_pulse``,
       run 15
   * - E2
     - ``hresetn`` falls while the request of a copy is in the first stage
       of the ``clk`` side's synchronizer: the copy is dropped, while the
       interface said that an in-flight copy completes (226 of 1,224 such
       copies in a review bench; 228 in release 1.0).
     - Low
     - Behaviour of both releases. The interface now gives the condition
       under which the copy completes; the defaults follow either way.
     - copy reset probe (tests/copy_reset_probe): 40,000 falls at every
       stage of a copy on ECO 1's and release 1.3's sources, none failing
       (14,520 dropped, 25,480 completed, each as the interface predicts),
       and four mutants of the crossing, each failing; no testbench run
   * - E3
     - A ``JOB_COUNT`` read whose data phase is under way when ``hresetn``
       falls returns the count from before the reset with OKAY, while the
       specification also said that ``JOB_COUNT`` reads 0 from the fall.
     - Low
     - The specification now says that a read whose address phase is
       sampled after the reset reads 0 until the first snapshot.
     - fabric reset probe (its ``JOB_COUNT`` reads after the rise)
   * - E4
     - The ERROR of a write cut by ``hresetn`` follows the reset through
       the asynchronous clear of its synchronizer, without a clock. A fall
       just before the rising ``hclk`` edge that ends the data phase can
       still let the write complete with OKAY and be lost, and
       ``hreadyout`` can change inside the master's setup window. This was
       found by reasoning and by a timer session with the clear arcs timed
       (473.6 ps at SS, 259.7 ps at FF from ``hresetn`` to
       ``ahb_rsp_hreadyout``), not shown in simulation, which has no delay.
     - Low
     - The specification and the integration notes put such a fall outside
       the specification. The sign-off timing does not time the clear arc.
     - run 15 (timer session), none in simulation

5. Review of the power plan
===========================

The plan of release 1.3 (specification, section 15) was reviewed before
the RTL or the layout changed, against the statement of work, the
specification and the plan alone. The cases asked for were worked
through it: a clock gate in scan shift and at capture, the gate's enable
path at SS and its hold at FF, a reset of either domain in mid-job, a job
that arrives while a memory is gated, and the skew of the gated branches.
Each finding below gives the case, its severity, the fix (in the
specification where the text was short) and the check or run that covers
it. Findings of severity Note confirm that a case works as planned and name
what shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Scan shift: ``scan_en`` high holds the gate open (test enable) and
       the chip enable low, so every macro is clocked in shift but neither
       reads nor writes, and its outputs keep their value. The memories
       then draw their clock-pin power in shift, about 2.15 mW in all at
       the shift clock of 100 MHz, which no limit bounds.
     - Note
     - None needed. Tying the test enable low would save that power but
       leave the macros unclocked in shift, which no test needs either;
       the plan keeps the gates open, as the other gates of the block are.
     - scan shift check (own checks, four-state and two-state), sign-off
       items ``structure`` and ``slack`` in mode ``shift``
   * - P2
     - Capture: the macros are not on a chain and their read data is
       unknown to a pattern after shift, so every register that captures
       from a memory output captures an unknown. Section 9.4 did not say
       so.
     - Low
     - Section 9.4 now says that the macros are black boxes to test, that
       their outputs are unknown at capture and are masked, and that the
       memory clock gates open in shift.
     - specification, section 9.4 (text); no ATPG run
   * - P3
     - The 16 new gate inputs in mode ``shift``: ``scan_en`` high makes
       the chip enable 0 and the test enable 1, so both pins are constant
       and no gating check exists in shift; a transition of ``scan_en``
       itself is timed in neither mode. The plan gave no cell budget for
       hold buffers on these inputs.
     - Low
     - The gates' enables are timed in mode ``func`` only, which the
       gate-path check now states and checks (the test enable must carry
       no timed path there). No hold buffer was needed (hold slack of
       130.7 ps or more at FF, run 22).
     - sign-off item ``slack`` in both modes, gate-path check
       (``make lp_gate_paths``), run 22
   * - P4
     - A macro access at edge k+1 needs its chip enable high before edge
       k+1 and the gate passes exactly that edge, as release 1.2's macro
       took it: the gated edge is the same edge. Retiming the enable
       register across the gate would move it.
     - Note
     - Synthesis keeps registers as written (the script's register
       policy), and the frozen synthesis script is unchanged.
     - equivalence of the routed netlist with the gated RTL (``make
       lp_equivalence``), equivalence items of sign-off, bench
   * - P5
     - The plan gave the enable a whole cycle to set up but showed no
       slack for the eight gates at SS.
     - Medium
     - Section 15.5 gives the enable setup slack of each gate at SS
       (255.6 to 570.3 ps) and its hold at FF (130.7 to 253.9 ps), each
       from a register through the wrapper's logic.
     - gate-path check (``make lp_gate_paths``), sign-off item ``slack``,
       run 22
   * - P6
     - Is the enable a register's output alone? It passes through the
       wrapper's gates, and the registers behind it clear asynchronously
       on ``rst_n``, so the enable can change at any time in a reset. The
       gate's latch is open only while the clock is low, so a change while
       the clock is high waits for the next low phase, and a change while
       it is low only decides whether the next edge passes: no shortened
       pulse reaches a macro.
     - Low
     - None in the RTL. Section 15.3 now says why the gate gives no runt
       pulse.
     - bench runs ``rst_copy_pulse`` and the reset probes (RTL, no delays);
       no timed simulation
   * - P7
     - Hold of the enable at FF: the enable is launched by the same edge
       that the gate must pass unchanged; the latch closes at the rising
       edge, so the enable must hold past it.
     - Note
     - None needed.
     - gate-path check at FF (130.7 ps or more), sign-off item ``slack``
   * - P8
     - ``rst_n`` in mid-job: the read and write enables fall with the
       reset, the gates close at the next low phase, and the memories keep
       their contents; the first job after the reset reads only what it
       wrote itself.
     - Note
     - None needed.
     - bench runs ``rst_compute`` and ``rst_copy_pulse`` on release 1.3's
       RTL
   * - P9
     - ``hresetn`` in mid-job: the memories sit in the ``clk`` domain and
       their enables do not see the fabric reset; jobs go on with the copy
       in effect.
     - Note
     - None needed.
     - bench runs ``rst_fabric`` and ``write_fabric_reset`` on release
       1.3's RTL, copy reset probe on its sources (40,000 trials, none
       failing)
   * - P10
     - A job that arrives while a memory is gated: the unit that writes a
       beat raises the write enable in the cycle before the edge that
       writes it, so the gate opens for that edge; nothing is lost.
     - Note
     - None needed.
     - bench (every case, with ``job_cycles_16x16`` unchanged), coverage
       and mutants of the sign-off command on release 1.3's RTL
   * - P11
     - Read data while gated: a macro holds its read data between
       accesses in its model and in its view, and the wrappers' read
       registers take it only in the cycle after a read.
     - Note
     - None needed.
     - bench, equivalence items
   * - P12
     - The plan's clock figures stopped at the memory pins and did not
       give the gates' own clock arrivals, which are earlier by the gate's
       delay (ICGx4 is 20 to 25 ps slower than BUFx12f).
     - Medium
     - Section 15.5 gives each gate's clock arrival and its memory
       pin's at SS, TT and FF.
     - clock tree check (its notes name each gate), run 22
   * - P13
     - Counted as sinks, the gates' clock pins widen the span: they arrive
       at 213.9 to 221.7 ps at SS, earlier than any register (238.5 ps).
     - Medium
     - The clock tree check counts the clock pin of every gate that drives
       sinks directly as a sink (the eight memory gates); a gate that
       drives buffers or gates is a tree cell, as the 122 gates of earlier
       releases are, and their pins are reported. Skew is then 79.0 ps at
       SS (limit 80), 56.9 at TT and 45.7 at FF. The margin at SS is 1.0
       ps: the latest sink is ``u_nbr_line_ram_0``'s clock pin (293.0 ps),
       whose gate found no gap nearer than 32.4 um to its buffer's place.
     - clock tree check, run 22; the thin margin is listed in the README
   * - P14
     - Moving three gates off ``clknet_leaf_33_clk`` changes that net's
       load; its wire must be routed again.
     - Low
     - It is: the net is among the 28 whose wires the layout stage
       destroys and routes again.
     - layout stage report (``reports/lp.txt``), sign-off items ``slack``
       and ``drc``
   * - P15
     - The block's timing views carry clock arrivals that the gates
       change, so the views must be written again, one corner a session,
       and compared with release 1.2's.
     - Medium
     - The views are written again from the new layout, each corner in a
       session of its own, and compared with release 1.2's.
     - view-slack and flat-timing checks, view comparison
       (``make lp_view_changes``), run 22
   * - P16
     - The claim that every port acts in the same cycle needs a
       simulation, not an argument.
     - Low
     - The bench runs on release 1.3's RTL in sign-off and in CI.
     - sign-off items ``bench`` and ``gatesim`` on ``tumut_cmd_lp`` (the
       twelve bench runs on the synthesized and the routed netlist, zero
       delay, four start states each), CI; timed simulation was not run
   * - P17
     - Sections 9.4 and 11 did not mention the memory clock gates.
     - Low
     - Both sections now do: 9.4 their test enable, 11 the sinks that the
       clock tree limits count.
     - specification, sections 9.4 and 11 (text)
   * - P18
     - A glitch on the enable while the clock is high: the latch holds, so
       none passes.
     - Note
     - None needed.
     - as P6
   * - P19
     - The plan's arithmetic: the memory clock pins were given as 22.60 mW
       while 8 x 2.69 mW is 21.52 mW, and the units sum to 65.34 mW, not
       65.71.
     - Low
     - Section 15.1 now says that the memory rows also hold the macros'
       other pins and leakage, beside the clock pins' 21.52 mW, and that
       the unit table leaves out the cells that feed no register or
       memory.
     - power breakdown script (``make lp_power``), run 22
   * - P20
     - The saving rests on the memories' abstract views, whose clock-pin
       energy has no condition on the chip enable; a real memory may draw
       less when idle, and the saving would be smaller.
     - Medium
     - Section 15 now marks the memory figures as estimates from the
       abstract views.
     - none; no memory's own view was available
