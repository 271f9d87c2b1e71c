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
     - An ``rst_n`` pulse of 0.45 ns or less that spans no ``clk`` edge,
       falling while a configuration copy is in flight: the compute side
       leaves reset before the ``hclk`` side drops the request and takes the
       old copy again, so ``job_ready`` rises early and a job may run with a
       configuration older than the last write (604 of 84,000 probe trials).
     - Release 1.0 asked each reset to stay asserted across a rising edge
       of its own clock. Release 1.1 (and 1.2, which keeps its RTL): the
       ``clk`` side's request synchronizer is held in reset, at its reset
       values of release 1.0, until 15 ``clk`` cycles after that side
       leaves reset (the status crossing's settle count). The ``hclk`` side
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
     - a bench of the review, outside the repository; no testbench run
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
