module mxu_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        carry;

  // The upper half takes the carry of the lower half one cycle later, so no carry chain is
  // longer than 16 bits. A carry still in flight is added on the read side.
  always_ff @(posedge clk) begin
    if (!reset_n | clear) begin
      low   <= 16'd0;
      high  <= 16'd0;
      carry <= 1'b0;
    end else begin
      if (count)
        low <= low + 16'd1;
      if (carry)
        high <= high + 16'd1;
      carry <= count & (&low);
    end
  end

  assign value = {high + {15'b0, carry}, low};

endmodule
