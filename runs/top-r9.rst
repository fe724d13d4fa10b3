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
35 clock cells are the aclk and clk root delay chains and several tree buffers at row ends beside the tiles and
SRAMs. Nine of them, which all went to the same via (x = 243.30 um), were spread by detailed placement.

Detailed routing
================

The router works over the whole die in its first iterations even with only 792 nets to route. Its first attempt
went 6,674 and 863 violations over about 50 minutes. At its third iteration it stopped on a pin without access,
on a flip-flop that the round had not changed::

    [ERROR DRT-1231] Pin u_width/entries\[41\]\[2\]$_DFFE_PP_/SI does not have access point
    [WARNING FLW-0970] detailed routing stopped on u_width/entries\[41\]\[2\]$_DFFE_PP_/SI without access (attempt 1): 145 nets near it lose their wires

The second attempt started over. It went 7,094, 883, 783, 32 and 23 violations, then stayed at 15 to 44 for more
than ten iterations, on M6 (spacing, shorts and end-of-line keep-out) and V5. This part is still open:
see the end of this record.

Where this record stands
========================

At the time of this entry the second attempt was at 3 violations after about 100 minutes. The stage's report,
GDS and sign-off run are still to come. Until then the design's figures are top-r8's, and ``signoff/pending`` keeps
them.
