module mxu_fill_slice (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [31:0]  act_data,
  input  logic         input_load,
  input  logic [3:0]   slot_load,
  input  logic         write_load,
  output logic [127:0] write_word,
  output logic [7:0]   write_or
);

  logic         input_clk;
  logic         or_clk;
  logic         write_clk;
  logic [31:0]  input_word;
  logic [7:0]   input_or;
  logic [127:0] assembly;
  logic [7:0]   assembly_or;

  // input register
  mxu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= act_data;
  end

  // assembly slots, one per beat
  for (genvar b = 0; b < 4; b++) begin : g_beat
    logic        slot_clk;
    logic [31:0] slot;

    mxu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[b]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= input_word;
    end

    assign assembly[32*b +: 32] = slot;
  end

  // activation or of the step
  assign input_or = input_word[7:0] | input_word[15:8] | input_word[23:16] | input_word[31:24];

  mxu_clock_gate u_or_gate (
    .clk         (clk),
    .enable      (|slot_load),
    .test_enable (scan_en),
    .gated_clk   (or_clk)
  );

  always_ff @(posedge or_clk) begin
    if (slot_load[0])
      assembly_or <= input_or;
    else
      assembly_or <= assembly_or | input_or;
  end

  // write register
  mxu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= assembly;
    write_or   <= assembly_or;
  end

endmodule
