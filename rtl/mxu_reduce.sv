module mxu_reduce
  import mxu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,
  input  logic                                capture,
  input  logic [TILES*COLUMNS*PSUM_BITS-1:0]  psum,
  output logic                                sum_valid,
  output logic [16*SUM_BITS-1:0]              sum_data
);

  localparam int TILE_BITS = COLUMNS * PSUM_BITS;
  localparam int TREE_BITS = PSUM_BITS + $clog2(TILES);

  logic [TILES*TILE_BITS-1:0]        captured;
  logic                              captured_valid;
  logic                              compressed_valid;
  logic [COLUMNS-1:0][TREE_BITS-1:0] partial_sum;
  logic [COLUMNS-1:0][TREE_BITS-1:0] partial_carry;
  logic [COLUMNS-1:0][TREE_BITS-1:0] column_sum;
  logic [COLUMNS-1:0][TREE_BITS-1:0] column_carry;
  logic [COLUMNS-1:0][SUM_BITS-1:0]  result;

  function automatic logic [2*TREE_BITS-1:0] compress(
    input logic [TREE_BITS-1:0] a,
    input logic [TREE_BITS-1:0] b,
    input logic [TREE_BITS-1:0] c
  );
    logic [TREE_BITS-1:0] sum;
    logic [TREE_BITS-2:0] carry;
    sum = a ^ b ^ c;
    carry = (TREE_BITS-1)'((a & b) | (a & c) | (b & c));
    return {carry, 1'b0, sum};
  endfunction

  // capture registers (R1), one group per tile
  for (genvar t = 0; t < TILES; t++) begin : g_capture
    logic                 capture_clk;
    logic [TILE_BITS-1:0] held;

    mxu_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      held <= psum[t*TILE_BITS +: TILE_BITS];
    end

    assign captured[t*TILE_BITS +: TILE_BITS] = held;
  end

  // Each operand enters the tree with its sign bit inverted, that is offset by 2^19, so the tree
  // adds eight non-negative 20-bit values and needs no sign extension. The offsets (2^22 in all)
  // are removed after the carry-propagate add.

  // carry-save tree (R2)
  always_comb begin
    logic [TREE_BITS-1:0]   operand [TILES];
    logic [PSUM_BITS-1:0]   partial;
    logic [2*TREE_BITS-1:0] first;
    logic [2*TREE_BITS-1:0] second;
    logic [2*TREE_BITS-1:0] third;
    logic [2*TREE_BITS-1:0] fourth;
    logic [2*TREE_BITS-1:0] fifth;
    logic [2*TREE_BITS-1:0] sixth;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int t = 0; t < TILES; t++) begin
        partial = captured[t*TILE_BITS + c*PSUM_BITS +: PSUM_BITS];
        operand[t] = TREE_BITS'({!partial[PSUM_BITS-1], partial[PSUM_BITS-2:0]});
      end
      first  = compress(operand[0], operand[1], operand[2]);
      second = compress(operand[3], operand[4], operand[5]);
      third  = compress(first[TREE_BITS-1:0], first[2*TREE_BITS-1:TREE_BITS], second[TREE_BITS-1:0]);
      fourth = compress(second[2*TREE_BITS-1:TREE_BITS], operand[6], operand[7]);
      fifth  = compress(third[TREE_BITS-1:0], third[2*TREE_BITS-1:TREE_BITS], fourth[TREE_BITS-1:0]);
      sixth  = compress(fifth[TREE_BITS-1:0], fifth[2*TREE_BITS-1:TREE_BITS], fourth[2*TREE_BITS-1:TREE_BITS]);
      partial_sum[c]   = sixth[TREE_BITS-1:0];
      partial_carry[c] = sixth[2*TREE_BITS-1:TREE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    column_sum   <= partial_sum;
    column_carry <= partial_carry;
  end

  // carry-propagate add and offset removal (R3)
  always_ff @(posedge clk) begin
    logic [TREE_BITS-1:0] total;
    for (int c = 0; c < COLUMNS; c++) begin
      total = column_sum[c] + column_carry[c];
      result[c] <= {{(SUM_BITS-TREE_BITS+1){!total[TREE_BITS-1]}}, total[TREE_BITS-2:0]};
    end
  end

  // columns beyond COLUMNS read zero
  assign sum_data = (16*SUM_BITS)'(result);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      captured_valid   <= 1'b0;
      compressed_valid <= 1'b0;
      sum_valid        <= 1'b0;
    end else begin
      captured_valid   <= capture;
      compressed_valid <= captured_valid;
      sum_valid        <= compressed_valid;
    end
  end

endmodule
