=====================================================================
top-r12: halo via stacks and hold delay cells at their loads
=====================================================================

``make top`` on commit 24cdc3a, 8 threads. Every stage up to the ECO was up to date (top-r8's), so the run is the
stage ``mxu-eco-final`` (``flow/mxu/eco_final.tcl``) alone, from top-r8's ECO database and extraction (``eco.odb``,
``eco.spef``). It follows top-r10 (runs/top-r10.rst). Run top-r11, of commit 063f6ae (the same round with the clock
cells left in place), was stopped in detailed routing and has no result.

Changes from top-r10
====================

* **Clock cells stay in place** (commit 063f6ae). In top-r10 the moved cells' clock nets, routed again around a
  full M6, came out with up to three times their capacitance.
* **Via stacks in the halos** (``flow/mxu/supply_eco.tcl``). The M5 straps that stand in a tile's halo, beyond the
  rows' ends, have no vias down to the rails. For each clock cell more than 3 um from a rail via of either supply,
  each of its rails that ends within 1.1 um of such a strap is extended under the strap on M2 and joined to it by
  the grid's own stack (VIA23, the M3 pad, VIA34, VIA45). A stack whose metal would come within 40 nm of a signal
  wire has its upper vias moved by up to 144 nm along the strap, or is left out; no signal wire is touched.
* **Hold delay cells at their loads.** The hold repair sets a delay cell beside the driver, so that where the
  driver's wire crosses a tile, the new net after the delay cell needs a track over the tile. Each delay cell more
  than 5 um from the centre of its loads now moves there, and the wire across the tile stays on the driver's net.
* **Pin access.** The nets near top-r11's pin-access stop (``u_result/g_entry[10].word[343]``) are cleared before
  the first routing attempt, like those near the two cells of top-r9 and top-r10.

Trials before the run
=====================

Each in a scratch session from the same databases, none of them written back.

* **Global routes of the touched nets.** The round run to its incremental global route, with the sum of each touched
  net's guide lengths against its pins' half-perimeter: with the delay cells beside their drivers (top-r11's round),
  55,350 um of guides for 41,075 um, and 29 nets with more than twice their half-perimeter plus 20 um; the worst were
  three two-pin delay-cell nets of 48 to 51 um with 354 to 462 um of guides, which the estimate from the global
  routes put at 49 to 66 fF and up to 1,599 ps of slew at SS. With the delay cells at their loads, 53,467 um and 21
  nets, none of them behind a delay cell. Of those 21, the repair buffers in ``u_result`` drive 29 to 43 loads, whose
  trees are long against their half-perimeter without any detour; the two-pin ones left are four repeaters on long
  wires (about 100 um each, 230 to 287 um of guides) and three partial-sum wires of tile 5 into delay cells (88 to
  91 um, 217 to 273 um). Removing the touched nets' wires before the incremental global route made the sum larger
  (58,049 um, 47 nets), so the detours do not come from the old wires; global routing with a 10% rather than a 25%
  reserve on M2 to M5 and M7 gave the same routes for the ``u_result`` nets (53,707 um, 25 nets).
* **The stacks and the drop.** The stacks put on top-r8's ECO database (46 of them at five straps; three rails left
  out): ``signoff run`` of the ``ir`` check alone on that database gave VSS 1.9294% at tile 1's supply pin and VDD
  1.7504% (top-r8: VSS 2.49% at ``delaybuf_10_clk``). With the stacks at the tile 5 strap alone (reach 0.4 um) the
  peak moved to ``delaybuf_40_clk`` beside tile 2 at 2.373%. The detailed router's own checker (``check_drc``) over
  the five strap columns found the same markers with the stacks as without them (0, 0, 4, 4, 0).

The round's repairs
===================

::

    [INFO FLW-0960] routed: setup WNS -40.7 ps, TNS -305.8 ps; hold WNS -21.3 ps
    [INFO FLW-0961] VSS rail at y 92.340 um: no stack under the strap at x 378.300 um, which would meet u_wgt_bank/net14094
    [INFO FLW-0961] VSS rail at y 90.720 um: no stack under the strap at x 378.300 um, which would meet net12029
    [INFO FLW-0961] VSS rail at y 86.400 um: no stack under the strap at x 194.700 um, which would meet net12213
    [INFO FLW-0959] 46 rail via stacks added under supply straps beyond row ends
    [INFO RSZ-0034] Found 185 slew violations.
    [INFO RSZ-0094] Found 24 endpoints with setup violations.
    [INFO RSZ-0046] Found 223 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 160 hold buffers.
    [INFO FLW-0963] 46 delay cells moved to the centre of their loads
    [INFO FLW-0948] 41 buffers and inverters sized up for slew
    [INFO FLW-0960] repaired (extracted, and estimated where changed): setup WNS 5.4 ps, TNS 0.0 ps; hold WNS 4.0 ps
    [INFO FLW-0960] legalized: setup WNS 5.4 ps, TNS 0.0 ps; hold WNS 4.0 ps
    [INFO FLW-0944] 745 nets touched by the repair are routed again

Detailed routing
================

