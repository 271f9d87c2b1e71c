..
   ==========================================================================
   02_placement_reset_path.rst : test-mode reset path at placement
   ==========================================================================

==================================================
Run 02: placement and the test-mode reset paths
==================================================

The first placement of the full netlist, with scan flops, clock gates, 5%
derates, the 10% memory derate and the clock uncertainty, ended with a worst
setup slack of -573.6 ps. Every register-to-register path met. The worst
paths ran from ``rst_n`` and ``hresetn`` to ``ahb_rsp_hrdata``:

::

    [INFO LPN-0116] The worst path runs from rst_n to ahb_rsp_hrdata[0], with slack -572.516.

The layout flow left ``scan_en`` and ``test_mode`` free so that shift paths
would get hold repair. With ``test_mode`` free, the reset synchronizers'
test bypass carried the reset pins straight into the reset logic, and the
1.0 ns bound on the reset pins then applied to paths that end at an output
port with a 1.25 ns output delay. These paths exist only in test mode.

The constraints were changed so that the layout flow holds ``test_mode`` low
and leaves only ``scan_en`` free, and the shift mode holds both resets
inactive, since nothing may reset the registers while a pattern shifts. The
reset bound then applies in the functional mode alone.

==============================  ==========  ==========
Figure at placement (SS)        Before      After
==============================  ==========  ==========
Worst setup slack (ps)          -573.6      +10.4
Total negative slack (ps)       -573.6      0
Utilization after repair        57%         57%
==============================  ==========  ==========
