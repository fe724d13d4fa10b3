module mxu_tile
  import mxu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         step_start,
  input  logic [2:0]                   step_width,
  input  logic [LANES*ACT_BITS-1:0]    act_word,
  input  logic                         wgt_write,
  input  logic [3:0]                   wgt_column,
  input  logic [LANES*WGT_BITS-1:0]    wgt_word,
  output logic [COLUMNS*PSUM_BITS-1:0] psum,
  input  logic                         scan_en,
  input  logic [SCAN_TILE-1:0]         scan_in,
  output logic [SCAN_TILE-1:0]         scan_out
);

  localparam int GROUPS = (COLUMNS + 3) / 4;
  localparam int TREE_BITS = 12;
  localparam int TREE_LEVELS = 6;
  localparam int OFFSET_SHIFT = 7;

  // terms left after each 3:2 level
  function automatic int tree_terms(input int level);
    int terms;
    terms = LANES;
    for (int step = 0; step < level; step++)
      terms = 2 * (terms / 3) + terms % 3;
    return terms;
  endfunction

  // reset register
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // pin registers
  logic                            start_q;
  logic                            wgt_write_q;
  logic [3:0]                      wgt_column_q;
  logic [LANES-1:0][WGT_BITS-1:0]  wgt_word_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_q <= 1'b0;
      wgt_write_q <= 1'b0;
    end else begin
      start_q <= step_start;
      wgt_write_q <= wgt_write;
    end
  end

  always_ff @(posedge clk) begin
    wgt_column_q <= wgt_column;
    wgt_word_q <= wgt_word;
  end

  // activation word, held for the whole step
  logic                            act_clk;
  logic [2:0]                      width_q;
  logic [LANES-1:0][ACT_BITS-1:0]  act_q;

  mxu_clock_gate u_act_gate (
    .clk(clk),
    .enable(step_start),
    .test_enable(scan_en),
    .gated_clk(act_clk)
  );

  always_ff @(posedge act_clk) begin
    width_q <= step_width;
    act_q <= act_word;
  end

  // stage Q: plane select
  logic             busy_q;
  logic [2:0]       index_q;
  logic [2:0]       select;
  logic             valid;
  logic [LANES-1:0] selected;

  assign select = start_q ? width_q : index_q;
  assign valid = start_q || busy_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign selected[lane] = act_q[lane][select];
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      busy_q <= 1'b0;
    else
      busy_q <= valid && select != 3'd0;
  end

  always_ff @(posedge clk) begin
    if (valid)
      index_q <= select - 3'd1;
  end

  logic [GROUPS-1:0][LANES-1:0] plane;
  logic                         plane_valid;
  logic                         plane_first;
  logic                         plane_last;

  // Each group of four columns reads its own copy of the plane to split the fan-out.
  // The keep attribute stops synthesis from merging the copies.
  (* keep *) always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++)
      plane[group] <= selected;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      plane_valid <= 1'b0;
      plane_first <= 1'b0;
      plane_last <= 1'b0;
    end else begin
      plane_valid <= valid;
      plane_first <= start_q;
      plane_last <= valid && select == 3'd0;
    end
  end

  // stage P: flags and popcount
  logic       sum_clk;
  logic       valid_p;
  logic       last_p;
  logic [4:0] pc_p;
  logic [1:0] pair_count [8];
  logic [2:0] quad_count [4];
  logic [3:0] octet_count [2];
  logic [4:0] plane_count;

  mxu_clock_gate u_sum_gate (
    .clk(clk),
    .enable(plane_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid_p <= 1'b0;
      last_p <= 1'b0;
    end else begin
      valid_p <= plane_valid;
      last_p <= plane_last;
    end
  end

  always_comb begin
    for (int pair = 0; pair < 8; pair++)
      pair_count[pair] = {1'b0, plane[0][2*pair]} + {1'b0, plane[0][2*pair+1]};
    for (int quad = 0; quad < 4; quad++)
      quad_count[quad] = {1'b0, pair_count[2*quad]} + {1'b0, pair_count[2*quad+1]};
    for (int octet = 0; octet < 2; octet++)
      octet_count[octet] = {1'b0, quad_count[2*octet]} + {1'b0, quad_count[2*octet+1]};
    plane_count = {1'b0, octet_count[0]} + {1'b0, octet_count[1]};
  end

  always_ff @(posedge sum_clk) begin
    pc_p <= plane_count;
  end

  // stage A: minus 128 per set plane bit removes the operand offset
  logic                 acc_clk;
  logic                 psum_clk;
  logic [PSUM_BITS-1:0] offset_term;

  assign offset_term = ~(PSUM_BITS'(pc_p) << OFFSET_SHIFT);

  mxu_clock_gate u_acc_gate (
    .clk(clk),
    .enable(valid_p),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  // last_p is only set together with valid_p
  mxu_clock_gate u_psum_gate (
    .clk(clk),
    .enable(last_p),
    .test_enable(scan_en),
    .gated_clk(psum_clk)
  );

  // columns
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic                            weight_clk;
    logic                            first_p;
    logic [LANES-1:0][WGT_BITS-1:0]  weight;
    logic [TREE_BITS-1:0]            sum_p;
    logic [TREE_BITS-1:1]            carry_p;
    logic [PSUM_BITS-1:0]            sum_term;
    logic [PSUM_BITS-1:0]            carry_term;
    logic [PSUM_BITS-1:0]            merge_sum;
    logic [PSUM_BITS-2:0]            merge_majority;
    logic [PSUM_BITS-1:0]            merge_carry;
    logic [PSUM_BITS-1:0]            doubled;
    logic [PSUM_BITS-1:0]            final_sum;
    logic [PSUM_BITS-2:0]            final_majority;
    logic [PSUM_BITS-1:0]            final_carry;
    logic [PSUM_BITS-1:0]            acc_next;
    logic [PSUM_BITS-2:0]            acc;
    logic [PSUM_BITS-1:0]            psum_q;

    // weight flops
    mxu_clock_gate u_weight_gate (
      .clk(clk),
      .enable(wgt_write_q && wgt_column_q == 4'(column)),
      .test_enable(scan_en),
      .gated_clk(weight_clk)
    );

    // Weights are stored with the sign bit inverted (weight plus 128), so the tree adds only
    // non-negative operands and the inversion stays off the stage P path.
    always_ff @(posedge weight_clk) begin
      weight <= wgt_word_q ^ {LANES{8'h80}};
    end

    // carry-save tree, 16 11 8 6 4 3 2 terms
    for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_level
      logic [TREE_BITS-1:0] term [tree_terms(level)];

      if (level == 0) begin : g_operand
        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
          assign term[lane] = TREE_BITS'(weight[lane] & {WGT_BITS{plane[column/4][lane]}});
        end
      end else begin : g_reduce
        localparam int TRIPLES = tree_terms(level - 1) / 3;
        localparam int PASSED = tree_terms(level - 1) % 3;

        for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_compress
          logic [TREE_BITS-1:0] a;
          logic [TREE_BITS-1:0] b;
          logic [TREE_BITS-1:0] c;
          logic [TREE_BITS-2:0] majority;

          assign a = g_level[level-1].term[3*triple];
          assign b = g_level[level-1].term[3*triple+1];
          assign c = g_level[level-1].term[3*triple+2];
          assign majority = (TREE_BITS-1)'((a & b) | (a & c) | (b & c));
          assign term[2*triple] = a ^ b ^ c;
          assign term[2*triple+1] = {majority, 1'b0};
        end

        for (genvar pass = 0; pass < PASSED; pass++) begin : g_pass
          assign term[2*TRIPLES+pass] = g_level[level-1].term[3*TRIPLES+pass];
        end
      end
    end

    // One first flag per column keeps its fan-out to the accumulator width.
    (* keep *) always_ff @(posedge clk) begin
      if (reset_q)
        first_p <= 1'b0;
      else
        first_p <= plane_first;
    end

    always_ff @(posedge sum_clk) begin
      sum_p <= g_level[TREE_LEVELS].term[0];
      carry_p <= g_level[TREE_LEVELS].term[1][TREE_BITS-1:1];
    end

    // merge sum, carry and offset
    assign sum_term = PSUM_BITS'(sum_p);
    assign carry_term = PSUM_BITS'({carry_p, 1'b0});
    assign merge_sum = sum_term ^ carry_term ^ offset_term;
    assign merge_majority = (PSUM_BITS-1)'((sum_term & carry_term) | (sum_term & offset_term) | (carry_term & offset_term));

    // The offset term is a ones complement. Its missing 1 goes into the carry lsb, which is free.
    assign merge_carry = {merge_majority, 1'b1};

    // shift-accumulate
    assign doubled = first_p ? '0 : {acc, 1'b0};
    assign final_sum = merge_sum ^ merge_carry ^ doubled;
    assign final_majority = (PSUM_BITS-1)'((merge_sum & merge_carry) | (merge_sum & doubled) | (merge_carry & doubled));
    assign final_carry = {final_majority, 1'b0};
    assign acc_next = final_sum + final_carry;

    always_ff @(posedge acc_clk) begin
      acc <= acc_next[PSUM_BITS-2:0];
    end

    always_ff @(posedge psum_clk) begin
      psum_q <= acc_next;
    end

    assign psum[column*PSUM_BITS +: PSUM_BITS] = psum_q;
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
