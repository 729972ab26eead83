// Single-port 256 x 32 SRAM with its BIST port and a sticky compare flag.
module mvem_sram_256x32 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,    // 1 writes the bit
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_write_data,
  input  logic        bist_check,
  input  logic [31:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] bit_mismatch;

  // MACRO
  RM_IHPSG13_1P_256x32_c2_bm_bist sram (
    .A_CLK       (clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read | bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}})
  );

  // FAIL FLAG
  // Each bit's compare is registered before the sticky flag, because the macro's
  // clock-to-output leaves room for one gate before a register. A mismatch
  // therefore sets bist_fail one edge later than a direct compare would.
  always_ff @(posedge clk) begin
    bit_mismatch <= {32{bist_check}} & (read_data ^ bist_expect);

    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (|bit_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
