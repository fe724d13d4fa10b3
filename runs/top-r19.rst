=====================================================================
top-r19: delay cells on the paths that leave a tile
=====================================================================

The trim round of top-r18 again, with one step more: every endpoint of a path that leaves a tile with less than
12 ps of hold in the flow's timing gets delay cells ahead of it (``ECO_TRIM_TILE_HOLD``, flow of commit 8e0b90e).
``make top`` at 12 threads found synthesis up to the last swaps up to date, since their inputs had not changed, and
ran the trim stage end to end (``make mxu-eco-trim``), so the trim stage's stamp is now written. The last swaps'
database and extraction are those of top-r18.

Why
===

``make check-flat`` failed on top-r18: hold at FF -0.60 ps from the tile output
``g_slot[6].u_tile/g_column[1].psum_q[15]`` into ``u_reduce/g_capture[6].held[35]``, where sign-off, which times
each tile by its Liberty view, read +4.6 ps. Two scratch sessions on top-r18's final database listed every endpoint
of the paths that leave a tile under 40 ps of hold at FF: the flat one (both netlists and both extractions, as
``make check-flat`` reads them, function mode) and one of the flow's (the tile's fast view, the three corners
loaded). Over the 988 endpoints in both lists, the flat figure was lower by 4.1 ps at the median and by 6.35 ps at
most (slot 3's ``held[45]``), and by -0.16 ps at least. Flat, six endpoints were under 5 ps and 86 under 10 ps; in
the flow's timing 23 were under 12 ps. The threshold of 12 ps leaves the endpoints that keep no delay cell about
5.6 ps above zero flat, if the gap stays as measured.

Trim round
==========

The trim session (6 minutes) repeated top-r18's first three steps: 20 RVT buffers over 300 ps of slew to LVT, the
six far clock pins of ``clknet_leaf_88_clk_regs`` to a copy of their leaf buffer, and an HB1 delay cell ahead of
ten port registers under 10 ps of hold. The new step::

    [INFO FLW-0910] 31 endpoints of paths that leave a tile have less than 12 ps of hold
    [INFO FLW-0912] u_reduce/g_capture[6].held[35]$_DFF_P_/D (from g_slot[6].u_tile/psum[35]) gets delay cell eco_trim_hold_11: hold 5.8 to 36.7 ps
    ...
    [INFO FLW-0914] 31 delay cells on paths that leave a tile

The 31 endpoints are capture registers of the reduction: 25 of slot 6, three of slot 3 and three of slot 4. Each
took one HB1 cell, to 23.1 to 63.3 ps of hold, and kept 676 ps or more of setup. The resizer then gave six
scan-shift paths from the moved clock pins a delay cell each, as in top-r18 (-22.1 ps to +8.3 ps). The session
read setup +18.7 ps and hold +8.3 ps after legalization, and removed the wires of 97 nets.

The routing session routed all 53,527 signal nets again from their global routes (no overflow), with the tiles on
the copy of their master without the M5 obstruction, in 61 minutes at a peak of 30.5 GB. Detailed routing took 19
iterations to 0 markers (19,810, 2,956, 1,939, 107, 22, 22, 4, 4, 3 through the 15th, 1, 1, 0). The final
report and the GDS followed; the stage took 4,452 s.

``make views-commit`` (315 s) timed the result on the flow's extraction, one corner's parasitics each: +18.513 ps
setup at SS and +3.023 ps hold at FF in function; +1,533.730 ps setup at SS and +3.023 ps hold at FF in shift.

Sign-off
========

``make signoff SIGNOFF_CORES=9`` in the clone beside the locked limits: every stage up to date, then the sign-off
command on both levels and the project's own checks. Alongside it, ``signoff run signoff/mxu.toml -j 6 --record
--out build/signoff-record/mxu`` renewed runs/signoff.csv. The ``make signoff`` run gave::

    SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS mxu: 32 passed; not applicable: frozen, antenna

and the recording run ``SIGNOFF PASS mxu: 31 passed; not applicable: frozen, antenna, record``, with the same
timing figures. The top's run of ``make signoff`` took 37 minutes to its last check (DRC), beside the recording run.

The tile's database is tile-r7's. From the top's report and endpoint slacks (``scripts/timing_groups.py
build/signoff/mxu``):

