..
   ==========================================================================
   01_first_synthesis.rst : cell count and outline from the first netlist
   ==========================================================================

==========================================
Run 01: first synthesis and the outline
==========================================

The first synthesis of the whole RTL at four lanes gave 76,230 cells, 15,526
of them registers, and 16,622 um2 including the 5,658 um2 of the eight
memories. The plan had estimated about 50,000 cells and 6,000 um2 of logic,
and an outline of 430 rows (185.8 um by 116.1 um).

::

    cells 76230
    registers 15526
    area 16622.049

The sizing parameter could not follow the cell count down to two lanes. At
two lanes a 16 x 16 candidate takes 128 cycles, and the eleven candidates of
a job 1,408 cycles, against the 760-cycle limit on sustained 16 x 16 jobs.
The block keeps four lanes, and the outline was recomputed for 54% starting
utilization: 528 rows by 4,224 sites (228.1 um by 142.6 um), exactly 1.6 to
1 on the grid.

The largest contributors were the predictor's reference selection (about
11,000 cells) and the cost unit's five SATD streams (about 17,600 cells).
A later rebalancing of the predictor's stages brought the netlist to 69,322
cells and 16,084 um2 with no change of function.

==============  ===========  ===========
Figure          Run 01       Current
==============  ===========  ===========
Cells           76,230       69,322
Registers       15,526       15,649
Area (um2)      16,622       16,084
Rows            430 (plan)   528
==============  ===========  ===========
