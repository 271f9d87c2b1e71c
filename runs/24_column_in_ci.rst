..
   ==========================================================================
   24_column_in_ci.rst : release 1.3's column in CI, narrowed column rows
   ==========================================================================

==================================================================
Run 24: release 1.3's column in CI, release 1.0's column rows
==================================================================

CI ran release 1.0's column, but neither the testbench runs nor the early
checks of release 1.3's column (``tumut_column_lp``), whose ``errors``,
``ready_holdoff`` and ``ready_holdoff`` at 2.0 ns runs judge the request
synchronizer's hold-off. scripts/ci.sh now runs that column with
``--only lock,design,bench`` beside the release's block, and ``--early`` on
its synthesized netlist after release 1.0's column. The current release is
one variable at the top of the script (``RELEASE=lp``), from which the
configurations, the make targets (``lp_sources``, ``lp_synth`` and the new
``lp_column_synth``, the first step of ``lp_column`` alone) and the build
folders are named.

CI places release 1.0's RTL alone, and release 1.3 is an ECO of a routed
block, so no placed view of release 1.3's RTL exists in CI. The column's
early run reads the views of CI's placed block, as release 1.0's column
does. Release 1.0's block, built again here, has an abstract byte for byte
equal to build/tumut_cmd_lp/tumut_cmd.lef, so the ports and pins are the
same. Paths through the logic that the ECOs changed inside the block are
judged only by the whole run.

signoff/pending listed release 1.0's column by whole checks
(``tumut_column:drc``, ``tumut_column:electrical``). They are narrowed to
``tumut_column:drc:rule/M4.W.3`` and ``tumut_column:electrical:port_buffers``,
as the later columns' rows are. Their reasons keep their facts and now
name run 24 among the runs that gave the counts.

1. CI steps and times
=====================

The whole CI (``.ci/run``, four threads) ran in a scratch clone of commit
``09121aa`` with these changes and a build folder of its own, from nothing:
22 steps passed in 1,145 s, inside the aim of 20 minutes. The three new
steps took 55 s of it. The times of the new steps were:

==============================================  ==========================  ==========
Step                                            Verdict                     Time
==============================================  ==========================  ==========
signoff tumut_column_lp, lock, design, bench    PARTIAL, 2 passed (lock     44 s
                                                not applicable in a clone)
lp column netlist (``make lp_column_synth``)    PASS                        0 s
signoff lp column early                         PARTIAL, 3 passed           11 s
Steps already in CI (19)                        PASS                        1,090 s
Whole CI                                        22 passed, 0 failed         1,145 s
==============================================  ==========================  ==========

