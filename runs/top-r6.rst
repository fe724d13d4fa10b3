=========================================================
top-r6: ECO stage with the grid rebuilt and a full reroute
=========================================================

The ECO stage of commit 617ea05 (``flow/mxu/eco.tcl`` with ``ECO_REROUTE=all``, ``ECO_SETUP_MARGIN=8``,
``ECO_HOLD_MARGIN=6``, 8 threads) on top-r5's routed database (``routed.odb`` and ``routed.spef`` of the finish
stage). The stage started at 14:43; this record was written while its detailed routing was still iterating without converging, so
top-r6 has no final database, GDS or sign-off run yet. No picture: the routing is not finished.

Supply grid
===========

The supply analysis of top-r5 fed each tile's current into each of the tile's M5 supply pins at the pin's centre,
the tile's middle height (62.64 um). The nearest M8 straps of the old grid were 4.2 and 6.6 um away, and the current
of each pin (about 2.7 mA) ran that far along a 0.12 um M5 pin (about 3.9 ohm per um)::

    fail drop/VSS: 5.8086 % (at most 2), 40.7 mV at g_slot[2].u_tile (217.428, 62.64)
    fail drop/VDD: 3.6946 % (at most 2), 25.9 mV at g_slot[2].u_tile (212.028, 62.64)

Trials: the supply analysis that sign-off ran on top-r5 (its own scripts, node powers and bump sources, unchanged)
was repeated on copies of top-r5's database with the grid rebuilt, signal wiring left as it was. The same run on
the unchanged grid gave the sign-off figures to 0.01 mV. Worst drop, VDD / VSS:

=====================================================================  ============  ============
grid                                                                   VDD           VSS
=====================================================================  ============  ============
top-r5: M8 0.48 um, VDD and VSS 5.4 um apart; M9 1.6 um                3.69%         5.81%
M8 pairs 0.24 um apart, centred on the tiles' middle height            2.49%         3.48%
as above, M8 1.2 um                                                    2.15%         3.21%
M8 pairs, 2.0 um, M9 3.2 um                                            1.83%         2.75%
VSS strap on the tiles' middle, VDD 0.72 um either side; M9 3.0 um     1.93%         2.25%
the same with a second VSS strap half a pitch away (the new grid)      1.93%         1.96%
the same with a further VDD/VSS/VSS group half a pitch away            1.90%         1.83%
=====================================================================  ============  ============

The rows with 1.2, 2.0 and 3.2 um straps at 0.24 and 0.8 um spacing break the wide-metal spacing rule (0.5 um from
0.5 um width and 1.0 um from 1.0 um width at M8 and M9); in a later trial the grid generator left out straps that
came too close, and these rows were not checked for that, so they only show the trend. Without the tiles, the worst standard-cell drop in these trials
is about 13.5 mV VDD next to tile 2 (1.93%), so the top's own mesh is close to its share too. The chosen grid has four
M8 straps per 10.8 um instead of two, so the stacks over the tiles take 1.92 um of each 10.8 um of M6 instead of
0.96 um; the last row would take 2.88 um.

ECO
===

::

    [INFO FLW-0965] power grid rebuilt from flow/mxu/pdn.tcl
    [INFO FLW-0967] 41 clock leaf buffers moved
    [INFO FLW-0964] 1 input ports buffered
    [INFO RSZ-0032] Inserted 1104 hold buffers.
    [INFO FLW-0963] 0 delay cells at hold endpoints that repair_timing left
    [INFO FLW-0961] all 55846 signal nets are routed again

The moved leaf buffers are those of the gated weight-word and weight-input trees (``u_wload``), one fill slice's
write tree, and a few free-running leaves, up to 52.5 um each. Global routing of the whole design with the new grid
ended without overflow (M6 27.1% used, 27.6% in top-r5)::

    M6             2843614        770997           27.11%             0 /  0 /  0
    Total         10581985       1663103           15.72%             0 /  0 /  0

Detailed routing from no wires passed the point where both touched-net runs of top-r5 stopped (DRT-1231) without
an error. Markers after each iteration::

    20748 3204 2075 181 70 66 66 21 21 14 14 14 14 12 12 12 10 10 9 9 9 9 9 9 9 9 9 9 9 9 9 9 9 9 9 18 15 15
    15 15 8 8 7 13 13

It did not converge: after 9 markers from about the 18th to the 35th iteration the count rose and fell between 7
and 18 up to the last one written here (17:57, at most 64 iterations). top-r5's own route stage went 18456, 2271,
1401, 36, 15, 15, 0 in 60 minutes; this one runs at 8 threads and about 28 GB and had run over 2 h 40 min. The
run was left going to the session's end, which stops it; it wrote no DRC report, so where the last markers lie is
not known. Next: report them per iteration (``-drc_report_iter_step``), and rebuild the top from its floorplan with
the new grid, so that the route stage, which converged in top-r5, routes it and the ECO only repairs.

In this run repair_design found no slew miss, where the same step found 249 on top-r5's database before; the
extracted parasitics may no longer apply once the grid is rebuilt (the log warns that wire load models are used).
This was not looked into.

Not run on top-r6: final report, GDS, sign-off, flat timing, the combined drop check.
