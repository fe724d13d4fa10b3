# Dungloe-MXU

Dungloe-MXU is a bit-serial matrix engine for the inference accelerator, hardened on ASAP7 at 1.0 GHz. Each step
multiplies 128 unsigned 8-bit activations by a 128 x 16 matrix of signed 8-bit weights and returns 16 exact signed
24-bit sums, taking only as many cycles as the step's largest activation has bits. The block is eight copies of one
hardened tile (`mxu_tile`, 16 lanes by 16 columns, weights in flops) under a top (`mxu`) with nine 256 x 128 SRAMs,
the fill and issue logic, the reduction tree and AXI4-Lite control registers.

![The top placed: eight tiles (blue) along the south edge, each slot's activation bank (tan) with its fill slice (green) above, the center column (orange) with the weight bank at its north edge](runs/img/top-placed.png)

The top as placed in run top-r2 (739.6 x 142.6 um).

The function, pipeline, clocks, resets, floorplan and budgets are in [the specification](doc/specification.rst),
the ports and registers in [the interface specification](doc/interface.rst), and the review of the plan in
[the design review](doc/design_review.rst). Runs and their records are in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. `mxu_tile` passes its whole sign-off run (SIGNOFF PASS, run tile-r2). The top
`mxu` is synthesized and placed with the tile master placed eight times (run top-r2); its clock tree, routing, GDS and
whole sign-off run are open, and so are the flat timing across the hierarchy and the top's IR drop. A trial
global route of the placed top overflows on M6 over the inner tiles, and the top's estimated static drop (about
23 mV) is over its 14 mV share (run top-r2). Each open item
stands in [signoff/pending](signoff/pending). The RTL is not frozen yet.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | tile +33.9 ps signed off; top -4.0 ps at placement | tile-r2, top-r2 |
| hold at FF, 10 ps uncertainty | hold slack >= 0 | tile +2.4 ps signed off; top not yet routed | tile-r2 |
| `aclk` 500 MHz, synchronous | setup slack >= 0 | top +68.6 ps at placement | top-r1 |
| modes `func` and `shift` (100 MHz) | both timed | tile: both pass sign-off | tile-r2 |
| link, result and AXI port budgets | 400, 450 and 1000 ps | held by the constraints; top early sign-off passes | CI |
| reduction latency | <= 5 cycles | 4 register stages | `scripts/reduction_stages.py` |
| issue bubbles | 0 | 0 (workload run, 4,797 cycles) | bench |
| tile utilization | 58% | 57.7% placed | tile-r1 |
| channels between partitions | <= 12 um | 9.94 and 10.06 um | top-r2, `scripts/check_floorplan.py` |
| outline | about 5:1 | 739.6 x 142.6 um (5.2:1) | top-r2 |
| SLVT share | <= 25% at each level | tile 19.7%, top 0% | tile-r2, top-r1 |
| static IR drop | 3% per rail: 1.0% tile, 2.0% top | tile 0.77%; top not yet run | tile-r2 |
| layers | tile M1-M5, top M1-M7, M8-M9 power | tile routed on M2-M5 | tile-r2 |
| cells | about 211,000 | tile 19,943 as placed and routed, top 43,749 placed: about 203,000 | tile-r2, top-r1 |
| sign-off | SIGNOFF PASS at both levels | `mxu_tile` PASS; `mxu` open | tile-r2 |

Timing at placement uses placement parasitics and ideal clocks. Every figure of the top rests on the SRAM's
typical-only timing view with a 10% derate, so those are estimates.

## Tools

The project needs the machine's EDA tools and nothing from a package registry:

| tool | use |
|---|---|
| `signoff` (installed command) | the project's sign-off: function, logic, timing, layout and decks checks; only SIGNOFF PASS is signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform) | floorplan, placement, clock tree, routing, views |
| Verilator 5 | the testbench, through `signoff` |
| Icarus Verilog 13 | the four-state reset simulation |
| KLayout, Python 3 | GDS, layout pictures, the project's own checks |

## Use

| command | what it does |
|---|---|
| `scripts/ci.sh` | the test command, which `.ci/run` calls: the landing checks: function sign-off of both levels with mutants, the tile through placement, early sign-off of both levels, the floorplan and scan check and its bad-input test, the SLVT share and the reduction depth |
| `make mxu_tile-place` | tile synthesis, floorplan and placement (databases under `build/mxu_tile/`) |
| `make tile` | the tile through GDS and its timing views |
| `make mxu-place` | top synthesis, floorplan and placement with the tile as a macro |
| `make check-scan-tile`, `check-scan-top`, `check-xreset`, `check-selftest` | scan shift through every chain, the four-state reset simulation, and those checks on bad inputs |
| `signoff run signoff/mxu_tile.toml` | the tile's whole sign-off run (about 9 minutes on 6 cores) |

`build/` holds every result and is never committed; each stage is redone when the content of its inputs changes.
