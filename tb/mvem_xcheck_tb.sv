// Four-state run of mvem from an unknown start with idle inputs, to show that reset leaves no output unknown.
`timescale 1ns / 1ps

module mvem_xcheck_tb;

  localparam realtime CLK_PERIOD = 7.5;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RING_START = 17.3;    // first ring edge, off the clk grid
  localparam int CORE_RESET_CYCLES = 10;    // at least 3
  localparam int RING_RESET_CYCLES = 5;     // at least 3
  localparam int CORE_ASSERT_EDGES = 3;     // the core reset asserts at the third sampled edge
  localparam int RING_ASSERT_EDGES = 2;     // the ring reset asserts at the second sampled edge
  localparam int RUN_CYCLES = 600;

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
  logic res_ready = 1'b1;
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

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // RESETS
  // Both pins are low from power-up and rise on a falling edge of their own clock.
  int core_edges = 0;
  int ring_edges = 0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  initial begin
    wait (core_edges == CORE_RESET_CYCLES);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    wait (ring_edges == RING_RESET_CYCLES);
    @(negedge ring_clk) ring_rst_n = 1'b1;
  end

  // CHECKS
  int error_count = 0;
  int samples = 0;
  int data_unknown = 0;

  function automatic bit unknown(input logic [63:0] value);
    return $isunknown(value);
  endfunction

  task automatic report(input string what);
    error_count++;
    if (error_count <= 20) begin
      $display("XCHECK ERROR at %0.1f ns: %s", $realtime, what);
    end
  endtask

  // Levels while each domain is held in reset
  always @(negedge clk) begin
    if (!rst_n && core_edges >= CORE_ASSERT_EDGES) begin
      if (act_ready !== 1'b0) report($sformatf("act_ready is %b in core reset", act_ready));
      if (map_ready !== 1'b0) report($sformatf("map_ready is %b in core reset", map_ready));
      if (res_valid !== 1'b0) report($sformatf("res_valid is %b in core reset", res_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_edges >= RING_ASSERT_EDGES && ring_busy !== 1'b1) begin
      report($sformatf("ring_busy is %b in ring reset", ring_busy));
    end
  end

  // No control output is unknown once both domains are out of reset.
  always @(negedge clk) begin
    core_released <= rst_n && ring_rst_n;
    if (core_released) begin
      samples++;
      if (unknown(act_ready)) report($sformatf("act_ready is %b", act_ready));
      if (unknown(map_ready)) report($sformatf("map_ready is %b", map_ready));
      if (unknown(res_valid)) report($sformatf("res_valid is %b", res_valid));
      if (unknown(ring_busy)) report($sformatf("ring_busy is %b", ring_busy));
      if (unknown(ring_sdo)) report($sformatf("ring_sdo is %b", ring_sdo));
      if (unknown(scan_out)) report($sformatf("scan_out is %b", scan_out));
      if (unknown(res_data)) data_unknown++;
    end
  end

  always @(negedge ring_clk) begin
    ring_released <= rst_n && ring_rst_n;
    if (ring_released && (unknown(ring_busy) || unknown(ring_sdo))) begin
      report($sformatf("ring outputs are %b %b at a ring edge", ring_busy, ring_sdo));
    end
  end

  // RUN
  initial begin
    wait (rst_n && ring_rst_n);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    // An idle block with no step and no request is ready on both streams.
    if (act_ready !== 1'b1) report($sformatf("act_ready is %b when idle", act_ready));
    if (map_ready !== 1'b1) report($sformatf("map_ready is %b when idle", map_ready));
    if (res_valid !== 1'b0) report($sformatf("res_valid is %b when idle", res_valid));
    if (ring_busy !== 1'b0) report($sformatf("ring_busy is %b when idle", ring_busy));
    if (scan_out !== 8'h00) report($sformatf("scan_out is %b outside test mode", scan_out));

    $display("XCHECK %0d samples over %0d clk cycles, %0d errors", samples, RUN_CYCLES, error_count);
    $display("XCHECK res_data unknown in %0d of %0d samples (data, not judged)", data_unknown, samples);
    if (samples < RUN_CYCLES / 2 || error_count != 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(100us);
    $display("XCHECK ERROR: watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
