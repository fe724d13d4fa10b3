module mxu_result
  import mxu_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     sum_valid,
  input  logic [16*SUM_BITS-1:0]   sum_data,
  input  logic                     res_ready,
  output logic                     res_valid,
  output logic [16*SUM_BITS-1:0]   res_data,
  output logic                     leave
);

  localparam int SUMS = 16;
  localparam int WAITING = ENTRIES - 1;
  localparam int INDEX_BITS = $clog2(WAITING);
  localparam int COUNT_BITS = $clog2(WAITING + 1);

  logic [16*SUM_BITS-1:0]  entry [WAITING];
  logic [WAITING-1:0]      write_select;
  logic [INDEX_BITS-1:0]   write_index;
  logic [COUNT_BITS-1:0]   waiting;
  logic                    waiting_any;
  logic                    advance;
  logic                    keep;
  logic                    pop;
  logic                    empties;
  logic                    head_clk;
  logic [16*SUM_BITS-1:0]  head_next;

  assign waiting_any = waiting != '0;
  assign advance = !res_valid | res_ready;
  assign keep = sum_valid & (waiting_any | !advance);
  assign pop = res_valid & res_ready & waiting_any;
  assign empties = (waiting == COUNT_BITS'(1)) & !sum_valid;
  assign leave = res_valid & res_ready;

  // waiting entries; every new result is written at write_index and kept only if it does not go to the head
  for (genvar i = 0; i < WAITING; i++) begin : g_entry
    logic                   entry_clk;
    logic [16*SUM_BITS-1:0] word;

    assign write_select[i] = write_index == INDEX_BITS'(i);

    mxu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (sum_valid & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= sum_data;
    end

    assign entry[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      waiting     <= '0;
    end else begin
      if (keep)
        write_index <= (write_index == INDEX_BITS'(WAITING - 1)) ? '0 : write_index + 1'b1;
      waiting <= waiting + COUNT_BITS'(keep) - COUNT_BITS'(pop);
    end
  end

  // head source, one copy for each sum
  for (genvar s = 0; s < SUMS; s++) begin : g_sum
    logic [WAITING:0]    source;
    logic                move;
    logic [SUM_BITS-1:0] word;

    // One-hot read pointer, its top bit selecting sum_data while no entry waits. Each sum keeps its own copy, with
    // its own enable, so that a copy drives only its sum's 24 bits of the head mux and no shared net reaches all
    // the copies' flops. The keep attribute stops synthesis from merging the copies.
    assign move = res_valid & (res_ready ? !source[WAITING] : sum_valid & source[WAITING]);

    (* keep *) always_ff @(posedge clk) begin
      if (!reset_n)
        source <= {1'b1, WAITING'(0)};
      else if (move) begin
        if (source[WAITING])
          source <= {1'b0, write_select};
        else if (empties)
          source <= {1'b1, WAITING'(0)};
        else
          source <= {1'b0, source[WAITING-2:0], source[WAITING-1]};
      end
    end

    always_comb begin
      word = {SUM_BITS{source[WAITING]}} & sum_data[s*SUM_BITS +: SUM_BITS];
      for (int i = 0; i < WAITING; i++)
        word = word | ({SUM_BITS{source[i]}} & entry[i][s*SUM_BITS +: SUM_BITS]);
    end

    assign head_next[s*SUM_BITS +: SUM_BITS] = word;
  end

  // head, the result port register, steered by res_ready alone
  mxu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (advance & (waiting_any | sum_valid)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    res_data <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      res_valid <= 1'b0;
    else
      res_valid <= !advance | waiting_any | sum_valid;
  end

endmodule
