module mxu_wload
  import mxu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // weight link
  input  logic             wgt_valid,
  output logic             wgt_ready,
  input  logic [127:0]     wgt_data,

  // words issued by the sequencer
  input  logic             word_issue,
  input  logic [7:0]       word_address,
  input  logic [2:0]       word_tile,
  input  logic [3:0]       word_column,
  input  logic             word_last,
  output logic [1:0]       half_full,
  output logic             busy,

  // weight bank
  output logic             bank_enable,
  output logic             bank_write,
  output logic [7:0]       bank_address,
  output logic [127:0]     bank_write_data,
  input  logic [127:0]     bank_read_data,

  // broadcast to the tiles
  output logic [TILES-1:0] tile_write,
  output logic [3:0]       tile_column,
  output logic [127:0]     tile_word
);

  localparam int WORDS = TILES * COLUMNS;

  logic        input_clk;
  logic        word_clk;
  logic        input_full;
  logic        fill_half;
  logic [6:0]  fill_count;
  logic        accept;
  logic        input_full_next;
  logic        fill_done;
  logic        fill_half_next;
  logic [6:0]  fill_count_next;
  logic [1:0]  half_full_next;
  logic        write_next;
  logic        read_first;
  logic        read_second;
  logic        last_first;
  logic [2:0]  tile_first;
  logic [2:0]  tile_second;
  logic [3:0]  column_first;
  logic [3:0]  column_second;
  logic        written;

  assign accept = wgt_valid & wgt_ready;

  // input register
  mxu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    bank_write_data <= wgt_data;
  end

  // fill state after this cycle
  assign input_full_next = accept | (input_full & !bank_write);
  assign fill_done = bank_write & (fill_count == 7'(WORDS - 1));
  assign fill_half_next = fill_half ^ fill_done;
  assign fill_count_next = fill_done ? 7'd0 : fill_count + {6'b0, bank_write};

  // a half is free after the read of the last word of its load
  always_comb begin
    for (int h = 0; h < 2; h++)
      half_full_next[h] = (half_full[h] | (fill_done & (fill_half == 1'(h)))) & !(read_first & last_first & (bank_address[7] == 1'(h)));
  end

  // load reads have priority over link writes
  assign write_next = input_full_next & !word_issue & !half_full_next[fill_half_next];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_full  <= 1'b0;
      fill_half   <= 1'b0;
      fill_count  <= 7'd0;
      half_full   <= 2'b0;
      wgt_ready   <= 1'b0;
      bank_enable <= 1'b0;
      bank_write  <= 1'b0;
    end else begin
      input_full  <= input_full_next;
      fill_half   <= fill_half_next;
      fill_count  <= fill_count_next;
      half_full   <= half_full_next;
      wgt_ready   <= !input_full_next | write_next;
      bank_enable <= word_issue | write_next;
      bank_write  <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (word_issue)
      bank_address <= word_address;
    else
      bank_address <= {fill_half_next, fill_count_next};
  end

  // read pipeline, stages I1 and I2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_first  <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_first  <= word_issue;
      read_second <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    last_first    <= word_last;
    tile_first    <= word_tile;
    column_first  <= word_column;
    tile_second   <= tile_first;
    column_second <= column_first;
  end

  // weight word register, at the tile pins in W3
  mxu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_second),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    tile_word <= bank_read_data;
  end

  always_ff @(posedge clk) begin
    tile_column <= column_second;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_write <= '0;
      written    <= 1'b0;
    end else begin
      for (int t = 0; t < TILES; t++)
        tile_write[t] <= read_second & (tile_second == 3'(t));
      written <= |tile_write;
    end
  end

  assign busy = read_first | read_second | (|tile_write) | written;

endmodule
