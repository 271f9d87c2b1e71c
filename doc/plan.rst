..
   ==========================================================================
   plan.rst : Tumut-CMD specification, floorplan and clocking
   ==========================================================================

====================================
Tumut-CMD chroma intra mode decision
====================================

1. Overview
===========

Tumut-CMD chooses the chroma intra mode of one H.266 coding block. A job
carries one 4:2:0 chroma block of N x N samples (N = 4, 8, 16 or 32, 10-bit),
its neighbours and its co-located reconstructed luma. The block evaluates
eleven candidates for the Cb and Cr planes together and sends the best three,
with their costs and residual codings, on a valid-only result stream.

The block is an ASAP7 hard macro clocked at 1.0 GHz (``clk``). A 400 MHz
fabric clock (``hclk``) runs the AHB-Lite register slave. The block holds
eight single-port SRAM macros and is planned at about 50,000 standard cells.
Two levels are signed off: the block ``tumut_cmd`` and the four-high abutted
column ``tumut_column``.

Ports, registers and result fields are tabulated in the interface document
(Tumut-CMD interface). This document defines the function, the arithmetic,
the schedule, the floorplan and the clocking. The Python reference model in
``model/`` follows it bit for bit.

Throughout, ``>>`` is an arithmetic right shift (floor), ``Clip1(v)`` is
``min(max(v, 0), 1023)``, ``Log2`` is the base-2 logarithm of a power of two,
and ``FloorLog2(v)`` is the position of the leading one of ``v > 0``.

2. Jobs
=======

2.1 Beat sequence
-----------------

A job is a sequence of 128-bit beats on the job stream, in this order:

=================  ==================  ======================================
Section            Beats               Content of one beat
=================  ==================  ======================================
header             1                   job parameters, bit 127 set
neighbours         4N + 1              one neighbour position
originals          N*N/4               Cb and Cr at four positions of a row
luma               N*N/2               a 4 x 2 tile of reconstructed luma
=================  ==================  ======================================

For N = 16 a job is 1 + 65 + 64 + 128 = 258 beats. Every sample travels in a
16-bit container whose six upper bits are zero. Bit 127 of a beat is therefore
set only in a header.

2.2 Header beat
---------------

The header fields are listed below. Bits not listed are ignored.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
1:0        size         0: N = 4, 1: N = 8, 2: N = 16, 3: N = 32
8:2        luma_mode    intra mode of the co-located luma block, 0 to 66
24:9       lambda       Lagrange multiplier, unsigned, 8 fractional bits
30:25      tag          returned with the result
37:31      avail_top    available top neighbour positions: 0, or N to 2N
44:38      avail_left   available left neighbour positions: 0, or N to 2N
45         ctu_top      the block's top edge is a CTU top edge
127        marker       1
=========  ===========  ===================================================

A ``luma_mode`` above 66, or an availability count between 1 and N - 1 or
above 2N, is reserved. The results of such a job are not specified, but the
block keeps its schedule and its framing.

2.3 Neighbour beats
-------------------

Neighbour beat k carries one position of the reference lines:

* k = 0: the corner, chroma position (-1, -1);
* k = 1 to 2N: top position x = k - 1, chroma position (x, -1);
* k = 2N + 1 to 4N: left position y = k - 2N - 1, chroma position (-1, y).

Each beat holds the position's Cb and Cr and the six luma samples of its
six-tap window. For chroma position (x, y) the window rows are
r0 = 2y and r1 = 2y + 1 and the columns are 2x - 1, 2x and 2x + 1.

=========  ======  ============================
Bits       Name    Sample
=========  ======  ============================
15:0       cb      Cb(x, y)
31:16      cr      Cr(x, y)
47:32      w0      Y(2x - 1, r0)
63:48      w1      Y(2x, r0)
79:64      w2      Y(2x + 1, r0)
95:80      w3      Y(2x - 1, r1)
111:96     w4      Y(2x, r1)
127:112    w5      Y(2x + 1, r1)
=========  ======  ============================

The source substitutes unavailable Cb and Cr samples as H.266 does for
intra reference samples (H.266, clause 8.4.5.2.8, reference sample
substitution process), so the reference lines are always complete. The luma of
the corner beat is not used.

2.4 Original beats
------------------

Original beat b carries row y = b / (N/4) (integer division) and columns
x0 .. x0 + 3 with x0 = 4 (b mod N/4), in raster order:

=========  ========================
Bits       Sample
=========  ========================
63:0       Cb(x0 + i, y) at 16i
127:64     Cr(x0 + i, y) at 64 + 16i
=========  ========================

2.5 Luma beats
--------------

Luma beat b carries the luma tile of rows 2j and 2j + 1 and columns
4i .. 4i + 3, with j = b / (N/2) and i = b mod (N/2), in raster order of the
tiles. Bits 16c + 15 : 16c hold Y(4i + c, 2j) and bits 64 + 16c + 15 : 64 + 16c
hold Y(4i + c, 2j + 1), for c = 0 to 3.

2.6 Stream rules
----------------

A beat moves on a rising edge of ``clk`` at which ``job_valid`` and
``job_ready`` are both high. ``job_data`` must be stable while ``job_valid``
is high and ``job_ready`` is low. ``job_valid`` may fall before its beat
moves, and no beat is then taken. The block counts beats and knows each job's
length from its header. Bit 127 is examined only where a header is expected.
A beat that arrives where a header is expected without bit 127 is accepted and
dropped. This is also how the input finds the next job after a compute reset
(section 9.2).

3. Candidates
=============

The eleven candidates are evaluated in index order for every job.

=====  =====================  =========================================
Index  Candidate              Prediction
=====  =====================  =========================================
0      planar                 H.266 mode 0, or mode 66 (see below)
1      vertical               H.266 mode 50, or mode 66
2      horizontal             H.266 mode 18, or mode 66
3      DC                     H.266 mode 1, or mode 66
4      derived mode (DM)      H.266 mode ``luma_mode``
5      LM (left and top)      H.266 mode 81, one model
6      LM left                H.266 mode 82, one model
7      LM top                 H.266 mode 83, one model
8      MM (left and top)      two models on the sample set of mode 81
9      MM left                two models on the sample set of mode 82
10     MM top                 two models on the sample set of mode 83
=====  =====================  =========================================

As in H.266 (clause 8.4.3, derivation process for chroma intra prediction
mode), the one of candidates 0 to 3 whose mode equals ``luma_mode`` uses
mode 66 instead, so the derived mode never duplicates another candidate.

A candidate is available unless it is one of these cases:

* candidates 5 and 8 when ``avail_top`` and ``avail_left`` are both 0;
* candidates 6 and 9 when ``avail_left`` is 0;
* candidates 7 and 10 when ``avail_top`` is 0.

A candidate that is unavailable or masked by ``CAND_MASK`` keeps its slot in
the schedule and is left out of the ranking.

4. Prediction
=============

4.1 Reference lines
-------------------

For each plane the references are ``p(x, -1)`` for x = -1 .. 2N - 1 and
``p(-1, y)`` for y = 0 .. 2N - 1, taken from the neighbour beats. No reference
smoothing is applied, since H.266 filters chroma references in no intra mode.

Angular modes use two arrays in H.266's notation, for a block processed in its
own orientation (vertical modes, 34 to 66) or transposed (horizontal modes, 2
to 33):

* main: ``refMain[k] = p(k - 1, -1)`` for vertical modes and
  ``p(-1, k - 1)`` for horizontal modes, k = 0 .. 2N;
