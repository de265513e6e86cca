module dwo_reset_monitor (
  input  logic clk,
  input  logic partner_rst_n,
  output logic partner_reset_seen
);

  logic first;

  // the first stage is set by the partner's raw reset and so remembers a
  // partner reset while this clock is stopped; the output moves only on clk
  always_ff @(posedge clk or negedge partner_rst_n) begin
    if (!partner_rst_n)
      first <= 1'b1;
    else
      first <= 1'b0;
  end

  // no reset of this domain, so a local reset alone never shows as a partner reset
  always_ff @(posedge clk)
    partner_reset_seen <= first;

endmodule
