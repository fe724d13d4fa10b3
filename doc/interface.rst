===============================
Dungloe-MXU interface
===============================

This document gives what is seen at the ports and registers of ``mxu``, fully enough to verify the block from. The
function and the cycle timing that it refers to are those of the Dungloe-MXU specification.

Ports
=====

All ports are synchronous to ``clk`` except those of the control interface (``s_axi_*``), which are synchronous to
``s_axi_aclk``, and the two resets. Every data and valid input is registered in its first cycle, and every output
comes from a register, apart from the reset gating of the handshake outputs.

===================== ===== ======= =============================================================================
port                  dir   width   description
===================== ===== ======= =============================================================================
``clk``               in    1       core clock, 1.0 ns
``rst_n``             in    1       core reset, active low, asynchronous assertion
``act_valid``         in    1       activation beat valid
``act_ready``         out   1       activation beat accepted when high with ``act_valid``
``act_data``          in    256     activation beat: bits ``32t+8k+7:32t+8k`` hold lane ``4b+k`` of tile ``t`` in beat ``b``
``wgt_valid``         in    1       weight word valid
``wgt_ready``         out   1       weight word accepted when high with ``wgt_valid``
``wgt_data``          in    128     weight word: bits ``8l+7:8l`` hold lane ``l``, signed
``res_valid``         out   1       result valid
``res_ready``         in    1       result accepted when high with ``res_valid``
``res_data``          out   384     result: bits ``24c+23:24c`` hold column ``c``, signed
``s_axi_aclk``        in    1       control clock, ``clk`` divided by two, 2.0 ns
``s_axi_aresetn``     in    1       control reset, active low, asynchronous assertion
``s_axi_awvalid``     in    1       write address valid
``s_axi_awready``     out   1       write address ready
``s_axi_awaddr``      in    8       write byte address
``s_axi_wvalid``      in    1       write data valid
``s_axi_wready``      out   1       write data ready
``s_axi_wdata``       in    32      write data
``s_axi_wstrb``       in    4       write byte strobes
``s_axi_bvalid``      out   1       write response valid
``s_axi_bready``      in    1       write response ready
``s_axi_bresp``       out   2       write response, ``OKAY`` (0) or ``SLVERR`` (2)
``s_axi_arvalid``     in    1       read address valid
``s_axi_arready``     out   1       read address ready
``s_axi_araddr``      in    8       read byte address
``s_axi_rvalid``      out   1       read data valid
``s_axi_rready``      in    1       read data ready
``s_axi_rdata``       out   32      read data
``s_axi_rresp``       out   2       read response, ``OKAY`` (0) or ``SLVERR`` (2)
``scan_en``           in    1       scan shift enable, also holds every clock gate open; 0 in functional mode
``test_mode``         in    1       test mode: reset synchronizers bypassed; 0 in functional mode
``scan_in``           in    24      scan chain inputs
``scan_out``          out   24      scan chain outputs, observed in shift only
===================== ===== ======= =============================================================================

Links
=====

The three links follow the usual valid/ready rules: a beat is transferred in a cycle in which valid and ready are
both high. A sender must hold valid and the data until the beat is transferred. The block never makes ``act_ready``
or ``wgt_ready`` depend on the valid input in the same cycle, and never withdraws ``res_valid`` or changes
``res_data`` before the transfer, except at a core reset.

Activation link
---------------

A step is four beats, beat 0 first. Beat ``b`` carries activations ``4b`` to ``4b+3`` of every tile, so activation
``i = 16t + 4b + k`` of the step is in bits ``32t+8k+7:32t+8k`` of beat ``b``. Activations are unsigned. The link's
handshake is independent of the weight link's, but steps from ``256p + 258`` on are accepted only after the weights
of pass ``p`` have been sent, so a sender must never make those weights wait for such a step. ``act_ready`` follows
the flow-control rule of the specification's activation fill section; a sender cannot rely on more than that it is
eventually high again while the engine runs.

Weight link
-----------

A pass is ``8 x COLUMNS`` beats (128), word 0 first. Word ``16t + c`` holds the weights of column ``c`` of tile ``t``,
lane ``l`` in bits ``8l+7:8l``, signed. The weights of activation ``i = 16t + l`` for output column ``c`` are
therefore in word ``16t + c``, lane ``l``. The link may run ahead of the engine by one pass (the other half of the
weight bank). ``wgt_ready`` is low while the bank is read for a load, apart from one beat that may be accepted and
held, and while both halves hold a pass that has not been loaded.

Result link
-----------

The result of step ``s`` is the ``s``-th beat on the result link after a core reset. Its column ``c`` is the exact
sum over the 128 activations of the step of activation times the weight of its pass for column ``c``, as a signed
24-bit value. ``res_ready`` may be held high or toggled in any pattern; a result is never sent twice or lost.

Where requests meet
===================

=========================================================== ===================================================
case                                                        outcome
=========================================================== ===================================================
bank write and bank read wanted in one cycle                the read goes first; the write waits for the
                                                            first cycle without a read
step offered while the ring holds 256 steps                 held in the slice registers; ``act_ready`` falls
                                                            when those are full; written once a step issues
