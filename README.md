# Dungloe-MXU

Dungloe-MXU is a bit-serial matrix engine for the inference accelerator, hardened on ASAP7 at 1.0 GHz. Each step
multiplies 128 unsigned 8-bit activations by a 128 x 16 matrix of signed 8-bit weights and returns 16 exact signed
24-bit sums, taking only as many cycles as the step's largest activation has bits. The block is eight copies of one
hardened tile (`mxu_tile`, 16 lanes by 16 columns, weights in flops) under a top (`mxu`) with nine 256 x 128 SRAMs,
the fill and issue logic, the reduction tree and AXI4-Lite control registers.

![The top routed: M2 to M7 of the final GDS, the eight tiles along the south edge and the center column between the inner four](runs/img/top-r7-routed.png)

The top's routing on M2 to M7 in run top-r7 (739.6 x 142.6 um); the M8 and M9 supply mesh is left out.

The function, pipeline, clocks, resets, floorplan and budgets are in [the specification](doc/specification.rst),
the ports and registers in [the interface specification](doc/interface.rst), and the review of the plan in
[the design review](doc/design_review.rst). Runs and their records are in [runs/](runs/runs.rst).

## Status

Both levels are signed off in one `make signoff` run on top-r19 (runs/top-r19.rst) and the tile of tile-r7
(runs/tile-r7.rst): SIGNOFF PASS at both levels and every check of the project's own passing. signoff/pending is
empty.

`mxu_tile`: SIGNOFF PASS, 29 checks passing, setup +65.1 ps and hold +8.4 ps, with the shift mode timing `scan_en`
as an input (+2,831.0 ps setup at SS, +27.3 ps hold at FF from it).

`mxu`: SIGNOFF PASS, 32 checks passing, setup +18.51 ps at SS and hold +4.38 ps at FF over both modes, and `scan_en`
in shift with +2,933.9 ps of setup at SS and +30.6 ps of hold at FF. The thinnest margins: port skew 48.4 ps at SS
against 50 ps, and slew 315.9 ps at SS against 320 ps.

Flat timing across the hierarchy (`make check-flat`: the eight tile netlists and extractions under the top) passes on
top-r19 with setup +18.51 ps at SS and hold +0.91 ps at FF in both modes. That hold is on a path that leaves a tile,
from `g_slot[6].u_tile/g_column[13].psum_q[19]` into `u_reduce/g_capture[6].held[279]`, which sign-off, timing the
tile by its Liberty view, reads at +6.0 ps; it is the design's thinnest margin. The clock slew at the clock-gate CLK
pins, which sign-off's clock check does not judge, passes (`make check-clock-gate-slew`: 78 pins at most 35.08 ps at
TT), and so does the combined static drop of both levels (`make check-ir-total`: VDD 2.64% and VSS 2.44% against
3%).

The shift constraints of both levels leave `scan_en` free, so sign-off times its fall before each capture cycle and
its rise after it to every scan flop's select and every clock gate's test enable, under the shift input budget (4.0
ns at the top, 6.0 ns at the tile). Function holds it low by case analysis, and `test_mode` is held in both modes.

The signed-off layout is the one that `make top` builds with the flow of commit 8e0b90e, and the `make signoff` run
was made at commit 1678ff9. The commit that follows this run's record corrects two comments in the flow's SDC files
(`flow/mxu/flow.sdc`, `flow/mxu_tile/flow.sdc`). Their commands are unchanged, but each file is an input of every
stage of its level, so `make` from that commit on builds both levels again from synthesis. That rebuild has not been
run.

The testbench's `axi` run reads `STATUS` in every cycle around the end of a load, one read per load after a core
reset: `IDLE` stays low through the cycle in which the last word is in W4 and rises in the next. This check came after
the `make signoff` run. The function checks of the top (lock, design, bench, coverage and mutants) pass with it; its
gate-level simulation has not been run, since that needs the rebuilt layout's final netlist.

