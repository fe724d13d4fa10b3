`timescale 1ns / 1ps

module mxu_tile_tb;
  import mxu_tb_pkg::*;

  localparam int PSUM_BITS = 20;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic step_start = 1'b0;
  logic [2:0] step_width = '0;
  logic [8*LANES-1:0] act_word = '0;
  logic wgt_write = 1'b0;
  logic [3:0] wgt_column = '0;
  logic [8*LANES-1:0] wgt_word = '0;
  logic [COLUMNS*PSUM_BITS-1:0] psum;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  mxu_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .step_start (step_start),
    .step_width (step_width),
    .act_word   (act_word),
    .wgt_write  (wgt_write),
    .wgt_column (wgt_column),
    .wgt_word   (wgt_word),
    .psum       (psum),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real half_period = 0.5;
  string test_name = "";
  int cycle = 0;
  int errors = 0;
  int seed_value = 0;
  int steps_checked = 0;
  int words_written = 0;
  int holds_checked = 0;
  int resets_applied = 0;
  bit finished = 1'b0;
  logic [31:0] random_state = 32'h1;

  function automatic void fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = xorshift(random_state);
    return random_state % limit;
  endfunction

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      half_period = period / 2.0;
    forever begin
      #(half_period);
      clk = 1'b1;
      #(half_period);
      clk = 1'b0;
    end
  end

  // the weights that steps see, and the partial sums the tile must show
  logic [8*LANES-1:0] weights [COLUMNS];
  int update_cycle [$];
  logic [COLUMNS*PSUM_BITS-1:0] update_value [$];
  logic [COLUMNS*PSUM_BITS-1:0] last_psum = '0;
  bit psum_known = 1'b0;
  int settle_until = 0;

  function automatic logic [COLUMNS*PSUM_BITS-1:0] partial_sums(input logic [8*LANES-1:0] activations);
    logic [COLUMNS*PSUM_BITS-1:0] sums;
    for (int column = 0; column < COLUMNS; column++) begin
      int total;
      total = 0;
      for (int lane = 0; lane < LANES; lane++)
        total += int'(activations[8*lane +: 8]) * int'($signed(weights[column][8*lane +: 8]));
      sums[PSUM_BITS*column +: PSUM_BITS] = total[PSUM_BITS-1:0];
    end
    return sums;
  endfunction

  // A step's start, width and activation word are at the pins in cycle T, and its partial
  // sums are on psum from T + w + 3. Weight words at the pins in cycle U are written at the
  // end of U + 1; a load follows a step from T + w + 1, and the next step comes right after
  // the last word, as the top issues them.
  int next_step = 8;
  int load_from = -1;
  int load_word = 0;
  int steps_left = 0;
  int reset_at = -1;
  int reset_low = 0;

  always @(posedge clk) begin
    int now;
    now = cycle + 1;

    // partial sums change only when a step's last plane ends
    if (rst_n && psum_known && cycle >= settle_until) begin
      if (update_cycle.size() > 0 && update_cycle[0] == cycle) begin
        steps_checked++;
        if (psum != update_value[0])
          for (int column = 0; column < COLUMNS; column++)
            if (psum[PSUM_BITS*column +: PSUM_BITS] != update_value[0][PSUM_BITS*column +: PSUM_BITS])
              fail($sformatf("column %0d: partial sum %0d, expected %0d", column,
                             $signed(psum[PSUM_BITS*column +: PSUM_BITS]),
                             $signed(update_value[0][PSUM_BITS*column +: PSUM_BITS])));
      end else begin
        holds_checked++;
        if (psum != last_psum)
          fail("partial sums changed with no step ending");
      end
    end
    if (update_cycle.size() > 0 && update_cycle[0] == cycle) begin
      void'(update_cycle.pop_front());
      void'(update_value.pop_front());
    end
    last_psum = psum;

    // inputs for the next cycle: idle pins carry noise
    step_start <= 1'b0;
    wgt_write <= 1'b0;
    act_word <= {4{xorshift(random_state ^ 32'(now))}};
    wgt_word <= {4{xorshift(random_state + 32'(now))}};
    wgt_column <= 4'(random_below(16));
    step_width <= 3'(random_below(8));

    // core reset of the tile in the middle of a step: the step is dropped, weights stay
    if (now == reset_at) begin
      rst_n <= 1'b0;
      resets_applied++;
      update_cycle.delete();
      update_value.delete();
      settle_until = now + 4;
      next_step = now + reset_low + 6 + int'(random_below(4));
      load_from = -1;
    end else if (now == reset_at + reset_low) begin
      rst_n <= 1'b1;
    end

    if (rst_n && now >= reset_at + reset_low && load_from >= 0 && now >= load_from && steps_left > 0) begin
      logic [8*LANES-1:0] word;
      for (int lane = 0; lane < LANES; lane++)
        word[8*lane +: 8] = 8'(random_below(256));
      wgt_write <= 1'b1;
      wgt_column <= 4'(load_word);
      wgt_word <= word;
      weights[load_word] = word;
      words_written++;
      load_word++;
      if (load_word == COLUMNS) begin
        load_from = -1;
        next_step = now + 1 + (random_below(4) == 0 ? int'(random_below(3)) : 0);
      end
    end else if (now == next_step && steps_left > 0 && (reset_at < 0 || now >= reset_at + reset_low)) begin
      logic [8*LANES-1:0] activations;
      int width;
      width = 1 + int'(random_below(8));
      for (int lane = 0; lane < LANES; lane++)
        activations[8*lane +: 8] = 8'(random_below(256)) & 8'((9'd1 << width) - 9'd1);
      activations[8*int'(random_below(LANES)) + width - 1] = 1'b1;
      step_start <= 1'b1;
      step_width <= 3'(width - 1);
      act_word <= activations;
      update_cycle.push_back(now + width + 3);
      update_value.push_back(partial_sums(activations));
      psum_known = 1'b1;
      steps_left--;
      if (random_below(6) == 0) begin
        load_from = now + width + 1;
        load_word = 0;
        next_step = -1;
      end else begin
        next_step = now + width + (random_below(4) == 0 ? int'(random_below(3)) : 0);
      end
      if (reset_at < now && random_below(40) == 0 && steps_left > 20) begin
        reset_at = now + 2 + int'(random_below(width + 2));
        reset_low = 1 + int'(random_below(3));
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    int steps;
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    random_state = 32'h2545_F491 ^ (32'(seed_value) * 32'h9E37_79B9);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    steps = 1200;

    // Capture is test_mode high and scan_en low at the top. Only scan_en reaches the tile, and
    // its clock gates must follow their functional enables.
    if (test_name == "capture") begin
      scan_en = 1'b0;
      steps = 400;
    end else if (test_name != "random") begin
      fail({"no test named ", test_name});
    end
    steps_left = steps;

    // reset, then a first load of all columns
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    load_from = cycle + 2;
    load_word = 0;
    next_step = -1;
    steps_left = steps;

    fork
      begin
        wait (steps_left == 0 && update_cycle.size() == 0);
        repeat (12) @(posedge clk);
      end
      begin
        repeat (20000) @(posedge clk);
        fail("watchdog: steps still running");
      end
    join_any
    finished = 1'b1;
    $display("mxu_tile_tb %s: %0d partial sums checked, %0d cycles of holding, %0d weight words, %0d resets, %0d errors",
             test_name, steps_checked, holds_checked, words_written, resets_applied, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
