module mxu_counter_formal (
  input logic clk,
  input logic reset_n,
  input logic clear,
  input logic count
);

  logic [31:0] value;
  logic [31:0] reference;
  logic        started = 1'b0;

  mxu_counter u_counter (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (clear),
    .count   (count),
    .value   (value)
  );

  // reference count
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!reset_n | clear)
      reference <= 32'd0;
    else if (count)
      reference <= reference + 32'd1;
  end

  // The proof starts in any state that meets the invariant, with the reference at the counter's value.
  // The reset state is one of them and counting from reset reaches every other, so a counterexample
  // from any of them is also one from reset, only up to 2^32 cycles longer.
  always_comb begin
    if (!started) begin
      assume (reference == value);
      assume (!u_counter.carry || u_counter.low == 16'd0);
    end
  end

  // carry only in the cycle after the lower half wraps
  always_comb begin
    assert (!u_counter.carry || u_counter.low == 16'd0);
    assert (value == reference);
  end

endmodule
