..
   ==========================================================================
   interface.rst : Tumut-CMD ports, registers and results
   ==========================================================================

=========================
Tumut-CMD interface
=========================

1. Ports
========

Tumut-CMD has a job stream and clocks on its west edge, the result stream on
its east edge, and an AHB-Lite request that enters at the south edge and
leaves unchanged, apart from the select, at the north edge. The response of
the block's own slave leaves at the west edge. The ports are listed below.

========================  ===  =====  ======  ============================================
Port                      Dir  Width  Clock   Description
========================  ===  =====  ======  ============================================
``clk``                   in   1              compute clock, up to 1.0 GHz
``rst_n``                 in   1              compute reset, active low, asynchronous
``hclk``                  in   1              fabric clock, up to 400 MHz
``hresetn``               in   1              fabric reset, active low, asynchronous
``job_valid``             in   1      clk     a beat is offered
``job_ready``             out  1      clk     the block takes the beat
``job_data``              in   128    clk     beat
``res_valid``             out  1      clk     result valid, one cycle a job
``res_data``              out  96     clk     result
``ahb_in_haddr``          in   12     hclk    HADDR
``ahb_in_htrans``         in   2      hclk    HTRANS
``ahb_in_hwrite``         in   1      hclk    HWRITE
``ahb_in_hsize``          in   3      hclk    HSIZE
``ahb_in_hwdata``         in   32     hclk    HWDATA
``ahb_in_hready``         in   1      hclk    HREADY of the bus
``ahb_in_sel``            in   4      hclk    one-hot select; bit 0 is this block's HSEL
``ahb_out_*``             out  55     none    the 55 ``ahb_in_*`` signals, select rotated
``ahb_rsp_hrdata``        out  32     hclk    HRDATA
``ahb_rsp_hreadyout``     out  1      hclk    HREADYOUT
``ahb_rsp_hresp``         out  1      hclk    HRESP
``scan_en``               in   1      both    scan shift enable
``test_mode``             in   1      both    test mode
``scan_in``               in   8      both    scan chain inputs
``scan_out``              out  8      both    scan chain outputs
========================  ===  =====  ======  ============================================

``ahb_out_sel`` is ``{ahb_in_sel[0], ahb_in_sel[3:1]}``. The other
``ahb_out_*`` ports equal their ``ahb_in_*`` ports. Chains 0 to 6 of
``scan_in`` and ``scan_out`` are clocked by ``clk`` and chain 7 by ``hclk``.
In functional operation ``scan_en`` and ``test_mode`` are low. The two clocks
must also keep the ratio given in the specification, section 9.1.

2. Result
=========

``res_data`` holds the job's tag and three ranked entries, best first. Each
entry is a candidate index, its residual coding and its cost.

========  ==========  ===========================================
Bits      Field       Meaning
========  ==========  ===========================================
5:0       tag         the job's header tag
9:6       index0      candidate index of the best entry (0 to 10)
11:10     coding0     0 separate, 1 joint Cr half, 2 joint Cr full, 3 joint Cb half
35:12     cost0       24-bit cost
39:36     index1      second entry
41:40     coding1
65:42     cost1
69:66     index2      third entry
71:70     coding2
95:72     cost2
========  ==========  ===========================================

An entry that no candidate fills reads index 15, coding 0 and cost
``0xFFFFFF``. ``res_data`` holds its value between results. A result whose
cycle an ``rst_n`` fall cuts short leaves its data on ``res_data``.

3. Registers
============

The slave decodes ``haddr[11:2]``. Only word transfers (``hsize`` = 2) are
supported. A byte or halfword transfer gets an ERROR response and changes
nothing. Addresses not listed read 0, and writes to them or to read-only
registers are ignored with an OKAY response. The registers are listed below
with their reset values, which ``hresetn`` restores.

=======  ===============  ===  ============  ===============================================
Offset   Name             Acc  Reset         Fields
=======  ===============  ===  ============  ===============================================
0x000    ``ID``           RO   0x544D4344    block identifier
0x004    ``CAND_MASK``    RW   0x000007FF    bit c enables candidate c, c = 0 to 10
0x008    ``JOINT_CTRL``   RW   0x00000000    bit 0 ``sign``: joint sign s is -1 when set
0x00C    ``MODE_BITS0``   RW   0x03030302    candidates 0 to 3, 6 bits at 0, 8, 16, 24
0x010    ``MODE_BITS1``   RW   0x04040301    candidates 4 to 7, 6 bits at 0, 8, 16, 24
0x014    ``MODE_BITS2``   RW   0x00050504    candidates 8 to 10, 6 bits at 0, 8, 16
0x018    ``CODING_BITS``  RW   0x02020201    codings 0 to 3, 6 bits at 0, 8, 16, 24
0x01C    ``STATUS``       RO   see below     bit 0 ``compute_reset``, bit 1 ``cfg_pending``
0x020    ``JOB_COUNT``    RO   0x00000000    bits 15:0 headers accepted, 31:16 results sent
=======  ===============  ===  ============  ===============================================