One attempt, no stop on a pin without access point. The router went 6,257, 896, 778 and 20 violations in its first
four iterations, stayed at 17 and then at 1 (mostly M6 spacing), and reached 0 at its 21st iteration (1 h 33 min)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0983] 0 routing markers in build/mxu/reports/asap7/mxu/base/8_eco_final_drc.rpt on 0 signal nets; 0 lose their wires

The stage took 6,784 s, the final report and GDS included (top-r10: 11,721 s with two restarts). The final report
(its own extraction) gave setup WNS -28.49 ps and TNS -161.1 ps.

Sign-off
========

``signoff run signoff/mxu.toml``, whole, on the database of this run (25 minutes)::

    OPEN  electrical   11 of 13 items passed, 149 s
            fail slew/func/SS: 4 pins over; worst u_reduce/g_capture[1].held[284]$_DFF_P_/D 0.3342 ns (at most 0.32), place8046/Y 0.3322 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; (the same pins)
    OPEN  slack        44 of 45 items passed, 159 s
            fail setup/func/SS: -0.028486 ns (at least 0), u_result/read_index[0]$_SDFFE_PN0P_/QN to u_result/res_data[383]$_DFF_P_/D;
                 9 of 27614 endpoints miss, by 0.1611 ns in all
    FAIL  clocks       16 of 17 items passed, 542 s
            fail pending/*: nothing fails under the pending row mxu:clocks: remove the row
    FAIL  lvs          6 of 7 items passed, 655 s
            fail shorts: 1 shorts: VDD to VSS
    PASS  ir           2 of 2 items passed, 712 s
    FAIL  routing      5 of 6 items passed, 725 s
            fail shorts: 3 shorts: VSS to the obstruction of u_wgt_bank/u_ram on M4 at 378.276 142.020 um, VDD to the
                 obstruction of g_slot[4].u_act_bank/u_ram on M4 at 475.692 44.010 um, VDD to VSS on M4 at 378.252 136.608 um
    PASS  drc          3 of 3 items passed, 1512 s
    SIGNOFF FAIL mxu (not signed off): 24 passed; failed: routing, lvs, clocks; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

What it shows:

* **Hold passes** at SS, TT and FF in both modes (worst +6.0 ps at FF; top-r10: -179.4 ps, top-r8: -23.4 ps).
* **Clocks pass**: port skew and clock pin slew are within their limits again; the check fails only on the stale
  ``mxu:clocks`` row, which leaves ``signoff/pending``.
* **The static drop passes** without moving a clock cell: VSS 1.93% at tile 1's supply pin, VDD 1.75%.
  ``make check-ir-total``: VDD 2.634% and VSS 2.435% for both levels together (PASS).
* **Setup** misses by 28.5 ps at 9 endpoints, all on ``u_result``'s read_index fan-out tree (a BUFx3 at the end of
  it drives 32 fF with 174 ps of slew), which the round resized and buffered and judged by its placement estimate.
  Its nets have 29 to 43 loads, so their global routes are long against their half-perimeter without a detour.
* **Slew** is over its limit at 4 pins by at most 14 ps (top-r10: 39 pins, up to 1,175 ps).
* **Shorts**: two of the five straps with stacks stand over the edges of two SRAMs (``u_wgt_bank`` and
  ``g_slot[4].u_act_bank``), and seven of their stacks meet the SRAMs' M4 pins and obstructions. The detailed
  router's checker, run over those strap columns before the run, did not report them (it gave the same 4 markers
  with and without the stacks). The same stacks without the seven, put on top-r8's ECO database in a scratch
  session: ``signoff run`` of ``routing`` and ``ir`` alone, both PASS (VSS 1.93%, VDD 1.75%).

``make check-flat`` (flat timing, both netlists and each copy's parasitics)::

    mode   corner     setup      hold  tile hold     alone  sign-off  entering   leaving
    func   SS        -28.49      7.03      31.59     31.59     31.59      7.03     43.34
    shift  SS       1385.56      7.03      31.59     31.59     31.59      7.03     43.34
    func   FF        267.17     -2.40       6.74      8.40      8.40     30.89     -1.54
    shift  FF       1697.31     -2.40       6.74      8.40      8.40     26.59     -1.54

Flat hold at FF misses by 2.40 ps at ``act_data[169]`` to ``g_slot[5].u_fill_slice/input_word[9]/D`` and by 1.54 ps
on a partial-sum path leaving tile 5 (sign-off, with the tile's Liberty views: +6.0 ps). The project's own sessions
read the database's worst hold at +1.0 ps, with 13 endpoints under 4 ps and 163 under 6 ps at FF.

Layout picture of the final GDS (``scripts/layout_picture.py``): ``img/top-r12-routed.png``.

.. image:: img/top-r12-routed.png

A later trial of the last round (below) found that the tile master's M5 obstruction, which the ECO stages remove
while they route, is still there after ``odb::dbBox_destroy``: the second round's database holds it twice (the
round removed one box and created one), and the global router of both ECO stages has seen it, with half of M6 over
the tiles. That is a likely cause of the partial-sum detours above.

Next: a last ECO round on this database and its own extraction (``flow/mxu/eco_last.tcl``) that removes the seven
stacks at the SRAMs, repairs the setup paths and the four slew pins on the extracted wires, and repairs hold to a
6 ps margin for the flat misses.
