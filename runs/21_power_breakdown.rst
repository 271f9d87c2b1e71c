..
   ==========================================================================
   21_power_breakdown.rst : power of release 1.2 by unit, kind and gate
   ==========================================================================

===========================================================
Run 21: power of release 1.2 by unit, kind and clock gate
===========================================================

Release 1.2 draws 65.71 mW on the sustained workload (sign-off command,
typical corner, ``func`` mode, the whole ``workload`` run), and the column
262.76 mW in its release run. The target of release 1.3 is 10% less. This
run measured where the block's power goes, for the plan in section 15 of the
specification. No layout was built.

The inputs were release 1.2's own sign-off run of the block, from run 20's
clean build of commit ``981881e`` (report.json, power/instances.tsv and
activity/activity.tcl), its final netlist, and ECO 1's synthesized netlist
and sources for the register trace:

::

    python3 scripts/power_breakdown.py RUN20/signoff/tumut_cmd_eco2 build/tumut_cmd_eco2/final.v
    make eco_sources
    tests/power_probe/run.sh

1. Breakdown
============

``scripts/power_breakdown.py`` sums the command's instance table by kind
and by unit and adds the limits' fixed memory power (``power.macro_mw``).
Its sum matched ``power_mw`` to 0.01 mW:

::

    power_mw 65.71, instances and memory additions sum to 65.71
    kind                         cells        mW    share
    memory macros (Liberty)           8     22.60    34.4%
    memory macros (limits)            8     16.00    24.3%
    registers                     15649     14.21    21.6%
    clock tree buffers             1068      6.72    10.2%
    logic                         72308      6.05     9.2%
    clock gates                     122      0.14     0.2%
    registers on the clock trees 15649, behind a clock gate 6114 (39.1%)

The memory macros' Liberty views charge 1.345 pJ on each edge of the clock
pin, with no condition on the chip enable, so each macro draws 2.69 mW at
1 GHz whether it is accessed or not. That is the largest share of the
block, and the only large one that the design can change, since the limits'
16 mW are fixed. The clock figure of the command (6.86 mW) is the tree
buffers and the gates together.

2. Idle shares
==============

``tests/power_probe`` traces the workload run on ECO 1's RTL and counts,
for each unit, the cycles in which none of its registers changes. All
15,649 registers of the synthesized netlist were found in the trace. Over
the 10,043 cycles from the first job beat to the last result:

=========================  =========  ============  ======================
Unit                       Registers  Idle share    Quiet registers (<10%)
=========================  =========  ============  ======================
u_cclm                     3,947      77.4%         99.9%
u_job_input                1,511      62.8%         73.9%
u_ahb_regs                 444        45.0%         89.2%
u_cost                     3,828      1.4%          28.1%
u_predictor                4,468      0.9%          90.5%
u_engine                   526        1.2%          97.1%
u_rank, u_result           287        98.9, 99.7%   100%
=========================  =========  ============  ======================

The memories' chip enables were high in 53.5% (orig), 31.2% (dsy), 7.9%
(nbr_line) and 13.4% (nbr_cclm) of the window's cycles, and in 51.3%,
29.9%, 7.6% and 12.8% of the whole run, which is what the sign-off
activity gives to four decimals. The probe's figures of the 122 existing
gates agree with the sign-off activity to six decimals.

3. Result
=========

The specification's section 15 takes these tables and ranks the measures.
Gating each memory's clock with its chip enable is estimated to save
17.1 mW, more than all the other measures together (at most 6.3 mW), and
is the only one that leaves the register tree as it stands.

4. Not checked
==============

The ``u_ahb_regs`` idle share counts the bench's random bus traffic, which
loads its ``hclk`` data registers every cycle. The trace is of registers in
a zero-delay simulation, so the idle shares say nothing of glitches in the
logic. Only the 16 x 16 workload with default registers was traced. The
estimates of measures 2 to 8 were not checked by a layout.
