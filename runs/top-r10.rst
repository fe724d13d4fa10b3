=====================================================================
top-r10: the second ECO round with legal clock-cell moves
=====================================================================

``make top`` on commit f839de7, 8 threads. Every stage up to the ECO was up to date (top-r8's), so the run is the
stage ``mxu-eco-final`` (``flow/mxu/eco_final.tcl``) alone. Like top-r9 it starts from top-r8's ECO database and
extraction (``eco.odb``, ``eco.spef``).

Changes from top-r9
===================

Each change answers a miss of top-r9 (runs/top-r9.rst):

* **Clock-cell moves.** top-r9 set each clock cell that lay more than 3 um from a supply via of its rails over the
  nearest ground via, on top of other cells, and detailed placement spread nine of them by up to 18.1 um. Now a
  cell moves only inside its own row, to sites that no other cell, tap or blockage occupies, at most 6 um away, and
  only where that brings its farthest rail via within 3 um. Detailed placement has nothing to legalize among them;
  the moved cells are locked around it, and the stage stops (``FLW-0950``) if one of them moves.
* **Timing after legalization.** The round now reads timing after detailed placement, and repairs setup and hold
  once more if legalization cost slack. It logs each new or resized cell that legalization takes more than 5 um
  (``FLW-0952``).
* **Dont-use list.** The ORFS stages set ``DONT_USE_CELLS`` each in their own script, and a database does not carry
  the list. top-r9's session did not set it, and its hold repair used 152 HB4xp67 cells. The round now sets it
  after reading the database.
* **Markers.** The signal nets named in the detailed router's marker report lose their wires and are routed once
  more (``clear_marker_nets`` in ``flow/mxu/eco_route.tcl``).

The round's repairs
===================

The round reported the same figures in a trial in a scratch session, stopped after detailed placement::

    [INFO FLW-0960] routed: setup WNS -40.7 ps, TNS -305.8 ps; hold WNS -21.3 ps
    [INFO FLW-0949] u_wload/u_input_gate/u_icg stays: its farthest rail via is 3.89 um away, and no free site within 6.0 um is within 3.0 um of its vias
    [INFO FLW-0942] 31 clock cells moved nearer to the supply vias of their rails; 4 stay
    [INFO RSZ-0034] Found 185 slew violations.
    [INFO RSZ-0039] Resized 93 instances.
    [INFO RSZ-0038] Inserted 41 buffers in 111 nets.
    [INFO RSZ-0094] Found 24 endpoints with setup violations.
    [INFO RSZ-0046] Found 223 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 160 hold buffers.
    [INFO FLW-0948] 41 buffers and inverters sized up for slew
    [INFO FLW-0960] repaired (extracted, and estimated where changed): setup WNS 5.4 ps, TNS 0.0 ps; hold WNS 4.0 ps
    [INFO FLW-0960] legalized: setup WNS 5.4 ps, TNS 0.0 ps; hold WNS 4.0 ps
    [INFO FLW-0944] 787 nets touched by the repair are routed again

The moved cells are the same kinds as in top-r9: the clk root's delay chain (``delaybuf_41_clk`` to
``delaybuf_49_clk``, each in its own row), tree buffers at row ends beside the tiles and SRAMs, and one clock gate
of the weight loader. Each now lies 0.11 to 2.06 um from its farthest rail via. Four cells found no free site and
stay. Legalization moved 378 cells; 66 of them more than 5 um, at most 18.3 um (``wire18411``, a BUFx12f that the
slew repair inserted on a long wire). With the dont-use list set, hold repair used HB3xp67 only (160 cells, against
202 in top-r9), and the slack after legalization equals the slack before it, so no second repair ran.

Detailed routing
================

The router stopped twice at its third iteration on a pin without access point, each time on a cell that the round
had not changed, and started again after clearing the nets near that cell::

    [ERROR DRT-1231] Pin u_width/entries\[41\]\[2\]$_DFFE_PP_/SI does not have access point
    [WARNING FLW-0970] detailed routing stopped on u_width/entries\[41\]\[2\]$_DFFE_PP_/SI without access (attempt 1): 145 nets near it lose their wires
    [ERROR DRT-1231] Pin u_reduce/g_capture\[4\].held\[201\]$_DFF_P_/D does not have access point
    [WARNING FLW-0970] detailed routing stopped on u_reduce/g_capture\[4\].held\[201\]$_DFF_P_/D without access (attempt 2): 123 nets near it lose their wires

The first pin is the one of top-r9's first attempt; its cell and the cells within 3 um of it are the same in the
ECO's input database and in top-r9's result. Each attempt took about 55 minutes to that point. The third attempt
went 7,017, 938, 783 and 27 violations in its first four iterations and reached 0 about 30 minutes later::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0983] 0 routing markers in build/mxu/reports/asap7/mxu/base/8_eco_final_drc.rpt on 0 signal nets; 0 lose their wires

The stage took 11,721 s, the final report and GDS included. The final report (its own extraction) gave setup WNS
-141.05 ps and TNS -1,482.8 ps.

Sign-off
========

