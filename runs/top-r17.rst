=====================================================================
top-r17: a rebuild with the threshold-voltage ECO
=====================================================================

The top built in a clean clone with an empty ``build/``, beside tile-r7, at 12 threads. It is the first run on the
tile's committed views (byte for byte those of tile-r7), so its synthesis started with the tile's. Its RTL and its
flow up to the clock tree are those of top-r16. The shift constraints now leave ``scan_en`` free. The route stage's
repair after global routing aims at 15 ps of setup, and the ECO stage is new: threshold-voltage swaps, then delay
cells for the hold misses that are left, whose nets alone are routed again.

Placement and clock tree
========================

Synthesis, floorplan, placement and the clock tree repeat top-r16: placed at +46.0 ps, and after the tree
-71.8 ps setup (slot 0's activation SRAM write data) with the same 23 ``aclk`` delay cells.

Routing
=======

A first start of the route stage asked its hold repair after global routing for 20 ps of margin. 12,324 endpoints
fell short, most of them scan inputs, and the repair went through about 60 of them a minute, adding a cell for
about each, so the stage was stopped after 45 minutes and the hold margin removed. The second start kept a setup
margin of 15 ps::

    repair_timing -setup_margin 15 ... -setup      50 endpoints: 13 buffers removed, 34 cells resized (24 by Vt)
    repair_timing -setup_margin 0 -hold_margin 0 ... -hold     660 endpoints: 421 hold buffers
    worst slack max -73.4
    worst slack min -5.2

The setup repair removed delay cells from the ``aclk`` command pulse, and the hold repair put them back (5 delay
cells on the pulse, against 4 in top-r16), so the pulse's receivers in ``u_seq`` missed by 92 ps on placement
parasitics. Detailed routing reached 0 violations in seven iterations (19,511, 2,939, 2,003, 68, 15, 15, 0) in
1 h 10 min at a peak of 38.6 GB. The finish stage's extraction read::

    wns max -144.85      tns max -3819.57      (u_regs/clear_pulse to u_seq/u_starved/high[6])
    hold -22.34          (u_reduce/sum_data[310] to u_result/g_entry[7].word[311])

ECO
===

The swap session took 2 minutes on the extracted wires. 97 RVT cells on failing setup paths became LVT, most of
them the pulse's delay cells and gates, each kept only where it gained setup through the cell and left its hold
above 10 ps or no worse. 121 LVT cells on hold paths became RVT::

    [INFO FLW-0990] setup swaps, pass 1: 98 of 188 instances tried, 97 swaps kept so far; setup 7.0 ps, hold -21.7 ps
    [INFO FLW-0991] hold swaps, pass 1: 121 of 777 instances tried, 121 swaps kept so far; setup 7.0 ps, hold -21.7 ps

The worst hold paths, from the reduction tree's sums into the result queue's entry words, had no LVT cell left, so
the second session (3 minutes) gave the 465 endpoints under 4 ps of hold 258 delay cells, 83 of them moved to
their loads::

    [INFO FLW-0960] legalized: setup WNS 7.0 ps, TNS 0.0 ps; hold WNS 4.0 ps
    [INFO FLW-0944] 795 nets touched by the repair; 0 signal nets lose their wires and are routed again from their global routes

None of the 795 touched nets still had a wire at that point. The routing session first routed only those nets
around the kept wires, and stopped twice in 20 minutes on register pins without access (``g_entry[0].word[78]`` and
``g_entry[8].word[295]``, the pin of top-r15's stop), clearing 115 and 152 nets near them. It was stopped there, and
the stage was changed to route every signal net again from its global route, as the route stage does. The second
start repeated both sessions to the same figures and routed 52,675 nets in 57 minutes, in ten iterations (19,711,
2,952, 1,943, 79, 11, 10, 10, 2, 1, 0).

The final report read +9.30 ps setup and -4.03 ps of hold, from ``u_reduce/sum_data[228]`` through one inverter
into ``u_result/g_entry[7].word[228]``. That report reads its extraction once for all corners; read at each corner
(``flow/mxu/eco_final.tcl``), the rerouted database had +9.3 ps setup and -0.3 ps hold. A last round of swaps on
that database, new in the flow as its own stage (``make mxu-eco-final``, 554 s), may swap registers too, judging
their data inputs with their outputs. It swapped 2,202 cells from LVT to RVT, most of them on hold paths of under
10 ps that the reroute had shortened::

    [INFO FLW-0991] hold swaps, pass 1: 2428 of 2824 instances tried, 2138 swaps kept so far; setup 9.3 ps, hold 4.7 ps
    [INFO FLW-0991] hold swaps, pass 2: 74 of 164 instances tried, 2202 swaps kept so far; setup 9.3 ps, hold 6.3 ps

The final report of the result read +9.30 ps setup and +2.83 ps hold.

Views
=====

``make views`` took 246 s. Its check of the hand-off constraints against the source ones, at SS and FF together on
the flow's extraction, found every slack equal in both modes::

    views: mxu.func.sdc: ... 3500 port slacks and 111964 endpoint slacks ... setup at SS 18.495 ps, hold at SS 18.770 ps, setup at FF 217.217 ps, hold at FF 0.607 ps
    views: mxu.shift.sdc: ... 3668 port slacks and 161452 endpoint slacks ... setup at SS 1532.109 ps, hold at SS 18.770 ps, setup at FF 1763.758 ps, hold at FF 0.607 ps

The shift file now names the same reference registers as the functional one, since with ``scan_en`` free the
timer clocks the registers behind the clock gates in shift too.

``make check-clock-gate-slew`` on the final databases passes at both levels: the top's 78 clock-gate CLK pins at
most 35.09 ps at TT (``g_slot[7].u_fill_slice/u_write_gate``), the tile's 20 at most 16.46 ps. The pending row from
top-r13 (5 pins over 60 ps, worst 185.6 ps) is closed.

Sign-off
========

``signoff run signoff/mxu.toml -j 12 --record`` ran whole in the clone beside the locked limits, after
``make views-commit``. Timing passed in both modes at every corner. From the endpoint slacks
(``scripts/timing_groups.py build/signoff/mxu``), the worst setup is +18.5 ps at SS and the worst hold +1.6 ps at FF
(``wgt_data[125]`` into ``u_wload/bank_write_data[125]``). The run took 22 minutes to its last check (DRC, on 222 of
the die's 1,110 windows) and ended::

    SIGNOFF FAIL mxu (not signed off): 29 passed; failed: clocks, electrical; not applicable: frozen, antenna, record

The two checks that failed::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 148 pins over; worst u_control_reset_sync/_5_/A2 0.523 ns (at most 0.32), u_control_reset_sync/_4_/B 0.5229 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst u_control_reset_sync/_5_/A2 0.4595 ns (at most 0.32)
            fail slew/func/FF: 2 pins over; worst u_control_reset_sync/_5_/A2 0.4339 ns (at most 0.32)
    FAIL  clocks       12 of 16 items passed
            fail slew/func/TT: 85.082 ps (at most 60), u_width/entries[250][1]$_DFFE_PP_/CLK; 8 of 12273 pins over
            fail port_skew/func/TT/clk: 0.051312 ns (at most 0.05), u_wload/bank_write$_SDFF_PN0_/CLK at 0.5092, mean 0.4579; 3 of 987 port registers over
            fail port_skew/func/FF/clk: 0.051336 ns (at most 0.05), u_wload/bank_write$_SDFF_PN0_/CLK at 0.4275, mean 0.3762; 3 of 987 port registers over

Both are what the ECO's repair round has mended since top-r7: it frees the constant ``test_mode`` net for a slew
repair, moves clock leaf buffers to their registers and moves port registers to leaves nearer the mean arrival. The
swap mode left those steps out, and the last round's 2,202 swaps to RVT slowed the slews further. The flow now runs
those steps in both modes, after the swaps and before the delay cells, and the swaps keep each cell's output slew
under 280 ps or no worse. A scratch session of that second ECO session, on this run's routed database at 3 threads
and stopped after legalization, moved the clock leaves and port registers as the repair round does, buffered one
input port, repaired 82 slew violations (147 cells resized, 88 buffers) and gave 474 hold endpoints 266 delay cells,
ending at +23.1 ps setup and +2.2 ps hold on its mixed parasitics. The routing, the last swaps, the views and
sign-off of that flow have not been run. Both checks are in signoff/pending with these figures.

``scan_en`` in shift
--------------------

The worst paths from ``scan_en`` in the shift mode, from the same endpoint slacks (``--modes shift``):

====== ========= ========== =================================================
corner check     slack      endpoint
====== ========= ========== =================================================
SS     setup     +2,950.8   ``g_slot[7].u_tile/scan_en`` (the tile's own setup at its pin)
FF     setup     +4,002.0   ``g_slot[7].u_tile/scan_en``
SS     hold      +94.5      ``u_wload/tile_word[30]$_DFF_P_/SE``
FF     hold      +29.7      ``u_wload/half_full[1]$_SDFF_PN0_/SE``
====== ========= ========== =================================================

The top-level scan flops' selects have +3,253.8 ps of setup at SS. Before this run sign-off held ``scan_en`` at 1 in
shift, and no run reported these paths.

Stage times
===========

====================== ============ ============
stage                  top-r17      top-r16
====================== ============ ============
threads                12           12
synthesis              97 s         153 s
floorplan              89 s         122 s
placement              1,758 s      1,669 s
clock tree             656 s        868 s
routing                5,526 s      9,366 s
finish (extraction)    459 s        478 s
ECO                    4,013 s      —
ECO, last swaps        554 s        —
views                  246 s        —
====================== ============ ============

The routing figure is the second start; the first ran 45 minutes in its hold repair before it was stopped. The ECO
figure is its second start; the first ran 33 minutes. From the empty ``build/`` to the views the top took about
3 h 45 min of stage time, beside the tile's 31 minutes.

.. image:: img/top-r17-routed.png
   :width: 600
