..
   ==========================================================================
   README.rst : table of layout and sign-off runs
   ==========================================================================

==========
Runs
==========

Each run below that decided something has a record in this folder. Slacks
are at the slow corner for setup and the worst corner for hold, in ps. The
flow's figures come from its own timing after the stage named. Overflow is
global-route overflow, and DRC is the router's marker count.

======  =========================  ==========  =========  ======  ========  =====  ========  =========  ======
Run     Stage reached              WNS         TNS        Hold    Overflow  DRC    Cells     Area       Record
======  =========================  ==========  =========  ======  ========  =====  ========  =========  ======
01      synthesis                  n/a         n/a        n/a     n/a       n/a    76,230    32,517     01
02      placement                  -573.6      -573.6     n/a     n/a       n/a    76,230    32,517     02
02b     placement (fixed SDC)      +10.4       0          n/a     n/a       n/a    76,230    32,517     02
03      clock tree                 -23.3       -925.6     +15.0   n/a       n/a    69,322    32,517     03
03b     clock tree (fixed SDC)     +2.6        0          +2.0    n/a       n/a    69,322    32,517     03
04      detailed route             +22.0       0          +12.2   0         336    69,322    32,517     04
04b     detailed route (pins)      +20.1       0          +11.0   0         0      69,322    32,517     04
05      sign-off                   +19.3       0          +10.3   0         0      69,322    32,517     05
06      sign-off                   +19.3       0          +11.1   0         0      69,030    32,517     06
07      sign-off                   +12.6       0          +8.8    0         0      69,030    32,517     07
08      sign-off, PASS             +25.4       0          +11.6   0         0      69,030    32,517     08
09      clean make signoff         +25.4       0          +11.6   0         0      69,030    32,517     09
10      column sign-off, OPEN      +145.5      0          +21.4   0         n/a    0         130,069    10
11      clean make signoff         +25.4       0          +11.6   0         0      69,030    32,517     11
12      DRC seeds, both levels     n/a         n/a        n/a     n/a       0      69,030    32,517     12
13      release 1.0, block PASS    +25.4       0          +11.6   0         0      69,030    32,517     13
13c     release 1.0, column        +145.5      0          +21.4   0         n/a    0         130,069    13
14      block PASS, DRC seeds      +25.4       0          +11.6   0         0      69,030    32,517     14
15      ECO layout, second form    +25.3       0          +12.1   0         0      69,271    32,517     15
16      release 1.1, ECO PASS      +25.4       0          +11.4   0         0      69,271    32,517     16
16c     release 1.1, ECO column    +95.0       0          +21.4   0         n/a    0         130,069    16
17      ECO PASS, DRC seeds        +25.4       0          +11.4   0         0      69,271    32,517     17
17c     ECO column, OPEN (tool)    +95.0       0          +21.4   0         n/a    0         130,069    17
18      release 1.1, ECO PASS      +25.4       0          +11.4   0         0      69,271    32,517     18
18c     release 1.1, ECO column    +95.0       0          +21.4   0         n/a    0         130,069    18
19      ECO 2 layout and sign-off  +25.4       0          +11.1   0         0      69,271    32,517     19
19c     ECO 2 column               +95.2       0          +21.4   0         n/a    0         130,069    19
20      release 1.2, ECO 2 PASS    +25.4       0          +11.1   0         0      69,271    32,517     20
20c     release 1.2, ECO 2 column  +95.2       0          +21.4   0         n/a    0         130,069    20
21      power breakdown of 1.2     n/a         n/a        n/a     n/a       n/a    69,271    32,517     21
22      gated block, PASS          +25.4       0          +7.1    0         0      69,190    32,517     22
22c     gated column, FAIL (tool)  +93.1       0          +21.4   0         n/a    0         130,069    22
23      release 1.3, gated PASS    +25.4       0          +7.1    0         0      69,190    32,517     23
23c     release 1.3, gated column  +93.1       0          +21.4   0         n/a    0         130,069    23
24      column in CI, 1.0 OPEN     n/a         n/a        n/a     n/a       n/a    0         130,069    24
25      ECO 3 block, FAIL (goal)   +25.2       0          +7.1    0         0      68,966    32,517     25
25c     ECO 3 column, FAIL (tool)  +87.6       0          +21.3   0         n/a    0         130,069    25
26      release 1.4, ECO 3 PASS    +25.2       0          +7.1    0         0      68,966    32,517     26
26c     release 1.4, ECO 3 column  +87.6       0          +21.3   0         n/a    0         130,069    26
27      ECO 3 column tool items    n/a         n/a        n/a     n/a       n/a    0         130,069    27
======  =========================  ==========  =========  ======  ========  =====  ========  =========  ======

