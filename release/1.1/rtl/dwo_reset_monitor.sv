module dwo_reset_monitor (
  input  logic clk,
  input  logic partner_rst_n,
  input  logic test_mode,
  output logic echo_blocked,
  output logic partner_reset_seen
);

  logic first;
  logic echo_block;
  logic set_n;

  // The first stage remembers a partner reset while this clock is stopped.
  assign set_n = partner_rst_n | test_mode;

  always_ff @(posedge clk or negedge set_n) begin
    if (!set_n)
      first <= 1'b1;
    else
      first <= 1'b0;
  end

  // A second flop set by the same port blocks this end's echo while the
  // request synchronizer may still hold a request from before the partner's
  // reset. After a release during a stop the monitor output rises only on
  // the second edge, so a third flop, taken through one more stage, keeps
  // the block for that edge. Each flop that the port sets feeds one flop.
  always_ff @(posedge clk or negedge set_n) begin
    if (!set_n)
      echo_block <= 1'b1;
    else
      echo_block <= 1'b0;
  end

  logic echo_block_first;
  logic echo_block_late;

  always_ff @(posedge clk or negedge set_n) begin
    if (!set_n)
      echo_block_first <= 1'b1;
    else
      echo_block_first <= 1'b0;
  end

  always_ff @(posedge clk)
    echo_block_late <= echo_block_first;

  assign echo_blocked = echo_block || echo_block_late;

  // The first stage changes at any time after the partner's port falls, so it
  // is taken through two more flops before it holds the end. Neither has a
  // reset of this domain, so a local reset never clears a partner event.
  logic middle;

  always_ff @(posedge clk) begin
    middle <= first;
    partner_reset_seen <= middle;
  end

endmodule
