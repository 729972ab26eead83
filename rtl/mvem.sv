// Mean-value engine model that steps 64 turbocharged air-path instances on each tick.
module mvem #(
  parameter int SOLVE_STAGES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_tick,
  input  logic        act_valid,
  input  logic [63:0] act_data,
  output logic        act_ready,
  input  logic        map_valid,
  input  logic [47:0] map_data,
  output logic        map_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sdi,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_sdo,
  output logic        ring_busy,
  input  logic        test_mode,
  // Scan chains are stitched by the flow, so these ports have no load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // RESULT CREDITS
  // C = ceil((L + d) / 2) + 1. A completion in cycle L enters the empty output
  // register of mvem_result at edge L + 1 and, with res_ready high, leaves at edge
  // L + 2. Its credit_return pulse comes from a register and is high in cycle L + 2,
  // which gives d = 2 and 18 credits at two stages. L follows the integrator's
  // back half, which starts at the last solve output but not before cycle 21.
  localparam int LAST_SOLVE = 5 + 8 * SOLVE_STAGES;
  localparam int LATENCY = ((LAST_SOLVE > 21) ? LAST_SOLVE : 21) + 11;
  localparam int RETURN_DELAY = 2;
  localparam int CREDITS = (LATENCY + RETURN_DELAY + 1) / 2 + 1;

  localparam int MACROS = 12 + SOLVE_STAGES;

  // RESETS
  logic core_rst_n;
  logic ring_reset_n;
  logic seq_rst_n;
  logic mapidx_rst_n;
  logic interp_rst_n;
  logic integ_rst_n;
  logic result_rst_n;
  logic ring_core_rst_n;
  logic mbist_rst_n;

  mvem_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mvem_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // CORE RESET COPIES
  // Each unit takes its clears from its own copy, placed beside it, so the core reset tree splits
  // into short local trees. Every copy asserts and releases one clk edge after the synchroniser.
  mvem_reset_copy u_seq_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (seq_rst_n)
  );

  mvem_reset_copy u_mapidx_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (mapidx_rst_n)
  );

  mvem_reset_copy u_interp_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (interp_rst_n)
  );

  mvem_reset_copy u_integ_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (integ_rst_n)
  );

  mvem_reset_copy u_result_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (result_rst_n)
  );

  mvem_reset_copy u_ring_core_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  mvem_reset_copy u_mbist_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (mbist_rst_n)
  );

  assign scan_out = 8'h00;

  // CONFIGURATION AND STATUS
  logic [15:0] cfg_gain;
  logic [15:0] cfg_tol;
  logic [15:0] cfg_c_speed;
  logic [15:0] cfg_c_flow;
  logic [15:0] cfg_inv_pamb;
  logic [15:0] cfg_k_shaft;
  logic [15:0] cfg_k_boost;
  logic [15:0] cfg_k_exhaust;
  logic [3:0]  cfg_pass_cap;
  // The ring turns bist_run into its own start pulse, so the field has no load here.
  // verilator lint_off UNUSEDSIGNAL
  logic        cfg_bist_run;
  // verilator lint_on UNUSEDSIGNAL
  logic        stage_pending;
  logic        hold_load;
  logic        bist_start;
  logic [15:0] status_steps;
  logic [15:0] status_overruns;
  logic [15:0] status_capped;
  logic [15:0] status_bist_map;
  logic [MACROS-1:0] bist_fail;

  // SEQUENCER SIGNALS
  logic        issue_valid;
  logic [5:0]  issue_inst;
  logic [3:0]  issue_pass;
  logic [15:0] issue_iterate;
  logic [63:0] issue_act;
  logic        state_read;
  logic [7:0]  state_address;
  logic [63:0] state_word;
  logic        bank_select;
  logic        map_write;
  logic [7:0]  map_table;
  logic [7:0]  map_address;
  logic [31:0] map_write_data;
  logic        credit_return;

  // MAP INDEX SIGNALS
  logic        cmap_read;
  logic [7:0]  cmap_address [4];
  logic [15:0] cmap_fx;
  logic [15:0] cmap_fy;
  logic        cmap_odd_x;
  logic        cmap_odd_y;
  logic        sc_read;
  logic [7:0]  sc_address;
  logic        tmap_read;
  logic [7:0]  tmap_address [4];
  logic [15:0] tmap_fx;
  logic [15:0] tmap_fy;
  logic        tmap_odd_x;
  logic        tmap_odd_y;
  logic        ptab_read;
  logic [7:0]  ptab_address;
  logic [15:0] throttle_k;
  logic        mapidx_busy;

  // INTERPOLATOR SIGNALS
  logic        comp_valid;
  logic [15:0] comp_flow;
  logic [15:0] comp_inv_eff;
  logic        turb_valid;
  logic [15:0] turb_flow;
  logic [15:0] turb_eff;
  logic        interp_busy;

  // SOLVE CHAIN
  // Index 0 is the solve entry from the map index, index s the output of stage s.
  logic        chain_valid [SOLVE_STAGES+1];
  logic [15:0] chain_p [SOLVE_STAGES+1];
  logic [15:0] chain_ipb [SOLVE_STAGES+1];
  logic [15:0] chain_a [SOLVE_STAGES+1];
  logic [15:0] chain_b [SOLVE_STAGES+1];
  logic        chain_converged [SOLVE_STAGES+1];
  logic [15:0] chain_psi [SOLVE_STAGES+1];
  logic        flow_read [SOLVE_STAGES];
  logic [7:0]  flow_address [SOLVE_STAGES];
  logic [31:0] flow_data [SOLVE_STAGES];
  logic        solve_busy [SOLVE_STAGES];

  // INTEGRATOR SIGNALS
  logic        recirc_valid;
  logic [5:0]  recirc_inst;
  logic [3:0]  recirc_pass;
  logic [15:0] recirc_iterate;
  logic [63:0] recirc_act;
  logic        writeback_write;
  logic [7:0]  writeback_address;
  logic [63:0] writeback_data;
  logic        complete_valid;
  logic        complete_capped;
  logic [63:0] complete_word;
  logic        integ_busy;

  // BIST SIGNALS
  logic        bist_busy;
  logic        bist_done;
  logic        bist_enable;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic [63:0] bist_write_data;
  logic        bist_check;
  logic [63:0] bist_expect;
  logic        bist_clear;

  // MEMORY READ DATA
  logic [63:0] state_data [2];
  logic [31:0] cmap_data [4];
  logic [31:0] tmap_data [4];
  logic [31:0] sc_data;
  logic [31:0] ptab_data;

  // CLOCK GATES
  logic mapidx_clk;
  logic interp_clk;
  logic integ_clk;
  logic mbist_clk;
  logic solve_clk [SOLVE_STAGES];

  mvem_clock_gate u_mapidx_gate (
    .clk       (clk),
    .enable    (issue_valid | mapidx_busy),
    .test_mode (test_mode),
    .gated_clk (mapidx_clk)
  );

  mvem_clock_gate u_interp_gate (
    .clk       (clk),
    .enable    (cmap_read | tmap_read | interp_busy),
    .test_mode (test_mode),
    .gated_clk (interp_clk)
  );

  mvem_clock_gate u_integ_gate (
    .clk       (clk),
    .enable    (issue_valid | chain_valid[SOLVE_STAGES] | comp_valid | turb_valid | integ_busy),
    .test_mode (test_mode),
    .gated_clk (integ_clk)
  );

  mvem_clock_gate u_mbist_gate (
    .clk       (clk),
    .enable    (bist_start | bist_busy),
    .test_mode (test_mode),
    .gated_clk (mbist_clk)
  );

  // SEQUENCER
  mvem_seq #(
    .SOLVE_STAGES (SOLVE_STAGES),
    .CREDITS      (CREDITS)
  ) u_seq (
    .clk              (clk),
    .rst_n            (seq_rst_n),
    .step_tick        (step_tick),
    .act_valid        (act_valid),
    .act_data         (act_data),
    .act_ready        (act_ready),
    .map_valid        (map_valid),
    .map_data         (map_data),
    .map_ready        (map_ready),
    .issue_valid      (issue_valid),
    .issue_inst       (issue_inst),
    .issue_pass       (issue_pass),
    .issue_iterate    (issue_iterate),
    .issue_act        (issue_act),
    .state_read       (state_read),
    .state_address    (state_address),
    .state0_read_data (state_data[0]),
    .state1_read_data (state_data[1]),
    .state_word       (state_word),
    .bank_select      (bank_select),
    .recirc_valid     (recirc_valid),
    .recirc_inst      (recirc_inst),
    .recirc_pass      (recirc_pass),
    .recirc_iterate   (recirc_iterate),
    .recirc_act       (recirc_act),
    .complete_valid   (complete_valid),
    .complete_capped  (complete_capped),
    .credit_return    (credit_return),
    .map_write        (map_write),
    .map_table        (map_table),
    .map_address      (map_address),
    .map_write_data   (map_write_data),
    .stage_pending    (stage_pending),
    .hold_load        (hold_load),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .status_steps     (status_steps),
    .status_overruns  (status_overruns),
    .status_capped    (status_capped)
  );

  // MAP INDEX
  mvem_mapidx u_mapidx (
    .clk           (mapidx_clk),
    .rst_n         (mapidx_rst_n),
    .issue_valid   (issue_valid),
    .issue_pass    (issue_pass),
    .issue_iterate (issue_iterate),
    .issue_act     (issue_act),
    .state_word    (state_word),
    .cfg_gain      (cfg_gain),
    .cfg_c_speed   (cfg_c_speed),
    .cfg_inv_pamb  (cfg_inv_pamb),
    .cmap_read     (cmap_read),
    .cmap_address0 (cmap_address[0]),
    .cmap_address1 (cmap_address[1]),
    .cmap_address2 (cmap_address[2]),
    .cmap_address3 (cmap_address[3]),
    .cmap_fx       (cmap_fx),
    .cmap_fy       (cmap_fy),
    .cmap_odd_x    (cmap_odd_x),
    .cmap_odd_y    (cmap_odd_y),
    .sc_read       (sc_read),
    .sc_address    (sc_address),
    .tmap_read     (tmap_read),
    .tmap_address0 (tmap_address[0]),
    .tmap_address1 (tmap_address[1]),
    .tmap_address2 (tmap_address[2]),
    .tmap_address3 (tmap_address[3]),
    .tmap_fx       (tmap_fx),
    .tmap_fy       (tmap_fy),
    .tmap_odd_x    (tmap_odd_x),
    .tmap_odd_y    (tmap_odd_y),
    .ptab_read     (ptab_read),
    .ptab_address  (ptab_address),
    .solve_valid   (chain_valid[0]),
    .solve_p       (chain_p[0]),
    .solve_ipb     (chain_ipb[0]),
    .solve_a       (chain_a[0]),
    .solve_b       (chain_b[0]),
    .throttle_k    (throttle_k),
    .busy          (mapidx_busy)
  );

  assign chain_converged[0] = 1'b0;
  assign chain_psi[0] = 16'h0000;

  // INTERPOLATOR
  mvem_interp u_interp (
    .clk          (interp_clk),
    .rst_n        (interp_rst_n),
    .cmap_read    (cmap_read),
    .cmap_fx      (cmap_fx),
    .cmap_fy      (cmap_fy),
    .cmap_odd_x   (cmap_odd_x),
    .cmap_odd_y   (cmap_odd_y),
    .tmap_read    (tmap_read),
    .tmap_fx      (tmap_fx),
    .tmap_fy      (tmap_fy),
    .tmap_odd_x   (tmap_odd_x),
    .tmap_odd_y   (tmap_odd_y),
    .cmap_data0   (cmap_data[0]),
    .cmap_data1   (cmap_data[1]),
    .cmap_data2   (cmap_data[2]),
    .cmap_data3   (cmap_data[3]),
    .tmap_data0   (tmap_data[0]),
    .tmap_data1   (tmap_data[1]),
    .tmap_data2   (tmap_data[2]),
    .tmap_data3   (tmap_data[3]),
    .sc_data      (sc_data),
    .comp_valid   (comp_valid),
    .comp_flow    (comp_flow),
    .comp_inv_eff (comp_inv_eff),
    .turb_valid   (turb_valid),
    .turb_flow    (turb_flow),
    .turb_eff     (turb_eff),
    .busy         (interp_busy)
  );

  // SOLVE STAGES
  for (genvar stage = 0; stage < SOLVE_STAGES; stage++) begin : u_solve
    logic stage_rst_n;

    mvem_reset_copy u_reset (
      .clk       (clk),
      .rst_n_in  (core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (stage_rst_n)
    );

    mvem_clock_gate u_gate (
      .clk       (clk),
      .enable    (chain_valid[stage] | solve_busy[stage]),
      .test_mode (test_mode),
      .gated_clk (solve_clk[stage])
    );

    mvem_solve u_stage (
      .clk           (solve_clk[stage]),
      .rst_n         (stage_rst_n),
      .in_valid      (chain_valid[stage]),
      .in_p          (chain_p[stage]),
      .in_ipb        (chain_ipb[stage]),
      .in_a          (chain_a[stage]),
      .in_b          (chain_b[stage]),
      .in_converged  (chain_converged[stage]),
      .in_psi        (chain_psi[stage]),
      .cfg_tol       (cfg_tol),
      .table_read    (flow_read[stage]),
      .table_address (flow_address[stage]),
      .table_data    (flow_data[stage]),
      .out_valid     (chain_valid[stage+1]),
      .out_p         (chain_p[stage+1]),
      .out_ipb       (chain_ipb[stage+1]),
      .out_a         (chain_a[stage+1]),
      .out_b         (chain_b[stage+1]),
      .out_converged (chain_converged[stage+1]),
      .out_psi       (chain_psi[stage+1]),
      .busy          (solve_busy[stage])
    );
  end

  // INTEGRATORS
  mvem_integ #(
    .SOLVE_STAGES (SOLVE_STAGES)
  ) u_integ (
    .clk               (integ_clk),
    .rst_n             (integ_rst_n),
    .issue_valid       (issue_valid),
    .issue_inst        (issue_inst),
    .issue_pass        (issue_pass),
    .issue_act         (issue_act),
    .state_word        (state_word),
    .throttle_k        (throttle_k),
    .ptab_data         (ptab_data),
    .comp_valid        (comp_valid),
    .comp_flow         (comp_flow),
    .comp_inv_eff      (comp_inv_eff),
    .turb_valid        (turb_valid),
    .turb_flow         (turb_flow),
    .turb_eff          (turb_eff),
    .final_valid       (chain_valid[SOLVE_STAGES]),
    .final_p           (chain_p[SOLVE_STAGES]),
    .final_psi         (chain_psi[SOLVE_STAGES]),
    .final_converged   (chain_converged[SOLVE_STAGES]),
    .cfg_c_flow        (cfg_c_flow),
    .cfg_k_shaft       (cfg_k_shaft),
    .cfg_k_boost       (cfg_k_boost),
    .cfg_k_exhaust     (cfg_k_exhaust),
    .cfg_pass_cap      (cfg_pass_cap),
    .recirc_valid      (recirc_valid),
    .recirc_inst       (recirc_inst),
    .recirc_pass       (recirc_pass),
    .recirc_iterate    (recirc_iterate),
    .recirc_act        (recirc_act),
    .writeback_write   (writeback_write),
    .writeback_address (writeback_address),
    .writeback_data    (writeback_data),
    .complete_valid    (complete_valid),
    .complete_capped   (complete_capped),
    .complete_word     (complete_word),
    .busy              (integ_busy)
  );

  // RESULT PATH
  mvem_result #(
    .DEPTH (CREDITS)
  ) u_result (
    .clk            (clk),
    .rst_n          (result_rst_n),
    .complete_valid (complete_valid),
    .complete_word  (complete_word),
    .res_ready      (res_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .credit_return  (credit_return)
  );

  // REGISTER RING
  mvem_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .ring_sdi         (ring_sdi),
    .ring_shift       (ring_shift),
    .ring_capture     (ring_capture),
    .ring_update      (ring_update),
    .ring_sdo         (ring_sdo),
    .ring_busy        (ring_busy),
    .clk              (clk),
    .rst_n            (ring_core_rst_n),
    .cfg_gain         (cfg_gain),
    .cfg_tol          (cfg_tol),
    .cfg_c_speed      (cfg_c_speed),
    .cfg_c_flow       (cfg_c_flow),
    .cfg_inv_pamb     (cfg_inv_pamb),
    .cfg_k_shaft      (cfg_k_shaft),
    .cfg_k_boost      (cfg_k_boost),
    .cfg_k_exhaust    (cfg_k_exhaust),
    .cfg_pass_cap     (cfg_pass_cap),
    .cfg_bist_run     (cfg_bist_run),
    .stage_pending    (stage_pending),
    .hold_load        (hold_load),
    .bist_start       (bist_start),
    .status_steps     (status_steps),
    .status_overruns  (status_overruns),
    .status_capped    (status_capped),
    .status_bist_done (bist_done),
    .status_bist_fail (|bist_fail),
    .status_bist_map  (status_bist_map)
  );

  // MEMORY BIST
  mvem_mbist u_mbist (
    .clk             (mbist_clk),
    .rst_n           (mbist_rst_n),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear)
  );

  // Fail bits in ring order: S0, S1, C0-C3, T0-T3, SC, P, F1 upward.
  assign status_bist_map = 16'(bist_fail);

  // MAP WRITE DECODE
  logic [3:0] cmap_write;
  logic [3:0] tmap_write;
  logic       sc_write;
  logic       ptab_write;
  logic       flow_write [SOLVE_STAGES];
  logic       state_write_low;
  logic       state_write_high;

  for (genvar bank = 0; bank < 4; bank++) begin : g_map_write
    assign cmap_write[bank] = map_write & (map_table == 8'(bank));
    assign tmap_write[bank] = map_write & (map_table == 8'(4 + bank));
  end

  assign sc_write = map_write & (map_table == 8'h08);
  assign ptab_write = map_write & (map_table == 8'h09);
  assign state_write_low = map_write & (map_table == 8'h20);
  assign state_write_high = map_write & (map_table == 8'h21);

  // STATE BANKS
  // Bank A takes the sequencer's reads and the host's state writes, bank B the write-back.
  logic        state_bank_read [2];
  logic        state_bank_write [2];
  logic [7:0]  state_bank_address [2];
  logic [63:0] state_bank_data [2];
  logic [63:0] state_bank_mask [2];
  logic [63:0] state_host_mask;

  assign state_host_mask = state_write_high ? {{32{1'b1}}, 32'h0000_0000} : {32'h0000_0000, {32{1'b1}}};

  for (genvar bank = 0; bank < 2; bank++) begin : g_state_port
    logic read_side;

    assign read_side = bank_select == 1'(bank);
    assign state_bank_read[bank] = read_side & state_read;
    assign state_bank_write[bank] = read_side ? (state_write_low | state_write_high) : writeback_write;
    assign state_bank_address[bank] = ~read_side ? writeback_address
                                    : (state_write_low | state_write_high) ? map_address
                                    : state_address;
    assign state_bank_data[bank] = read_side ? {map_write_data, map_write_data} : writeback_data;
    assign state_bank_mask[bank] = read_side ? state_host_mask : {64{1'b1}};
  end

  mvem_sram_256x64 u_state0 (
    .clk             (clk),
    .read            (state_bank_read[0]),
    .write           (state_bank_write[0]),
    .address         (state_bank_address[0]),
    .write_data      (state_bank_data[0]),
    .write_mask      (state_bank_mask[0]),
    .read_data       (state_data[0]),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[0])
  );

  mvem_sram_256x64 u_state1 (
    .clk             (clk),
    .read            (state_bank_read[1]),
    .write           (state_bank_write[1]),
    .address         (state_bank_address[1]),
    .write_data      (state_bank_data[1]),
    .write_mask      (state_bank_mask[1]),
    .read_data       (state_data[1]),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[1])
  );

  // COMPRESSOR MAP BANKS
  mvem_sram_256x32 u_cmap0 (
    .clk             (clk),
    .read            (cmap_read),
    .write           (cmap_write[0]),
    .address         (cmap_write[0] ? map_address : cmap_address[0]),
    .write_data      (map_write_data),
    .write_mask      ({32{1'b1}}),
    .read_data       (cmap_data[0]),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[31:0]),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect[31:0]),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[2])
  );

  mvem_sram_256x32 u_cmap1 (
    .clk             (clk),
    .read            (cmap_read),
    .write           (cmap_write[1]),
    .address         (cmap_write[1] ? map_address : cmap_address[1]),
    .write_data      (map_write_data),
    .write_mask      ({32{1'b1}}),
    .read_data       (cmap_data[1]),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[31:0]),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect[31:0]),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[3])
  );

  mvem_sram_256x32 u_cmap2 (
    .clk             (clk),
    .read            (cmap_read),
    .write           (cmap_write[2]),
    .address         (cmap_write[2] ? map_address : cmap_address[2]),
    .write_data      (map_write_data),
    .write_mask      ({32{1'b1}}),
    .read_data       (cmap_data[2]),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[31:0]),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect[31:0]),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[4])
  );

  mvem_sram_256x32 u_cmap3 (
    .clk             (clk),
    .read            (cmap_read),
    .write           (cmap_write[3]),
    .address         (cmap_write[3] ? map_address : cmap_address[3]),
    .write_data      (map_write_data),
    .write_mask      ({32{1'b1}}),
    .read_data       (cmap_data[3]),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[31:0]),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect[31:0]),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[5])
  );

  // TURBINE MAP BANKS
  mvem_sram_256x32 u_tmap0 (
    .clk             (clk),
    .read            (tmap_read),
    .write           (tmap_write[0]),
    .address         (tmap_write[0] ? map_address : tmap_address[0]),
    .write_data      (map_write_data),
    .write_mask      ({32{1'b1}}),
    .read_data       (tmap_data[0]),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[31:0]),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect[31:0]),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[6])
  );

  mvem_sram_256x32 u_tmap1 (
    .clk             (clk),
    .read            (tmap_read),
    .write           (tmap_write[1]),
    .address         (tmap_write[1] ? map_address : tmap_address[1]),
    .write_data      (map_write_data),
    .write_mask      ({32{1'b1}}),
    .read_data       (tmap_data[1]),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[31:0]),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect[31:0]),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[7])
  );

  mvem_sram_256x32 u_tmap2 (
    .clk             (clk),
    .read            (tmap_read),
    .write           (tmap_write[2]),
    .address         (tmap_write[2] ? map_address : tmap_address[2]),
    .write_data      (map_write_data),
    .write_mask      ({32{1'b1}}),
    .read_data       (tmap_data[2]),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[31:0]),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect[31:0]),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[8])
  );

  mvem_sram_256x32 u_tmap3 (
    .clk             (clk),
    .read            (tmap_read),
    .write           (tmap_write[3]),
    .address         (tmap_write[3] ? map_address : tmap_address[3]),
    .write_data      (map_write_data),
    .write_mask      ({32{1'b1}}),
    .read_data       (tmap_data[3]),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[31:0]),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect[31:0]),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[9])
  );

  // SURGE AND EXPONENT TABLES
  mvem_sram_256x32 u_surge (
    .clk             (clk),
    .read            (sc_read),
    .write           (sc_write),
    .address         (sc_write ? map_address : sc_address),
    .write_data      (map_write_data),
    .write_mask      ({32{1'b1}}),
    .read_data       (sc_data),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[31:0]),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect[31:0]),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[10])
  );

  mvem_sram_256x32 u_exponent (
    .clk             (clk),
    .read            (ptab_read),
    .write           (ptab_write),
    .address         (ptab_write ? map_address : ptab_address),
    .write_data      (map_write_data),
    .write_mask      ({32{1'b1}}),
    .read_data       (ptab_data),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data[31:0]),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect[31:0]),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[11])
  );

  // FLOW-FUNCTION TABLES
  for (genvar stage = 0; stage < SOLVE_STAGES; stage++) begin : u_flow
    assign flow_write[stage] = map_write & (map_table == 8'(16 + stage));

    mvem_sram_256x32 u_table (
      .clk             (clk),
      .read            (flow_read[stage]),
      .write           (flow_write[stage]),
      .address         (flow_write[stage] ? map_address : flow_address[stage]),
      .write_data      (map_write_data),
      .write_mask      ({32{1'b1}}),
      .read_data       (flow_data[stage]),
      .bist_enable     (bist_enable),
      .bist_read       (bist_read),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_write_data (bist_write_data[31:0]),
      .bist_check      (bist_check),
      .bist_expect     (bist_expect[31:0]),
      .bist_clear      (bist_clear),
      .bist_fail       (bist_fail[12 + stage])
    );
  end

endmodule
