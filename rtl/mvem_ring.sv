// Register ring with its shift rank on ring_clk and its staging, hold and snapshot registers on clk.
module mvem_ring (
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sdi,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_sdo,
  output logic        ring_busy,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] cfg_gain,
  output logic [15:0] cfg_tol,
  output logic [15:0] cfg_c_speed,
  output logic [15:0] cfg_c_flow,
  output logic [15:0] cfg_inv_pamb,
  output logic [15:0] cfg_k_shaft,
  output logic [15:0] cfg_k_boost,
  output logic [15:0] cfg_k_exhaust,
  output logic [3:0]  cfg_pass_cap,
  output logic        cfg_bist_run,
  output logic        stage_pending,
  input  logic        hold_load,
  output logic        bist_start,
  input  logic [15:0] status_steps,
  input  logic [15:0] status_overruns,
  input  logic [15:0] status_capped,
  input  logic        status_bist_done,
  input  logic        status_bist_fail,
  input  logic [15:0] status_bist_map
);

  localparam int RING_BITS = 136;
  localparam int CONFIG_BITS = 133;                    // bits 135:133 are unused
  localparam int STATUS_BITS = 66;                     // status bits 73:8
  localparam int BIST_RUN_BIT = 132;

  localparam logic [CONFIG_BITS-1:0] HOLD_DEFAULT = {
    1'b0,                                              // bist_run
    4'd4,                                              // pass_cap
    16'h0200,                                          // k_exhaust
    16'h0200,                                          // k_boost
    16'h0100,                                          // k_shaft
    16'h4000,                                          // inv_pamb
    16'h8000,                                          // c_flow
    16'h8000,                                          // c_speed
    16'h0004,                                          // tol
    16'h2000                                           // gain
  };

  // Ring domain
  logic [RING_BITS-1:0]   shift_rank;
  logic                   update_request;
  logic                   capture_request;
  logic                   capture_loaded;              // snapshot in the shift rank, valid bit not yet set
  logic                   capture_confirm;             // valid bit written, acknowledge sampled once more
  logic                   capture_checked;             // valid bit final, request held until the acknowledge is seen
  logic                   capture_load;
  logic                   capture_release;
  logic                   update_release;
  logic                   request_dropped;             // a request fell at the last edge
  logic                   update_acknowledge_seen;
  logic                   capture_acknowledge_seen;

  // Core domain
  logic                   update_request_seen;
  logic                   capture_request_seen;
  logic                   update_acknowledge;
  logic                   capture_acknowledge;
  logic                   capture_taken;
  logic [1:0]             sample_age;
  logic                   sample_take;
  logic                   sample_keep;
  logic [CONFIG_BITS-1:0] sample;
  logic [CONFIG_BITS-1:0] staging;
  logic [CONFIG_BITS-1:0] hold_rank;
  logic [STATUS_BITS-1:0] snapshot;

  // SYNCHRONISERS
  mvem_sync update_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_request),
    .q     (update_request_seen)
  );

  mvem_sync capture_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_request),
    .q     (capture_request_seen)
  );

  mvem_sync update_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (update_acknowledge),
    .q     (update_acknowledge_seen)
  );

  mvem_sync capture_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (capture_acknowledge),
    .q     (capture_acknowledge_seen)
  );

  // SHIFT RANK AND REQUESTS
  // Busy is held for one edge after a request drops. A core reset can cut a gap into
  // the acknowledge just as the request drops, and the core then acknowledges again
  // until it sees the drop, so the sample taken at the drop edge may still show an
  // acknowledge. The core clears every acknowledge within four clk cycles of the drop,
  // so the next sample is clean and busy cannot rise again once it has fallen.
  assign ring_busy = ~ring_rst_n | update_request | update_acknowledge_seen | capture_request | capture_acknowledge_seen | request_dropped;
  assign ring_sdo = shift_rank[0];
  assign capture_load = capture_request & capture_acknowledge_seen & ~capture_loaded & ~capture_confirm & ~capture_checked;
  assign capture_release = (capture_confirm | capture_checked) & capture_acknowledge_seen;
  assign update_release = update_request & update_acknowledge_seen;

  // The snapshot is loaded without synchronisers because the core changes it only
  // before it raises the acknowledge and holds it while the acknowledge is up.
  // A core reset drops the acknowledge, and the snapshot reloads near the end of
  // that low pulse. The synchroniser shows the acknowledge two edges late, so the
  // valid bit needs it at both edges after the load, which covers the load itself.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_rank <= '0;
      update_request <= 1'b0;
      capture_request <= 1'b0;
      capture_loaded <= 1'b0;
      capture_confirm <= 1'b0;
      capture_checked <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      if (capture_load) begin
        shift_rank <= {62'd0, snapshot, 7'd0, 1'b0};
      end else if (capture_loaded) begin
        shift_rank[0] <= capture_acknowledge_seen;
      end else if (capture_confirm) begin
        shift_rank[0] <= shift_rank[0] & capture_acknowledge_seen;
      end else if (~ring_busy & ~ring_capture & ~ring_update & ring_shift) begin
        shift_rank <= {ring_sdi, shift_rank[RING_BITS-1:1]};
      end

      capture_loaded <= capture_load;
      capture_confirm <= capture_loaded;
      capture_checked <= (capture_confirm | capture_checked) & ~capture_acknowledge_seen;

      if (~ring_busy & ring_capture) begin
        capture_request <= 1'b1;
      end else if (capture_release) begin
        capture_request <= 1'b0;
      end

      if (~ring_busy & ~ring_capture & ring_update) begin
        update_request <= 1'b1;
      end else if (update_release) begin
        update_request <= 1'b0;
      end

      request_dropped <= capture_release | update_release;
    end
  end

  // UPDATE SAMPLE AND CONFIRM
  assign sample_take = update_request_seen & ~update_acknowledge & (sample_age == 2'd0);
  assign sample_keep = update_request_seen & (sample_age == 2'd3);

  // The shift rank is sampled without synchronisers because it cannot change while
  // ring_busy is high, which covers the whole request. Only a ring reset can clear it
  // then, and that also drops the request, so a sample is kept only if the request
  // is still seen three cycles later.
  always_ff @(posedge clk) begin
    if (sample_take) begin
      sample <= shift_rank[CONFIG_BITS-1:0];
    end

    if (sample_keep) begin
      staging <= sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_age <= 2'd0;
      update_acknowledge <= 1'b0;
      stage_pending <= 1'b0;
      hold_rank <= HOLD_DEFAULT;
      bist_start <= 1'b0;
    end else begin
      if (sample_take | (sample_age != 2'd0)) begin
        sample_age <= sample_age + 2'd1;
      end

      if (sample_keep) begin
        update_acknowledge <= 1'b1;
      end else if (~update_request_seen) begin
        update_acknowledge <= 1'b0;
      end

      if (sample_keep) begin
        stage_pending <= 1'b1;
      end else if (hold_load) begin
        stage_pending <= 1'b0;
      end

      if (hold_load) begin
        hold_rank <= staging;
      end

      bist_start <= hold_load & staging[BIST_RUN_BIT];
    end
  end

  // STATUS CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_taken <= 1'b0;
      capture_acknowledge <= 1'b0;
    end else begin
      capture_taken <= capture_request_seen;
      capture_acknowledge <= capture_request_seen & capture_taken;
    end
  end

  // The snapshot keeps its value through a core reset.
  always_ff @(posedge clk) begin
    if (capture_request_seen & ~capture_taken) begin
      snapshot <= {status_bist_map, status_bist_fail, status_bist_done, status_capped, status_overruns, status_steps};
    end
  end

  // HOLD RANK
  assign cfg_gain = hold_rank[15:0];
  assign cfg_tol = hold_rank[31:16];
  assign cfg_c_speed = hold_rank[47:32];
  assign cfg_c_flow = hold_rank[63:48];
  assign cfg_inv_pamb = hold_rank[79:64];
  assign cfg_k_shaft = hold_rank[95:80];
  assign cfg_k_boost = hold_rank[111:96];
  assign cfg_k_exhaust = hold_rank[127:112];
  assign cfg_pass_cap = hold_rank[131:128];
  assign cfg_bist_run = hold_rank[BIST_RUN_BIT];

  // HOLD LOAD RULE
  logic in_reset;
  assign in_reset = ~rst_n;

  // Written without an implication operator so that Icarus can parse it.
  hold_load_after_confirm : assert property (@(posedge clk) disable iff (in_reset) !hold_load || stage_pending);

endmodule
