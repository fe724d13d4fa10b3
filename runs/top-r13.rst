=====================================================================
top-r13: the last ECO round on top-r12's result
=====================================================================

``make top`` on commit c379fcc, 8 threads. Every stage up to the second ECO round was up to date (top-r12's), so
the run is the stage ``mxu-eco-last`` (``flow/mxu/eco_last.tcl``) alone. It starts from top-r12's database and its
own extraction (``eco_final.odb``, ``eco_final.spef``). The second round's stage keeps them from this commit on. In
this build they were copied by hand from that stage's final report (``6_final.odb``, ``6_final.spef``), since the
stage was up to date.

The round
=========

It does what the second round does, on the extracted wires of top-r12 (runs/top-r12.rst):

* It removes the seven halo via stacks that lie within 40 nm of an SRAM.
* It repairs slew, setup (10 ps margin) and hold (6 ps margin, for the flat misses).
* It moves the hold delay cells to their loads.
* It routes again only the nets that it touched.

::

    [INFO FLW-0960] routed: setup WNS -28.5 ps, TNS -161.1 ps; hold WNS 1.0 ps
    [INFO FLW-0976] 2 M5 obstruction boxes removed from the tile master, 2 left
    [INFO FLW-0974] 7 of 46 halo via stacks removed at macros
    [INFO RSZ-0034] Found 33 slew violations.
    [INFO RSZ-0094] Found 21 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0046] Found 164 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 165 hold buffers.
    [INFO FLW-0963] 24 delay cells moved to the centre of their loads
    [INFO FLW-0948] 11 buffers and inverters sized up for slew
    [INFO FLW-0960] legalized: setup WNS 10.7 ps, TNS 0.0 ps; hold WNS 6.0 ps
    [INFO FLW-0944] 367 nets touched by the repair are routed again

The tile master's M5 obstruction could not be removed for the routing session: ``odb::dbBox_destroy`` leaves a
master's obstruction in place. The global router therefore saw it here as in the earlier ECO stages (see
runs/top-r12.rst).

Detailed routing: one attempt, 2,741, 477, 428, 3, 1, 1 and 0 violations in seven iterations::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0983] 0 routing markers in build/mxu/reports/asap7/mxu/base/9_eco_last_drc.rpt on 0 signal nets; 0 lose their wires

The stage took 4,750 s, the final report and GDS included. The final report (its own extraction) gave setup WNS 0
and a worst slack of +2.06 ps.

Sign-off
========

``signoff run signoff/mxu.toml``, whole, on the database of this run, first with the pending rows of top-r12; each
of slack, electrical, routing and LVS then failed only on its stale row ("nothing fails under the pending row"), and
DRC, the drop and the clock checks passed. With those rows and the ``mxu:record`` row gone from
``signoff/pending``, ``signoff run signoff/mxu.toml --record``, whole (26 minutes)::

    PASS  electrical   13 of 13 items passed, 195 s
    PASS  slack        45 of 45 items passed, 197 s
    PASS  lvs          7 of 7 items passed, 580 s
    PASS  clocks       16 of 16 items passed, 592 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  routing      6 of 6 items passed, 747 s
    PASS  drc          3 of 3 items passed, 1325 s
            note: the deck ran on 222 of the die's 1110 windows; --seed draws others
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=9052.7 wire_length_um=9.3401e+05 power_mw=156.38 period_ns=1 setup_slack_ns=0.002063 hold_slack_ns=0.003018 ...
    SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +2.06 ps and hold +3.02 ps (the worst over both modes and all corners); static drop VSS 1.93% at tile 1's
supply pin and VDD 1.75%. The figures are in runs/signoff.csv. The DRC deck ran on a sample of 222 of 1110
windows, as the tool chose.

``make check-flat`` (flat timing, both netlists and each copy's parasitics)::

    mode   corner     setup      hold  tile hold     alone  sign-off  entering   leaving
    func   SS          2.06      7.03      31.59     31.59     31.59      7.03     44.49
    shift  SS       1385.25      7.03      31.59     31.59     31.59      7.03     44.49
    func   FF        268.36     -1.22       6.74      8.40      8.40     29.97      1.76
    shift  FF       1697.17     -1.22       6.74      8.40      8.40     27.77      1.76

Flat timing still fails on one hold endpoint at FF in both modes: ``act_data[169]`` to
``g_slot[5].u_fill_slice/input_word[9]/D`` at -1.22 ps (a path of the top alone; sign-off passes it). It stays in
``signoff/pending`` as ``flat_timing``; the cause of the difference was not traced.

Layout picture of the final GDS (``scripts/layout_picture.py``): ``img/top-r13-routed.png``.

.. image:: img/top-r13-routed.png
