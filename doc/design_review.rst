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

The cases below were found by simulation probes of the frozen RTL and are
stated in the specification. The RTL was not changed, so R4 is avoided by a
rule on the reset pulse and R5 stays open until an ECO.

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
     - The specification asks each reset to stay asserted across a rising
       edge of its own clock, which every trial with such an edge met. A
       design fix would hold the compute side in reset until its request
       synchronizer reads low, which needs an ECO of the frozen RTL.
     - reset pulse probe (tests/reset_probe), not a testbench run
   * - R5
     - A write whose data phase is under way when ``hresetn`` falls
       completes with OKAY, but its commit is held in reset, so the write is
       lost and the register reads its reset value (13,000 of the 162,500
       fabric probe trials; 26,000 reads in the same position complete with
       the value from before the reset). This breaks the rule that no port
       accepts a transfer while the logic behind it is in reset.
       ``hresetn`` pulses of 0.05 to 2.6 ns otherwise failed in no trial.
     - Open. The specification states the behaviour. A design fix would
       answer such a data phase with ERROR, or let the commit finish before
       the register is reset, and needs an ECO of the frozen RTL.
     - fabric reset probe (tests/reset_probe, run_fabric.sh), not a
       testbench run
