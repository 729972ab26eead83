// Step sequencer with tick handling, slot issue, result credits, map-load decode and state reads.
module mvem_seq #(
  parameter int SOLVE_STAGES = 2,
  parameter int CREDITS = 18
) (
  input  logic        clk,
  input  logic        rst_n,

  // HOST STREAMS
  input  logic        step_tick,
  input  logic        act_valid,
  input  logic [63:0] act_data,
  output logic        act_ready,
  input  logic        map_valid,
  input  logic [47:0] map_data,
  output logic        map_ready,

  // ISSUE
  output logic        issue_valid,
  output logic [5:0]  issue_inst,
  output logic [3:0]  issue_pass,
  output logic [15:0] issue_iterate,
  output logic [63:0] issue_act,

  // STATE BANKS
  output logic        state_read,
  output logic [7:0]  state_address,
  input  logic [63:0] state0_read_data,
  input  logic [63:0] state1_read_data,
  output logic [63:0] state_word,
  output logic        bank_select,                 // 1 when S1 is read and S0 written

  // RECIRCULATION AND COMPLETION
  input  logic        recirc_valid,
  input  logic [5:0]  recirc_inst,
  input  logic [3:0]  recirc_pass,
  input  logic [15:0] recirc_iterate,
  input  logic [63:0] recirc_act,
  input  logic        complete_valid,
  input  logic        complete_capped,
  input  logic        credit_return,

  // MAP WRITES
  output logic        map_write,
  output logic [7:0]  map_table,
  output logic [7:0]  map_address,
  output logic [31:0] map_write_data,

  // RING AND BIST
  input  logic        stage_pending,
  output logic        hold_load,
  input  logic        bist_start,
  input  logic        bist_busy,
  output logic [15:0] status_steps,
  output logic [15:0] status_overruns,
  output logic [15:0] status_capped
);

  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_FULL = CREDIT_WIDTH'(CREDITS);
  localparam logic [7:0] LAST_FLOW_TABLE = 8'(8'h0F + SOLVE_STAGES);

  logic                    running;
  logic                    slot_second;             // issue decision cycle of a slot
  logic                    tick_in;
  logic                    tick_held;
  logic                    bist_active;
  logic                    step_blocked;
  logic                    tick_request;
  logic                    step_start;
  logic                    step_end;
  logic [6:0]              issued_count;
  logic [6:0]              completed_count;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    map_in_valid;
  logic [47:0]             map_in_data;
  logic                    map_known;
  logic                    map_busy;
  logic                    act_in_valid;
  logic [63:0]             act_in_data;
  logic [63:0]             act_fifo [4];
  logic [1:0]              act_write_pointer;
  logic [1:0]              act_read_pointer;
  logic [2:0]              act_count;
  logic [2:0]              act_count_next;
  logic                    slot_start;
  logic                    new_instance_ready;
  logic                    issue_recirc;
  logic                    issue_new;
  logic                    state_due;
  logic [1:0]              overrun_add;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_in <= 1'b0;
      act_in_valid <= 1'b0;
      map_in_valid <= 1'b0;
    end else begin
      tick_in <= step_tick;
      act_in_valid <= act_valid & act_ready;
      map_in_valid <= map_valid & map_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (act_valid & act_ready) begin
      act_in_data <= act_data;
    end
    if (map_valid & map_ready) begin
      map_in_data <= map_data;
    end
  end

  // TICK ACCEPTANCE
  assign bist_active = bist_start | bist_busy;
  assign step_blocked = running | bist_active;
  assign tick_request = tick_in | tick_held;
  assign hold_load = stage_pending & ~running & ~map_busy & ~bist_active & ~tick_held;
  assign step_start = tick_request & ~step_blocked & ~hold_load;
  assign step_end = running & completed_count[6];

  // When a second tick meets a held one, the held tick starts the step and the second is an overrun.
  assign overrun_add = {1'b0, tick_in & (step_blocked | tick_held)} + {1'b0, tick_held & step_blocked};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_held <= 1'b0;
      running <= 1'b0;
      slot_second <= 1'b1;
      bank_select <= 1'b0;
      status_steps <= 16'h0000;
      status_overruns <= 16'h0000;
      status_capped <= 16'h0000;
    end else begin
      tick_held <= tick_in & ~step_blocked & hold_load;

      if (step_start) begin
        running <= 1'b1;
      end else if (step_end) begin
        running <= 1'b0;
      end

      if (running) begin
        slot_second <= ~slot_second;
      end else begin
        slot_second <= 1'b1;
      end

      if (step_end) begin
        bank_select <= ~bank_select;
        status_steps <= status_steps + 16'd1;
      end

      status_overruns <= status_overruns + {14'h0000, overrun_add};

      if (complete_valid & complete_capped) begin
        status_capped <= status_capped + 16'd1;
      end
    end
  end

  // STREAM READY
  assign act_count_next = act_count + {2'b00, act_in_valid} - {2'b00, issue_new};

  // act_ready also counts the word taken at this edge, which act_count_next does not hold
  // yet, so the actuator FIFO never takes a fifth word. map_ready drops in the cycle after a
  // tick pulse, and also while a configuration waits for the hold rank, so a map stream
  // cannot starve the load. It falls one cycle after the update is confirmed, and a word
  // taken in that cycle is lost if the update starts a BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_ready <= 1'b0;
      map_ready <= 1'b0;
    end else begin
      act_ready <= ~bist_active & ((act_count_next + {2'b00, act_valid & act_ready}) <= 3'd3);
      map_ready <= ~step_tick & ~tick_request & ~running & ~bist_active & ~stage_pending;
    end
  end

  // ACTUATOR FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_write_pointer <= 2'd0;
      act_read_pointer <= 2'd0;
      act_count <= 3'd0;
    end else begin
      if (act_in_valid) begin
        act_write_pointer <= act_write_pointer + 2'd1;
      end
      if (issue_new) begin
        act_read_pointer <= act_read_pointer + 2'd1;
      end
      act_count <= act_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (act_in_valid) begin
      act_fifo[act_write_pointer] <= act_in_data;
    end
  end

  // MAP-LOAD DECODE
  assign map_known = (map_in_data[47:40] <= 8'h09)
                   | ((map_in_data[47:40] >= 8'h10) & (map_in_data[47:40] <= LAST_FLOW_TABLE))
                   | (map_in_data[47:40] == 8'h20)
                   | (map_in_data[47:40] == 8'h21);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_write <= 1'b0;
    end else begin
      map_write <= map_in_valid & map_known;
    end
  end

  // The table code and address have no reset because map_write qualifies them. A reset
  // then reaches the SRAM enables only through map_write, not through the table decode.
  always_ff @(posedge clk) begin
    if (map_in_valid) begin
      map_table <= map_in_data[47:40];
      map_address <= map_in_data[39:32];
      map_write_data <= map_in_data[31:0];
    end
  end

  assign map_busy = map_in_valid | map_write;

  // SLOT ISSUE
  assign slot_start = running & slot_second;
  assign new_instance_ready = (act_count != 3'd0) & (credits != '0) & ~issued_count[6] & ~map_busy;
  assign issue_recirc = slot_start & recirc_valid;
  assign issue_new = slot_start & ~recirc_valid & new_instance_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_inst <= 6'd0;
      issue_pass <= 4'd0;
      issued_count <= 7'd0;
      completed_count <= 7'd0;
      credits <= CREDIT_FULL;
    end else begin
      issue_valid <= issue_recirc | issue_new;

      if (issue_recirc) begin
        issue_inst <= recirc_inst;
        issue_pass <= recirc_pass;
      end else if (issue_new) begin
        issue_inst <= issued_count[5:0];
        issue_pass <= 4'd1;
      end

      if (step_start) begin
        issued_count <= 7'd0;
      end else if (issue_new) begin
        issued_count <= issued_count + 7'd1;
      end

      if (step_start) begin
        completed_count <= 7'd0;
      end else if (complete_valid) begin
        completed_count <= completed_count + 7'd1;
      end

      credits <= credits - CREDIT_WIDTH'(issue_new) + CREDIT_WIDTH'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_recirc) begin
      issue_iterate <= recirc_iterate;
      issue_act <= recirc_act;
    end else if (issue_new) begin
      issue_iterate <= 16'h0000;
      issue_act <= act_fifo[act_read_pointer];
    end
  end

  // STATE BANK A READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read <= 1'b0;
      state_address <= 8'h00;
      state_due <= 1'b0;
    end else begin
      if (issue_recirc) begin
        state_read <= 1'b1;
        state_address <= {1'b0, recirc_inst, 1'b0};
      end else if (issue_new) begin
        state_read <= 1'b1;
        state_address <= {1'b0, issued_count[5:0], 1'b0};
      end else if (issue_valid) begin
        state_address[0] <= 1'b1;
      end else begin
        state_read <= 1'b0;
      end
      state_due <= state_read;
    end
  end

  // The macro drives a read one cycle after sampling it, straight into this register.
  always_ff @(posedge clk) begin
    if (state_due) begin
      state_word <= bank_select ? state1_read_data : state0_read_data;
    end
  end

  // SLOT RULE
  logic in_reset;
  assign in_reset = ~rst_n;

  property recirculation_takes_slot;
    @(posedge clk) disable iff (in_reset)
      (slot_start && recirc_valid) |=> (issue_valid && issue_pass != 4'd1);
  endproperty
  assert property (recirculation_takes_slot);

  property new_instance_takes_free_slot;
    @(posedge clk) disable iff (in_reset)
      (slot_start && !recirc_valid && act_count != 3'd0 && credits != '0 && !issued_count[6] && !map_busy)
        |=> (issue_valid && issue_pass == 4'd1);
  endproperty
  assert property (new_instance_takes_free_slot);

  property recirculation_on_slot_start;
    @(posedge clk) disable iff (in_reset)
      recirc_valid |-> slot_start;
  endproperty
  assert property (recirculation_on_slot_start);

  property completion_inside_step;
    @(posedge clk) disable iff (in_reset)
      complete_valid |-> (running && !completed_count[6]);
  endproperty
  assert property (completion_inside_step);

  property credits_bounded;
    @(posedge clk) disable iff (in_reset)
      credits <= CREDIT_FULL;
  endproperty
  assert property (credits_bounded);

  property actuator_fifo_bounded;
    @(posedge clk) disable iff (in_reset)
      act_count <= 3'd4;
  endproperty
  assert property (actuator_fifo_bounded);

endmodule
