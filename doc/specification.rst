==========================
Dungloe-MXU specification
==========================

Dungloe-MXU is a bit-serial matrix engine of the inference accelerator, hardened on ASAP7 at 1.0 GHz. Each step
multiplies a vector of 128 unsigned 8-bit activations by a 128 x 16 matrix of signed 8-bit weights and returns 16
exact signed 24-bit sums. Activations enter one bit-plane per cycle, most significant plane first, and a step takes
only as many planes as its largest activation needs. The engine is eight copies of one hardened tile (``mxu_tile``)
under a top level (``mxu``) that holds nine SRAMs, the fill and issue logic, the reduction tree and the control
registers. The ports and registers are specified in the Dungloe-MXU interface specification, which a user of the
block needs together with this document.

Function
========

Steps and passes
----------------

A *pass* is one weight load followed by 256 steps that use those weights. Pass ``p`` (counted from zero after a
core reset) takes its weights from the ``p``-th group of 128 beats on the weight link and its steps from steps
``256p`` to ``256p + 255`` of the activation link. A step's activations are ``a[i]``, ``i = 0..127``; activation
``i`` belongs to tile ``t = i / 16``, lane ``l = i % 16``. The weight of activation ``i`` for output column ``c`` is
``W[c][i]``, a signed 8-bit value. The result of a step is, for each column ``c = 0..15``::

    y[c] = sum over i of a[i] * W[c][i]

which lies within ``128 * 255 * [-128, 127]`` and is returned exactly as a signed 24-bit value. No rounding or
saturation is applied anywhere.

Width
-----

The width of a step is ``w = 1 + b``, where ``b`` is the index of the highest bit that is set in any of its 128
activations. A step whose activations are all zero has ``w = 1``. A step occupies the tiles for exactly ``w``
cycles, and the next step is issued in the cycle after the last one.

Bit-serial tile
---------------

Each tile holds the weights of its 16 lanes for all columns in flip-flops. For a step of width ``w`` the tile
processes planes ``j = w-1`` down to ``0``. For plane ``j`` it forms the column sum::

    s[c] = sum over l of ( bit j of a[l] ) * W[c][l]

which lies in ``[-2048, 2032]``, and updates the accumulator, ``acc = s`` on the first plane of a step and
``acc = 2 * acc + s`` on every later plane. After plane 0 the accumulator holds the tile's exact partial sum (20
bits, signed, at most ``2048 * 255`` in magnitude), which is loaded into the tile's partial-sum register.

The column sum is kept in carry-save form. The tree adds the unsigned operands ``u = W + 128`` (the weight with its
sign bit inverted) of the lanes whose plane bit is set, and the offset is removed in the accumulate stage::

    s[c] = sum_of_selected(u[c][l]) - 128 * popcount(plane)

All operands of the tree are non-negative and their sum is below 4096, so two 12-bit vectors hold it exactly.

Reduction
---------

The top adds the eight tiles' partial sums column by column. Every operand is sign-extended to 24 bits, which hold
any sum of eight 20-bit values exactly.

Size parameter
--------------

``COLUMNS`` (``mxu_pkg``) sets the number of output columns per tile, from 12 to 16. It is 16. The port widths do
not follow it. At fewer than 16 columns, result columns ``COLUMNS`` to 15 read zero, a pass loads ``8 x COLUMNS``
weight words, and word ``COLUMNS * t + c`` of a pass holds column ``c`` of tile ``t``.

Pipeline
========

Stage table
-----------

Stage names are used throughout the RTL and this document. Cycle ``t`` is the cycle in which the issue loop starts
a step (stage I0).

======= ========= =============================================================================================
stage   cycle     action
======= ========= =============================================================================================
I0      t         the issue loop starts step ``s``; bank address, chip enable, start and width are registered
I1      t+1       the address and chip enable reach all eight activation banks, which sample them at the end of I1
I2      t+2       bank data, step start and width are at the tile pins and are loaded into the tile's pin registers
Q       t+3       the tile selects plane ``w-1`` and registers it, one copy for each group of four columns
P       t+4       AND with the weights, carry-save column tree, sum/carry/popcount registers
A       t+5       3:2 merge, offset removal and shift-accumulate; later planes follow one cycle apart
A last  t+w+4     the last plane; the partial-sum register is loaded at the end of this cycle
R1      t+w+5     the partial sums cross to the capture registers in the center column
R2      t+w+6     carry-save reduction of the eight tiles, per column
R3      t+w+7     carry-propagate add, 24 bits
R4      t+w+8     the result is written into the result queue; it is on the result port from ``t+w+9``
======= ========= =============================================================================================