Only the listed field bits are stored. Other bits read 0.

``STATUS.compute_reset`` is 1 while the ``clk`` domain is in reset, as seen
through the synchronizer of ``rst_n`` into ``hclk`` and two further ``hclk``
registers. It rises at the second rising ``hclk`` edge after ``rst_n`` falls
and falls at the fourth after ``rst_n`` rises, in either case one edge later
when ``rst_n`` changes too close to the first edge to be sampled there.

``STATUS.cfg_pending`` is 1 from any write to a configuration register
(``CAND_MASK`` to ``CODING_BITS``) that completes with OKAY until the ``clk``
domain has taken a copy that includes it, and from the assertion of either
reset until the copy of the current registers has arrived after it ends. It
falls at most 38 ns after the write completes, or 31 ns after the reset
ends, with both domains out of reset (derived from the RTL at the rated
clocks). Writes to other addresses and transfers that end with ERROR leave it
as it is. A job whose header is accepted after ``cfg_pending`` has fallen uses
the written values.

``JOB_COUNT`` counts in the ``clk`` domain, wraps at 2^16, and returns to 0
with ``rst_n``. A header counts at the rising ``clk`` edge at which it moves
at the pins, and a result at the edge at which ``res_valid`` is high. The
value read is the pair of counts at one rising ``clk`` edge at most 29 ns
before the end of the read's address phase (derived from the RTL at the rated
clocks), except from the assertion of either reset until the first snapshot
after it ends. Both halves always come from one snapshot.

4. Transfers
============

4.1 AHB-Lite slave
------------------

A transfer is addressed to the block when ``ahb_in_sel[0]``,
``ahb_in_hready`` and ``ahb_in_htrans[1]`` are high in its address phase.
Reads and writes complete with no wait state and an OKAY response, except for
the ERROR cases below. An ERROR response takes two cycles: ``hreadyout`` low
and ``hresp`` high, then both high. ``hrdata`` is 0 outside the data phase of
a read.

A read in the data phase that directly follows a write to the same register
returns the written value. A read-modify-write by back-to-back transfers
therefore never undoes the write.

4.2 Where requests meet
-----------------------

The outcome of every case in which two requests meet on one address or
resource is given below.

==========================================================  ===============================================================
Case                                                        Outcome
==========================================================  ===============================================================
Write, then a read of the same register in the next cycle   the read returns the written value
Two writes to one register in consecutive transfers         the second value stays; both are sent to ``clk`` in order, or
                                                            the second alone if the first had not yet been sent
Register write while a header is accepted                   the order is free: the job takes the old or the new
                                                            configuration, never a mix. Wait for ``cfg_pending`` low
                                                            to be sure of the new one
Configuration write between overlapping jobs                each job keeps the copy taken at its header, however long it
                                                            stays inside
Transfer while ``hresetn`` is low                           ERROR, two cycles
Write in its data phase when ``hresetn`` falls              ERROR, two cycles: ``hreadyout`` falls with the reset; the write
                                                            is not taken (release 1.1; release 1.0 gave OKAY and lost it)
Read in its data phase when ``hresetn`` falls               OKAY, with the value from before the reset
``JOB_COUNT`` read after ``hresetn``                        0 until its first snapshot after the reset, then the ``clk``
                                                            domain's counts, which ``hresetn`` does not reset
Transfer in the first cycles after ``hresetn`` rises        ERROR when its address phase is sampled at or before the second
                                                            rising ``hclk`` edge after the rise, normal from the third
Transfer while ``rst_n`` is low                             normal; ``STATUS.compute_reset`` and ``cfg_pending`` read 1,
                                                            with the delays of section 3
``hresetn`` while a configuration copy is in flight         the copy completes with the value that was being sent if its
                                                            request has passed both ``clk`` synchronizer stages when the
                                                            reset reaches ``clk``, and is dropped otherwise; the defaults
                                                            follow after the reset ends
Job beat while ``rst_n`` is low                             not accepted: ``job_ready`` and ``res_valid`` fall with ``rst_n``,
                                                            through the asynchronous assertion of its synchronizer
Job beat in the first cycle after ``rst_n`` rises           not accepted; ``job_ready`` rises once the configuration copy
                                                            has arrived, then beats up to the next header are dropped
Job beat while ``hresetn`` is low                           accepted as usual, with the copy in effect in ``clk``
``rst_n`` while jobs are inside                             all are dropped; their results never appear
``rst_n`` pulse of 50 ps or more while a copy is in         ``job_ready`` rises only after a copy loaded after the pulse has
flight, with or without a ``clk`` edge inside it            arrived (release 1.1). Release 1.0 needs each reset to span a
                                                            rising edge of its clock, and ``rst_n`` also a rising ``hclk``
                                                            edge at clocks other than the rated ones; at the rated clocks,
                                                            under 0.5 ns without a ``clk`` edge, the old copy may be taken
                                                            again
==========================================================  ===============================================================
