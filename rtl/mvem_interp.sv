// Bilinear lookup of the compressor and turbine maps, with surge and choke extrapolation.
module mvem_interp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmap_read,
  input  logic [15:0] cmap_fx,
  input  logic [15:0] cmap_fy,
  input  logic        cmap_odd_x,
  input  logic        cmap_odd_y,
  input  logic        tmap_read,
  input  logic [15:0] tmap_fx,
  input  logic [15:0] tmap_fy,
  input  logic        tmap_odd_x,
  input  logic        tmap_odd_y,

  input  logic [31:0] cmap_data0,
  input  logic [31:0] cmap_data1,
  input  logic [31:0] cmap_data2,
  input  logic [31:0] cmap_data3,
  input  logic [31:0] tmap_data0,
  input  logic [31:0] tmap_data1,
  input  logic [31:0] tmap_data2,
  input  logic [31:0] tmap_data3,
  input  logic [31:0] sc_data,

  output logic        comp_valid,
  output logic [15:0] comp_flow,
  output logic [15:0] comp_inv_eff,
  output logic        turb_valid,
  output logic [15:0] turb_flow,
  output logic [15:0] turb_eff,
  output logic        busy
);

  function automatic logic [15:0] saturate(input logic signed [21:0] sum);
    if (sum < 0)
      return 16'd0;
    else if (sum > 22'sd65535)
      return 16'hffff;
    else
      return sum[15:0];
  endfunction

  // VALID PIPELINE

  // Stage k holds a compressor lookup in cycle k and a turbine lookup in
  // cycle k + 1, so the two maps share every stage.
  logic [13:5] compressor_stage;
  logic [13:5] turbine_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compressor_stage <= '0;
      turbine_stage <= '0;
      comp_valid <= 1'b0;
      turb_valid <= 1'b0;
    end else begin
      compressor_stage <= {compressor_stage[12:5], cmap_read};
      turbine_stage <= {turbine_stage[12:5], tmap_read};
      comp_valid <= compressor_stage[13];
      turb_valid <= turbine_stage[13];
    end
  end

  assign busy = |compressor_stage | |turbine_stage | comp_valid | turb_valid;

  map_alternation: assert property (@(posedge clk) disable iff (!rst_n) !(cmap_read && tmap_read));

  // FRACTIONS AND PARITIES

  // Fractions are held to [-8192, 8191] by the map index, so 14 bits carry them.
  logic signed [13:0] fraction_x [5:6];
  logic signed [13:0] fraction_y [5:9];
  logic [1:0]         parity [5:6];    // {odd_x, odd_y}

  always_ff @(posedge clk) begin
    fraction_x[5] <= tmap_read ? tmap_fx[13:0] : cmap_fx[13:0];
    fraction_y[5] <= tmap_read ? tmap_fy[13:0] : cmap_fy[13:0];
    parity[5] <= tmap_read ? {tmap_odd_x, tmap_odd_y} : {cmap_odd_x, cmap_odd_y};

    fraction_x[6] <= fraction_x[5];
    fraction_y[6] <= fraction_y[5];
    fraction_y[7] <= fraction_y[6];
    fraction_y[8] <= fraction_y[7];
    fraction_y[9] <= fraction_y[8];
    parity[6] <= parity[5];
  end

  // READ DATA AT THE MACRO PINS

  logic [31:0] compressor_word [4];
  logic [31:0] turbine_word [4];
  logic [31:0] surge_word;

  always_ff @(posedge clk) begin
    compressor_word[0] <= cmap_data0;
    compressor_word[1] <= cmap_data1;
    compressor_word[2] <= cmap_data2;
    compressor_word[3] <= cmap_data3;
    turbine_word[0] <= tmap_data0;
    turbine_word[1] <= tmap_data1;
    turbine_word[2] <= tmap_data2;
    turbine_word[3] <= tmap_data3;
    surge_word <= sc_data;
  end

  // CORNER ROUTING

  // Corner (dx, dy) of the cell sits in bank {dx, dy} xor {odd_x, odd_y}.
  logic [31:0] bank_word [4];
  logic [31:0] corner [4];    // index {dx, dy}

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_word[bank] = turbine_stage[6] ? turbine_word[bank] : compressor_word[bank];
    end
    for (int offset = 0; offset < 4; offset++) begin
      corner[offset] = bank_word[2'(offset) ^ parity[6]];
    end
  end

  // FIELD ARITHMETIC

  // Each product is split at bit 7 of the fraction into two partial products,
  // which the following stage adds together with the base value, because a
  // full 17 x 14 multiply does not fit a cycle at the slow corner. The low
  // partial product loses its bits 6:0, which never carry into the result.
  // The three-input sum is registered before it is saturated.
  //
  // Every multiplier has its own copy of its step and fraction registers, so
  // no operand bit drives more than one multiplier. The copies are marked to
  // keep synthesis from merging them back into one register.
  logic [15:0] value [2];    // interpolated {flow, efficiency} fields, stage 13

  for (genvar field = 0; field < 2; field++) begin : lane

    logic [15:0]        corner00;
    logic [15:0]        corner10;
    logic [15:0]        corner01;
    logic [15:0]        corner11;
    logic signed [16:0] near_difference;
    logic signed [16:0] far_difference;
    logic [15:0]        near_origin;          // g00, stage 7
    logic [15:0]        far_origin;           // g01
    logic signed [16:0] near_step_high;       // g10 - g00, one copy a product
    logic signed [16:0] near_step_low;
    logic signed [16:0] far_step_high;        // g11 - g01
    logic signed [16:0] far_step_low;
    logic signed [6:0]  near_fraction_high;   // fx[13:7], one copy a product
    logic [6:0]         near_fraction_low;    // fx[6:0]
    logic signed [6:0]  far_fraction_high;
    logic [6:0]         far_fraction_low;
    logic signed [23:0] near_high_full;
    logic signed [24:0] near_low_full;
    logic signed [23:0] far_high_full;
    logic signed [24:0] far_low_full;
    logic [15:0]        near_origin8;
    logic [15:0]        far_origin8;
    logic signed [23:0] near_high;            // step * fx[13:7]
    logic signed [16:0] near_low;             // (step * fx[6:0]) >> 7
    logic signed [23:0] far_high;
    logic signed [16:0] far_low;
    logic signed [24:0] near_sum;             // 8 g00 + ((g10 - g00) * fx >> 7)
    logic signed [24:0] far_sum;
    logic signed [21:0] near_total;           // near_sum >> 3, stage 9
    logic signed [21:0] far_total;
    logic [15:0]        near_line;            // gx0
    logic [15:0]        far_line;             // gx1
    logic signed [16:0] rise;
    logic [15:0]        near_line10;
    logic signed [16:0] rise_high_step;       // gx1 - gx0, one copy a product
    logic signed [16:0] rise_low_step;
    logic signed [6:0]  rise_fraction_high;   // fy[13:7]
    logic [6:0]         rise_fraction_low;    // fy[6:0]
    logic signed [23:0] rise_high_full;
    logic signed [24:0] rise_low_full;
    logic [15:0]        near_line11;
    logic signed [23:0] rise_high;
    logic signed [16:0] rise_low;
    logic signed [24:0] rise_sum;
    logic signed [21:0] rise_total;           // stage 12

    assign corner00 = corner[0][16*field +: 16];
    assign corner01 = corner[1][16*field +: 16];
    assign corner10 = corner[2][16*field +: 16];
    assign corner11 = corner[3][16*field +: 16];

    // differences
    assign near_difference = signed'({1'b0, corner10}) - signed'({1'b0, corner00});
    assign far_difference = signed'({1'b0, corner11}) - signed'({1'b0, corner01});

    always_ff @(posedge clk) begin
      near_origin <= corner00;
      far_origin <= corner01;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      near_step_high <= near_difference;
      near_step_low <= near_difference;
      far_step_high <= far_difference;
      far_step_low <= far_difference;
      near_fraction_high <= fraction_x[6][13:7];
      near_fraction_low <= fraction_x[6][6:0];
      far_fraction_high <= fraction_x[6][13:7];
      far_fraction_low <= fraction_x[6][6:0];
    end

    // along x
    assign near_high_full = near_step_high * near_fraction_high;
    assign near_low_full = near_step_low * signed'({1'b0, near_fraction_low});
    assign far_high_full = far_step_high * far_fraction_high;
    assign far_low_full = far_step_low * signed'({1'b0, far_fraction_low});

    always_ff @(posedge clk) begin
      near_origin8 <= near_origin;
      far_origin8 <= far_origin;
      near_high <= near_high_full;
      near_low <= near_low_full[23:7];
      far_high <= far_high_full;
      far_low <= far_low_full[23:7];
    end

    assign near_sum = signed'({6'd0, near_origin8, 3'd0}) + near_high + 25'(near_low);
    assign far_sum = signed'({6'd0, far_origin8, 3'd0}) + far_high + 25'(far_low);

    always_ff @(posedge clk) begin
      near_total <= 22'(near_sum >>> 3);
      far_total <= 22'(far_sum >>> 3);
    end

    // along y
    assign near_line = saturate(near_total);
    assign far_line = saturate(far_total);
    assign rise = signed'({1'b0, far_line}) - signed'({1'b0, near_line});

    always_ff @(posedge clk) begin
      near_line10 <= near_line;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      rise_high_step <= rise;
      rise_low_step <= rise;
      rise_fraction_high <= fraction_y[9][13:7];
      rise_fraction_low <= fraction_y[9][6:0];
    end

    assign rise_high_full = rise_high_step * rise_fraction_high;
    assign rise_low_full = rise_low_step * signed'({1'b0, rise_fraction_low});

    always_ff @(posedge clk) begin
      near_line11 <= near_line10;
      rise_high <= rise_high_full;
      rise_low <= rise_low_full[23:7];
    end

    assign rise_sum = signed'({6'd0, near_line11, 3'd0}) + rise_high + 25'(rise_low);

    always_ff @(posedge clk) begin
      rise_total <= 22'(rise_sum >>> 3);
      value[field] <= saturate(rise_total);
    end

  end

  // SURGE AND CHOKE

  // The surge word is needed only by compressor lookups, which come once a
  // slot, so it is held for two cycles in each of four registers.
  logic [31:0] surge_hold [4];

  always_ff @(posedge clk) begin
    if (compressor_stage[6])
      surge_hold[0] <= surge_word;
    if (compressor_stage[8])
      surge_hold[1] <= surge_hold[0];
    if (compressor_stage[10])
      surge_hold[2] <= surge_hold[1];
    if (compressor_stage[12])
      surge_hold[3] <= surge_hold[2];
  end

  logic [15:0] map_flow;
  logic [15:0] surge_flow;    // ws
  logic [15:0] choke_flow;    // wch
  logic [15:0] surge_margin;
  logic [15:0] choke_excess;
  logic [15:0] corrected_flow;

  assign map_flow = value[1];
  assign surge_flow = surge_hold[3][31:16];
  assign choke_flow = surge_hold[3][15:0];
  assign surge_margin = surge_flow - map_flow;
  assign choke_excess = map_flow - choke_flow;

  always_comb begin
    if (map_flow < surge_flow)
      corrected_flow = surge_flow - (surge_margin >> 1);
    else if (map_flow > choke_flow)
      corrected_flow = choke_flow + (choke_excess >> 3);
    else
      corrected_flow = map_flow;
  end

  // OUTPUTS

  always_ff @(posedge clk) begin
    if (compressor_stage[13]) begin
      comp_flow <= corrected_flow;
      comp_inv_eff <= value[0];
    end
    if (turbine_stage[13]) begin
      turb_flow <= value[1];
      turb_eff <= value[0];
    end
  end

endmodule
