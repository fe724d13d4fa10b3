======================
Dungloe-MXU test notes
======================

Dungloe-MXU is built for full scan. Every flip-flop but the four of the reset synchronizers is an ``SDFH`` scan flop
of the kit, every group of registers with a common enable is clocked through an ``ICGx1`` gate whose test enable is
``scan_en``, and the flops form 24 chains, each inside one clock domain and one level. The tiles carry 16 of the
chains and the top the other eight. The chains are reached through ``scan_in[23:0]`` and ``scan_out[23:0]`` on the
north edge, whose places the Dungloe-MXU integration notes give.

Scan chains
===========

Each tile has two chains on ``clk``. They are joined in the top straight to the block's ports, with no top register
between: chain ``k`` of tile ``t`` runs from ``scan_in[2t+k]`` to ``scan_out[2t+k]``. The top's own ``clk``
registers form chains 16 to 22 and its ``aclk`` registers chain 23. The lengths below were traced in the final
databases of runs top-r13 and tile-r4.

=========== ============================ ================ ========= =============================================
chains      registers                    clock            stages    scan data at the output
=========== ============================ ================ ========= =============================================
0 to 15     tile ``t = chain / 2``;      ``clk``          1,684     as shifted in
            chain 0 of a tile takes the
            southern half of its flops,
            chain 1 the northern half
16 to 22    the top's ``clk`` registers  ``clk``          1,708     as shifted in
23          the top's ``aclk`` registers ``s_axi_aclk``   125       inverted
=========== ============================ ================ ========= =============================================

The ``SDFH`` flop has only an inverting output, so each stage inverts the scan data and a chain of odd length
delivers it inverted.

The flops are replaced by their scan twins once the floorplan is made, and the chains are stitched once they are
placed. The flops of a clock are split among that clock's chains by height. Inside a chain, the flops behind one
clock gate stay together, so that neighbours in the chain sit on one branch of the clock tree, and each group is
threaded through 5 um stripes in alternate directions, starting at the stripe nearest the chain's scan input.

Registers left out
------------------

The two flops of each reset synchronizer (``u_core_reset_sync``, ``u_control_reset_sync``) are the only flops
outside the chains. They have an asynchronous clear, which no scan flop of the kit has, and in ``test_mode`` the
synchronizer output follows its pin, so nothing in test reads them. Faults inside the synchronizers, and in the
synchronizer leg of their bypass, are therefore not reached by scan. The clock gates' latches and the nine SRAMs
are in no chain either.

Test protocol
=============

======================= ============================= ============================= =============================
signal                  shift                         capture                       function
======================= ============================= ============================= =============================
``test_mode``           1                             1                             0
``scan_en``             1                             0                             0
``clk``                 shift clock, 100 MHz          shift clock (see below)       1.0 GHz
``s_axi_aclk``          the same shift clock          as ``clk``                    ``clk`` divided by two
``rst_n``,              held high                     held high or driven by the    asynchronous assertion,
``s_axi_aresetn``                                     pattern                       released through the
                                                                                    synchronizers
======================= ============================= ============================= =============================

In test the chip's clock generator bypasses its divider, so both clock pins carry the same shift clock, and the two
domains shift together. With ``scan_en`` high every clock gate is open and every flop takes its scan input. With
``scan_en`` low in a capture cycle, each gate follows its functional enable, so that a fault on an enable or on the
decode that drives it changes the captured state. ``test_mode`` bypasses both reset synchronizers: each reset pin
then acts on its logic directly, as an ordinary input, and the tester holds both high while it shifts.

The shift mode's constraints time every port at 10 ns on both clocks, with 4.0 ns of input and output delay.
``scan_en`` is one of them, so its fall before a capture cycle and its rise after it must reach every scan flop and
every clock gate's test enable within the cycle. In function ``scan_en`` and ``test_mode`` are held low, so no path
from them or from ``scan_in`` is timed, and ``scan_out`` is not timed, because the chip observes it in shift only.

What is checked
===============

Scan shift through every chain
------------------------------

``make check-scan-tile`` and ``make check-scan-top`` write a netlist from the placed or final database of each
level, trace every chain from its ``scan_in`` to its ``scan_out`` through the netlist (and, for the top, through
the tile's own chains), and simulate shift in Icarus with the kit's cell models, ``test_mode``, ``scan_en`` and both
resets high and one clock on both pins. Every flop's outputs are delayed 5 ps in the simulation, through wrappers
that the check writes around the kit's models, so that the clock tree's buffers, which take no time but a delta
cycle each, cannot let a bit pass two flops in one edge. The clock tree and the clock gates stay without delay, and
shift-mode hold is left to sign-off's timing. A random sequence on each chain must come out of it after exactly its traced
length, with its parity. On the final databases of top-r13 and tile-r4 both passed: the tile's two chains of 1,684
stages in 1,812 cycles, and the top's 24 chains of 125 to 1,708 stages in 1,836 cycles.

Stuck enable in capture
-----------------------

``make check-capture-fault`` simulates two tiles from their RTL in capture (``test_mode`` 1, ``scan_en`` 0): a good
one and one whose column 5 weight gate enable is stuck at 0. Both load weights and run steps, and column 5's partial
sums must differ while every other column agrees. On the current RTL column 5 differed in 1,004 of 1,005 compared
cycles and no other column differed. With every gate's test enable tied high, as when the gates were on
``test_mode``, the check fails (``make check-selftest``), because the stuck enable then changes no captured value.

The top-level testbench run ``capture`` repeats the workload with ``test_mode`` high and ``scan_en`` low for the whole
run and checks every result against the model, so the functional logic is shown to work in capture, the bypassed
reset synchronizers included. It also fails when the tiles' gates are held open by ``test_mode`` again, which is one of
the faults that the faults check of the top's sign-off configuration plants.

Timing
------

Sign-off times the shift mode at SS, TT and FF on the extracted layout of both levels. In top-r13 its worst setup
slack is +1,385 ps (SS) and its worst hold slack +3.0 ps (FF).

What is not covered
===================

* There is no ATPG pattern set and no stuck-at or transition fault coverage figure. The shift check uses random data
  to show that the chains shift. The capture check shows one fault class (a stuck gate enable) in one place.
* Capture is not a mode of the constraints. Its logic is the functional logic, which the functional mode times at
  1.0 ns with ``test_mode`` held at 0, so the reset bypass that ``test_mode`` selects is not timed in capture.
  Capture at speed (launch and capture on functional edges) is not timed.
* The shift simulation runs without cell delays. Shift timing rests on the sign-off shift mode alone.
* Sign-off proves the final netlist equal to the synthesized one and to the RTL with ``scan_en`` and ``test_mode``
  at 0, and does not compare ``scan_out``.
* The SRAMs have no memory test, and their contents are reachable from the chains only through functional reads.