``signoff run signoff/mxu.toml``, whole, on the database of this run (21 minutes)::

    PASS  ir           2 of 2 items passed, 643 s
    FAIL  routing      6 of 7 items passed, 693 s
            fail pending/*: nothing fails under the pending row mxu:routing: remove the row
    OPEN  electrical   1 of 13 items passed, 181 s
            fail slew/func/SS: 39 pins over; worst u_reduce/g_capture[5].held[50]$_DFF_P_/D 1.175 ns (at most 0.32), ...
            fail capacitance/func/SS: 6 pins over; worst hold18612/Y 42.22 fF (at most 23.04), hold18545/Y 41.93 fF ...
    OPEN  slack        38 of 45 items passed, 182 s
            fail setup/func/SS: -0.14106 ns (at least 0), g_slot[2].u_fill_slice/write_or[2]$_DFF_P_/QN to
                 u_width/width[0]$_SDFF_PP1_/D; 23 of 27614 endpoints miss, by 1.048 ns in all
            fail hold/func/SS: -0.1157 ns (at least 0), g_slot[3].u_fill_slice/assembly_or[5]$_DFF_P_/QN to
                 g_slot[2].u_fill_slice/assembly_or[2]$_DFF_P_/SI; 544 of 27612 endpoints miss, by 16.71 ns in all
            fail hold/func/TT: -0.151 ns (at least 0), g_slot[3].step_start_slot$_DFF_P_/QN to g_slot[3].u_tile/step_start; 1292 of 27612 endpoints miss
            fail hold/func/FF: -0.17944 ns (at least 0), u_wload/tile_write[3]$_SDFF_PN0_/QN to g_slot[3].u_tile/wgt_write;
                 2641 of 27612 endpoints miss, by 87.47 ns in all
    OPEN  clocks       11 of 16 items passed, 570 s
            fail port_skew/func/SS/clk: 0.11506 ns (at most 0.05), g_slot[3].u_fill_slice/g_beat[3].slot[3]$_DFF_P_/CLK
                 at 0.7152, mean 0.6001; 8 of 799 port registers over
            fail slew/func/TT: 67.204 ps (at most 60), g_slot[5].step_width_slot[2]$_DFF_P_/CLK; 4 of 12085 pins over
    PASS  lvs          7 of 7 items passed, 587 s
    PASS  drc          3 of 3 items passed, 1246 s
    SIGNOFF FAIL mxu (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The shift mode fails alike. Passed: routing (no marker; the check fails only on the stale ``mxu:routing`` row, which
leaves ``signoff/pending``), the static drop (VSS 1.93% at tile 1's supply pin, VDD 1.75%; the worst standard cell
is at 8.2 mV, against 17.4 mV at the two row-end clock buffers in top-r8), DRC, LVS, grid, equivalence and gate
simulation. ``make check-ir-total``: VDD 2.634% and VSS 2.435% for both levels together (PASS).

What went wrong
===============

Every net whose pins the round changed or moved was routed again, and the incremental global router gives such a
net only the capacity that the other nets leave. Near the tiles M6 is full, so the touched nets there went round
on M4 and M5. The round judged them by their placement estimate, which is a straight route.

* **Clock nets of the moved cells.** The extraction of the ECO's input and of this run, for the nets of the clk
  root's delay chain and of a moved leaf buffer (total capacitance, and the sum of the resistors)::

      net                  top-r8 (eco.spef)       top-r10 (6_final.spef)
      delaynet_48_clk       8.3 fF    812 ohm      24.9 fF  3,166 ohm
      delaynet_49_clk      13.0 fF  1,687 ohm      30.4 fF  4,157 ohm
      net12562             30.8 fF  2,640 ohm      40.5 fF  6,628 ohm
      clknet_leaf_3_clk    14.7 fF  1,428 ohm      22.4 fF  3,631 ohm

  Their global routes went from 16 to 32 and from 22 to 51 guides (delaynet_48_clk's straight 45 um run on M6 became
  M4 and M5 pieces with a 36 um M5 detour). The setup path of top-r9 is back, worse: ``delaybuf_47_clk/Y`` at
  604.2 ps against 463.0 ps in top-r8. At FF, ``clkbuf_leaf_20_clk`` (moved 3.46 um) drives 97.8 fF, and tile 3's
  clock pin sees 572 ps of slew and a 191 ps wire, which gives the worst hold miss (-179.4 ps into
  ``g_slot[3].u_tile/wgt_write``), the port skew, and the tiles' internal hold in flat timing (below).
* **Hold buffers.** The new HB3xp67 cells hold18612 and hold18545 drive 42 fF against their 23 fF limit (six pins
  over it), with about 1,030 ps of slew at SS, and 39 pins are over the slew limit, most of them new hold buffers'
  outputs and partial-sum D pins of ``u_reduce/g_capture[5]`` (up to 1,175 ps). The nets were not traced one by
  one; the loads point to the same detours on the partial-sum wires.

Both say that the round must judge its touched nets at global route, or leave them few and clear of the full M6.
The clock cells of this round must stay in place; the drop that their moves fixed needs another remedy that leaves
the clock wires as they are.

``make check-flat`` (flat timing, both netlists and each copy's parasitics)::

    mode   corner     setup      hold  tile hold     alone  sign-off  entering   leaving
    func   SS       -141.05   -183.24      16.43     31.59     31.59   -183.24     18.90
    func   FF        199.04   -216.00     -14.98      8.40      8.40   -216.00    -16.84

Layout picture of the final GDS (``scripts/layout_picture.py``): ``img/top-r10-routed.png``.

.. image:: img/top-r10-routed.png

Next: the round leaves the clock cells in place and clears the nets near the two cells above before its first
routing attempt (commit 063f6ae). The drop that the moves fixed then needs a remedy that keeps the clock wires, and
the touched data nets need judging at global route rather than by their placement estimate.
