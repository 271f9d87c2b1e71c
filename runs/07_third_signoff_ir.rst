..
   ==========================================================================
   07_third_signoff_ir.rst : static drop at the stacked memories
   ==========================================================================

============================================
Run 07: third sign-off and the static drop
============================================

With the M5 straps over the memories widened from 0.216 um to 0.312 um, the
third whole sign-off again passed every check but the static drop, and the
drop grew a little:

::

    FAIL  ir           1 of 2 items passed, 1816 s
            fail drop/VDD: 0.50414 % (at most 0.5), 3.53 mV at u_nbr_line_ram_0.u_macro (78.776, 81.504)
    SIGNOFF FAIL tumut_cmd (not signed off): 27 passed; failed: ir

The M5 straps were therefore not what limited the drop. A map of the drop
from the check's own voltage file, by 10 um tiles, showed the four
128 x 64 memories at 3.1 to 3.5 mV, the 256 x 64 ones at 1.8 to 2.0 mV, the
256 x 128 ones at 1.3 to 1.4 mV, and the cells in the channel between the
two stacked memory columns at up to 2.8 mV, against 1 mV or less elsewhere.
Over a 128 x 64 memory lie 15 M5, 5 M6, but only 2 M7 and 3 M8 straps of
each net, so the memory's current runs up to 5.4 um along the 0.288 um M6
straps before it can climb. The M7 and M8 straps now run at 5.4 um instead
of 10.8 um, over the whole die, and the M5 straps over the memories are back
at 0.216 um. The M9 supply pins keep their pitch and offset, so the column's
feed points stand.

==============================  ==========  ==========  ==========
Figure                          Run 06      Run 07      Run 08
==============================  ==========  ==========  ==========
M5 over memories (um)           0.216       0.312       0.216
M7 and M8 pitch (um)            10.8        10.8        5.4
IR drop, VDD                    0.502%      0.504%      see run 08
Setup slack, SS (ps)            +19.3       +12.6       see run 08
Hold slack (ps)                 +11.1       +8.8        see run 08
==============================  ==========  ==========  ==========
