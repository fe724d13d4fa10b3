=====================================================
tile-r6: the tile rebuilt on a slower machine
=====================================================

``mxu_tile`` built by ``make signoff`` in a clean clone of commit 1f9ec00 with an empty ``build/`` and 8 threads, on a
machine whose cores took 1.8 to 2.6 times as long per stage as the one of tile-r5. The tile's RTL, constraints and
flow are those of tile-r4, and the four views are again byte for byte the committed ones. While the top was being
built, ``signoff run signoff/mxu_tile.toml -j 3`` ran whole on the finished tile with its own output folder.

Stage times
===========

============ ========== ==========
stage        tile-r6    tile-r5
============ ========== ==========
synthesis    112 s      61 s
floorplan    88 s       48 s
placement    308 s      171 s
clock tree   141 s      64 s
routing      1,685 s    658 s
finish       147 s      63 s
views        54 s       30 s
total        2,535 s    1,095 s
============ ========== ==========

Sign-off
========

The whole run passed in 36 minutes at 3 cores::

    SIGNOFF PASS mxu_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    figures: ... die_area_um2=5303.9 core_area_um2=4999.7 cell_area_um2=3178.6 wire_length_um=83561 power_mw=7.418
    period_ns=1 setup_slack_ns=0.065143 hold_slack_ns=0.008404 timed_endpoints=14156

The lock check was not applicable because the clean clone has no locked limits beside it. The worst slack by path
group is that of tile-r5 to the tenth of a picosecond (``scripts/timing_groups.py``): setup +65.1 ps at SS on the
activation clock gate's enable from ``step_start``, hold +8.4 ps at FF between two weight registers of column 9.
