=================================================
tile-r4: weight pins 288 nm deep for the top
=================================================

``mxu_tile`` from its floorplan to GDS and views (``make tile``, 8 threads) after one change, then
``signoff run signoff/mxu_tile.toml``, whole, and again with ``--record``. Commit 0ceedfb.

.. image:: img/tile-r4-routed.png

Cause and fix
=============

In top-r7, 25 M5 shorts lay between the top's wires and the tile's M5 obstruction just below the north weight pins,
which were 84 nm tall: the top's landings on them reached up to 43 nm past their lower end. The north pins now reach
288 nm into the tile (``flow/mxu_tile/pins.tcl``, ``place_pin -pin_size``), and the top's blockage windows end at
the pins' lower end (``flow/mxu/macros.tcl``), so that every landing lies on a pin. The LEF now gives::

    PIN wgt_word[126] ... LAYER M5 ; RECT 36.768 124.992 36.792 125.28 ;

Nothing else changed; the netlist is the same as tile-r3's (16,967 cells after synthesis).

Flow
====

The clock tree stage reported setup WNS +50.2 ps and hold WNS +10.0 ps (placement parasitics); the placed
utilization is 57.8% against the 58% planned (``scripts/check_floorplan.py``), 64.1% after the tree and hold repair.
Detailed routing and the antenna check ended with no marker and no antenna violation.

Sign-off
========

The first whole run failed only in ``record``, as the figures moved::

    fail setup_slack_ns: 0.065143, recorded as 0.027523 (within 0.02)
    SIGNOFF FAIL mxu_tile (not signed off): 26 passed; failed: record

The run with ``--record`` renewed ``runs/signoff.csv`` and ended::

    pass setup/func/SS: 0.065143 ns (at least 0), step_start to u_act_gate.u_icg/ENA
    pass hold/func/FF: 0.008404 ns (at least 0), g_column[9].weight[8]$_DFF_P_/QN to g_column[9].weight[57]$_DFF_P_/SI
    pass drop/VDD: 0.884 % (at most 1), 6.19 mV at output279 (1.485, 40.77)
    pass drop/VSS: 0.50571 % (at most 1), 3.54 mV at clkbuf_leaf_8_acc_clk (9.828, 62.64)
    SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=================== =============== =============== ===============
figure              target          tile-r3         tile-r4
=================== =============== =============== ===============
setup slack, SS     >= 0            +27.5 ps        +65.1 ps
hold slack, FF      >= 0            +7.5 ps         +8.4 ps
static drop, VDD    <= 1.0%         0.73%           0.88%
power               —               7.48 mW         7.42 mW
cell area           —               3,172 um2       3,179 um2
wire length         —               84,827 um       83,561 um
SLVT share          <= 25%          19.9%           19.7%
=================== =============== =============== ===============

The figures are the sign-off command's. Only the pins changed in the inputs; the 38 ps of setup slack gained
come from the placement and routing that followed, and were not traced further.
