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

The second passed that point and converged in 12 iterations; the stage took 5,900 s in all::

    7072 1049 918 24 9 9 3 3 2 2 2 1 1 0

Final report (the flow's own extraction of the ECO's database, SS for setup, FF for hold)::

    worst slack max -116.51
    tns max -347.76
    hold: -28.39 ps, u_reduce/g_capture[7].held[48]$_DFF_P_ to u_reduce/column_carry[56]$_DFF_P_

Setup was +5.2 ps before the ECO. The worst path, from the fill sequencer's slot-load register to a fill slice's
clock gate, runs through two HB1xp67 delay cells that the ECO's repair_design inserted as buffers on a long net
(``wire18090``: 277.6 ps of slew and 129.5 ps of delay; ``load_slew18089``: 195.4 ps). The ECO freed the delay
cells for its hold repair before it ran repair_design and the setup repair, and so did the clock and global-route
stages. The flow now frees them only right before hold repair in all three (commit f4ee45a); top-r7 itself keeps
the loss. The final database holds 52 ``wire*`` and 3 ``load_slew*`` instances of HB1xp67 from the repairs.

Layout
======

.. image:: img/top-r7-routed.png

M2 to M7 of top-r7's final GDS (739.6 x 142.6 um), drawn by ``scripts/layout_picture.py``; the M8 and M9 mesh is
left out.

Sign-off
========

``signoff run signoff/mxu.toml``, whole, on the ECO's final database and GDS (1,618 s for its longest check, DRC)::

    SIGNOFF FAIL mxu (not signed off): 23 passed; failed: macros, routing, ir; open: slack, clocks, electrical,
    record; not applicable: frozen, antenna, rebuilt, faults

``macros`` and ``ir`` failed only because their pending rows no longer had anything to cover; both rows are gone::

    fail pending/*: nothing fails under the pending row mxu:macros: remove the row
    pass drop/VSS: 1.9426 % (at most 2), 13.6 mV at g_slot[1].u_tile (138.372, 62.64)
    pass drop/VDD: 1.7636 % (at most 2), 12.3 mV at g_slot[0].u_tile (53.916, 62.64)
    pass port_skew/func/SS/clk: 0.046294 ns (at most 0.05), g_slot[5].u_fill_slice/assembly_or[3]$_DFF_P_/CLK at 0.6234, mean 0.5771; 0 of 797 port registers over
    PASS  drc          3 of 3 items passed, 1618 s

Open (each in ``signoff/pending``)::

    fail setup/func/SS: -0.11651 ns (at least 0), u_fill/slot_load[1]$_SDFF_PN0_/QN to g_slot[0].u_fill_slice/g_beat[1].u_slot_gate/u_icg/ENA; 6 of 27614 endpoints miss, by 0.3478 ns in all
    fail hold/func/FF: -0.027136 ns (at least 0), u_reduce/g_capture[7].held[48]$_DFF_P_/QN to u_reduce/column_carry[56]$_DFF_P_/D; 6 of 27612 endpoints miss, by 0.04797 ns in all
    fail hold/func/TT: -0.016063 ns (at least 0), u_reduce/g_capture[7].held[48]$_DFF_P_/QN to u_reduce/column_carry[56]$_DFF_P_/D; 1 of 27612 endpoints miss
    fail slew/func/SS: 129 pins over; worst u_control_reset_sync/_4_/B 0.7371 ns (at most 0.32)
    fail capacitance/func/SS: 5 pins over; worst wire18114/Y 26.8 fF (at most 23.04)
    fail slew/func/TT: 108.78 ps (at most 60), g_slot[3].step_width_slot[1]$_DFF_P_/CLK; 80 of 12085 pins over
    fail rules/Short/M5: 25 in .../routing/violations.txt: inst:g_slot[1].u_tile and net8225 at 121.356 125.184 um, ...
    error run: runs/signoff.csv has no row for mxu: run once with --record, and commit it

The shift mode gives the same slack, slew and capacitance misses. The 25 shorts lie just below the tiles' north
weight pins (y 125.153 to 125.184 um; the pins are 84 nm tall from 125.196 um). The tile's M5 obstruction, which
the ECO puts back on the master, covers the whole tile, pins included; the top was routed against blockages that
leave each pin a window 84 nm beside and 200 nm below it (``flow/mxu/macros.tcl``), and its M5 landings on the
pins reach past their lower end. The weight-word net ``net8225`` of one of them runs to ``wgt_word[126]`` of tiles
0 to 3.

Figures: cell area 9,092.6 um2, wire length 949,020 um, power 156.79 mW (sign-off's own figures).

Own checks
==========

``make check-flat`` (both netlists, each tile copy's parasitics; about 4 minutes a mode and corner) fails on the
top's own misses and finds no other::

    check-flat: flat_func_SS: setup -116.51 ps (6 failing), hold 1.73 ps (0 failing), 211090 cells, 225 s
    check-flat: flat_func_FF: setup 266.34 ps (0 failing), hold -27.78 ps (6 failing), 211090 cells, 274 s
    check-flat: flat_shift_FF: setup 1717.13 ps (0 failing), hold -27.78 ps (6 failing), 211090 cells, 233 s
    check-flat: func FF: tile hold, internal paths: 7.51 ps flat at g_slot[0].u_tile, 7.51 ps alone, +0.00 ps
    check-flat: FAIL 3 faults; first: flat_func_SS: setup slack -116.51 ps, 6 endpoints fail, ...

``make check-ir-total`` passes::

    check-ir-total: VDD: total 2.496%, within the limit of 3%
    check-ir-total: VSS: total 2.374%, within the limit of 3%
    check-ir-total: PASS

Run notes
=========

The first placement attempts and the first detailed routing are in the same build; both detailed routings started
from the same global route database. The thinning hook and the delay-cell change came into the flow after this
run's floorplan and clock tree, so a new ``make top`` builds the top again from synthesis (the configuration
changed) with both in place; it does not repeat top-r7 exactly.
