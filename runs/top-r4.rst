==========================================
top-r4: first routed top and its sign-off
==========================================

The top rebuilt from synthesis on new views of tile-r3 (``make top`` of commit 2079ee9), routed clean, and signed
off whole on that routed database (``signoff run`` with the database and GDS of this run). Its final report
stopped on the supply check, so the GDS was merged by hand from the final DEF with the flow's own merge step, and
no ECO was run. The run's own figures decided the fixes of top-r5. The picture shows M2 to M7 of its GDS
(``scripts/layout_picture.py``): the partial sums on M6 (orange) converge on the center column over the tiles.

.. image:: img/top-r4-routed.png

Tile views
==========

The views of tile-r3 had been written with an ideal clock, so their arcs left the tile's own tree out: a partial
sum left 51 ps after the clock pin at FF, where the tile's registers are clocked about 150 ps after it. The top's
tree clocks each tile early by that insertion delay, so the top timed every tile port one insertion delay wrong,
which gave the 4,000 partial-sum hold misses of top-r3 (design review R19). The views are now written with the
clock propagated::

    pin("psum[207]") clk to output at FF, 1.44 fF:   51.5 ps (ideal clock)   196.5 ps (propagated)
    pin("wgt_word[0]") hold at FF:                   -76.7 ps                +77.3 ps

Routing
=======

The pin windows in the M5 blockages over the tiles are now 84 nm to each side of a pin, past the 72 nm that M5's
spacing table asks of wide metal; a trial with 40 weight pins gave 80 spacing markers at 60 nm and none at 84 nm.
After the tree (placement parasitics) the flow reported::

    setup WNS        -93.9 ps
    hold WNS         -10.2 ps
    cells            49960
    utilization      61.1%

The repair after global routing (``flow/mxu/grt.tcl``) mended 32 slew misses, 84 setup endpoints and 906 hold
endpoints (210 delay cells, 814 s) with global-routing parasitics, and left::

    worst slack max -5.4
    worst slack min -0.8
    tns max -10.5

with no global overflow. Detailed routing took 79 minutes at 8 threads and converged::

    [INFO DRT-0199]   Number of violations = 19028.   (first pass)
    [INFO DRT-0199]   Number of violations = 2325.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Of the 2,130 M5 markers of top-r3, 15 were left after the second pass and none at the end.

Final report
============

The final report stopped on the supply check::

    [WARNING PSM-0039] Unconnected instance FILLER_0_12134/VSS at location (655.830um, 0.000um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

All 548 unconnected cells lie in the first row. The top's core was the whole die, so the first row's VSS rail lay on
the die's south edge, cut to half its width, and the power grid removed its vias there::

    [WARNING PDN-0195] Removing 249 via(s) between M1 and M2 at (4.4820 um, 0.0010 um) for VSS

The floorplan now removes the rows on the die's south and north edges (``flow/mxu/macros.tcl``).

Sign-off
========

The sign-off command's run on this database gave these misses (the rows of ``signoff/pending`` at the time were
those of top-r3)::

    fail setup/func/SS: -0.037949 ns, u_regs/clear_pulse$_SDFF_PN0_/QN to u_seq/u_passes/low[11]$_SDFFE_PP0P_/D; 7 of 27614 endpoints miss
    fail hold/func/FF: -0.019708 ns, u_fill/slot_load[0]$_SDFF_PN0_/QN to g_slot[3].u_fill_slice/assembly_or[7]$_DFF_P_/D; 234 of 27612 endpoints miss
    fail slew/func/SS: 165 pins over; worst u_control_reset_sync/_5_/A2 0.5645 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[20]
    fail port_skew/func/SS/clk: 0.12238 ns (at most 0.05), g_slot[3].u_fill_slice/input_word[18]$_DFF_P_/CLK at 0.7175, mean 0.5951; 226 of 799 port registers over
    fail slew/func/TT: 73.343 ps (at most 60), u_reduce/g_capture[3].held[0]$_DFF_P_/CLK; 10 of 12085 pins over
    fail connected/VSS: 582 pins and shapes are cut off
    fail opens: 1 of 54647 nets open: VSS (u_reduce/_16034_/VSS on M1 at 412.776 0.000 um does not reach port VSS)
    error drop/VSS: VSS is not in one piece; see the check grid
    fail drop/VDD: 3.693 % (at most 2), 25.9 mV at g_slot[1].u_tile (132.972, 62.64)
    fail lef/mxu_tile: 1 differences from the LEF that the layout was made with: the obstructions on M5
    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
    fail unlisted/func: 4 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_reset_sync.second_stage (clk), ...

and passed design, bench, coverage, mutants, equiv, rtl, gatesim, placement, routing, parasitics, corners, power,
sdc, constrained and exceptions, whose pending rows it asked to remove.

Causes and the fixes that followed:

* The setup miss is a command pulse from ``aclk`` into the core counters through 470 ps of delay cells that hold
  repair had put there. Six HB4xp67 delay cells at the ``aclk`` root had put its registers 35 ps after the ``clk``
  registers at SS but about 100 ps before them at FF. The delay is now made of the tree's own buffer (22 BUFx24 in
  top-r5, 648.2 ps against 647.7 ps on ``clk``).
* Setup, hold, slew and the unbuffered scan input are left to the ECO stage (``flow/mxu/eco.tcl``) on the routed
  database: repair_design with 10% margins, setup and hold repair with the extracted parasitics, a delay cell at any
  hold endpoint that repair leaves, and a buffer at every input port that meets logic first.
* ``connected/VSS``, ``opens`` and ``drop/VSS`` are the first row's cut rail.
* ``lef/mxu_tile``: the top is routed with the tile's M5 obstruction as routing blockages, so its database held the
  tile master without it. The ECO stage puts the obstruction back on the master before the final database is
  written.
* ``constant_output``, ``unread_input`` and the reset crossings are listed in ``signoff/mxu.toml`` with their
  reasons.
* ``port_skew`` and the clock slew at TT come from the gated branches of the fill and capture registers, which the
  tree builder balances only coarsely; no fix was run.
* ``drop/VDD``: the standard cells' worst drop was 10.3 mV (1.47%) and the SRAMs' 11.4 mV (1.6%); each tile copy read
  24.8 to 25.9 mV, at a single node at its centre in the analysis's voltage file (which lists one node for each
  instance). How the analysis spreads a hardened block's current over its M5 supply pins was not examined, and the
  grid was not changed.

Flat timing
===========

``scripts/flat_timing/flat_timing.py`` on this run's netlist and parasitics and tile-r3's, both netlists linked flat
with each tile copy's parasitics (worst slack in ps)::

    mode   corner     setup      hold  tile hold     alone  sign-off  entering   leaving
    func   SS        -37.95    -11.95      30.49     30.50     30.50     45.48     20.28
    shift  SS       1528.71    -11.95      30.49     30.50     30.50     45.48     20.28
    func   FF        180.95    -21.92       7.51      7.51      7.51     32.28      2.43
    shift  FF       1762.11    -21.92       7.51      7.51      7.51     32.28      2.43

The flat setup equals the sign-off run's (-37.95 ps against -37.949 ps) and the flat hold at FF is 2.2 ps worse than
its -19.7 ps, so the top now times the tile ports as the flat design does (design review R19). Paths inside the
tiles keep their own slack in every copy; the partial sums leaving the tiles keep +2.43 ps of hold at FF. The check
failed on the top's own misses, which the ECO stage is for.
