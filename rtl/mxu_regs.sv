module mxu_regs
  import mxu_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic        s_axi_aclk,
  input  logic        reset_n,

  // write channels
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  // read channels
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // core
  output logic        enable,
  output logic        clear,
  input  logic        core_reset_n,
  input  logic [5:0]  status,
  input  logic [31:0] passes,
  input  logic [31:0] results,
  input  logic [31:0] starved
);

  localparam logic [2:0] CTRL    = 3'd0;
  localparam logic [2:0] COMMAND = 3'd1;
  localparam logic [2:0] STATUS  = 3'd2;
  localparam logic [2:0] PASSES  = 3'd3;
  localparam logic [2:0] RESULTS = 3'd4;
  localparam logic [2:0] STARVED = 3'd5;
  localparam logic [2:0] CONFIG  = 3'd6;
  localparam logic [2:0] SCRATCH = 3'd7;
  localparam logic [1:0] OKAY    = 2'd0;
  localparam logic [1:0] SLVERR  = 2'd2;

  localparam logic [31:0] CONFIG_VALUE = {11'b0, 5'(ENTRIES), 4'b0, 4'(TILES), 3'b0, 5'(COLUMNS)};

  logic        address_held;
  logic        data_held;
  logic        read_held;
  logic [7:2]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [7:2]  read_address;
  logic [31:0] scratch;
  logic        enable_bit;
  logic        clear_pulse;
  logic        address_accept;
  logic        data_accept;
  logic        read_accept;
  logic        response_done;
  logic        read_done;
  logic        write_go;
  logic        read_go;
  logic        write_error;
  logic        read_error;
  logic        address_held_next;
  logic        data_held_next;
  logic        read_held_next;
  logic [2:0]  write_register;
  logic [31:0] read_value;

  assign address_accept = s_axi_awvalid & s_axi_awready;
  assign data_accept = s_axi_wvalid & s_axi_wready;
  assign read_accept = s_axi_arvalid & s_axi_arready;
  assign response_done = s_axi_bvalid & s_axi_bready;
  assign read_done = s_axi_rvalid & s_axi_rready;

  // write handshake
  assign address_held_next = address_accept | (address_held & !response_done);
  assign data_held_next = data_accept | (data_held & !response_done);
  assign write_go = address_held & data_held & !s_axi_bvalid;
  assign write_error = |write_address[7:5];
  assign write_register = write_address[4:2];

  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= OKAY;
    end else begin
      address_held  <= address_held_next;
      data_held     <= data_held_next;
      s_axi_awready <= !address_held_next;
      s_axi_wready  <= !data_held_next;
      s_axi_bvalid  <= write_go | (s_axi_bvalid & !s_axi_bready);
      if (write_go)
        s_axi_bresp <= write_error ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (address_accept)
      write_address <= s_axi_awaddr[7:2];
    if (data_accept) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // registers
  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      enable_bit  <= 1'b0;
      clear_pulse <= 1'b0;
      scratch     <= 32'd0;
    end else begin
      clear_pulse <= write_go & !write_error & (write_register == COMMAND) & write_strobe[0] & write_data[0];
      if (write_go & !write_error & (write_register == CTRL) & write_strobe[0])
        enable_bit <= write_data[0];
      for (int b = 0; b < 4; b++)
        if (write_go & !write_error & (write_register == SCRATCH) & write_strobe[b])
          scratch[8*b +: 8] <= write_data[8*b +: 8];
    end
  end

  // The reset register gates both outputs, so the core sees a control reset one aclk edge
  // before these registers are cleared, and a command set in that edge never reaches it.
  assign enable = enable_bit & reset_n;
  assign clear = clear_pulse & reset_n;

  // read handshake
  assign read_held_next = read_accept | (read_held & !read_done);
  assign read_go = read_held & !s_axi_rvalid;
  assign read_error = |read_address[7:5];

  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      read_held     <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= OKAY;
    end else begin
      read_held     <= read_held_next;
      s_axi_arready <= !read_held_next;
      s_axi_rvalid  <= read_go | (s_axi_rvalid & !s_axi_rready);
      if (read_go)
        s_axi_rresp <= read_error ? SLVERR : OKAY;
    end
  end

  // core counters read zero while the core is in reset
  always_comb begin
    case (read_address[4:2])
      CTRL:    read_value = {31'b0, enable_bit};
      STATUS:  read_value = {26'b0, status};
      PASSES:  read_value = core_reset_n ? passes : 32'd0;
      RESULTS: read_value = core_reset_n ? results : 32'd0;
      STARVED: read_value = core_reset_n ? starved : 32'd0;
      CONFIG:  read_value = CONFIG_VALUE;
      SCRATCH: read_value = scratch;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge s_axi_aclk) begin
    if (read_accept)
      read_address <= s_axi_araddr[7:2];
    if (read_go)
      s_axi_rdata <= read_error ? 32'd0 : read_value;
  end

endmodule
