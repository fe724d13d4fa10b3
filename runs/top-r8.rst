=========================================================================
top-r8: deep tile pins, an ECO that sees its own changes, smaller clusters
=========================================================================

``make top`` from synthesis (the configuration changed), 8 threads, on tile-r4's views. Commits 0ceedfb (flow up
to the ECO) and b531722 (the ECO's register joins, committed while this run was in detailed routing and read by its
ECO stage).

Causes and fixes
================

Each change answers a miss of top-r7's sign-off run:

* **M5 shorts at the tiles' weight pins.** The tile's north pins are now 288 nm deep (tile-r4), and the top's blockage
  windows end at each pin's lower end (``flow/mxu/macros.tcl``; they reached 200 nm below it), so a landing lies on
  the pin.
* **The ECO's view of the nets it changes.** The ECO read the finish stage's extracted parasitics and nothing else,
  so the resizer had no estimate to renew (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``).
  A net that repair_design split kept the extracted capacitance of the whole net. The top-r7 hold miss shows it,
  timed on the routed database before the ECO and on the final one (FF, same constraints)::

      before the ECO:  held[48]/QN  fanout 6  22.18 fF  68.6 ps   slack +18.3 ps
      final:           held[48]/QN  fanout 2   2.19 fF  34.1 ps   slack -27.1 ps

  and the ECO's own port buffer on ``test_mode``, with no wire in that view, drove 737 ps of slew into both reset
  synchronizers. The ECO now sets placement as the parasitics source after reading the extracted ones
  (``est::set_parasitics_src placement``): every net that a repair makes or changes is estimated from its placement,
  and every other net keeps its extracted parasitics. On top-r7's routed database, splitting that net this way gave
  -18.0 ps at once, and repair_design left the extracted 18.87 fF on the nets it did not touch.
* **Setup.** The delay cells are free only for hold repair (commit f4ee45a, first run here).
* **Clock slew at TT.** The tree builder's clusters for the capture trees were 30 registers within 50 um (its own
  choice), which left leaves of 26 to 40 registers and, in top-r7, the 80 register clock pins over 60 ps. The tree
  now clusters at most 16 registers within 20 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), and the ECO joins
  each flip-flop over 30 um from its clock buffer to a nearer leaf of its branch (``join_far_registers`` in
  ``flow/mxu/port_skew.tcl``).

Placement and clock tree
========================

Placement: setup WNS +3.7 ps (placement parasitics, ideal clocks), utilization 60.0%.

The tree made 1,224 clock buffers, 675 of them leaves. The clock stage moved 43 leaf buffers to their registers and
delayed aclk by 21 cells (mean register latency 624.6 ps against 617.7 ps on clk). Its setup repair stopped at
-57.4 ps (``u_width/width[1]``, ``[WARNING RSZ-0062]``), against -7.0 ps in top-r7; it then inserted 3,711 hold
buffers::

    setup WNS        -58.4 ps        (placement parasitics, propagated clocks)
    hold WNS         -5.6 ps
    utilization      61.0%

A count on the global-route database with placement parasitics at TT found four register clock pins over 60 ps
(149.0 ps at ``u_reduce/column_carry[126]``, hung 66 um from a level-4 buffer of the register tree), where top-r7's
final database had 80 with its extracted parasitics; the two counts are not alike, and the routed figure is the
sign-off's. On the same database ``join_far_registers`` (run there as a probe, outside the flow) moved 48 flip-flops and left
slot 5's four step registers, about 48 um from their leaf, with no other leaf of their branch within 30 um.

Global routing
==============

No overflow; M6 26.7% used. The repair after global routing (``flow/mxu/grt.tcl``) found 26 slew misses, 102 setup
and 643 hold endpoints, and ended at setup -0.2 ps and hold -11.1 ps (global-route parasitics)::

    M6             2847832        761554           26.74%             0 /  0 /  0
    Total         10586232       1616035           15.27%             0 /  0 /  0

Detailed routing
================

The first iteration took about 35 minutes, while a clean-clone CI rehearsal and short timing probes shared the
machine; the second and third took about 10 minutes each, and the rest a few minutes. Routing converged to no marker in ten
iterations (the route stage, global routing and its repair included, took 7,020 s)::

    13544 2294 1445 62 16 15 15 2 2 0

The finish stage's report (its own extraction) gave setup -14.96 ps at SS; read with the finish stage's parasitics
in the ECO stage::

    [INFO FLW-0960] routed: setup WNS -15.0 ps, TNS -64.5 ps; hold WNS -18.1 ps

ECO
===

``flow/mxu/eco.tcl`` with ``ECO_REROUTE=touched``, ``ECO_SETUP_MARGIN=8``, ``ECO_HOLD_MARGIN=6``::

    [INFO FLW-0981] 0 signal nets at the route stage's DRC markers are routed again
    [INFO FLW-0967] 6 clock leaf buffers moved
    [INFO FLW-0985] 48 registers joined to a nearer leaf of their branch
    [INFO FLW-0976] 8 of 10 port registers on clk over 40 ps from the mean of 551.4 ps moved to leaves nearer it
    [INFO FLW-0964] 1 input ports buffered
    [INFO RSZ-0034] Found 237 slew violations.
    [INFO RSZ-0038] Inserted 75 buffers in 166 nets.
    [INFO RSZ-0094] Found 36 endpoints with setup violations.

