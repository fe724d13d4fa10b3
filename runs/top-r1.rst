=========================
top-r1: trial netlist
=========================

The first synthesis and placement of ``mxu`` with the tile master placed eight times (the west four MY) from the
tile's placed abstract and timing views (tile-r1), at 1.0 GHz (``make mxu-place``, commit 2280886).

The layout picture is in top-r2, whose floorplan is the same. It shows the tiles (blue) in one row along the south edge, each slot's activation bank (tan) at the south
end of its column with the fill slice (green) above it, the control registers (purple) at the west end of the north
band, and the center column (orange) with the weight bank at its north edge.

Floorplan
=========

The core is 739.584 x 142.560 um, 5.2 times as long as it is tall. Each slot from the center outward is a tile, a
channel, a bank column and a channel. Synthesis gave 39,851 cells with 12,101 flops and 78 clock gates, against a
planned 38,000; the result queue (4,621 flops) and the capture and reduction registers (3,603) are most of it.

Timing at placement
===================

From ``build/mxu/place.rpt`` and ``place_paths.rpt``::

    cells            43749
    SLVT cells       0 (0.0%)
    utilization      60.0%
    setup WNS        -11.3 ps
    setup TNS        -11.3 ps
    violating ends   1
    stage psum       263.1 ps margin, top part 269.0 ps, g_slot[7].u_tile/psum[173] to u_reduce/g_capture[7].held[173]
    stage issue      456.5 ps, u_seq/planes[0] to u_seq/width_head[0]
    stage address    351.9 ps, u_seq/bank_address[1] to g_slot[7].u_act_bank/u_ram/addr_in[1]
    u_width/width[1]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)  946.95  958.28  -11.33 (VIOLATED)

The one failing endpoint is the width register in the center, fed by the OR of the eight slices' write registers
across the strip. The partial sums of the farthest tile reach the center capture registers with 263 ps to spare,
and the issue loop has 457 ps.

=================== =============== ===============
figure              target          top-r1
=================== =============== ===============
setup WNS           >= -50 ps       -11.3 ps
reduction stages    <= 5            4 (scripts/reduction_stages.py on the synthesized netlist)
SLVT share          <= 25%          0%
=================== =============== ===============

Not checked in this run: clock tree, hold, routing, IR drop.
