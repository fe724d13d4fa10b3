`timescale 1ns / 1ps

module mxu_tb;
  import mxu_tb_pkg::*;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic act_valid = 1'b0;
  logic act_ready;
  logic [255:0] act_data = '0;
  logic wgt_valid = 1'b0;
  logic wgt_ready;
  logic [127:0] wgt_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [383:0] res_data;
  logic s_axi_aclk = 1'b0;
  logic s_axi_aresetn = 1'b1;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  mxu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (wgt_ready),
    .wgt_data      (wgt_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state and reporting
  string test_name = "";
  int errors = 0;
  int seed_value = 0;
  logic [31:0] random_state = 32'h1;
  real half_period = 0.5;
  int count_results = 0;
  int count_act_beats = 0;
  int count_wgt_words = 0;
  int count_axi = 0;
  int count_ready_predictions = 0;
  int count_issues = 0;
  int count_reset_samples = 0;
  int count_status = 0;

  int cycle = 0;
  int acycle = 0;

  bit finished = 1'b0;

  function automatic void fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= 40)
      $display("ERROR %0t, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = xorshift(random_state);
    return random_state % limit;
  endfunction

  // clocks: s_axi_aclk rises with every second rising edge of clk
  bit aclk_phase = 1'b0;
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      half_period = period / 2.0;
    forever begin
      #(half_period);
      clk = 1'b1;
      s_axi_aclk = !aclk_phase;
      aclk_phase = !aclk_phase;
      #(half_period);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;
  always @(posedge s_axi_aclk)
    acycle <= acycle + 1;

  // case data
  logic [127:0] case_lines [CASE_LINES];
  int case_passes = 0;
  int case_act_start = 0;
  bit case_pressure = 1'b0;
  int pass_mode [MAX_PASSES];
  int pass_source [MAX_PASSES];
  logic [31:0] pass_seed [MAX_PASSES];
  int pass_wgt_start [MAX_PASSES];
  int pass_wgt_gap [MAX_PASSES];
  step_t steps [MAX_STEPS];
  int widths [MAX_STEPS];
  logic [127:0] weights [MAX_PASSES][WORDS_PER_PASS];
  result_t expected [MAX_STEPS];
  logic [31:0] case_signature [MAX_PASSES];
  int case_cycles = 0;
  int case_starved = 0;
  int case_fire [MAX_STEPS];

  function automatic void make_steps(input int pass);
    logic [31:0] state;
    int width;
    int forced;
    bit dense;
    logic [7:0] mask;
    logic [7:0] value;
    state = pass_seed[pass] == 0 ? 32'h1 : pass_seed[pass];
    for (int s = 0; s < STEPS_PER_PASS; s++) begin
      int index;
      index = STEPS_PER_PASS * pass + s;
      if (pass_mode[pass] == MODE_INVERT) begin
        steps[index] = ~steps[STEPS_PER_PASS * pass_source[pass] + s];
        continue;
      end
      if (pass_mode[pass] == MODE_RANDOM || pass_mode[pass] == MODE_EDGES) begin
        state = xorshift(state);
        width = 1 + int'(state % 8);
      end else if (pass_mode[pass] == MODE_FULL) begin
        width = 8;
      end else begin
        width = 1;
      end
      dense = pass_mode[pass] == MODE_EDGES && (s < 2 || s >= STEPS_PER_PASS - 2);
      if (dense)
        width = 8;
      mask = 8'((9'd1 << width) - 9'd1);
      for (int i = 0; i < ACTIVATIONS; i++) begin
        state = xorshift(state);
        value = state[7:0] & mask;
        if (pass_mode[pass] == MODE_ZERO)
          value = '0;
        if (dense)
          value[0] = 1'b1;
        steps[index][8*i +: 8] = value;
      end
      state = xorshift(state);
      forced = int'(state % ACTIVATIONS);
      if (pass_mode[pass] != MODE_ZERO)
        steps[index][8*forced + width - 1] = 1'b1;
    end
  endfunction

  function automatic result_t dot_products(input step_t activations, input int pass);
    result_t result;
    for (int column = 0; column < COLUMNS; column++) begin
      int total;
      total = 0;
      for (int tile = 0; tile < TILES; tile++)
        for (int lane = 0; lane < LANES; lane++)
          total += int'(activations[8*(LANES*tile + lane) +: 8])
                   * int'($signed(weights[pass][COLUMNS*tile + column][8*lane +: 8]));
      result[24*column +: 24] = total[23:0];
    end
    return result;
  endfunction

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    foreach (case_lines[i])
      case_lines[i] = '0;
    $readmemh(path, case_lines);
    if (case_lines[0][31:16] != 16'd1 || case_lines[0][15:0] == 0 || case_lines[0][15:0] > MAX_PASSES) begin
      fail({"case file ", path, " is missing or unreadable"});
      finish_run();
    end
    case_passes = int'(case_lines[0][15:0]);
    case_act_start = int'(case_lines[0][63:32]);
    case_pressure = case_lines[0][64];
    for (int pass = 0; pass < case_passes; pass++) begin
      logic [127:0] line;
      logic [31:0] signature;
      line = case_lines[LINE_PASS + pass];
      pass_seed[pass] = line[31:0];
      pass_mode[pass] = int'(line[39:32]);
      pass_source[pass] = int'(line[47:40]);
      pass_wgt_start[pass] = int'(line[95:64]);
      pass_wgt_gap[pass] = int'(line[127:96]);
      for (int word = 0; word < WORDS_PER_PASS; word++)
        weights[pass][word] = case_lines[LINE_WEIGHTS + WORDS_PER_PASS * pass + word];
      make_steps(pass);
      signature = '0;
      for (int s = 0; s < STEPS_PER_PASS; s++) begin
        int index;
        index = STEPS_PER_PASS * pass + s;
        widths[index] = step_width(steps[index]);
        expected[index] = dot_products(steps[index], pass);
        signature = signature_add(signature, expected[index]);
      end
      line = case_lines[LINE_EXPECT + 16 * pass];
      case_signature[pass] = line[31:0];
      if (signature != case_signature[pass])
        fail($sformatf("pass %0d: bench results disagree with the model's signature", pass));
      for (int slot = 0; slot < 4; slot++) begin
        int s;
        result_t model_result;
        s = STEPS_PER_PASS * pass + (slot < 2 ? slot : STEPS_PER_PASS - 4 + slot);
        model_result = {case_lines[LINE_EXPECT + 16 * pass + 3 + 3 * slot],
                        case_lines[LINE_EXPECT + 16 * pass + 2 + 3 * slot],
                        case_lines[LINE_EXPECT + 16 * pass + 1 + 3 * slot]};
        if (model_result != expected[s])
          fail($sformatf("step %0d: bench result disagrees with the model", s));
      end
    end
    case_cycles = int'(case_lines[LINE_TIMING][31:0]);
    case_starved = int'(case_lines[LINE_TIMING][63:32]);
    for (int s = 0; s < STEPS_PER_PASS * case_passes; s++)
      case_fire[s] = int'(case_lines[LINE_FIRES + s / 4][32*(s % 4) +: 32]);
    $display("case %s: %0d passes, model: %0d cycles, %0d starved", name, case_passes, case_cycles, case_starved);
  endtask

  // activation link driver; with offer_in_reset the first beat is offered while rst_n is low,
  // and act_pause_at (if not negative) stops the offers once that many beats have been sent
  bit stop_links_at_reset = 1'b0;
  bit offer_in_reset = 1'b0;
  int act_steps = 0;
  int act_sent = 0;
  int act_from = 0;
  int act_idle_pct = 0;
  int act_pause_at = -1;
  always @(posedge clk) begin
    int sent;
    sent = act_sent;
    if (act_valid && act_ready) begin
      sent++;
      count_act_beats++;
    end
    if (!rst_n) begin
      act_valid <= 1'b0;
      sent = 0;
      if (stop_links_at_reset)
        act_steps = 0;
      if (offer_in_reset && act_steps > 0) begin
        act_valid <= 1'b1;
        act_data <= beat_of(steps[0], 0);
      end
    end else if (!(act_valid && !act_ready)) begin
      if (sent < 4 * act_steps && cycle + 1 >= act_from && (act_pause_at < 0 || sent < act_pause_at)
          && random_below(100) >= act_idle_pct) begin
        act_valid <= 1'b1;
        act_data <= beat_of(steps[(sent / 4) % (STEPS_PER_PASS * case_passes)], sent % 4);
      end else begin
        act_valid <= 1'b0;
        act_data <= {8{random_state}};
      end
    end
    act_sent = sent;
  end

  // weight link driver; with wgt_paced the case's start cycles and gaps apply
  int wgt_words = 0;
  int wgt_sent = 0;
  int wgt_next = 0;
  int wgt_idle_pct = 0;
  int wgt_base = 0;
  bit wgt_paced = 1'b0;
  int wgt_accept_cycle = 0;
  always @(posedge clk) begin
    int sent;
    sent = wgt_sent;
    if (wgt_valid && wgt_ready) begin
      sent++;
      count_wgt_words++;
      wgt_accept_cycle = cycle;
      if (wgt_paced) begin
        wgt_next = cycle + 1 + pass_wgt_gap[(sent - 1) / WORDS_PER_PASS];
        if (sent % WORDS_PER_PASS == 0 && sent / WORDS_PER_PASS < case_passes)
          wgt_next = larger(wgt_next, wgt_base + pass_wgt_start[sent / WORDS_PER_PASS]);
      end
    end
    if (!rst_n) begin
      wgt_valid <= 1'b0;
      sent = 0;
      if (stop_links_at_reset)
        wgt_words = 0;
      if (offer_in_reset && wgt_words > 0) begin
        wgt_valid <= 1'b1;
        wgt_data <= weights[0][0];
      end
    end else if (!(wgt_valid && !wgt_ready)) begin
      if (sent < wgt_words && cycle + 1 >= wgt_next && random_below(100) >= wgt_idle_pct) begin
        wgt_valid <= 1'b1;
        wgt_data <= weights[(sent / WORDS_PER_PASS) % case_passes][sent % WORDS_PER_PASS];
      end else begin
        wgt_valid <= 1'b0;
        wgt_data <= {4{random_state}};
      end
    end
    wgt_sent = sent;
  end

  function automatic int larger(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // res_ready of the back-pressure case, as the model gives it
  function automatic bit ready_pattern(input int case_cycle);
    logic [31:0] hash;
    hash = 32'(case_cycle) * 32'h9E37_79B1;
    if (case_cycle < 0)
      return 1'b1;
    case ((case_cycle / 48) % 4)
      0: return 1'b0;
      1: return case_cycle % 2 == 1;
      2: return 1'b1;
      default: return hash[16];
    endcase
  endfunction

  // result ready: 0 high, 1 toggled every cycle, 2 random, 3 low, 4 changing phases, 5 the case's pattern,
  // 6 high for the next res_budget transfers
  int res_mode = 0;
  int res_phase = 0;
  int res_phase_end = 0;
  int res_budget = 0;
  always @(posedge clk) begin
    int mode;
    mode = res_mode;
    if (res_mode == 4) begin
      if (cycle >= res_phase_end) begin
        res_phase = int'(random_below(4));
        res_phase_end = cycle + 32 + int'(random_below(200));
      end
      mode = res_phase;
    end
    case (mode)
      5: res_ready <= ready_pattern(cycle + 1 - timing_base);
      6: begin
        if (res_valid && res_ready)
          res_budget--;
        res_ready <= res_budget > 0;
      end
      0: res_ready <= 1'b1;
      1: res_ready <= !res_ready;
      2: res_ready <= random_below(2) == 0;
      default: res_ready <= 1'b0;
    endcase
  end

  // a reset pin that falls between two edges is seen at the next one
  bit core_reset_mark = 1'b0;
  bit control_reset_mark = 1'b0;
  int axi_epoch = 0;
  always @(negedge rst_n)
    core_reset_mark = 1'b1;
  always @(negedge s_axi_aresetn) begin
    control_reset_mark = 1'b1;
    axi_epoch++;
  end

  // no handshake output is high while its reset pin is low
  bit reset_checks_on = 1'b0;
  always begin
    @(clk or rst_n or s_axi_aresetn);
    #0.001;
    if (reset_checks_on) begin
      if (!rst_n) begin
        count_reset_samples++;
        if (act_ready || wgt_ready || res_valid)
          fail($sformatf("rst_n low with act_ready %b wgt_ready %b res_valid %b", act_ready, wgt_ready, res_valid));
      end
      if (!s_axi_aresetn) begin
        count_reset_samples++;
        if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
          fail($sformatf("s_axi_aresetn low with awready %b wready %b bvalid %b arready %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
    end
  end

  // result scoreboard and the issue model, one cycle at a time
  int stream_steps = 0;
  int res_count = 0;
  int res_fire_cycle [MAX_STEPS];
  logic [31:0] res_signature = '0;
  bit timing_exact = 1'b0;
  int timing_base = 0;
  int timing_reported = 0;
  int mismatch_reported = 0;
  bit previous_valid = 1'b0;
  int core_edges_out = 0;
  int ready_edge = 4;
  int first_act_edge = 0;
  int first_wgt_edge = 0;
  bit previous_fire = 1'b0;
  logic [383:0] previous_data = '0;

  localparam int LAG = 24;
  bit obs_on = 1'b0;
  bit obs_ready_check = 1'b0;
  int obs_next = 0;
  bit log_act [64];
  bit log_wgt [64];
  bit log_act_ready [64];
  bit log_wgt_ready [64];
  int ob_inferred [MAX_STEPS];
  int ob_inferred_count = 0;
  bit ob_input_full = 1'b0;
  int ob_assembly = 0;
  bit ob_write_full = 1'b0;
  int ob_write_loaded = 0;
  int ob_store_time [MAX_STEPS];
  int ob_written = 0;
  int ob_stored_before = 0;
  int ob_state = 0;
  int ob_load_word = 0;
  int ob_in_pass = 0;
  int ob_passes = 0;
  int ob_counter = 0;
  int ob_issued = 0;
  int ob_word_last = 0;
  bit ob_step_last = 1'b0;
  bit ob_weight_full = 1'b0;
  int ob_weight_cycle = 0;
  int ob_fill_half = 0;
  int ob_fill_count = 0;
  bit ob_half_full [2];
  int ob_freed = 0;
  bit ob_act_ready = 1'b0;
  bit ob_wgt_ready = 1'b0;
  int ob_bubbles = 0;
  int ob_starved = 0;
  int ob_reported = 0;

  localparam int OB_WAIT = 0;
  localparam int OB_LOAD = 1;
  localparam int OB_RUN = 2;

  function automatic void observer_clear(input int first_cycle);
    obs_next = first_cycle;
    ob_inferred_count = 0;
    ob_input_full = 1'b0;
    ob_assembly = 0;
    ob_write_full = 1'b0;
    ob_write_loaded = 0;
    ob_written = 0;
    ob_stored_before = 0;
    ob_state = OB_WAIT;
    ob_load_word = 0;
    ob_in_pass = 0;
    ob_passes = 0;
    ob_counter = 0;
    ob_issued = 0;
    ob_word_last = -1;
    ob_step_last = 1'b0;
    ob_weight_full = 1'b0;
    ob_weight_cycle = 0;
    ob_fill_half = 0;
    ob_fill_count = 0;
    ob_half_full[0] = 1'b0;
    ob_half_full[1] = 1'b0;
    ob_freed = 0;
    ob_act_ready = 1'b1;
    ob_wgt_ready = 1'b1;
    ob_bubbles = 0;
    ob_starved = 0;
    ob_reported = 0;
  endfunction

  function automatic void observer_fail(input string message);
    ob_reported++;
    if (ob_reported <= 10)
      fail(message);
    else
      errors++;
  endfunction

  // the issue cycle of each step is inferred from its result, which leaves the port
  // w + 9 cycles after issue while res_ready is high. The fill, ring, weight link and
  // slots follow the specification from the observed transfers.
  function automatic void observe(input int c);
    int slot;
    bit bank_read;
    int load_read;
    int stored_count;
    bit slot_free;
    bit issue_now;
    int word_issued;
    bit step_issued;
    bit complete;
    bit running;
    bit bank_write;
    bit transfer;
    bit move;
    bit weight_write;

    slot = c & 63;
    if (obs_ready_check) begin
      count_ready_predictions += 2;
      if (log_act_ready[slot] != ob_act_ready)
        observer_fail($sformatf("cycle %0d: act_ready %b, the specification gives %b", c - timing_base, log_act_ready[slot], ob_act_ready));
      if (log_wgt_ready[slot] != ob_wgt_ready)
        observer_fail($sformatf("cycle %0d: wgt_ready %b, the specification gives %b", c - timing_base, log_wgt_ready[slot], ob_wgt_ready));
    end

    bank_read = ob_step_last;
    load_read = ob_word_last;
    while (ob_stored_before < ob_written && ob_store_time[ob_stored_before] <= c)
      ob_stored_before++;
    stored_count = ob_stored_before - ob_issued;
    while (ob_freed < res_count && ob_freed < ob_inferred_count && res_fire_cycle[ob_freed] <= c - 2)
      ob_freed++;
    slot_free = ob_issued - ob_freed < RESULT_SLOTS;
    issue_now = ob_issued < ob_inferred_count && ob_inferred[ob_issued] <= c;
    if (issue_now && ob_inferred[ob_issued] < c)
      observer_fail($sformatf("step %0d issued in cycle %0d, before the previous step's last plane", ob_issued, ob_inferred[ob_issued] - timing_base));

    // issue loop
    word_issued = -1;
    step_issued = 1'b0;
    complete = ob_state == OB_WAIT || (ob_state == OB_RUN && ob_in_pass == STEPS_PER_PASS);
    running = ob_state == OB_RUN && ob_in_pass < STEPS_PER_PASS;
    if (ob_state == OB_LOAD) begin
      if (issue_now)
        observer_fail($sformatf("step %0d issued in cycle %0d during a weight load", ob_issued, c - timing_base));
      word_issued = ob_load_word;
      ob_load_word++;
      if (ob_load_word == WORDS_PER_PASS) begin
        ob_state = OB_RUN;
        ob_in_pass = 0;
        ob_passes++;
      end
    end else if (ob_counter != 0) begin
      if (issue_now)
        observer_fail($sformatf("step %0d issued in cycle %0d, %0d cycles before the previous step's last plane ends", ob_issued, c - timing_base, ob_counter));
      ob_counter--;
    end else if (complete && ob_half_full[ob_passes % 2]) begin
      if (issue_now)
        observer_fail($sformatf("step %0d issued in cycle %0d, where the next load starts", ob_issued, c - timing_base));
      ob_state = OB_LOAD;
      word_issued = 0;
      ob_load_word = 1;
    end else if (issue_now) begin
      if (!running)
        observer_fail($sformatf("step %0d issued in cycle %0d with no pass running", ob_issued, c - timing_base));
      else if (stored_count == 0)
        observer_fail($sformatf("step %0d issued in cycle %0d before it was stored", ob_issued, c - timing_base));
      else if (!slot_free)
        observer_fail($sformatf("step %0d issued in cycle %0d with no result slot free", ob_issued, c - timing_base));
    end else if (running && slot_free) begin
      if (stored_count > 0) begin
        ob_bubbles++;
        observer_fail($sformatf("issue bubble in cycle %0d: step %0d stored, slot free, loop idle", c - timing_base, ob_issued));
      end else begin
        ob_starved++;
      end
    end
    if (issue_now) begin
      count_issues++;
      ob_counter = widths[ob_issued] - 1;
      ob_issued++;
      if (ob_state == OB_RUN)
        ob_in_pass++;
      step_issued = 1'b1;
    end

    // fill slices, bank write and ring
    bank_write = ob_write_full && c >= ob_write_loaded + 2 && !bank_read && stored_count < RING_ENTRIES;
    transfer = ob_assembly == 4 && (!ob_write_full || bank_write);
    move = ob_input_full && (ob_assembly < 4 || transfer);
    if (bank_write) begin
      ob_store_time[ob_written] = c + 1;
      ob_written++;
      ob_write_full = 1'b0;
    end
    if (transfer) begin
      ob_write_full = 1'b1;
      ob_write_loaded = c;
      ob_assembly = 0;
    end
    if (move) begin
      ob_assembly++;
      ob_input_full = 1'b0;
    end
    if (log_act[slot]) begin
      if (ob_input_full)
        observer_fail($sformatf("cycle %0d: activation beat accepted over a held beat", c - timing_base));
      ob_input_full = 1'b1;
    end

    // weight link
    weight_write = ob_weight_full && c >= ob_weight_cycle + 1 && load_read < 0 && !ob_half_full[ob_fill_half];
    if (weight_write) begin
      ob_weight_full = 1'b0;
      ob_fill_count++;
      if (ob_fill_count == WORDS_PER_PASS) begin
        ob_half_full[ob_fill_half] = 1'b1;
        ob_fill_half = 1 - ob_fill_half;
        ob_fill_count = 0;
      end
    end
    if (load_read == WORDS_PER_PASS - 1)
      ob_half_full[(ob_passes - 1) % 2] = 1'b0;
    if (log_wgt[slot]) begin
      if (ob_weight_full)
        observer_fail($sformatf("cycle %0d: weight beat accepted over a held beat", c - timing_base));
      ob_weight_full = 1'b1;
      ob_weight_cycle = c;
    end

    ob_act_ready = !(ob_write_full && (int'(ob_input_full) + ob_assembly) >= 4);
    ob_wgt_ready = !ob_weight_full || (word_issued < 0 && !ob_half_full[ob_fill_half]);
    ob_word_last = word_issued;
    ob_step_last = step_issued;
  endfunction

  function automatic void check_result();
    int s;
    int index;
    result_t got;
    s = res_count;
    index = s % (STEPS_PER_PASS * case_passes);
    got = res_data;
    count_results++;
    if (s >= stream_steps) begin
      fail($sformatf("result %0d beyond the %0d steps sent", s, stream_steps));
      return;
    end
    if (got != expected[index]) begin
      mismatch_reported++;
      if (mismatch_reported <= 6)
        for (int column = 0; column < COLUMNS; column++)
          if (got[24*column +: 24] != expected[index][24*column +: 24])
            fail($sformatf("step %0d (pass %0d step %0d) column %0d: %0d, expected %0d", s, s / STEPS_PER_PASS,
                           s % STEPS_PER_PASS, column, $signed(got[24*column +: 24]), $signed(expected[index][24*column +: 24])));
      if (mismatch_reported > 6)
        errors++;
    end
    res_signature = signature_add(index % STEPS_PER_PASS == 0 ? 32'd0 : res_signature, got);
    if (index % STEPS_PER_PASS == STEPS_PER_PASS - 1 && res_signature != case_signature[index / STEPS_PER_PASS])
      fail($sformatf("pass %0d: result signature %h, the model gives %h", s / STEPS_PER_PASS, res_signature, case_signature[index / STEPS_PER_PASS]));
    res_fire_cycle[s % MAX_STEPS] = cycle;
    if (timing_exact && cycle - timing_base != case_fire[s]) begin
      timing_reported++;
      if (timing_reported <= 5)
        fail($sformatf("step %0d left the result port in cycle %0d, the model gives %0d", s, cycle - timing_base, case_fire[s]));
      else
        errors++;
    end
    if (obs_on) begin
      ob_inferred[s] = cycle - widths[s] - RESULT_LATENCY;
      ob_inferred_count = s + 1;
    end
    res_count = s + 1;
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    int slot;
    in_reset = !rst_n || core_reset_mark;
    core_reset_mark = 1'b0;
    slot = cycle & 63;
    log_act[slot] = act_valid && act_ready;
    log_wgt[slot] = wgt_valid && wgt_ready;
    log_act_ready[slot] = act_ready;
    log_wgt_ready[slot] = wgt_ready;
    if (in_reset) begin
      core_edges_out = 0;
      first_act_edge = 0;
      first_wgt_edge = 0;
      res_count = 0;
      obs_on = 1'b0;
      previous_valid = 1'b0;
      previous_fire = 1'b0;
    end else begin
      // act_ready and wgt_ready rise at the fourth edge after the pin
      core_edges_out++;
      if (core_edges_out <= ready_edge && (act_ready || wgt_ready))
        fail($sformatf("act_ready or wgt_ready high before clk edge %0d after rst_n rose (edge %0d)", ready_edge, core_edges_out));
      if (core_edges_out == ready_edge + 1 && !(act_ready && wgt_ready))
        fail($sformatf("act_ready or wgt_ready low after clk edge %0d after rst_n rose", ready_edge));
      if (act_valid && act_ready && first_act_edge == 0)
        first_act_edge = core_edges_out;
      if (wgt_valid && wgt_ready && first_wgt_edge == 0)
        first_wgt_edge = core_edges_out;
      if (previous_valid && !previous_fire) begin
        if (!res_valid)
          fail("res_valid withdrawn before its transfer");
        else if (res_data != previous_data)
          fail("res_data changed before its transfer");
      end
      if (res_valid && res_ready)
        check_result();
      previous_valid = res_valid;
      previous_fire = res_valid && res_ready;
      previous_data = res_data;
      while (obs_on && obs_next <= cycle - LAG) begin
        observe(obs_next);
        obs_next++;
      end
    end
  end

  // AXI4-Lite master
  int bready_mode = 0;
  int rready_mode = 0;
  always @(posedge s_axi_aclk) begin
    case (bready_mode)
      0: s_axi_bready <= 1'b1;
      1: s_axi_bready <= !s_axi_bready;
      default: s_axi_bready <= random_below(2) == 0;
    endcase
    case (rready_mode)
      0: s_axi_rready <= 1'b1;
      1: s_axi_rready <= !s_axi_rready;
      default: s_axi_rready <= random_below(2) == 0;
    endcase
  end

  localparam int AXI_TIMEOUT = 64;

  // tasks change the AXI inputs a little after the edge, since Verilator runs their
  // non-blocking assignments as blocking ones
  localparam real SKEW = 0.05;

  task automatic axi_write_timed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                 input int address_delay, input int data_delay,
                                 output logic [1:0] response, output bit done);
    int epoch;
    bit lost;
    epoch = axi_epoch;
    lost = 1'b0;
    response = 2'bxx;
    fork
      begin
        int waited;
        repeat (address_delay) @(posedge s_axi_aclk);
        #(SKEW);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        waited = 0;
        do begin
          @(posedge s_axi_aclk);
          waited++;
        end while (!s_axi_awready && epoch == axi_epoch && waited < AXI_TIMEOUT);
        if (epoch != axi_epoch || waited >= AXI_TIMEOUT)
          lost = 1'b1;
        #(SKEW);
        s_axi_awvalid = 1'b0;
      end
      begin
        int waited;
        repeat (data_delay) @(posedge s_axi_aclk);
        #(SKEW);
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
        waited = 0;
        do begin
          @(posedge s_axi_aclk);
          waited++;
        end while (!s_axi_wready && epoch == axi_epoch && waited < AXI_TIMEOUT);
        if (epoch != axi_epoch || waited >= AXI_TIMEOUT)
          lost = 1'b1;
        #(SKEW);
        s_axi_wvalid = 1'b0;
      end
    join
    if (!lost) begin
      int waited;
      waited = 0;
      do begin
        @(posedge s_axi_aclk);
        waited++;
      end while (!(s_axi_bvalid && s_axi_bready) && epoch == axi_epoch && waited < AXI_TIMEOUT);
      if (epoch != axi_epoch || waited >= AXI_TIMEOUT)
        lost = 1'b1;
      else
        response = s_axi_bresp;
    end
    if (lost && epoch == axi_epoch)
      fail($sformatf("AXI write to %h got no handshake or response", address));
    done = !lost;
    count_axi++;
  endtask

  task automatic axi_read_timed(input logic [7:0] address, input int delay,
                                output logic [31:0] data, output logic [1:0] response, output bit done);
    int epoch;
    int waited;
    bit lost;
    epoch = axi_epoch;
    lost = 1'b0;
    data = 'x;
    response = 2'bxx;
    repeat (delay) @(posedge s_axi_aclk);
    #(SKEW);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    do begin
      @(posedge s_axi_aclk);
      waited++;
    end while (!s_axi_arready && epoch == axi_epoch && waited < AXI_TIMEOUT);
    #(SKEW);
    s_axi_arvalid = 1'b0;
    if (epoch != axi_epoch || waited >= AXI_TIMEOUT)
      lost = 1'b1;
    if (!lost) begin
      waited = 0;
      do begin
        @(posedge s_axi_aclk);
        waited++;
      end while (!(s_axi_rvalid && s_axi_rready) && epoch == axi_epoch && waited < AXI_TIMEOUT);
      if (epoch != axi_epoch || waited >= AXI_TIMEOUT)
        lost = 1'b1;
      else begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
    end
    if (lost && epoch == axi_epoch)
      fail($sformatf("AXI read of %h got no handshake or data", address));
    done = !lost;
    count_axi++;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit done;
    axi_write_timed(address, data, strobes, 0, 0, response, done);
    if (done && response != (address >= 8'h20 ? RESP_SLVERR : RESP_OKAY))
      fail($sformatf("AXI write to %h: response %0d", address, response));
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read_timed(address, 0, data, response, done);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(address, data);
    count_status++;
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic expect_status(input logic [5:0] value, input logic [5:0] care, input string what);
    logic [31:0] data;
    axi_read(REG_STATUS, data);
    count_status++;
    if ((data[5:0] & care) !== (value & care) || data[31:6] !== '0)
      fail($sformatf("%s: STATUS reads %h, expected %h in bits %h", what, data, value, care));
  endtask

  // AXI4-Lite monitor: channel timing and the read/write register model
  bit mw_address = 1'b0;
  bit mw_data = 1'b0;
  bit mw_response = 1'b0;
  int mw_last = 0;
  logic [7:0] mw_addr = '0;
  logic [31:0] mw_wdata = '0;
  logic [3:0] mw_strb = '0;
  bit mr_address = 1'b0;
  int mr_cycle = 0;
  int mr_clk_cycle = 0;
  logic [7:0] mr_addr = '0;
  logic [31:0] mr_expected = '0;
  bit mr_known = 1'b0;
  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_scratch = '0;
  int axi_edges_out = 0;
  int first_aw_edge = 0;
  int first_w_edge = 0;
  int first_ar_edge = 0;
  bit previous_bvalid = 1'b0;
  bit previous_bfire = 1'b0;
  logic [1:0] previous_bresp = '0;
  bit previous_rvalid = 1'b0;
  bit previous_rfire = 1'b0;
  logic [33:0] previous_rword = '0;
  logic [31:0] last_read_data = '0;

  function automatic logic [31:0] merge_strobes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobes);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++)
      if (strobes[b])
        value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  always @(posedge s_axi_aclk) begin
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    if (!s_axi_aresetn || control_reset_mark) begin
      control_reset_mark = 1'b0;
      mw_address = 1'b0;
      mw_data = 1'b0;
      mw_response = 1'b0;
      mr_address = 1'b0;
      shadow_ctrl = '0;
      shadow_scratch = '0;
      axi_edges_out = 0;
      first_aw_edge = 0;
      first_w_edge = 0;
      first_ar_edge = 0;
      previous_bvalid = 1'b0;
      previous_rvalid = 1'b0;
    end else begin
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      b_fire = s_axi_bvalid && s_axi_bready;
      ar_fire = s_axi_arvalid && s_axi_arready;
      r_fire = s_axi_rvalid && s_axi_rready;

      // ready rules: after a reset the readies rise at the fourth edge after the pin
      axi_edges_out++;
      if (axi_edges_out <= ready_edge && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("AXI ready high before aclk edge %0d after s_axi_aresetn rose (edge %0d)", ready_edge, axi_edges_out));
      if (aw_fire && first_aw_edge == 0)
        first_aw_edge = axi_edges_out;
      if (w_fire && first_w_edge == 0)
        first_w_edge = axi_edges_out;
      if (ar_fire && first_ar_edge == 0)
        first_ar_edge = axi_edges_out;
      if (axi_edges_out > ready_edge) begin
        if (!mw_address && !mw_data && !mw_response && !(s_axi_awready && s_axi_wready))
          fail("awready or wready low with no write in progress");
        if (!mr_address && !s_axi_arready)
          fail("arready low with no read in progress");
      end
      if ((mw_address || mw_response) && s_axi_awready)
        fail("awready high before the write response was taken");
      if ((mw_data || mw_response) && s_axi_wready)
        fail("wready high before the write response was taken");
      if (mr_address && s_axi_arready)
        fail("arready high before the read data was taken");

      // response timing and holding
      if (s_axi_bvalid && !mw_response)
        fail("bvalid with no write in progress");
      if (mw_response && acycle < mw_last + 2 && s_axi_bvalid)
        fail("bvalid before the second cycle after the write transfer");
      if (mw_response && acycle == mw_last + 2 && !s_axi_bvalid)
        fail("bvalid low in the second cycle after the write transfer");
      if (s_axi_rvalid && !mr_address)
        fail("rvalid with no read in progress");
      if (mr_address && acycle < mr_cycle + 2 && s_axi_rvalid)
        fail("rvalid before the second cycle after the address");
      if (mr_address && acycle == mr_cycle + 2 && !s_axi_rvalid)
        fail("rvalid low in the second cycle after the address");
      if (previous_bvalid && !previous_bfire && (!s_axi_bvalid || s_axi_bresp != previous_bresp))
        fail("write response withdrawn or changed before bready");
      if (previous_rvalid && !previous_rfire && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != previous_rword))
        fail("read response withdrawn or changed before rready");

      // a read captured at the end of this cycle does not see a write made at the same edge
      if (mr_address && acycle == mr_cycle + 1) begin
        mr_known = 1'b1;
        case ({mr_addr[7:2], 2'b00})
          REG_CTRL: mr_expected = shadow_ctrl;
          REG_COMMAND: mr_expected = '0;
          REG_CONFIG: mr_expected = CONFIG_VALUE;
          REG_SCRATCH: mr_expected = shadow_scratch;
          default: begin
            mr_expected = '0;
            mr_known = mr_addr >= 8'h20;
          end
        endcase
      end
      if (mw_response && acycle == mw_last + 1) begin
        if ({mw_addr[7:2], 2'b00} == REG_CTRL)
          shadow_ctrl = {31'd0, mw_strb[0] ? mw_wdata[0] : shadow_ctrl[0]};
        if ({mw_addr[7:2], 2'b00} == REG_SCRATCH)
          shadow_scratch = merge_strobes(shadow_scratch, mw_wdata, mw_strb);
      end

      if (b_fire && mw_response) begin
        if (s_axi_bresp != (mw_addr >= 8'h20 ? RESP_SLVERR : RESP_OKAY))
          fail($sformatf("write to %h: bresp %0d", mw_addr, s_axi_bresp));
        mw_response = 1'b0;
        mw_address = 1'b0;
        mw_data = 1'b0;
      end
      if (r_fire && mr_address) begin
        last_read_data = s_axi_rdata;
        if (s_axi_rresp != (mr_addr >= 8'h20 ? RESP_SLVERR : RESP_OKAY))
          fail($sformatf("read of %h: rresp %0d", mr_addr, s_axi_rresp));
        if (mr_known && s_axi_rdata !== mr_expected)
          fail($sformatf("read of %h returned %h, expected %h", mr_addr, s_axi_rdata, mr_expected));
        mr_address = 1'b0;
      end

      if (aw_fire) begin
        mw_address = 1'b1;
        mw_addr = s_axi_awaddr;
      end
      if (w_fire) begin
        mw_data = 1'b1;
        mw_wdata = s_axi_wdata;
        mw_strb = s_axi_wstrb;
      end
      if ((aw_fire || w_fire) && mw_address && mw_data && !mw_response) begin
        mw_response = 1'b1;
        mw_last = acycle;
      end
      if (ar_fire) begin
        mr_address = 1'b1;
        mr_cycle = acycle;
        mr_clk_cycle = cycle;
        mr_addr = s_axi_araddr;
        mr_known = 1'b0;
      end
      previous_bvalid = s_axi_bvalid;
      previous_bfire = b_fire;
      previous_bresp = s_axi_bresp;
      previous_rvalid = s_axi_rvalid;
      previous_rfire = r_fire;
      previous_rword = {s_axi_rresp, s_axi_rdata};
    end
  end

  // common sequences
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_on_reset(input bit minimum);
    #0.1;
    reset_checks_on = 1'b1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    if (minimum) begin
      #(4.0 * half_period);
      rst_n = 1'b1;
      #(4.0 * half_period);
      s_axi_aresetn = 1'b1;
    end else begin
      #(20.0 * half_period);
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
    end
    wait_clk(4);
  endtask

  // a new stream from step 0 and word 0 of the case, starting `lead` cycles from now
  task automatic start_stream(input int passes, input bit paced, input int lead);
    @(negedge clk);
    timing_base = cycle + lead;
    stream_steps = passes * STEPS_PER_PASS;
    act_steps = stream_steps;
    act_sent = 0;
    act_from = timing_base + (paced ? case_act_start : 0);
    wgt_words = passes * WORDS_PER_PASS;
    wgt_sent = 0;
    wgt_paced = paced;
    wgt_base = timing_base;
    wgt_next = timing_base + (paced ? pass_wgt_start[0] : 0);
  endtask

  // more passes of the case, repeated, on links that have finished their last step and pass
  task automatic continue_stream(input int passes);
    @(negedge clk);
    stream_steps += passes * STEPS_PER_PASS;
    act_steps = passes * STEPS_PER_PASS;
    act_sent = 0;
    act_from = 0;
    wgt_words = passes * WORDS_PER_PASS;
    wgt_sent = 0;
    wgt_paced = 1'b0;
    wgt_next = 0;
  endtask

  task automatic stop_stream();
    @(negedge clk);
    act_steps = 0;
    wgt_words = 0;
  endtask

  task automatic start_observer();
    @(negedge clk);
    observer_clear(timing_base);
    obs_on = 1'b1;
    obs_ready_check = 1'b1;
  endtask

  task automatic wait_results(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (res_count < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (res_count < count)
      fail($sformatf("%s: %0d of %0d results after %0d cycles", what, res_count, count, limit));
  endtask

  task automatic enable_engine(input bit value);
    axi_write(REG_CTRL, {31'd0, value});
  endtask

  task automatic drain_observer();
    wait_clk(LAG + 8);
  endtask

  // core reset at an arbitrary point of a cycle, held for `length` cycles of clk; the
  // links restart with a stream of `passes` passes while the pin is low
  task automatic core_reset(input int length, input real offset, input int passes);
    #(offset);
    rst_n = 1'b0;
    stream_steps = passes * STEPS_PER_PASS;
    act_steps = stream_steps;
    act_from = 0;
    act_pause_at = -1;
    wgt_words = passes * WORDS_PER_PASS;
    wgt_paced = 1'b0;
    wgt_next = 0;
    #(2.0 * half_period * length);
    rst_n = 1'b1;
  endtask

  task automatic control_reset(input int length, input real offset);
    #(offset);
    s_axi_aresetn = 1'b0;
    #(4.0 * half_period * length);
    s_axi_aresetn = 1'b1;
  endtask

  task automatic both_resets(input real offset);
    #(offset);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #(4.0 * half_period);
    rst_n = 1'b1;
    #(4.0 * half_period);
    s_axi_aresetn = 1'b1;
  endtask

  task automatic final_counters(input int passes, input int results, input string what);
    expect_register(REG_PASSES, passes, what);
    expect_register(REG_RESULTS, results, what);
  endtask

  task automatic report_figures();
    int last;
    last = res_count > 0 ? res_fire_cycle[res_count - 1] - timing_base + 1 : 0;
    $display("FIGURE issue_bubbles %0d", ob_bubbles);
    $display("FIGURE starved %0d", ob_starved);
    $display("FIGURE cycles %0d", last);
  endtask

  task automatic report_figures_cycles();
    $display("FIGURE cycles %0d", res_fire_cycle[res_count - 1] - timing_base + 1);
  endtask

  task automatic check_starved(input string what);
    logic [31:0] value;
    if (ob_starved != case_starved)
      fail($sformatf("%s: %0d link-starved cycles in the bench's model, %0d in the reference model", what, ob_starved, case_starved));
    axi_read(REG_STARVED, value);
    count_status++;
    if (value != ob_starved)
      fail($sformatf("%s: STARVED reads %0d, the bench counted %0d link-starved cycles", what, value, ob_starved));
  endtask

  // STARVED past 65,535 while a pass runs with no step stored. Every cycle counts, so a read
  // started w aclk cycles later than another after the same CLEAR reads 2w more.
  task automatic long_starved();
    logic [31:0] first;
    logic [31:0] spacing;
    logic [31:0] value;
    int delay;
    axi_write(REG_COMMAND, 32'h1);
    axi_read(REG_STARVED, first);
    axi_read(REG_STARVED, value);
    count_status += 2;
    spacing = value - first;
    if (first == 0 || first > 16 || spacing == 0 || spacing > 16)
      fail($sformatf("STARVED reads %0d and %0d right after CLEAR", first, value));

    // The first read lands where the lower half has just wrapped and the carry is in flight.
    // That needs an even count at the first read, since CLEAR and capture are both on aclk edges.
    if (first[0])
      fail($sformatf("STARVED reads %0d right after CLEAR, so no read can land on 65,536", first));
    delay = int'((32'h1_0000 - first) / 2);
    axi_write(REG_COMMAND, 32'h1);
    repeat (delay) @(posedge s_axi_aclk);
    axi_read(REG_STARVED, value);
    count_status++;
    if (value !== first + 2 * delay)
      fail($sformatf("STARVED reads %h after %0d aclk cycles, expected %h", value, delay, first + 2 * delay));
    axi_read(REG_STARVED, value);
    count_status++;
    if (value !== first + 2 * delay + spacing)
      fail($sformatf("STARVED reads %h past 65,535, expected %h", value, first + 2 * delay + spacing));

    // CLEAR empties both halves
    axi_write(REG_COMMAND, 32'h1);
    expect_register(REG_STARVED, first, "CLEAR past 65,535");
  endtask

  localparam logic [7:0] COUNTERS [3] = '{REG_PASSES, REG_RESULTS, REG_STARVED};

  // STATUS around the end of a load. Each trial is one load of a pass after a core reset, with ENABLE set and no
  // step stored, and takes one STATUS read captured a chosen number of clk cycles after the pass's last weight beat.
  // The capture cycle of a read is two clk cycles after the aclk edge that takes its address (interface
  // specification, AXI4-Lite timing).
  task automatic load_trial(input int phase, output int last_beat);
    int waited;
    core_reset(2, 0.3, 0);
    wait_clk(8);
    @(posedge s_axi_aclk);
    #(SKEW);
    wgt_sent = 0;
    wgt_paced = 1'b0;
    wgt_idle_pct = 0;
    wgt_next = cycle + 1 + phase;
    wgt_words = WORDS_PER_PASS;
    waited = 0;
    while (wgt_sent < WORDS_PER_PASS && waited < 4 * WORDS_PER_PASS) begin
      @(posedge clk);
      #(SKEW);
      waited++;
    end
    if (wgt_sent < WORDS_PER_PASS)
      fail($sformatf("load at the end: %0d of %0d weight beats accepted after a core reset", wgt_sent, WORDS_PER_PASS));
    last_beat = wgt_accept_cycle;
  endtask

  // a STATUS read captured in cycle `from + offset` or, where no aclk edge allows that, one cycle later; `at` is
  // the capture cycle relative to `from`
  task automatic status_at(input int from, input int offset, output int at, output logic [31:0] value);
    logic [1:0] response;
    bit done;
    @(posedge s_axi_aclk);
    #(SKEW);
    while (cycle + 3 < from + offset)
      @(posedge s_axi_aclk) #(SKEW);
    axi_read_timed(REG_STATUS, 0, value, response, done);
    count_status++;
    at = mr_clk_cycle + 2 - from;
    if (!done || value[31:6] !== '0)
      fail($sformatf("load at the end: STATUS read %0d cycles after the last beat returned %h", at, value));
  endtask

  // The last word of the load is issued in the last cycle t with LOADING set. It is in W4 in t + 4, so IDLE is low
  // through t + 4 and high from t + 5; half 0 is free from t + 2, the cycle after the bank read of the last word
  // (interface specification, control registers; specification, weight load). One sweep covers every cycle from
  // the last read with LOADING set to seven cycles after it falls, in both phases of the stream against aclk.
  task automatic load_end_status();
    logic [5:0] seen [int];
    logic [31:0] value;
    logic [5:0] expected;
    int last_beat;
    int at;
    int loading_last;
    int loading_gone;
    int t;
    rready_mode = 0;
    bready_mode = 0;
    enable_engine(1'b1);

    // a first load, read back to back until LOADING has been seen and has fallen
    load_trial(0, last_beat);
    loading_last = -1;
    loading_gone = -1;
    for (int n = 0; n < 64 && loading_gone < 0; n++) begin
      status_at(last_beat, 0, at, value);
      seen[at] = value[5:0];
      if (value[5])
        loading_last = at;
      else if (loading_last >= 0)
        loading_gone = at;
    end
    if (loading_gone < 0) begin
      fail($sformatf("load at the end: LOADING %s within 64 reads of the last weight beat",
                     loading_last < 0 ? "never set" : "never cleared"));
      return;
    end

    for (int phase = 0; phase < 2; phase++)
      for (int offset = loading_last; offset <= loading_gone + 7; offset += 2) begin
        load_trial(phase, last_beat);
        status_at(last_beat, offset, at, value);
        if (seen.exists(at) && seen[at] !== value[5:0])
          fail($sformatf("load at the end: STATUS %0d cycles after the last beat reads %h in one load and %h in another",
                         at, seen[at], value[5:0]));
        seen[at] = value[5:0];
      end

    // the cycle of the last word, and every cycle up to t + 6 read at least once
    t = loading_last;
    foreach (seen[r])
      if (r > t && r < loading_gone && seen[r][5])
        t = r;
    for (int k = 0; k <= 6; k++)
      if (!seen.exists(t + k))
        fail($sformatf("load at the end: no read captured %0d cycles after the last word's issue", k));
    foreach (seen[r])
      if (r >= loading_last) begin
        // LOADING, HALF1_FULL, HALF0_FULL, RING_FULL, RING_EMPTY, IDLE
        expected = {r <= t, 1'b0, r <= t + 1, 1'b0, 1'b1, r >= t + 5};
        if (seen[r] !== expected)
          fail($sformatf("load at the end: STATUS reads %h %0d cycles after the last word's issue, expected %h",
                         seen[r], r - t, expected));
      end
    at = 0;
    foreach (seen[r])
      if (r >= loading_last)
        at++;
    $display("load at the end: %0d cycles read, from %0d cycles before the last word's issue to %0d after it",
             at, t - loading_last, loading_gone + 7 - t);
  endtask

  // runs
  task automatic run_workload();
    load_case("workload");
    power_on_reset(1'b0);
    res_mode = 0;
    enable_engine(1'b1);
    start_stream(case_passes, 1'b1, 8);
    start_observer();
    timing_exact = 1'b1;
    wait_results(stream_steps, case_cycles + 500, "workload");
    drain_observer();
    report_figures();
    check_starved("workload");
    final_counters(case_passes, stream_steps, "workload");
    expect_status(6'b000011, 6'b111111, "workload drained");
  endtask

  task automatic run_zeros();
    load_case("zeros");
    power_on_reset(1'b0);
    res_mode = 0;
    enable_engine(1'b1);
    start_stream(case_passes, 1'b1, 8);
    start_observer();
    timing_exact = 1'b1;

    // ring full, weights not yet offered
    wait (cycle >= timing_base + pass_wgt_start[0] - 100);
    expect_status(6'b000101, 6'b111111, "ring full before the first load");
    @(negedge clk);
    if (act_ready)
      fail("act_ready high with the ring and the slices full");

    wait_results(stream_steps, case_cycles + 500, "zeros");
    for (int s = 1; s < STEPS_PER_PASS; s++)
      if (res_fire_cycle[s] != res_fire_cycle[s - 1] + 1)
        fail($sformatf("stored zero steps %0d and %0d left %0d cycles apart", s - 1, s, res_fire_cycle[s] - res_fire_cycle[s - 1]));
    drain_observer();
    report_figures();
    check_starved("zeros");
    final_counters(case_passes, stream_steps, "zeros");
    expect_status(6'b000011, 6'b111111, "zeros drained");
    long_results();
  endtask

  // RESULTS past 65,535: the case is repeated and the port is held after result 65,535. The
  // upper half only reaches 1, since each further bit needs twice as many results.
  localparam int LONG_PASSES = 255;
  localparam int LONG_HOLD = 32'hFFFF;

  task automatic long_results();
    logic [31:0] value;
    int passes;
    @(negedge clk);
    timing_exact = 1'b0;
    obs_on = 1'b0;
    obs_ready_check = 1'b0;
    passes = case_passes + LONG_PASSES;
    res_budget = LONG_HOLD - res_count;
    res_mode = 6;
    continue_stream(LONG_PASSES);
    wait_results(LONG_HOLD, 5 * STEPS_PER_PASS * LONG_PASSES, "long stream");
    wait_clk(40);
    if (!res_valid)
      fail("no result waiting after result 65,535");
    expect_register(REG_RESULTS, LONG_HOLD, "lower half full");

    // Result 65,536 leaves at the edge that takes the read address, is counted in the next
    // cycle, and the read is captured in the cycle after that, while the carry is in flight.
    @(posedge s_axi_aclk);
    fork
      axi_read(REG_RESULTS, value);
      begin
        #(SKEW);
        res_budget = 1;
      end
    join
    count_status++;
    if (res_count != LONG_HOLD + 1 || res_fire_cycle[LONG_HOLD % MAX_STEPS] != mr_clk_cycle)
      fail($sformatf("result 65,536 did not leave at the edge of the read address (%0d results)", res_count));
    if (value !== LONG_HOLD + 1)
      fail($sformatf("RESULTS read while the carry is in flight: %h, expected %h", value, LONG_HOLD + 1));
    expect_register(REG_RESULTS, LONG_HOLD + 1, "upper half counted");

    @(negedge clk);
    res_mode = 0;
    wait_results(stream_steps, 5 * STEPS_PER_PASS * LONG_PASSES, "long stream");
    wait_clk(20);
    final_counters(passes, stream_steps, "long stream");
    axi_read(REG_STARVED, value);
    count_status++;
    if (value < 32'h1_0000 || value > cycle)
      fail($sformatf("STARVED %0d after a long stream from a slower link, %0d cycles after reset", value, cycle));

    // a core reset clears both halves
    core_reset(2, 0.3, 0);
    wait_clk(8);
    foreach (COUNTERS[i])
      expect_register(COUNTERS[i], 0, "core reset after a long stream");
  endtask

  task automatic run_passes();
    load_case("passes");
    power_on_reset(1'b0);
    res_mode = 0;
    enable_engine(1'b1);
    start_stream(case_passes, 1'b1, 8);
    start_observer();
    timing_exact = 1'b1;

    // pass 0 done and pass 1's half still filling: the load must wait
    wait_results(STEPS_PER_PASS, case_cycles, "first pass");
    wait_clk(20);
    expect_status(6'b000000, 6'b110000, "late weight stream");
    if (res_count != STEPS_PER_PASS)
      fail("a result of pass 1 left before its weights were complete");

    wait_results(stream_steps, case_cycles + 500, "passes");
    drain_observer();
    report_figures();
    check_starved("passes");
    final_counters(case_passes, stream_steps, "passes");
  endtask

  // slots and queue at their limits: the model gives every result's cycle under a fixed res_ready pattern
  task automatic run_pressure();
    load_case("pressure");
    power_on_reset(1'b0);
    enable_engine(1'b1);
    start_stream(case_passes, 1'b1, 8);
    res_mode = 5;
    timing_exact = 1'b1;
    wait_results(stream_steps, case_cycles + 500, "pressure");
    report_figures_cycles();
    wait_clk(20);
    final_counters(case_passes, stream_steps, "pressure");
    expect_status(6'b000011, 6'b111111, "pressure drained");
  endtask

  task automatic run_traffic();
    load_case("traffic");
    power_on_reset(1'b0);
    enable_engine(1'b1);
    act_idle_pct = 10 + int'(random_below(40));
    wgt_idle_pct = 30 + int'(random_below(60));
    res_mode = 4;
    start_stream(case_passes, 1'b0, 4);
    wait_results(stream_steps, 40000, "traffic");
    @(negedge clk);
    act_idle_pct = 0;
    wgt_idle_pct = 0;
    res_mode = 0;
    wait_clk(40);
    final_counters(case_passes, stream_steps, "traffic");
    expect_status(6'b000011, 6'b111111, "traffic drained");
  endtask

  // the register map, strobes, errors, ordering and the command pulse
  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [1:0] response;
    bit done;
    int start;
    load_case("reset");
    power_on_reset(1'b0);

    // defaults
    for (int mode = 0; mode < 3; mode++) begin
      bready_mode = mode;
      rready_mode = mode;
      expect_register(REG_CTRL, 0, "reset value");
      expect_register(REG_COMMAND, 0, "reset value");
      expect_status(6'b000011, 6'b111111, "after reset");
      expect_register(REG_PASSES, 0, "reset value");
      expect_register(REG_RESULTS, 0, "reset value");
      expect_register(REG_STARVED, 0, "reset value");
      expect_register(REG_CONFIG, CONFIG_VALUE, "configuration");
      expect_register(REG_SCRATCH, 0, "reset value");
      for (int address = 8'h20; address < 256; address += 8'h24) begin
        axi_read_timed(8'(address), mode, value, response, done);
        if (response != RESP_SLVERR || value != 0)
          fail($sformatf("read of %h: response %0d data %h", address, response, value));
      end
    end

    // strobes, with the address and data in either order
    for (int strobes = 0; strobes < 16; strobes++) begin
      bready_mode = strobes % 3;
      rready_mode = (strobes + 1) % 3;
      axi_write_timed(REG_SCRATCH, 32'hFFFF_FFFF * (strobes % 2) ^ (32'h1357_9BDF * strobes), 4'(strobes),
                      strobes % 3, (strobes / 3) % 3, response, done);
      axi_read(REG_SCRATCH, value);
      axi_write_timed(REG_CTRL, 32'h0000_0001 ^ {31'd0, strobes[1]}, 4'(strobes), 0, 0, response, done);
      axi_read(REG_CTRL, value);
    end
    axi_write(REG_CTRL, 0);

    // read-only registers, errors and aliasing
    axi_write(REG_SCRATCH, 32'hA5C3_0F96);
    for (int address = 4; address < 8'h20; address += 4)
      if (8'(address) != REG_COMMAND && 8'(address) != REG_SCRATCH)
        axi_write(8'(address), 32'hFFFF_FFFF);
    for (int address = 8'h20; address < 256; address += 8'h1C)
      axi_write(8'(address), 32'hFFFF_FFFF);
    axi_write(8'h3C, 32'h0);
    axi_write(8'h20, 32'h1);
    expect_register(REG_SCRATCH, 32'hA5C3_0F96, "after writes elsewhere");
    expect_register(REG_CTRL, 0, "after writes elsewhere");
    expect_register(REG_CONFIG, CONFIG_VALUE, "after a write");
    expect_status(6'b000011, 6'b111111, "after writes to read-only registers");
    expect_register(REG_PASSES, 0, "after a write");

    // reserved CTRL bits and ignored address bits
    axi_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 0, "reserved CTRL bits");
    axi_write(REG_CTRL | 8'h3, 32'hFFFF_FFFF, 4'h1);
    expect_register(REG_CTRL | 8'h2, 1, "reserved CTRL bits");
    axi_write(REG_CTRL | 8'h1, 32'h0);
    axi_write(REG_SCRATCH | 8'h2, 32'h7E57_0A11);
    expect_register(REG_SCRATCH | 8'h1, 32'h7E57_0A11, "address bits 1:0 ignored");
    expect_register(REG_CONFIG | 8'h3, CONFIG_VALUE, "address bits 1:0 ignored");
    expect_register(REG_SCRATCH, 32'h7E57_0A11, "address bits 1:0 ignored");

    // read and write of one register in one cycle, and one cycle apart
    for (int gap = 0; gap < 3; gap++) begin
      earlier = 32'h1111_0000 + gap;
      axi_write(REG_SCRATCH, earlier);
      @(posedge s_axi_aclk);
      fork
        axi_write_timed(REG_SCRATCH, ~earlier, 4'hF, 0, 0, response, done);
        begin
          logic [31:0] data;
          logic [1:0] read_response;
          bit read_done;
          axi_read_timed(REG_SCRATCH, gap, data, read_response, read_done);
          if (data != (gap == 0 ? earlier : ~earlier))
            fail($sformatf("read %0d cycles after a write to the same register returned %h", gap, data));
        end
      join
    end

    // a read and a write in flight together on different registers
    fork
      axi_write_timed(REG_SCRATCH, 32'h0BAD_CAFE, 4'hF, 2, 0, response, done);
      expect_register(REG_CONFIG, CONFIG_VALUE, "concurrent read");
    join
    expect_register(REG_SCRATCH, 32'h0BAD_CAFE, "concurrent write");

    // half flags with the engine disabled, then a load
    bready_mode = 0;
    rready_mode = 0;
    @(negedge clk);
    stream_steps = 2 * STEPS_PER_PASS;
    act_steps = 0;
    wgt_words = 2 * WORDS_PER_PASS + 1;
    wgt_sent = 0;
    wgt_paced = 1'b0;
    wgt_next = 0;
    wait_clk(2 * WORDS_PER_PASS + 20);
    expect_status(6'b011011, 6'b111111, "both halves full, engine disabled");
    @(negedge clk);
    if (wgt_ready || wgt_sent != 2 * WORDS_PER_PASS + 1)
      fail("with both halves full, one more weight beat is accepted and then wgt_ready stays low");
    enable_engine(1'b1);
    wait_clk(30);
    expect_status(6'b111010, 6'b111111, "during a load");
    wait_clk(WORDS_PER_PASS);
    expect_status(6'b010011, 6'b111111, "after the first load");
    expect_register(REG_PASSES, 1, "after the first load");

    // the pass runs with no step stored, so STARVED counts every cycle
    axi_read(REG_STARVED, value);
    if (value == 0)
      fail("STARVED does not count with a running pass and no step stored");
    axi_write(REG_COMMAND, 32'h1, 4'hE);
    axi_write(REG_COMMAND, 32'h0);
    axi_read(REG_PASSES, value);
    if (value != 1)
      fail("a COMMAND write without CLEAR or without strobe 0 cleared PASSES");

    // two CLEAR writes in a row act twice: compared with a CLEAR followed by a plain write
    // of the same timing, the count is shorter by the spacing of the two writes
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] once;
      @(posedge s_axi_aclk);
      axi_write(REG_COMMAND, 32'h1);
      axi_write(REG_COMMAND, 32'h0);
      axi_read(REG_STARVED, once);
      @(posedge s_axi_aclk);
      axi_write(REG_COMMAND, 32'h1);
      axi_write(REG_COMMAND, 32'h1);
      axi_read(REG_STARVED, value);
      if (value == 0 || value + 4 > once)
        fail($sformatf("STARVED %0d after two CLEAR writes, %0d after one", value, once));
    end
    expect_register(REG_PASSES, 0, "after CLEAR");
    long_starved();

    // steps run; ENABLE cleared mid-pass stops at a step boundary and resumes
    @(negedge clk);
    act_steps = 2 * STEPS_PER_PASS;
    act_sent = 0;
    act_from = cycle + 1;
    act_idle_pct = 0;
    res_mode = 0;
    wait_results(60, 2000, "steps after the load");
    enable_engine(1'b0);
    wait_clk(30);
    start = res_count;
    expect_status(6'b000001, 6'b100001, "disabled mid-pass");
    wait_clk(200);
    if (res_count != start)
      fail("results left while ENABLE was clear");
    expect_register(REG_RESULTS, start, "disabled mid-pass");
    enable_engine(1'b1);

    // ENABLE cleared during the second load: the load completes and no step issues
    wait_results(STEPS_PER_PASS, 4000, "resumed pass");
    enable_engine(1'b0);
    wait_clk(150);
    expect_register(REG_PASSES, 1, "load completed with ENABLE clear");
    expect_status(6'b000001, 6'b100001, "after a load with ENABLE clear");
    wait_clk(50);
    if (res_count != STEPS_PER_PASS)
      fail("a step issued after ENABLE was cleared during a load");
    enable_engine(1'b1);
    wait_results(stream_steps, 4000, "second pass");
    wait_clk(20);
    expect_register(REG_RESULTS, stream_steps, "after two passes");
    expect_status(6'b000011, 6'b111111, "drained");
    axi_write(REG_COMMAND, 32'h1);
    expect_register(REG_RESULTS, 0, "after CLEAR");
    expect_register(REG_STARVED, 0, "after CLEAR with no pass running");
    load_end_status();
  endtask

  // core reset after each beat position of a step, also in a pause of the link, mid weight stream, and on the
  // result link
  task automatic run_reset_core();
    logic [31:0] value;
    load_case("reset");
    power_on_reset(1'b0);
    res_mode = 0;
    enable_engine(1'b1);
    axi_write(REG_SCRATCH, 32'h600D_F00D);
    start_stream(2, 1'b0, 1);

    // after beat b of a step, then a full pass
    for (int beat = 0; beat < 4; beat++) begin
      int mark;
      mark = act_sent;
      wait (act_sent >= mark + 4 * (8 + 5 * beat) && act_sent % 4 == (beat + 1) % 4);
      core_reset(2, 0.2, 2);
      expect_register(REG_PASSES, 0, "after a core reset");
      wait_results(STEPS_PER_PASS, 4000, $sformatf("pass after a reset after beat %0d", beat));
    end

    // after beat b of a step, in a pause of the link
    // No beat moves into the assembly at the reset's first edge here, so a beat count that a reset
    // clears only along with a moving beat keeps b and shifts the next step by b beats.
    for (int beat = 1; beat < 4; beat++) begin
      @(negedge clk);
      act_pause_at = act_sent - act_sent % 4 + 4 * (6 + beat) + beat;
      wait (act_sent == act_pause_at);
      wait_clk(8);
      if (act_valid)
        fail($sformatf("activation beat offered in the pause after beat %0d", beat));
      core_reset(2, 0.3, 2);
      wait_results(16, 2000, $sformatf("steps after a reset in a pause after beat %0d", beat));
    end

    // mid weight stream, then two full passes
    core_reset(2, 0.6, 2);
    wait (wgt_sent == 60);
    core_reset(3, 0.7, 2);
    wait_results(2 * STEPS_PER_PASS, 6000, "two passes after a reset mid weight stream");
    expect_register(REG_SCRATCH, 32'h600D_F00D, "control registers survive a core reset");
    expect_register(REG_CTRL, 1, "control registers survive a core reset");

    // in each cycle of a weight word transfer and of a result transfer
    for (int offset = 0; offset < 4; offset++) begin
      core_reset(2, 0.5, 2);
      wait (wgt_sent == 90 + offset);
      @(negedge clk);
      res_mode = offset % 2 == 0 ? 3 : 1;
      core_reset(2, 0.1 + 0.2 * offset, 2);
      wait (res_valid);
      wait_clk(offset);
      core_reset(2, 0.3, 2);
      @(negedge clk);
      res_mode = 0;
      wait_results(40, 2000, "results after a reset on the result link");
    end

    // counters read while the core is in reset return zero
    wait_results(2 * STEPS_PER_PASS, 6000, "passes before the counter reads");
    axi_read(REG_PASSES, value);
    if (value == 0)
      fail("PASSES zero after a pass");
    axi_read(REG_STARVED, value);
    if (value == 0)
      fail("STARVED zero after a pass with a slow link");
    fork
      core_reset(40, 0.4, 1);
      begin
        wait_clk(4);
        foreach (COUNTERS[i]) begin
          axi_read(COUNTERS[i], value);
          if (value != 0)
            fail($sformatf("counter %h read during a core reset returned %0d", COUNTERS[i], value));
        end
      end
    join
    expect_register(REG_RESULTS, 0, "after a core reset");
    wait_results(STEPS_PER_PASS, 4000, "final pass");
  endtask

  // the workload in capture: test_mode high and scan_en low for the whole run
  task automatic run_capture();
    test_mode = 1'b1;

    // test_mode bypasses both reset synchronizers, so the pins act directly and the readies
    // rise two edges earlier
    ready_edge = 2;
    run_workload();
  endtask

  // an AXI write of SCRATCH and a read of it, offered while the control reset is low
  task automatic offer_access(input logic [31:0] data);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_SCRATCH;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_SCRATCH;
  endtask

  // the offered write and read are each taken once, and each gets exactly one response
  task automatic take_access(output logic [31:0] read_data, output int responses, output int reads);
    bit address_taken;
    bit data_taken;
    bit read_taken;
    responses = 0;
    reads = 0;
    read_data = 'x;
    repeat (24) begin
      @(posedge s_axi_aclk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      read_taken = s_axi_arvalid && s_axi_arready;
      if (s_axi_bvalid && s_axi_bready)
        responses++;
      if (s_axi_rvalid && s_axi_rready) begin
        reads++;
        read_data = s_axi_rdata;
      end
      #(SKEW);
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
      if (read_taken)
        s_axi_arvalid = 1'b0;
    end
    count_axi += 2;
  endtask

  // Minimum-length resets with every port of the reset domains offering a transfer before the
  // pins rise. The core's links restart with a stream of two passes.
  task automatic held_release(input bit core, input bit control, input real offset, input logic [31:0] data);
    logic [31:0] read_data;
    int responses;
    int reads;
    @(posedge s_axi_aclk);
    fork
      if (core)
        core_reset(2, offset, 2);
      if (control)
        control_reset(2, offset);
      if (control) begin
        #(offset + SKEW);
        offer_access(data);
      end
    join

    if (control) begin
      take_access(read_data, responses, reads);
      if (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)
        fail($sformatf("AXI requests offered through a control reset not taken (aw %b w %b ar %b)",
                       s_axi_awvalid, s_axi_wvalid, s_axi_arvalid));
      if (first_aw_edge != ready_edge + 1 || first_w_edge != ready_edge + 1 || first_ar_edge != ready_edge + 1)
        fail($sformatf("first AXI transfers at aclk edges %0d (aw) %0d (w) %0d (ar) after s_axi_aresetn rose, the readies rise at edge %0d",
                       first_aw_edge, first_w_edge, first_ar_edge, ready_edge));
      if (responses != 1)
        fail($sformatf("write offered through a control reset got %0d responses", responses));
      if (reads != 1 || read_data !== 32'h0)
        fail($sformatf("read offered through a control reset: %0d responses, data %h", reads, read_data));
      expect_register(REG_SCRATCH, data, "write offered through a control reset");
      expect_register(REG_CTRL, 0, "after a control reset");
    end else begin
      wait_clk(2 * ready_edge + 4);
    end

    if (core && (first_act_edge != ready_edge + 1 || first_wgt_edge != ready_edge + 1))
      fail($sformatf("first link transfers at clk edges %0d (act) %0d (wgt) after rst_n rose, the readies rise at edge %0d",
                     first_act_edge, first_wgt_edge, ready_edge));
  endtask

  // resets released with transfers waiting on every port
  task automatic run_reset_release();
    load_case("reset");
    power_on_reset(1'b0);
    res_mode = 0;
    bready_mode = 0;
    rready_mode = 0;
    offer_in_reset = 1'b1;
    enable_engine(1'b1);

    // core reset alone, released just after a clk edge
    held_release(1'b1, 1'b0, 0.05, 32'h0);
    wait_results(STEPS_PER_PASS + 40, 3000, "steps after a core reset");

    // control reset alone in the second pass, released in the second half of an aclk cycle
    held_release(1'b0, 1'b1, 1.3, 32'h5EED_0001);
    enable_engine(1'b1);
    wait_results(stream_steps, 3000, "workload across a control reset");

    // both, released just before a clk edge
    held_release(1'b1, 1'b1, 0.95, 32'h5EED_0002);
    enable_engine(1'b1);
    wait_results(stream_steps, 4000, "workload after both resets");
    wait_clk(20);
    final_counters(2, stream_steps, "workload after both resets");
  endtask

  // control reset while the core runs, and in every cycle of each AXI channel
  task automatic run_reset_ctrl();
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    int last_issue;
    int stop_count;
    load_case("reset");
    power_on_reset(1'b0);
    res_mode = 0;
    enable_engine(1'b1);
    axi_write(REG_SCRATCH, 32'h1234_5678);

    // the control reset register captures the reset at the first aclk edge after the pin
    // falls, and the core reads ENABLE as zero from the next clk edge, so the last step
    // can issue in the clk cycle that begins at that aclk edge; the pin falls in either
    // half of an aclk cycle
    start_stream(2, 1'b0, 1);
    for (int phase = 0; phase < 4; phase++) begin
      int first;
      first = 40 + 110 * phase;
      wait_results(first, 4000, "before the control reset");
      @(posedge s_axi_aclk);
      fork
        control_reset(2, 2.0 * half_period * (phase % 2) + 0.3 + 0.4 * (phase / 2));
        begin
          #(2.0 * half_period * (phase % 2) + 0.31 + 0.4 * (phase / 2));
          @(posedge s_axi_aclk);
          last_issue = cycle + 1;
        end
      join
      wait_clk(40);
      stop_count = res_count;
      for (int s = first; s < stop_count; s++)
        if (res_fire_cycle[s] - widths[s] - RESULT_LATENCY > last_issue)
          fail($sformatf("step %0d issued %0d cycles after the last cycle in which the control reset allows it", s,
                         res_fire_cycle[s] - widths[s] - RESULT_LATENCY - last_issue));
      expect_register(REG_CTRL, 0, "after a control reset");
      expect_register(REG_SCRATCH, 0, "after a control reset");
      expect_register(REG_RESULTS, stop_count, "counters kept by a control reset");
      wait_clk(60);
      if (res_count != stop_count)
        fail("results left with ENABLE reset");
      axi_write(REG_SCRATCH, 32'h1234_5678);
      enable_engine(1'b1);
    end
    wait_results(stream_steps, 6000, "passes resumed after the control reset");

    // a COMMAND pulse set before the reset acts, a later one is lost
    @(negedge clk);
    act_steps = 0;
    wgt_words = 3 * WORDS_PER_PASS;
    wait_clk(3 * WORDS_PER_PASS + 200);
    for (int offset = 0; offset < 4; offset++) begin
      int start;
      axi_write(REG_COMMAND, 32'h1);
      wait_clk(500);
      @(posedge s_axi_aclk);
      start = acycle;
      fork
        axi_write_timed(REG_COMMAND, 32'h1, 4'hF, 0, 0, response, done);
        control_reset(2, 4.0 * half_period * offset + 0.6 * half_period);
      join
      enable_engine(1'b1);
      axi_read(REG_STARVED, value);
      // the write transfers at start + 1, so its pulse is set at the end of start + 2
      if (offset >= 2 && value > 2 * (acycle - start) + 2)
        fail($sformatf("CLEAR written before a control reset at aclk offset %0d was lost (STARVED %0d)", offset, value));
      if (offset < 2 && value < 400)
        fail($sformatf("CLEAR acted although a control reset at aclk offset %0d came first (STARVED %0d)", offset, value));
    end

    // in every cycle of a write and a read, then an access in the first cycle after the reset
    for (int offset = 0; offset < 7; offset++) begin
      bready_mode = offset % 2 == 0 ? 0 : 2;
      rready_mode = offset % 2 == 0 ? 2 : 0;
      axi_write(REG_SCRATCH, 32'hCAFE_0000 + offset);
      @(posedge s_axi_aclk);
      fork
        axi_write_timed(REG_SCRATCH, 32'hBEEF_0000 + offset, 4'hF, offset % 2, 0, response, done);
        axi_read_timed(REG_SCRATCH, offset % 3, value, response, done);
        control_reset(2, 2.0 * half_period * offset + 0.1);
      join
      fork
        axi_write_timed(REG_SCRATCH, 32'h5A5A_0000 + offset, 4'hF, 0, 0, response, done);
        begin
          logic [31:0] data;
          logic [1:0] read_response;
          bit read_done;
          axi_read_timed(REG_CTRL, 0, data, read_response, read_done);
          if (data != 0)
            fail("CTRL not cleared by a control reset");
        end
      join
      expect_register(REG_SCRATCH, 32'h5A5A_0000 + offset, "first write after a control reset");
    end
  endtask

  // both resets at their minimum length, from the start state and around transfers between the clocks
  task automatic run_reset_both();
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    load_case("reset");
    power_on_reset(1'b1);
    expect_register(REG_CTRL, 0, "after minimum resets");
    expect_status(6'b000011, 6'b111111, "after minimum resets");
    res_mode = 0;
    enable_engine(1'b1);
    stop_links_at_reset = 1'b1;
    start_stream(2, 1'b0, 0);
    wait_results(STEPS_PER_PASS, 4000, "pass after minimum resets");

    for (int offset = 0; offset < 6; offset++) begin
      // around an ENABLE write, a COMMAND write and a counter read
      for (int transfer = 0; transfer < 3; transfer++) begin
        @(negedge clk);
        act_idle_pct = 20;
        res_mode = 4;
        wait_clk(150 + 37 * offset);
        @(posedge s_axi_aclk);
        fork
          case (transfer)
            0: axi_write_timed(REG_CTRL, 32'h0, 4'hF, 0, 0, response, done);
            1: axi_write_timed(REG_COMMAND, 32'h1, 4'hF, 0, 0, response, done);
            default: axi_read_timed(REG_RESULTS, 0, value, response, done);
          endcase
          both_resets(2.0 * half_period * offset + 0.25);
        join
        @(negedge clk);
        act_idle_pct = 0;
        res_mode = 0;
        expect_register(REG_CTRL, 0, "after both resets");
        expect_register(REG_RESULTS, 0, "after both resets");
        expect_status(6'b000011, 6'b111111, "after both resets");
        enable_engine(1'b1);
        start_stream(1, 1'b0, 0);
        wait_results(24, 2000, "steps after both resets");
      end
    end
    wait_results(STEPS_PER_PASS, 4000, "last pass after both resets");
  endtask

  // watchdog and dispatch
  int limit_ns = 0;
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed_value) * 32'h85EB_CA6B);
    if (!$value$plusargs("limit_ns=%d", limit_ns))
      limit_ns = test_name == "zeros" ? 320000 : test_name == "axi" ? 120000 : 40000;
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: %s still running after %0d ns", test_name, limit_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "zeros": run_zeros();
      "passes": run_passes();
      "traffic": run_traffic();
      "pressure": run_pressure();
      "axi": run_axi();
      "reset_core": run_reset_core();
      "reset_ctrl": run_reset_ctrl();
      "reset_both": run_reset_both();
      "capture": run_capture();
      "reset_release": run_reset_release();
      default: fail({"no test named ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (finished)
      forever @(posedge clk);
    finished = 1'b1;
    $display("%s: %0d results, %0d activation beats, %0d weight words, %0d AXI transfers, %0d register checks,",
             test_name, count_results, count_act_beats, count_wgt_words, count_axi, count_status);
    $display("  %0d ready predictions, %0d issues inferred, %0d reset samples, %0d errors",
             count_ready_predictions, count_issues, count_reset_samples, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    forever @(posedge clk);
  endtask

endmodule
