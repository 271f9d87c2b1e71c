..
   ==========================================================================
   05_first_signoff.rst : first whole sign-off of the block
   ==========================================================================

===========================================
Run 05: first whole sign-off of the block
===========================================

The routed block (0 router markers, setup +20 ps and hold +11 ps in the
flow after extraction) went through the whole sign-off run, both modes and
every corner. Of 29 checks, 23 passed, five were not applicable, and six
failed:

::

    SIGNOFF FAIL tumut_cmd (not signed off): 23 passed; failed: mutants, rtl,
    crossings, ir, clocks, record

The timing checks passed at every corner in both modes (setup +19.3 ps at
SS, hold +10.3 ps at FF), as did DRC, LVS, routing, the equivalence of the
final netlist with the synthesized one, gate-level simulation, coverage
(99.6% of lines, 98.7% of branches) and the 707-cycle throughput goal.

The failures and what followed:

=============  =====================================================  ==============================================
Check          Report                                                 Fix
=============  =====================================================  ==============================================
crossings      ``rst_n reaches u_cclm.g_slot[0]...u_icg.ENA, which    The reset synchronizer's test bypass was a
               is no flip-flop``, and 1,975 crossings from rst_n      multiplexer, which synthesis built with a
                                                                      consensus term on the raw pin. Test mode now
                                                                      ORs into the output instead.
clocks         ``slew/func/TT: 83.527 ps (at most 60),                The memories' clock pins had been joined to
               u_orig_ram_0.read_data[97]$_DFFE_PP_/CLK``             their read registers' leaf nets. Each memory
                                                                      now gets a buffer of its own on the level
                                                                      above.
ir             ``drop/VDD: 0.60586 % (at most 0.5), 4.24 mV at        The M5 straps over the memories are now
               u_nbr_line_ram_0.u_macro``                             0.216 um wide at a 1.08 um pitch (were 0.12 um
                                                                      at 2.16 um).
rtl            ``7 of 15864 registers' next states differ from the    The layout was older than the RTL (a later
               RTL: u_engine.row[31] ...``                            change to the engine's tables). Rebuilt.
mutants        ``25 of 30 caught`` (85% needed)                       The run used the testbench of the time. A new
                                                                      run with far reference lines catches 28 of 30.
record         no recorded figures yet                                Recorded once the block passes.
=============  =====================================================  ==============================================

Figures of this run:

======================  =============
Figure                  Value
======================  =============
Setup slack, SS         +19.3 ps
Hold slack, FF          +10.3 ps
Clock latency           250 ps
Clock skew              55 ps
Power (workload)        65.7 mW
IR drop                 0.606%
Placed cells            92,185
Utilization (final)     61.2%
Router markers          0
DRC violations          0
======================  =============
