=====================================================
top-r7: the top rebuilt from its floorplan on the new grid
=====================================================

``make top`` from the floorplan on, with the M8/M9 grid of top-r6's trials in the floorplan (``flow/mxu/pdn.tcl``),
8 threads. Commits: 6ff49ae's flow files for the floorplan to global routing, except that the floorplan stage ran
without the thinning hook (``POST_PDN_TCL``), which was added to the flow while this run was routing (see
*Detailed routing*).

Placement
=========

The first two placements stopped in detailed placement on the fill slices' regions::

    [WARNING DPL-0008] Region placement check failed (3).
     g_slot\[4\].u_fill_slice/input_word\[0\]$_DFF_P_
    [ERROR DPL-0033] detailed placement checks failed.

All the named registers stood in a region's top row, inside the region's box; with the region one row lower the
same happened one row lower (six registers). The detailed placer's region check fails members in a region's top
row; the flow now blocks that row for placement over each fill slice (``flow/mxu/macros.tcl``), and the third
placement passed::

    setup WNS        -5.1 ps        (placement parasitics, ideal clocks)
    utilization      60.0%

Clock tree
==========

The clock stage now moves each clock leaf buffer whose registers' centre lies over 10 um away to that centre
before legalization (``flow/mxu/clock_leaves.tcl``; in top-r5 the gated weight-word tree's last level stood up to
67 um from its registers, 134 ps of clock slew at TT against 60)::

    [INFO FLW-0967] 43 clock leaf buffers moved
    [INFO FLW-0945] aclk delayed by 21 cells: mean register latency 623.9 ps against 635.9 ps on clk

Ten of the 43 are in the weight loader's gated trees, moved up to 34.2 um. After the tree and its repair: setup WNS
-7.0 ps, hold WNS -3.4 ps (2 endpoints), utilization 61.0%.

Global routing
==============

No overflow; M6 26.7% used (27.6% in top-r5)::

    M6             2843614        759121           26.70%             0 /  0 /  0
    Total         10581698       1637716           15.48%             0 /  0 /  0

The repair after global routing (``flow/mxu/grt.tcl``) found 43 slew misses, 97 setup and 1,180 hold endpoints,
inserted 183 hold buffers, and ended at setup +0.9 ps and hold -3.0 ps.

Detailed routing
================

The first detailed routing converged more slowly than top-r5's (18456, 2271, 1401, 36, 15, 15, 0) and stopped
improving::

    20090 3073 2126 137 78 70 70

Every one of the 70 markers lay between x = 367 and 379 um, over the weight bank and along its pin edge: M6
spacing between signal wires (the weight-word broadcast among them) and the M6 pads of the supply stacks from the
M5 straps to M8. With four M8 straps per 10.8 um instead of two, the stacks there are twice as dense as in top-r5.
Later iterations took four to five minutes each for these markers (peak 33.7 GB), so the run was stopped after
the seventh.

The flow now removes, over each SRAM and 1.5 um beyond it, the stacks to the second VDD and the half-pitch VSS M8
strap, which leaves top-r5's density there (``flow/mxu/pdn_thin.tcl``: the floorplan's ``POST_PDN_TCL``; the ECO
stage applies it to older databases). The tiles keep all four straps. For this run, detailed routing started again
from the same global route with the thinning as ``PRE_DETAIL_ROUTE_TCL`` and at most 20 iterations::

    [INFO FLW-0979] 2208 supply via and pad shapes removed over 9 SRAMs

It converged in 13 iterations (about 70 minutes)::

    19843 2837 1919 61 19 14 1 1 1 1 1 1 0

The finish stage's report (its own extraction) gave setup -0.34 ps at SS; read with the finish stage's parasitics
in the ECO stage, setup +5.2 ps and hold -17.2 ps::

    [INFO FLW-0960] routed: setup WNS 5.2 ps, TNS 0.0 ps; hold WNS -17.2 ps

ECO
===

``flow/mxu/eco.tcl`` with ``ECO_REROUTE=touched``, ``ECO_SETUP_MARGIN=8``, ``ECO_HOLD_MARGIN=6``::

    [INFO FLW-0981] 0 signal nets at the route stage's DRC markers are routed again
    [INFO FLW-0979] 0 supply via and pad shapes removed over 9 SRAMs
    [INFO FLW-0967] 5 clock leaf buffers moved
    [INFO FLW-0976] 7 of 18 port registers on clk over 40 ps from the mean of 575.5 ps moved to leaves nearer it
    [INFO FLW-0964] 1 input ports buffered
    [INFO RSZ-0034] Found 238 slew violations.
    [INFO RSZ-0046] Found 1028 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 342 hold buffers.
    [INFO FLW-0961] 2076 nets touched by the repair are routed again

The five moved leaf buffers are aclk leaves 10.7 to 12.3 um from their registers' centre. The port registers
moved are seven result registers 40 ps early, from one leaf of the result queue's gated tree to another; eleven
weight-bank write registers, 40.1 to 40.9 ps early, had no nearer leaf of their branch within 40 um and stayed.

The first detailed routing of the ECO stopped on a pin without access, on a net that the ECO had not touched; the
stage's retry removed the wires of the nets on that cell and its neighbours and ran again::

    [ERROR DRT-1231] Pin u_result/g_entry\[5\].word\[280\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0970] detailed routing stopped on u_result/g_entry\[5\].word\[280\]$_DFF_P_/SE without access (attempt 1): 161 nets near it lose their wires

The second passed that point; its first iteration ended at 7,072 markers.

Status when recorded
====================

The ECO stage's detailed routing was still iterating, so top-r7 has no final database, GDS, picture or sign-off
run in this record. Not run on top-r7: sign-off, flat timing, the combined drop check.

Run notes: the first placement attempts and the first detailed routing are in the same build; the global route
that both detailed routings started from is the same database. Because the thinning hook was added to the flow
after this run's floorplan, a new ``make top`` builds the top again from synthesis (the configuration changed),
with the thinning in its floorplan; it does not repeat top-r7 exactly.
