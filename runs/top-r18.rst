=====================================================================
top-r18: the ECO's clock, port and slew steps, and a trim round
=====================================================================

The top of top-r17, taken again from its finished database (``routed.odb`` and its extraction) in the same build
folder, at 12 threads. Synthesis, floorplan, placement, clock tree, routing and finish were up to date, since their
inputs had not changed, so the run starts at the ECO. The ECO's second session now moves clock leaves and port
registers, buffers input ports and mends slew in the swap mode too, and the swaps keep each cell's output slew under
280 ps or no worse. A new trim round (``make mxu-eco-trim``) follows the last swaps.

ECO
===

The swap session repeated top-r17's: 97 setup swaps to LVT (setup -144.8 to +7.0 ps) and 121 hold swaps to RVT.
The second session, on the swapped database::

    [INFO FLW-0967] 5 clock leaf buffers moved
    [INFO FLW-0985] 23 registers joined to a nearer leaf of their branch
    [INFO FLW-0976] 3 of 67 port registers on clk over 40 ps from the mean of 602.6 ps moved to leaves nearer it
    [INFO FLW-0964] 1 input ports buffered
    [INFO RSZ-0034] Found 278 slew violations.      147 cells resized, 88 buffers
    [INFO RSZ-0046] Found 474 endpoints with hold violations.      266 delay cells, 87 moved to their loads
    [INFO FLW-0948] 69 buffers and inverters sized up for slew
    [INFO FLW-0960] legalized: setup WNS 23.1 ps, TNS 0.0 ps; hold WNS 2.2 ps
    [INFO FLW-0944] 1397 nets touched by the repair; 52171 signal nets lose their wires and are routed again from their global routes

The three port registers are ``u_wload/bank_write``, ``input_full`` and ``wgt_ready``, which top-r17's sign-off had
found 51.3 ps from the mean. Slot 2's 32 input-word registers stand 43 ps before the mean at SS, and no leaf of
their branch within 40 um is nearer it, so they stay. The routing session routed the 52,171 nets in 62 minutes at
a peak of 39.6 GB, in nine iterations (19,993, 2,927, 1,932, 99, 30, 30, 5, 4, 0).

The last swaps (``make mxu-eco-final``, 552 s) read the rerouted database at +18.7 ps setup and +1.0 ps hold, and
swapped 2,177 cells from LVT to RVT on hold paths, to +4.3 ps hold::

    [INFO FLW-0991] hold swaps, pass 1: 2406 of 2821 instances tried, 2123 swaps kept so far; setup 18.7 ps, hold 4.3 ps
    [INFO FLW-0991] hold swaps, pass 2: 71 of 163 instances tried, 2177 swaps kept so far; setup 18.7 ps, hold 4.3 ps

First sign-off
==============

``make views-commit`` (249 s) and ``signoff run signoff/mxu.toml -j 12 --record`` on that database gave::

    SIGNOFF FAIL mxu (not signed off): 28 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, record

- ``slack``: hold at FF -0.5 ps, from ``act_data[156]`` into ``g_slot[4].u_fill_slice/input_word[28]``; three
  endpoints miss, all in slot 4's input word, by 1.3 ps in all. Setup passed (+21.9 ps at SS).
