..
   ==========================================================================
   23_release_1_3.rst : release 1.3 from a clean checkout
   ==========================================================================

==========================================================
Run 23: release 1.3 from a clean checkout
==========================================================

Release 1.3 was built in a fresh clone of commit ``1c98966``, with its
build folder empty, by the release procedure:

::

    make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_THREADS=10
    make handoff THREADS=8
    signoff run signoff/tumut_cmd_lp.toml -j 12 --release --out build/signoff_release/tumut_cmd_lp
    signoff run signoff/tumut_column_lp.toml -j 12 --release --out build/signoff_release/tumut_column_lp

``make signoff`` built every layout (release 1.0's block and column, ECO 1,
ECO 2 and the gated block, each with its column) at eight threads, signed
off the gated block and then its column at ten threads, and ran release
1.3's own checks. The release runs went one after the other, the block
first. The sign-off command was at version 1.6d. For the first 35 minutes
three DRC seeds of run 22 (four threads each) shared the machine, and CI
ran beside the release runs. ``--record`` wrote runs/signoff.csv again with
the figures that it held, so the file did not change, and the clone ended
with no change to any committed file.

1. Verdicts
===========

==================================================  ====================================  ==========
Step                                                Verdict                               Time
==================================================  ====================================  ==========
Layouts of the eight levels, from nothing           PASS                                  557 s
Sign-off, tumut_cmd_lp (recorded)                   SIGNOFF PASS, 28 passed               1,229 s
Sign-off, tumut_column_lp (recorded)                SIGNOFF OPEN, 27 passed               1,272 s
Own checks of release 1.3 (twelve steps)            PASS each                             271 s
make signoff                                        PASS (exit 0)                         3,329 s
make handoff                                        PASS, 14 views                        under 60 s
Release, tumut_cmd_lp                               SIGNOFF PASS, 29 passed               738 s
Release, tumut_column_lp                            SIGNOFF FAIL, 28 passed               1,157 s
CI (.ci/run), clean clone of 7772fe2                PASS, 19 passed                       1,105 s
==================================================  ====================================  ==========

The clone lies outside the project's working folder, where the sign-off
command finds no locked files beside it, so the lock check of each run was
not applicable there (it counts one fewer passed item than in run 22); ``signoff
lock`` passed in the working tree, where the locked files are.

2. The gated block
==================

::

    PASS  frozen       7 of 7 items passed, 276 s
    PASS  gatesim      24 of 24 items passed, 543 s
    PASS  mutants      2 of 2 items passed, 702 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tumut_cmd_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

(the release run). The figures were run 22's: setup +25.4 ps at SS, hold
+7.1 ps at FF, 49.564 mW against the goal of 59.1 mW, 8 cells added and 8
removed, none moved, 78 nets rerouted, mutants 90.0% and 90.0% with
survivors 11, 13, 18, 90 and 110. Its final DEF, route DEF, LEF, SS view
and ``reports/lp.txt`` are byte for byte those of run 22's build; the
GDS differs in 810 bytes, all in its date stamps.

3. The gated column
===================

::

    OPEN  electrical   12 of 13 items passed, 16 s
            fail port_buffers: 1226 ports meet logic with no buffer or pad between: ... [open: tool: ...]
    OPEN  drc          3 of 4 items passed, 1270 s
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF OPEN tumut_column_lp (not signed off): 27 passed; open: drc, electrical; not applicable: lock, antenna, rebuilt, faults, record

The release run, where nothing may stay open, ended SIGNOFF FAIL with 28
passed, on the same two items alone; its levels, frozen, goals and record
checks passed (16 of 16 figures as recorded), as release 1.2's column
release run did.

Both open items are the gated column's 'tool:' rows of signoff/pending,
with the counts of run 22 (1,226 ports, 23,087 markers). Power 198.26 mW
against the goal of 236.5 mW; timing through the gated block's views setup
+93.1 ps and hold +21.4 ps.

4. Own checks
=============

::

    PASS clock_tree SS clk  skew        79.0 ps (limit 80), 213.9 ps at u_dsy_ram_1.u_clock_gate.u_icg/CLK to 293.0 ps at u_nbr_line_ram_0.u_macro/clk
    PASS clock_tree TT clk  skew        56.9 ps (limit 80), 158.5 ps at u_dsy_ram_1.u_clock_gate.u_icg/CLK to 215.5 ps at u_nbr_line_ram_0.u_macro/clk
    PASS clock_tree FF clk  skew        45.7 ps (limit 80), 127.5 ps at u_orig_ram_0.u_clock_gate.u_icg/CLK to 173.2 ps at u_nbr_line_ram_0.u_macro/clk

Every step of the summary passed: ECO 1's testbench runs against the frozen
and the ECO RTL, the four-state check on the gated RTL, floorplan and scan
chains, clock trees at SS, TT and FF (both clocks, insertion and skew, the
memory clock gates' pins counted), cell report, view check, flat timing of
the column, scan shift of the eight chains, feedthrough report, reset
response path, memory paths against release 1.2, the gates' enable paths,
the equivalence of the routed netlist with the gated RTL, the abstract
against release 1.2, the view changes report and the power breakdown. The
figures are run 22's.

5. The earlier releases
=======================

After the release runs, the same clone ran the targets of releases 1.2 and
1.1 side by side, each with ``SIGNOFF_ARGS=--record``, four threads for the
layouts and seven for each sign-off run, then ``make handoff_1.2``:

==========================================  ==============================  ==========
Step                                        Verdict                         Time
==========================================  ==============================  ==========
Sign-off, tumut_cmd_eco2 (recorded)         SIGNOFF PASS, 28 passed         1,155 s
Sign-off, tumut_column_eco2 (recorded)      SIGNOFF OPEN, 27 passed         1,707 s
Own checks of release 1.2 (nine steps)      PASS each                       218 s
make signoff_1.2                            PASS (exit 0)                   3,117 s
Sign-off, tumut_cmd_eco1 (recorded)         SIGNOFF PASS, 28 passed         1,132 s
Sign-off, tumut_column_eco1 (recorded)      SIGNOFF OPEN, 27 passed         1,740 s
Own checks of release 1.1 (six steps)       FAIL, clock skew at SS alone    194 s
make signoff_1.1                            FAIL (exit 2)                   3,086 s
make handoff_1.2                            PASS, 14 views                  under 60 s
==========================================  ==============================  ==========

Each gave its recorded verdicts. Release 1.2's own checks, with the clock
tree check and the view comparison of this release, passed with run 20's
figures (``clk`` skew 63.4, 55.9 and 53.4 ps). Release 1.1 failed at its
one recorded miss alone, which signoff/pending lists:

::

    FAIL clock_tree SS clk  skew        85.7 ps (limit 80), 238.5 ps at u_cost.g_stream[0].u_stream.g_slot[1].slot_row[0][10]$_DFF_P_/CLK to 324.2 ps at u_orig_ram_0.u_macro/clk

``make signoff_1.0`` was not run again: memory allowed two sign-offs side
by side, and the session's time not a third pair. Of its scripts only the
clock tree check changed in this release; run on release 1.0's layout in
this clone, it gave the recorded figures (85.7 ps at SS, FAIL as recorded;
69.1 ps at TT and 60.0 ps at FF). The recorded runs left runs/signoff.csv
unchanged and the clone ended with no change to any committed file.

6. Not run here
===============

The DRC seeds of the changed windows ran in run 22's build, not here. CI
ran at ``7772fe2``, whose code is the release's; the later commits change
documents and run records alone.
