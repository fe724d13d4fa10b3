===============================
top-r3: clock tree and routing
===============================

The top rebuilt on the views of tile-r3 (``make mxu-place``, then the clock tree and routing stages of
``flow/mxu/rules.mk``), taken as far as detailed routing. The picture shows it as placed.

.. image:: img/top-r3-placed.png

Routing over the tiles
======================

In top-r2 the global router overflowed by about 52,000, nearly all on M6 over the inner tiles. Two causes were
found. The weight broadcast, whose pins lay on the tiles' west edges, crossed up to three tiles on M6 beside the
partial sums; the tile's weight pins are now on its north edge (tile-r3) and the broadcast runs in the north band.
And the global router counts only half of the M6 tracks above a macro's M5 obstruction: over the tile it gave M6 a
capacity of 4 in each 0.57 um cell, where an empty block gives 8. With that obstruction taken out of the tile's LEF
for the top's flow, and put back as routing blockages over the placed tiles (``flow/mxu/tile_lef.py``,
``flow/mxu/macros.tcl``), M6 regained its full capacity::

    M6             2865659        761829           26.58%             0 /  0 /  0
    Total         10602719       1618558           15.27%             0 /  0 /  0

against 2,229,472 of M6 capacity and a total overflow of 24,913 on the same placement with the obstruction.

Clock tree
==========

The tree builder reaches each tile's clock pin early by the tile's insertion delay from its views (240 to 267 ps
at SS), and pads the register tree to match, so the top's ``clk`` registers are clocked about 660 ps after the pin.
The first tree left the ``aclk`` registers about 600 ps earlier than the ``clk`` registers, and the reads of the
core counters missed setup by 368 ps; six delay cells at the ``aclk`` root now bring its registers to 689 ps against
661 ps. The SRAM clock pins are joined to the nearest leaf of the free-running tree after it is built. The tree's
own repair at the slow and fast corners then inserted 2,775 hold cells::

    setup WNS        -32.6 ps
    hold WNS         1.5 ps
    cells            54210
    utilization      61.5%

Routing
=======

With global routing parasitics about 4,000 partial-sum endpoints missed hold by up to 56 ps, because the capture
registers behind their clock gates are clocked later than the tiles' registers at FF. The repair after global
routing took over 40 minutes with buffers alone and was stopped, so the route stage now skips it, and those
misses go to sign-off.

Detailed routing then went from 20,196 markers after its first pass to 4,488 after the second and 2,132 after the
fourth, and stayed there::

    [INFO DRT-0199]   Number of violations = 2132.
    Viol/Layer          M5     M6
    EOL                  1      0
    Metal Spacing     2130      0
    Short                0      1

Every one left is on M5, and 2,130 is close to two for each of the 1,064 weight pins of the eight tiles. The
likely cause is the window left in the M5 blockages over each pin, 60 nm to each side of it, which the router's
pin access does not clear. The router reports the markers' positions only when it stops, so this is not yet
confirmed. Until this is mended the top has no final database, GDS or sign-off run, and the open items stand in
``signoff/pending`` with these figures.

=================== =============== =============== ===============
figure              target          top-r2          top-r3
=================== =============== =============== ===============
global route        no overflow     about 52,000    0
setup WNS           >= 0            -4.0 ps place   -32.6 ps tree
hold WNS            >= 0            —               +1.5 ps tree
cells               —               43,756          54,210
utilization         —               60.0%           61.5%
=================== =============== =============== ===============

The slack after the tree uses placement parasitics. With global routing parasitics the flow's report gives setup
-141 ps on the counter reads into ``aclk`` and -109 ps on the width register, and hold -76 ps on the partial-sum
capture registers. Scan shift through every chain passes on the tree's database (``make check-scan-top``, 24 chains
of 125 to 1,708 stages). Not run: the ECO stage, flat timing on routed parasitics and the top's IR drop.