Two port registers stayed over 50 ps from the mean at SS in the ECO's view, with no nearer leaf of their branch
within 40 um::

    [WARNING FLW-0974] g_slot\[3\].u_fill_slice/g_beat\[3\].slot\[3\]$_DFF_P_ at 605.5 ps against a mean of 551.4 ps: ...
    [WARNING FLW-0974] g_slot\[5\].u_fill_slice/assembly_or\[2\]$_DFF_P_ at 603.0 ps against a mean of 551.4 ps: ...

The setup repair, which now sees 36 endpoints where top-r7's ECO saw 4, stopped at its first move::

       0* | ... |  -42.987 |   -25685.4 |     -155.6 |     36 | u_width/width\[1\]$_SDFF_PP1_/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Incremental global routing had started before the repairs, as in top-r7. With the changed nets now estimated from
placement, the setup repair reached a net whose global route no longer met its pins. The ECO now starts incremental
global routing after the repairs and detailed placement, and marks each touched net for it by taking one of its
pins off and on again (commit 93066f3); the ECO stage was started again from the same routed database.

The second ECO stage moved the same leaf buffers and registers, and its repairs ran through::

    [INFO RSZ-0094] Found 36 endpoints with setup violations.
    [INFO RSZ-0059] Removed 2 buffers.
    [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
    [INFO RSZ-0046] Found 1458 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1142 hold buffers.
    [INFO FLW-0960] repaired (extracted, and estimated where changed): setup WNS 8.6 ps, TNS 0.0 ps; hold WNS 6.0 ps
    [INFO FLW-0961] 2526 nets touched by the repair are routed again

Its first detailed routing stopped on a pin without access, and the stage's retry cleared the nets around it::

    [ERROR DRT-1231] Pin u_result/g_entry\[10\].word\[41\]$_DFF_P_/D does not have access point

It converged slowly (4,068 and 825 violations after the first two iterations, 8 after the fourth; about 60 minutes)
and then stopped in the router's connectivity check on three nets, two of them at pins of the tile and the SRAM::

    Error: tile_write\[1\] 1 pin not visited #guides = 5
    Error: wgt_bank_read_data\[40\] 1 pin not visited #guides = 9
    Error: net10356 1 pin not visited #guides = 11
    [ERROR DRT-0206] checkConnectivity error.

The wire of ``tile_write[1]`` ends at y = 125.264 um on M5, inside the 288 nm weight pin of ``g_slot[1].u_tile``
(124.992 to 125.28 um), and the check still finds the pin not visited; the cause was not traced further. The ECO's
retry now also removes the wires of nets left in pieces and routes them again (commit 2a780ab), and a third ECO
stage was started from the same routed database.

Third to fifth ECO stages
=========================

The third ECO stage ran into detailed routing and stopped with the session that ran it (its log ends in the first
iteration, 1,269 violations at 30%). The fourth, started again from the same routed database, was stopped in its
repairs, since the two port registers above would have missed the port skew limit: the ECO now clocks a late
port register with no better leaf one buffer earlier, from the net ahead of its leaf's buffer, if that buffer is
a tree buffer of the same branch within reach (commit 8c4eea3). In a scratch session on the routed database, with
the changed nets estimated as in the ECO::

    [INFO FLW-0988] g_slot\[3\].u_fill_slice/g_beat\[3\].slot\[3\]$_DFF_P_ at 605.5 ps against a mean of 551.4 ps moves ...
    [INFO FLW-0988] g_slot\[5\].u_fill_slice/assembly_or\[2\]$_DFF_P_ at 603.0 ps against a mean of 551.4 ps moves ...
    slow  slot[3] 572.3 ps, assembly_or[2] 578.3 ps, mean 551.5 ps
    fast  slot[3] 345.0 ps, assembly_or[2] 345.9 ps, mean 348.5 ps

The fifth ECO stage runs with that change; its repairs gave the same figures as the second's::

    [INFO FLW-0976] 10 of 10 port registers on clk over 40 ps from the mean of 551.4 ps moved to leaves nearer it
    [INFO FLW-0960] repaired (extracted, and estimated where changed): setup WNS 8.6 ps, TNS 0.0 ps; hold WNS 6.0 ps

The fifth ECO stage's detailed routing took the same course as the second's: DRT-1231 at the same pin in its first
attempt, 4,126, 806, 751 and 8 violations in the second, and then the same three nets in pieces (DRT-0206). Its retry
did not see them: the router prints the nets that it leaves in pieces outside its logger, so the text that the ECO
captures held only ``[ERROR DRT-0206] checkConnectivity error.`` The retry now reads them from the stage's log after
a marker of each attempt (commit d4428fd).

The sixth ECO stage (``ECO_REROUTE=guides``, commit d4428fd) removed every signal wire after the incremental global
routing (``52588 signal nets lose their wires``) and routed all of them in detail from the global routes. It
converged to no marker in nine iterations (69 minutes)::

    13377 2154 1519 51 14 14 2 2 0
    [ERROR FLW-0962] the ECO left nets unrouted

and then found nets without wires. The check was run without ``-verbose``, so the nets were not named. The router
read 547,654 guides in the second, fifth and sixth ECO stages, against 547,676 in the route stage, although the
repairs had added 1,142 hold buffers and 75 other buffers: the incremental global router, started after the repairs,
had most likely written no new global route, so the nets that the repairs made had none, and the touched nets kept
their old ones (which would also explain the three nets in pieces). In top-r7's ECO, whose incremental global
routing ran during the repairs, the router read 571,836 guides against the route stage's 563,776. The ECO now routes
every signal net again, globally and in detail, with the grid kept (``ECO_REROUTE=signal``, commit c1c26b1), and the
routed check names the nets it finds unrouted. The seventh ECO stage runs so.

Seventh ECO stage and sign-off
==============================

Global routing of all 55,124 signal nets had no overflow, and detailed routing converged to no marker in 21
iterations (first 27 minutes, second 35)::

    [INFO FLW-0961] all 55124 signal nets are routed again
    Total         10586234       1626995           15.37%             0 /  0 /  0
    13768 2281 1347 52 16 16 2 2 2 2 2 2 2 2 2 2 2 2 2 2 0
    eco: 6977 s

The finish report (its own extraction, several corners in one session) gave setup -40.75 ps and TNS -305.79 ps.
``signoff run signoff/mxu.toml``, whole, on commit 2cfa192 (25 minutes)::

    PASS  drc          3 of 3 items passed, 1480 s
    FAIL  clocks       16 of 17 items passed, 530 s
            fail pending/*: nothing fails under the pending row mxu:clocks: remove the row
    FAIL  routing      6 of 7 items passed, 764 s
            fail pending/*: nothing fails under the pending row mxu:routing: remove the row
    FAIL  ir           1 of 2 items passed, 631 s
            fail drop/VSS: 2.49 % (at most 2), 17.4 mV at delaybuf_10_clk (546.75, 63.72)
    OPEN  electrical   7 of 13 items passed, 139 s
            fail slew/func/SS: 111 pins over; worst u_control_reset_sync/_4_/B 0.5131 ns (at most 0.32) ...
    OPEN  slack        40 of 45 items passed, 143 s
            fail setup/func/SS: -0.040748 ns (at least 0), u_result/read_index[0]$_SDFFE_PN0P_/QN to
                 u_result/res_data[383]$_DFF_P_/D; 17 of 27614 endpoints miss, by 0.3058 ns in all
            fail hold/func/TT: -0.011493 ns (at least 0), u_result/g_entry[6].word[124]$_DFF_P_/QN to
                 u_result/g_entry[6].word[80]$_DFF_P_/SI; 6 of 27612 endpoints miss, by 0.05062 ns in all
            fail hold/func/FF: -0.023447 ns (at least 0), wgt_valid to u_wload/input_full$_SDFF_PN0_/D;
                 112 of 27612 endpoints miss, by 0.4887 ns in all
    SIGNOFF FAIL mxu (not signed off): 24 passed; failed: routing, ir, clocks; open: slack, electrical, record

The clock checks (clock pin slew at TT, port skew) and routing (the M5 shorts at the tiles' weight pins) now pass,
so their rows leave ``signoff/pending``. New: the VSS drop, 2.49% against the top's 2% share (1.94% in top-r7),
at a delay buffer of the aclk root. Slack is worse than the ECO's own view (+8.6 ps, +6.0 ps): the ECO repaired
on the finish stage's wires and then routed every signal net again, so its repairs met wires that no longer stand.
The slew misses sit at both reset synchronizers of s_axi_aresetn behind the ECO's hold delay cells.
Correction, from the netlist read for top-r9: the two worst pins, ``u_control_reset_sync/_4_/B`` and ``_5_/A2``, are
on ``eco_port_net_117164``, the net of the ECO's port buffer on ``test_mode`` (a BUFx2 that drives the bypass gates of
both reset synchronizers), not behind the hold delay cells; the flow holds test_mode at 0, so its repairs saw no slew
on that net. The other misses are buffers on the tiles' input words and delay cells on partial-sum wires.

``make check-flat`` (flat timing, both netlists and each copy's parasitics)::

    mode   corner     setup      hold  tile hold     alone  sign-off  entering   leaving
    func   SS        -40.75      2.26      31.59     31.59     31.59      7.03     25.97
    func   FF        266.93    -28.96       6.74      8.40      8.40     30.95    -13.93

``make check-ir-total``: VDD 2.634% and VSS 2.996% for both levels together, within 3% (PASS).

Layout picture of the final GDS (``scripts/layout_picture.py``): ``img/top-r8-routed.png``.

.. image:: img/top-r8-routed.png

Next: an ECO round on the final routing (its own extraction, repairs, and routing of the touched nets only, which
needs global routes for the repair's nets), and the VSS drop at the aclk root's delay cells.