* side: ``refSide[k] = p(-1, k - 1)`` for vertical modes and
  ``p(k - 1, -1)`` for horizontal modes, k = 0 .. 2N.

4.2 Planar, DC, horizontal and vertical
---------------------------------------

These follow H.266 clauses 8.4.5.2.11 (planar), 8.4.5.2.12 (DC) and
8.4.5.2.13 (angular, modes 18 and 50) for a square chroma block, with
n = Log2(N)::

    planar:  predV = ((N-1-y) p(x,-1) + (y+1) p(-1,N)) << n
             predH = ((N-1-x) p(-1,y) + (x+1) p(N,-1)) << n
             pred  = (predV + predH + N*N) >> (2n + 1)
    DC:      dc    = (sum over i = 0..N-1 of p(i,-1) + p(-1,i) + N) >> (n + 1)
    H (18):  pred  = p(-1, y)
    V (50):  pred  = p(x, -1)

The position-dependent filter then applies, with s = (2n - 2) >> 2 (0, 1, 1
and 2 for N = 4, 8, 16 and 32), wT = 32 >> ((2y) >> s) and
wL = 32 >> ((2x) >> s), where a shift by 6 or more gives 0::

    planar, DC:  pred' = pred + ((wL (p(-1,y) - pred) + wT (p(x,-1) - pred) + 32) >> 6)
    V (50):      pred' = Clip1(pred + ((wL (p(-1,y) - p(-1,-1)) + 32) >> 6))
    H (18):      pred' = Clip1(pred + ((wT (p(x,-1) - p(-1,-1)) + 32) >> 6))

4.3 Angular modes
-----------------

Modes 2 to 66 other than 18 and 50 follow H.266 clause 8.4.5.2.13 for
chroma. ``intraPredAngle`` comes from H.266 Table 25 (modes 2 to 66); for a
horizontal mode the block is predicted transposed (x and y exchanged, main and
side arrays as in 4.1) and the result transposed back. With A the angle of the
mode, in the block's own orientation (lane x, row y)::

    pos    = (y + 1) A
    i      = pos >> 5
    f      = pos & 31
    pred   = ((32 - f) refMain[x + i + 1] + f refMain[x + i + 2] + 16) >> 5

For A < 0 the main array is extended to negative indices from the side array,
``refMain[k] = refSide[min((-k invA + 256) >> 9, N)]`` for k = -N .. -1, with
invA the inverse angle ``Round(16384 / abs(A))`` of H.266 (512, 565, 630, 712,
819, 910, 1024, 1170, 1365, 1638, 2048, 2731, 4096, 5461, 8192 and 16384 for
``abs(A)`` = 32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2 and 1). Where f is
0, ``refMain[x + i + 2]`` has weight 0 and its value does not matter.

The position-dependent filter applies to modes with A > 0 whose scale
``sA = min(2, n - (FloorLog2(3 invA - 2) - 8))`` is 0 or more. For
x < min(3 << sA, N)::

    wL    = 32 >> ((2x) >> sA)
    left  = refSide[y + (((x + 1) invA + 256) >> 9) + 1]
    pred' = pred + ((wL (left - pred) + 32) >> 6)

Modes with A <= 0 other than 18 and 50 are not filtered.

4.4 Downsampled luma
--------------------

The block's luma is downsampled with the H.266 six-tap filter (clause
8.4.5.2.14, cross-component prediction, ``sps_chroma_vertical_collocated_flag``
equal to 0)::

    dsY(x, y) = (Y(2x-1,2y) + 2 Y(2x,2y) + Y(2x+1,2y)
               + Y(2x-1,2y+1) + 2 Y(2x,2y+1) + Y(2x+1,2y+1) + 4) >> 3

Column -1 of the block's luma is ``w2`` and ``w5`` of left neighbour beat y
(rows 2y and 2y + 1). When ``avail_left`` is 0, column -1 is replaced by
column 0, as H.266 pads the luma array when the left neighbours are absent.

Each neighbour position other than the corner gets a downsampled luma value
``nY`` from its beat's window::

    nY = (w0 + 2 w1 + w2 + w3 + 2 w4 + w5 + 4) >> 3

For top positions of a block whose ``ctu_top`` is 1, only the row above is
used::

    nY = (w3 + 2 w4 + w5 + 2) >> 2

When ``avail_left`` is 0, the window of top position 0 takes ``w1`` for ``w0``
and ``w4`` for ``w3``.

4.5 Linear models (candidates 5 to 7)
-------------------------------------

The sample counts and positions follow H.266 clause 8.4.5.2.14 for a square
N x N block. With T = ``avail_top`` and L = ``avail_left``:

============  =====================  =====================
Candidate     top count nT           left count nL
============  =====================  =====================
5 (LT)        N if T > 0, else 0     N if L > 0, else 0
6 (L)         0                      L
7 (T)         T                      0
============  =====================  =====================

``q`` is 0 for candidate 5 when nT and nL are both non-zero, and 1 otherwise.
For each side with count nS > 0, ``cnt = min(nS, 2 << q)`` positions are
picked at ``start + i step``, i = 0 .. cnt - 1, with ``start = nS >> (2 + q)``
and ``step = max(1, nS >> (1 + q))``. The picked top positions come first and
the left ones after them, giving four points P0 .. P3 with luma ``nY`` and
chroma C (Cb or Cr, one model per plane).

The points are grouped and sorted as H.266 does::

    minIdx = [0, 2], maxIdx = [1, 3]
    if Y[minIdx[0]] > Y[minIdx[1]]: swap(minIdx[0], minIdx[1])
    if Y[maxIdx[0]] > Y[maxIdx[1]]: swap(maxIdx[0], maxIdx[1])
    if Y[minIdx[0]] > Y[maxIdx[1]]: swap(minIdx, maxIdx)
    if Y[minIdx[1]] > Y[maxIdx[0]]: swap(minIdx[1], maxIdx[0])
    maxY = (Y[maxIdx[0]] + Y[maxIdx[1]] + 1) >> 1,  maxC likewise
    minY = (Y[minIdx[0]] + Y[minIdx[1]] + 1) >> 1,  minC likewise

The model (a, k, b) comes from the slope derivation of section 4.7, and the
prediction is ``Clip1(((dsY(x, y) a) >> k) + b)``.

4.6 Two-model variants (candidates 8 to 10)
-------------------------------------------

Candidates 8, 9 and 10 use every neighbour position of the sets of
candidates 5, 6 and 7: top positions 0 .. nT - 1 in order, then left
positions 0 .. nL - 1. With cnt = nT + nL samples::

    mean = floor(sum of nY / cnt)          (exact integer division)
    class 0: samples with nY <= mean
    class 1: samples with nY >  mean

In each class the minimum is the first sample in set order with the smallest
``nY`` and the maximum the first with the largest. Their luma and chroma give
minY, minC, maxY and maxC, and section 4.7 gives the class model. When class 1
is empty it takes class 0's model. The prediction of position (x, y) uses
class 0's model if ``dsY(x, y) <= mean`` and class 1's otherwise.

4.7 Slope derivation
--------------------

