=====================================================================
top-r16: the rebuild with one ECO repair and a full reroute
=====================================================================

``make signoff`` in a clean clone with an empty ``build/``, on a machine about twice as slow per core as that of
top-r15. The tile (tile-r6) was built at 8 threads from commit 1f9ec00; the top's stages, from synthesis on, ran at
12 threads with the flow of commit e3d2fab. Its RTL, constraints and flow up to the route stage are those of
top-r15, and its ECO stage is the new one: one repair round on the extracted routed database, then a routing
session of its own that routes every signal net again from its global route.

Floorplan, placement and clock tree
===================================

Synthesis, floorplan, placement and the clock tree repeat top-r15 exactly at 12 threads as at 8: 42,046 cells
placed at +46.0 ps, then 48,566 cells after the tree at -71.8 ps setup (9 endpoints) and -12.0 ps hold. The clock
stage logged the same 17 buffer copies, 41 moved leaves, 9 delay buffers for the moved ones and 23 ``aclk`` delay
cells, and moved 1,478 hold delay cells to their loads.

The aclk command pulse
======================

Top-r15's worst routed path, from ``u_regs/clear_pulse`` (``aclk``) into ``u_seq/u_passes/low[15]`` (``clk``), was read
again on the clock stage's database, one corner at a time, with placement parasitics (a scratch session, not part
of the flow). The clock stage delays ``aclk`` until its registers' mean arrival meets that of all 12,163 ``clk``
registers, but the ``clk`` registers that the crossings reach sit late on the tree:

=============================================== ============ ============
clock arrival (max)                             SS           FF
=============================================== ============ ============
mean of the 12,163 ``clk`` registers            671.4 ps     413.8 ps
mean of the 127 ``aclk`` registers              694.4 ps     425.9 ps
``u_regs/clear_pulse`` (``aclk``)               694.6 ps     426.0 ps
``u_seq/clear_follow`` (``clk``)                843.3 ps     556.3 ps
mean of the 103 ``clk`` registers that cross    835.4 ps     —
=============================================== ============ ============

So the pulse's receivers are clocked about 150 ps after its source at both corners, and hold at FF needs real
padding. The hold repair put four HB4xp67 cells on the pulse (about 185 ps at FF and 500 ps at SS, since these cells
slow down 2.7 times from FF to SS), and on this database the nearest hold check through them already has 75.6 ps of
slack at FF, while setup into ``low[15]`` misses by 25.6 ps at SS (72.1 ps once routed in top-r15). The stage's
worst setup path at -71.8 ps is another class, the write data of slot 0's activation SRAM, which the repair after
global routing meets.

A trial of the clock stage on the same placed database (a scratch copy of ``flow/mxu/clock.tcl``, not committed)
delayed ``aclk`` to the mean arrival of the crossing ``clk`` registers instead, with 29 cells:

=============================================== ============ ============
clock stage result                              top-r16      trial
=============================================== ============ ============
``aclk`` delay cells                            23           29
HB4xp67 cells on the pulse                      4            3
pulse setup into ``u_seq`` at SS                -25.6 ps     +54.9 ps
pulse hold at FF (nearest)                      +75.6 ps     +118.6 ps
``s_axi_aresetn`` bound (1,000 ps) at SS        met          -42.6 ps
hold WNS at FF                                  -12.0 ps     -17.4 ps
=============================================== ============ ============

The trial removes the pulse's setup miss but breaks the bound on the AXI reset's path, whose removal padding grows
with the later ``aclk`` tree, and the hold repair still pads the pulse about 110 ps more than the final database
needs. Neither is in the flow yet: the clock stage of this run was left as it was, so that its stages stay
reusable.

Routing
=======

Every routing session logged the tile abstract with no M5 obstruction on the master::

    [INFO FLW-0939] tile abstract: no M5 obstruction on the master; 135 M5 routing blockages and 1958 M6 tracks over g_slot\[0\].u_tile (42.3 um wide), all open to the global router

The global router ended with no overflow (M6 at 27.0% of its capacity). Its repair inserted 176 buffers for slew,
571 hold buffers and moved 163 delay cells to their loads, leaving setup +1.7 ps and hold -5.2 ps on global-route
parasitics, as in top-r15.

Detailed routing took seven iterations to 0 violations (12,904, 2,298, 1,601, 46, 11, 11, 0) in 2 h 9 min at 12
threads, with a peak of 37.3 GB (top-r15: 1 h 31 min at 8 threads on the faster machine, 35.1 GB). The routed
database, read on its own extraction at SS, TT and FF by the ECO stage, is top-r15's to the tenth of a
picosecond::

    [INFO FLW-0960] routed: setup WNS -72.1 ps, TNS -194.7 ps; hold WNS -21.5 ps

ECO
===

The repair round started from the routed database at 01:28 and took 25 minutes. It moved 5 clock leaf buffers,
joined 23 registers to nearer leaves and moved 3 of the 67 ``clk`` port registers that lay over 40 ps from the mean
arrival (603.2 ps at SS), as in top-r15; slot 7's input-word registers again have no nearer leaf (48.5 ps before
the mean at worst). Then it repaired slew (149 cells resized, 90 buffers), setup and hold, where the hold repair at
the new 10 ps margin inserted 1,209 cells (top-r15's round at 6 ps: 167) and 253 of them moved to their loads::

    [INFO FLW-0960] repaired: setup WNS 15.1 ps, TNS 0.0 ps; hold WNS 3.8 ps
    [INFO FLW-0960] legalized: setup WNS 15.1 ps, TNS 0.0 ps; hold WNS 3.8 ps
    [INFO FLW-0944] 4168 nets touched by the repair; 50782 signal nets lose their wires and are routed again from their global routes

Two clock buffers that the leaf move placed were legalized 10.6 and 21.7 um away (``clkbuf_4_5_0_s_axi_aclk`` the
farther). The hold repair stopped short of its margin at 3.8 ps, as in top-r15. The routing session started at
01:54 at 12 threads. Its first iteration ended with 13,741 violations after 36 min 40 s at a peak of 28.0 GB, close
to the route stage's first iteration (12,904 in 37 min 24 s). At the time of this record it was in its second
iteration; its result, the final database, the
GDS, the views, the top's sign-off and the project's own checks of this run are not yet made.

Stage times
===========

====================== ============ ============
stage                  top-r16      top-r15
====================== ============ ============
threads                12           8
synthesis              153 s        75 s
floorplan              122 s        55 s
placement              1,669 s      987 s
clock tree             868 s        395 s
routing                9,366 s      6,312 s
finish (extraction)    478 s        365 s
ECO repair             1,500 s      —
ECO routing            running      —
====================== ============ ============

Not run on top-r16: the end of the ECO, the final report, GDS, views, sign-off, flat timing, the combined drop
check and the scan and reset simulations on the finished layout.
