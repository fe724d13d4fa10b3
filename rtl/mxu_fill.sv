module mxu_fill (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       act_valid,
  output logic       act_ready,
  input  logic       step_issue,
  input  logic       ring_full,
  output logic [3:0] slot_load,
  output logic       write_load,
  output logic       bank_write,
  output logic       bank_write_next
);

  logic       input_full;
  logic [2:0] assembled;
  logic       write_full;
  logic       accept;
  logic       moving;
  logic       input_full_next;
  logic [2:0] assembled_next;
  logic       write_full_next;
  logic [2:0] held_next;
  logic       transfer_next;
  logic       moving_next;
  logic [3:0] slot_load_next;
  logic       ready_next;

  assign accept = act_valid & act_ready;
  assign moving = |slot_load;

  // state after this cycle
  assign input_full_next = accept | (input_full & !moving);
  assign assembled_next = (write_load ? 3'd0 : assembled) + {2'b0, moving};
  assign write_full_next = write_load | (write_full & !bank_write);
  assign held_next = assembled_next + {2'b0, input_full_next};

  // bank write arbitration, reads first
  assign bank_write_next = write_full & !bank_write & !step_issue & !ring_full;

  // slice enables for the next cycle
  assign transfer_next = (assembled_next == 3'd4) & (!write_full_next | bank_write_next);
  assign moving_next = input_full_next & ((assembled_next != 3'd4) | transfer_next);

  always_comb begin
    for (int b = 0; b < 4; b++)
      slot_load_next[b] = moving_next & (assembled_next[1:0] == 2'(b));
  end

  assign ready_next = !(write_full_next & (held_next >= 3'd4));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_full <= 1'b0;
      assembled  <= 3'd0;
      write_full <= 1'b0;
      bank_write <= 1'b0;
      slot_load  <= 4'b0;
      write_load <= 1'b0;
      act_ready  <= 1'b0;
    end else begin
      input_full <= input_full_next;
      assembled  <= assembled_next;
      write_full <= write_full_next;
      bank_write <= bank_write_next;
      slot_load  <= slot_load_next;
      write_load <= transfer_next;
      act_ready  <= ready_next;
    end
  end

endmodule