The reduction latency, counted in register stages from a tile's partial-sum register to the result port register,
is four (capture, R2, R3, R4). The bound is five. With an empty result queue, ``res_valid`` rises ``w + 9`` cycles
after the step's issue cycle.

Start and width leave the center at the end of I0 and reach every tile through the same two register stages (I1
and I2), so all eight tiles run each step in the same cycles.

Weight path
-----------

Weight words are issued by the issue loop in place of steps. A word issued in cycle ``t`` follows the plane path
of a step issued in cycle ``t``, one stage shorter at the tile:

======= ========= =============================================================================================
stage   cycle     action
======= ========= =============================================================================================
I0      t         the issue loop issues word ``k`` of the load; weight bank address registered
I1      t+1       the weight bank samples the address
I2      t+2       bank data is loaded into the weight word register in the center, with the target tile and column
W3      t+3       word, column and per-tile write enable are at the tile pins and are loaded into the pin registers
W4      t+4       the column's weight flip-flops are written at the end of this cycle
======= ========= =============================================================================================

A step issued in cycle ``t`` is in stage P in cycle ``t+4`` and reads the weight flops then, so it sees words issued
up to cycle ``t-1`` and not the word issued in cycle ``t``. Word 0 of a load is issued in the cycle after the last
plane of the previous pass, and the first step of the pass is issued in the cycle after word ``8 x COLUMNS - 1``
without waiting for that word to be written. The last step of a pass therefore sees the old weights in every
column and the first step of the next pass sees every new one. A stage added to either path must be matched on the
other, and the weight path may never be made longer than the plane path.

Issue loop
----------

The issue loop holds the pass state (waiting for a load, loading word ``k``, or running with ``n`` steps issued),
a 3-bit plane counter and the ring read pointer. In each cycle it does exactly one of the following:

1. Continue a load. While loading, word ``k`` is issued and ``k`` advances. The load ends with word
   ``8 x COLUMNS - 1``; the pass then runs with ``n = 0`` from the next cycle.
2. Wait for planes. While the plane counter is not zero, it counts down and nothing is issued.
3. Start a load. With the plane counter at zero, the previous pass complete (``n = 256``, or no pass since the core
   reset), the half that holds the next pass's weights full, and ``ENABLE`` sampled high, word 0 is issued.
4. Issue a step. With the plane counter at zero, the pass running with ``n < 256``, a step stored in the ring, a
   result slot free, and ``ENABLE`` sampled high, the step at the read pointer is issued; the plane counter is
   loaded with ``w - 1`` and ``n`` advances.

The width of the step at the read pointer is read from the width table in the same cycle. A step with ``w = 1``
leaves the counter at zero, so steps of width 1 issue in consecutive cycles. The issue cycle of step ``s + 1`` is
therefore never earlier than ``t_s + w_s``, and is exactly that when the step is stored, a slot is free, the pass
is not complete and the engine is enabled.

``ENABLE`` is sampled by a core register once per ``clk`` cycle. When it is low, no step is issued and no load is
started, so the engine stops at the next step boundary. A load that has started always completes.

Activation fill
===============

Fill slices
-----------

Each tile has a fill slice placed under its activation pins. A slice holds an input register (32 bits), an
assembly register of four 32-bit slots, a write register of 128 bits, and the OR of the step's activations (8 bits)
for each of the last two. The slices share one control in the center column, so all eight move together.

A beat is accepted in a cycle in which ``act_valid`` and ``act_ready`` are both high. Beat ``b`` (0 to 3) of a step
carries lanes ``4b`` to ``4b+3`` of every tile. For a step whose last beat is accepted in cycle ``c``:

========================= =======================================================================================
cycle                     action
========================= =======================================================================================
``c``                     beat 3 is loaded into the input registers
``c+1``                   beat 3 is loaded into slot 3; the assembly is complete
``x >= c+2``              transfer to the write register, in the first cycle in which the write register is empty
                          or is being written to the banks
