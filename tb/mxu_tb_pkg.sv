package mxu_tb_pkg;

  localparam int TILES = 8;
  localparam int LANES = 16;
  localparam int COLUMNS = 16;
  localparam int ACTIVATIONS = TILES * LANES;
  localparam int STEPS_PER_PASS = 256;
  localparam int WORDS_PER_PASS = TILES * COLUMNS;
  localparam int MAX_PASSES = 4;
  localparam int MAX_STEPS = MAX_PASSES * STEPS_PER_PASS;
  localparam int RING_ENTRIES = 256;
  localparam int RESULT_SLOTS = 12;
  localparam int RESULT_LATENCY = 9;

  // case file layout, in 128-bit lines, as the model writes it
  localparam int LINE_PASS = 1;
  localparam int LINE_WEIGHTS = 16;
  localparam int LINE_EXPECT = LINE_WEIGHTS + MAX_PASSES * WORDS_PER_PASS;
  localparam int LINE_TIMING = LINE_EXPECT + MAX_PASSES * 16;
  localparam int LINE_FIRES = LINE_TIMING + 8;
  localparam int CASE_LINES = LINE_FIRES + MAX_STEPS / 4;

  localparam int MODE_RANDOM = 0;
  localparam int MODE_ZERO = 1;
  localparam int MODE_ONES = 2;
  localparam int MODE_INVERT = 3;
  localparam int MODE_FULL = 4;
  localparam int MODE_EDGES = 5;

  // register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_PASSES = 8'h0C;
  localparam logic [7:0] REG_RESULTS = 8'h10;
  localparam logic [7:0] REG_STARVED = 8'h14;
  localparam logic [7:0] REG_CONFIG = 8'h18;
  localparam logic [7:0] REG_SCRATCH = 8'h1C;
  localparam logic [31:0] CONFIG_VALUE = {11'd0, 5'(RESULT_SLOTS), 4'd0, 4'(TILES), 3'd0, 5'(COLUMNS)};
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_RING_EMPTY = 1;
  localparam int STATUS_RING_FULL = 2;
  localparam int STATUS_HALF0_FULL = 3;
  localparam int STATUS_HALF1_FULL = 4;
  localparam int STATUS_LOADING = 5;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef logic [8*ACTIVATIONS-1:0] step_t;
  typedef logic [24*COLUMNS-1:0] result_t;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int step_width(input step_t activations);
    logic [7:0] combined;
    combined = '0;
    for (int i = 0; i < ACTIVATIONS; i++)
      combined = combined | activations[8*i +: 8];
    for (int bit_index = 7; bit_index > 0; bit_index--)
      if (combined[bit_index])
        return bit_index + 1;
    return 1;
  endfunction

  function automatic logic [255:0] beat_of(input step_t activations, input int beat);
    logic [255:0] value;
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < 4; k++)
        value[32*tile + 8*k +: 8] = activations[8*(LANES*tile + 4*beat + k) +: 8];
    return value;
  endfunction

  function automatic logic [31:0] signature_add(input logic [31:0] signature, input result_t result);
    logic [31:0] value;
    value = signature;
    for (int column = 0; column < COLUMNS; column++)
      value = (value * 32'h0100_0193) ^ {8'd0, result[24*column +: 24]};
    return value;
  endfunction

endpackage
