==============================
top-r2: placement with repair
==============================

The top placed again after the flow's changes since top-r1 (four bump rows, supply connection of the placement
buffers, no SLVT at the top), with one setup repair after detailed placement (``flow/mxu/post_place.tcl``,
``make mxu-place``).

.. image:: img/top-placed.png

Cause
=====

Before the repair the placed top missed setup by 54.4 ps on three endpoints, all of them the width register in the
center column (``u_width/width[2:0]``). Its input is the OR of the eight fill slices' write registers, so the
farthest slice's path crosses about 350 um of the strip in one cycle, and the placer's own buffering (design repair
only) left it short.

Fix
===

One ``repair_timing -setup`` with placement parasitics after detailed placement, then detailed placement again and
the supply connection of every added cell. The resizer's own lines::

    [INFO RSZ-0094] Found 3 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -54.356 |    -4554.4 |     -112.1 |      3 | u_width/width\[1\]$_SDFF_PP1_/D
        final |       0 |       5 |        0 |      0 |     1 |    +0.0% |    2.606 |    -4500.0 |        0.0 |      0 | u_width/width\[1\]$_SDFF_PP1_/D
    [INFO RSZ-0051] Resized 5 instances: 4 up, 0 up match, 0 down, 1 VT

After the second detailed placement the report reads::

    setup WNS        -4.0 ps
    u_width/width[1]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)  946.23  950.19   -3.96 (VIOLATED)
    stage psum       259.4 ps margin, top part 262.3 ps, g_slot[7].u_tile/psum[284] to u_reduce/g_capture[7].held[284]
    stage issue      441.6 ps

=================== =============== =============== ===============
figure              target          before repair   top-r2
=================== =============== =============== ===============
setup WNS           >= -50 ps       -54.4 ps        -4.0 ps
setup TNS           —               -112.1 ps       -4.0 ps
violating endpoints —               3               1
cells               —               43,756          43,756
SLVT share          <= 25%          0%              0%
=================== =============== =============== ===============

``scripts/check_floorplan.py`` passes on this database (channels 9.94 and 10.06 um, 24 chains, pins on their
edges, tiles and banks in their orientations). What failed or was not run: a three-iteration global route of the
placed top overflowed by about 52,000, mostly on M6 over the four inner tiles, where about 960 partial-sum wires and
the weight bus share the only horizontal layer free over a tile; a full route did not finish in 25 minutes. The
top's static IR drop, estimated with the flow's analyzer and a guessed 40 mW per tile, was about 23 mV at the worst
cell against the 14 mV of its 2.0% share. Both are open. The tile's timing views used here come from its placed
database, so the slack at the tile pins is judged by the top's 60% share of the cycle.