``x+1``                   the center ORs the eight slices, encodes the width and registers it
``y >= x+2``              bank write of all eight words and width table write, in the first cycle with no bank read
                          and fewer than 256 steps stored
``y+1``                   the step is stored and can issue
========================= =======================================================================================

A beat in the input register moves to its slot in each cycle in which the assembly is not complete or is
transferred, so beat 0 of the next step can enter slot 0 in cycle ``x``.

A bank read happens only in stage I1 of a step, so a step stream with a mean width of about ``4 - COLUMNS / 32`` or
more (3.5 at 16 columns) keeps the ring filled from the link alone. Sparser passes rely on steps stored ahead of the
issue loop.

Flow control
------------

``act_ready`` is registered. It is low in a cycle exactly when, at the start of that cycle, the write register holds
a step not yet written to the banks and four or more beats are held in the input and assembly registers. Between
those two registers a slice holds at most five beats (a complete assembly and the first beat of the next step), so
no beat is ever lost or overwritten.

Ring
----

The activation banks form a ring of 256 steps. Word ``r`` of bank ``t`` holds lanes 0 to 15 of tile ``t`` for ring
entry ``r``. The write pointer advances at each bank write and the read pointer at each issue. A step is stored
from the cycle after its bank write through its issue cycle. A ring entry is read in stage I1 of its step and may be
written again from the cycle after that.

Width table
-----------

The width table has 256 entries of 3 bits (``w - 1``), written in the same cycle as the step's bank write at its
ring address, and read by the issue loop at the read pointer.

Weight link
===========

The weight bank has two halves of 128 words. Word ``k`` of half ``h`` is at address ``128h + k``. The link fills
one half at a time, starting with half 0 after a core reset, and the issue loop loads pass ``p`` from half
``p mod 2``.

A beat accepted in cycle ``c`` is loaded into the weight input register at the end of ``c`` and is written into the
bank in the first cycle ``y >= c+1`` in which the bank is not read for a load and the half being filled is not
full. The word count advances at each write. When word ``8 x COLUMNS - 1`` of a half is written in cycle ``y``, the
half is full from ``y+1``, and the link moves to the other half. A half becomes free in the cycle after the bank read
of the last word of its load.

``wgt_ready`` is registered. It is high in a cycle exactly when, at the start of that cycle, the input register is
empty, or its beat will be written in that cycle (no load read in that cycle and the half being filled not full).
During a load the bank is read in every cycle, so at most one beat is accepted and held until the load ends.

Results
=======

Result queue
------------

The result queue holds 12 entries, and its head is the result port register. A result enters the queue at the end
of R4, into the head if the queue is empty or if the head leaves in that cycle with no other entry waiting, else
behind the entries already held. Results leave in step order, one per cycle in which ``res_valid`` and
``res_ready`` are both high. ``res_ready`` acts on the head in the cycle it arrives.

The 11 entries behind the head form a ring of registers, each written under its own clock gate. The head's next
value is chosen by a one-hot read pointer over the ring, with a twelfth bit that selects the new result while no
entry waits. The pointer is held in 16 equal copies, one for each 24-bit sum. Each copy drives only its own sum's
24 bits of the head's input multiplexer and decodes its own enable from ``res_ready``, so that no shared net reaches
the flops of all copies. Synthesis must keep the copies apart.

Result slots
------------

A step reserves a result slot when it issues (I0) and frees it when its result leaves the port. The free-slot
count is updated one cycle after the result leaves, through a register that keeps the result port's timing away
from the issue loop, so a slot freed by a result that leaves in cycle ``x`` can be used by a step issued in cycle
``x + 2``. With ``res_ready`` held high and ``w = 1``, a step issued in cycle ``t`` leaves in cycle ``t + 10`` and its
slot is used again in cycle ``t + 12``, so twelve slots are in use at once. The queue therefore has 12 entries, the
smallest number that issues steps of width 1 without a bubble, and it can never overflow, because a result is only
produced for a step that holds a slot.

Result timing
-------------

With ``res_ready`` high, consecutive results of a pass leave the port ``w`` cycles apart, where ``w`` is the later
step's width, and the first result of a pass leaves ``8 x COLUMNS + w`` cycles after the previous pass's last
result, whenever the next step is already stored and the next half is already full.

