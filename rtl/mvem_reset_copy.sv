// Registered copy of the synchronised core reset, placed beside the unit that it clears.
module mvem_reset_copy (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic copy;

  // Synthesis would merge the copies of all units into one register with the fanout of
  // the whole core, so the register carries keep. Like the synchroniser it has no clear,
  // and its output changes only just after an edge.
  (* keep *) always_ff @(posedge clk) begin
    copy <= rst_n_in;
  end

  // Scan and reset tests drive the reset pin straight through, so it stays controllable.
  assign rst_n_out = test_mode ? rst_n_in : copy;

endmodule