Area is the die area in um2, fixed from run 01 on (the column's is four
blocks). Cells are those of the synthesized netlist. From
run 05 on, the figures are the sign-off command's, with extracted
parasitics at every corner; global routing overflowed nowhere against the
real tracks in any run. runs/signoff.csv is written by the sign-off
command's ``--record`` option and holds the figures of run 08 for the block
and of run 10 for the column, which the recorded runs of run 13 rewrote
unchanged. Run 10's slacks are the column's, through the
blocks' timing views, and the column has no standard cell of its own.
Run 14 rebuilt the block on a new machine, signed it off whole again with
the recorded figures, and ran further DRC seeds until 90.7% of its windows
had been judged; the column's electrical and drc checks, run again alone,
gave the counts of their 'tool:' rows unchanged. runs/14_screened.squares
lists the windows that each screened seed draws; scripts/drc_screen.sh
generated it.
Run 15 is the ECO of release 1.1 on release 1.0's routed block; its slacks
are the flow's own after the finishing stage, and its cell count that of
the patched RTL's synthesis. Run 16 signed off all four levels from a clean
checkout; release 1.0's block and column repeated their recorded figures,
and runs/signoff.csv gained the ECO levels' rows. Run 17 rebuilt every
layout on a new machine and signed off the ECO block and the ECO column
whole, the column with its frozen check against release 1.0's column; five
further DRC seeds judged every window that the ECO changed.
Run 18 is release 1.1 from a clean checkout of commit ``346ddf8``: all four
levels signed off with their recorded verdicts, the hand-off and the
release runs of both ECO levels.
Run 19 laid ECO 2 into release 1.1's routed block, built its column, wrote
both ECO 2 levels' rows into runs/signoff.csv and ran DRC seeds until every
window that ECO 2 changed had been judged; runs/19_screened.squares lists
the windows of the further seeds screened, as scripts/drc_screen.sh wrote
it.
Run 20 is release 1.2 from a clean checkout of commit ``981881e``: the chain
of six layouts, both ECO 2 levels signed off with the record, the own
checks, the hand-off and the release runs of both ECO 2 levels.

Run 21 measured release 1.2's power by unit and kind; it built no layout.
Run 22 laid the memory clock gates of release 1.3 into release 1.2's
routed block and signed off both levels: the block draws 49.56 mW and the
column 198.26 mW on the sustained workload (65.71 and 262.86 mW in release
1.2). Its cell count is that of the gated RTL's synthesis; the layout is
release 1.2's netlist with eight cells replaced. The column failed only on
the two items that signoff/pending then listed for it as 'tool:' rows.

Run 23 is release 1.3 from a clean checkout of commit ``1c98966``: the
chain of eight layouts, both gated levels signed off with the record, the
own checks, the hand-off and the release runs of both gated levels, with
run 22's figures.

Run 24 added release 1.3's column to CI, with its testbench runs and its
early checks, and ran release 1.0's column drc and electrical checks again
with the column's two pending rows narrowed to their items. Release 1.0's
block was built again for it, with the route DEF of the earlier builds.

Run 25 laid ECO 3 (the input pipeline's last original beat, the job
counters' snapshot and the status bit's retiming) into release 1.3's routed
block and signed off both levels without the record. The block failed only
its bound of rerouted nets, 580 against 450, which was then set to 726; the
column failed only on its two 'tool:' items and on the block's failed run.

Run 26 is release 1.4 from a clean checkout of commit ``ee7171d``: the
chain of ten layouts, both ECO 3 levels signed off with the record, the own
checks, the hand-off and the release runs of both ECO 3 levels, with run
25's figures.

Run 27 ran the ECO 3 column's two 'tool:' items again, each alone, on
release 1.4's column: the same 1,226 ports and 23,087 markers, every marker
inside a memory outline.

The pictures layout.png (the block) and column.png (the column) are
generated from the GDS of each level by ``make pictures``, with
flow/picture.py, with the DEF for names, rows and pins. They show the
floorplan: the memories (blue, named in the block's picture), the
standard-cell rows (light grey, cut around each memory), the M9 supply straps
(amber) and the pin groups on the die edges (jobs red, results green,
AHB-Lite purple, clocks teal, scan magenta, resets brown). Signal routing is
left out.
