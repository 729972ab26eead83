`timescale 1ns / 1ps

module mvem_tb;

  // BENCH CONSTANTS
  localparam int RING_BITS = 136;
  localparam int LOAD_WORDS = 8192;
  localparam int MAX_STEPS = 16;
  localparam int SLOTS = 4;                 // steps whose results may be in flight at once
  localparam int LOOP_SLOTS = 16;           // recirculation loop D at two solve stages
  localparam int SETTLED_CREDITS = 18;      // C at two solve stages
  localparam int COMPLETION_LATENCY = 32;   // L at two solve stages
  localparam int RETURN_DELAY = 2;          // d, from completion to the credit's return
  localparam int FIRST_RESULT = COMPLETION_LATENCY + 3;
  localparam int SURGE_ISSUE_CYCLES = 128;  // 64 new instances, two cycles each
  localparam int ACT_FIFO_WORDS = 4;
  localparam int ACT_LOG_WORDS = 1024;
  localparam int STATUS_BITS = 56;          // valid bit and the three counters
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RING_START = 17.3;    // first ring edge, off the clk grid
  localparam realtime WATCHDOG_NS = 3000000.0;

  localparam int CONFIG_A = 0;              // the case configuration
  localparam int CONFIG_B = 1;              // the same with k_shaft and k_boost at 0
  localparam int CONFIG_Z = 2;              // all fields 0

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic step_tick = 1'b0;
  logic act_valid = 1'b0;
  logic [63:0] act_data = '0;
  logic act_ready;
  logic map_valid = 1'b0;
  logic [47:0] map_data = '0;
  logic map_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_sdi = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_sdo;
  logic ring_busy;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mvem dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .step_tick    (step_tick),
    .act_valid    (act_valid),
    .act_data     (act_data),
    .act_ready    (act_ready),
    .map_valid    (map_valid),
    .map_data     (map_data),
    .map_ready    (map_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sdi     (ring_sdi),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_sdo     (ring_sdo),
    .ring_busy    (ring_busy),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN STATE
  // The per-instance loops run to a variable, so the simulator does not unroll them into a long build.
  int instances = 64;
  string test_name = "workload";
  realtime period = 7.5;
  int seed = 1;
  int error_count = 0;
  bit checks_on = 1'b0;
  logic [31:0] random_state = 32'h2545_f491;

  event clk_sample;                         // just before a rising clk edge
  event cycle_done;                         // falling clk edge, streams driven
  event ring_sample;
  event ring_done;

  longint cycle_count = 0;                  // rising clk edges so far
  realtime clk_rise_time = -1.0;
  realtime ring_rise_time = -1.0;
  realtime cycle_done_time = -1.0;
  realtime ring_done_time = -1.0;

  // ERRORS
  function automatic void fail(string reason);
    error_count++;
    if (error_count == 1)
      $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    else
      $display("ERROR %s (at %0.1f ns)", reason, $realtime);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // RANDOM NUMBERS
  // A private generator keeps a seed's sequence independent of the simulator's own.
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic random_bit();
    logic [31:0] value;
    value = next_random();
    return value[0];
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0 - 0.1);
      -> clk_sample;
      #0.1;
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  // ring_clk is started off the clk grid and runs free at its own period.
  initial begin
    #(RING_START - 0.1);
    forever begin
      -> ring_sample;
      #0.1;
      ring_rise_time = $realtime;
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0 - 0.1);
    end
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  initial begin
    wait (error_count > 0);
    #(20000.0);
    finish_run();
  end

  // CASE DATA
  logic [135:0] config_memory [0:0];
  logic [47:0] load_memory [0:LOAD_WORDS-1];
  logic [63:0] act_memory [0:64*MAX_STEPS-1];
  logic [63:0] res_memory [0:64*MAX_STEPS-1];
  logic [135:0] case_config;
  int load_count;
  int step_count;
  logic [15:0] state_n [0:63];
  logic [15:0] state_pb [0:63];
  logic [15:0] state_pi [0:63];
  logic [15:0] state_ipb [0:63];
  logic [31:0] flow_table [0:1][0:255];     // F1 and F2, tables 0x10 and 0x11
  logic [63:0] bench_act [0:63];

  task automatic read_case(string name);
    string folder;
    logic [31:0] low_word [0:127];
    logic [31:0] high_word [0:127];
    bit low_seen [0:127];
    bit high_seen [0:127];

    folder = {"tests/cases/", name, "/"};
    config_memory[0] = '1;
    for (int i = 0; i < LOAD_WORDS; i++)
      load_memory[i] = '1;
    for (int i = 0; i < 64 * MAX_STEPS; i++) begin
      act_memory[i] = '1;
      res_memory[i] = '1;
    end
    $readmemh({folder, "config.hex"}, config_memory);
    $readmemh({folder, "load.hex"}, load_memory);
    $readmemh({folder, "act.hex"}, act_memory);
    $readmemh({folder, "res.hex"}, res_memory);

    // configuration
    case_config = config_memory[0];
    if (case_config[135:132] != 4'b0)
      fail($sformatf("%sconfig.hex missing or has bits 135:132 set", folder));

    // load words and initial state
    load_count = int'(load_memory[0]);
    if (load_count <= 0 || load_count >= LOAD_WORDS) begin
      fail($sformatf("%sload.hex missing or its count %0d is out of range", folder, load_count));
      load_count = 0;
    end
    for (int i = 0; i < 128; i++) begin
      low_seen[i] = 1'b0;
      high_seen[i] = 1'b0;
    end
    for (int i = 1; i <= load_count; i++) begin
      logic [47:0] word = load_memory[i];
      if (word == '1)
        fail($sformatf("%sload.hex ends before its count", folder));
      if (word[47:40] == 8'h20 && word[39:32] < 128) begin
        low_word[word[38:32]] = word[31:0];
        low_seen[word[38:32]] = 1'b1;
      end
      if (word[47:40] == 8'h10 || word[47:40] == 8'h11)
        flow_table[word[40]][word[39:32]] = word[31:0];
      if (word[47:40] == 8'h21 && word[39:32] < 128) begin
        high_word[word[38:32]] = word[31:0];
        high_seen[word[38:32]] = 1'b1;
      end
    end
    for (int i = 0; i < 128; i++)
      if (!low_seen[i] || !high_seen[i])
        fail($sformatf("%sload.hex does not load state word %0d", folder, i));
    for (int i = 0; i < instances; i++) begin
      state_n[i] = high_word[2*i][31:16];
      state_pb[i] = high_word[2*i][15:0];
      state_pi[i] = low_word[2*i][15:0];
      state_ipb[i] = high_word[2*i+1][31:16];
    end

    // expected results, sorted by instance
    step_count = 0;
    while (step_count < MAX_STEPS && res_memory[64*step_count] != '1) begin
      for (int i = 0; i < instances; i++) begin
        logic [63:0] word = res_memory[64*step_count + i];
        if (word[52:48] != 5'b0 || word[63:58] != 6'(i) || word[57:54] == 4'd0)
          fail($sformatf("%sres.hex line %0d is not a result of instance %0d", folder, 64*step_count + i, i));
      end
      if (act_memory[64*step_count + 63] == '1)
        fail($sformatf("%sact.hex holds fewer words than step %0d needs", folder, step_count));
      step_count++;
    end
    if (step_count == 0)
      fail($sformatf("%sres.hex missing or empty", folder));
  endtask

  // CONFIGURATIONS
  function automatic logic [135:0] config_value(int config_id);
    logic [135:0] value;
    value = case_config;
    if (config_id == CONFIG_B) begin
      value[95:80] = 16'h0;
      value[111:96] = 16'h0;
    end
    if (config_id == CONFIG_Z)
      value = '0;
    return value;
  endfunction

  function automatic logic [135:0] default_config();
    logic [135:0] value;
    value = '0;
    value[15:0] = 16'h2000;
    value[31:16] = 16'h0004;
    value[47:32] = 16'h8000;
    value[63:48] = 16'h8000;
    value[79:64] = 16'h4000;
    value[95:80] = 16'h0100;
    value[111:96] = 16'h0200;
    value[127:112] = 16'h0200;
    value[131:128] = 4'd4;
    return value;
  endfunction

  // Result of step 0 from the loaded state under each configuration. With
  // k_shaft and k_boost at 0 the new speed and boost equal the old ones and
  // the rest is unchanged. With every field 0 the solve keeps pi in one pass.
  function automatic logic [63:0] predicted_word(int config_id, int instance_number);
    logic [63:0] word;
    word = res_memory[instance_number];
    if (config_id == CONFIG_B)
      word = {word[63:48], state_n[instance_number], state_pb[instance_number], word[15:0]};
    if (config_id == CONFIG_Z)
      word = {6'(instance_number), 4'd1, 1'b0, 5'd0, state_n[instance_number],
              state_pb[instance_number], state_pi[instance_number]};
    return word;
  endfunction

  // With only gain and tol set, every instance makes one pass through both
  // stages (pass_cap 0 reads as 1), n and pb stay, and pi is the solve's result.
  function automatic logic [135:0] gain_config(logic [15:0] gain, logic [15:0] tol);
    logic [135:0] value;
    value = '0;
    value[15:0] = gain;
    value[31:16] = tol;
    return value;
  endfunction

  function automatic logic [63:0] gain_word(logic [15:0] gain, logic [15:0] tol, int instance_number);
    longint p = longint'(state_pi[instance_number]);
    longint thr = longint'(bench_act[instance_number][63:48]);
    longint keng = longint'(bench_act[instance_number][47:32]);
    longint a;
    longint b;
    longint ratio;
    longint ps;
    longint p_next;
    logic [31:0] entry;
    bit converged = 1'b0;

    a = 32768 - ((longint'(gain) * keng) >>> 15);
    if (a < 0)
      a = 0;
    b = (longint'(gain) * ((thr * longint'(state_pb[instance_number])) >>> 16)) >>> 15;
    if (b > 65535)
      b = 65535;
    for (int stage = 0; stage < 2 && !converged; stage++) begin
      ratio = (p * longint'(state_ipb[instance_number])) >>> 10;
      if (ratio > 65535)
        ratio = 65535;
      entry = flow_table[stage][ratio >>> 8];
      ps = longint'(entry[31:16]) + (((ratio & 255) * longint'($signed(entry[15:0]))) >>> 8);
      ps = ps < 0 ? 0 : (ps > 65535 ? 65535 : ps);
      p_next = ((a * p) >>> 15) + ((b * ps) >>> 16);
      p_next = p_next > 65535 ? 65535 : p_next;
      converged = (p_next > p ? p_next - p : p - p_next) <= longint'(tol);
      p = p_next;
    end
    return {6'(instance_number), 4'd1, !converged, 5'd0, state_n[instance_number], state_pb[instance_number], 16'(p)};
  endfunction

  // With c_speed, inv_pamb and gain at 0 every instance uses cell 0 with a
  // fraction of -4 cells, exponent address 0 and one pass, so n' follows from
  // the words at address 0 of C0, C1, T0, T1, SC and P and the wastegate.
  function automatic logic [135:0] power_config();
    logic [135:0] value;
    value = '0;
    value[63:48] = 16'h8000;
    value[95:80] = 16'h7fff;
    return value;
  endfunction

  function automatic longint edge_value(logic [15:0] near, logic [15:0] far);
    longint value;
    value = longint'(near) + (((longint'(far) - longint'(near)) * -4096) >>> 10);
    return value < 0 ? 0 : (value > 65535 ? 65535 : value);
  endfunction

  // words: C0, C1, T0, T1, SC and P at address 0
  function automatic logic [63:0] power_word(logic [31:0] words [0:5], int instance_number);
    longint flow = edge_value(words[0][31:16], words[1][31:16]);
    longint inverse_efficiency = edge_value(words[0][15:0], words[1][15:0]);
    longint turbine_flow = edge_value(words[2][31:16], words[3][31:16]);
    longint turbine_efficiency = edge_value(words[2][15:0], words[3][15:0]);
    longint surge = longint'(words[4][31:16]);
    longint choke = longint'(words[4][15:0]);
    longint corrected;
    longint wc;
    longint wt;
    longint pc;
    longint pt;
    longint speed;

    if (flow < surge)
      corrected = surge - ((surge - flow) >>> 1);
    else if (flow > choke)
      corrected = choke + ((flow - choke) >>> 3);
    else
      corrected = flow;
    wc = corrected;                         // c_flow of 1.0
    wt = (turbine_flow * (65535 - longint'(bench_act[instance_number][31:16]))) >>> 16;
    pc = (((wc * longint'(words[5][31:16])) >>> 16) * inverse_efficiency) >>> 14;
    pc = pc > 65535 ? 65535 : pc;
    pt = (((wt * longint'(words[5][15:0])) >>> 16) * turbine_efficiency) >>> 16;
    speed = longint'(state_n[instance_number]) + (((pt - pc) * 32767) >>> 16);
    speed = speed < 0 ? 0 : (speed > 65535 ? 65535 : speed);
    return {6'(instance_number), 4'd1, 1'b0, 5'd0, 16'(speed), state_pb[instance_number], state_pi[instance_number]};
  endfunction

  function automatic bit configs_differ(int first_id, int second_id);
    for (int i = 0; i < instances; i++)
      if (predicted_word(first_id, i) != predicted_word(second_id, i))
        return 1'b1;
    return 1'b0;
  endfunction

  // STREAM DRIVER STATE
  logic [63:0] act_queue [$];
  logic [47:0] map_queue [$];
  bit map_from_queue = 1'b0;
  int act_stall_percent = 0;
  int res_stall_percent = 0;
  int stall_burst = 1;
  int act_stall_left = 0;
  int res_stall_left = 0;
  bit res_block = 1'b0;                     // hold res_ready low

  longint last_map_edge = -1;
  longint previous_map_edge = -1;
  int act_taken = 0;                        // actuator words taken since time 0
  longint act_taken_edge [0:ACT_LOG_WORDS-1];
  longint last_tick_edge = -1;
  longint tick_check_edge = -1;
  // Both start high, since a netlist starts in a random state and only the pin's sampled edges reset it.
  logic [4:0] core_pins = '1;               // rst_n at the last five clk edges, latest in bit 0
  logic [2:0] ring_pins = '1;               // ring_rst_n at the last three ring_clk edges
  longint core_release_edge = -1;           // first edge with rst_n sampled high again
  longint act_first_edge = -1;              // first transfers since the last core reset
  longint map_first_edge = -1;
  bit ring_busy_in_reset = 1'b0;            // ring_busy seen high since rst_n fell
  bit res_stalled = 1'b0;
  logic [63:0] res_stalled_word = '0;
  longint res_presented_edge = 0;
  realtime res_presented_time = 0.0;

  // RESULT EXPECTATIONS
  logic [63:0] expect_word [0:SLOTS-1][0:2][0:63];
  int expect_alternatives [0:SLOTS-1];      // 0 checks the format only
  int expect_required [0:SLOTS-1];
  int expect_cap [0:SLOTS-1];
  logic [2:0] expect_consistent [0:SLOTS-1];
  logic [63:0] got_word [0:SLOTS-1][0:63];
  bit got_seen [0:SLOTS-1][0:63];
  longint got_edge [0:SLOTS-1][0:63];
  int got_count [0:SLOTS-1];
  longint tick_edge [0:SLOTS-1];
  longint first_edge [0:SLOTS-1];
  longint last_edge [0:SLOTS-1];
  realtime first_time [0:SLOTS-1];
  realtime last_time [0:SLOTS-1];
  logic [63:0] record_word [0:63];

  int steps_opened = 0;
  int steps_closed = 0;
  bit free_results = 1'b0;
  int steps_since_reset = 0;
  int overruns_since_reset = 0;
  int capped_since_reset = 0;

  function automatic void deliver_result(logic [63:0] word, longint edge_index, realtime edge_time);
    int slot;
    int instance_number;
    string alternatives_text;

    if (word[52:48] != 5'b0 || word[57:54] == 4'd0)
      fail($sformatf("malformed result word %h", word));
    if (free_results)
      return;
    if (steps_closed >= steps_opened) begin
      fail($sformatf("result %h arrived with no step expected", word));
      return;
    end

    slot = steps_closed % SLOTS;
    instance_number = int'(word[63:58]);
    if (got_seen[slot][instance_number]) begin
      fail($sformatf("instance %0d delivered twice in step %0d (%h)", instance_number, steps_closed, word));
      return;
    end
    got_seen[slot][instance_number] = 1'b1;
    got_word[slot][instance_number] = word;
    got_edge[slot][instance_number] = edge_index;
    if (got_count[slot] == 0) begin
      first_edge[slot] = edge_index;
      first_time[slot] = edge_time;
    end
    last_edge[slot] = edge_index;
    last_time[slot] = edge_time;
    got_count[slot]++;

    // value
    if (expect_alternatives[slot] == 0) begin
      if (int'(word[57:54]) > expect_cap[slot] || (word[53] && int'(word[57:54]) != expect_cap[slot]))
        fail($sformatf("step %0d instance %0d: passes %0d and capped %0d disagree with the cap %0d",
                       steps_closed, instance_number, word[57:54], word[53], expect_cap[slot]));
    end else begin
      for (int alternative = 0; alternative < expect_alternatives[slot]; alternative++)
        if (word != expect_word[slot][alternative][instance_number])
          expect_consistent[slot][alternative] = 1'b0;
      if ((expect_consistent[slot] & 3'((1 << expect_alternatives[slot]) - 1)) == 3'b0) begin
        alternatives_text = "";
        for (int alternative = 0; alternative < expect_alternatives[slot]; alternative++)
          alternatives_text = {alternatives_text, $sformatf(" %h", expect_word[slot][alternative][instance_number])};
        if (expect_alternatives[slot] > 1)
          alternatives_text = {alternatives_text, " (no configuration fits the whole step)"};
        fail($sformatf("step %0d instance %0d: got %h, expected%s", steps_closed, instance_number, word,
                       alternatives_text));
        expect_consistent[slot] = '1;
      end
    end

    // step complete
    if (got_count[slot] == 64) begin
      if (expect_required[slot] >= 0 && !expect_consistent[slot][expect_required[slot]])
        fail($sformatf("step %0d did not run on the configuration it must use", steps_closed));
      for (int i = 0; i < instances; i++)
        capped_since_reset += int'(got_word[slot][i][53]);
      steps_since_reset++;
      steps_closed++;
    end
  endfunction

  function automatic int prepare_step();
    int slot;
    slot = steps_opened % SLOTS;
    expect_alternatives[slot] = 0;
    expect_required[slot] = -1;
    expect_cap[slot] = 15;
    expect_consistent[slot] = '1;
    got_count[slot] = 0;
    for (int i = 0; i < instances; i++)
      got_seen[slot][i] = 1'b0;
    return slot;
  endfunction

  function automatic void expect_case_step(int slot, int alternative, int step);
    for (int i = 0; i < instances; i++)
      expect_word[slot][alternative][i] = res_memory[64*step + i];
    if (expect_alternatives[slot] <= alternative)
      expect_alternatives[slot] = alternative + 1;
  endfunction

  function automatic void expect_config(int slot, int alternative, int config_id);
    for (int i = 0; i < instances; i++)
      expect_word[slot][alternative][i] = predicted_word(config_id, i);
    if (expect_alternatives[slot] <= alternative)
      expect_alternatives[slot] = alternative + 1;
  endfunction

  function automatic void expect_recorded(int slot);
    for (int i = 0; i < instances; i++)
      expect_word[slot][0][i] = record_word[i];
    expect_alternatives[slot] = 1;
  endfunction

  // After BIST every table and state word is 0, which gives n, pb and pi of 0 in one pass.
  function automatic void expect_cleared_memories(int slot);
    for (int i = 0; i < instances; i++)
      expect_word[slot][0][i] = {6'(i), 4'd1, 1'b0, 5'd0, 48'd0};
    expect_alternatives[slot] = 1;
  endfunction

  function automatic void record_step(int slot);
    for (int i = 0; i < instances; i++)
      record_word[i] = got_word[slot][i];
  endfunction

  // CORE DRIVER
  // Transfers are judged just before each rising edge, after any reset the
  // tests applied on the falling edge. Inputs change on the falling edge.
  function automatic void sample_edge();
    longint edge_index;
    edge_index = cycle_count + 1;
    core_pins = {core_pins[3:0], rst_n};
    if (core_pins[1:0] == 2'b01)
      core_release_edge = edge_index;
    if (!rst_n && core_pins[1])
      ring_busy_in_reset = 1'b0;
    if (ring_busy)
      ring_busy_in_reset = 1'b1;

    if (!rst_n) begin
      act_first_edge = -1;
      map_first_edge = -1;
    end
    if (act_valid && act_ready && rst_n && act_first_edge < 0)
      act_first_edge = edge_index;
    if (map_valid && map_ready && rst_n && map_first_edge < 0)
      map_first_edge = edge_index;
    if (act_valid && act_ready && act_queue.size() > 0) begin
      void'(act_queue.pop_front());
      act_taken_edge[act_taken % ACT_LOG_WORDS] = edge_index;
      act_taken++;
    end
    if (map_valid && map_ready) begin
      previous_map_edge = last_map_edge;
      last_map_edge = edge_index;
      if (map_from_queue && map_queue.size() > 0)
        void'(map_queue.pop_front());
    end
    if (res_valid && res_ready) begin
      if (rst_n)
        deliver_result(res_data, res_presented_edge, res_presented_time);
      res_stalled = 1'b0;
    end else begin
      res_stalled = res_valid;
      res_stalled_word = res_data;
    end
    if (step_tick)
      last_tick_edge = edge_index;
  endfunction

  function automatic void check_outputs();
    if (!checks_on)
      return;
    if (scan_out != 8'h00)
      fail($sformatf("scan_out is %h with test_mode low", scan_out));

    // no transfer from the third assertion edge to the fourth release edge
    if ((!core_pins[2] || !core_pins[3]) && (act_ready || map_ready || res_valid))
      fail($sformatf("act_ready %0d map_ready %0d res_valid %0d during a core reset",
                     act_ready, map_ready, res_valid));

    // both streams ready after release edge 4
    if (core_pins == 5'b01111) begin
      if (!act_ready)
        fail("act_ready low after the fourth release edge of a core reset");
      if (!map_ready && last_tick_edge != cycle_count && !ring_busy_in_reset)
        fail("map_ready low after the fourth release edge of a core reset, with no tick and a quiet ring");
    end

    // stalled result held
    if (res_stalled && core_pins[2:0] == 3'b111 && (!res_valid || res_data != res_stalled_word))
      fail($sformatf("stalled result %h changed to valid %0d word %h", res_stalled_word, res_valid, res_data));
    if (res_valid && !res_stalled) begin
      res_presented_edge = cycle_count;
      res_presented_time = $realtime - period / 2.0;
    end

    // map_ready after an accepted tick
    if (tick_check_edge == cycle_count && map_ready)
      fail("map_ready still high in the cycle after an accepted tick");
  endfunction

  function automatic bit stall_now(int percent, ref int left);
    if (left > 0) begin
      left--;
      return 1'b1;
    end
    if (percent > 0 && random_below(100) < percent) begin
      left = random_below(stall_burst);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void drive_streams();
    logic [63:0] noise;
    step_tick = 1'b0;
    noise = {next_random(), next_random()};

    // actuator words
    if (act_queue.size() > 0 && !stall_now(act_stall_percent, act_stall_left)) begin
      act_valid = 1'b1;
      act_data = act_queue[0];
    end else begin
      act_valid = 1'b0;
      act_data = noise;
    end

    // map-load words
    map_from_queue = map_queue.size() > 0;
    map_valid = map_from_queue;
    map_data = map_from_queue ? map_queue[0] : noise[47:0];

    // result stream
    res_ready = !res_block && !stall_now(res_stall_percent, res_stall_left);
  endfunction

  initial begin
    forever begin
      @(clk_sample);
      sample_edge();
      @(negedge clk);
      cycle_count++;
      check_outputs();
      drive_streams();
      cycle_done_time = $realtime;
      -> cycle_done;
    end
  end

  // RING DRIVER
  initial begin
    forever begin
      @(ring_sample);
      ring_pins = {ring_pins[1:0], ring_rst_n};
      @(negedge ring_clk);
      if (checks_on && !ring_pins[1] && !ring_busy)
        fail("ring_busy low during a ring reset");
      if (checks_on && ring_pins[2:1] == 2'b01 && ring_busy)
        fail("ring_busy still high after the second release edge of a ring reset");
      if (!ring_shift)
        ring_sdi = random_bit();
      ring_done_time = $realtime;
      -> ring_done;
    end
  end

  // OUTPUT TIMING
  // Every output changes just after a rising edge of its own clock, also when a reset pin falls.
  always @(act_ready or map_ready or res_valid or res_data or scan_out)
    if (checks_on && $realtime != clk_rise_time)
      fail($sformatf("core output changed %0.1f ns after the last clk edge (act_ready %0d map_ready %0d res_valid %0d)",
                     $realtime - clk_rise_time, act_ready, map_ready, res_valid));

  always @(ring_busy or ring_sdo)
    if (checks_on && $realtime != ring_rise_time)
      fail($sformatf("ring output changed %0.1f ns after the last ring_clk edge (ring_busy %0d ring_sdo %0d)",
                     $realtime - ring_rise_time, ring_busy, ring_sdo));

  // CORE HELPERS
  // Core inputs change only on a falling clk edge after the driver has run.
  task automatic align_core();
    if ($realtime != cycle_done_time)
      @(cycle_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // Returns on the falling edge before the first rising edge at or after the given time.
  task automatic wait_core_time(realtime target);
    align_core();
    while ($realtime + period / 2.0 < target - 0.001)
      @(cycle_done);
  endtask

  task automatic wait_maps_sent(int limit);
    int waited = 0;
    while (map_queue.size() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("map-load words not taken within %0d cycles", limit));
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while (!map_ready || map_queue.size() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("map_ready did not return within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_closed(int step_index, int limit);
    int waited = 0;
    while (steps_closed <= step_index) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("step %0d: %0d of 64 results after %0d cycles", step_index,
                       got_count[step_index % SLOTS], limit));
        steps_closed = step_index + 1;
        return;
      end
    end
  endtask

  task automatic wait_results(int slot, int count, int limit);
    int waited = 0;
    while (got_count[slot] < count) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d results after %0d cycles", got_count[slot], limit));
        return;
      end
    end
  endtask

  // lag: cycles after the tick's edge by which map_ready must be low, or -1
  task automatic tick_step(int lag, output int step_index);
    align_core();
    if (steps_opened - steps_closed >= SLOTS)
      fail("bench expects too many steps at once");
    step_index = steps_opened;
    tick_edge[step_index % SLOTS] = cycle_count + 1;
    steps_opened++;
    step_tick = 1'b1;
    if (lag >= 0)
      tick_check_edge = cycle_count + 1 + lag;
  endtask

  task automatic overrun_tick();
    align_core();
    step_tick = 1'b1;
    overruns_since_reset++;
  endtask

  function automatic void push_act_step(int step);
    for (int i = 0; i < instances; i++)
      act_queue.push_back(act_memory[64*step + i]);
  endfunction

  function automatic void push_load(bit state_only, bit skip_first_state);
    bit skipped = 1'b0;
    for (int i = 1; i <= load_count; i++) begin
      logic [47:0] word = load_memory[i];
      bit is_state = word[47:40] == 8'h20 || word[47:40] == 8'h21;
      if (state_only && !is_state)
        continue;
      if (skip_first_state && is_state && !skipped) begin
        skipped = 1'b1;
        continue;
      end
      map_queue.push_back(word);
    end
  endfunction

  function automatic logic [47:0] first_state_word();
    for (int i = 1; i <= load_count; i++)
      if (load_memory[i][47:40] == 8'h20 || load_memory[i][47:40] == 8'h21)
        return load_memory[i];
    return '0;
  endfunction

  task automatic load_all();
    push_load(1'b0, 1'b0);
    wait_maps_sent(4 * LOAD_WORDS);
  endtask

  task automatic reload_state();
    push_load(1'b1, 1'b0);
    wait_maps_sent(2000);
  endtask

  function automatic void clear_streams();
    act_queue.delete();
    map_queue.delete();
    act_valid = 1'b0;
    map_valid = 1'b0;
    map_from_queue = 1'b0;
  endfunction

  // Drives one word outside the queue, so the test picks its edge.
  task automatic offer_map_now(logic [47:0] word);
    align_core();
    map_valid = 1'b1;
    map_data = word;
    map_from_queue = 1'b0;
  endtask

  function automatic void forget_core_state();
    steps_closed = steps_opened;
    steps_since_reset = 0;
    overruns_since_reset = 0;
    capped_since_reset = 0;
    tick_check_edge = -1;
  endfunction

  // rst_n is sampled low at the given number of edges. Returns on the falling
  // edge before release edge 4, the first at which a tick is taken. Words
  // taken at assertion edges 1 to 3 are discarded, so the actuator words of
  // act_step are offered from the edge after the third, when act_ready is low.
  task automatic core_reset_pulse(int cycles, bit tick_inside, int act_step);
    align_core();
    rst_n = 1'b0;
    forget_core_state();
    act_queue.delete();
    act_valid = 1'b0;
    core_reset_hold(cycles, tick_inside, act_step);
  endtask

  // The same, with rst_n falling 0.1 ns before a clk edge. The streams keep
  // their values up to the next falling edge.
  task automatic core_reset_before_edge(int cycles, int act_step);
    align_core();
    @(clk_sample);
    rst_n = 1'b0;
    forget_core_state();
    act_queue.delete();
    core_reset_hold(cycles, 1'b0, act_step);
  endtask

  task automatic core_reset_hold(int cycles, bit tick_inside, int act_step);
    for (int i = 0; i < cycles; i++) begin
      @(cycle_done);
      if (i == 1) begin
        if (tick_inside)
          step_tick = 1'b1;
        if (act_step >= 0)
          push_act_step(act_step);
      end
    end
    rst_n = 1'b1;
    wait_cycles(3);
  endtask

  task automatic run_case_step(int step);
    int slot;
    int step_index;
    slot = prepare_step();
    expect_case_step(slot, 0, step);
    tick_step(0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);
  endtask

  // RING HELPERS
  // Ring inputs change only on a falling ring_clk edge.
  task automatic align_ring();
    if ($realtime != ring_done_time)
      @(ring_done);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_done);
  endtask

  task automatic wait_ring_time(realtime target);
    align_ring();
    while ($realtime + RING_PERIOD / 2.0 < target - 0.001)
      @(ring_done);
  endtask

  task automatic wait_ring_quiet(int limit);
    int waited = 0;
    align_ring();
    while (ring_busy) begin
      @(ring_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ring_busy high for %0d ring cycles", limit));
        return;
      end
    end
  endtask

  // Shifts count bits of value in, bit 0 first, and returns the bits that left.
  task automatic ring_shift_word(logic [135:0] value, int count, output logic [135:0] leaving);
    align_ring();
    leaving = '0;
    for (int i = 0; i < count; i++) begin
      if (ring_busy)
        fail("ring_busy high during a shift");
      leaving[i] = ring_sdo;
      ring_sdi = value[i];
      ring_shift = 1'b1;
      @(ring_done);
    end
    ring_shift = 1'b0;
  endtask

  task automatic ring_request(bit capture);
    wait_ring_quiet(400);
    if (capture)
      ring_capture = 1'b1;
    else
      ring_update = 1'b1;
    @(ring_done);
    ring_capture = 1'b0;
    ring_update = 1'b0;
    if (!ring_busy)
      fail("ring_busy did not rise on the request's edge");
    wait_ring_quiet(400);
  endtask

  task automatic apply_config(logic [135:0] value);
    logic [135:0] leaving;
    ring_shift_word(value, RING_BITS, leaving);
    ring_request(1'b0);
  endtask

  function automatic logic [135:0] status_word(int steps, int overruns, int capped, bit bist_done);
    logic [135:0] value;
    value = '0;
    value[0] = 1'b1;
    value[23:8] = 16'(steps);
    value[39:24] = 16'(overruns);
    value[55:40] = 16'(capped);
    value[56] = bist_done;
    return value;
  endfunction

  function automatic logic [135:0] low_mask(int count);
    logic [135:0] mask;
    mask = '0;
    for (int i = 0; i < count; i++)
      mask[i] = 1'b1;
    return mask;
  endfunction

  // The fill word is left in the shift rank after the read-out.
  task automatic check_capture(int count, logic [135:0] fill, bit bist_done, string label);
    logic [135:0] leaving;
    logic [135:0] expected;
    ring_request(1'b1);
    expected = status_word(steps_since_reset, overruns_since_reset, capped_since_reset, bist_done);
    ring_shift_word(fill, count, leaving);
    if ((leaving & low_mask(count)) != (expected & low_mask(count)))
      fail($sformatf("%s capture read %h, expected %h", label, leaving & low_mask(count), expected & low_mask(count)));
  endtask

  // ring_rst_n is sampled low at two edges, the minimum, and rises on the
  // falling edge after the second. Returns on the falling edge before release
  // edge 3, the first at which a shift or request acts.
  task automatic ring_reset_pulse();
    align_ring();
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    release_ring_reset();
    wait_ring_cycles(2);
  endtask

  task automatic release_ring_reset();
    do
      @(ring_done);
    while (ring_pins[1:0] != 2'b00);
    ring_rst_n = 1'b1;
  endtask

  // START-UP
  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(3);
    checks_on = 1'b1;
    wait_ring_cycles(4);
    ring_rst_n = 1'b1;
    @(cycle_done);
    rst_n = 1'b1;
    fork
      wait_ring_cycles(2);
      wait_cycles(3);
    join
    forget_core_state();
  endtask

  task automatic start_case(string name);
    read_case(name);
    start_up();
    fork
      apply_config(case_config);
      load_all();
    join
  endtask

  // WORKLOAD
  int schedule_last_slot [0:63];

  // A credit comes back L + d cycles after its last pass issued, in the cycle
  // of an issue, so only the slot after that one can use it.
  localparam int RETURN_SLOTS = (COMPLETION_LATENCY + RETURN_DELAY + 1) / 2 + 1;

  // Issue slots of every pass with recirculations ahead of new instances and a
  // loop of LOOP_SLOTS. Returns 0 when SETTLED_CREDITS could stall it.
  function automatic bit predict_schedule(int slot);
    int due [0:2047];
    int passes_left [0:63];
    bit done [0:63];
    int next_new = 0;
    int completed = 0;
    int issued_new = 0;
    int returned;
    int instance_number;
    bit fits = 1'b1;

    for (int i = 0; i < 2048; i++)
      due[i] = -1;
    for (int i = 0; i < instances; i++)
      done[i] = 1'b0;
    for (int s = 0; s < 2048 - LOOP_SLOTS && completed < 64; s++) begin
      instance_number = due[s];
      if (instance_number < 0 && next_new < 64) begin
        instance_number = next_new;
        passes_left[instance_number] = int'(expect_word[slot][0][instance_number][57:54]);
        next_new++;
        returned = 0;
        for (int i = 0; i < instances; i++)
          if (done[i] && schedule_last_slot[i] + RETURN_SLOTS <= s)
            returned++;
        if (issued_new - returned >= SETTLED_CREDITS)
          fits = 1'b0;
        issued_new++;
      end
      if (instance_number >= 0) begin
        passes_left[instance_number]--;
        if (passes_left[instance_number] > 0) begin
          due[s + LOOP_SLOTS] = instance_number;
        end else begin
          schedule_last_slot[instance_number] = s;
          done[instance_number] = 1'b1;
          completed++;
        end
      end
    end
    return fits;
  endfunction

  function automatic void check_schedule(int slot, int step, int latency);
    if (predict_schedule(slot)) begin
      for (int i = 0; i < instances; i++)
        if (got_edge[slot][i] != tick_edge[slot] + latency + 2 * schedule_last_slot[i])
          fail($sformatf("step %0d: instance %0d result at tick + %0d, expected tick + %0d (last pass in slot %0d)",
                         step, i, got_edge[slot][i] - tick_edge[slot], latency + 2 * schedule_last_slot[i],
                         schedule_last_slot[i]));
    end else begin
      $display("NOTE step %0d could meet a credit limit, slot timing checked only from below", step);
      for (int i = 0; i < instances; i++)
        if (got_edge[slot][i] < tick_edge[slot] + latency + 2 * schedule_last_slot[i])
          fail($sformatf("step %0d: instance %0d result earlier than its last pass allows", step, i));
    end
  endfunction

  // Slots of every pass follow from the results: the last pass of an instance
  // issued (latency / 2) slots before its result, and each earlier pass one loop
  // before the next. Fails when two passes share a slot, when a slot before the
  // last new instance is idle, or when an actuator word is taken out of step with
  // its instance's first pass. Returns the slots from the first issue to the last.
  function automatic int check_slots(int slot, int step, int latency, int first_word, string label);
    bit used [0:2047];
    int first_slot [0:63];
    int last_slot;
    int pass_slot;
    int span = 0;
    int passes;
    longint offset;
    longint issue_edge [0:63];
    longint taken_edge;

    for (int s = 0; s < 2048; s++)
      used[s] = 1'b0;
    for (int i = 0; i < instances; i++) begin
      offset = got_edge[slot][i] - tick_edge[slot] - longint'(latency);
      passes = int'(got_word[slot][i][57:54]);
      if (offset < 0 || offset % 2 != 0 || offset >= 4096) begin
        fail($sformatf("%s step %0d: instance %0d result at tick + %0d, off the slot grid", label, step, i,
                       got_edge[slot][i] - tick_edge[slot]));
        return 0;
      end
      last_slot = int'(offset / 2);
      for (int pass = passes; pass >= 1; pass--) begin
        pass_slot = last_slot - LOOP_SLOTS * (passes - pass);
        if (pass_slot < 0 || used[pass_slot]) begin
          fail($sformatf("%s step %0d: pass %0d of instance %0d falls in slot %0d, which is taken or before the tick",
                         label, step, pass, i, pass_slot));
          return 0;
        end
        used[pass_slot] = 1'b1;
      end
      first_slot[i] = last_slot - LOOP_SLOTS * (passes - 1);
      if (last_slot + 1 > span)
        span = last_slot + 1;
    end

    // new instances in order, with no idle slot before the last of them
    for (int i = 1; i < instances; i++)
      if (first_slot[i] <= first_slot[i-1])
        fail($sformatf("%s step %0d: instance %0d first issued in slot %0d, not after instance %0d (slot %0d)",
                       label, step, i, first_slot[i], i - 1, first_slot[i-1]));
    for (int s = 0; s < first_slot[63]; s++)
      if (!used[s])
        fail($sformatf("%s step %0d: slot %0d idle while instance %0d waited", label, step, s, 63));

    // actuator words against the first passes
    for (int i = 0; i < instances; i++) begin
      // The result stage adds one cycle after completion.
      issue_edge[i] = tick_edge[slot] + longint'(latency - COMPLETION_LATENCY - 1 + 2 * first_slot[i]);
      taken_edge = act_taken_edge[(first_word + i) % ACT_LOG_WORDS];
      if (taken_edge >= issue_edge[i])
        fail($sformatf("%s step %0d: actuator word %0d taken at tick + %0d, not before its issue at tick + %0d",
                       label, step, i, taken_edge - tick_edge[slot], issue_edge[i] - tick_edge[slot]));
      if (i >= ACT_FIFO_WORDS && taken_edge <= issue_edge[i - ACT_FIFO_WORDS])
        fail($sformatf("%s step %0d: actuator word %0d taken at tick + %0d, before instance %0d issued at tick + %0d",
                       label, step, i, taken_edge - tick_edge[slot], i - ACT_FIFO_WORDS,
                       issue_edge[i - ACT_FIFO_WORDS] - tick_edge[slot]));
    end
    return span;
  endfunction

  function automatic realtime edge_time(int slot, longint edge_index);
    return first_time[slot] + realtime'(edge_index - first_edge[slot]) * period;
  endfunction

  task automatic test_workload();
    int slot;
    int step_index;
    int first_word;
    int latency = 0;
    int step_cycles = 0;
    int surge_cycles = 0;
    int surge_recirculations = 0;
    int surge_issue_cycles;
    realtime peak_from = 0.0;
    realtime peak_to = 0.0;
    int span;
    int cycles;
    int recirculations;

    start_case("workload");
    if (step_count < 2)
      fail("workload case needs a settled step and a step that recirculates");
    first_word = act_taken;
    for (int step = 0; step < step_count; step++)
      push_act_step(step);
    wait_cycles(8);

    for (int step = 0; step < step_count; step++) begin
      slot = prepare_step();
      expect_case_step(slot, 0, step);
      tick_step(0, step_index);
      wait_closed(step_index, 20000);

      recirculations = 0;
      for (int i = 0; i < instances; i++)
        recirculations += int'(got_word[slot][i][57:54]) - 1;

      if (step == 0) begin
        // settled step: one result a slot in instance order
        latency = int'(first_edge[slot] - tick_edge[slot]);
        step_cycles = int'(last_edge[slot] - tick_edge[slot]) - latency + 2;
        if (latency != FIRST_RESULT)
          fail($sformatf("first result %0d cycles after the tick, expected %0d", latency, FIRST_RESULT));
        if (recirculations != 0)
          fail($sformatf("settled step has %0d recirculations", recirculations));
        for (int i = 0; i < instances; i++)
          if (got_edge[slot][i] != first_edge[slot] + 2 * i)
            fail($sformatf("settled step: instance %0d presented %0d cycles after the first result, expected %0d",
                           i, got_edge[slot][i] - first_edge[slot], 2 * i));
      end else begin
        // tip-out steps: every pass in its slot
        if (recirculations == 0)
          fail($sformatf("workload step %0d does not recirculate", step));
        check_schedule(slot, step, latency);
      end
      void'(check_slots(slot, step, latency, first_word + 64 * step, "workload"));
      wait_idle(2000);
    end
    check_capture(RING_BITS, '0, 1'b0, "workload");

    // SURGE
    read_case("surge");
    fork
      apply_config(case_config);
      load_all();
    join
    first_word = act_taken;
    for (int step = 0; step < step_count; step++)
      push_act_step(step);
    wait_cycles(8);
    for (int step = 0; step < step_count; step++) begin
      slot = prepare_step();
      expect_case_step(slot, 0, step);
      tick_step(0, step_index);
      wait_closed(step_index, 20000);

      recirculations = 0;
      for (int i = 0; i < instances; i++)
        recirculations += int'(got_word[slot][i][57:54]) - 1;
      cycles = int'(last_edge[slot] - tick_edge[slot]) - latency + 2;
      surge_issue_cycles = cycles - 2 * recirculations;
      if (recirculations < 64)
        fail($sformatf("surge step %0d has only %0d recirculations", step, recirculations));
      if (surge_issue_cycles > SURGE_ISSUE_CYCLES)
        fail($sformatf("surge step %0d issues in %0d cycles beside its recirculations, more than %0d",
                       step, surge_issue_cycles, SURGE_ISSUE_CYCLES));
      check_schedule(slot, step, latency);
      span = check_slots(slot, step, latency, first_word + 64 * step, "surge");
      if (span != 64 + recirculations)
        fail($sformatf("surge step %0d: %0d slots from the first issue to the last, %0d of them used",
                       step, span, 64 + recirculations));

      // power window: from the first issue to the end of the last pass's slot
      if (step == 0) begin
        surge_cycles = cycles;
        surge_recirculations = recirculations;
        peak_from = edge_time(slot, tick_edge[slot] + longint'(latency - COMPLETION_LATENCY - 1));
        peak_to = peak_from + realtime'(2 * span) * period;
      end
      wait_idle(2000);
    end

    $display("FIGURE step_latency %0d", latency);
    $display("FIGURE step_cycles %0d", step_cycles);
    $display("FIGURE surge_cycles %0d", surge_cycles);
    $display("FIGURE surge_recirculations %0d", surge_recirculations);
    $display("FIGURE peak_from_ns %0d", int'(peak_from));
    $display("FIGURE peak_to_ns %0d", int'(peak_to));
    if (step_cycles > 128)
      fail($sformatf("settled step takes %0d cycles, more than 128", step_cycles));

    check_capture(RING_BITS, case_config, 1'b0, "surge");
  endtask

  // EDGES AND CAP
  task automatic test_edges();
    logic [15:0] gains [0:2];
    logic [15:0] tolerances [0:2];
    logic [31:0] table_sets [0:1][0:5];
    logic [31:0] words [0:5];
    logic [7:0] table_codes [0:5];
    int slot;
    int step_index;

    start_case("edges");
    for (int step = 0; step < step_count; step++)
      push_act_step(step);
    for (int step = 0; step < step_count; step++)
      run_case_step(step);

    table_codes = '{8'h00, 8'h01, 8'h04, 8'h05, 8'h08, 8'h09};

    // every gain bit through the a and b products, and both stages
    gains = '{16'hffff, 16'h5a5a, 16'ha5a5};
    tolerances = '{16'hffff, 16'hffff, 16'h0000};
    foreach (gains[index]) begin
      fork
        apply_config(gain_config(gains[index], tolerances[index]));
        reload_state();
      join
      for (int i = 0; i < instances; i++) begin
        bench_act[i] = {next_random(), next_random()};
        bench_act[i][47:46] = 2'b00;
        act_queue.push_back(bench_act[i]);
      end
      slot = prepare_step();
      for (int i = 0; i < instances; i++)
        expect_word[slot][0][i] = gain_word(gains[index], tolerances[index], i);
      expect_alternatives[slot] = 1;
      tick_step(0, step_index);
      wait_closed(step_index, 20000);
      wait_idle(2000);
    end

    // powers from table words of the bench, both branches past surge and choke
    table_sets[0] = '{32'h3000_5000, 32'h3100_4f00, 32'h6000_e000, 32'h5c00_e100, 32'h2000_2800, 32'h7a5b_c3a5};
    table_sets[1] = '{32'h1000_f000, 32'h0e00_f200, 32'ha000_8000, 32'ha200_7f00, 32'h3000_3800, 32'hd00f_ffff};
    apply_config(power_config());
    for (int set = 0; set < 2; set++) begin
      words = table_sets[set];
      foreach (table_codes[index])
        map_queue.push_back({table_codes[index], 8'h00, words[index]});
      reload_state();
      for (int i = 0; i < instances; i++) begin
        bench_act[i] = {next_random(), next_random()};
        act_queue.push_back(bench_act[i]);
      end
      slot = prepare_step();
      for (int i = 0; i < instances; i++)
        expect_word[slot][0][i] = power_word(words, i);
      expect_alternatives[slot] = 1;
      tick_step(0, step_index);
      wait_closed(step_index, 20000);
      wait_idle(2000);
    end
    check_capture(RING_BITS, '0, 1'b0, "edges");
  endtask

  // A second case loaded after a step rewrites every table between steps.
  task automatic test_cap();
    start_case("traffic");
    push_act_step(0);
    run_case_step(0);

    read_case("cap");
    fork
      apply_config(case_config);
      load_all();
    join
    for (int step = 0; step < step_count; step++)
      push_act_step(step);
    for (int step = 0; step < step_count; step++)
      run_case_step(step);
    check_capture(RING_BITS, case_config, 1'b0, "cap");
  endtask

  // ACTUATOR FIFO ROOM
  // Three words wait with nothing offered, and act_ready must hold high because the FIFO
  // still has room. The step that follows must use all four words ahead of the rest.
  task automatic wait_act_taken(int count, int limit);
    int waited = 0;
    while (act_taken < count) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d actuator words taken after %0d cycles, expected %0d", act_taken, limit, count));
        return;
      end
    end
  endtask

  task automatic test_act_room();
    int base;

    start_case("traffic");
    base = act_taken;
    for (int i = 0; i < 3; i++)
      act_queue.push_back(act_memory[i]);
    wait_act_taken(base + 3, 20);
    for (int cycle = 0; cycle < 24; cycle++) begin
      if (!act_ready)
        fail($sformatf("act_ready low %0d cycles after the third word, with room for one more", cycle));
      @(cycle_done);
    end

    act_queue.push_back(act_memory[3]);
    wait_act_taken(base + 4, 4);
    wait_cycles(2);
    if (act_ready)
      fail("act_ready high with four words waiting");

    for (int i = 4; i < instances; i++)
      act_queue.push_back(act_memory[i]);
    run_case_step(0);
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    int step_index = 0;
    int slot;
    int waited;
    bit ticked;

    start_case("traffic");
    act_stall_percent = 25;
    res_stall_percent = 30;
    stall_burst = 24;
    for (int step = 0; step < step_count; step++)
      push_act_step(step);

    slot = prepare_step();
    expect_case_step(slot, 0, 0);
    tick_step(0, step_index);
    for (int step = 0; step < step_count; step++) begin
      // results held back across the step's end, next tick while they wait
      wait_results(step % SLOTS, 48 + random_below(12), 20000);
      res_block = 1'b1;
      waited = 0;
      while (!map_ready && waited < 200) begin
        @(cycle_done);
        waited++;
      end
      ticked = 1'b0;
      if (map_ready && step + 1 < step_count) begin
        wait_cycles(random_below(4));
        slot = prepare_step();
        expect_case_step(slot, 0, step + 1);
        tick_step(0, step_index);
        ticked = 1'b1;
      end
      wait_cycles(20 + random_below(100));
      res_block = 1'b0;
      if (!ticked && step + 1 < step_count) begin
        wait_idle(20000);
        wait_cycles(random_below(4));
        slot = prepare_step();
        expect_case_step(slot, 0, step + 1);
        tick_step(0, step_index);
      end
    end
    wait_closed(step_index, 40000);
    wait_idle(2000);
    act_stall_percent = 0;
    res_stall_percent = 0;
    check_capture(STATUS_BITS, '0, 1'b0, "backpressure");
  endtask

  // OVERRUN
  task automatic test_overrun();
    int slot;
    int step_index;
    logic [47:0] word;

    start_case("traffic");
    if (step_count < 3)
      fail("traffic case needs three steps");

    // state word of instance 0 written in the tick's cycle
    word = first_state_word();
    map_queue.push_back({word[47:32], word[31:0] ^ 32'h4000_4000});
    wait_maps_sent(100);
    push_act_step(0);
    push_act_step(1);
    push_act_step(2);
    wait_cycles(4);
    while (!map_ready)
      @(cycle_done);
    slot = prepare_step();
    expect_case_step(slot, 0, 0);
    offer_map_now(word);
    tick_step(0, step_index);
    @(cycle_done);
    if (last_map_edge != last_tick_edge)
      fail("map write was not taken on the tick's edge");

    // ticks while the step runs
    overrun_tick();
    wait_results(slot, 20, 2000);
    overrun_tick();
    wait_results(slot, 40, 2000);
    overrun_tick();
    wait_closed(step_index, 20000);
    wait_idle(2000);

    // speed and boost of instance 0 written the cycle before the tick
    word = {8'h21, 8'h00, res_memory[0][47:16]};
    map_queue.push_back({word[47:32], word[31:0] ^ 32'h4000_4000});
    wait_maps_sent(100);
    while (!map_ready)
      @(cycle_done);
    offer_map_now(word);
    @(cycle_done);
    if (last_map_edge != cycle_count)
      fail("map write was not taken on the edge before the tick");
    slot = prepare_step();
    expect_case_step(slot, 0, 1);
    tick_step(0, step_index);
    wait_results(slot, 30, 2000);
    overrun_tick();
    wait_closed(step_index, 20000);
    wait_idle(2000);

    // the same word in the tick's cycle
    word = {8'h21, 8'h00, res_memory[64][47:16]};
    map_queue.push_back({word[47:32], word[31:0] ^ 32'h0800_0800});
    wait_maps_sent(100);
    while (!map_ready)
      @(cycle_done);
    slot = prepare_step();
    expect_case_step(slot, 0, 2);
    offer_map_now(word);
    tick_step(0, step_index);
    @(cycle_done);
    if (last_map_edge != last_tick_edge)
      fail("map write was not taken on the tick's edge");
    wait_closed(step_index, 20000);
    wait_idle(2000);

    // a state reload streamed into the tick's cycle and into the cycle before
    for (int variant = 0; variant < 2; variant++) begin
      push_act_step(0);
      stream_into_tick(variant == 0, step_index);
      wait_closed(step_index, 20000);
      wait_idle(2000);
      check_capture(STATUS_BITS, '0, 1'b0, variant == 0 ? "tick with a streamed word" : "tick after a streamed word");
    end

    // ticks in a ring reset, before and after it asserts
    for (int variant = 0; variant < 2; variant++) begin
      reload_state();
      push_act_step(0);
      align_ring();
      ring_rst_n = 1'b0;
      if (variant == 1)
        while (ring_pins[1:0] != 2'b00)
          @(ring_done);
      slot = prepare_step();
      expect_case_step(slot, 0, 0);
      tick_step(0, step_index);
      release_ring_reset();
      wait_closed(step_index, 20000);
      wait_idle(2000);
      wait_ring_cycles(2);
      check_capture(STATUS_BITS, '0, 1'b0, "tick in a ring reset");
    end

    // dropped ticks start nothing
    wait_cycles(200);
    check_capture(RING_BITS, case_config, 1'b0, "overrun");
  endtask

  // Reloads the state in consecutive cycles and ticks in the cycle of the last
  // word or the one after it. Instance 0's first word is spoilt at the start of
  // the stream and written back by its last two words, which the step's first
  // read must see.
  task automatic stream_into_tick(bit same_cycle, output int step_index);
    int slot;
    logic [47:0] words [$];
    logic [47:0] first_words [$];
    for (int i = 1; i <= load_count; i++) begin
      logic [47:0] word = load_memory[i];
      if (word[47:40] != 8'h20 && word[47:40] != 8'h21)
        continue;
      if (word[39:32] == 8'h00)
        first_words.push_back(word);
      else
        words.push_back(word);
    end
    foreach (first_words[index])
      map_queue.push_back({first_words[index][47:32], first_words[index][31:0] ^ 32'h4000_4000});
    foreach (words[index])
      map_queue.push_back(words[index]);
    foreach (first_words[index])
      map_queue.push_back(first_words[index]);

    align_core();
    while (map_queue.size() > 1)
      @(cycle_done);
    if (!same_cycle)
      @(cycle_done);
    slot = prepare_step();
    expect_case_step(slot, 0, 0);
    tick_step(0, step_index);
    @(cycle_done);
    if (last_map_edge != last_tick_edge - (same_cycle ? 0 : 1) || previous_map_edge != last_map_edge - 1)
      fail($sformatf("streamed words taken at tick %0d and %0d, expected %0d and %0d",
                     previous_map_edge - last_tick_edge, last_map_edge - last_tick_edge,
                     same_cycle ? -1 : -2, same_cycle ? 0 : -1));
  endtask

  // BIST
  // Waits out a BIST run that has just been started, with words offered on both streams.
  task automatic run_bist();
    int bist_cycles;
    push_act_step(0);
    map_queue.push_back({8'h3f, 8'h00, 32'h0});
    wait_cycles(50);
    bist_cycles = 50;
    if (map_ready)
      fail("map_ready high 50 cycles after BIST was started");
    while (!map_ready) begin
      if (act_ready)
        fail("act_ready high during BIST");
      if (bist_cycles == 100 || bist_cycles == 1000 || bist_cycles == 2000)
        overrun_tick();
      @(cycle_done);
      bist_cycles++;
      if (bist_cycles > 60000) begin
        fail("BIST did not finish");
        break;
      end
    end
    // March C- makes ten accesses to each of 256 words; the margin covers the step's tail.
    if (bist_cycles < 2500)
      fail($sformatf("BIST ended %0d cycles after it started, too soon for March C- on 256 words", bist_cycles));
    wait_maps_sent(100);
  endtask

  task automatic test_bist();
    int slot;
    int step_index;
    logic [135:0] with_bist;

    start_case("traffic");
    with_bist = case_config;
    with_bist[132] = 1'b1;
    check_capture(RING_BITS, with_bist, 1'b0, "before BIST");

    // update with bist_run while a step runs
    push_act_step(0);
    slot = prepare_step();
    expect_case_step(slot, 0, 0);
    tick_step(0, step_index);
    wait_results(slot, 4, 2000);
    fork
      ring_request(1'b0);
      wait_closed(step_index, 20000);
    join

    // cleared memories, state bank read after the step
    fork
      run_bist();
      begin
        wait_cycles(200);
        check_capture(58, with_bist, 1'b0, "during BIST");
      end
    join
    slot = prepare_step();
    expect_cleared_memories(slot);
    tick_step(0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);
    check_capture(RING_BITS, with_bist, 1'b1, "after BIST");

    // again from idle, over a loaded state in the other bank
    reload_state();
    ring_request(1'b0);
    run_bist();
    slot = prepare_step();
    expect_cleared_memories(slot);
    tick_step(0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);
    check_capture(RING_BITS, case_config, 1'b1, "after second BIST");

    // reload and run
    ring_request(1'b0);
    load_all();
    push_act_step(0);
    run_case_step(0);
  endtask

  // RING UPDATES AROUND STEP BOUNDARIES
  // One configuration's step 0 from the loaded state, under two candidates.
  task automatic run_config_step(int old_id, int new_id, int required, int lag, output int step_index);
    int slot;
    slot = prepare_step();
    expect_config(slot, 0, old_id);
    if (new_id != old_id)
      expect_config(slot, 1, new_id);
    expect_required[slot] = required;
    tick_step(lag, step_index);
  endtask

  function automatic int matched_config(int step_index, int old_id, int new_id);
    int slot;
    slot = step_index % SLOTS;
    if (expect_consistent[slot][0])
      return old_id;
    if (expect_alternatives[slot] > 1 && expect_consistent[slot][1])
      return new_id;
    return -1;
  endfunction

  task automatic check_configs_distinct();
    if (!configs_differ(CONFIG_A, CONFIG_B) || !configs_differ(CONFIG_B, CONFIG_Z) ||
        !configs_differ(CONFIG_A, CONFIG_Z))
      fail("traffic case gives the same step 0 under two bench configurations");
  endtask

  task automatic test_ring();
    int step_index;
    int current_id = CONFIG_A;
    int next_id;
    int step_length;
    int offsets [$];
    int offset;
    int required;
    realtime update_time;
    logic [135:0] leaving;

    start_case("traffic");
    check_configs_distinct();

    // step length from tick to map_ready
    push_act_step(0);
    run_config_step(CONFIG_A, CONFIG_A, 0, 0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);
    step_length = int'(cycle_count - tick_edge[step_index % SLOTS]);

    // offsets of the tick from the update's ring edge, in clk cycles
    for (int k = -5; k <= 5; k++)
      offsets.push_back(8 + k - step_length);
    for (int k = -2; k <= 12; k++)
      offsets.push_back(k);
    offsets.push_back(30);

    foreach (offsets[index]) begin
      offset = offsets[index];
      next_id = (current_id + 1) % 3;
      update_time = RING_START + RING_PERIOD * $ceil(($realtime + 7000.0 - RING_START) / RING_PERIOD);
      required = offset <= -3 ? 0 : (offset >= 30 ? 1 : -1);
      fork
        begin
          ring_shift_word(config_value(next_id), RING_BITS, leaving);
          if (leaving != config_value(current_id))
            fail("ring shifted out a value other than the last one shifted in");
          wait_ring_time(update_time);
          ring_request(1'b0);
        end
        begin
          wait_core_time(update_time + (offset - 320) * period);
          reload_state();
          push_act_step(0);
          wait_core_time(update_time + offset * period);
          if (map_queue.size() > 0)
            fail("bench could not reload the state before the tick");
          run_config_step(current_id, next_id, required, required == 0 ? 0 : 1, step_index);
          wait_closed(step_index, 20000);
          wait_idle(2000);
        end
      join
      current_id = next_id;
    end

    // capture, update and shift on one edge: only the capture acts
    next_id = (current_id + 1) % 3;
    ring_shift_word(config_value(next_id), RING_BITS, leaving);
    ring_capture = 1'b1;
    ring_update = 1'b1;
    ring_shift = 1'b1;
    ring_sdi = 1'b1;
    @(ring_done);
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_shift = 1'b0;
    if (!ring_busy)
      fail("ring_busy did not rise on a capture");
    wait_ring_quiet(400);
    ring_shift_word(config_value(next_id), RING_BITS, leaving);
    if (leaving != status_word(steps_since_reset, overruns_since_reset, capped_since_reset, 1'b0))
      fail($sformatf("capture with update and shift read %h", leaving));

    reload_state();
    push_act_step(0);
    run_config_step(current_id, current_id, 0, 0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);

    ring_request(1'b0);
    reload_state();
    push_act_step(0);
    run_config_step(next_id, next_id, 0, 0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);
    check_capture(STATUS_BITS, '0, 1'b0, "ring");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int slot;
    int step_index;
    logic [135:0] leaving;
    logic [135:0] expected;
    bit same;
    int pre_steps;
    int pre_overruns;
    int pre_capped;
    int offsets [$];
    int offset;
    realtime capture_time;
    int phases;
    int lag;
    int first_lag;
    logic [47:0] kept_word;
    logic [47:0] dropped_word;

    start_case("traffic");
    if (step_count < 3)
      fail("traffic case needs three steps");
    push_act_step(0);
    push_act_step(1);
    push_act_step(2);
    run_case_step(0);
    run_case_step(1);

    // mid-traffic reset with a map word offered throughout
    slot = prepare_step();
    expect_case_step(slot, 0, 2);
    tick_step(0, step_index);
    wait_results(slot, 20, 2000);
    map_queue.push_back(first_state_word());
    core_reset_pulse(3, 1'b1, 0);
    push_load(1'b1, 1'b1);
    wait_maps_sent(2000);

    // hold rank at its defaults
    slot = prepare_step();
    expect_cap[slot] = 4;
    tick_step(0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);
    record_step(slot);

    fork
      apply_config(default_config());
      reload_state();
    join
    push_act_step(0);
    slot = prepare_step();
    expect_recorded(slot);
    tick_step(0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);

    same = 1'b1;
    for (int i = 0; i < instances; i++)
      if (record_word[i] != res_memory[i])
        same = 1'b0;
    if (case_config[111:0] == default_config()[111:0] && case_config[131:128] == default_config()[131:128]) begin
      if (!same)
        fail("step on the reset configuration differs from the case's step with the same fields");
    end else if ({case_config[15:0], case_config[111:32]} != {default_config()[15:0], default_config()[111:32]} && same) begin
      fail("step after a core reset still runs on the case's configuration");
    end

    // case configuration again
    fork
      apply_config(case_config);
      reload_state();
    join
    push_act_step(0);
    run_case_step(0);

    // rst_n falls 0.1 ns before an edge while a step reads the maps; the
    // output monitors check that nothing follows the pin before the edges
    push_act_step(1);
    slot = prepare_step();
    tick_step(0, step_index);
    wait_results(slot, 20, 2000);
    wait_cycles(1);
    core_reset_before_edge(3, 0);
    fork
      begin
        @(cycle_done);
        if (cycle_count != core_release_edge + 3)
          fail($sformatf("core reset released at edge %0d, expected %0d", core_release_edge, cycle_count - 3));
      end
      begin
        reload_state();
        if (map_first_edge != core_release_edge + 4)
          fail($sformatf("first state word taken at release edge %0d, not at release edge 5",
                         map_first_edge - core_release_edge + 1));
      end
    join
    if (act_first_edge != core_release_edge + 4)
      fail($sformatf("first actuator word taken at release edge %0d, not at release edge 5",
                     act_first_edge - core_release_edge + 1));

    // maps as loaded before the reset, configuration applied again
    apply_config(case_config);
    run_case_step(0);

    // idle reset with a tick in the first cycle after release
    core_reset_pulse(3, 1'b0, 0);
    slot = prepare_step();
    expect_recorded(slot);
    tick_step(0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);
    check_capture(RING_BITS, '0, 1'b0, "after core reset");

    // both banks hold the loaded speed, boost and pi
    reload_state();
    ring_request(1'b0);
    push_act_step(0);
    run_config_step(CONFIG_Z, CONFIG_Z, 0, 0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);

    // mid-traffic resets at several points of a step
    for (int phase = 0; phase < 4; phase++) begin
      push_act_step(0);
      run_config_step(CONFIG_Z, CONFIG_Z, 0, 0, step_index);
      wait_results(step_index % SLOTS, phase == 3 ? 63 : 8 + 16 * phase, 2000);
      wait_cycles(phase);
      core_reset_pulse(3, 1'b0, -1);
      ring_request(1'b0);
      push_act_step(0);
      run_config_step(CONFIG_Z, CONFIG_Z, 0, 0, step_index);
      wait_closed(step_index, 20000);
      wait_idle(2000);
    end

    // State words of instances 0 and 1 taken at assertion edges 1 and 2. The
    // first reset points the state writes at S0, which the step after the
    // second reads, and the step shows speed and boost as stored.
    kept_word = {8'h21, 8'h00, state_n[0] ^ 16'h0a5a, state_pb[0] ^ 16'h0124};
    dropped_word = {8'h21, 8'h02, state_n[1] ^ 16'h05a5, state_pb[1] ^ 16'h0242};
    core_reset_pulse(3, 1'b0, -1);
    wait_idle(2000);
    offer_map_now(kept_word);
    map_queue.push_back(dropped_word);
    core_reset_pulse(3, 1'b0, -1);
    if (previous_map_edge != core_release_edge - 3 || last_map_edge != core_release_edge - 2)
      fail($sformatf("map words taken at assertion edges %0d and %0d, expected 1 and 2",
                     previous_map_edge - core_release_edge + 4, last_map_edge - core_release_edge + 4));
    ring_request(1'b0);
    push_act_step(0);
    slot = prepare_step();
    expect_config(slot, 0, CONFIG_Z);
    expect_word[slot][0][0][47:16] = kept_word[31:0];
    tick_step(0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);
    reload_state();

    // reset at each cycle of a capture
    for (int k = -3; k <= 30; k++)
      offsets.push_back(k);
    offsets.push_back(40);
    foreach (offsets[index]) begin
      offset = offsets[index];
      ring_request(1'b0);
      push_act_step(0);
      run_config_step(CONFIG_Z, CONFIG_Z, 0, 0, step_index);
      wait_results(step_index % SLOTS, 30, 2000);
      overrun_tick();
      wait_closed(step_index, 20000);
      wait_idle(2000);
      pre_steps = steps_since_reset;
      pre_overruns = overruns_since_reset;
      pre_capped = capped_since_reset;

      wait_ring_cycles(1);
      capture_time = $realtime + 1.5 * RING_PERIOD;
      fork
        begin
          wait_ring_time(capture_time);
          ring_request(1'b1);
        end
        begin
          wait_core_time(capture_time + offset * period);
          core_reset_pulse(3, 1'b0, -1);
        end
      join
      ring_shift_word('0, STATUS_BITS, leaving);
      leaving &= low_mask(STATUS_BITS);
      if (leaving[0]) begin
        expected = status_word(pre_steps, pre_overruns, pre_capped, 1'b0) & low_mask(STATUS_BITS);
        if (leaving != expected && leaving != 136'h1)
          fail($sformatf("capture with a core reset %0d cycles after it read %h, expected %h or 1",
                         offset, leaving, expected));
      end
      if (offset == 40 && leaving != (status_word(pre_steps, pre_overruns, pre_capped, 1'b0) & low_mask(STATUS_BITS)))
        fail($sformatf("capture finished before a core reset read %h", leaving));
    end

    // capture raised inside a core reset, released at each clk edge of three ring periods
    phases = int'(3.0 * RING_PERIOD / period);
    for (int phase = 0; phase < phases; phase++) begin
      capture_in_reset(phase, lag);
      if (phase == 0)
        first_lag = lag;
      else if (lag != first_lag)
        fail($sformatf("capture held over a core reset ended %0d ring edges after the acknowledge, %0d at phase 0",
                       lag, first_lag));
    end
  endtask

  function automatic realtime ring_edge_after(realtime moment);
    return RING_START + RING_PERIOD * $ceil((moment - RING_START) / RING_PERIOD);
  endfunction

  // The core answers a capture that waited through its reset as one raised just
  // as it leaves the reset, with the acknowledge at release edge 7. The ring
  // then takes the same number of its edges to finish at every phase of the
  // release. Returns that number, counted from the first ring edge after the
  // acknowledge rises.
  task automatic capture_in_reset(int phase, output int lag);
    realtime release_time;
    realtime acknowledge_edge;
    logic [135:0] leaving;

    wait_ring_quiet(400);
    align_core();
    rst_n = 1'b0;
    forget_core_state();
    wait_cycles(4);

    align_ring();
    ring_capture = 1'b1;
    @(ring_done);
    ring_capture = 1'b0;
    if (!ring_busy)
      fail("ring_busy did not rise on a capture during a core reset");

    // every third ring edge has the same clk phase
    release_time = RING_START + 3.0 * RING_PERIOD * $ceil(($realtime + RING_PERIOD - RING_START) / (3.0 * RING_PERIOD))
                   + phase * period;
    wait_core_time(release_time);
    rst_n = 1'b1;
    acknowledge_edge = ring_edge_after($realtime + period / 2.0 + 6.0 * period);
    wait_ring_quiet(400);
    lag = int'((ring_rise_time - acknowledge_edge) / RING_PERIOD);

    ring_shift_word('0, STATUS_BITS, leaving);
    leaving &= low_mask(STATUS_BITS);
    if (leaving != (status_word(0, 0, 0, 1'b0) & low_mask(STATUS_BITS)))
      fail($sformatf("capture held over a core reset read %h, expected a valid snapshot of zero counts", leaving));
  endtask

  // CAPTURE AGAINST THE SNAPSHOT RELOAD
  // A core reset of minimum length moves over every clk edge around a capture,
  // at each of the three clk phases of the capture's ring edge. Before each
  // position a step with capped instances and overrun ticks leaves counts that
  // differ from zero in every counter, so a capture reads the snapshot from
  // before the reset, the zero snapshot from after it, or is marked invalid.
  // At the first position the core runs again before the capture's ring edge.
  localparam int RELOAD_FIRST = -7;         // clk cycles from the capture's ring edge to the rst_n fall
  localparam int RELOAD_LAST = 24;
  localparam int RELOAD_OVERRUNS = 3;

  task automatic test_capture_reload();
    logic [135:0] sweep_config;
    logic [135:0] leaving;
    logic [135:0] before_reset;
    logic [135:0] after_reset;
    realtime capture_edge;
    int slot;
    int step_index;
    int outcome;                            // 0 invalid, 1 after the reset, 2 before it
    int previous;
    int invalid_count;
    bit released_before;
    bit finished_before;
    bit capture_finished;
    string position;
    string names [0:2];

    names = '{"invalid", "valid with the zero snapshot", "valid with the snapshot before the reset"};
    sweep_config = gain_config(16'h3000, 16'h0000);
    after_reset = status_word(0, 0, 0, 1'b0);
    start_case("traffic");
    for (int i = 0; i < instances; i++)
      bench_act[i] = act_memory[i];
    apply_config(sweep_config);

    for (int phase = 0; phase < 3; phase++) begin
      previous = -1;
      invalid_count = 0;
      // The position after the last one resets the core once the capture has finished.
      for (int offset = RELOAD_FIRST; offset <= RELOAD_LAST + 1; offset++) begin

        // counts to capture
        reload_state();
        for (int i = 0; i < instances; i++)
          act_queue.push_back(bench_act[i]);
        slot = prepare_step();
        for (int i = 0; i < instances; i++)
          expect_word[slot][0][i] = gain_word(16'h3000, 16'h0000, i);
        expect_alternatives[slot] = 1;
        tick_step(0, step_index);
        wait_results(slot, 30, 2000);
        repeat (RELOAD_OVERRUNS) begin
          overrun_tick();
          @(cycle_done);
        end
        wait_closed(step_index, 20000);
        wait_idle(2000);
        before_reset = status_word(steps_since_reset, overruns_since_reset, capped_since_reset, 1'b0);
        if (before_reset[55:40] == 16'd0)
          fail("sweep step left no capped instance, so the capped field cannot tell the snapshots apart");

        // capture and reset
        capture_edge = RING_START + RING_PERIOD * (3.0 * $ceil(($realtime + 2.0 * RING_PERIOD - RING_START)
                                                                 / (3.0 * RING_PERIOD)) + phase);
        capture_finished = 1'b0;
        fork
          begin
            wait_ring_time(capture_edge);
            ring_request(1'b1);
            capture_finished = 1'b1;
          end
          begin
            if (offset > RELOAD_LAST) begin
              wait (capture_finished);
              wait_cycles(2);
            end else begin
              wait_core_time(capture_edge + offset * period);
            end
            finished_before = capture_finished;
            core_reset_pulse(3, 1'b0, -1);
            released_before = $realtime + period / 2.0 < capture_edge;
          end
        join
        wait_ring_quiet(400);
        ring_shift_word(sweep_config, RING_BITS, leaving);
        ring_request(1'b0);

        // one snapshot or invalid
        position = offset <= RELOAD_LAST ? $sformatf("phase %0d offset %0d", phase, offset)
                                          : $sformatf("phase %0d after the capture", phase);
        if (!leaving[0])
          outcome = 0;
        else if (leaving == after_reset)
          outcome = 1;
        else if (leaving == before_reset)
          outcome = 2;
        else
          outcome = -1;
        if (outcome < 0)
          fail($sformatf("%s: valid capture read %h, neither %h before the reset nor %h after it", position,
                         leaving, before_reset, after_reset));
        if (outcome == 0)
          invalid_count++;
        if (released_before && outcome != 1)
          fail($sformatf("%s: capture raised after the core reset ended is %s", position,
                         outcome < 0 ? "torn" : names[outcome]));
        if (finished_before && outcome != 2)
          fail($sformatf("%s: capture finished before the core reset is %s", position,
                         outcome < 0 ? "torn" : names[outcome]));

        // One clk cycle of reset position moves the reload by one clk period. Valid
        // captures of different snapshots at neighbouring positions put the ring's
        // load within that period of the reload, so some phase of the asynchronous
        // clocks lands the load on the reload while the capture is still marked valid.
        if (previous > 0 && outcome > 0 && outcome != previous && offset <= RELOAD_LAST)
          fail($sformatf("phase %0d offsets %0d and %0d: %s, then %s; the load meets the reload between them",
                         phase, offset - 1, offset, names[previous], names[outcome]));
        previous = outcome;
      end

      // The acknowledge stays down for longer than a ring period, so at some position it is
      // down one ring edge after the load, and that capture must be invalid.
      if (invalid_count == 0)
        fail($sformatf("phase %0d: no position of the core reset marked the capture invalid", phase));
    end
  endtask

  // RING RESET
  int allowed_old = CONFIG_A;
  int allowed_new = CONFIG_A;
  bit traffic_run = 1'b0;
  bit traffic_pause = 1'b0;
  bit traffic_paused = 1'b0;
  int traffic_last_match = CONFIG_A;
  int traffic_matched = 0;                  // steps the loop has judged
  bit traffic_new_seen = 1'b0;

  // Repeats step 0 from the loaded state and checks it against the
  // configurations that the ring side allows at its tick.
  task automatic traffic_loop();
    int step_index;
    int old_id;
    int new_id;
    int used;
    while (traffic_run) begin
      if (traffic_pause) begin
        traffic_paused = 1'b1;
        @(cycle_done);
        continue;
      end
      traffic_paused = 1'b0;
      reload_state();
      push_act_step(0);
      old_id = allowed_old;
      new_id = allowed_new;
      run_config_step(old_id, new_id, -1, 0, step_index);
      wait_closed(step_index, 20000);
      wait_idle(2000);
      used = matched_config(step_index, old_id, new_id);
      if (used == new_id && new_id != old_id)
        traffic_new_seen = 1'b1;
      if (used == old_id && new_id != old_id && traffic_new_seen)
        fail("configuration went back to its earlier value");
      traffic_last_match = used;
      traffic_matched++;
    end
    traffic_paused = 1'b1;
  endtask

  task automatic allow_change(int old_id, int new_id);
    allowed_old = old_id;
    allowed_new = new_id;
    traffic_new_seen = 1'b0;
  endtask

  // Two steps judged after the handshake settled show the hold rank.
  task automatic settle(output int used);
    int from_step;
    from_step = traffic_matched;
    while (traffic_matched < from_step + 2)
      @(ring_done);
    used = traffic_last_match;
    allowed_old = used;
    allowed_new = used;
  endtask

  task automatic test_ring_reset();
    int current_id = CONFIG_A;
    int next_id;
    int used;
    realtime delays [$];
    realtime delay;
    realtime update_edge;
    logic [135:0] leaving;
    logic [135:0] rank;

    start_case("traffic");
    check_configs_distinct();
    allow_change(CONFIG_A, CONFIG_A);
    traffic_run = 1'b1;
    fork
      traffic_loop();
      begin
        // reset in mid-shift, shift again at once
        wait_ring_cycles(20);
        ring_shift_word(config_value(CONFIG_B), 50, leaving);
        ring_reset_pulse();
        ring_shift_word(config_value(CONFIG_B), RING_BITS, leaving);
        if (leaving != '0)
          fail($sformatf("ring reset left %h in the shift rank", leaving));
        allow_change(CONFIG_A, CONFIG_B);
        ring_request(1'b0);
        settle(used);
        if (used != CONFIG_B)
          fail("word shifted in right after a ring reset was not applied");
        current_id = CONFIG_B;
        rank = config_value(CONFIG_B);

        // reset at points of an update handshake, from the pin's fall to the
        // ring edge that takes the update
        delays = '{-60.0, -40.0, -2.0, 2.0, 9.5, 17.0, 24.5, 32.0, 39.5, 47.0, 62.0, 92.0, 160.0};
        foreach (delays[index]) begin
          delay = delays[index];
          next_id = (current_id + 1) % 3;
          ring_shift_word(config_value(next_id), RING_BITS, leaving);
          if (leaving != rank)
            fail($sformatf("shift rank held %h, expected %h", leaving, rank));
          rank = '0;
          allow_change(current_id, next_id);
          update_edge = $realtime + 1.5 * RING_PERIOD;
          fork
            begin
              #(update_edge + delay - $realtime);
              ring_rst_n = 1'b0;
              release_ring_reset();
            end
            begin
              @(ring_done);
              ring_update = 1'b1;
              @(ring_done);
              ring_update = 1'b0;
            end
          join
          wait_ring_cycles(2);
          settle(used);
          if (used != current_id && used != next_id)
            fail("ring reset during an update left neither configuration");
          // The request lives until the reset asserts at the second edge that samples the pin low.
          if (delay < -RING_PERIOD && used != current_id)
            fail($sformatf("update taken although the ring reset had asserted %0.1f ns before its edge", -delay));
          if (delay > 0.0 && used != next_id)
            fail($sformatf("update lost to a ring reset whose pin fell %0.1f ns after its edge", delay));
          current_id = used;
        end

        // reset during a capture, then a capture at once
        traffic_pause = 1'b1;
        while (!traffic_paused)
          @(ring_done);
        foreach (delays[index]) begin
          if (index % 4 != 1)
            continue;
          delay = delays[index];
          update_edge = $realtime + 1.5 * RING_PERIOD;
          fork
            begin
              #(update_edge + delay - $realtime);
              ring_rst_n = 1'b0;
              release_ring_reset();
            end
            begin
              @(ring_done);
              ring_capture = 1'b1;
              @(ring_done);
              ring_capture = 1'b0;
            end
          join
          wait_ring_cycles(2);
          check_capture(STATUS_BITS, '0, 1'b0, "capture after a ring reset");
        end
        traffic_pause = 1'b0;
        traffic_run = 1'b0;
      end
    join
  endtask

  // BOTH RESETS
  function automatic logic [47:0] random_map_word();
    logic [7:0] tables [0:15];
    logic [31:0] address;
    tables = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07,
               8'h08, 8'h09, 8'h10, 8'h11, 8'h12, 8'h20, 8'h21, 8'h5a};
    address = next_random();
    return {tables[random_below(16)], address[7:0], next_random()};
  endfunction

  bit random_phase = 1'b0;

  task automatic random_ring_activity();
    int choice;
    while (random_phase) begin
      choice = random_below(100);
      if (!ring_busy && ring_rst_n) begin
        if (choice < 60) begin
          ring_sdi = random_bit();
          ring_shift = 1'b1;
        end else if (choice < 63) begin
          ring_update = 1'b1;
        end else if (choice < 66) begin
          ring_capture = 1'b1;
        end
      end
      @(ring_done);
      ring_shift = 1'b0;
      ring_update = 1'b0;
      ring_capture = 1'b0;
    end
  endtask

  // Both resets fall together and each rises after its own minimum length. A
  // state write and an update are offered from the first edge after each
  // reset at which the port may act.
  task automatic both_resets_pulse();
    logic [47:0] word;
    align_core();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    forget_core_state();
    clear_streams();
    word = first_state_word();
    fork
      begin
        wait_cycles(3);
        rst_n = 1'b1;
        wait_cycles(3);
        offer_map_now(word);
        map_queue.push_back(word);
        wait_maps_sent(100);
      end
      begin
        release_ring_reset();
        wait_ring_cycles(2);
        ring_request(1'b0);
      end
    join
  endtask

  task automatic test_both_resets();
    int step_index;
    int activity;
    int offset;
    realtime update_time;
    logic [135:0] leaving;

    read_case("traffic");
    start_up();
    check_configs_distinct();

    // random traffic on every port, then both resets
    activity = 150 + random_below(500);
    free_results = 1'b1;
    random_phase = 1'b1;
    act_stall_percent = 30;
    res_stall_percent = 30;
    stall_burst = 8;
    fork
      random_ring_activity();
      begin
        repeat (activity) begin
          if (act_queue.size() < 3)
            act_queue.push_back({next_random(), next_random()});
          if (map_queue.size() < 2 && random_below(3) == 0)
            map_queue.push_back(random_map_word());
          if (random_below(40) == 0)
            step_tick = 1'b1;
          @(cycle_done);
        end
        random_phase = 1'b0;
        free_results = 1'b0;
        both_resets_pulse();
      end
    join
    act_stall_percent = 0;
    res_stall_percent = 0;

    // first accesses on both sides, then a full load
    fork
      apply_config(case_config);
      load_all();
    join
    push_act_step(0);
    run_case_step(0);

    // both banks hold the loaded speed, boost and pi
    fork
      begin
        ring_shift_word('0, RING_BITS, leaving);
        if (leaving != case_config)
          fail("ring shifted out a value other than the last one shifted in");
        ring_request(1'b0);
      end
      reload_state();
    join
    push_act_step(0);
    run_config_step(CONFIG_Z, CONFIG_Z, 0, 0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);

    // both resets at each cycle of an update handshake
    for (offset = -2; offset <= 30; offset++) begin
      update_time = RING_START + RING_PERIOD * $ceil(($realtime + 100.0 - RING_START) / RING_PERIOD);
      fork
        begin
          wait_ring_time(update_time);
          ring_update = 1'b1;
          @(ring_done);
          ring_update = 1'b0;
        end
        begin
          wait_core_time(update_time + offset * period);
          both_resets_pulse();
        end
      join
      push_act_step(0);
      run_config_step(CONFIG_Z, CONFIG_Z, 0, 0, step_index);
      wait_closed(step_index, 20000);
      wait_idle(2000);
    end

    // normal operation
    fork
      apply_config(case_config);
      reload_state();
    join
    push_act_step(0);
    run_case_step(0);
    check_capture(RING_BITS, '0, 1'b0, "after both resets");
  endtask

  // EDGE ARITHMETIC
  // clk edges at or before a moment, numbered as cycle_count numbers them
  function automatic longint clk_edges_by(realtime moment);
    return longint'($floor((moment - period / 2.0) / period)) + 1;
  endfunction

  // Every third ring edge has the same clk phase, so phase 0 to 2 picks one of three.
  function automatic realtime phased_ring_edge(realtime moment, int phase);
    return RING_START + RING_PERIOD * (3.0 * $ceil((moment - RING_START) / (3.0 * RING_PERIOD)) + phase);
  endfunction

  // Returns on the falling edge before the given clk edge.
  task automatic wait_edge(longint edge_index);
    align_core();
    while (cycle_count < edge_index - 1)
      @(cycle_done);
    if (cycle_count != edge_index - 1)
      fail($sformatf("bench reached clk edge %0d after it was due", edge_index));
  endtask

  function automatic int events_before(longint edges [$], longint edge_index);
    int count = 0;
    foreach (edges[index])
      if (edges[index] < edge_index)
        count++;
    return count;
  endfunction

  // CAPTURE WHILE A STEP RUNS
  localparam int CAPTURE_TRIALS = 12;
  localparam int CAPTURE_FIRST = 40;        // clk edges from the tick to the third edge after the request
  localparam int CAPTURE_LAST = 150;

  task automatic test_capture_step();
    logic [135:0] step_config;
    logic [135:0] leaving;
    logic [135:0] at_third;
    logic [135:0] at_fourth;
    realtime request_edge;
    longint third_edge;
    longint start_edge;
    longint drop_edges [$];
    longint capped_edges [$];
    int offset;
    int slot;
    int step_index;
    int base_steps;
    int base_overruns;
    int base_capped;
    int separated = 0;
    bit watching;
    bit dropped_before;
    string matched;

    step_config = gain_config(16'h3000, 16'h0000);
    start_case("traffic");
    for (int i = 0; i < instances; i++)
      bench_act[i] = act_memory[i];
    apply_config(step_config);

    // whole step with a dropped tick
    reload_state();
    for (int i = 0; i < instances; i++)
      act_queue.push_back(bench_act[i]);
    slot = prepare_step();
    for (int i = 0; i < instances; i++)
      expect_word[slot][0][i] = gain_word(16'h3000, 16'h0000, i);
    expect_alternatives[slot] = 1;
    tick_step(0, step_index);
    wait_results(slot, 10, 2000);
    overrun_tick();
    wait_closed(step_index, 20000);
    wait_idle(2000);
    if (capped_since_reset == 0)
      fail("step left no capped instance, so the capped field cannot be judged");

    for (int trial = 0; trial < CAPTURE_TRIALS; trial++) begin

      // request edge, tick and dropped ticks
      reload_state();
      for (int i = 0; i < instances; i++)
        act_queue.push_back(bench_act[i]);
      wait_cycles(8);
      offset = CAPTURE_FIRST + random_below(CAPTURE_LAST - CAPTURE_FIRST + 1);
      request_edge = phased_ring_edge($realtime + 2.0 * RING_PERIOD + offset * period, trial % 3);
      third_edge = clk_edges_by(request_edge) + 3;
      start_edge = third_edge - offset;
      drop_edges.delete();
      capped_edges.delete();
      drop_edges.push_back(start_edge + 3 + random_below(20));
      dropped_before = 1'b0;
      // Ticks are one-cycle pulses, so no two dropped ticks fall on neighbouring edges.
      for (longint edge_index = third_edge - 2; edge_index <= third_edge + 2; edge_index++) begin
        dropped_before = !dropped_before && random_bit();
        if (dropped_before)
          drop_edges.push_back(edge_index);
      end
      base_steps = steps_since_reset;
      base_overruns = overruns_since_reset;
      base_capped = capped_since_reset;

      slot = prepare_step();
      for (int i = 0; i < instances; i++)
        expect_word[slot][0][i] = gain_word(16'h3000, 16'h0000, i);
      expect_alternatives[slot] = 1;
      watching = 1'b1;
      fork
        begin
          wait_ring_time(request_edge);
          ring_request(1'b1);
        end
        begin
          wait_edge(start_edge);
          tick_step(0, step_index);
          foreach (drop_edges[index]) begin
            wait_edge(drop_edges[index]);
            overrun_tick();
          end
          wait_edge(third_edge + 3);
          watching = 1'b0;
        end
        // capped results by the edge after which they are presented
        while (watching) begin
          @(cycle_done);
          if (res_valid && res_presented_edge == cycle_count && res_data[53])
            capped_edges.push_back(cycle_count);
        end
      join

      // The synchroniser takes the request at one of two clk edges, so the snapshot is loaded
      // at the third or the fourth edge after the request's ring edge and may equal the count
      // of events before either of them. A dropped tick is counted one edge after the edge
      // that samples it at the pin.
      ring_shift_word('0, RING_BITS, leaving);
      at_third = status_word(base_steps, base_overruns + events_before(drop_edges, third_edge - 1),
                             base_capped + events_before(capped_edges, third_edge), 1'b0);
      at_fourth = status_word(base_steps, base_overruns + events_before(drop_edges, third_edge),
                              base_capped + events_before(capped_edges, third_edge + 1), 1'b0);
      if (at_third != at_fourth)
        separated++;
      if (leaving == at_third && leaving == at_fourth)
        matched = "third or fourth";
      else if (leaving == at_third)
        matched = "third";
      else if (leaving == at_fourth)
        matched = "fourth";
      else
        matched = "";
      if (matched == "")
        fail($sformatf("trial %0d: capture loaded at tick + %0d or %0d (%0.1f ns) read %h, expected %h or %h",
                       trial, offset, offset + 1, period / 2.0 + realtime'(third_edge - 1) * period, leaving,
                       at_third, at_fourth));
      else
        $display("NOTE trial %0d phase %0d: snapshot at tick + %0d is the count before the %s edge", trial,
                 trial % 3, offset, matched);
      wait_closed(step_index, 20000);
      wait_idle(2000);
    end
    if (separated == 0)
      fail("no trial had counts that differ between the third and the fourth edge");
    check_capture(RING_BITS, '0, 1'b0, "capture_step");
  endtask

  // BIST FROM A HELD TICK
  localparam int HELD_FIRST = 1;            // clk edges from the update's ring edge to the tick
  localparam int HELD_LAST = 16;
  localparam int BIST_MIN_CYCLES = 2500;

  // The tick at each offset from an update's ring edge finds the edge at which the staging value
  // enters the hold rank: before it the step runs on the old configuration, at it the tick is
  // held one cycle and the step runs on the new one, after it the new one runs at once.
  task automatic find_held_tick(int phase, inout int current_id, output int held);
    int next_id;
    int step_index;
    int slot;
    int used;
    int latency;
    int outcome;
    int previous = 0;
    realtime update_edge;
    logic [135:0] leaving;
    string names [0:2];

    names = '{"old configuration", "held tick", "new configuration"};
    held = -1;
    for (int offset = HELD_FIRST; offset <= HELD_LAST && (held < 0 || offset <= held + 2); offset++) begin
      next_id = (current_id + 1) % 3;
      update_edge = phased_ring_edge($realtime + 7200.0, phase);
      fork
        begin
          ring_shift_word(config_value(next_id), RING_BITS, leaving);
          wait_ring_time(update_edge);
          ring_request(1'b0);
        end
        begin
          reload_state();
          push_act_step(0);
          wait_edge(clk_edges_by(update_edge) + offset);
          run_config_step(current_id, next_id, -1, 1, step_index);
          wait_closed(step_index, 20000);
          wait_idle(2000);
        end
      join

      slot = step_index % SLOTS;
      used = matched_config(step_index, current_id, next_id);
      latency = int'(first_edge[slot] - tick_edge[slot]);
      if (used == current_id && latency == FIRST_RESULT)
        outcome = 0;
      else if (used == next_id && latency == FIRST_RESULT + 1)
        outcome = 1;
      else if (used == next_id && latency == FIRST_RESULT)
        outcome = 2;
      else
        outcome = -1;
      if (outcome < 0)
        fail($sformatf("phase %0d tick %0d edges after the update: configuration %0d, first result at tick + %0d",
                       phase, offset, used, latency));
      else if (outcome < previous || (outcome == 2 && previous == 0) || (outcome == 1 && previous == 1))
        fail($sformatf("phase %0d tick %0d edges after the update: %s after %s", phase, offset, names[outcome],
                       names[previous]));
      if (outcome == 1)
        held = offset;
      if (outcome >= 0)
        previous = outcome;
      current_id = next_id;
    end
    if (held <= HELD_FIRST)
      fail($sformatf("phase %0d: no tick offset from %0d to %0d met the hold-rank load", phase, HELD_FIRST + 1,
                     HELD_LAST));
  endtask

  // Offers words on both streams and waits for BIST to end. No word may be taken from quiet_from
  // on, and both readies must stay low. Returns the edge after which map_ready rose again.
  task automatic watch_bist(longint quiet_from, string label, output longint end_edge);
    int first_word;
    int waited = 0;
    longint taken_edge;

    first_word = act_taken;
    push_act_step(0);
    map_queue.push_back({8'h3f, 8'h00, 32'h0});
    @(cycle_done);
    while (!map_ready || cycle_count < quiet_from) begin
      if (cycle_count >= quiet_from && act_ready)
        fail($sformatf("%s: act_ready high %0d cycles into BIST", label, cycle_count - quiet_from));
      @(cycle_done);
      waited++;
      if (waited > 60000) begin
        fail($sformatf("%s: BIST did not finish", label));
        break;
      end
    end
    end_edge = cycle_count;
    for (int word = first_word; word < act_taken; word++) begin
      taken_edge = act_taken_edge[word % ACT_LOG_WORDS];
      if (taken_edge >= quiet_from && taken_edge <= end_edge)
        fail($sformatf("%s: actuator word taken %0d cycles into BIST", label, taken_edge - quiet_from));
    end
    if (last_map_edge >= quiet_from && last_map_edge <= end_edge)
      fail($sformatf("%s: map word taken %0d cycles into BIST", label, last_map_edge - quiet_from));
    if (end_edge - quiet_from < BIST_MIN_CYCLES)
      fail($sformatf("%s: map_ready back %0d cycles after BIST started, too soon for March C-", label,
                     end_edge - quiet_from));
    wait_maps_sent(100);
  endtask

  // variant -1, 0 or 1: the tick one edge before the hold-rank load, at it, or one edge after it
  task automatic bist_at_tick(int phase, int held, int variant, inout int current_id);
    int next_id;
    int step_index;
    int slot;
    realtime update_edge;
    longint load_edge;
    longint end_edge;
    logic [135:0] with_bist;
    logic [135:0] leaving;
    string label;

    label = $sformatf("phase %0d tick %0d at the load", phase, variant);
    next_id = (current_id + 1) % 3;
    with_bist = config_value(next_id);
    with_bist[132] = 1'b1;
    update_edge = phased_ring_edge($realtime + 7200.0, phase);
    load_edge = clk_edges_by(update_edge) + held;
    fork
      begin
        ring_shift_word(with_bist, RING_BITS, leaving);
        wait_ring_time(update_edge);
        ring_request(1'b0);
      end
      begin
        if (variant < 0) begin
          reload_state();
          push_act_step(0);
        end
        wait_edge(load_edge + variant);
        if (variant < 0) begin
          // the step runs on the old configuration, and BIST follows it
          run_config_step(current_id, current_id, 0, 0, step_index);
          slot = step_index % SLOTS;
          wait_closed(step_index, 20000);
          if (first_edge[slot] - tick_edge[slot] != FIRST_RESULT)
            fail($sformatf("%s: first result at tick + %0d", label, first_edge[slot] - tick_edge[slot]));
          // The step ends with its last result, and act_ready is a register, so words may still be
          // taken at the next two edges.
          watch_bist(cycle_count + 3, label, end_edge);
        end else begin
          // BIST starts in the cycle after the load, and act_ready follows one edge later.
          overrun_tick();
          watch_bist(load_edge + 3, label, end_edge);
        end
      end
    join

    // pass status, then a step on the cleared memories
    check_capture(RING_BITS, '0, 1'b1, label);
    slot = prepare_step();
    expect_cleared_memories(slot);
    tick_step(0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);
    current_id = next_id;
  endtask

  task automatic test_bist_tick();
    int current_id = CONFIG_A;
    int held;

    start_case("traffic");
    check_configs_distinct();
    for (int phase = 0; phase < 3; phase++) begin
      if (phase > 0)
        load_all();
      find_held_tick(phase, current_id, held);
      if (held < 0)
        continue;
      $display("NOTE phase %0d: the hold rank is loaded %0d clk edges after the update's ring edge", phase, held);
      for (int variant = -1; variant <= 1; variant++)
        bist_at_tick(phase, held, variant, current_id);
    end
  endtask

  // CONFIGURATION COPIES AT A STEP BOUNDARY
  // Under CONFIG_Z every instance keeps n, pb and pi in one pass, so the step after a surge step
  // shows the state that the surge step wrote.
  function automatic void expect_kept_state(int slot, int alternative, int step);
    for (int i = 0; i < instances; i++)
      expect_word[slot][alternative][i] = {6'(i), 4'd1, 1'b0, 5'd0, res_memory[64*step + i][47:0]};
    if (expect_alternatives[slot] <= alternative)
      expect_alternatives[slot] = alternative + 1;
  endfunction

  // An update confirmed during a surge step, whose last passes are all recirculations, waits for
  // the step's end. Variant -1 ticks at the step's last edge, 0 at the edge of the hold-rank load
  // and 1 one edge later. The next step must run on the new configuration throughout.
  task automatic boundary_step(int variant, int step_length);
    int slot;
    int step_index;
    longint load_edge;
    logic [135:0] leaving;
    string label;

    label = $sformatf("tick %0d edges from the load at a step boundary", variant);
    fork
      apply_config(case_config);
      reload_state();
    join
    ring_shift_word(config_value(CONFIG_Z), RING_BITS, leaving);
    push_act_step(0);
    push_act_step(1);
    wait_cycles(8);

    slot = prepare_step();
    expect_case_step(slot, 0, 0);
    expect_required[slot] = 0;
    tick_step(0, step_index);
    load_edge = tick_edge[slot] + step_length - 1;
    wait_results(slot, 8, 2000);
    ring_request(1'b0);
    if (steps_closed > step_index || cycle_count >= load_edge - 2)
      fail($sformatf("%s: surge step ended before the update was confirmed", label));

    if (variant < 0) begin
      wait_edge(load_edge - 1);
      overrun_tick();
      wait_closed(step_index, 20000);
      wait_idle(2000);
    end else begin
      wait_edge(load_edge + variant);
    end

    slot = prepare_step();
    expect_kept_state(slot, 0, 0);
    expect_case_step(slot, 1, 1);
    expect_required[slot] = 0;
    tick_step(0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);
    if (first_edge[slot] - tick_edge[slot] != FIRST_RESULT + (variant == 0 ? 1 : 0))
      fail($sformatf("%s: first result at tick + %0d, expected %0d", label, first_edge[slot] - tick_edge[slot],
                     FIRST_RESULT + (variant == 0 ? 1 : 0)));
  endtask

  task automatic test_copy_boundary();
    int slot;
    int step_index;
    int step_length;
    int stalled = 0;
    bit streaming;
    logic [135:0] leaving;

    start_case("surge");
    if (step_count < 2)
      fail("surge case needs two steps");

    // length of the surge step from its tick to map_ready
    push_act_step(0);
    wait_cycles(8);
    slot = prepare_step();
    expect_case_step(slot, 0, 0);
    tick_step(0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);
    step_length = int'(cycle_count - tick_edge[slot]);

    for (int variant = -1; variant <= 1; variant++)
      boundary_step(variant, step_length);

    // an update confirmed while a state reload streams in stalls the stream until the load
    ring_shift_word(case_config, RING_BITS, leaving);
    streaming = 1'b1;
    fork
      begin
        reload_state();
        streaming = 1'b0;
      end
      begin
        wait_cycles(20);
        ring_request(1'b0);
      end
      while (streaming) begin
        @(cycle_done);
        if (map_queue.size() > 0 && !map_ready)
          stalled++;
      end
    join
    if (stalled == 0)
      fail("update did not meet the state reload");
    push_act_step(0);
    run_case_step(0);
    check_capture(STATUS_BITS, '0, 1'b0, "copy boundary");
  endtask

  // MAP WORDS AROUND A CONFIRMED UPDATE
  localparam int STREAM_LEAD = 12;          // clk edges from the first streamed word to the update's ring edge
  localparam int STREAM_WORDS = 128;
  localparam int BIST_ACT_LAG = 8;          // clk edges from the map_ready fall to act_ready low in BIST

  logic [47:0] stream_words [$];

  // One word for each instance in turn, with a new speed and the stored boost. The round keeps every
  // speed of a run apart from those that earlier rounds wrote.
  function automatic void speed_stream(int round);
    logic [15:0] speed;
    stream_words.delete();
    for (int k = 0; k < STREAM_WORDS; k++) begin
      speed = state_n[k % 64] ^ 16'(256 * (round + 1) + k + 1);
      stream_words.push_back({8'h21, 8'(2 * (k % 64)), speed, state_pb[k % 64]});
    end
  endfunction

  // The case's own state words, which leave the stored state as it is.
  function automatic void state_stream();
    stream_words.delete();
    for (int i = 1; i <= load_count && stream_words.size() < STREAM_WORDS; i++)
      if (load_memory[i][47:40] == 8'h20 || load_memory[i][47:40] == 8'h21)
        stream_words.push_back(load_memory[i]);
  endfunction

  // A configuration of zeros, or of gain and tol alone, under which a step shows the stored speed.
  function automatic logic [63:0] shown_word(logic [135:0] value, int instance_number);
    if (value == '0)
      return predicted_word(CONFIG_Z, instance_number);
    return gain_word(value[15:0], value[31:16], instance_number);
  endfunction

  // Offers stream_words one a cycle from first_edge until map_ready falls, and then stops. A tick goes
  // at tick_edge when that is not negative, or at the edge after the fall with tick_after. Returns
  // the edge after which map_ready is first low and the number of words taken.
  task automatic stream_until_drop(longint first_edge, longint tick_edge, bit tick_after, string label,
                                   output longint drop_edge, output int taken, output int step_index);
    int waited = 0;
    bit ticked = 1'b0;

    wait_edge(first_edge - 1);
    if (map_queue.size() > 0 || !map_ready)
      fail($sformatf("%s: map stream not idle before the update", label));
    foreach (stream_words[index])
      map_queue.push_back(stream_words[index]);
    while (map_ready) begin
      if (tick_edge >= 0 && cycle_count == tick_edge - 1) begin
        tick_step(0, step_index);
        ticked = 1'b1;
      end
      @(cycle_done);
      waited++;
      if (waited > 400) begin
        fail($sformatf("%s: map_ready did not fall within 400 cycles of the stream's start", label));
        break;
      end
    end
    drop_edge = cycle_count;
    taken = stream_words.size() - map_queue.size();
    if (map_queue.size() == 0)
      fail($sformatf("%s: every streamed word was taken before map_ready fell", label));
    if (taken == 0 || last_map_edge != drop_edge)
      fail($sformatf("%s: last map word taken at edge %0d, not at edge %0d, after which map_ready is low", label,
                     last_map_edge, drop_edge));
    if (tick_edge >= 0 && !ticked)
      fail($sformatf("%s: map_ready fell at edge %0d, before the tick's edge %0d", label, drop_edge, tick_edge));
    if (tick_after)
      tick_step(0, step_index);
    map_queue.delete();
    map_valid = 1'b0;
    map_from_queue = 1'b0;
  endtask

  // Follows map_ready from its fall until it rises again. With BIST expected, the actuator FIFO is
  // empty, so act_ready low shows BIST, and the gap must hold a whole March C-.
  task automatic watch_load(longint drop_edge, bit bist, string label, output longint rise_edge);
    int waited = 0;
    bit act_seen = 1'b0;
    while (!map_ready) begin
      if (bist && cycle_count >= drop_edge + BIST_ACT_LAG && act_ready && !act_seen) begin
        fail($sformatf("%s: act_ready high %0d cycles after map_ready fell for BIST", label, cycle_count - drop_edge));
        act_seen = 1'b1;
      end
      @(cycle_done);
      waited++;
      if (waited > 60000) begin
        fail($sformatf("%s: map_ready low for %0d cycles", label, waited));
        break;
      end
    end
    rise_edge = cycle_count;
    if (bist && rise_edge - drop_edge < BIST_MIN_CYCLES)
      fail($sformatf("%s: map_ready back %0d cycles after it fell, too soon for March C-", label,
                     rise_edge - drop_edge));
  endtask

  task automatic test_map_after_update();
    logic [135:0] values [0:3];
    logic [135:0] with_bist;
    logic [135:0] leaving;
    logic [15:0] speeds [0:63];
    logic [47:0] last_word;
    realtime update_edge;
    longint update_clk;
    longint drop_edge;
    longint rise_edge;
    int taken;
    int step_index;
    int slot;
    int last_instance;
    bit differ;
    string label;

    start_case("traffic");
    for (int i = 0; i < instances; i++)
      bench_act[i] = act_memory[i];
    values[0] = '0;
    values[1] = gain_config(16'h3000, 16'h0000);
    values[2] = '0;
    values[3] = gain_config(16'h5a5a, 16'hffff);
    apply_config(values[0]);

    // updates with bist_run clear
    for (int phase = 0; phase < 3; phase++) begin
      label = $sformatf("phase %0d update", phase);
      reload_state();
      speed_stream(phase);
      update_edge = phased_ring_edge($realtime + 7200.0, phase);
      update_clk = clk_edges_by(update_edge);
      fork
        begin
          ring_shift_word(values[phase + 1], RING_BITS, leaving);
          wait_ring_time(update_edge);
          ring_request(1'b0);
        end
        begin
          stream_until_drop(update_clk - STREAM_LEAD, -1, 1'b0, label, drop_edge, taken, step_index);
          watch_load(drop_edge, 1'b0, label, rise_edge);
        end
      join
      $display("NOTE %s: %0d words taken, map_ready low from clk edge %0d to %0d after the update's ring edge",
               label, taken, drop_edge - update_clk, rise_edge - update_clk);
      if (taken == 0)
        continue;

      for (int i = 0; i < instances; i++)
        speeds[i] = state_n[i];
      for (int k = 0; k < taken; k++)
        speeds[k % 64] = stream_words[k][31:16];
      last_word = stream_words[taken - 1];
      last_instance = (taken - 1) % 64;

      slot = prepare_step();
      differ = 1'b0;
      for (int i = 0; i < instances; i++) begin
        expect_word[slot][0][i] = shown_word(values[phase + 1], i);
        expect_word[slot][1][i] = shown_word(values[phase], i);
        expect_word[slot][0][i][47:32] = speeds[i];
        expect_word[slot][1][i][47:32] = speeds[i];
        if (expect_word[slot][0][i] != expect_word[slot][1][i])
          differ = 1'b1;
      end
      expect_alternatives[slot] = 2;
      expect_required[slot] = 0;
      if (!differ)
        fail($sformatf("%s: old and new configuration give the same step", label));
      for (int i = 0; i < instances; i++)
        act_queue.push_back(bench_act[i]);
      tick_step(0, step_index);
      wait_closed(step_index, 20000);
      wait_idle(2000);
      if (got_word[slot][last_instance][47:32] != last_word[31:16])
        fail($sformatf("%s: word %h, the last before map_ready fell, left speed %h", label, last_word,
                       got_word[slot][last_instance][47:32]));
    end

    // updates with bist_run set, after which every SRAM reads as 0
    for (int phase = 0; phase < 3; phase++) begin
      label = $sformatf("phase %0d update with bist_run", phase);
      if (phase > 0)
        load_all();
      speed_stream(phase + 3);
      with_bist = values[phase + 1];
      with_bist[132] = 1'b1;
      update_edge = phased_ring_edge($realtime + 7200.0, phase);
      update_clk = clk_edges_by(update_edge);
      fork
        begin
          ring_shift_word(with_bist, RING_BITS, leaving);
          wait_ring_time(update_edge);
          ring_request(1'b0);
        end
        begin
          stream_until_drop(update_clk - STREAM_LEAD, -1, 1'b0, label, drop_edge, taken, step_index);
          watch_load(drop_edge, 1'b1, label, rise_edge);
        end
      join
      $display("NOTE %s: %0d words taken, map_ready low from clk edge %0d to %0d after the update's ring edge",
               label, taken, drop_edge - update_clk, rise_edge - update_clk);

      check_capture(RING_BITS, '0, 1'b1, label);
      slot = prepare_step();
      expect_cleared_memories(slot);
      for (int i = 0; i < instances; i++)
        act_queue.push_back(bench_act[i]);
      tick_step(0, step_index);
      wait_closed(step_index, 20000);
      wait_idle(2000);
    end
  endtask

  // TICK WHILE AN UPDATE WAITS FOR A MAP WRITE
  // Variant -1 streams without a tick and returns the edge after which map_ready falls, counted from
  // the update's ring edge. The tick of variant 0 drops map_ready as well, so it is placed at that edge
  // from the run without a tick at the same phase. Variant 1 ticks at the edge after it.
  task automatic tick_on_stream(int phase, int variant, inout int current_id, inout longint drop_offset);
    int next_id;
    int step_index;
    int slot;
    int taken;
    realtime update_edge;
    longint update_clk;
    longint drop_edge;
    logic [135:0] leaving;
    string label;

    label = variant < 0 ? $sformatf("phase %0d stream", phase)
                        : $sformatf("phase %0d tick %0d edges after the last word", phase, variant);
    next_id = (current_id + 1) % 3;
    update_edge = phased_ring_edge($realtime + 7200.0, phase);
    update_clk = clk_edges_by(update_edge);
    fork
      begin
        ring_shift_word(config_value(next_id), RING_BITS, leaving);
        wait_ring_time(update_edge);
        ring_request(1'b0);
      end
      begin
        reload_state();
        push_act_step(0);
        if (variant >= 0) begin
          slot = prepare_step();
          expect_config(slot, 0, current_id);
          expect_config(slot, 1, next_id);
          expect_required[slot] = 0;
        end
        stream_until_drop(update_clk - STREAM_LEAD, variant == 0 ? update_clk + drop_offset : -1, variant == 1,
                          label, drop_edge, taken, step_index);
        if (variant < 0)
          drop_offset = drop_edge - update_clk;
        else if (variant == 0 && drop_edge != update_clk + drop_offset)
          fail($sformatf("%s: map_ready fell %0d edges after the update's ring edge, %0d without the tick", label,
                         drop_edge - update_clk, drop_offset));
        if (variant >= 0)
          wait_closed(step_index, 20000);
        wait_idle(2000);
      end
    join
    if (variant >= 0) begin
      slot = step_index % SLOTS;
      $display("NOTE %s: first result at tick + %0d", label, first_edge[slot] - tick_edge[slot]);
    end

    // next step on the new configuration
    reload_state();
    push_act_step(0);
    run_config_step(next_id, current_id, 0, 0, step_index);
    wait_closed(step_index, 20000);
    wait_idle(2000);
    current_id = next_id;
  endtask

  task automatic test_tick_before_load();
    int current_id = CONFIG_A;
    longint drop_offset;

    start_case("traffic");
    check_configs_distinct();
    state_stream();
    for (int phase = 0; phase < 3; phase++) begin
      drop_offset = -1;
      for (int variant = -1; variant <= 1; variant++)
        tick_on_stream(phase, variant, current_id, drop_offset);
      $display("NOTE phase %0d: map_ready falls %0d clk edges after the update's ring edge", phase, drop_offset);
    end
    check_capture(RING_BITS, '0, 1'b0, "tick_before_load");
  endtask

  // MAIN
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "edges": test_edges();
      "cap": test_cap();
      "act_room": test_act_room();
      "backpressure": test_backpressure();
      "overrun": test_overrun();
      "bist": test_bist();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "capture_reload": test_capture_reload();
      "capture_step": test_capture_step();
      "bist_tick": test_bist_tick();
      "copy_boundary": test_copy_boundary();
      "map_after_update": test_map_after_update();
      "tick_before_load": test_tick_before_load();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // The sign-off bench allows twelve runs, so one run may name several tests, separated by
  // commas. Each test starts again from both resets.
  initial begin
    string remaining;
    int split;
    bit first = 1'b1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;

    remaining = test_name;
    while (remaining.len() > 0) begin
      split = 0;
      while (split < remaining.len() && remaining[split] != ",")
        split++;
      if (!first) begin
        align_core();
        clear_streams();
      end
      first = 1'b0;
      run_test(remaining.substr(0, split - 1));
      remaining = split < remaining.len() ? remaining.substr(split + 1, remaining.len() - 1) : "";
    end
    wait_cycles(10);
    finish_run();
  end

endmodule
