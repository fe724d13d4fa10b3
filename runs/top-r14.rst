=====================================================================
top-r14: the new path from synthesis, through routing
=====================================================================

``make top`` with the flow of commit 41d73e6 and the result queue of commit fb2a6d4, 8 threads, on tile-r4's
views. It is the first run of the top's new path: one ECO stage in place of three, the halo via stacks built with
the grid, the routing abstract in every routing session, the clock stage's buffer copies for far clock pins and its
delay cells at their loads, and the one-hot read pointer of the result queue. The tile was up to date. At the time
of this record the run has been routed and extracted, and its ECO stage is running; there is no final database and
no sign-off run yet.

Floorplan and placement
=======================

The smaller result queue leaves 6,071 um2 of cells in the center column, which the outline script turns into a
column 0.864 um narrower: the die is 738.720 x 142.560 um (105,312 um2 against the limit of 105,500). The bump map
follows the die's middle and was committed again (``flow/mxu/bumps.toml``).

The grid now joins every rail that ends within 1.1 um of a halo strap to the strap by a via stack, held 0.1 um from
every macro and 0.05 um from the M4 track in front of each macro pin::

    [INFO FLW-0979] 2176 supply via and pad shapes removed over 9 SRAMs
    [INFO FLW-0959] 3727 rail via stacks added under the halo straps; 227 rails keep none, for the keep-outs at 6092 macro edges and pins

No stack shape lies within 0.1 um of a macro (a scratch count on the floorplan database). Top-r12's ECO had placed
46 such stacks beside far clock cells; on top-r13's floorplan the rule places 37 of those 46, and the other nine
stood over SRAM edges or within 0.16 um of a tile.

The floorplan and placement picture (tiles blue, SRAMs tan, fill slices green, the center column's cells orange):

.. image:: img/top-r14-placed.png

============================ ============ ============
after placement              top-r13      top-r14
============================ ============ ============
setup WNS at SS              +3.7 ps      +46.0 ps
cells                        43,845       42,046
============================ ============ ============

Clock tree
==========

The clock stage gave 17 groups of clock pins far from their buffer a copy of it, and moved 1,583 hold delay cells
to their loads::

    [INFO FLW-0954] 17 clock buffers added for far clock pins
    [INFO FLW-0967] 41 clock leaf buffers moved
    [INFO FLW-0963] 1583 delay cells moved to the centre of their loads

Its report: setup WNS -74.6 ps at 9 endpoints, hold WNS -6.4 ps, 49,067 cells (top-r13: -58.4 ps at 8 endpoints,
hold -5.6 ps).

Routing
=======

Every routing session logs the tile abstract, and none saw the M5 obstruction on the master::

    [INFO FLW-0939] tile abstract: no M5 obstruction on the master; 135 M5 routing blockages and 1958 M6 tracks over g_slot\[0\].u_tile (42.3 um wide), all open to the global router

The global router ended with no overflow (M6 at 27.1% of its capacity). Its repair inserted 14 hold buffers and
moved 409 delay cells to their loads, and left setup -0.4 ps and hold -5.6 ps on global-route parasitics. Detailed
routing took eight iterations to 0 violations (20,191, 3,056, 2,066, 88, 19, 18, 18, 0). The routed database's
78 clock-gate CLK pins read 35.55 ps at worst at TT on its extraction (``scripts/clock_gate_slew.py``; top-r13's
final database: 185.6 ps).

The ECO stage reads the routed database and its extraction at SS, TT and FF::

    [INFO FLW-0960] routed: setup WNS -76.1 ps, TNS -1004.5 ps; hold WNS -17.7 ps

against setup -15.0 ps and hold -18.1 ps on top-r13's routed database read the same way. The worst setup path runs
from ``u_wload/half_full[0]`` (``clk``) through ``u_seq`` and three buffers across the die to
``u_regs/s_axi_rdata[0]`` (``aclk``), a status read.

ECO, first round
================

The first round moved 5 clock leaf buffers, joined 23 registers to nearer leaves, and moved 66 of the 126 ``clk``
port registers whose clock arrival at SS lay over 40 ps from the mean (605.8 ps) to leaves nearer it: the clock
stage's buffer copies left many more of them off the mean than top-r13's tree did (10 of 10 moved there). Then::

    [INFO RSZ-0034] Found 272 slew violations.
    [INFO RSZ-0094] Found 142 endpoints with setup violations.
    [INFO RSZ-0046] Found 876 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 93 hold buffers.
    [INFO FLW-0963] 151 delay cells moved to the centre of their loads
    [INFO FLW-0948] 69 buffers and inverters sized up for slew
    [INFO FLW-0960] round 1 legalized: setup WNS 10.3 ps, TNS 0.0 ps; hold WNS -2.8 ps
    [INFO FLW-0960] round 1 repaired again and legalized: setup WNS 10.3 ps, TNS 0.0 ps; hold WNS 6.0 ps
    [INFO FLW-0944] round 1: 2238 touched nets are routed again

The port registers that could not move show what the clock stage's buffer copies did to the tree's balance. The 32
input-word registers of slot 2 are clocked at 517 ps at SS, 88 ps before the mean, and no leaf of their branch lies
nearer it; slot 7's 28 are at 565 ps, 40 ps before it::

    [WARNING FLW-0974] g_slot\[2\].u_fill_slice/input_word\[0\]$_DFF_P_ at 517.7 ps against a mean of 605.8 ps: no leaf of its branch nearer the mean within 40 um

In top-r13 slot 2's input gate hung far from its driver with 79 ps of clock slew, which delayed its registers to the
mean; its copy now drives the gate with 9 ps of slew and no delay to make up for the shorter path. Slot 2's input
registers are therefore over the specification's 50 ps from the mean arrival at a port register, and the sign-off
clock check is expected to fail there. The buffer copies must keep their sinks' arrival, for instance by delay cells
ahead of each copy up to the original leaf's arrival, in the clock stage.

These slacks are the repair's own view, with the touched nets estimated from their placement. The round's first
detailed routing attempt stopped on a pin without access, on a register that the round had not touched, and the
stage cleared the nets near it and started again::

    [ERROR DRT-1231] Pin u_result/g_entry\[10\].word\[9\]$_DFF_P_/D does not have access point
    [WARNING FLW-0970] detailed routing stopped on u_result/g_entry\[10\].word\[9\]$_DFF_P_/D without access (attempt 1): 136 nets near it lose their wires

The second attempt, the extraction that judges the round and any further round were still running at the time of
this record.

After this run the clock stage gained delay buffers ahead of copied or moved clock buffers, judged by the registers behind them (commits 9a29126 and ac8abe6). A trial
of the clock stage alone on this run's placement put slot 2's input registers 38.7 ps before the mean, against
85.9 ps in this run's clock stage read the same way.

Stage times
===========

====================== ======
stage                  time
====================== ======
synthesis              66 s
floorplan              54 s
placement              1,021 s
clock tree             448 s
routing                7,594 s
finish (extraction)    325 s
====================== ======

Not done
========

* The end of the ECO stage, the final database, the GDS and the whole sign-off run.
* Flat timing, the combined drop, scan shift and the views on this run.
