=============
Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Every fault below was shown with a failing case and is fixed in the specification. The
last column names the test or run that covers it. Test names are runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The weight path (bank, weight word register, tile pin register, weight flops) was one stage deeper than the
       plane path, so word 127 (tile 7, column 15) landed one cycle after the next pass's first plane used it, and
       column 15 of the first result of every pass after pass 0 used old weights.
     - serious
     - Weight words are issued by the issue loop and are written at the end of the cycle in which a plane issued in
       the same cycle is in stage P. Word 0 follows the last plane, and the first plane follows the last word
       without waiting for its write (specification, weight path).
     - ``passes``: every pass boundary with changed weights in every column, tile 7 column 15 included
   * - R2
     - A load could start before its half was full, and after reset no load ever started. Pass 1's beats arriving
       200 cycles into an all-zero pass 0 gave a load of 56 new and 72 stale words.
     - serious
     - A load starts only when its half is full and ``ENABLE`` is set. After a core reset the first load starts as
       soon as half 0 is full (specification, issue loop).
     - ``passes``: late weight stream; ``reset_core`` and ``reset_both``: first pass after each reset
   * - R3
     - Handshake outputs stayed high for about three cycles after a reset pin fell, because the reset was purely
       synchronous. ``s_axi_rvalid`` stayed high 8 ns into ``s_axi_aresetn``.
     - serious
     - Reset synchronizers with asynchronous assertion gate every handshake output of their domain directly
       (specification, resets).
     - ``reset_core``, ``reset_ctrl`` and ``reset_both``: each reset asserted in every cycle of a transfer on each link and AXI channel, and every run checks that no valid or ready is high while its reset pin is low
   * - R4
     - A synchronous clear cannot reach registers behind a closed clock gate. A core reset after two beats left
       the beat count at two and shifted every later step by two beats.
     - serious
     - The fill control (beat count, held beats, write-register state) is on the free-running clock and is reset;
       the gated groups hold only data, which no reset clears (specification, clock gates).
     - ``reset_core``: core reset after each beat position of a step, then a full pass checked
   * - R5
     - A core reset left the weight link's word count, target half and half-full flags as they were, so a reset
       after 60 words wrote the restarted stream into the wrong places.
     - serious
     - A core reset clears the weight link's input register, word count, target half and half-full flags
       (specification, what each reset does).
     - ``reset_core``: core reset in the middle of a weight stream, then two full passes checked
   * - R6
     - Stage P (plane select, fan-out to 128 ANDs, 16-operand carry-save tree, resolved column sum) needed about
       990 ps at SS in LVT, and SLVT on every P cell would exceed the 25% cap.
     - serious
     - The plane has its own register, one copy per four columns. The column sum stays in carry-save form into
       stage A, and the tree adds unsigned operands with the offset removed in A (specification, bit-serial tile).
     - placed timing of the tile at SS with the slack of stages P and A; SLVT share script
   * - R7
     - Banks at the north end of their columns left a 38 um empty gap between tiles below each bank, against the
       12 um channel limit.
     - serious
     - Each bank stands at the south end of its column, and the column above it holds the fill slice and the bank's
       input buffers (specification, floorplan).
     - floorplan check script: channel widths and empty gaps between partitions
   * - R8
     - The kit's SRAM model ORs each write into the stored word. From step 256 (ring reuse) and pass 2 (weight half
       reuse) every simulation returned wrong data.
     - serious
     - The project simulates the SRAM with its own model, in which a write replaces the word, and names it in the
       macro's sign-off entry (specification, memories).
     - ``workload``: a ring wrap and a third pass whose values differ bit by bit from the first
   * - R9
     - Bubble-free issue was claimed with every input ready, but the link brings one step every four cycles and the
       banks are written only in cycles without a read. Two passes of all-zero steps lost about 660 cycles a pass.
     - serious
     - Issue bubbles count only idle cycles with the next step stored, its weights loaded and a slot free.
       Link-starved cycles are a separate figure, and the stream bound (mean width about 3.5) is stated
       (specification, issue bubbles).
     - ``zeros``: a full ring of 256 all-zero steps gives one result per cycle; ``workload`` prints both figures
   * - R10
     - At 12 columns the weight layout and the result width contradicted the fixed 128-cycle load and 384-bit link.
     - minor
     - The port widths are fixed; the load length and the word layout follow ``COLUMNS`` (specification, size
       parameter).
     - tested only if the trial synthesis selects fewer than 16 columns
   * - R11
     - A ready input registered before use sends a result or an AXI response twice while ready stays high, and
       dropping valid after each beat halves the result rate at ``w = 1``.
     - serious
     - ``res_ready``, ``s_axi_bready`` and ``s_axi_rready`` act on their output registers in the cycle they arrive
       (interface, links and AXI4-Lite timing).
     - ``traffic`` and ``pressure`` (``res_ready``), ``axi`` (``s_axi_bready``, ``s_axi_rready``): ready held high across back-to-back beats and toggled every cycle
   * - R12
     - Shift at 10 ns on both clocks needs the chip's divider bypassed in test, and a one-cycle ``aclk`` command is
       seen on two core edges.
     - minor
     - Both are stated; command pulses are edge-detected in the core (specification, clocks).
     - scan shift simulation at 10 ns on both clocks; ``axi``: a command written twice in a row acts twice
   * - R13
     - The result queue rule counted only stages I0 to R4 (9 entries at ``w = 1``), but a slot is held until its
       credit returns.
     - minor
     - The queue depth is derived from the slot round trip: 12 entries (specification, result slots).
     - ``zeros`` with ``res_ready`` high at ``w = 1``: no bubble; ``pressure``: the queue and slots at their limits, every result's cycle checked
   * - R14
     - At FF, data to the tiles nearest the center arrives about 40 ps after launch against about 100 ps of tile
       clock latency, so about 140 tile inputs would need hold buffers.
     - minor
     - The top's clock tree allows for each tile's insertion delay.
     - flat timing at FF across the hierarchy, hold on tile inputs (not yet run: needs the routed levels)
   * - R15
     - The weight bank is single-port, so the link cannot write the free half while a load reads the other every
       cycle.
     - minor
     - Load reads have priority and ``wgt_ready`` is low for the length of the load, apart from one held beat
       (specification, weight link).
     - ``passes``: weight beats offered throughout a load are held and accepted after it
   * - R16
     - A step's first plane must load the accumulator; otherwise back-to-back ``w = 1`` steps carry the previous
       sum.
     - minor
     - The first plane loads ``acc`` with the column sum (specification, bit-serial tile).
     - ``passes``: back-to-back ``w = 1`` steps with nonzero planes
   * - R17
     - With the clock gates' test enable on ``test_mode``, every gate stayed open in capture cycles as well as in
       shift. A stuck-at-0 enable, such as that of one column's weight flops in one tile, then changed no captured
       value, so no scan pattern could find it, although that column never loaded weights in function. The same
       held for every gate and for the decode that drives only gate enables.
     - serious
     - The gates' test enable is ``scan_en`` in both levels, so they are open while the chains shift and follow
       their enables in capture (specification, clock gates and modes).
     - ``make check-capture-fault``: a good tile and one with that enable stuck at 0, both in capture, whose
       column 5 partial sums must differ; top ``capture``: the workload with ``test_mode = 1`` and ``scan_en = 0`` against the
       model
   * - R18
     - A port gated only by the synchronizer output opens one edge before the reset register releases the logic
       behind it. A ready register that reset set high would then accept a beat or an AXI write that the logic
       still in reset drops, misaligning every later step or leaving the write without a response.
     - serious
     - Every ready and valid register behind the gate is cleared by the reset tree and rises one edge after the
       last stage serving its logic, so the readies rise at the fourth edge of their clock after the pin rises
       (specification, resets). The design already did so, and the rule is now stated.
     - ``reset_release``: valid held high on every link and AXI channel across each reset's release at the
       minimum length, alone and together, with the edge of the first transfer, the single AXI response and the
       whole workload checked against the model
   * - R19
     - The tile's timing views were written with an ideal clock, so their arcs left the tile's own tree out (a
       partial sum 51 ps after the clock pin at FF, against 196 ps with the tree), while the top's tree clocked each
       tile early by that very insertion delay. The top then timed every tile port one insertion delay wrong: its
       own timing counted each partial sum's launch about 150 ps early at FF, which gave about 4,000 hold misses of
       up to 76 ps (top-r3), and it hid hold on the tile inputs, whose views asked for -77 ps of hold at FF where
       the propagated view asks for +77 ps.
     - serious
     - The views are written from the finished tile with its clock propagated (specification, clock trees).
     - flat timing across the hierarchy at SS and FF in both modes (``make check-flat``) against the top's own run
