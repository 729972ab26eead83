// Flip-flop synchroniser for one bit that crosses into the clk domain.
module mvem_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= d;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index - 1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
