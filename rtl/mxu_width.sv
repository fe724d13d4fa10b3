module mxu_width
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic [8*TILES-1:0]   slice_or,
  input  logic                 table_write,
  input  logic [7:0]           write_address,
  input  logic [7:0]           read_address,
  output logic [2:0]           width,
  output logic [2:0]           read_width
);

  logic [7:0] step_or;
  logic [2:0] top_bit;
  logic [2:0] entries [256];

  // or of the slices
  always_comb begin
    step_or = 8'b0;
    for (int t = 0; t < TILES; t++)
      step_or = step_or | slice_or[8*t +: 8];
  end

  // highest set bit, zero for an all-zero step
  always_comb begin
    top_bit = 3'd0;
    for (int b = 1; b < 8; b++)
      if (step_or[b])
        top_bit = 3'(b);
  end

  always_ff @(posedge clk) begin
    width <= top_bit;
  end

  // width table
  always_ff @(posedge clk) begin
    if (table_write)
      entries[write_address] <= width;
  end

  assign read_width = entries[read_address];

endmodule
