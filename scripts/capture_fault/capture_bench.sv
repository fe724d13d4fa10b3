`timescale 1ns/1ps

module capture_bench;
  import mxu_pkg::*;

  parameter int FAULT_COLUMN = 5;
  localparam int LOADS = 8;
  localparam int STEPS_PER_LOAD = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic step_start = 1'b0;
  logic [2:0] step_width = '0;
  logic [LANES*ACT_BITS-1:0] act_word = '0;
  logic wgt_write = 1'b0;
  logic [3:0] wgt_column = '0;
  logic [LANES*WGT_BITS-1:0] wgt_word = '0;
  wire [COLUMNS*PSUM_BITS-1:0] good_psum;
  wire [COLUMNS*PSUM_BITS-1:0] faulty_psum;

  int seed = 1;
  bit comparing = 1'b0;
  int compared = 0;
  int steps = 0;
  int loads = 0;
  int differing = 0;
  int mismatched = 0;
  int unknown = 0;

  mxu_tile u_good (
    .clk        (clk),
    .rst_n      (rst_n),
    .step_start (step_start),
    .step_width (step_width),
    .act_word   (act_word),
    .wgt_write  (wgt_write),
    .wgt_column (wgt_column),
    .wgt_word   (wgt_word),
    .psum       (good_psum),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  mxu_tile_faulty u_faulty (
    .clk        (clk),
    .rst_n      (rst_n),
    .step_start (step_start),
    .step_width (step_width),
    .act_word   (act_word),
    .wgt_write  (wgt_write),
    .wgt_column (wgt_column),
    .wgt_word   (wgt_word),
    .psum       (faulty_psum),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  always #0.5 clk = ~clk;

  function automatic logic [LANES*8-1:0] random_word();
    logic [LANES*8-1:0] word;
    for (int part = 0; part < LANES / 4; part++)
      word[32*part +: 32] = $random(seed);
    return word;
  endfunction

  // idle pins carry noise
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      step_start = 1'b0;
      wgt_write = 1'b0;
      step_width = 3'($random(seed));
      wgt_column = 4'($random(seed));
      act_word = random_word();
      wgt_word = random_word();
    end
  endtask

  task automatic load_weights();
    for (int column = 0; column < COLUMNS; column++) begin
      @(negedge clk);
      step_start = 1'b0;
      wgt_write = 1'b1;
      wgt_column = 4'(column);
      wgt_word = random_word();
    end
    loads++;
    idle(2);
  endtask

  // partial sums are on psum from width + 3 cycles after the start
  task automatic run_step();
    int width;
    logic [LANES*8-1:0] activations;
    width = 1 + int'($unsigned($random(seed)) % 8);
    activations = random_word();
    for (int lane = 0; lane < LANES; lane++)
      activations[8*lane +: 8] &= 8'((9'd1 << width) - 9'd1);
    @(negedge clk);
    step_start = 1'b1;
    wgt_write = 1'b0;
    step_width = 3'(width - 1);
    act_word = activations;
    steps++;
    idle(width + 4);
  endtask

  // both tiles compared column by column before each rising edge
  always @(negedge clk) begin
    if (comparing) begin
      compared++;
      for (int column = 0; column < COLUMNS; column++) begin
        logic [PSUM_BITS-1:0] good;
        logic [PSUM_BITS-1:0] faulty;
        good = good_psum[column*PSUM_BITS +: PSUM_BITS];
        faulty = faulty_psum[column*PSUM_BITS +: PSUM_BITS];
        if ($isunknown(good) || $isunknown(faulty)) begin
          unknown++;
          if (unknown <= 5)
            $display("capture_bench: cycle %0d column %0d unknown, good %h faulty %h", compared, column, good,
                     faulty);
        end else if (good != faulty && column == FAULT_COLUMN) begin
          differing++;
          if (differing == 1)
            $display("capture_bench: cycle %0d column %0d first differs, good %0d faulty %0d", compared, column,
                     $signed(good), $signed(faulty));
        end else if (good != faulty) begin
          mismatched++;
          if (mismatched <= 5)
            $display("capture_bench: cycle %0d column %0d differs, good %0d faulty %0d", compared, column,
                     $signed(good), $signed(faulty));
        end
      end
    end
  end

  initial begin
    // The chains are not stitched in the RTL. Holding scan_en high under reset stands in for a scan load, so
    // the weights of both tiles start from the same known value.
    idle(4);
    @(negedge clk);
    scan_en = 1'b0;
    rst_n = 1'b1;
    idle(3);

    for (int load = 0; load < LOADS; load++) begin
      load_weights();
      for (int step = 0; step < STEPS_PER_LOAD; step++) begin
        run_step();

        // from the first partial sums on
        comparing = 1'b1;
      end
    end
    idle(4);

    $display({"capture_bench: %0d cycles compared, %0d steps, %0d weight loads, column %0d differs in %0d, ",
              "other columns differ in %0d, %0d unknown"},
             compared, steps, loads, FAULT_COLUMN, differing, mismatched, unknown);
    $finish;
  end

endmodule