From an idle engine, with the weights loaded and the link otherwise quiet, the last beat of a step accepted in
cycle ``c`` leads to ``res_valid`` in cycle ``c + w + 14``: four cycles to the bank write (``c+4``), the step
stored from ``c+5`` and issued then, and ``w + 9`` cycles from issue to the port.

Issue bubbles
-------------

An *issue bubble* is a cycle in which the issue loop is idle (its plane counter is zero and it issues nothing)
while the next step of the running pass is stored, its pass's load has ended, a result slot is free and the engine
is enabled. The design has none. A pass runs until its 256th step issues. A *link-starved cycle* is an idle cycle of
a running, enabled pass with a slot free in which no step is stored. The ``STARVED`` register counts those.

Clocks, resets and modes
========================

Clocks
------

``clk`` (1.0 ns) clocks everything but the control registers. ``s_axi_aclk`` (SDC clock ``aclk``, 2.0 ns) is
``clk`` divided by two outside the block, rising with every second rising edge of ``clk`` at the pins. The two are
timed together, and every path between them is an ordinary single-cycle path of 1.0 ns. No signal crosses between
unrelated clocks, so the design has no data synchronizer. In test the chip's clock generator bypasses its divider
and both pins carry the 100 MHz shift clock.

Transfers between the clocks:

* ``CTRL.ENABLE`` is sampled by a ``clk`` register in every cycle. The start and width of a step are registered
  at the end of I0 in the center, at the end of I1 in a copy next to each tile, and at the end of I2 in the tile.
* A ``COMMAND`` write sets a pulse register in the ``aclk`` domain for one ``aclk`` cycle, which ``clk`` sees on two
  edges. The core acts on its rising edge only, so each write acts once. Writes are at least three ``aclk`` cycles
  apart (write, response, idle), so two writes in a row give two pulses and act twice.
* Counters and status levels are read directly from core registers when a read is captured.

Clock gates
-----------

Every group of registers with a common enable is clocked through ``mxu_clock_gate`` (an ``ICGx1`` cell): each
tile column's weight flops, each tile's activation register, sum/carry register, accumulators and partial-sum
register, each fill slice's input register, assembly slots, activation OR and write register, the weight input
register and the weight word register, the capture registers of each tile, and each result queue entry.
The gate's test enable is ``scan_en``. Every gate is therefore open while the chains shift, and in a capture cycle
(``test_mode = 1``, ``scan_en = 0``) each gate follows its functional enable, so that a fault on an enable or on the
decode that drives it changes the captured state and is seen at the scan outputs. None of these groups holds a
register that a reset clears.

Resets
------

``rst_n`` (core) and ``s_axi_aresetn`` (control) are active low and each drives only its own reset synchronizer
(``mxu_reset_sync``): two flops with an asynchronous clear that assert at once and release on the second rising edge
of their clock. They are the only flops with an asynchronous clear and the only flops outside the scan chains. In
``test_mode`` the synchronizer output follows its pin.

The synchronizer output gates every handshake output of its domain directly after its register (``act_ready``,
``wgt_ready`` and ``res_valid`` for the core; ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_arready`` and ``s_axi_rvalid`` for the control registers), so no port offers or accepts a transfer while its
reset pin is low. The rest of the logic is reset synchronously. The core's tree is one register stage in the top
and one more inside each tile, so the deepest core register is cleared at the third rising edge of ``clk`` after
``rst_n`` falls. The control registers are reset by the synchronizer output through one register stage, and are
cleared at the second rising edge of ``aclk``.

The gate only closes the ports at once. Each ready and valid register behind it is itself cleared by the reset
tree and is set again no earlier than one edge after the last tree stage that serves its logic has released: the
readies rise at the fourth rising edge of their own clock after the pin rises (two synchronizer stages, the reset
register, the ready register), when the fill control, the weight link and the AXI slave are already out of reset,
and ``res_valid``, ``s_axi_bvalid`` and ``s_axi_rvalid`` stay low until a result or a response exists. A tile leaves
reset one ``clk`` edge after the top's reset register, at the fourth edge. The earliest weight word or step start
that can reach a tile after a core reset follows an accepted beat by several stages, so it arrives long after that
edge. In ``test_mode`` the synchronizers are bypassed, and the readies rise at the second edge instead.

Datapath flops (weights, activation words, accumulators, partial sums, bank words, capture and reduction registers,
queue entries) have no reset.

