module dwo_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic state_clear
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chain <= '0;
    else
      chain <= {chain[STAGES-2:0], 1'b1};
  end

  // Test mode hands the domain its reset port so that scan controls it. The
  // clear of the shared state comes from the chain in every mode, whose flops
  // scan controls, so the port reaches no data pin of the domain.
  assign rst_sync_n = test_mode ? rst_n : chain[STAGES-1];
  assign state_clear = chain[STAGES-2] && !chain[STAGES-1];

endmodule
