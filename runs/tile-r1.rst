=========================
tile-r1: trial netlist
=========================

The first synthesis and placement of ``mxu_tile`` at 16 columns and 1.0 GHz, with scan flops in place and the
clock gates of the RTL (``make mxu_tile-place``, flow and RTL as of commit 068747e).

Cell count and the number of columns
====================================

Synthesis gave 16,967 cells (3,368 flops, 20 clock gates, 2,562 um2), and placement 17,543 cells. The top's
trial placement (top-r1) has 43,749 cells, so the engine holds about 8 x 17,500 + 43,700 = 184,000 cells before the
clock trees and hold buffers, against about 211,000 asked for. More columns would bring it nearer, but 16 is the
upper end of the range the architects accept, so ``COLUMNS`` stays at 16.

Outline
=======

The core is sized so that the synthesized cells, with every flop already counted as a scan flop and 3% allowed
for repair buffers, fill 58% of it. The core came out at 40.608 x 123.120 um inside a die of 42.336 x 125.280 um,
and placement ended at 57.7%.

A first attempt at the floorplan ran the power grid generator twice, once in the block's grid script and once in
the flow's own step. The second pass had not finished after 32 minutes and 24 GB and was stopped::

    [INFO PDN-0001] Inserting grid: tile
    Command terminated by signal 15
    Elapsed time: 32:18.46[h:]min:sec. ... Peak memory: 24401872KB.

The grid script now only defines the grid, and the step takes 73 s.

Timing at placement
===================

From ``build/mxu_tile/place.rpt``::

    cells            17543
    flops            3368
    LVT cells        4786 (27.3%)
    RVT cells        8940 (51.0%)
    SLVT cells       3817 (21.8%)
    utilization      57.7%
    setup WNS        170.4 ps
    stage P          213.5 ps, plane[58]$_DFF_P_/QN to g_column[13].sum_p[2]$_DFF_P_/D
    stage A          190.7 ps, pc_p[2]$_DFF_P_/QN to g_column[11].psum_q[16]$_DFF_P_/D

Stage P (plane register, 128 AND gates and the six-level carry-save tree) and stage A (4:2 merge and 20-bit add)
both have about 20% of the cycle to spare, so the split that R6 asked for holds with SLVT at 21.8% of cells.

=================== =============== ===============
figure              target          tile-r1
=================== =============== ===============
setup WNS           >= -50 ps       +170.4 ps
stage P slack       >= 0            +213.5 ps
stage A slack       >= 0            +190.7 ps
SLVT share          <= 25%          21.8%
utilization         58%             57.7%
=================== =============== ===============

Not checked in this run: clock tree, hold, routing. The placement gate later found 1,988 supply pins of the
placement's repair buffers unconnected in this database, because the flow connected supplies only at the floorplan.
