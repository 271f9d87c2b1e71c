..
   ==========================================================================
   06_second_signoff.rst : second whole sign-off of the block
   ==========================================================================

============================================
Run 06: second whole sign-off of the block
============================================

The block was rebuilt with the fixes of run 05: the reset synchronizers'
test mode as an OR, a clock buffer of its own for each memory, M5 straps of
0.216 um at a 1.08 um pitch over the memories, and the testbench's far
reference run. Crossings, clocks, the RTL comparison and mutants now pass.
Only the static drop and the record failed:

::

    FAIL  ir           1 of 2 items passed, 1596 s
            fail drop/VDD: 0.50186 % (at most 0.5), 3.51 mV at u_nbr_line_ram_0.u_macro (78.776, 81.504)
    PASS  mutants      2 of 2 items passed, 2143 s
    SIGNOFF FAIL tumut_cmd (not signed off): 27 passed; failed: ir, record

The drop on VDD missed by 0.002 points (0.013 mV), still at the stacked
small memories, while VSS passed. The straps over the
memories were widened again, to 0.312 um, the next width of the layer's
width table, at the same pitch (run 07).

==========================  ==========  ==========
Figure                      Run 05      Run 06
==========================  ==========  ==========
Setup slack, SS (ps)        +19.3       +19.3
Hold slack (ps)             +10.3       +11.1
Clock slew, TT (ps)         83.5        32.8
Clock latency (ps)          250         247
Clock skew (ps)             55          46
IR drop, VDD                0.606%      0.502%
Mutants, all / control      83% / 85%   93% / 90%
Lines, branches covered     99.6, 98.7  99.8, 99.4
Power (mW)                  65.7        65.6
Placed cells                92,185      89,522
==========================  ==========  ==========