- ``electrical``: six RVT buffers from placement over 320 ps of slew at SS, at most 340.9 ps (``place7946``).
- ``clocks``: six register clock pins over 60 ps at TT, at most 83.9 ps (``u_width/entries[250][1]``), all on
  ``clknet_leaf_88_clk_regs``. Port skew passed at every corner: at most 48.0 ps at SS (slot 7's input word).

The slew at ``place7946`` is the same in the flow's extraction (340.86 ps). The leaf's 17 loads lie in two groups
about 25 um apart, under the 30 um at which the ECO joins a register to another leaf, and its wire has 4.2 kohm in
all. The port path has a delay cell and an input buffer, both RVT already. The flow read it at +4.3 ps: with the
three corners loaded together, the port budget's reference register that the sign-off SDC helper picks lies 20 ps
before the mean arrival at FF (``u_result/g_entry[1].word[149]``), while sign-off, one corner at a time, picks
``u_width/entries[173][0]``.

Trim round
==========

``make mxu-eco-trim`` (``flow/mxu/eco_trim.tcl``, then ``flow/mxu/eco_trim_route.tcl``) starts from a copy of the
last swaps' database and extraction. Its first three starts stopped on a null pointer in
``est::estimate_parasitic_net`` (signal 11) after the clock pins had moved; the estimate now runs within an
incremental global route, and the moved clock pins' nets are not estimated ahead of routing. The fourth start:

- 20 RVT buffers over 300 ps of slew at SS became LVT, each to 239 to 274 ps, losing 5 to 8 ps of hold.
- The six far clock pins of ``clknet_leaf_88_clk_regs`` (85.4 to 86.3 ps) moved to a copy of its buffer,
  ``clkbuf_leaf_88_1_clk_regs``, at their centre.
- Ten port paths under 10 ps of hold at FF got an HB1 delay cell ahead of the register: seven of slot 4's input
  word and three of the weight write data (``u_wload/bank_write_data[125]``, ``[108]``, ``[121]``), each to 16.6 to
  22.6 ps of hold with 254 ps or more of setup.
- Without their leaf's wire delay, the moved registers launch earlier, and six scan-shift paths from them lost up
  to 22 ps of hold (``u_width/entries`` into ``u_reduce/column_carry[251]/SI``, -22.1 ps); the resizer gave them
  six delay cells, to +5.8 ps.

The session removed the wires of 35 nets (7 minutes). Its routing session put the tiles on a copy of their master
without the M5 obstruction, as in the route stage, since a master's obstruction cannot be removed from a read
database. It first routed only those nets around the others. Detailed routing stopped on pins without access of
cells that the round had not touched: ``u_seq/u_results/low[3]`` SI, then ``u_result/g_entry[10].word[9]`` D, each
time before routing, and each time the nets within 2 um lost their wires (226, then 142). The third attempt ran two
iterations of over ten minutes each (1,444 and 677 markers) and then stopped on ``g_slot[0].u_fill_slice/
write_word[54]`` D. The session was stopped there, an hour in, and changed to route every signal net again from its
global route, as the ECO's routing session does. That session was run outside make on the trim session's database,
with the stage's own command and settings, followed by the final report, the GDS and the copies that the stage
makes, so the trim stage's stamp was not written and ``make top`` runs the trim round again. It routed 53,558 nets
in 54 minutes at a peak of 30.4 GB, in nine iterations (19,888, 2,878, 2,100, 101, 13, 11, 2, 2, 0).

``make views`` (348 s) timed the result at SS and FF on the flow's extraction, one corner's parasitics each:
+18.968 ps setup at SS and +4.463 ps hold at FF in function; +1,536.8 ps setup at SS and +4.463 ps hold at FF in
shift.

Sign-off
========

``make views-commit`` again, then ``signoff run signoff/mxu.toml -j 12 --record`` in the clone beside the locked
limits. A first run reported that nothing failed any longer under the two pending rows of top-r17 (``electrical``
and ``clocks``) and asked for them to be removed. It was stopped after those two checks, the rows were removed, and
the second run, 23 minutes to its last check (DRC, on 222 of the die's 1,110 windows), ended::

    SIGNOFF PASS mxu: 31 passed; not applicable: frozen, antenna, record

From its report and endpoint slacks (``scripts/timing_groups.py build/signoff/mxu``):

- setup +18.97 ps at SS, from ``u_fill/slot_load[2]`` into slot 6's clock-gate enable; hold +1.96 ps at FF, from
  ``u_reduce/g_capture[7].held[240]`` into ``u_reduce/column_sum[276]``, in both modes;
- clock slew at most 50.3 ps at TT (``u_width/entries[127][1]``); port skew at most 48.2 ps at SS (slot 7's input
  word, 50 ps allowed);
- signal slew at most 317.7 ps at SS (``place8163``, 320 ps allowed);
- static drop VDD 1.75% and VSS 1.93% (2% allowed).

``scan_en`` in shift
--------------------

====== ========= ========== =================================================
corner check     slack      endpoint
====== ========= ========== =================================================
SS     setup     +2,966.7   ``g_slot[7].u_tile/scan_en`` (the tile's own setup at its pin)
FF     setup     +4,018.7   ``g_slot[7].u_tile/scan_en``
SS     hold      +92.0      ``u_wload/tile_word[30]$_DFF_P_/SE``
FF     hold      +29.2      ``u_wload/bank_address[7]$_DFF_P_/SE``
====== ========= ========== =================================================

The project's own checks on the result
--------------------------------------

- ``make check-clock-gate-slew``: PASS, 78 clock-gate CLK pins at most 35.08 ps at TT.
- ``make check-ir-total``: PASS, both levels together VDD 2.637% and VSS 2.437% (3% allowed).
- ``make check-flat``: FAIL. Flat timing of the eight tile netlists and extractions under the top reads hold at FF
  of -0.60 ps on one endpoint in both modes, from the tile output ``g_slot[6].u_tile/g_column[1].psum_q[15]`` into
  ``u_reduce/g_capture[6].held[35]``, where sign-off, through the tile's Liberty view, reads +4.6 ps. Setup flat is
  +18.97 ps at SS. The paths leaving the tiles have +15.87 ps of hold at SS flat. The miss was found after the
  sign-off run; no ECO for it has been run.

Stage times
===========

====================== ============ ============
stage                  top-r18      top-r17
====================== ============ ============
ECO                    5,447 s      4,013 s
ECO, last swaps        552 s        554 s
ECO, trim round        4,400 s      —
views                  348 s        246 s
====================== ============ ============

The trim figure is its session (about 8 minutes) and the routing session, final report and GDS that followed
(65 minutes); the first routing start ran an hour before it was stopped. The stages up to finish are top-r17's
(runs/top-r17.rst).

.. image:: img/top-r18-routed.png
   :width: 600
