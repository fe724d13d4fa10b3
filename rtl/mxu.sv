module mxu
  import mxu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [255:0] act_data,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [127:0] wgt_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [383:0] res_data,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int QUEUE_ENTRIES = 12;
  localparam int TILE_SCAN = TILES * SCAN_TILE;
  localparam int TILE_PSUM = COLUMNS * PSUM_BITS;

  logic                         core_sync_n;
  logic                         control_sync_n;
  logic                         core_reset_n;
  logic                         control_reset_n;
  logic                         fill_ready;
  logic                         wload_ready;
  logic                         result_valid;
  logic                         awready;
  logic                         wready;
  logic                         bvalid;
  logic                         arready;
  logic                         rvalid;
  logic                         step_issue;
  logic                         ring_full;
  logic [3:0]                   slot_load;
  logic                         write_load;
  logic                         act_bank_write;
  logic                         act_bank_write_next;
  logic                         act_bank_enable;
  logic [7:0]                   act_bank_address;
  logic [7:0]                   write_pointer;
  logic [7:0]                   read_next;
  logic [8*TILES-1:0]           slice_or;
  logic [2:0]                   fill_width;
  logic [2:0]                   table_width;
  logic                         step_start;
  logic [2:0]                   step_width;
  logic                         capture;
  logic [1:0]                   half_full;
  logic                         weights_busy;
  logic                         word_issue;
  logic [7:0]                   word_address;
  logic [2:0]                   word_tile;
  logic [3:0]                   word_column;
  logic                         word_last;
  logic                         wgt_bank_enable;
  logic                         wgt_bank_write;
  logic [7:0]                   wgt_bank_address;
  logic [127:0]                 wgt_bank_write_data;
  logic [127:0]                 wgt_bank_read_data;
  logic [TILES-1:0]             tile_write;
  logic [3:0]                   tile_column;
  logic [127:0]                 tile_word;
  logic [TILES*TILE_PSUM-1:0]   psum;
  logic                         sum_valid;
  logic [383:0]                 sum_data;
  logic                         result_leave;
  logic                         enable;
  logic                         clear;
  logic [5:0]                   status;
  logic [31:0]                  passes;
  logic [31:0]                  results;
  logic [31:0]                  starved;

  // reset synchronizers and tree
  mxu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_sync_n)
  );

  mxu_reset_sync u_control_reset_sync (
    .clk         (s_axi_aclk),
    .reset_pin_n (s_axi_aresetn),
    .test_mode   (test_mode),
    .reset_n     (control_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_sync_n;
  end

  always_ff @(posedge s_axi_aclk) begin
    control_reset_n <= control_sync_n;
  end

  // no handshake while the pin is low
  assign act_ready = fill_ready & core_sync_n;
  assign wgt_ready = wload_ready & core_sync_n;
  assign res_valid = result_valid & core_sync_n;
  assign s_axi_awready = awready & control_sync_n;
  assign s_axi_wready = wready & control_sync_n;
  assign s_axi_bvalid = bvalid & control_sync_n;
  assign s_axi_arready = arready & control_sync_n;
  assign s_axi_rvalid = rvalid & control_sync_n;

  // activation fill
  mxu_fill u_fill (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .act_valid       (act_valid),
    .act_ready       (fill_ready),
    .step_issue      (step_issue),
    .ring_full       (ring_full),
    .slot_load       (slot_load),
    .write_load      (write_load),
    .bank_write      (act_bank_write),
    .bank_write_next (act_bank_write_next)
  );

  mxu_width u_width (
    .clk           (clk),
    .slice_or      (slice_or),
    .table_write   (act_bank_write),
    .write_address (write_pointer),
    .read_address  (read_next),
    .width         (fill_width),
    .read_width    (table_width)
  );

  // issue
  mxu_seq #(
    .SLOTS (QUEUE_ENTRIES)
  ) u_seq (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .enable          (enable),
    .clear           (clear),
    .bank_write      (act_bank_write),
    .bank_write_next (act_bank_write_next),
    .step_issue      (step_issue),
    .ring_full       (ring_full),
    .bank_enable     (act_bank_enable),
    .bank_address    (act_bank_address),
    .write_pointer   (write_pointer),
    .read_next       (read_next),
    .table_width     (table_width),
    .fill_width      (fill_width),
    .step_start      (step_start),
    .step_width      (step_width),
    .capture         (capture),
    .half_full       (half_full),
    .weights_busy    (weights_busy),
    .word_issue      (word_issue),
    .word_address    (word_address),
    .word_tile       (word_tile),
    .word_column     (word_column),
    .word_last       (word_last),
    .result_valid    (result_valid),
    .result_leave    (result_leave),
    .status          (status),
    .passes          (passes),
    .results         (results),
    .starved         (starved)
  );

  // weight link and bank
  mxu_wload u_wload (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .wgt_valid       (wgt_valid),
    .wgt_ready       (wload_ready),
    .wgt_data        (wgt_data),
    .word_issue      (word_issue),
    .word_address    (word_address),
    .word_tile       (word_tile),
    .word_column     (word_column),
    .word_last       (word_last),
    .half_full       (half_full),
    .busy            (weights_busy),
    .bank_enable     (wgt_bank_enable),
    .bank_write      (wgt_bank_write),
    .bank_address    (wgt_bank_address),
    .bank_write_data (wgt_bank_write_data),
    .bank_read_data  (wgt_bank_read_data),
    .tile_write      (tile_write),
    .tile_column     (tile_column),
    .tile_word       (tile_word)
  );

  mxu_sram u_wgt_bank (
    .clk          (clk),
    .chip_enable  (wgt_bank_enable),
    .write_enable (wgt_bank_write),
    .address      (wgt_bank_address),
    .write_data   (wgt_bank_write_data),
    .read_data    (wgt_bank_read_data)
  );

  // slots, one per tile
  for (genvar t = 0; t < TILES; t++) begin : g_slot
    logic         step_start_slot;
    logic [2:0]   step_width_slot;
    logic [127:0] write_word;
    logic [127:0] act_word;

    // Stage I1 copy of start and width, placed next to the tile. The keep attribute stops
    // synthesis from merging the eight copies.
    (* keep *) always_ff @(posedge clk) begin
      if (!core_reset_n)
        step_start_slot <= 1'b0;
      else
        step_start_slot <= step_start;
    end

    (* keep *) always_ff @(posedge clk) begin
      step_width_slot <= step_width;
    end

    mxu_fill_slice u_fill_slice (
      .clk        (clk),
      .scan_en    (scan_en),
      .act_data   (act_data[32*t +: 32]),
      .input_load (fill_ready),
      .slot_load  (slot_load),
      .write_load (write_load),
      .write_word (write_word),
      .write_or   (slice_or[8*t +: 8])
    );

    mxu_sram u_act_bank (
      .clk          (clk),
      .chip_enable  (act_bank_enable),
      .write_enable (act_bank_write),
      .address      (act_bank_address),
      .write_data   (write_word),
      .read_data    (act_word)
    );

    mxu_tile u_tile (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .step_start  (step_start_slot),
      .step_width  (step_width_slot),
      .act_word    (act_word),
      .wgt_write   (tile_write[t]),
      .wgt_column  (tile_column),
      .wgt_word    (tile_word),
      .psum        (psum[t*TILE_PSUM +: TILE_PSUM]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[SCAN_TILE*t +: SCAN_TILE]),
      .scan_out    (scan_out[SCAN_TILE*t +: SCAN_TILE])
    );
  end

  // the top's own chains are stitched by the flow
  assign scan_out[23:TILE_SCAN] = '0;

  // reduction and results
  mxu_reduce u_reduce (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .capture   (capture),
    .psum      (psum),
    .sum_valid (sum_valid),
    .sum_data  (sum_data)
  );

  mxu_result #(
    .ENTRIES (QUEUE_ENTRIES)
  ) u_result (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .sum_valid (sum_valid),
    .sum_data  (sum_data),
    .res_ready (res_ready),
    .res_valid (result_valid),
    .res_data  (res_data),
    .leave     (result_leave)
  );

  // control registers
  mxu_regs #(
    .ENTRIES (QUEUE_ENTRIES)
  ) u_regs (
    .s_axi_aclk    (s_axi_aclk),
    .reset_n       (control_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .enable        (enable),
    .clear         (clear),
    .core_reset_n  (core_reset_n),
    .status        (status),
    .passes        (passes),
    .results       (results),
    .starved       (starved)
  );

endmodule