How the top is built (`make top`, at 12 threads):
- The top is built on the tile's committed views, which sign-off holds to the rebuilt tile's, so it need not wait
  for the tile. Every routing session sees the tile's routing abstract, without the M5 obstruction of its master.
- The clock stage gives far clock pins a copy of their buffer and moves hold delay cells to their loads; the repair
  after global routing aims at 15 ps of setup.
- The ECO (`flow/mxu/eco.tcl`) swaps cells between LVT and RVT on the extracted wires, which changes no wire, then
  in a session of its own moves clock leaves and port registers, mends slew and gives the hold misses that are left
  delay cells, and `flow/mxu/eco_route.tcl` routes every signal net again from its global route. The last swaps
  (`flow/mxu/eco_final.tcl`) swap again on the rerouted database, registers included.
- The trim round (`flow/mxu/eco_trim.tcl`, `flow/mxu/eco_trim_route.tcl`) swaps slow drivers to LVT, gives far
  register clock pins a copy of their leaf buffer, puts delay cells ahead of port paths under 10 ps of hold and of
  paths that leave a tile under 12 ps of hold, and routes every signal net again. The flow times each tile by its
  Liberty view, which on top-r18 read hold on the paths that leave a tile up to 6.35 ps better than flat timing.
- The repair round of top-r16 stays as `ECO_MODE = repair`, which runs at commit 77363b5.

The worst routed class is the command pulse from `aclk` into the core counters. Its `clk` receivers are clocked
about 150 ps after the `aclk` registers, which the clock stage balances to the mean of all `clk` registers, so the
hold repair pads the pulse with delay cells that cost setup at SS, and the ECO's swaps of those cells and gates to
LVT meet it (runs/top-r17.rst).

Only the SRAM's typical timing view exists, so paths through the SRAMs are estimates (see below).

The RTL was frozen at commit b305103 and changed once after, in the result queue (specification, RTL freeze).
Coverage is 100% of lines and branches in both levels; the top's one surviving mutant, in the RESULTS counter's
upper half, is refuted by the counter's unit proof (`make check-formal`).

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | tile +65.1 ps and top +18.51 ps, signed off (flat timing +18.51 ps) | tile-r7, top-r19 |
| hold at FF, 10 ps uncertainty | hold slack >= 0 | tile +8.4 ps and top +4.38 ps, signed off (flat timing +0.91 ps) | tile-r7, top-r19 |
| `aclk` 500 MHz, synchronous | setup slack >= 0 | top: worst `aclk` endpoint +100 ps with the flow's extracted parasitics | top-r4 |
| modes `func` and `shift` (100 MHz) | both timed | both pass sign-off's timing at both levels, with `scan_en` timed in `shift`: tile +2,831.0 ps setup at SS and +27.3 ps hold at FF (6.0 ns of input delay), top +2,933.9 ps and +30.6 ps (4.0 ns) | tile-r7, top-r19 |
| link, result and AXI port budgets | 400, 450 and 1000 ps | held by the constraints; top early sign-off passes | CI |
| reduction latency | <= 5 cycles | 4 register stages | `scripts/reduction_stages.py` |
| issue bubbles | 0 | 0 (workload run, 4,797 cycles) | bench |
| tile utilization | 58% | 64.1% after the clock tree and hold repair (57.8% placed) | tile-r4 |
| channels between partitions | <= 12 um | 9.94 and 10.06 um | top-r2, `scripts/check_floorplan.py` |
| outline | about 5:1 | 739.6 x 142.6 um (5.2:1) | top-r3 |
| SLVT share | <= 25% at each level | tile 19.7%, top 0% | tile-r4, top-r19 |
| static IR drop | 3% per rail: 1.0% tile, 2.0% top | tile 0.88%; top VDD 1.75%, VSS 1.93% in sign-off (top-r8: VSS 2.49%); both levels together VDD 2.64%, VSS 2.44% | tile-r4, top-r19 |
| layers | tile M1-M5, top M1-M7, M8-M9 power | tile routed on M2-M5; top routed on M2-M7 | tile-r3, top-r4 |
| cells | about 211,000 | tile 19,826 and top 49,960 after their clock trees: about 209,000 | tile-r3, top-r4 |
| sign-off | SIGNOFF PASS at both levels and the project's own checks passing | `mxu_tile` PASS; `mxu` PASS; every own check passes, in one `make signoff` run | tile-r7, top-r19 |

