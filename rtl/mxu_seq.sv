module mxu_seq
  import mxu_pkg::*;
#(
  parameter int SLOTS = 12
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        clear,

  // ring
  input  logic        bank_write,
  input  logic        bank_write_next,
  output logic        step_issue,
  output logic        ring_full,
  output logic        bank_enable,
  output logic [7:0]  bank_address,
  output logic [7:0]  write_pointer,
  output logic [7:0]  read_next,
  input  logic [2:0]  table_width,
  input  logic [2:0]  fill_width,

  // tiles
  output logic        step_start,
  output logic [2:0]  step_width,
  output logic        capture,

  // weight load
  input  logic [1:0]  half_full,
  input  logic        weights_busy,
  output logic        word_issue,
  output logic [7:0]  word_address,
  output logic [2:0]  word_tile,
  output logic [3:0]  word_column,
  output logic        word_last,

  // results
  input  logic        result_valid,
  input  logic        result_leave,

  // status and counters
  output logic [5:0]  status,
  output logic [31:0] passes,
  output logic [31:0] results,
  output logic [31:0] starved
);

  localparam int WORDS = TILES * COLUMNS;

  logic        enable_sampled;
  logic        clear_follow;
  logic        clear_edge;
  logic [2:0]  planes;
  logic [2:0]  width_head;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic        stored_any;
  logic [3:0]  free_slots;
  logic        slot_free;
  logic        slot_return;
  logic        loading;
  logic        running;
  logic        load_half;
  logic [6:0]  word_index;
  logic [7:0]  steps;
  logic [5:0]  plane_done;
  logic        idle;
  logic        load_start;
  logic        last_plane;
  logic        starve;
  logic        head_written;
  logic        next_written;
  logic [2:0]  width_head_next;
  logic        slots_all_free;

  // issue loop
  assign idle = planes == 3'd0;
  assign step_issue = idle & running & stored_any & slot_free & enable_sampled;
  assign load_start = idle & !loading & !running & half_full[load_half] & enable_sampled;
  assign word_issue = loading | load_start;

  // a step written in this cycle can issue in the next, so its width bypasses the table
  assign head_written = bank_write & !stored_any;
  assign next_written = bank_write & (stored == 9'd1);

  always_comb begin
    if (step_issue)
      width_head_next = next_written ? fill_width : table_width;
    else
      width_head_next = head_written ? fill_width : width_head;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      planes <= 3'd0;
    else if (step_issue)
      planes <= width_head;
    else if (!idle)
      planes <= planes - 3'd1;
  end

  always_ff @(posedge clk) begin
    width_head <= width_head_next;
  end

  // ring pointers and stored steps
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer  <= 8'd0;
      read_next     <= 8'd1;
      write_pointer <= 8'd0;
      stored        <= 9'd0;
      stored_any    <= 1'b0;
      ring_full     <= 1'b0;
    end else begin
      if (step_issue) begin
        read_pointer <= read_pointer + 8'd1;
        read_next    <= read_next + 8'd1;
      end
      if (bank_write)
        write_pointer <= write_pointer + 8'd1;
      if (bank_write & !step_issue)
        stored <= stored + 9'd1;
      else if (!bank_write & step_issue)
        stored <= stored - 9'd1;
      stored_any <= bank_write | (|stored[8:1]) | (stored_any & !step_issue);
      ring_full  <= !step_issue & (stored[8] | ((stored == 9'd255) & bank_write));
    end
  end

  // result slots, returned one cycle after the result leaves
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_return <= 1'b0;
      free_slots  <= 4'(SLOTS);
      slot_free   <= 1'b1;
    end else begin
      slot_return <= result_leave;
      if (slot_return & !step_issue)
        free_slots <= free_slots + 4'd1;
      else if (!slot_return & step_issue)
        free_slots <= free_slots - 4'd1;
      slot_free <= slot_return | (free_slots > 4'd1) | (slot_free & !step_issue);
    end
  end

  // pass state and weight words
  assign word_last = word_index == 7'(WORDS - 1);
  assign word_address = {load_half, word_index};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loading     <= 1'b0;
      running     <= 1'b0;
      load_half   <= 1'b0;
      word_index  <= 7'd0;
      word_tile   <= 3'd0;
      word_column <= 4'd0;
      steps       <= 8'd0;
    end else begin
      if (word_issue & word_last) begin
        loading     <= 1'b0;
        running     <= 1'b1;
        load_half   <= !load_half;
        word_index  <= 7'd0;
        word_tile   <= 3'd0;
        word_column <= 4'd0;
        steps       <= 8'd0;
      end else if (word_issue) begin
        loading    <= 1'b1;
        word_index <= word_index + 7'd1;
        if (word_column == 4'(COLUMNS - 1)) begin
          word_column <= 4'd0;
          word_tile   <= word_tile + 3'd1;
        end else begin
          word_column <= word_column + 4'd1;
        end
      end
      if (step_issue) begin
        steps <= steps + 8'd1;
        if (steps == 8'd255)
          running <= 1'b0;
      end
    end
  end

  // stage I0 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_enable <= 1'b0;
      step_start  <= 1'b0;
    end else begin
      bank_enable <= step_issue | bank_write_next;
      step_start  <= step_issue;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= step_issue ? read_pointer : write_pointer;
    step_width   <= width_head;
  end

  // last plane to capture, six cycles later (stage R1)
  assign last_plane = (step_issue & (width_head == 3'd0)) | (planes == 3'd1);
  assign capture = plane_done[5];

  always_ff @(posedge clk) begin
    if (!reset_n)
      plane_done <= 6'b0;
    else
      plane_done <= {plane_done[4:0], last_plane};
  end

  // enable and command from the control registers
  always_ff @(posedge clk) begin
    if (!reset_n)
      enable_sampled <= 1'b0;
    else
      enable_sampled <= enable;
  end

  // follows the pulse in reset too, so a pulse that spans the reset is lost
  always_ff @(posedge clk) begin
    clear_follow <= clear;
  end

  assign clear_edge = clear & !clear_follow;

  // counters
  assign starve = idle & running & enable_sampled & slot_free & !stored_any;

  mxu_counter u_passes (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (clear_edge),
    .count   (word_issue & word_last),
    .value   (passes)
  );

  // a result is counted in the cycle after it leaves, which keeps res_ready out of the counter
  mxu_counter u_results (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (clear_edge),
    .count   (slot_return),
    .value   (results)
  );

  mxu_counter u_starved (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (clear_edge),
    .count   (starve),
    .value   (starved)
  );

  // status levels
  assign slots_all_free = (free_slots == 4'(SLOTS)) | ((free_slots == 4'(SLOTS - 1)) & slot_return);

  assign status[0] = idle & !word_issue & !step_issue & slots_all_free & !result_valid & !weights_busy;
  assign status[1] = !stored_any;
  assign status[2] = ring_full;
  assign status[3] = half_full[0];
  assign status[4] = half_full[1];
  assign status[5] = word_issue;

endmodule