This is the divide of H.266 clause 8.4.5.2.14, by leading-one normalization
and the 16-entry reciprocal table ``DivSig = {0, 7, 6, 5, 5, 4, 4, 3, 3, 2,
2, 1, 1, 1, 1, 0}``::

    diff = maxY - minY
    if diff == 0:  a = 0, k = 0, b = minC
    else:
        diffC = maxC - minC
        x     = FloorLog2(diff)
        norm  = ((diff << 4) >> x) & 15
        x     = x + (norm != 0)
        y     = FloorLog2(|diffC|) + 1 if diffC != 0 else 0
        a     = (diffC (DivSig[norm] | 8) + ((1 << y) >> 1)) >> y
        k     = 3 + x - y
        if k < 1:  k = 1,  a = 0 if a == 0 else (15 if a > 0 else -15)
        b     = minC - ((a minY) >> k)

``a`` lies in -15 .. 15, ``k`` in 0 .. 13 and ``b`` in -7,672 .. 8,696.

5. Cost
=======

5.1 Residuals
-------------

For each position, ``rCb = Cb - predCb`` and ``rCr = Cr - predCr``. With the
joint sign s (+1, or -1 when ``JOINT_CTRL.sign`` is 1), three joint residuals
are formed::

    d1 = rCr - ((s rCb) >> 1)
    d2 = rCr -  s rCb
    d3 = rCb - ((s rCr) >> 1)

5.2 SATD
--------