Every figure of the top rests on the SRAM's typical-only timing view with a 10% derate, so those are estimates.

## Tools

The project needs the machine's EDA tools and nothing from a package registry:

| tool | use |
|---|---|
| `signoff` (installed command) | the project's sign-off: function, logic, timing, layout and decks checks; only SIGNOFF PASS is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform) | floorplan, placement, clock tree, routing, views |
| Verilator 5 | the testbench, through `signoff` |
| Icarus Verilog 13 | the four-state reset simulation, scan shift |
| SymbiYosys with Yices | the counter's unit proof |
| KLayout, Python 3 | GDS, layout pictures, the project's own checks |

## Use

| command | what it does |
|---|---|
| `scripts/ci.sh` | the test command, which `.ci/run` calls: the landing checks: function sign-off of both levels with coverage and mutants, the tile through placement, early sign-off of both levels, the floorplan and scan check, the SLVT share, the reduction depth, scan shift, the four-state reset simulation, the stuck clock-gate enable in capture, the counter's proof, and each own check on its bad input |
| `make mxu_tile-place` | tile synthesis, floorplan and placement (databases under `build/mxu_tile/`) |
| `make tile` | the tile through GDS and its timing views |
| `make mxu-place` | top synthesis, floorplan and placement with the tile as a macro |
| `make top` | the top through its clock tree, routing, the ECO stages (`make mxu-eco`, `mxu-eco-final`, `mxu-eco-trim`) and GDS, on the tile's committed views, as listed under Status; the top's stages run at 12 threads (`TOP_CORES`), the tile's at 8 (`NUM_CORES`), and each count is part of its stages' key |
| `make check-scan-tile`, `check-scan-top`, `check-xreset`, `check-capture-fault`, `check-selftest` | scan shift through every chain, the four-state reset simulation, a stuck clock-gate enable seen in capture, and those checks on bad inputs |
| `make check-flat`, `check-ir-total`, `check-clock-gate-slew`, `check-formal` | flat timing of both levels, their combined static drop, the clock slew at every clock-gate CLK pin at TT, and the RESULTS counter's unit proof |
| `make views`, `views-commit`, `check-views`, `check-views-selftest` | the top's hand-off views from its final database (under `build/mxu/views/`), the small ones copied into `views/`, and the top's Liberty held to its sign-off at the ports (and refused when written wrongly) |
| `signoff run signoff/mxu_tile.toml` | the tile's whole sign-off run (about 9 minutes on 6 cores) |
| `signoff run signoff/mxu.toml` | the top's whole sign-off run (27 minutes for top-r7, most of it DRC); it needs the tile's passing run under `build/signoff/mxu_tile` |
| `make signoff` | both levels rebuilt to GDS with the top's views, the sign-off command on each (12 cores, `SIGNOFF_CORES`), and every check of the project's own on the finished layouts; it takes hours. The committed views must first be renewed from the same build (`make views-commit`), or sign-off's `rebuilt` check fails |
| `scripts/layout_picture.py` | the layout pictures of the run records, from a GDS (run with `$PYTHON_EXE`) |
| `make notes-clocks` | the clock figures of the integration notes (insertion delay by corner, the port registers' spread from the mean) from both levels' final databases |
| `scripts/timing_groups.py` | the worst setup and hold slack by path group at each mode and corner, and the worst setup endpoints by unit, from a sign-off run's endpoint slacks |

`build/` holds every result and is never committed; each stage is redone when the content of its inputs changes.
