..
   ==========================================================================
   03_clock_tree_port_budget.rst : feedthrough bound after the clock tree
   ==========================================================================

====================================================
Run 03: clock trees and the feedthrough bound
====================================================

After the clock trees were built the worst setup slack was -23.3 ps, with
a total of -925.6 ps. The clock trees themselves met their targets
(``clk`` 273.5 to 282.7 ps of insertion and 9.1 ps of skew, ``hclk`` 130.7
to 132.2 ps and 1.5 ps). Most failing ends were the 55 feedthroughs:

::

    Startpoint: ahb_in_hwdata[16] (input port clocked by hclk)
    Endpoint: ahb_out_hwdata[16] (output port clocked by hclk)
      2320.174 2320.174   max_delay
              -16.488   slack (VIOLATED)

The feedthrough bound is written as the 2.0 ns input budget plus the
clock's mean arrival plus 250 ps. The constraints had been read again after
the tree but before the parasitics were estimated, so the mean arrival of
``hclk`` came out as 70 ps where the tree gives 128 ps, and the bound was
58 ps too tight. The path itself took 123 ps. The flow now estimates the
parasitics first and reads the constraints after, both after the tree and
after global routing.

The remaining misses (-23 ps in the luma downsampler's six-tap sum and
-22 ps in the parameter unit's luma sum) were left to repair, and closed in
the next run.

=============================  ==========  ==========
Figure after the tree (SS)     Before      After
=============================  ==========  ==========
Worst setup slack (ps)         -23.3       +2.6
Total negative slack (ps)      -925.6      0
Worst hold slack (ps)          +15.0       +2.0
=============================  ==========  ==========