Minimum reset lengths
---------------------

The synchronizer keeps its output low for two rising edges after its pin rises, and the deepest synchronous reset
needs three edges of ``clk`` (core) or two of ``aclk`` (control) with the synchronizer output low. A pin held low
across one rising edge therefore clears everything. The specified minimum lengths keep one more edge so that a
release close to an edge cannot shorten the reset:

=================== ======================= ===============================================================
reset               minimum low time        with the clock running
=================== ======================= ===============================================================
``rst_n``           2 cycles of ``clk``     2 ns
``s_axi_aresetn``   2 cycles of ``aclk``    4 ns
=================== ======================= ===============================================================

What each reset does
--------------------

A core reset alone clears the issue loop and pass state, the ring pointers (so stored steps are dropped), the fill
control (a partly received step is dropped), the weight link's input register, word count, target half and
half-full flags, the result queue and slots, and the counters ``PASSES``, ``RESULTS`` and ``STARVED``. Bank contents
survive but are no longer readable. A result on the port is withdrawn. The control registers keep their values, so
with ``ENABLE`` still set the engine starts the first load as soon as a half is full again. After the reset ends,
the link inputs must start a new step with beat 0 and a new weight pass with word 0.

A control reset alone returns ``CTRL``, ``SCRATCH`` and the command pulse to their defaults and drops any AXI
transaction in progress. The core keeps running until it samples ``ENABLE`` low, as described below, and then stops at
the next step boundary. Steps, weights and results already in the core are kept.

Both resets together clear both sets of state.

Transfers between the clocks when a reset arrives:

* A command whose pulse register is set before the control reset asserts acts; one written later is lost. A command
  whose pulse is high while the core is in reset is lost, because the core's edge detector follows the pulse during
  reset.
* A control reset reaches the core through the control reset register, at the first rising edge of ``aclk``
  after ``s_axi_aresetn`` falls, and the core reads ``ENABLE`` as zero from the next rising edge of ``clk``. A
  step can therefore still issue up to two ``clk`` cycles after the cycle in which the pin falls. The
  synchronizer output itself never feeds a ``clk`` register, because its asynchronous assertion could leave such a
  register metastable.
* A read of a core counter returns zero when it is captured from the second ``clk`` edge after ``rst_n`` falls to
  the third ``clk`` edge after it rises. One captured at the first edge returns the count from before the reset. A
  read of ``STATUS`` captured at the first or second edge returns levels that the reset has not yet cleared, and
  one captured from the third edge after ``rst_n`` falls to the third edge after it rises returns ``IDLE`` and
  ``RING_EMPTY`` alone (``0x03``).
* A command whose pulse is set at the same ``aclk`` edge at which the control reset register captures the reset is
  dropped.

Modes
-----

``func`` is the functional mode (``test_mode = 0``, ``scan_en = 0``). ``shift`` is scan test at 10 ns on both
clocks (``test_mode = 1``), with ``scan_en`` high while the chains shift and low in each capture cycle. A capture cycle between shifts has ``test_mode = 1`` and
``scan_en = 0``, and the logic then behaves as in ``func`` apart from the bypassed reset synchronizers. Full scan replaces every flop but the reset synchronizers with an
``SDFH`` flop. Chains stay inside one clock domain and one level. Each tile has two chains (``scan_in[1:0]`` to
``scan_out[1:0]``), joined in the top to ``scan_in[2t+1:2t]`` and ``scan_out[2t+1:2t]`` for tile ``t``. The top's
``clk`` registers form chains 16 to 22 and its ``aclk`` registers chain 23.

Implementation
==============

Units
-----

=================== ========= ================================================================================
unit                level     contents
=================== ========= ================================================================================
``mxu_tile``        tile      weight flops, activation and plane registers, column trees, accumulators, partial sums
``mxu_fill``        top       the fill slices' control and the bank write arbitration
``mxu_fill_slice``  top       one slice: input, assembly and write registers, activation OR
``mxu_width``       top       OR of the slices, priority encoder, width table
``mxu_seq``         top       issue loop, pass state, ring pointers, result slots, counters
``mxu_wload``       top       weight link, weight bank arbitration, weight word register and broadcast
``mxu_reduce``      top       capture registers, carry-save reduction, final adders
``mxu_result``      top       result queue and the result port register
``mxu_regs``        top       AXI4-Lite slave and control registers (``aclk``)
``mxu_sram``        both      wrapper of ``fakeram_256x128``
``mxu_clock_gate``  both      wrapper of the ``ICGx1`` cell
``mxu_reset_sync``  top       reset synchronizer
=================== ========= ================================================================================