Each of the five residual planes (rCb, rCr, d1, d2, d3) is cut into 4 x 4
blocks in raster order. For a block R with the 4 x 4 Hadamard matrix
H = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]::

    T       = H R H^T
    satd4   = (sum of |T[i][j]| + 1) >> 1
    S[plane] = min(sum of satd4 over the block's 4 x 4 blocks, 2^24 - 1)

5.3 Residual codings and cost
-----------------------------

Four residual codings are scored for each candidate c:

======  ==================  =========================
Coding  Name                Distortion D[j]
======  ==================  =========================
0       separate            S[rCb] + S[rCr]
1       joint, Cr half      S[rCb] + S[d1]
2       joint, Cr full      S[rCb] + S[d2]
3       joint, Cb half      S[rCr] + S[d3]
======  ==================  =========================

With ``MODE_BITS[c]`` and ``CODING_BITS[j]`` from the configuration::

    bits[c][j] = MODE_BITS[c] + CODING_BITS[j]
    cost[c][j] = min(D[j] + ((lambda bits[c][j]) >> 8), 2^24 - 1)

``D[j]`` itself saturates at 2^24 - 1 before the rate is added. The
candidate's cost is the least ``cost[c][j]``, and its coding the lowest j that
gives it. With 10-bit samples a cost stays below about 8.4 million, so the
saturation cannot be reached by a legal job. It is kept so that the result is
defined for every input.

6. Ranking and result
=====================

Candidates that are available and not masked are ranked by cost, lowest
first. Equal costs rank by candidate index, lowest first. The result carries
the first three. Where fewer than three candidates take part, the missing
entries read index 15, coding 0 and cost ``0xFFFFFF``.

One result leaves for every job, on ``res_valid`` and ``res_data``, exactly
L(N) cycles after the job's last luma beat (section 8.3). Its fields are
tabulated in the interface document.

7. Configuration
================

The configuration (``CAND_MASK``, ``JOINT_CTRL``, ``MODE_BITS0`` to
``MODE_BITS2`` and ``CODING_BITS``) is written over AHB-Lite in the ``hclk``
domain and copied into the ``clk`` domain as a whole. A job uses the copy in
effect in the cycle its header leaves the input pipeline (section 8.2), for
its whole life. The copy, the handshake that carries it and the status path
are specified in section 9.

8. Schedule
===========

8.1 Memories
------------

All eight memories are single-port ASAP7 fakeram macros behind wrappers. Each
set exists twice and the bank of a job is its parity: the first job accepted
after ``rst_n`` uses bank 0, the next bank 1, and so on.

=====================  ================  ===============================  ==========================
Instance               Macro             Content of one job               Word
=====================  ================  ===============================  ==========================
``u_orig_ram[q]``      fakeram_256x128   originals, 4 positions a word    the original beat as sent
``u_dsy_ram[q]``       fakeram_256x64    downsampled luma                 dsY(x0 + i, y) at 16i
``u_nbr_line_ram[q]``  fakeram7_128x64   reference lines and column -1    see below
``u_nbr_cclm_ram[q]``  fakeram7_128x64   nY, Cb, Cr per neighbour         nY, Cb, Cr at 0, 16, 32
=====================  ================  ===============================  ==========================

The original and downsampled-luma words of row y and columns x0 .. x0 + 3 lie
at address ``4 ((y / 4)(N / 4) + x0 / 4) + (y mod 4)``, so the four rows of a
4 x 4 block are consecutive words and the blocks follow in raster order.

``u_nbr_line_ram`` holds the corner at address 0 (Cb, Cr at bits 15:0 and
31:16), top positions 2m and 2m + 1 at address 1 + m (Cb(2m), Cr(2m),
Cb(2m + 1), Cr(2m + 1)), and left position y at address 64 + y (Cb, Cr,
Y(-1, 2y), Y(-1, 2y + 1)). ``u_nbr_cclm_ram`` holds top position x at address
x and left position y at address 64 + y. The fakerams have no write mask, so
every word is written whole, and no macro is both read and written by
different units in one phase.

8.2 Acceptance rules
--------------------

The job stream is held off (``job_ready`` low) by the rules below, which
keep each memory with one client in every phase. Edges are rising ``clk``
edges, and a job's result edge is the edge at which its ``res_valid`` is high.

1. A job's header waits in the input pipeline until the job two before it
   has made its last memory read. The pipeline takes the header and the
   first neighbour beat, and the second neighbour beat is accepted from the
   edge 14 cycles before the result edge of the job two before.
2. A job's first luma beat waits until the engine has issued the last row of
   the previous job and the reference register file holds this job's lines.
   It is accepted from the edge 14 cycles before the previous job's result
   edge, and no earlier than F(N) cycles after the job's last neighbour beat
   (section 8.3).
3. Neighbour, original and later luma beats are otherwise accepted as they
   come. The input pipeline holds only the first two neighbour beats, each
   for at most one cycle apart from the wait of rule 1.

The engine runs one job at a time. Up to three jobs can be inside the block:
one loading, one in the engine and one leaving the cost pipeline. Each job's
context (tag, size, luma mode, lambda, availability and the configuration
copy) is taken with its header and travels down the pipeline with its data.

8.3 Engine and latency
----------------------

A candidate streams its 4 x 4 blocks in raster order, one row of four
positions a cycle (``LANES`` = 4), so it takes N*N/4 cycles. Candidates 0 to 4
start one cycle after the job's first luma beat is accepted, and follow one
another with no gap. ``cclm_params`` derives the eighteen model parameter sets
of candidates 5 to 10 (three one-model sets and six two-model sets, for each
plane) while the luma arrives. Candidates 5 to 10 start exactly D(N) cycles
after the last luma beat is accepted, and the result leaves 15 cycles after
the last row of candidate 10 is read. If the last luma beat is accepted at
rising edge E, ``res_valid`` is high at edge E + L(N) and at no other edge of
that job. The figures for each size are listed below.

===  ======  ======  =======  ===================================
N    F(N)    D(N)    L(N)     Engine cycles of one job (11 N*N/4)
===  ======  ======  =======  ===================================
4    23      72      110      44
8    35      72      182      176
16   65      196     594      704
32   257     772     2,322    2,816
===  ======  ======  =======  ===================================

F(N) is the least number of cycles from a job's last neighbour beat to its
first luma beat (section 8.2, rule 2). It is the larger of 3N + 11 cycles,
in which the job's lines are read into the reference register file, and
N*N/4 + 1 cycles, in which its original beats arrive at full rate.

D(N) is the larger of 3N*N/4 + 4 cycles, which lets candidates 0 to 4 finish
when the luma arrives at full rate, and 72 cycles, which covers the parameter
derivation of a small job. L(N) = D(N) + 6 N*N/4 + 14. The schedule depends
only on N, never on data, masks or availability.

At N = 16, back-to-back jobs are limited by the engine: 704 cycles of
candidates and a few cycles to change jobs. The sustained limit is 760 cycles
a job.

9. Clocks and resets
====================

9.1 Clock domains
-----------------

``clk`` runs the job input, the engine, the memories and the result output.
``hclk`` runs the AHB-Lite slave and the configuration registers. The clocks
are asynchronous. The function holds for ``clk`` up to 1.0 GHz and ``hclk``
up to 400 MHz, the rated frequencies, with an ``hclk`` period of 1 to 16
``clk`` periods. The upper limit gives the ``hclk`` side an edge at which it
drops a stale configuration request before the hold-off of section 9.2 ends.
The lower limit gives the ``clk`` side an edge at which it clears a stale
status request before the ``hclk`` side first samples it after a reset.

The AHB-Lite request passes through the block from the south pins to the
north pins without a register, and the select advances by one position
(``ahb_out_sel = {ahb_in_sel[0], ahb_in_sel[3:1]}``), so that each of four
stacked instances sees its own HSEL on ``ahb_in_sel[0]``.

9.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Each
is synchronized in its own domain (asynchronous assertion, release after two
edges) and also, through a two-flop synchronizer, into the other domain, so
that each side of a crossing sees the other's reset. All other registers reset
synchronously.

A compute reset (``rst_n`` alone) drops every job inside the block, holds
``job_ready`` and ``res_valid`` low, and returns the bank parity to 0. The
AHB-Lite slave keeps working. When the reset ends, the configuration is sent
again from the registers, and ``job_ready`` rises once the copy has arrived.
The input then accepts and drops beats until a header arrives (section 2.6),
so a source that kept sending during the reset is picked up at its next job.

The request synchronizer on the ``clk`` side of the configuration crossing
stays in reset until 15 ``clk`` cycles after that side leaves reset, when the
status crossing's hold-off ends (release 1.1). A request that was in flight
when a reset fell is dropped by the ``hclk`` side at its first edge after the
fall, which comes before then at the clocks of section 9.1, so it is never
taken again. A fresh request is taken whenever the hold-off ends, also where
``clk`` starts only after the reset has ended. ``job_ready`` therefore rises
only once a copy loaded after the reset has arrived, and every job accepted
after the reset uses the last written configuration. At the rated clocks,
with the fabric domain out of reset, ``job_ready`` rises 25.0 ns after the
reset ends at the latest.
It is low after each of the first 20 rising ``clk`` edges after ``rst_n``
rises: two edges of the reset synchronizer, 15 cycles of hold-off, two edges
of the request synchronizer, one edge that takes the copy and one that sets
``job_ready``'s register. At 1.0 GHz the fabric side's request comes later,
and ``job_ready`` first rose after the 22nd to 24th edge in the column
testbench's ``ready_holdoff`` run. All this holds for an ``rst_n`` pulse of
any width from 50 ps, with or without a ``clk`` edge inside it, so release
1.0's reset pulse rule (table below) is not needed in release 1.1. A pulse
shorter than the minimum pulse width of the synchronizers' reset pins in the
library (16 to 33 ps) is outside the specification, because it may leave them
unreset.

A fabric reset (``hresetn`` alone) returns the registers to their defaults.
While the fabric domain is in reset, and until its synchronizer releases,
every AHB-Lite transfer addressed to the block ends with a two-cycle ERROR
response from a small response machine that has no reset. Jobs keep flowing.
When the reset ends, the defaults are sent to the ``clk`` domain, and they
apply from the next header accepted after they arrive.

A transfer whose address phase was sampled before ``hresetn`` fell is in its
data phase when the reset asserts. A write then ends with a two-cycle ERROR
response (release 1.1): ``hreadyout`` falls with the reset, so the rising
``hclk`` edge that ends the data phase sees ``hreadyout`` low and ``hresp``
high, and the next cycle has ``hreadyout`` high and ``hresp`` high. The write
does not take effect, since its commit is held in reset. A read completes with
OKAY and no wait state, and returns the value from before the reset. A read
has no effect to lose, and that value was the register's content when its
address phase was sampled. A read of ``JOB_COUNT`` whose address phase is sampled
after the reset reads 0 until the first snapshot after the reset, 23.0 to
26.4 ns after the rise in the probe, and then the counts of the ``clk``
domain, which ``hresetn`` does not reset.

The ERROR answer of a write follows the reset without a clock, through the
fabric reset synchronizer's asynchronous clear. An ``hresetn`` fall closer to
the rising ``hclk`` edge than that path's delay plus the master's setup time
is outside the specification: the edge may see either answer, and the master
may sample ``hreadyout`` while it changes. Such a write either ends in ERROR
or completes with OKAY and is lost.

The outcomes that release 1.1 changed are listed below.

=================================  ================================  ================================
Case                               Release 1.0                       Release 1.1
=================================  ================================  ================================
``rst_n`` pulse under 0.5 ns with  the old copy may be taken again;  ``job_ready`` waits for a fresh
no ``clk`` edge (at the rated      ``job_ready`` about 6 ns after    copy; jobs use the last written
clocks), copy in flight            the pulse                         configuration
Reset pulse rule                   each reset asserted across a      none; pulses from 50 ps
                                   rising edge of its own clock,
                                   and ``rst_n`` also across a
                                   rising ``hclk`` edge at clocks
                                   other than the rated ones
Write in its data phase when       OKAY, write lost                  two-cycle ERROR, write not
``hresetn`` falls                                                    taken
Read in its data phase when        OKAY, value from before the       unchanged
``hresetn`` falls                  reset
=================================  ================================  ================================

9.3 Configuration crossing
--------------------------

The configuration crosses from ``hclk`` to ``clk`` through a holding
register with no reset and a four-phase request and acknowledge:

1. The ``hclk`` side loads the holding register from the configuration
   registers only while no transfer is outstanding (request and synchronized
   acknowledge both low) and the ``clk`` domain is out of reset as seen
   through its synchronizer. One ``hclk`` cycle later it raises the request.
2. The ``clk`` side sees the request through a two-flop synchronizer, loads
   its copy from the holding register, and raises the acknowledge.
3. The ``hclk`` side drops the request on the synchronized acknowledge, and
   the ``clk`` side drops the acknowledge on the synchronized request.

The holding register changes only between transfers, and a load that has
started always reads stable data, even when ``hresetn`` falls while the
request is in flight. The request is dropped while either domain is in reset,
and the acknowledge likewise. The ``clk`` side's request synchronizer leaves
reset 15 ``clk`` cycles after the rest of that side (release 1.1). The
``hclk`` side marks the configuration for sending after every write to a
configuration register and from the assertion of either reset.
``STATUS.cfg_pending`` is high while the configuration is marked or in
flight, until the copy that follows the last write or reset has been
acknowledged. The data bits are bounded to 1.0 ns, well inside the
two-flop request path.

Status (the job counters) crosses from ``clk`` to ``hclk`` by the same
scheme in the other direction, with its own holding register, continuously.
The compute domain's reset state is read from the synchronizer of ``rst_n``
in ``hclk`` through two further ``hclk`` registers, not through the
handshake, so that the read data changes only after rising ``hclk`` edges.

9.4 Test
--------

The modes are ``func`` and ``shift`` (100 MHz on both clock ports). Every
flip-flop except the reset synchronizers is on one of eight scan chains:
chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``. Clock gates (the
kit's integrated clock gate) sit on the reference register file, the parameter
sets, the SATD row buffers and the predictor lanes, with their test enable on
``scan_en``. Memory enables are forced off while ``scan_en`` is high. In
test mode the reset synchronizers hold both domains out of reset, and the
shift mode holds the reset pins inactive.

From release 1.3 each memory's clock passes its own clock gate (section
15.3), whose test enable is ``scan_en``: in shift the gate is open and the
chip enable low, so the macro is clocked but neither reads nor writes. The
macros are on no chain and are black boxes to test: their read data is
unknown to a pattern, so the registers that capture from a memory output
capture an unknown, which a pattern must mask.

10. Floorplan
=============

10.1 Outline
------------

The outline follows from the first synthesis at ``LANES`` = 4: 76,230 cells
and 16,622 um2, of which the eight memories take 5,658 um2. With the scan
flops and taps this gives 54% of the core at the floorplan. The die is eight
sites wide for every row, so the west-east side is exactly 1.6 times the
north-south side on the 0.27 um row and 0.054 um site grid.

===============================  ===============================
Item                             Value
===============================  ===============================
Rows                             528
Die                              228.096 um x 142.560 um
Core inset                       0.540 um on every side
Core area                        32,118 um2
Memory area                      5,658 um2
===============================  ===============================

Two lanes would come nearer the planned 50,000 cells, but each 16 x 16
candidate would then take 128 cycles, and eleven of them 1,408 cycles
against the 760-cycle limit. The block therefore keeps four lanes and the
larger outline.

10.2 Bands
----------

Data flows from west to east through three bands.

===========  =============  =========================================================
Band         x (um)         Contents
===========  =============  =========================================================
Input        0 to 25        job input, luma downsampler, register slave, feedthrough
Memory       25 to 111      four macro columns, pins facing east (MY), 6 um channels
Compute      111 to 228     engine, predictor, parameter unit, cost unit, ranker, output
===========  =============  =========================================================

The first two memory columns hold ``u_orig_ram_0`` and ``u_orig_ram_1``. The
next two each hold a ``u_dsy_ram`` with its ``u_nbr_line_ram`` and
``u_nbr_cclm_ram`` stacked above it, 2 um apart. Every macro sits on the M4
pitch so that its pins land on tracks, and rows within 2 um of a macro are
cut, which keeps standard cells off its pins.

10.3 Pins
---------

The AHB-Lite request enters on M5 at the south edge and leaves at the north
edge at the same x, from x = 5.0 um in steps of 0.24 um, in the order haddr,
htrans, hwrite, hsize, hwdata, hready and sel. Copies stacked in a column
therefore join pin to pin. ``clk`` enters at the middle of the west edge and
``hclk`` at y = 12 um, near the register slave. The west edge holds, from
south to north, the AHB-Lite response and ``hresetn``, the scan pins with
``test_mode`` and ``rst_n``, and the job stream. The results leave at the
middle of the east edge. Signal pins use M4 (west and east) and M5 (south
and north).

10.4 Power grid
---------------

The grid runs from the M1 and M2 rails up to M9. The M9 straps are the
block's supply pins. They run the full height at a fixed pitch and offset,
so copies stacked north to south join strap to strap.

=======  ===========  ========  =========  ======================================
Layer    Direction    Width     Pitch      Use
=======  ===========  ========  =========  ======================================
M1, M2   horizontal   0.018     0.54       rails under the cell rows
M5       vertical     0.120     2.16       straps
M5       vertical     0.216     1.08       straps over the memories
M6       horizontal   0.288     4.32       straps
M7       vertical     0.544     5.4        strap pairs that carry M6 up to M8
M8       horizontal   1.2       5.4        mesh
M9       vertical     1.6       8.0        mesh and supply pins, VSS at 2.54 um, VDD at 6.54 um
=======  ===========  ========  =========  ======================================

The memories carry their supplies as M4 stripes, which denser M5 straps
over each macro pick up. The M7 strap pairs were added to the plan's grid
because M6 cannot reach M8 without a strap of its own on M7. They take about
20% of the M7 tracks, which the routes leave free (signals use about 8% of
them). Signals route on M2 to M7.

The 2% static drop is shared between the levels: the block takes 0.5% fed at
its M9 pins, and the column 1.5% fed from the bump array.

10.5 Column
-----------

The column places four copies unrotated, 142.56 um apart from south to
north, with no standard cell of its own. Each request bit leaves a block at
its north pin and enters the next block at the same x, and the column draws a
0.4 um M5 wire across each of the 165 seams. The request enters the column
at block 0 (``ahb_in_*``) and leaves it at block 3 (``ahb_out_*``). Every
other port of a copy is a column port suffixed with the copy's number. A
column port's pin is the block pin run on 4 nm inward along the track, with a
wire that ends there. A port
shape that lies wholly inside a block pin stops extraction, so the pin must
pass the block pin. The column's M9 straps lie over the blocks' straps for
the full height and are its supply pins.

11. Clock trees
===============

Both clocks get a buffered tree built after placement, from BUFx12f roots
with BUFx4 to BUFx12f buffers, clock wires estimated on M5 and above, and a
skew aim of 50 ps. The memories' clock pins are taken off before the tree is
built and joined afterwards to the leaf that clocks their own read
registers, so that a memory and its read register see the same edge.

==========  ================  ===============
Clock       Insertion delay   Skew
==========  ================  ===============
``clk``     at most 350 ps    at most 80 ps
``hclk``    at most 350 ps    at most 80 ps
==========  ================  ===============

Insertion and skew count every sink of a tree: the clock pins of the
registers and the memories, the output ports that a tree drives, and the
clock pin of each clock gate that drives sinks directly (from release 1.3,
the eight memory clock gates). A clock gate that drives buffers or further
gates is a cell of the tree, as a buffer is, and the sinks behind it count.

12. Timing budgets
==================

The block is timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% on-chip variation and 10% on the memories, whose views are typical
only. The budgets below are those of the constraints.

===============================  =================================================================
Path                             Budget
===============================  =================================================================
``clk``                          1.0 ns, uncertainty 30 ps setup and 10 ps hold
``hclk``                         2.5 ns, uncertainty 75 ps setup and 10 ps hold
``job_*``                        400 ps outside the block, in and out
``res_*``                        450 ps outside the block, 10 fF load
``ahb_in_*`` to registers        2.0 ns outside the block (1.25 ns at the column's south edge plus
                                 three 250 ps feedthroughs)
``ahb_rsp_*``                    1.25 ns outside the block
``ahb_in_*`` to ``ahb_out_*``    250 ps, written as a maximum delay of 2.0 ns plus the mean clock
                                 arrival plus 250 ps, with no output delay on ``ahb_out_*``
``hclk`` to ``clk`` data         1.0 ns maximum delay, clock latency ignored
``clk`` to ``hclk`` data         2.5 ns maximum delay, clock latency ignored
Scan, shift mode                 2.0 ns outside the block at 100 MHz
===============================  =================================================================

The port budgets count from the mean clock arrival at the registers, so a
later tree does not eat into the neighbour's share.

The column sees the blocks' registers only through their timing views, which
count from the blocks' clock pins. Its constraints therefore take the block's
mean register arrival at each corner, written beside each view, and carry it
on a virtual clock for each domain (``clk_io``, ``hclk_io``) with the
uncertainty of the clock that it stands beside. The column's ports keep the
block's budgets against that arrival, which the fabric's tree is balanced to.
The arrivals below (ps) come from the views of the layout signed off in run 08.

=========  ========  ========  ========
Clock      SS        TT        FF
=========  ========  ========  ========
``clk``    242.5     179.3     144.4
``hclk``   132.4     99.6      81.1
=========  ========  ========  ========

13. ECO 1 (release 1.1)
=======================

Release 1.1 fixes findings R4 and R5 of the design review in release 1.0's
routed block as a functional ECO. The outline, pins, memories, power grid and
clock trees stay as they are, and release 1.0's RTL, constraints and stage
scripts still build release 1.0. The plan is below.

1. RTL change (``eco/eco1_rtl.patch``). In ``ahb_regs``, the request
   synchronizer of the configuration crossing's ``clk`` side is held in
   reset until the status crossing's hold-off has ended, 15 ``clk`` cycles
   after that side leaves reset (section 9.2). In ``ahb_response``,
   ``error_first`` also rises when the fabric reset is asserted in the data
   phase of a write, which gives that write the two-cycle ERROR response.
2. Registers and cells. The change touches the next-state logic of three
   registers (``u_config_request_sync.first_stage`` and ``second_stage``,
   whose synchronous reset now also reads ``status_settle_count``, and
   ``u_response.error_second``) and the logic of the two outputs
   ``ahb_rsp_hreadyout`` and ``ahb_rsp_hresp``. Every other register and
   output keeps its logic, which the equivalence checks prove against the
   resynthesized netlist. No register is added, so no scan chain changes and
   the chain lengths stay as in release 1.0.
3. Cells and nets. A first synthesis of the patched RTL with release 1.0's
   settings gives fan-in cones of 17 cells for these five endpoints, traced
   back to registers and the ``test_mode`` input (``flow/eco_cones.py``).
   Buffers and inverters of the cones, sized in synthesis for their loads
   in the whole netlist, take the smallest size where they drive four pins
   or fewer. The cones replace 6 cells of the old ones, which are removed
   once nothing reads them. About 30 nets are routed again: the cones' own
   nets, the endpoints' inputs and the register outputs that gain a load.
4. Layout (``flow/eco.tcl``). The new cells start at the mean of the pins
   they connect to. Fill within 5 um of them is taken out, every other cell is
   locked, and the detailed placer legalizes the new cells alone. Fill that no
   new cell covers is put back with its old name and place, and the gaps left
   take new fill after routing. The changed nets lose their wires and are
   routed again by the incremental global router and the detailed router.
   Release 1.0's finish, GDS and view scripts then run on the ECO's own build
   folder.
5. Targets. No cell of release 1.0 moves (``cells_moved`` 0). At most 30
   cells are added, a margin of 13 over the cones' 17, and at most 100 nets
   are rerouted, a margin for the router's moves of neighbouring wires.
   These bounds stand as goals in the ECO's sign-off configurations, and
   every limit of release 1.0 holds.

An earlier form of the patch reset the request synchronizer and the
acknowledge high. It fixed R4, but a review of the patch showed that it lost
the copy where ``clk`` starts after a reset ends (section 3 of the design
review, finding E1), so it was replaced before the layout was signed off.

The layout of the ECO (run 15) added the 17 cells and removed the 6, and the
frozen check found no cell moved and 40 nets rerouted (run 16). The column
places the same four blocks as in release 1.0, so its own goals are no cell
moved or added and no net rerouted. Its frozen check starts from release
1.0's column layout, read from its DEF into a database
(``make eco_column_start``), since the sign-off command refuses a start DEF
equal to the final one; it found no change, and the goals held (run 17).

14. ECO 2 (release 1.2)
=======================

Release 1.2 brings the skew of ``clk`` within its target of section 11 in
release 1.1's routed block, as a timing ECO that changes no source. The
outline, pins, memories, power grid, logic and registers stay as release 1.1
has them, and release 1.0's and 1.1's scripts still build those releases.
The plan is below; the figures of its first four items come from the timer
on release 1.1's extracted wires, with the resized cells in place.

1. Cause. Release 1.1 keeps release 1.0's tree, whose ``clk`` skew at SS is
   85.7 ps with the memory clock pins counted: from 238.5 ps at the earliest
   register to 324.2 ps at ``u_orig_ram_0.u_macro/clk``. Each memory clock
   pin hangs on a BUFx4 of its own, built beside the pin by the tree stage
   and fed from the net above its read registers' leaf (section 11). The
   registers alone span 238.5 to 286.4 ps. Three memory pins arrive after
   them, all on buffers fed from ``clknet_leaf_33_clk``: ``u_orig_ram_0``
   at 324.2 ps, ``u_orig_ram_1`` at 323.4 ps and ``u_dsy_ram_0`` at
   315.9 ps. The other five arrive at 281.5 to 286.2 ps, inside the
   registers' span.
2. Edit. The three buffers on ``clknet_leaf_33_clk``
   (``u_orig_ram_0.clock_buffer``, ``u_orig_ram_1.clock_buffer`` and
   ``u_dsy_ram_0.clock_buffer``) become BUFx12f. Resizing the two orig
   buffers alone loads that net more and takes ``u_dsy_ram_0`` to
   320.2 ps, for 81.7 ps of skew, so its buffer is resized too. The other
   five buffers stay BUFx4: resizing them as well gives the same skew at
   each corner, since none of them is the latest or the earliest sink.
3. Expected skew of ``clk`` with the three resized: 58.2 ps at SS, 52.3 ps
   at TT and 50.4 ps at FF (latest sink ``u_orig_ram_0`` at 296.7, 226.7
   and 188.0 ps; the earliest registers keep 238.5, 174.4 and 137.6 ps).
   The memory paths keep their margins (``scripts/memory_paths.tcl``, with
   the constraints' derates): at SS the setup of the paths into the three
   memories falls by 28 to 29 ps, to 174.5 ps at the least, and at FF the
   hold of their read paths falls by 10 to 14 ps, to 201.4 ps at the least,
   while the hold into them grows by 10 to 13 ps.
4. Footprint and fill. BUFx12f is 0.972 um wide, against 0.378 um for
   BUFx4: each resized buffer needs 11 more sites. The channels beside the
   memories hold no fill next to any of the three, so each moves to the
   nearest gap that fill alone holds, with every other cell locked, and the
   fill under its new footprint is removed. The gap that it leaves takes new
   fill after routing.
5. Nets. The four nets on the buffers' pins (``clknet_leaf_33_clk`` and the
   three ``memory_clock`` nets) lose their wires and are routed again by the
   incremental global router and the detailed router, on the tree's layers
   (M2 to M7) and with the routing rule that each has; none of the four
   carries a non-default rule.
6. Layout (``flow/eco2.tcl``, ``make eco2``). The stage starts from release
   1.1's routed database as ``make eco`` builds it; release 1.0's finish,
   GDS and view scripts then run on ECO 2's own build folder, and the column
   of four ECO 2 blocks is built by the column scripts.
7. Targets. No cell is added (``cells_added`` 0), at most the three resized
   cells move (``cells_moved`` 3), and at most 12 nets are rerouted: the
   four of item 5 and room for neighbouring wires that the detailed router
   rips up. The column places the same blocks, so its goals are no cell
   moved or added and no net rerouted. These bounds stand as goals in the
   sign-off configurations of both ECO 2 levels, every limit of release 1.0
   holds, and the abstract (LEF) stays as release 1.1's.

The layout of ECO 2 (run 19) moved the three buffers 5.3, 8.2 and 23.3 um
(``u_orig_ram_0``, ``u_orig_ram_1``, ``u_dsy_ram_0``), removed 7 fill
cells under them and placed 12 new ones in the gaps that they left. The
longer ``memory_clock`` wires put the latest sink at 301.9 ps at SS, for a
skew of 63.4 ps at SS, 55.9 ps at TT and 53.4 ps at FF. The frozen check
found the three resized cells moved and 6 nets rerouted, within the bounds.

15. Power recovery (release 1.3)
================================

Release 1.3 lowers the block's power on the sustained workload to at most
59.1 mW and the column's to at most 236.5 mW, 10% below release 1.2, at the
same clock, function, ports, pins, outline, power grid and memory placement.
The figures of section 15.1 are the sign-off command's power check on
release 1.2 (run 20, typical corner, ``func`` mode, the whole ``workload``
run), summed by ``scripts/power_breakdown.py``, and the idle shares come
from the register trace of the same run (``tests/power_probe``). Both were
read in run 21.

15.1 Breakdown
--------------

The block drew 65.71 mW. The table below gives it by kind of cell. The
memory macros appear twice: their Liberty views charge 1.345 pJ on each
edge of the clock pin, whether the macro is enabled or not, and the limits
add a fixed 3.0, 2.0 or 1.5 mW for each macro on top. The first row holds
all that the views give the macros: 21.52 mW on the clock pins (8 x 2.69
mW) and 1.08 mW on their other pins and in leakage.

==========================  =======  =========  =======
Kind                        Cells    Power mW   Share
==========================  =======  =========  =======
Memory clock pins           8        22.60      34.4%
Memory additions (limits)   8        16.00      24.3%
Registers                   15,649   14.21      21.6%
Clock tree buffers          1,068    6.72       10.2%
Logic                       72,308   6.05       9.2%
Clock gates                 122      0.14       0.2%
==========================  =======  =========  =======

Internal power was 39.79 mW, switching 8.77 mW and leakage 1.15 mW. Of the
15,649 registers, 6,114 (39.1%) sit behind one of the 122 clock gates. The
next table gives each unit with its registers and its idle share, the share
of the workload's cycles in which none of its registers changes. Logic
cells go to the unit of the nearest register or memory that they feed,
since synthesis flattens their names.

====================  =========  =====  ========  ===========
Unit                  Registers  Gated  Power mW  Idle share
====================  =========  =====  ========  ===========
u_orig_ram[q]         162        0      11.95     50.9%
u_dsy_ram[q]          82         0      9.77      73.2%
u_nbr_line_ram[q]     82         0      8.74      94.9%
u_nbr_cclm_ram[q]     62         0      8.72      91.0%
u_cost                3,828      1,120  7.78      1.4%
clock tree            --         --     6.72      --
u_predictor           4,468      3,722  4.06      0.9%
u_cclm                3,947      1,272  3.25      77.4%
u_job_input           1,511      0      2.21      62.8%
u_engine              526        0      0.69      1.2%
u_orig_delay          240        0      0.64      1.6%
u_ahb_regs            444        0      0.46      45.0%
u_rank                190        0      0.23      98.9%
u_result              97         0      0.12      99.7%
====================  =========  =====  ========  ===========

The memory rows hold both banks, with their macros. The units sum to 65.34
mW: the other 0.37 mW lies in cells that feed no register or memory (such
as the output ports' buffers and the tie cells). A memory's chip enable
is high in 51.3% of the cycles for ``u_orig_ram``, 29.9% for ``u_dsy_ram``,
7.6% for ``u_nbr_line_ram`` and 12.8% for ``u_nbr_cclm_ram``, each bank
alike. The enables of the existing clock gates are high in 23.5% of the
cycles for the twenty slot gates of ``u_cost`` (56 registers each), 42.9%
and 51.5% for the lane and model gates of ``u_predictor`` (720 and 348
registers), 0.9% for the two slot gates of ``u_cclm`` (636 registers each),
and under 7% for the 98 gates of the reference file (2,654 registers).

15.2 Measures and estimates
---------------------------

The measures below are in order of their estimated saving at the typical
corner. Each estimate takes the power of the cells that a measure touches,
in section 15.1, times the share of cycles that it removes.

1. Memory clock gates, 17.1 mW. Each memory wrapper gates its macro's
   clock with the chip enable, so that a macro is clocked only in the
   cycles that access it. The eight clock pins then draw 2.69 mW times
   their enable duty, 5.5 mW in all, against 22.6 mW.
2. Clock gates on the ungated registers of ``u_cclm``, at most 2.4 mW. Its
   2,675 ungated registers hold in 77.4% of the cycles.
3. Clock gates on ``u_job_input`` and its downsampler, at most 1.2 mW
   (1,511 registers, 62.8% idle).
4. Clock gates on the ungated registers of ``u_cost`` that hold for most of
   a job (28.1% of its registers change in fewer than 10% of the cycles),
   at most 0.9 mW.
5. RVT cells where slack allows, at most 0.8 mW. All logic is LVT, and
   leakage is 1.15 mW at the typical corner.
6. Smaller cells on paths with slack after routing, and operand holding in
   ``u_cost`` and ``u_predictor``, each at most 0.5 mW. Both units are busy
   in 98% of the cycles, so their logic toggles on real data.
7. Clock gates on ``u_rank`` and ``u_result``, at most 0.3 mW.
8. A wider spacing rule on the clock nets, at most 0.2 mW. The clock
   nets carry 5.75 pF, of which 0.82 pF is coupling, and 0.56 pF of that
   lies on the leaf nets.

Every memory figure here rests on the abstract views of the memories,
whose clock-pin energy has no condition on the chip enable. A real memory
may draw less while it is not enabled, and the saving of measure 1 would
then be smaller: the figures are estimates of what the sign-off command
measures, not of silicon.

Measure 1 alone is estimated to bring the block to 48.6 mW, 26% below
release 1.2 and 10.5 mW inside the goal, and it changes only the memories'
own clock branches. Measures 2 to 4 and 7 add gated branches to the
register tree, which the tree stage (section 11) would have to balance in a
new layout, and measures 5, 6 and 8 save under 1 mW each. Release 1.3
therefore takes measure 1 alone, as an ECO on release 1.2's routed block,
and the others stand with their estimates for a later release.

The tree stage gives the upper levels of both trees a non-default rule
(twice the default spacing, ``CTS_NDR_0``), 20 nets from each root down to
the fourth level. The branch nets below them, the leaf nets and the memory
clock nets keep the default rule, so that the router has room among the
registers, where 97% of the clock wire lies. The nets that ECO 2 and this
release reroute are of that kind and keep the default rule.

15.3 Memory clock gates
-----------------------

Each memory wrapper (``sram_256x128``, ``sram_256x64`` and ``sram_128x64``)
drives its macro's clock from a clock gate (``u_clock_gate``, the
``clock_gate`` cell of the other gates), whose enable is the macro's chip
enable, ``(read_enable | write_enable) & ~scan_en``, and whose test enable is
``scan_en``. The gate passes a rising edge in exactly the cycles in which
the macro is enabled. A macro changes its contents and its read data only
on an enabled edge, so every port acts in the cycle that it did before. In
scan shift the test enable holds the gate open while the chip enable holds
the macro idle. The patch (``eco/lp_rtl.patch``) applies to ECO 1's sources.

The enable is a register output through the wrapper's gates, so it has the
whole cycle to set up at the gate, which opens on the falling edge before
the edge that it passes. It must hold past the rising edge at the gate.
The gate's latch is transparent only while the clock is low: an enable
that changes while the clock is high, as in an asynchronous ``rst_n``
clear of its registers, waits for the next low phase, and one that changes
while the clock is low only decides whether the next rising edge passes.
No shortened pulse reaches a macro. The enables are timed in mode
``func``; in mode ``shift`` ``scan_en`` holds the chip enable at 0 and the
test enable at 1, so neither pin of a gate changes and no gating check
exists.

15.4 Layout
-----------

The eight memory clock buffers of release 1.2 are replaced by the gates,
as an ECO on release 1.2's routed block (``flow/lp.tcl``, ``make lp``). The
figures below come from the timer on release 1.2's extracted wires with the
gates in place of the buffers.

1. Size. ICGx4 drives a memory clock pin (25 fF) in about the time that
   BUFx12f does. ICGx2 left the far memories' pins at 351 ps at SS.
2. Branch. The buffers of ``u_orig_ram_0``, ``u_orig_ram_1`` and
   ``u_dsy_ram_0`` hang on ``clknet_leaf_33_clk``, whose far end reaches
   them at 248 to 255 ps at SS, 35 to 40 ps after the branch nets around
   them. With gates on that net the three pins arrive at 321 to 326 ps, for
   87 ps of skew. Their gates hang instead on the nearest branch net that
   feeds leaf buffers (``clknet_5_6__f_clk``, ``clknet_5_12__f_clk`` and
   ``clknet_5_2__f_clk``), which puts the pins at 253 to 258 ps, inside the
   registers' span. The other five gates keep their buffers' branch nets.
3. Footprint and fill. ICGx4 is 1.134 um wide, against 0.972 um for
   BUFx12f and 0.378 um for BUFx4, so each gate takes its buffer's place
   where fill alone lies beside it, and else moves to the nearest gap, with
   every other cell locked. The fill under a gate is removed and its gap
   takes new fill after routing.
4. Nets. The memory clock, chip enable and branch nets of each gate and the
   scan enable net of the nearest existing gate, 28 nets, lose their wires
   and are routed again on M2 to M7.
5. Targets. Eight cells are added and eight removed, no other cell moves,
   and at most 100 nets are rerouted: the 28 of item 4 and room for
   neighbouring wires that the detailed router rips up, as in ECO 1. The
   memories' clock pins change their driver, so the frozen check names the
   eight macros beside the buffers and gates. The column places the same
   blocks, so its goals are no cell moved or added and no net rerouted.
   These bounds and the power goals stand in the sign-off configurations
   of both levels, every limit of release 1.0 holds, and the abstract (LEF)
   stays as release 1.2's.

15.5 Results
------------

The layout of section 15.4 was built once (run 22) and signed off whole at
the block; the figures below are the sign-off command's and the own
checks' on it. The eight gates are ICGx4. Six took their buffer's place or
moved under 5 um; ``u_nbr_cclm_ram_0``'s moved 8.6 um and
``u_nbr_line_ram_0``'s 32.4 um, where the legalizer found the nearest gap
that fill alone held. 14 fill cells were removed under the gates and 28
nets routed again.

The block draws 49.56 mW on the workload, against 65.71 mW in release 1.2
and the goal of 59.1 mW: 16.15 mW less, 24.6%, where section 15.2
estimated 17.1 mW. By kind:

==========================  ===========  ===========  ========
Kind                        Release 1.2  Release 1.3  Change
==========================  ===========  ===========  ========
Memory macros (views)       22.60        6.56         -16.04
Memory additions (limits)   16.00        16.00        0
Registers                   14.21        14.21        0
Clock tree buffers          6.72         6.58         -0.14
Logic                       6.05         6.05         0
Clock gates                 0.14         0.18         +0.04
Total                       65.71        49.56        -16.15
==========================  ===========  ===========  ========

The clock tree row lost the eight memory clock buffers, and the gates row
gained the eight gates. The memory rows of the unit table fall from 11.95
to 9.35 mW (``u_orig_ram``), 9.77 to 6.01 (``u_dsy_ram``), 8.74 to 3.78
(``u_nbr_line_ram``) and 8.72 to 4.03 (``u_nbr_cclm_ram``); every other
unit is unchanged to 0.01 mW. The memory clock pins now toggle at twice
their chip enable's duty, as planned. Internal power fell from 39.79 to
23.72 mW, switching from 8.77 to 8.69 mW, and leakage stayed at 1.15 mW.

Clock arrivals (ps) of the gates and of the memory pins behind them, with
the ``clk`` tree's figures over every sink (section 11), from the clock
tree check:

====================  ===============  ===============  ===============
Gate                  SS gate / pin    TT gate / pin    FF gate / pin
====================  ===============  ===============  ===============
``u_orig_ram_0``      217.2 / 279.4    159.7 / 202.6    127.5 / 159.7
``u_orig_ram_1``      216.8 / 281.2    160.7 / 205.2    129.8 / 163.2
``u_dsy_ram_0``       219.0 / 286.4    162.3 / 208.9    130.9 / 166.0
``u_dsy_ram_1``       213.9 / 276.7    158.5 / 202.0    128.0 / 160.5
``u_nbr_line_ram_0``  221.7 / 293.0    165.5 / 215.5    134.9 / 173.2
``u_nbr_line_ram_1``  219.5 / 282.5    163.3 / 207.2    132.7 / 165.3
``u_nbr_cclm_ram_0``  217.7 / 281.7    161.8 / 206.5    131.0 / 164.3
``u_nbr_cclm_ram_1``  215.9 / 278.8    160.1 / 203.8    129.2 / 161.7
Registers             238.5 to 286.4   174.4 to 210.6   137.6 to 169.8
Insertion             293.0            215.5            173.2
Skew                  79.0             56.9             45.7
====================  ===============  ===============  ===============

Skew meets 80 ps at every corner, by 1.0 ps at SS: it runs from
``u_dsy_ram_1``'s gate at 213.9 ps to ``u_nbr_line_ram_0``'s memory pin at
293.0 ps, whose gate drives 32.4 um more wire than its buffer did. Without
the gates' own pins, the SS skew is 54.5 ps. The three gates moved up to
the branch nets put their pins at 279.4 to 286.4 ps, not the 253 to 258 ps
that section 15.4 estimated from release 1.2's wires: the estimate took the
gate's delay from the buffer's and left out the rerouted wires. The
``hclk`` tree did not change (136.8 ps and 5.9 ps at SS).

Each gate's enable comes from a register through the wrapper's logic and
meets its setup at SS by 255.6 ps (``u_orig_ram_0``) to 570.3 ps, and its
hold at FF by 130.7 ps (``u_nbr_cclm_ram_1``) to 253.9 ps, in mode
``func``. The block's worst setup slack is +25.4 ps and its worst hold
slack +7.1 ps at FF, against +25.4 and +11.1 ps in release 1.2. The new
worst hold path is a scan path from a register of ``u_orig_delay`` to a
read register of ``u_dsy_ram_0``. Its launch clock passes
``clkbuf_leaf_33_clk``, whose net no longer carries the three memory clock
buffers (their gates hang on branch nets), so it arrives earlier; release
1.2's worst hold path lay in the reference file.
