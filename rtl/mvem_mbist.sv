// March C- test of every SRAM at once through the broadcast BIST port.
module mvem_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_enable,
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic [63:0] bist_write_data,
  output logic        bist_check,
  output logic [63:0] bist_expect,
  output logic        bist_clear
);

  // ELEMENTS
  // Zero in the march notation is the 0x5555 background and one is its complement.
  localparam logic [2:0] UP_WRITE_ZERO = 3'd0;         // up w0
  localparam logic [2:0] UP_READ_ZERO = 3'd1;          // up r0 w1
  localparam logic [2:0] UP_READ_ONE = 3'd2;           // up r1 w0
  localparam logic [2:0] DOWN_READ_ZERO = 3'd3;        // down r0 w1
  localparam logic [2:0] DOWN_READ_ONE = 3'd4;         // down r1 w0
  localparam logic [2:0] UP_READ_LAST = 3'd5;          // up r0
  localparam logic [2:0] UP_CLEAR = 3'd6;              // up write all zeros

  logic [2:0] element;
  logic       issuing;
  logic       second;                                  // write half of a read-write pair
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       next_down;
  logic       write_one;
  logic       write_clear;
  logic       expect_one;
  logic       expect_invert;
  logic       address_done;
  logic [7:0] last_address;

  // ELEMENT DECODE
  assign element_reads = (element != UP_WRITE_ZERO) & (element != UP_CLEAR);
  assign element_writes = element != UP_READ_LAST;
  assign element_down = (element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE);
  assign next_down = (element == UP_READ_ONE) | (element == DOWN_READ_ZERO);
  assign write_one = (element == UP_READ_ZERO) | (element == DOWN_READ_ZERO);
  assign write_clear = element == UP_CLEAR;
  assign expect_one = (element == UP_READ_ONE) | (element == DOWN_READ_ONE);
  assign last_address = element_down ? 8'h00 : 8'hFF;
  assign address_done = ~(element_reads & element_writes) | second;

  // BROADCAST PORT
  assign bist_enable = bist_busy;
  assign bist_read = issuing & element_reads & ~second;
  assign bist_write = issuing & element_writes & (second | ~element_reads);
  assign bist_write_data = {32{write_one, ~write_one & ~write_clear}};
  assign bist_expect = {32{expect_invert, ~expect_invert}};

  // Fail flags are cleared at the start and held clear until the first run, so the
  // status map reads zero after a core reset.
  assign bist_clear = bist_start | (~bist_busy & ~bist_done);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      issuing <= 1'b0;
      element <= UP_WRITE_ZERO;
      second <= 1'b0;
      bist_address <= 8'h00;
    end else if (!bist_busy) begin
      if (bist_start) begin
        bist_busy <= 1'b1;
        issuing <= 1'b1;
        element <= UP_WRITE_ZERO;
        second <= 1'b0;
        bist_address <= 8'h00;
      end
    end else if (!issuing) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b1;
    end else if (!address_done) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;

      if (bist_address != last_address) begin
        bist_address <= element_down ? bist_address - 8'd1 : bist_address + 8'd1;
      end else if (element == UP_CLEAR) begin
        issuing <= 1'b0;
      end else begin
        element <= element + 3'd1;
        bist_address <= next_down ? 8'hFF : 8'h00;
      end
    end
  end

  // CHECK ALIGNMENT
  // A read presented in cycle k is sampled by the macros at the end of k, so the
  // check and its expected word are registered to arrive with the data in cycle k + 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check <= 1'b0;
      expect_invert <= 1'b0;
    end else begin
      bist_check <= bist_read;
      expect_invert <= expect_one;
    end
  end

endmodule
