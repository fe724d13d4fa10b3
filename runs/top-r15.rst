=====================================================================
top-r15: the clean rebuild
=====================================================================

``make signoff`` in a clean clone of commit 02abeff with an empty ``build/`` and 8 threads: the tile (tile-r5),
then the top from synthesis through its ECO stage and GDS, the views, both sign-off runs and the project's own
checks. It started at 15:14 UTC and its stages ran one after the other.

Floorplan and placement
=======================

The netlist, floorplan and placement repeat those of top-r14 exactly (the same flow and RTL at the same thread
count): die 738.720 x 142.560 um (105,312 um2 against the limit of 105,500), 42,046 cells, 60.0% utilization,
setup WNS +46.0 ps at SS on placement parasitics.

The floorplan and placement picture (tiles blue, SRAMs tan, fill slices green, the center column's cells orange):

.. image:: img/top-r15-placed.png

Clock tree
==========

The clock stage copied 17 clock buffers for far clock pins, moved 41 leaf buffers, and put 9 delay buffers ahead of
six moved or copied buffers, which brought their registers back to the tree's arrival::

    [INFO FLW-0925] clkbuf_leaf_2_1_clk: 2 delay buffers ahead of it bring its 32 clock pins from -59.2 ps to -5.9 ps of the tree's arrival
    [INFO FLW-0926] 9 delay buffers keep the clock arrival of moved or copied clock buffers
    [INFO FLW-0945] aclk delayed by 23 cells: mean register latency 674.8 ps against 671.1 ps on clk

The hold repair inserted 1,136 delay cells and moved 1,478 to their loads. The stage's report: setup WNS -71.8 ps
at 9 endpoints, hold WNS -12.0 ps, 48,566 cells (top-r14: -74.6 ps at 9 endpoints, hold -6.4 ps).

Routing
=======

Every routing session logged the tile abstract with no M5 obstruction on the master::

    [INFO FLW-0939] tile abstract: no M5 obstruction on the master; 135 M5 routing blockages and 1958 M6 tracks over g_slot\[0\].u_tile (42.3 um wide), all open to the global router

The global router ended with no overflow (M6 at 27.0% of its capacity, M2 to M5 under 20%). Its repair found 27
setup and 658 hold endpoints, inserted 571 hold buffers and moved 163 delay cells to their loads, and left setup
+1.7 ps and hold -5.2 ps on global-route parasitics. Detailed routing took seven iterations to 0 violations
(19,325, 2,850, 1,924, 52, 11, 11, 0) in 1 h 31 min, with a peak of 35.1 GB.

The routed database, read on its own extraction at SS, TT and FF by the ECO stage and, before any repair, by a
separate timing session on the same files::

    [INFO FLW-0960] routed: setup WNS -72.1 ps, TNS -194.7 ps; hold WNS -21.5 ps

    u_seq/u_passes/low[15]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1560.15 1632.28  -72.13 (VIOLATED)
    u_seq/u_starved/high[6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1559.34 1608.67  -49.34 (VIOLATED)
    u_seq/u_passes/low[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1655.65 1667.70  -12.05 (VIOLATED)
    u_result/g_sum[2].source[11]$_SDFFE_PN1P_/D (SDFHx1_ASAP7_75t_L) 1491.58 1499.15   -7.57 (VIOLATED)

Three setup misses over 10 ps, all on the command pulse from ``u_regs/clear_pulse`` (``aclk``) into the core's
counters (``clk``), and some twenty of under 8 ps on the result queue's sum sources. The worst path carries four
HB4 delay cells (about 460 ps at SS) that the clock stage's hold repair put on the pulse::

     2    3.2   52.8   77.7  765.6 ^ u_regs/clear_pulse$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     1    2.3   69.1  116.8  882.3 ^ u_regs/hold12928/Y (HB4xp67_ASAP7_75t_R)
     1    2.9   68.8  141.6 1065.6 v u_regs/hold12929/Y (HB4xp67_ASAP7_75t_R)
     1    0.8   34.7  110.2 1234.7 v hold14091/Y (HB4xp67_ASAP7_75t_R)
     2    1.5   46.8  122.3 1357.0 v hold12930/Y (HB4xp67_ASAP7_75t_R)

On the routed database the nearest hold check through them has 77.9 ps of slack at FF (``u_seq/clear_follow``),
so most of that delay is no longer needed. The pulse's hold need was judged in the clock stage before routing and
is not judged again there; top-r4 met the same class (runs/top-r4.rst). The hold misses (21.5 ps at worst) lie on
the result queue's entry words and the reduction tree's scan inputs.

ECO
===

The ECO stage's first round moved 5 clock leaf buffers, joined 23 registers to nearer leaves and moved 3 of the 67
``clk`` port registers that lay over 40 ps from the mean arrival (603.2 ps at SS) to a nearer leaf. Slot 2's and slot
7's input-word registers (32 each) have no nearer leaf on their branch and stay 43.2 to 44.1 and 47.8 to 48.5 ps
before the mean::

    [WARNING FLW-0974] g_slot\[7\].u_fill_slice/input_word\[9\]$_DFF_P_ at 554.7 ps against a mean of 603.2 ps: no leaf of its branch nearer the mean within 40 um

Then it repaired slew (149 cells resized, 90 buffers), setup (36 endpoints) and hold (855 endpoints, 167 delay
cells, 136 moved to their loads), sized up 69 drivers for slew, and routed again the 2,057 nets that it touched::

    [INFO FLW-0960] round 1 repaired: setup WNS 10.2 ps, TNS 0.0 ps; hold WNS 3.8 ps
    [INFO FLW-0944] round 1: 2057 touched nets are routed again

The first detailed routing attempt stopped on a pin without access, as in top-r14, and the stage cleared the 151 nets
near it and started again::

    [WARNING FLW-0970] detailed routing stopped on u_result/g_entry\[8\].word\[295\]$_DFF_P_/SE without access (attempt 1): 151 nets near it lose their wires

The second attempt went through the whole die: 7,721, 1,218, 1,026 and 39 violations in its first four
iterations, about nine minutes each, then 33, 12, 9 and 7 in the next ones, and 4 from the 15th iteration on. At the
34th iteration, 1 h 50 min into the attempt, the same 4 markers remained. The stage then ends its detailed routing
at iteration 64 and clears the nets at any marker that is left before a further attempt, each of which routes the
whole die again. The session ended there: the ECO stage, the final database, the GDS, the views, the top's sign-off
and the project's own checks of this run were not reached.

Findings for the next run
=========================

* The aclk command pulse's delay cells come from the clock stage's hold repair on placement parasitics. After
  routing, the nearest hold check through them has 77.9 ps of slack at FF, while setup misses by 72.1 ps at SS. The
  pulse's hold need must be judged again once the wires are known, for instance by a setup-aware hold repair, where
  the delay cells are inserted.
* The ECO's detailed routing works over the whole die in every iteration, even with a few markers left, and its
  first attempt stopped on a pin without access of an untouched register in both top-r14 and top-r15.
* Slot 7's input-word registers are 48.5 ps before the mean at SS by the flow's measure, against sign-off's limit of
  50 ps (5% of the period) at every corner.

Stage times
===========

====================== ============
stage                  time
====================== ============
synthesis              75 s
floorplan              55 s
placement              987 s
clock tree             395 s
routing                6,312 s
finish (extraction)    365 s
ECO                    over 2 h 50 min, not finished
====================== ============
