=====================================================
tile-r7: the shift mode times scan_en
=====================================================

``mxu_tile`` built by ``make tile`` in a clean clone of commit 973b028 with an empty ``build/`` and 8 threads. The
tile's RTL and flow are those of tile-r4. The shift constraints no longer hold ``scan_en`` at 1 by case analysis:
it is an input like the others, with 6.0 ns of input delay in the 10 ns shift cycle, so its fall before a capture
cycle and its rise after it are timed to every scan flop's select and every clock gate's test enable. The flow reads
the functional constraints only, so the layout and the four views are again byte for byte those of tile-r4 and the
committed ones.

Stage times
===========

============ ========== ==========
stage        tile-r7    tile-r6
============ ========== ==========
synthesis    99 s       112 s
floorplan    82 s       88 s
placement    277 s      308 s
clock tree   112 s      141 s
routing      1,122 s    1,685 s
finish       114 s      147 s
views        55 s       54 s
total        1,861 s    2,535 s
============ ========== ==========

Sign-off
========

``signoff run signoff/mxu_tile.toml -j 3`` ran whole in a clone beside the locked limits. Every check passed but
``record``, whose figures no longer matched the last recorded ones::

    fail exceptions: 1, recorded as 2 (within 0.02)
    fail timed_endpoints: 17544, recorded as 14156 (within 283)

The 3,388 new endpoints are the scan flops' selects and the clock gates' test enables that ``scan_en`` now reaches
in shift. The run with ``--record`` then wrote those figures to runs/signoff.csv and passed::

    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    figures: ... setup_slack_ns=0.065143 hold_slack_ns=0.008404 timed_endpoints=17544 exceptions=1

Setup and hold are tile-r4's (+65.1 ps at SS on the activation gate's enable from ``step_start``, +8.4 ps at FF
between two weight registers of column 9), since both are functional paths.

``scan_en`` in shift
====================

The worst paths from ``scan_en`` in the shift mode, from the endpoint slacks of the sign-off run
(``scripts/timing_groups.py build/signoff/mxu_tile --modes shift``, port-to-gate group; a scan flop's select counts
as a gate pin there):

====== ========= ========== =====================================
corner check     slack      endpoint
====== ========= ========== =====================================
SS     setup     +2,831.0   ``g_column[15].weight[77]$_DFF_P_/SE``
FF     setup     +3,294.2   ``g_column[15].weight[77]$_DFF_P_/SE``
SS     hold      +69.8      ``g_column[7].psum_q[6]$_DFF_P_/SE``
FF     hold      +27.3      ``g_column[7].psum_q[6]$_DFF_P_/SE``
====== ========= ========== =====================================

The setup path at SS, from sign-off's report: the pin is reached 6.278 ns after the edge (its 6.0 ns of input
delay counted from the mean clock arrival), and the buffer tree brings it to column 15's weight registers in
1.03 ns. A scratch read of the same database, parasitics and constraints in OpenROAD (``report_checks -from
[get_ports scan_en]``) gave the same four figures.

.. image:: img/tile-r7-routed.png
   :width: 120

The project's own checks (scan shift, the reset simulation) run with the top's sign-off, not here.