weight beat for a half that is being loaded                 cannot happen: the link fills the other half, and
                                                            waits when that half is full too
weight beat while the bank is read for a load               held in the weight input register, written after
                                                            the load; ``wgt_ready`` stays low meanwhile
``ENABLE`` cleared in the middle of a pass                  the step in progress completes and nothing more
                                                            issues; the pass continues where it stopped when
                                                            ``ENABLE`` is set again
``ENABLE`` cleared during a load                            the load completes; no step issues
AXI read and write of one register in one cycle             the read returns the value before the write
AXI read and write in flight together                       the channels are independent; their order of
                                                            completion is free
=========================================================== ===================================================

Control registers
=================

The registers are 32 bits wide at word-aligned byte addresses. An access to an address of ``0x20`` or above gets
``SLVERR``; a read of it returns zero and a write changes nothing. Writes to read-only registers are ignored with
``OKAY``. Address bits 1:0 are ignored. ``s_axi_wstrb`` selects the bytes written of ``CTRL`` and ``SCRATCH``. Bits
that the table does not name read zero, and writes to them are ignored. A ``COMMAND`` write acts when
``s_axi_wstrb[0]`` is set.

========= =========== ====== ======= ==========================================================================
offset    name        access reset   description
========= =========== ====== ======= ==========================================================================
``0x00``  ``CTRL``    RW     0       bit 0 ``ENABLE``: steps issue and loads start only while it is set
``0x04``  ``COMMAND`` W      0       bit 0 ``CLEAR``: writing 1 clears ``PASSES``, ``RESULTS`` and ``STARVED``;
                                     reads return zero
``0x08``  ``STATUS``  RO     —       bit 0 ``IDLE``, bit 1 ``RING_EMPTY``, bit 2 ``RING_FULL``, bit 3
                                     ``HALF0_FULL``, bit 4 ``HALF1_FULL``, bit 5 ``LOADING``
``0x0C``  ``PASSES``  RO     0       weight loads completed
``0x10``  ``RESULTS`` RO     0       results that have left the result port
``0x14``  ``STARVED`` RO     0       link-starved cycles
``0x18``  ``CONFIG``  RO     —       bits 4:0 ``COLUMNS``, bits 11:8 tiles (8), bits 20:16 result queue entries
                                     (12)
``0x1C``  ``SCRATCH`` RW     0       no function; holds what is written
========= =========== ====== ======= ==========================================================================

``STATUS`` bits are levels read from core registers in the cycle in which the read is captured:

* ``IDLE``: nothing issues in the current cycle, no step is anywhere between I0 and R4, no weight word between I0
  and W4, the plane counter is zero, and ``res_valid`` is low.
* ``RING_EMPTY``: no step is stored. ``RING_FULL``: 256 steps are stored.
* ``HALF0_FULL``, ``HALF1_FULL``: the half is full, from the cycle after its last word is written until it is free
  again, in the cycle after the bank read of the last word of its load.
* ``LOADING``: a weight word is issued in this cycle (word 0 through the last word of a load).

The counters are 32 bits and wrap, and a core reset clears them. ``PASSES`` advances in the cycle in which the last
word of a load is issued, ``RESULTS`` in the cycle after each cycle in which a result leaves the port, and
``STARVED`` in each link-starved cycle as defined in the specification. A counter that advances in cycle ``t`` holds
its new value from cycle ``t+1``, and it does not advance in the ``clk`` cycle in which ``CLEAR`` acts.

AXI4-Lite timing
----------------

The slave handles one write and one read at a time, and the two channels are independent.

Write: ``s_axi_awready`` and ``s_axi_wready`` are high while no write is in progress. The address and the data may
be transferred in the same cycle or in either order, and each ready falls after its own transfer. Let ``h`` be the
cycle of the later of the two transfers. The register is written at the end of ``h + 1`` and ``s_axi_bvalid`` rises
in ``h + 2``. Both readies rise again in the cycle after the response is transferred.

Read: ``s_axi_arready`` is high while no read is in progress. For an address transferred in cycle ``k``, the data is
captured at the end of ``k + 1`` and ``s_axi_rvalid`` rises in ``k + 2``. ``s_axi_arready`` rises again in the cycle
after the data is transferred. A read captured at the end of cycle ``k + 1`` sees every write whose register was
written at the end of ``k`` or earlier.

``s_axi_bready`` and ``s_axi_rready`` act on the response registers in the cycle they arrive, so holding them high
never repeats a response.

Reset
=====

While ``rst_n`` is low, ``act_ready``, ``wgt_ready`` and ``res_valid`` are low. While ``s_axi_aresetn`` is low,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` are low. Each stays
low until the logic behind it is out of reset. ``act_ready``, ``wgt_ready``, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` rise at the fourth rising edge of their own clock after the pin rises (two in the synchronizer,
one in the reset register, one in the ready register). ``res_valid``, ``s_axi_bvalid`` and ``s_axi_rvalid`` stay low
until a transfer produces them. The minimum lengths and the
effect of each reset alone and together are given in the specification's section on resets. After a core reset the
activation link restarts with beat 0 of a step and the weight link with word 0 of a pass.
