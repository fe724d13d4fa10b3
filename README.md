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

Both levels have passed their whole sign-off runs, on the flow and RTL of their own commits. `mxu_tile`: SIGNOFF
PASS, run tile-r4. `mxu`: SIGNOFF PASS in run top-r13 (runs/top-r13.rst) of commit c379fcc, 29 checks passing,
with setup +2.06 ps and hold +3.02 ps over both modes and all corners and a static drop of VSS 1.93% and VDD 1.75%
against 2%; its figures are recorded in runs/signoff.csv. That database came from three ECO rounds on the routed
top, one of them with a database copied by hand.

Since top-r13 the top's flow and RTL have changed, and the current commit has not yet been built to GDS and signed
off:
- The three ECO rounds are one scripted stage (`flow/mxu/eco.tcl`): one round of repair on extracted parasitics,
  then a routing session (`flow/mxu/eco_route.tcl`) that routes every signal net again from its global route, with
  the shared procedures in `flow/mxu/eco_procs.tcl`.
- The via stacks from the rails to the tiles' halo straps are built with the grid, clear of every macro and macro
  pin track by rule (`flow/mxu/supply.tcl`).
- Every routing session sees the tile's routing abstract (no M5 obstruction on the master) and logs it.
- The clock stage gives far clock pins a copy of their buffer and moves hold delay cells to their loads.
- The result queue's read pointer is one-hot and held in 16 copies (specification, RTL freeze).

Two rebuilds of both levels from an empty `build/` (`make signoff` in a clean clone) have been started, and neither
has yet reached the top's final database. In both the tile repeated tile-r4 byte for byte (the same views) and
passed its whole sign-off run again (runs/tile-r5.rst, runs/tile-r6.rst). The top was placed at +46.0 ps, routed with
no overflow and no violation, and read -72.1 ps setup and -21.5 ps hold on its own extraction (runs/top-r15.rst,
runs/top-r16.rst). The worst class is the command pulse from `aclk` into the core counters. Its `clk` receivers are
clocked about 150 ps after the `aclk` registers, which the clock stage balances to the mean of all `clk` registers,
so the hold repair pads the pulse with delay cells that then cost setup at SS. In top-r15 the ECO's routing of the
touched nets around kept wires held at 4 markers for hours; the ECO stage now routes every net again from its global
route in a session of its own. In top-r16 its repair round reached +15.1 ps setup and +3.8 ps hold on the extracted
wires, and its routing was running when these lines were written. On the machine of top-r16 the route stage alone took 2 h 36 min at 12 threads, and the
rebuild took 4 h 13 min to the routed top, before the ECO, the views and sign-off. `make signoff` has not been seen to pass.

Open, in [signoff/pending](signoff/pending):
- The clock slew at the clock-gate CLK pins (`make check-clock-gate-slew`), which sign-off's clock check does not
  judge: on top-r13, 5 of 78 pins are over 60 ps at TT, worst 185.6 ps. The clock stage's fix is in top-r14.

Flat timing across the hierarchy (`make check-flat`) passes on top-r13 now that it takes the port reference as
sign-off does: setup +2.06 ps at SS and hold +1.76 ps at FF. The combined static drop of both levels
(`make check-ir-total`) passes on top-r13: VDD 2.63% and VSS 2.44% against 3%.

Only the SRAM's typical timing view exists, so paths through the SRAMs are estimates (see below).

The RTL was frozen at commit b305103 and changed once after, in the result queue (specification, RTL freeze).
Coverage is 100% of lines and branches in both levels; the top's one surviving mutant, in the RESULTS counter's
upper half, is refuted by the counter's unit proof (`make check-formal`).

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | tile +65.1 ps signed off; top +2.06 ps signed off (flat timing +2.06 ps) | tile-r4, top-r13 |
| hold at FF, 10 ps uncertainty | hold slack >= 0 | tile +8.4 ps signed off; top +3.02 ps signed off (flat timing +1.76 ps) | tile-r4, top-r13 |
| `aclk` 500 MHz, synchronous | setup slack >= 0 | top: worst `aclk` endpoint +100 ps with the flow's extracted parasitics | top-r4 |
| modes `func` and `shift` (100 MHz) | both timed | both pass sign-off at both levels | tile-r4, top-r13 |
| link, result and AXI port budgets | 400, 450 and 1000 ps | held by the constraints; top early sign-off passes | CI |
| reduction latency | <= 5 cycles | 4 register stages | `scripts/reduction_stages.py` |
| issue bubbles | 0 | 0 (workload run, 4,797 cycles) | bench |
| tile utilization | 58% | 64.1% after the clock tree and hold repair (57.8% placed) | tile-r4 |
| channels between partitions | <= 12 um | 9.94 and 10.06 um | top-r2, `scripts/check_floorplan.py` |
| outline | about 5:1 | 739.6 x 142.6 um (5.2:1) | top-r3 |
| SLVT share | <= 25% at each level | tile 19.7%, top 0% | tile-r4, top-r3 |
| static IR drop | 3% per rail: 1.0% tile, 2.0% top | tile 0.88%; top VDD 1.75%, VSS 1.93% in sign-off (top-r8: VSS 2.49%); both levels together VDD 2.63%, VSS 2.44% | tile-r4, top-r13 |
| layers | tile M1-M5, top M1-M7, M8-M9 power | tile routed on M2-M5; top routed on M2-M7 | tile-r3, top-r4 |
| cells | about 211,000 | tile 19,826 and top 49,960 after their clock trees: about 209,000 | tile-r3, top-r4 |
| sign-off | SIGNOFF PASS at both levels | `mxu_tile` PASS; `mxu` PASS | tile-r4, top-r13 |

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
| `make top` | the top through its clock tree, routing, the ECO on the routed database (`flow/mxu/eco.tcl`: one repair round on extracted parasitics, then `flow/mxu/eco_route.tcl`, which routes every signal net again from its global route) and GDS, on the finished tile's views; the top's stages run at 12 threads (`TOP_CORES`), the tile's at 8 (`NUM_CORES`), and each count is part of its stages' key |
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
