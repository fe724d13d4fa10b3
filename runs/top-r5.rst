========================================================
top-r5: rows off the die's edges, aclk on tree buffers
========================================================

The top rebuilt from its floorplan after the fixes of top-r4 (``make top`` of commit 7d76a29 with the ECO stage's
first version), then signed off whole on the finish stage's database with a GDS merged from its final DEF, before
the ECO. The picture shows it as placed.

.. image:: img/top-r5-placed.png

Flow
====

With the rows on the die's south and north edges removed, the power grid removed no via (no PDN-0195), and the
final report's supply check passed. The ``aclk`` root took 22 BUFx24::

    [INFO FLW-0945] aclk delayed by 22 cells: mean register latency 648.2 ps against 647.7 ps on clk

After the tree the flow reported setup -25.3 ps and hold -15.5 ps (-93.9 and -10.2 ps in top-r4), with 50,265
cells at 61.1%. After global routing and its repair one scan input net was left with 1.39 ns of slew (setup
-349.3 ps in the flow's own view, where ``scan_en`` is free and scan paths are timed at 1 GHz). Detailed routing
converged to no marker in 83 minutes (18,456 after the first pass, 2,271 after the second).

Sign-off before the ECO
=======================

::

    SIGNOFF FAIL mxu (not signed off): 20 passed; failed: structure, crossings, grid, lvs; open: macros, ir, slack, clocks, electrical, record

structure, crossings, grid and LVS failed only because they now pass under their pending rows of top-r4, which
are removed. DRC passed (2,069 s). The open items::

    fail setup/func/SS: -0.057074 ns, scan_in[19] to g_slot[0].u_fill_slice/g_beat[3].slot[12]$_DFF_P_/SI; 1 of 27614 endpoints miss
    fail hold/func/FF: -0.016338 ns, u_reduce/g_capture[7].held[177]$_DFF_P_/QN to u_reduce/column_sum[202]$_DFF_P_/D; 244 of 27612 endpoints miss
    fail slew/func/SS: 164 pins over; worst g_slot[0].u_fill_slice/g_beat[3].slot[12]$_DFF_P_/SI 0.7062 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.052659 ns (at most 0.05), u_result/read_index[2]$_SDFFE_PN0P_/CLK at 0.6332, mean 0.5806; 4 of 798 port registers over
    fail slew/func/TT: 134.16 ps (at most 60), u_wload/tile_word[5]$_DFF_P_/CLK; 42 of 12085 pins over
    fail drop/VSS: 5.8086 % (at most 2), 40.7 mV at g_slot[2].u_tile (217.428, 62.64)
    fail drop/VDD: 3.6946 % (at most 2), 25.9 mV at g_slot[2].u_tile (212.028, 62.64)
    fail lef/mxu_tile: 1 differences from the LEF that the layout was made with: the obstructions on M5

The port skew fell from 122 ps (226 registers over) to 52.7 ps (4 over) with the tree's own buffers at the
``aclk`` root. The drop misses lie at the tile copies: in a trial of the supply analysis on top-r4's database with
the tiles' power set to zero, the worst VDD drop was 1.49% and the tile nodes read 1.1 mV, so nearly all of the
tiles' 25 mV comes from their own current between the top's M8 mesh and their M5 supply pins. That path was not
changed in this run.

ECO
===

The ECO stage's first run mended 249 slew misses, both setup endpoints and 608 hold endpoints (483 delay cells,
none left), buffered one input port, and routed 3,456 nets again; its detailed routing stopped ten minutes in::

    [ERROR DRT-1231] Pin u_result/g_entry\[3\].word\[10\]$_DFF_P_/SE does not have access point

on a flop that detailed placement had moved. The stage now locks every cell that it neither makes nor resizes
around detailed placement, and runs pin access again before routing. Its second run routed 1,601 nets again instead
of 3,456, and stopped on DRT-1231 too. So top-r5 has no ECO result and no final database; the next step is to
destroy the wires of the nets named by DRT-1231 as well and route again.
