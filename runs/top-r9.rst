=====================================================================
top-r9: a second ECO round that routes only the nets it touches
=====================================================================

``make top`` on commit ee2a4ec, 8 threads. Every stage up to the ECO was up to date (top-r8's), so the run is the
new stage alone (``mxu-eco-final``, ``flow/mxu/eco_final.tcl``), which starts from top-r8's ECO database and its
extraction (``eco.odb``, ``eco.spef``; the ECO stage now keeps both, and they were copied once from top-r8's
``final.odb`` and ``6_final.spef``, which that stage wrote).

Causes and fixes
================

Each change answers a miss of top-r8's sign-off run, read on its database with its extraction:

* **Setup and hold.** top-r8's ECO repaired on the finish stage's wires and then routed every signal net again, so
  its repairs met wires that no longer stood. The second round repairs on the extraction of the final wires and
  routes again only the nets whose pins it changed, moved or resized. Their global routes come from the
  incremental global router, started in this session before the repairs. A trial in a scratch session showed
  that this router writes new global routes for a changed net there (5 route guides before, 8 after). The round
  stops if a touched net has no global route (``FLW-0943``). The setup repair runs without removing buffers,
  because top-r8's first ECO stage stopped on GRT-0703 with incremental global routing active.
* **Hold at TT.** Sign-off found 6 hold misses at TT (-11.5 ps on a scan path in ``u_result/g_entry[6]``) that the
  flow's slow and fast corners did not show. The round therefore repairs at SS, TT and FF (``CORNERS``, with the
  tile's typical view).
* **Slew.** The worst pins (513 ps at SS) are on the net of the ECO's port buffer on ``test_mode``, which drives the
  bypass gates of both reset synchronizers. The flow holds test_mode at 0, so its repairs saw no slew on that net.
  The round frees the pin while it repairs slew. The other misses are buffers on the tiles' input words and delay
  cells on partial-sum wires. Hold is now repaired with HB1xp67 to HB3xp67 only, because three HB4xp67 cells
  reached 320.9 ps.
* **VSS drop.** The peak (17.4 mV) was at two BUFx24 clock buffers at the west end of a row beside tile 5. The M5
  ground strap nearest to them lies in the tile's halo, over no rail, so it has no via down to the rails, and the
  next strap's vias were 4.35 um away along the M1 and M2 rails. The round moves each cell that drives a clock net
  and lies more than 3 um from the nearest via to M3 on either of its rails so that it sits over the nearest ground
  via of its row.

Trials of the round
===================

The first trial was stopped in detailed routing. Its second slew repair found 62 nets and changed none::

    [INFO RSZ-0034] Found 62 slew violations.      (0 resized, 0 buffers)

In the second trial, which freed test_mode for the slew repair, a report after the repairs still listed eleven
buffers on the tiles' input words at 320 to 334 ps at SS (``place7966/Y  320.0  334.4  -14.4 (VIOLATED)``).
repair_design judges nets that it does not change by their placement estimate, while their extracted wires are
longer. The round now sizes up each buffer or inverter whose output slew is over 300 ps, up to three steps. The
list of touched nets now includes each resized cell's nets, since a resized cell's pins change shape and place.
The second trial was stopped too, and the third is this run.

The round's repairs
===================

::

    [INFO FLW-0960] routed: setup WNS -40.7 ps, TNS -305.8 ps; hold WNS -21.3 ps
    [INFO FLW-0941] delaybuf_10_clk moved 4.35 um to the ground via at x 551.10 um (its farthest rail via was 4.35 um away)
    [INFO FLW-0942] 35 clock cells moved to the supply vias of their rails
    [INFO RSZ-0034] Found 185 slew violations.
    [INFO RSZ-0039] Resized 93 instances.
    [INFO RSZ-0038] Inserted 42 buffers in 111 nets.
    [INFO RSZ-0094] Found 33 endpoints with setup violations.
    [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0046] Found 221 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 202 hold buffers.
    [INFO FLW-0948] 41 buffers and inverters sized up for slew
    [INFO FLW-0960] repaired (extracted, and estimated where changed): setup WNS 5.4 ps, TNS 0.0 ps; hold WNS 4.0 ps
    [INFO FLW-0944] 792 nets touched by the repair are routed again

The whole run up to detailed routing took about 6 minutes. Detailed placement moved 414 cells, at most 18.1 um. The
35 clock cells are the clk root's delay buffers, two clock gates of the weight loader and tree buffers at row ends
beside the tiles and SRAMs. Nine of them, which all went to the same via (x = 243.30 um), were spread by detailed placement.

Detailed routing
================

The router works over the whole die in its first iterations even with only 792 nets to route. Its first attempt
went 6,674 and 863 violations over about 50 minutes. At its third iteration it stopped on a pin without access,
on a flip-flop that the round had not changed::

    [ERROR DRT-1231] Pin u_width/entries\[41\]\[2\]$_DFFE_PP_/SI does not have access point
    [WARNING FLW-0970] detailed routing stopped on u_width/entries\[41\]\[2\]$_DFFE_PP_/SI without access (attempt 1): 145 nets near it lose their wires

The second attempt started over. It went 7,094, 883, 783, 32 and 23 violations, then stayed at 15 to 44 for more
than ten iterations, on M6 (spacing, shorts and end-of-line keep-out) and V5. It ended at the router's last
iteration with 3 markers, which is why detailed routing has three M6 spacing markers (see below). The stage took
16,789 s in all, the final report and GDS included.

The final report (its own extraction, slow and fast corners) gave setup WNS -110.67 ps and TNS -752.76 ps, against
-40.75 ps in top-r8.

Sign-off
========

``signoff run signoff/mxu.toml``, whole, on the database of this run (25 minutes)::

    PASS  lvs          7 of 7 items passed, 421 s
    FAIL  ir           2 of 3 items passed, 441 s
            fail pending/*: nothing fails under the pending row mxu:ir: remove the row
    FAIL  clocks       11 of 16 items passed, 470 s
            fail port_skew/func/SS/clk: 0.10305 ns (at most 0.05), g_slot[3].u_fill_slice/g_beat[3].slot[3]$_DFF_P_/CLK
                 at 0.6938, mean 0.5907; 7 of 799 port registers over
            fail slew/func/TT: 239.13 ps (at most 60), g_slot[5].step_width_slot[0]$_DFF_P_/CLK; 4 of 12085 pins over
    FAIL  routing      5 of 6 items passed, 810 s
            fail rules/Metal_Spacing/M6: 3 in .../violations.txt: VDD and tile_word[65] at 378.492 126.465 um, ...
    OPEN  electrical   9 of 13 items passed, 171 s
            fail slew/func/SS: 28 pins over; worst u_reduce/g_capture[5].held[125]$_DFF_P_/D 0.5338 ns (at most 0.32),
                 hold18574/Y 0.5292 ns (at most 0.32)
    OPEN  slack        38 of 45 items passed, 178 s
            fail setup/func/SS: -0.11067 ns (at least 0), g_slot[2].u_fill_slice/write_or[2]$_DFF_P_/QN to
                 u_width/width[0]$_SDFF_PP1_/D; 15 of 27614 endpoints miss, by 0.5204 ns in all
            fail hold/func/SS: -0.10573 ns (at least 0), g_slot[3].u_fill_slice/assembly_or[5]$_DFF_P_/QN to
                 g_slot[2].u_fill_slice/assembly_or[2]$_DFF_P_/SI; 334 of 27612 endpoints miss, by 6.394 ns in all
            fail hold/func/FF: -0.091772 ns (at least 0), ... 1762 of 27612 endpoints miss, by 41.58 ns in all
    PASS  drc          3 of 3 items passed, 1135 s
    SIGNOFF FAIL mxu (not signed off): 24 passed; failed: routing, ir, clocks; open: slack, electrical, record

The static drop now passes: VSS 1.93% (13.5 mV, at a tile's supply pin) and VDD 1.75%, against 2.49% and 1.75% in
top-r8, so the ``mxu:ir`` row leaves ``signoff/pending``. ``make check-ir-total``: VDD 2.634% and VSS 2.435% for both
levels together, within 3% (PASS). The test_mode net's slew is gone from the slew report. Everything else is worse
than in top-r8.

What went wrong
===============

* **Clock latency.** The same setup path, read on top-r8's database with its extraction and on this one (SS)::

      top-r8:  delaybuf_47_clk/Y 463.0 ps   write_or[2]/CLK 642.2 ps   slack +27.7 ps
      top-r9:  delaybuf_47_clk/Y 579.8 ps   write_or[2]/CLK 786.6 ps   slack -110.7 ps

  The clk root's delay chain (delaybuf_41 to delaybuf_49) and several tree buffers were among the 35 clock cells
  that the round moved. Nine of them were sent to the same via and spread by detailed placement, up to 18.1 um. The
  round judged timing (setup +5.4 ps, hold +4.0 ps) *before* detailed placement, so it never saw the spread cells.
  Their branches now arrive up to about 144 ps later, which gives the setup and hold misses between fill slices
  and the width unit, the port skew, and the clock slew at slot 5's step registers. The supply fix itself works
  (the drop passes). A later round should move only cells that have a free site within reach of the via, move
  no cell of a delay chain, and time the design after detailed placement.
* **Delay cells.** The round meant to bar HB4xp67 from hold repair. But the HB4xp67 count rose by 152 (5,658 to
  5,810), and one of the new cells, ``hold18574``, drives 529 ps. So the cell was free in the round's session,
  most likely because the ECO sessions read the database without the flow's dont-use list. The same would explain
  top-r7's note that repair_design took HB1xp67 as a buffer. This is not yet checked.
* **Routing.** Touched-nets routing still runs the router over the whole die. The three M6 markers lie where the
  resized input-word buffers' nets cross the supply straps near x = 378 um.

``make check-flat`` (flat timing, both netlists and each copy's parasitics)::

    mode   corner     setup      hold  tile hold     alone  sign-off  entering   leaving
    func   SS       -110.67   -105.73      30.32     31.59     31.59    -65.81      8.01
    func   FF        217.38   -112.71      -3.21      8.40      8.40   -112.71    -28.78

Layout picture of the final GDS (``scripts/layout_picture.py``): ``img/top-r9-routed.png``.

.. image:: img/top-r9-routed.png

Next: keep the supply fix but move clock cells only to free sites near a via, never a delay chain's cells, and time
after legalization; apply the flow's dont-use list in both ECO sessions; clear the three M6 markers.
