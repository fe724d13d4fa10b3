`timescale 1ns/1ps

module xreset_bench;

  // both resets at the specified minimum lengths
  localparam realtime CORE_RESET = 2.0;
  localparam realtime CONTROL_RESET = 4.0;
  localparam int CYCLES_AFTER = 40;

  realtime phase;
  int ready;
  int unknown = 0;
  bit checked = 1'b0;
  bit [7:0] reported = '0;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic res_ready;
  logic s_axi_bready;
  logic s_axi_rready;

  wire act_ready;
  wire wgt_ready;
  wire res_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;

  // Link inputs are idle, with valid low and the data, address and strobe inputs unknown, so that an unknown
  // output cannot come from the bench.
  mxu u_mxu (
    .clk           (clk),
    .rst_n         (rst_n),
    .act_valid     (1'b0),
    .act_ready     (act_ready),
    .act_data      ({256{1'bx}}),
    .wgt_valid     (1'b0),
    .wgt_ready     (wgt_ready),
    .wgt_data      ({128{1'bx}}),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (8'bx),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'bx),
    .s_axi_wstrb   (4'bx),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (8'bx),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (24'b0),
    .scan_out      ()
  );

  // clk at 1 ns, and aclk rising with every second rising edge of clk
  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.5;
    forever begin
      s_axi_aclk = 1'b1;
      #1.0;
      s_axi_aclk = 1'b0;
      #1.0;
    end
  end

  // Both pins fall at the given time after a rising edge of aclk and each rises again after its minimum length.
  // The outputs are checked from just after the fall to the end.
  initial begin
    if (!$value$plusargs("phase=%f", phase) || !$value$plusargs("ready=%d", ready)) begin
      $display("xreset_bench: missing +phase or +ready");
      $finish;
    end
    res_ready = 1'(ready);
    s_axi_bready = 1'(ready);
    s_axi_rready = 1'(ready);

    #(10.5 + phase);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #0.01;
    checked = 1'b1;
    #(CORE_RESET - 0.01);
    rst_n = 1'b1;
    #(CONTROL_RESET - CORE_RESET);
    s_axi_aresetn = 1'b1;
    #(1.0 * CYCLES_AFTER);
    $display("xreset_bench: phase %.2f ns, ready %0d, %0d unknown", phase, ready, unknown);
    $finish;
  end

  task automatic check(input int index, input string name, input logic value);
    if (checked && $isunknown(value)) begin
      unknown++;
      if (!reported[index])
        $display("xreset_bench: %s is %b at %.3f ns", name, value, $realtime);
      reported[index] = 1'b1;
    end
  endtask

  always @(act_ready or checked) check(0, "act_ready", act_ready);
  always @(wgt_ready or checked) check(1, "wgt_ready", wgt_ready);
  always @(res_valid or checked) check(2, "res_valid", res_valid);
  always @(s_axi_awready or checked) check(3, "s_axi_awready", s_axi_awready);
  always @(s_axi_wready or checked) check(4, "s_axi_wready", s_axi_wready);
  always @(s_axi_bvalid or checked) check(5, "s_axi_bvalid", s_axi_bvalid);
  always @(s_axi_arready or checked) check(6, "s_axi_arready", s_axi_arready);
  always @(s_axi_rvalid or checked) check(7, "s_axi_rvalid", s_axi_rvalid);

  // a value that stays unknown raises no event, so every output is also looked at before each clk edge
  always @(negedge clk) begin
    check(0, "act_ready", act_ready);
    check(1, "wgt_ready", wgt_ready);
    check(2, "res_valid", res_valid);
    check(3, "s_axi_awready", s_axi_awready);
    check(4, "s_axi_wready", s_axi_wready);
    check(5, "s_axi_bvalid", s_axi_bvalid);
    check(6, "s_axi_arready", s_axi_arready);
    check(7, "s_axi_rvalid", s_axi_rvalid);
  end

endmodule