In the working tree, where the locked files are, the same two runs took
50 s (lock, design and bench, 3 passed, all 18 bench items) and 10 s
(early, 4 passed, with CI's placed views from the clone). Release 1.0's
column steps (36 s, 0 s and 12 s) were kept. The clone's column netlist
equals build/tumut_column_lp/synth.v of ``make lp``.

::

    PASS  bench        18 of 18 items passed, 49 s
    PASS  constrained  19 of 19 items passed, 9 s
            note: timed by set_max_delay alone, with no port budget: ahb_in_haddr[0], ahb_in_haddr[1], ahb_in_htrans[0], ahb_in_hwdata[14], ahb_in_hwdata[15] and 67 more
    PASS  exceptions   3 of 3 items passed, 9 s
    PASS  sdc          29 of 29 items passed, 10 s

2. Broken hold-off
==================

In the clone, eco/eco1_rtl.patch was edited twice, ``make
lp_sources`` was run, and the column's CI step was run as CI runs it. The
first edit removed the hold-off (``config_request_sync_active =
crossing_active_clk``). The second shortened it by one ``clk`` cycle:

::

    -+  assign config_request_sync_active = crossing_active_clk & status_settled;
    ++  assign config_request_sync_active = crossing_active_clk & (status_settle_count >= 4'(STATUS_SETTLE_CYCLES - 1));

Both made the column step fail with exit 1, which stops CI:

::

    FAIL  bench        17 of 18 items passed, 40 s
            fail run/test=ready_holdoff,period_ns=2.0: BENCH FAIL, after: ERROR 172.000 ns, block 0 cycle 86: job_ready high after rising clk edge 14 after rst_n rose, expected low through edge 20
    FAIL  bench        17 of 18 items passed, 49 s
            fail run/test=ready_holdoff,period_ns=2.0: BENCH FAIL, after: ERROR 184.000 ns, block 0 cycle 92: job_ready high after rising clk edge 20 after rst_n rose, expected low through edge 20

The block's bench (``tumut_cmd_lp``, lock, design and bench) failed on the
first edit (``rst_copy_pulse``) but passed on the second, 16 of 16 items,
so only the new column step catches the shorter hold-off. The patch was
restored and the clone deleted.

3. Release 1.0's column with the narrowed rows
==============================================

build/tumut_column did not exist, and build/tumut_cmd held release 1.0's
block only through routing, with no abstract, GDS or timing views. Release
1.0's block was therefore built again in a folder of its own, and the
column from it, at four threads (3 min 23 s):

::

    make BUILD=build/release_1_0_block THREADS=4 gds views column
    signoff run signoff/tumut_column.toml --only drc,electrical -D block_views=build/release_1_0_block \
        -j 4 -v --out build/signoff_column_1_0_narrow

Its route DEF is byte for byte that of build/tumut_cmd, and the column's
pin check passed (all 1242 column pins). The run gave:

::

    OPEN  electrical   12 of 13 items passed, 20 s
            fail port_buffers: 1226 ports meet logic with no buffer or pad between: ahb_in_haddr[0], ahb_in_haddr[10], ahb_in_haddr[11], ahb_in_haddr[1], ahb_in_haddr[2] and 1221 more [open: tool: ...]
            note: neither Liberty nor the SDC limits fanout
    OPEN  drc          3 of 4 items passed, 2288 s
            fail rule/M4.W.3: 23087 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (93.54, 542.02) in tumut_column, (93.76, 542.02) in tumut_column, (94.08, 542.40) in tumut_column and 23084 more; stock blocks have none [open: tool: ...]
            note: the deck ran on 267 of the die's 1334 windows; --seed draws others
            note: 414088 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL tumut_column (not signed off): 0 passed; open: drc, electrical; not run: lock, design, bench, ...

Both 'tool:' items were tried again and fail with the counts of their rows
(1,226 ports, 23,087 markers), and nothing else fails, so the narrowed rows
cover all that fails and both checks are OPEN on them alone. Every other item passed:
slew and capacitance in both modes at SS, TT and FF (worst slew 0.095 ns
against 0.32 ns, worst load 14.02 fF against 92.16 fF), the GDS against the
database and the deck itself. The run took 38 minutes. scripts/drc_coverage.py,
run on its folder with the block's DEF and the memories' LEFs, places all
23,087 markers inside memory outlines, none outside. ``signoff validate
signoff/tumut_column.toml`` reads the configuration, and ``signoff lock``
passes with the narrowed rows (0 of 61 locked files changed, 0 pending rows
not on the locked list).

4. Not covered
==============

The early run of release 1.3's column judges its constraints through
release 1.0's placed block, so an arc that the ECOs changed (the request
synchronizer's hold-off, the memory clock gates) is judged only by the
whole run of ``make signoff``. The column's DRC judged 267 of its 1334
windows (20.0%), the default draw, and fanout is not judged, because
neither Liberty nor the SDC limits it. ``make signoff_1.0`` was not run;
its column would read the same two rows. The full CI was not run on the
broken patch, only the column's step. The lock check is not applicable in
a clone, so the CI times count no lock items. The 1,145 s of CI leave 55 s
of the 20-minute aim.