Memories
--------

All nine SRAMs are ``fakeram_256x128`` (16.72 x 84 um, pins on one long edge on M4). The macro is single-port, its
read data appears about 0.22 ns after the clock edge that follows the read, and its output is undefined after a
cycle without a read, so every read result is registered in the cycle it appears. The kit's Liberty is typical
only, so its timing carries a 10% derate and every figure that rests on it is an estimate. The kit's simulation
model ORs each write into the stored word, which would corrupt every ring entry and weight half that is reused. The
project simulates the macro with its own model, in which a write replaces the word and the output is unknown after a
cycle without a read.

Floorplan
---------

The block is a strip about five times as long as it is tall. The tiles stand in one row along the south edge, four
west of the center column and four east of it. The tile master has its partial-sum, step control, clock, reset and scan
pins on its west edge, its weight pins on its north edge and its activation-word pins on the lower part of its east
edge. The east four tiles are
placed R0 and the west four MY, so that every tile's partial sums face the center.

Each slot, from the center outward, is a tile, a channel, a column for the tile's activation bank, and a channel.
The bank stands at the south end of its column with its pin edge toward the tile (R0 in the east, MY in the west).
The column above it holds the slot's fill slice and the bank's input buffers, and the activation pins of that tile
lie on the north edge above the column. A north band over the whole row carries the weight broadcast, which drops
onto each tile's north edge, the step control to the channels, and the control registers at its west end. Over
the tiles the top routes only on M6 and M7, and M6 there is left to the partial sums. The center column holds the weight bank at its
north edge with the issue loop and width table beside it, the capture and reduction registers in the middle, and
the result queue at the south edge under the result pins.

Tiles route signals on M1 to M5 with power pins on M5. The top routes signals on M1 to M7 and has only M6 and M7
over the tiles. The 960 partial-sum wires over each innermost tile use M6. Buffers stand in the channels and bank
columns, never over a tile.

Sizes and margins, from the trial synthesis and placement (runs tile-r1 and top-r1). Partition edges lie on a
0.432 um grid (the site width and the M1, M3 and M5 pitches) and heights on 2.16 um (eight rows):

====================== ===================== ====================================================================
item                   size                  derivation
====================== ===================== ====================================================================
tile                   42.336 x 125.280 um   core 40.608 x 123.120 um, sized so that the synthesized cells with
                                             scan flops and 3% for repair buffers fill 58% of it
channel                9.936 um              buffers and the routes that descend from the north band; limit 12 um
bank column            16.848 um             the 16.72 um macro on the grid
slot                   79.056 um             42.336 + 2 x 9.936 + 16.848
north band             17.280 um             weight broadcast, step control and control registers over the row
strip                  739.584 x 142.560 um  8 slots and the center column; 142.56 um = tile height plus the band
center column          107.136 um            sized for its 6,132 um2 of cells at 45%: weight bank, issue loop,
                                             2,560 capture flops, reduction and a 12-entry queue
====================== ===================== ====================================================================

Cell count and columns. At 16 columns the tile places at about 17,500 cells and the top at about 43,700, so the
engine holds about 184,000 cells before the clock trees and hold buffers. The requirement asks for about 211,000
and accepts 12 to 16 columns; 16 is the nearest, and ``COLUMNS`` stays at 16.

Power
-----

The grid is M1 and M2 rails, M5 straps, and an M8 and M9 mesh with via stacks down to the tiles' M5 pins and the
SRAM pins. The M5 straps that fall in a tile's halo stand over no row, so every rail that ends within 1.1 um of one
is extended to it and joined by a via stack, except where the stack would come within 0.1 um of a macro or within
0.05 um of the M4 track in front of a macro pin. The static IR-drop limit of 3% per rail is shared: 1.0% inside the tile and 2.0% at the top, with 6 mW
per SRAM. The M8 straps are 0.48 um wide and the M9 straps 3.0 um wide every 8 um. The top is fed from an assumed
bump map: 16 um pads at a 40 um pitch in four rows, VDD and VSS alternating along each row and between rows, each
pad fed at three points on every M9 strap of its net under it. The map is written from the floorplan and given as
the power sources of the top's sign-off configuration. Two rows instead of four roughly doubled the estimated
worst cell drop.

