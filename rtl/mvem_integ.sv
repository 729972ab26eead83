// Powers, shaft speed and volume integration, write-back and recirculation of each pass.
module mvem_integ #(
  parameter int SOLVE_STAGES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] cfg_c_flow,
  input  logic [15:0] cfg_k_shaft,
  input  logic [15:0] cfg_k_boost,
  input  logic [15:0] cfg_k_exhaust,
  input  logic [3:0]  cfg_pass_cap,

  input  logic        issue_valid,
  input  logic [5:0]  issue_inst,
  input  logic [3:0]  issue_pass,
  input  logic [63:0] issue_act,
  input  logic [63:0] state_word,
  input  logic [15:0] throttle_k,
  input  logic [31:0] ptab_data,

  input  logic        comp_valid,
  input  logic [15:0] comp_flow,
  input  logic [15:0] comp_inv_eff,
  input  logic        turb_valid,
  input  logic [15:0] turb_flow,
  input  logic [15:0] turb_eff,

  input  logic        final_valid,
  input  logic [15:0] final_p,
  input  logic [15:0] final_psi,
  input  logic        final_converged,

  output logic        recirc_valid,
  output logic [5:0]  recirc_inst,
  output logic [3:0]  recirc_pass,
  output logic [15:0] recirc_iterate,
  output logic [63:0] recirc_act,

  output logic        writeback_write,
  output logic [7:0]  writeback_address,
  output logic [63:0] writeback_data,

  output logic        complete_valid,
  output logic        complete_capped,
  output logic [63:0] complete_word,
  output logic        busy
);

  localparam int FINAL = 5 + 8 * SOLVE_STAGES;   // last solve output
  localparam int RECIRC = FINAL + 10;            // recirculation record
  // The back half (throttle flow, boost, exhaust and 1/p_boost) starts with
  // the last solve output, but never before the turbine flow of its pass is
  // formed in cycle 20. Both are odd, so the shared multipliers keep their
  // alternation at every stage count.
  localparam int BACK = (FINAL > 21) ? FINAL : 21;
  localparam int WRITE = BACK + 10;              // state word 0 to bank B
  localparam int LAST = WRITE + 1;               // completion

  // Passes are an even number of cycles apart, so a field is loaded only when
  // its pass goes by and held for two cycles, one slot. An odd chain entry j is
  // loaded at edge 2j + 1 and holds cycles 2j + 1 and 2j + 2. An even chain
  // entry j is loaded at edge 2j and holds cycles 2j and 2j + 1.
  function automatic int odd_entry(input int cycle);
    return (cycle - 1) / 2;
  endfunction

  function automatic int even_entry(input int cycle);
    return cycle / 2;
  endfunction

  function automatic logic [LAST:1] odd_cycles();
    for (int k = 1; k <= LAST; k++) begin
      odd_cycles[k] = k[0];
    end
  endfunction

  localparam int RECIRC_ENTRY = odd_entry(RECIRC);
  localparam int RECORD_LAST = odd_entry(WRITE);
  localparam int SPEED_LAST = odd_entry(24);
  localparam int BOOST_LAST = odd_entry(BACK + 3);
  localparam int EXHAUST_LAST = odd_entry(BACK + 2);
  localparam int TURBINE_EXPONENT_LAST = odd_entry(19);
  localparam int COMPRESSOR_EFFICIENCY_LAST = odd_entry(18);
  localparam int COMPRESSOR_FLOW_FIRST = odd_entry(17);
  localparam int THROTTLE_FLOW_FIRST = odd_entry(BACK + 2);
  localparam int NEW_EXHAUST_FIRST = odd_entry(BACK + 4);
  localparam int NEW_EXHAUST_LAST = odd_entry(WRITE - 1);
  localparam int INVERSE_LAST = even_entry(BACK + 7);
  localparam int FACTOR_LAST = even_entry(BACK - 1);
  localparam int COMPRESSOR_EXPONENT_LAST = even_entry(16);
  localparam int TURBINE_EFFICIENCY_LAST = even_entry(21);
  localparam int TURBINE_FLOW_FIRST = even_entry(20);
  localparam int RESULT_FIRST = even_entry(FINAL + 1);
  localparam int RESULT_LAST = even_entry(WRITE);
  localparam int NEW_SPEED_FIRST = even_entry(26);
  localparam int NEW_SPEED_LAST = even_entry(WRITE - 1);
  localparam int NEW_BOOST_FIRST = even_entry(BACK + 5);
  localparam int NEW_BOOST_LAST = even_entry(WRITE - 1);
  localparam logic [LAST:1] ODD_CYCLES = odd_cycles();

  logic [LAST:1] valid;                          // pass in cycle k
  logic [LAST:0] valid_at;

  // odd chains
  logic [0:RECORD_LAST] [5:0] instance_number;
  logic [0:RECORD_LAST] [3:0] pass_number;
  logic [0:RECORD_LAST] [63:0] actuator;
  logic [1:SPEED_LAST] [15:0] shaft_speed;
  logic [1:BOOST_LAST] [15:0] boost_pressure;
  logic [1:EXHAUST_LAST] [15:0] exhaust_pressure;
  logic [3:TURBINE_EXPONENT_LAST] [15:0] turbine_exponent;
  logic [7:COMPRESSOR_EFFICIENCY_LAST] [15:0] compressor_efficiency;
  logic [COMPRESSOR_FLOW_FIRST:RECORD_LAST] [15:0] compressor_flow;
  logic [THROTTLE_FLOW_FIRST:RECORD_LAST] [15:0] throttle_flow;
  logic [NEW_EXHAUST_FIRST:NEW_EXHAUST_LAST] [15:0] new_exhaust_pressure;
  logic [15:0] compressor_power;                 // pc, cycles 21 and 22

  // even chains
  logic [2:INVERSE_LAST] [15:0] inverse_boost;
  logic [3:FACTOR_LAST] [15:0] throttle_factor;
  logic [3:COMPRESSOR_EXPONENT_LAST] [15:0] compressor_exponent;
  logic [8:TURBINE_EFFICIENCY_LAST] [15:0] turbine_efficiency;
  logic [TURBINE_FLOW_FIRST:RESULT_LAST] [15:0] turbine_flow;
  logic [RESULT_FIRST:RESULT_LAST] [15:0] iterate;
  logic [RESULT_FIRST:RESULT_LAST] converged;
  logic [RESULT_FIRST:RESULT_LAST] recirculate;
  logic [NEW_SPEED_FIRST:NEW_SPEED_LAST] [15:0] new_shaft_speed;
  logic [NEW_BOOST_FIRST:NEW_BOOST_LAST] [15:0] new_boost_pressure;

  // Each multiplier below is a 16 x 8 pair: operand registers in cycle m, the
  // two registered partial products in cycle m + 1, and their sum, with an
  // optional third term, in cycle m + 1. The 16-bit operand has one register
  // copy per partial product, marked to keep synthesis from merging them.
  // The low partial product drops its bits 7:0, which never carry into the
  // sum, so the sum is the full product shifted right by 8.

  // flow: wcc x c_flow (15), wtm x c_flow (16)
  logic [15:0] flow_x_high;
  logic [15:0] flow_x_low;
  logic [7:0]  flow_y_high;
  logic [7:0]  flow_y_low;
  logic [23:0] flow_high_full;
  logic [23:0] flow_low_full;
  logic [23:0] flow_high;
  logic [15:0] flow_low;
  logic [23:0] flow_sum;
  logic [15:0] scaled_flow;                      // wc (16), wtf (17)

  // exponent: wc x pic (17), wt x pit (20)
  logic [15:0] exponent_x_high;
  logic [15:0] exponent_x_low;
  logic [7:0]  exponent_y_high;
  logic [7:0]  exponent_y_low;
  logic [23:0] exponent_high_full;
  logic [23:0] exponent_low_full;
  logic [23:0] exponent_high;
  logic [15:0] exponent_low;
  logic [23:0] exponent_sum;

  // power: x iec (19), x et (22), less pc << 8 for the turbine
  logic [15:0] power_x_high;
  logic [15:0] power_x_low;
  logic [7:0]  power_y_high;
  logic [7:0]  power_y_low;
  logic [23:0] power_high_full;
  logic [23:0] power_low_full;
  logic [23:0] power_high;
  logic [15:0] power_low;
  logic signed [24:0] power_term;
  logic signed [25:0] power_sum;

  // engine: wtf x (65535 - wg) (18), keng x p (BACK), plus (fuel - wt) << 7
  logic [15:0] engine_x_high;
  logic [15:0] engine_x_low;
  logic [7:0]  engine_y_high;
  logic [7:0]  engine_y_low;
  logic [23:0] engine_high_full;
  logic [23:0] engine_low_full;
  logic [23:0] engine_high;
  logic [15:0] engine_low;
  logic signed [23:0] engine_term;
  logic signed [25:0] engine_sum;
  logic signed [16:0] fuel_margin;               // fuel - wt

  // gain: (pt - pc) x k_shaft (24), exhaust difference x k_exhaust (BACK + 2)
  logic signed [18:0] gain_x_high;
  logic signed [18:0] gain_x_low;
  logic [7:0]  gain_y_high;
  logic [7:0]  gain_y_low;
  logic signed [26:0] gain_high_full;
  logic signed [26:0] gain_low_full;
  logic signed [26:0] gain_high;
  logic signed [18:0] gain_low;
  logic [23:0] gain_term;                        // n << 8 or pe << 8
  logic signed [27:0] gain_sum;

  // boost: k x ps (BACK), (wc - wthr) x k_boost (BACK + 3)
  logic signed [16:0] boost_x_high;
  logic signed [16:0] boost_x_low;
  logic [7:0]  boost_y_high;
  logic [7:0]  boost_y_low;
  logic signed [24:0] boost_high_full;
  logic signed [24:0] boost_low_full;
  logic signed [24:0] boost_high;
  logic signed [16:0] boost_low;
  logic [23:0] boost_term;                       // pb << 8
  logic signed [26:0] boost_sum;

  // reciprocal: pb' x ipb (BACK + 5), ipb x scale (BACK + 8)
  logic [15:0] reciprocal_x_high;
  logic [15:0] reciprocal_x_low;
  logic [7:0]  reciprocal_y_high;
  logic [7:0]  reciprocal_y_low;
  logic [23:0] reciprocal_high_full;
  logic [23:0] reciprocal_low_full;
  logic [23:0] reciprocal_high;
  logic [15:0] reciprocal_low;
  logic [23:0] reciprocal_sum;
  logic [31:12] reciprocal_product;              // pb' x ipb (BACK + 7)

  logic [16:0] shaft_difference;
  logic [18:0] exhaust_difference;
  logic [19:0] shaft_sum;
  logic [15:0] shaft_saturated;
  logic [19:0] exhaust_sum;
  logic [15:0] exhaust_saturated;
  logic [18:0] boost_total;
  logic [15:0] boost_saturated;
  logic [15:0] new_inverse_boost;
  logic        ratio_limited;
  logic [15:0] scale;                            // t limited, 32768 - t
  logic [15:0] back_p;                           // p and ps at cycle BACK - 1
  logic [15:0] back_psi;
  logic [3:0]  effective_cap;
  logic [47:0] result_data;

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:1], issue_valid};
    end
  end

  assign valid_at = {valid, issue_valid};
  assign busy = |valid;

  // ISSUE RECORD AND STATE
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      instance_number[0] <= issue_inst;
      pass_number[0] <= issue_pass;
      actuator[0] <= issue_act;
    end
    for (int j = 1; j <= RECORD_LAST; j++) begin
      if (valid_at[2*j]) begin
        instance_number[j] <= instance_number[j-1];
        actuator[j] <= actuator[j-1];
        if (j == RECIRC_ENTRY) begin
          pass_number[j] <= pass_number[j-1] + 4'(recirculate[even_entry(RECIRC - 1)]);
        end else begin
          pass_number[j] <= pass_number[j-1];
        end
      end
    end

    if (valid_at[2]) begin
      shaft_speed[1] <= state_word[63:48];
      boost_pressure[1] <= state_word[47:32];
      exhaust_pressure[1] <= state_word[31:16];
    end
    for (int j = 2; j <= SPEED_LAST; j++) begin
      if (valid_at[2*j]) begin
        shaft_speed[j] <= shaft_speed[j-1];
      end
    end
    for (int j = 2; j <= BOOST_LAST; j++) begin
      if (valid_at[2*j]) begin
        boost_pressure[j] <= boost_pressure[j-1];
      end
    end
    for (int j = 2; j <= EXHAUST_LAST; j++) begin
      if (valid_at[2*j]) begin
        exhaust_pressure[j] <= exhaust_pressure[j-1];
      end
    end

    if (valid_at[3]) begin
      inverse_boost[2] <= state_word[63:48];
    end
    for (int j = 3; j <= INVERSE_LAST; j++) begin
      if (valid_at[2*j-1]) begin
        inverse_boost[j] <= inverse_boost[j-1];
      end
    end

    if (valid_at[5]) begin
      throttle_factor[3] <= throttle_k;
    end
    for (int j = 4; j <= FACTOR_LAST; j++) begin
      if (valid_at[2*j-1]) begin
        throttle_factor[j] <= throttle_factor[j-1];
      end
    end
  end

  // P TABLE WORDS AND MAP RESULTS
  // Only the load enable stands between the P read data and its registers,
  // since the macro's clock-to-output leaves no time for logic.
  always_ff @(posedge clk) begin
    if (valid_at[5]) begin
      compressor_exponent[3] <= ptab_data[31:16];
    end
    for (int j = 4; j <= COMPRESSOR_EXPONENT_LAST; j++) begin
      if (valid_at[2*j-1]) begin
        compressor_exponent[j] <= compressor_exponent[j-1];
      end
    end

    if (valid_at[6]) begin
      turbine_exponent[3] <= ptab_data[15:0];
    end
    for (int j = 4; j <= TURBINE_EXPONENT_LAST; j++) begin
      if (valid_at[2*j]) begin
        turbine_exponent[j] <= turbine_exponent[j-1];
      end
    end

    if (valid_at[14]) begin
      compressor_efficiency[7] <= comp_inv_eff;
    end
    for (int j = 8; j <= COMPRESSOR_EFFICIENCY_LAST; j++) begin
      if (valid_at[2*j]) begin
        compressor_efficiency[j] <= compressor_efficiency[j-1];
      end
    end

    if (valid_at[15]) begin
      turbine_efficiency[8] <= turb_eff;
    end
    for (int j = 9; j <= TURBINE_EFFICIENCY_LAST; j++) begin
      if (valid_at[2*j-1]) begin
        turbine_efficiency[j] <= turbine_efficiency[j-1];
      end
    end
  end

  // SOLVE RESULT AND DECISION
  assign effective_cap = (cfg_pass_cap == 4'd0) ? 4'd1 : cfg_pass_cap;

  always_ff @(posedge clk) begin
    if (valid_at[FINAL]) begin
      iterate[RESULT_FIRST] <= final_p;
      converged[RESULT_FIRST] <= final_converged;
      recirculate[RESULT_FIRST] <= ~final_converged && (pass_number[odd_entry(FINAL)] < effective_cap);
    end
    for (int j = RESULT_FIRST + 1; j <= RESULT_LAST; j++) begin
      if (valid_at[2*j-1]) begin
        iterate[j] <= iterate[j-1];
        converged[j] <= converged[j-1];
        recirculate[j] <= recirculate[j-1];
      end
    end
  end

  // At one solve stage the back half waits for the front, so p and ps are
  // carried until it starts.
  if (BACK == FINAL) begin : g_back_direct
    assign back_p = final_p;
    assign back_psi = final_psi;
  end else begin : g_back_held
    localparam int HELD_LAST = even_entry(BACK - 1);

    logic [RESULT_FIRST:HELD_LAST] [15:0] held_psi;

    always_ff @(posedge clk) begin
      if (valid_at[FINAL]) begin
        held_psi[RESULT_FIRST] <= final_psi;
      end
      for (int j = RESULT_FIRST + 1; j <= HELD_LAST; j++) begin
        if (valid_at[2*j-1]) begin
          held_psi[j] <= held_psi[j-1];
        end
      end
    end

    assign back_p = iterate[HELD_LAST];
    assign back_psi = held_psi[HELD_LAST];
  end

  // CORRECTED FLOWS
  (* keep *)
  always_ff @(posedge clk) begin
    flow_x_high <= valid_at[14] ? comp_flow : turb_flow;
    flow_x_low <= valid_at[14] ? comp_flow : turb_flow;
  end

  always_ff @(posedge clk) begin
    flow_y_high <= cfg_c_flow[15:8];
    flow_y_low <= cfg_c_flow[7:0];
  end

  assign flow_high_full = flow_x_high * flow_y_high;
  assign flow_low_full = flow_x_low * flow_y_low;

  always_ff @(posedge clk) begin
    flow_high <= flow_high_full;
    flow_low <= flow_low_full[23:8];
  end

  assign flow_sum = flow_high + 24'(flow_low);
  assign scaled_flow = flow_sum[23] ? 16'hffff : flow_sum[22:7];

  always_ff @(posedge clk) begin
    if (valid_at[16]) begin
      compressor_flow[COMPRESSOR_FLOW_FIRST] <= scaled_flow;
    end
    for (int j = COMPRESSOR_FLOW_FIRST + 1; j <= RECORD_LAST; j++) begin
      if (valid_at[2*j]) begin
        compressor_flow[j] <= compressor_flow[j-1];
      end
    end
  end

  // WASTEGATE SHARE AND EXHAUST DIFFERENCE
  // The back half's product keng x p takes weng + fuel - wt as one sum, with
  // fuel - wt as its third term.
  (* keep *)
  always_ff @(posedge clk) begin
    engine_x_high <= valid_at[17] ? scaled_flow : actuator[odd_entry(BACK - 1)][47:32];
    engine_x_low <= valid_at[17] ? scaled_flow : actuator[odd_entry(BACK - 1)][47:32];
  end

  assign fuel_margin = signed'({1'b0, actuator[odd_entry(BACK)][15:0]}) - signed'({1'b0, turbine_flow[even_entry(BACK)]});

  always_ff @(posedge clk) begin
    if (valid_at[17]) begin
      engine_y_high <= ~actuator[odd_entry(17)][31:24];
      engine_y_low <= ~actuator[odd_entry(17)][23:16];
    end else begin
      engine_y_high <= back_p[15:8];
      engine_y_low <= back_p[7:0];
    end
    engine_term <= valid_at[BACK] ? {fuel_margin, 7'd0} : '0;
  end

  assign engine_high_full = engine_x_high * engine_y_high;
  assign engine_low_full = engine_x_low * engine_y_low;

  always_ff @(posedge clk) begin
    engine_high <= engine_high_full;
    engine_low <= engine_low_full[23:8];
  end

  assign engine_sum = 26'(engine_high) + 26'(engine_low) + 26'(engine_term);
  assign exhaust_difference = engine_sum[25:7];

  always_ff @(posedge clk) begin
    if (valid_at[19]) begin
      turbine_flow[TURBINE_FLOW_FIRST] <= engine_sum[23:8];
    end
    for (int j = TURBINE_FLOW_FIRST + 1; j <= RESULT_LAST; j++) begin
      if (valid_at[2*j-1]) begin
        turbine_flow[j] <= turbine_flow[j-1];
      end
    end
  end

  // EXPONENT TERMS
  (* keep *)
  always_ff @(posedge clk) begin
    exponent_x_high <= valid_at[16] ? scaled_flow : engine_sum[23:8];
    exponent_x_low <= valid_at[16] ? scaled_flow : engine_sum[23:8];
  end

  always_ff @(posedge clk) begin
    if (valid_at[16]) begin
      exponent_y_high <= compressor_exponent[even_entry(16)][15:8];
      exponent_y_low <= compressor_exponent[even_entry(16)][7:0];
    end else begin
      exponent_y_high <= turbine_exponent[odd_entry(19)][15:8];
      exponent_y_low <= turbine_exponent[odd_entry(19)][7:0];
    end
  end

  assign exponent_high_full = exponent_x_high * exponent_y_high;
  assign exponent_low_full = exponent_x_low * exponent_y_low;

  always_ff @(posedge clk) begin
    exponent_high <= exponent_high_full;
    exponent_low <= exponent_low_full[23:8];
  end

  assign exponent_sum = exponent_high + 24'(exponent_low);

  // POWERS
  // The turbine power leaves as pt - pc, with -pc << 8 as the third term.
  (* keep *)
  always_ff @(posedge clk) begin
    power_x_high <= exponent_sum[23:8];
    power_x_low <= exponent_sum[23:8];
  end

  always_ff @(posedge clk) begin
    if (valid_at[18]) begin
      power_y_high <= compressor_efficiency[odd_entry(18)][15:8];
      power_y_low <= compressor_efficiency[odd_entry(18)][7:0];
    end else begin
      power_y_high <= turbine_efficiency[even_entry(21)][15:8];
      power_y_low <= turbine_efficiency[even_entry(21)][7:0];
    end
    power_term <= valid_at[22] ? -25'({compressor_power, 8'h00}) : '0;
  end

  assign power_high_full = power_x_high * power_y_high;
  assign power_low_full = power_x_low * power_y_low;

  always_ff @(posedge clk) begin
    power_high <= power_high_full;
    power_low <= power_low_full[23:8];
  end

  assign power_sum = 26'(power_high) + 26'(power_low) + 26'(power_term);
  assign shaft_difference = power_sum[24:8];

  always_ff @(posedge clk) begin
    if (valid_at[20]) begin
      compressor_power <= |power_sum[23:22] ? 16'hffff : power_sum[21:6];
    end
  end

  // SHAFT AND EXHAUST GAINS
  // The new speed and exhaust pressure come out of the product's sum, with
  // the old value << 8 as the third term.
  (* keep *)
  always_ff @(posedge clk) begin
    gain_x_high <= valid_at[23] ? {{2{shaft_difference[16]}}, shaft_difference} : exhaust_difference;
    gain_x_low <= valid_at[23] ? {{2{shaft_difference[16]}}, shaft_difference} : exhaust_difference;
  end

  always_ff @(posedge clk) begin
    if (valid_at[23]) begin
      gain_y_high <= cfg_k_shaft[15:8];
      gain_y_low <= cfg_k_shaft[7:0];
    end else begin
      gain_y_high <= cfg_k_exhaust[15:8];
      gain_y_low <= cfg_k_exhaust[7:0];
    end
    gain_term <= valid_at[24] ? {shaft_speed[odd_entry(24)], 8'h00} : {exhaust_pressure[odd_entry(BACK + 2)], 8'h00};
  end

  assign gain_high_full = gain_x_high * signed'({1'b0, gain_y_high});
  assign gain_low_full = gain_x_low * signed'({1'b0, gain_y_low});

  always_ff @(posedge clk) begin
    gain_high <= gain_high_full;
    gain_low <= gain_low_full[26:8];
  end

  assign gain_sum = 28'(gain_high) + 28'(gain_low) + 28'(gain_term);
  assign shaft_sum = gain_sum[27:8];
  assign exhaust_sum = gain_sum[27:8];

  always_comb begin
    if (shaft_sum[19]) begin
      shaft_saturated = 16'h0000;
    end else if (|shaft_sum[18:16]) begin
      shaft_saturated = 16'hffff;
    end else begin
      shaft_saturated = shaft_sum[15:0];
    end
  end

  always_comb begin
    if (exhaust_sum[19]) begin
      exhaust_saturated = 16'h0000;
    end else if (|exhaust_sum[18:16]) begin
      exhaust_saturated = 16'hffff;
    end else begin
      exhaust_saturated = exhaust_sum[15:0];
    end
  end

  // NEW SHAFT SPEED AND EXHAUST PRESSURE
  always_ff @(posedge clk) begin
    if (valid_at[25]) begin
      new_shaft_speed[NEW_SPEED_FIRST] <= shaft_saturated;
    end
    for (int j = NEW_SPEED_FIRST + 1; j <= NEW_SPEED_LAST; j++) begin
      if (valid_at[2*j-1]) begin
        new_shaft_speed[j] <= new_shaft_speed[j-1];
      end
    end

    if (valid_at[BACK + 3]) begin
      new_exhaust_pressure[NEW_EXHAUST_FIRST] <= exhaust_saturated;
    end
    for (int j = NEW_EXHAUST_FIRST + 1; j <= NEW_EXHAUST_LAST; j++) begin
      if (valid_at[2*j]) begin
        new_exhaust_pressure[j] <= new_exhaust_pressure[j-1];
      end
    end
  end

  // THROTTLE FLOW AND BOOST GAIN
  (* keep *)
  always_ff @(posedge clk) begin
    if (valid_at[BACK - 1]) begin
      boost_x_high <= {1'b0, throttle_factor[FACTOR_LAST]};
      boost_x_low <= {1'b0, throttle_factor[FACTOR_LAST]};
    end else begin
      boost_x_high <= {1'b0, compressor_flow[odd_entry(BACK + 2)]} - {1'b0, throttle_flow[THROTTLE_FLOW_FIRST]};
      boost_x_low <= {1'b0, compressor_flow[odd_entry(BACK + 2)]} - {1'b0, throttle_flow[THROTTLE_FLOW_FIRST]};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_at[BACK - 1]) begin
      boost_y_high <= back_psi[15:8];
      boost_y_low <= back_psi[7:0];
    end else begin
      boost_y_high <= cfg_k_boost[15:8];
      boost_y_low <= cfg_k_boost[7:0];
    end
    boost_term <= valid_at[BACK + 3] ? {boost_pressure[BOOST_LAST], 8'h00} : '0;
  end

  assign boost_high_full = boost_x_high * signed'({1'b0, boost_y_high});
  assign boost_low_full = boost_x_low * signed'({1'b0, boost_y_low});

  always_ff @(posedge clk) begin
    boost_high <= boost_high_full;
    boost_low <= boost_low_full[24:8];
  end

  assign boost_sum = 27'(boost_high) + 27'(boost_low) + 27'(boost_term);

  always_ff @(posedge clk) begin
    if (valid_at[BACK + 1]) begin
      throttle_flow[THROTTLE_FLOW_FIRST] <= boost_sum[23:8];
    end
    for (int j = THROTTLE_FLOW_FIRST + 1; j <= RECORD_LAST; j++) begin
      if (valid_at[2*j]) begin
        throttle_flow[j] <= throttle_flow[j-1];
      end
    end
  end

  // NEW BOOST PRESSURE
  assign boost_total = boost_sum[26:8];

  always_comb begin
    if (boost_total[18]) begin
      boost_saturated = 16'h0000;
    end else if (boost_total[16] || boost_total[17]) begin
      boost_saturated = 16'hffff;
    end else begin
      boost_saturated = boost_total[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_at[BACK + 4]) begin
      new_boost_pressure[NEW_BOOST_FIRST] <= boost_saturated;
    end
    for (int j = NEW_BOOST_FIRST + 1; j <= NEW_BOOST_LAST; j++) begin
      if (valid_at[2*j-1]) begin
        new_boost_pressure[j] <= new_boost_pressure[j-1];
      end
    end
  end

  // NEWTON STEP ON 1/P_BOOST
  assign ratio_limited = |reciprocal_product[31:27] || &reciprocal_product[26:12];
  assign scale = ratio_limited ? 16'd1 : 16'd32768 - {1'b0, reciprocal_product[26:12]};

  (* keep *)
  always_ff @(posedge clk) begin
    if (valid_at[BACK + 4]) begin
      reciprocal_x_high <= inverse_boost[even_entry(BACK + 4)];
      reciprocal_x_low <= inverse_boost[even_entry(BACK + 4)];
    end else begin
      reciprocal_x_high <= inverse_boost[INVERSE_LAST];
      reciprocal_x_low <= inverse_boost[INVERSE_LAST];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_at[BACK + 4]) begin
      reciprocal_y_high <= boost_saturated[15:8];
      reciprocal_y_low <= boost_saturated[7:0];
    end else begin
      reciprocal_y_high <= scale[15:8];
      reciprocal_y_low <= scale[7:0];
    end
  end

  assign reciprocal_high_full = reciprocal_x_high * reciprocal_y_high;
  assign reciprocal_low_full = reciprocal_x_low * reciprocal_y_low;

  always_ff @(posedge clk) begin
    reciprocal_high <= reciprocal_high_full;
    reciprocal_low <= reciprocal_low_full[23:8];
  end

  assign reciprocal_sum = reciprocal_high + 24'(reciprocal_low);

  always_ff @(posedge clk) begin
    reciprocal_product <= reciprocal_sum[23:4];
    new_inverse_boost <= |reciprocal_sum[23:22] ? 16'hffff : reciprocal_sum[21:6];
  end

  // WRITE-BACK AND RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recirc_valid <= 1'b0;
      writeback_write <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      recirc_valid <= valid_at[RECIRC - 1] && recirculate[even_entry(RECIRC - 1)];
      writeback_write <= (valid_at[WRITE - 1] || valid_at[WRITE]) && !recirculate[even_entry(WRITE - 1)];
      complete_valid <= valid_at[WRITE] && !recirculate[even_entry(WRITE)];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_at[WRITE - 1]) begin
      writeback_data <= {new_shaft_speed[NEW_SPEED_LAST], new_boost_pressure[NEW_BOOST_LAST], new_exhaust_pressure[NEW_EXHAUST_LAST], iterate[even_entry(WRITE - 1)]};
    end else begin
      writeback_data <= {new_inverse_boost, compressor_flow[RECORD_LAST], turbine_flow[RESULT_LAST], throttle_flow[RECORD_LAST]};
    end
    result_data <= {writeback_data[63:32], writeback_data[15:0]};
    complete_capped <= ~converged[even_entry(WRITE)];
  end

  assign writeback_address = {1'b0, instance_number[RECORD_LAST], valid[LAST]};

  assign recirc_inst = instance_number[RECIRC_ENTRY];
  assign recirc_pass = pass_number[RECIRC_ENTRY];
  assign recirc_iterate = iterate[even_entry(RECIRC)];
  assign recirc_act = actuator[RECIRC_ENTRY];

  assign complete_word = {instance_number[RECORD_LAST], pass_number[RECORD_LAST], complete_capped, 5'b00000, result_data};

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(issue_valid && valid[1]));

  // Passes an odd number of cycles apart would collide on the shared multipliers.
  assert property (@(posedge clk) disable iff (!rst_n) !(issue_valid && |(valid & ODD_CYCLES)));

  assert property (@(posedge clk) disable iff (!rst_n) comp_valid == valid[14]);
  assert property (@(posedge clk) disable iff (!rst_n) turb_valid == valid[15]);
  // A solve stage marks its record a cycle before its data.
  assert property (@(posedge clk) disable iff (!rst_n) final_valid == valid[FINAL - 1]);

endmodule
