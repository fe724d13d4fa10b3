=================================================
tile-r5: the tile rebuilt from an empty build/
=================================================

``mxu_tile`` built by ``make signoff`` in a clean clone of commit 02abeff with an empty ``build/`` and 8 threads.
While the top was being built, ``signoff run signoff/mxu_tile.toml`` ran whole on the finished tile with its own
output folder. The tile's RTL, constraints and flow are those of tile-r4, and
the rebuilt views are byte for byte the committed ones (tile-r4's): the build repeats exactly at a fixed thread
count.

.. image:: img/tile-r4-routed.png

The picture is tile-r4's; the GDS of this run has the same layout.

Stage times
===========

============ ======
stage        time
============ ======
synthesis    61 s
floorplan    48 s
placement    171 s
clock tree   64 s
routing      658 s
finish       63 s
views        30 s
total        1,095 s
============ ======

Sign-off
========

The whole run passed::

    SIGNOFF PASS mxu_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    figures: ... die_area_um2=5303.9 core_area_um2=4999.7 cell_area_um2=3178.6 wire_length_um=83561 power_mw=7.418
    period_ns=1 setup_slack_ns=0.065143 hold_slack_ns=0.008404 timed_endpoints=14156

The DRC deck ran on 36 of the die's 65 windows.

Worst slack by path group, functional mode, from the run's endpoint slacks (``scripts/timing_groups.py``):

====================== ============ ============ ============
group                  setup at SS  setup at TT  hold at FF
====================== ============ ============ ============
port to register       +106.9 ps    +198.9 ps    +10.9 ps
register to register   +126.2 ps    +374.0 ps    +8.4 ps
port to clock gate     +65.1 ps     +155.9 ps    +93.1 ps
register to clock gate +393.7 ps    +570.6 ps    +124.9 ps
====================== ============ ============ ============

The worst 100 setup endpoints at SS are 80 weight-word input registers (from +106.9 ps), 13 activation input
registers, 6 column accumulators and the activation clock gate's enable from ``step_start`` (+65.1 ps, the worst
endpoint). No class is set by one RTL structure: the port paths carry the link budget of 400 ps.
