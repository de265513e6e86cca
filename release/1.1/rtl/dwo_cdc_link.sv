module dwo_cdc_link (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic partner_rst_n,
  input  logic partner_req,
  input  logic partner_echo,
  output logic req,
  output logic echo,
  output logic hold,
  output logic run,
  output logic partner_reset_seen
);

  logic echo_blocked;
  logic seen_late;
  logic pending;
  logic done;
  logic partner_req_sync;
  logic partner_echo_sync;

  // partner monitor
  dwo_reset_monitor monitor (
    .clk                (clk),
    .partner_rst_n      (partner_rst_n),
    .test_mode          (test_mode),
    .echo_blocked       (echo_blocked),
    .partner_reset_seen (partner_reset_seen)
  );

  // Pending holds the end after the partner's reset until the partner's
  // request is seen, sampled after the monitor has been low for two edges.
  always_ff @(posedge clk) begin
    seen_late <= partner_reset_seen;
    pending <= partner_reset_seen || (pending && !(partner_req_sync && !seen_late));
  end

  assign hold = partner_reset_seen || pending;
  assign run = done && !hold;

  // handshake synchronizers, never reset
  dwo_sync req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (partner_req),
    .q     (partner_req_sync)
  );

  dwo_sync echo_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (partner_echo),
    .q     (partner_echo_sync)
  );

  // restart handshake
  // The echo also looks at the monitor's echo block, so that after a clock
  // stop no request held in the synchronizer from before the partner's reset
  // is answered. Only the partner's synchronizer samples the echo.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      done <= 1'b0;
      echo <= 1'b0;
    end else begin
      req <= !done && !partner_echo_sync;
      done <= done || (req && partner_echo_sync);
      echo <= partner_req_sync && !echo_blocked && !partner_reset_seen && !seen_late && !pending;
    end
  end

endmodule
