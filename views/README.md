# Hand-off views

The files in this folder are the abstract and timing views of both levels, as written from the final
databases. They are generated and must not be edited: `make views` writes the top's views into `build/mxu/views/`,
and `make views-commit` copies the small ones, with the tile's own views from `build/mxu_tile/`, into this folder.
The sign-off configurations hold the committed files to the built ones (`[[rebuilt]]` in `signoff/mxu.toml` and
`signoff/mxu_tile.toml`), so the views are written and committed again after every change to either level. The
committed files are those of run top-r19 and, for the tile, of tile-r7 (byte for byte tile-r4's). The figures below
are from the views of run top-r13 and tile-r4 unless they name another run.

| file | content | written by |
|---|---|---|
| `mxu.lef` | abstract of the top | `flow/mxu/views.tcl`, `scripts/views/abstract.py` |
| `mxu_slow.lib`, `mxu_typical.lib`, `mxu_fast.lib` | timing model of the top at SS, TT and FF | `flow/mxu/views.tcl` |
| `mxu_tile.lef` | abstract of the tile | `flow/mxu_tile/views.tcl` |
| `mxu_tile_slow.lib`, `mxu_tile_typical.lib`, `mxu_tile_fast.lib` | timing model of the tile | `flow/mxu_tile/views.tcl` |
| `MANIFEST` | SHA-256 and size of the top's large views and of the database they come from | `scripts/views/manifest.py` |

The large views stay in `build/mxu/views/` and are not committed.

| file | content |
|---|---|
| `mxu.v`, `mxu_supply.v` | final netlist, without and with supply pins (9.2 and 10.8 MB) |
| `mxu_slow.spef`, `mxu_typical.spef`, `mxu_fast.spef` | parasitics for each corner (95 MB each) |
| `mxu.func.sdc`, `mxu.shift.sdc` | the constraints of both modes, with the port budgets' reference registers named |
| `mxu.gds` | the final layout with the tiles merged (123 MB) |

The parasitics are extracted as in the final report, with the kit's extraction rules. Those rules hold one corner,
so the three files differ only in their date line.

## Abstract

The top's LEF has 926 signal pins on the die's edges: 440 on the north edge and 386 on the south edge on M5, and 100
on the west edge on M4. M1 to M7 and the threshold-voltage layers are obstructed over the whole die. The supply pins
are the straps of the upper mesh, 26 of each net on M8 and 92 of each net on M9, and nothing else lies on those two
layers. The M9 straps are given as drawn, so they reach 0.009 um beyond the north and south edges.

## Timing models

Each model is written by `write_timing_model` in a session of its own at one corner, with the tile's view of that
corner. With several corners loaded, the fast view would get the slow delays. The session reads the functional
constraints without their port drivers, since the tool would otherwise count the clock port's driving cell into
every arc, and leaves `scan_en` free so that one model serves both modes. The clocks are propagated, so each arc
counts the top's clock tree. The clock tree path arcs of `clk` give 236 to 593 ps from the pin at SS.

The arcs are nominal, because `write_timing_model` drops the timing derates. The chip's timer must apply its own
derates to the clock-to-output arcs, and the inputs' setup and hold constraints carry no on-chip variation of the
top's internal paths. Against sign-off, which derates every delay by 5%, the constraints at the inputs are about 30
ps optimistic at SS (for example `act_data[5]`). The following limits of the tool stand as well:

- An output has one clock-to-output delay, the late one, which the chip's timer also uses for hold. At the outputs
  the model reads hold 16 to 152 ps more optimistic than sign-off at SS and 5 to 85 ps at FF, the most at `wgt_ready`
  and `act_ready`, whose shortest paths are much shorter than their longest.
- The wire from an output's driver to its pin is given as the pin's capacitance, which the chip's timer adds to the
  load, and its resistance is left out. The longest such wire (`res_data[364]`, 47.8 ps at SS) makes that output's
  delay 9.7 ps optimistic at SS and 13.6 ps at FF.
- The setup and hold constraints assume an ideal edge at the pins. Sign-off's BUFx2 port drivers give `clk` a 118 ps
  slew at SS, which slows the first clock buffer by about 14 ps.
- A timing update in the session before `write_timing_model` makes it write the clock-to-output arcs with the late
  derate (711 ps against 676 ps for `res_data[5]` at SS), so `flow/mxu/views.tcl` times nothing before it.

The models have no arcs at `test_mode` (held by case analysis), at the unused address bits `s_axi_awaddr[1:0]` and
`s_axi_araddr[1:0]`, and at `scan_in[15:0]`, whose functional paths into the tiles are false. `scan_out` keeps its
clock-to-output arcs. `rst_n` and `s_axi_aresetn` have only a setup arc, which is their recovery check. The supply pins appear as plain input
pins, as in the tile's models.

## Constraints

The source constraints (`sdc/mxu.func.sdc`, `sdc/mxu.shift.sdc`) set every port delay against the register nearest
the mean clock arrival of its clock, which a helper of the sign-off tool looks up on the layout. The parent has no
such helper, so `make views` writes each mode's constraints resolved. A session for each mode reads the source file
on the final database at SS and FF together, with the tiles by their views of each corner, the parasitics of the slow
and the fast view and the clocks propagated, and `write_sdc` writes what it read. The hand-off file names the
register's clock pin as the `-reference_pin` of every port delay. It keeps the clocks, their uncertainty and
propagation, the case analysis, the derates, the port drivers and loads and the exceptions, and each case analysis
and exception carries the comment that gives its reason in the source file. Times are in ps and capacitances in fF.

With both corners loaded, the helper takes the register that lies nearest the mean at both. The registers are those
of one layout and change with every layout, so the files of run top-r19 name the following:

| mode | `clk` | `aclk` |
|---|---|---|
| func | `g_slot[7].u_fill_slice/write_word[97]$_DFF_P_/CLK` | `u_control_reset_sync/first_stage$_DFF_PN0_/CLK` |
| shift | `g_slot[7].u_fill_slice/write_word[97]$_DFF_P_/CLK` | `u_control_reset_sync/first_stage$_DFF_PN0_/CLK` |

The same session then reads the hand-off file as a second mode, with the helper's commands removed, and compares the
two modes at SS and FF. It compares the worst setup and hold slack, and the worst setup and hold slack at every input
port and at every endpoint, the outputs included. `make views` fails if any of them differs by more than 0.01 ps or
is timed in one mode only. The table of the ports and of any difference is `build/mxu/views_work/mxu.MODE.tsv`. In
each run every slack was equal in both modes (the flow's extraction, so not sign-off's figures):

| run | mode | port slacks | endpoint slacks | setup at SS | hold at FF |
|---|---|---|---|---|---|
| top-r13 | func | 3,500 | 110,460 | +2.063 ps | +3.018 ps |
| top-r13 | shift | 544 | 20,384 | +1385.247 ps | +0.904 ps |
| top-r17 | func | 3,500 | 111,964 | +18.495 ps | +0.607 ps |
| top-r17 | shift | 3,668 | 161,452 | +1532.109 ps | +0.607 ps |
| top-r18 | func | 3,500 | 111,964 | +18.968 ps | +4.463 ps |
| top-r18 | shift | 3,668 | 161,452 | +1536.759 ps | +4.463 ps |
| top-r19 | func | 3,500 | 111,964 | +18.513 ps | +3.023 ps |
| top-r19 | shift | 3,668 | 161,452 | +1533.730 ps | +3.023 ps |

From top-r17 on, the shift file times `scan_en` and the registers behind the clock gates, which top-r13's held at 1.

`make check-views-sdc-selftest` writes two faulty functional files, one without its reference pins and one without
the SRAM's derates. Each must fail the comparison on its slacks, and on top-r13 they failed on 5,396 and 4,608 of
113,964 slacks.

The hand-off files differ from sign-off in two ways. Sign-off times one corner in a session and takes the nearest
register at each corner (`clk`: `u_result/g_entry[7].word[176]` at SS, `u_reduce/column_carry[73]` at FF in
top-r13). Against its output slacks, those of the functional file differ by a constant for each clock, corner and
check, at most 0.63 ps at SS and 2.03 ps at FF for `clk` and 0.12 ps for `aclk`. The input slacks were not compared
with sign-off, which records them by endpoint only. In shift, the flow's timer gives no clock to a register behind a
clock gate whose test enable is held high, although sign-off times those registers. The shift file's `clk` register
is therefore the one nearest the mean of the 2,118 ungated registers, 14.5 ps before sign-off's mean at SS and 6.7
ps before it at FF, and the shift comparison covers only the paths that this timer times. Its worst hold, +0.904 ps
at `rst_n` at FF, is 2.1 ps below sign-off's worst.

## Port check

`make check-views` compares the top's models at SS and FF with the port slacks of the sign-off run of the same
database (`build/signoff/mxu`). Each arc is turned into the slack that it gives under sign-off's conditions at the
pin, which `scripts/views/port_conditions.tcl` measures on the signed-off database, and the result must lie within
5 ps of the slack that sign-off recorded. The tolerance and what the check puts back before comparing are given in
`scripts/views/port_check.py`. On top-r13 the input arcs lie within 3.6 ps and the outputs with short driver wires
within 2.4 ps. `make check-views-selftest` writes a model that keeps the SDC's port drivers and one with an ideal
clock, and each must fail the check on its arcs. They are off by up to 73 ps and by 276 to 622 ps.

The check runs after `make views` and the top's sign-off run. Its conditions take four sessions side by side, three
to five minutes in all, which later runs reuse while the views and the sign-off run are unchanged.
