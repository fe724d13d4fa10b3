=============================
tile-r2: first full pass
=============================

``mxu_tile`` from synthesis to GDS at 1.0 GHz (``make tile``, commit 79f3920 with the flow of c95170a), then
``signoff run signoff/mxu_tile.toml --record`` on it.

.. image:: img/tile-routed.png

Cause and fix
=============

The clock tree stage repairs setup and hold at the slow and fast corners after the constraints are read again
with the built tree, so the port budgets count from the tree's mean arrival. It added 1,544 hold buffers, most of
them on input ports (minimum input delay 0) and on scan hops between clock-gate groups, and utilization went from
57.7% to 64.1%. The placement gate had found 1,988 supply pins of the repair buffers unconnected in tile-r1; the
flow now joins the supplies of every cell that placement, the clock tree and routing add.

Sign-off
========

The run ended::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          ...
        note: 7470 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      ...
        note: control: 70.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=================== =============== =============== ===============
figure              target          tile-r1 placed  tile-r2 signed
=================== =============== =============== ===============
setup slack (SS)    >= 0            +170.4 ps       +33.9 ps
hold slack (FF)     >= 0            —               +2.4 ps
IR drop             <= 1.0%         —               0.77% (5.4 mV)
SLVT share          <= 25%          21.8%           19.7%
placed cells        —               17,543          19,943
utilization         58% placed      57.7%           64.3% (tree, hold)
router violations   0               —               0
power (TT)          —               —               7.68 mW
clock skew          —               —               33 ps, latency 266 ps at SS
=================== =============== =============== ===============

Figures rest on the kit's models only; the tile has no SRAM. What was not run: flat timing with the top (the top
is not routed yet). The hold slack of 2.4 ps at FF is thin against the 4 to 6 ps by which hold inside a block is
known to read worse in flat timing, and flat timing at FF must confirm it.
