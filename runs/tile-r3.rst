=====================================================
tile-r3: weight pins on the north edge, scan_en gates
=====================================================

``mxu_tile`` from synthesis to GDS after two changes (``make tile``), then
``signoff run signoff/mxu_tile.toml --record`` on it. Its timing views are now written from the finished
database with its extracted parasitics, one corner a session, without a port driver.

.. image:: img/tile-r3-routed.png

Cause and fix
=============

Every clock gate's test enable moved from ``test_mode`` to ``scan_en`` (design review R17), which removes the
tile's ``test_mode`` port. The weight word, its write and its column select moved from the west edge, where they lay
between the partial sums, to the north edge at a 0.24 um pitch, so that the top can run the weight broadcast in its
north band and leave M6 over the tiles to the partial sums (see top-r3).

A hold margin of 16 ps in the clock tree stage, tried to leave room for flat timing, stopped repair at its buffer
limit (RSZ-0060 after 3,883 buffers, most of them on scan hops). The margin stays at 10 ps. The clock tree stage
then reported::

    setup WNS        39.4 ps
    hold WNS         10.0 ps
    [INFO RSZ-0032] Inserted 1397 hold buffers.

Sign-off
========

The run ended::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
        note: 7712 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=================== =============== =============== ===============
figure              target          tile-r2         tile-r3
=================== =============== =============== ===============
setup slack, SS     >= 0            +33.9 ps        +27.5 ps
hold slack, FF      >= 0            +2.4 ps         +7.5 ps
static drop, VDD    <= 1.0%         0.77%           0.73%
power               —               7.68 mW         7.48 mW
cell area           —               3,184 um2       3,172 um2
utilization         58% planned     64.1%           64.1%
=================== =============== =============== ===============

The clock insertion delay that the views give the top is 240 to 267 ps at SS and 154 to 161 ps at FF. Not run
here: flat timing of the tile under the top, which needs the routed top.