Clock trees
-----------

Each tile has its own clock tree, built with the tile. Its timing views give the top the tile's internal insertion
delay on its clock pin (240 to 267 ps at SS and 154 to 161 ps at FF in run tile-r3), and the top's tree reaches the
tile pins early by that much, so that the tiles' registers are clocked with the top's own. The views are written
from the finished tile with its clock propagated, so that every port arc counts the tile's tree as well: a partial
sum leaves 196 ps after the tile's clock pin at FF, of which about 150 ps is the tree. Views with an ideal clock
leave the tree out and would have the top time each tile port about one insertion delay wrong. The top's registers are
therefore clocked about 570 ps after the ``clk`` pin at SS (mean 567 ps, at most 642 ps, in run top-r13). The SRAMs' clock pins are taken off the clock net while
the tree is built and are joined after it to the nearest leaf of the free-running tree, so that each SRAM is clocked
like the registers that drive and take its pins. The ``aclk`` tree has no tile, so delay cells at its root bring
its registers to the mean latency of the ``clk`` registers, because the two clocks are related and every crossing
between them is timed as an ordinary path. Hold is repaired after the tree at the slow and the fast corner
together, with the platform's delay cells allowed.

Timing budgets
--------------

==================== ===========================================================================================
item                 budget
==================== ===========================================================================================
tile ports           every tile input and output registered next to its pin; 60% of the cycle on each tile
                     port belongs to the top (600 ps of input and output delay in the tile's constraints)
stage P              at most about 860 ps at SS with derate, which is why the plane has its own register and the
                     column sum stays in carry-save form
partial sums         one cycle from a tile's partial-sum register to the capture register, over up to four slots
reduction            four register stages to the result port register (limit five)
link inputs          400 ps of input delay on ``act_`` and ``wgt_``, 450 ps on ``res_``, 1.0 ns on ``s_axi_``
SLVT                 at most 25% of cells at each level
==================== ===========================================================================================

RTL freeze
----------

The RTL was frozen at commit b305103. The routed top of run top-r4 and its sign-off run called for no RTL change:
every miss there came from the flow (see that run's record). Function sign-off on the frozen RTL reached 100% of
lines and branches in the tile and 99.5% of lines and 99.3% of branches in the top (the function checks of
``signoff run`` at both levels on that RTL, and the top's whole run of top-r4), and coverage runs in CI from then
on. A later change to ``rtl/`` needs a reason from a report, a review item or a failing test, named in its commit.

One change to the result queue (``mxu_result``) followed, because of the setup misses of the routed top in run
top-r12 (run record top-r12, Setup). All nine of them (-28.5 ps at worst, ``func`` at SS) ran from the queue's
binary read pointer through its fan-out tree to the result port register. That pointer selected one of the 11
waiting entries for all 384 bits of the head, and whether any entry waited, decoded from the queue's count, then
chose between that entry and the new result. Each pointer bit and that decode therefore drove every bit of the
head's input through long buffer trees. Run top-r13 met setup on the same RTL by sizing alone (+2.06 ps). The
pointer is now one-hot, with the choice of the new result as a registered twelfth bit, and is held in 16 copies,
one for each 24-bit sum (see Result queue). Each copy drives only the AND-OR multiplexer of its own sum, which takes
the fan-out tree off the path. The queue's behaviour at its ports is unchanged, and the testbench checks every
result's cycle against the model under back-pressure.

The function checks of the top's sign-off on the changed RTL and the current testbench (lock, design, bench,
coverage and mutants) passed again: all 12 bench runs pass, coverage is 100% of lines and branches, and the
benches catch 30 of 30 mutants over all modules and 19 of 20 in control logic. The surviving mutant is in the upper
half of the RESULTS counter (``mxu_counter``), which no simulation reaches, and the counter's unit proof
(``make check-formal``) refutes it. The tile's RTL and ``mxu_pkg`` did not change. The top's setup WNS after
placement is +46.0 ps at SS in run top-r14, against +3.7 ps in run top-r13 on the old RTL.