- setup +18.51 ps at SS, from ``g_slot[0].u_fill_slice/write_word[127]`` into the SRAM's ``wd_in[127]``; hold
  +4.38 ps at FF, from ``wgt_data[120]`` into ``u_wload/bank_write_data[120]``, in both modes;
- paths that leave a tile: hold +6.0 ps at FF, from ``g_slot[6].u_tile/psum[279]`` into
  ``u_reduce/g_capture[6].held[279]`` (not one of the 31 with a delay cell);
- clock slew at most 50.7 ps at TT (``u_width/entries[127][1]``); port skew at most 48.4 ps at SS (slot 7's input
  word, 50 ps allowed);
- signal slew at most 315.9 ps at SS (``u_reduce/g_capture[7].held[295]``, 320 ps allowed);
- static drop VDD 1.75% and VSS 1.93% (2% allowed).

``scan_en`` in shift: +2,933.9 ps setup at SS (``g_slot[7].u_tile/scan_en``, the tile's own setup at its pin) and
+30.6 ps hold at FF (``u_wload/half_full[1]`` SE).

The project's own checks on the result
--------------------------------------

All in the same ``make signoff`` run, which ended ``signoff: PASS``:

- ``make check-flat``: PASS. Flat timing of the eight tile netlists and extractions under the top:

  ====== ====== ========= ======= ========== ========= =========
  mode   corner setup     hold    tile hold  entering  leaving
  ====== ====== ========= ======= ========== ========= =========
  func   SS     +18.51    +14.52  +31.59     +49.78    +14.52
  shift  SS     +1,533.73 +14.52  +31.59     +49.78    +14.52
  func   FF     +218.11   +0.91   +8.40      +34.53    +0.91
  shift  FF     +1,764.16 +0.91   +8.40      +34.53    +0.91
  ====== ====== ========= ======= ========== ========= =========

  The worst hold is on a path that leaves a tile, from ``g_slot[6].u_tile/g_column[13].psum_q[19]`` into
  ``u_reduce/g_capture[6].held[279]``, +0.91 ps flat and +6.0 ps in sign-off. On top-r18 that endpoint had +20.55
  ps flat: the route from the tile's output buffer through ``place10854`` now carries 26 ps of wire delay at FF.
  A scratch flat session (function mode, FF) listed every endpoint of the paths that leave a tile under 40 ps of
  hold: against top-r18, slot 6's 268 endpoints lost 4.3 ps at the median, the other slots 3.1 ps or less. The 31
  endpoints with a delay cell stand at +15.93 ps flat or more; the 12 ps threshold, measured before the routing that
  followed, left slot 6's endpoints without a cell with less margin than the 5.6 ps aimed at.
- ``make check-clock-gate-slew``: PASS, 78 clock-gate CLK pins at most 35.08 ps at TT (tile: 20 pins, 16.46 ps).
- ``make check-ir-total``: PASS, both levels together VDD 2.637% and VSS 2.437% (3% allowed).
- ``make check-scan-tile``, ``check-scan-top``, ``check-xreset``, ``check-capture-fault``: PASS.

- ``make check-views`` (every compared port arc within 5 ps of sign-off), ``check-selftest``,
  ``check-views-selftest``, ``check-views-sdc-selftest`` and ``check-formal``: PASS.
- The floorplan check, the SLVT share (tile 19.7%, top 0.0% of 49,924 logic cells) and the reduction stages (4 at
  every partial-sum pin, 5 allowed): PASS.

The run took 1 h 57 min on this machine (views and stages up to date), with the recording run beside it from its
11th minute to its 70th.

Stage times
===========

====================== ============ ============
stage                  top-r19      top-r18
====================== ============ ============
ECO, trim round        4,452 s      4,400 s
views                  315 s        348 s
====================== ============ ============

The stages up to the last swaps are top-r18's (runs/top-r18.rst) and top-r17's.

.. image:: img/top-r19-routed.png
   :width: 600
