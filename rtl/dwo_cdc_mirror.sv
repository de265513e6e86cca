module dwo_cdc_mirror #(
  parameter int WIDTH = 32
) (
  input  logic             test_mode,

  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_state_clear,
  input  logic             src_partner_rst_n,
  output logic             src_ready,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_flushed,
  output logic             src_running,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_state_clear,
  input  logic             dst_partner_rst_n,
  output logic             dst_valid,
  input  logic             dst_take,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_partner_reset_seen,
  output logic             dst_running
);

  logic             src_req;
  logic             src_echo;
  logic             src_hold;
  logic             src_was_running;
  logic             src_request;
  logic             src_acknowledge_sync;
  logic [WIDTH-1:0] src_held;

  logic             dst_req;
  logic             dst_echo;
  logic             dst_hold;
  logic             dst_acknowledge;
  logic             dst_request_sync;
  logic             dst_held;

  // source end control
  dwo_cdc_link src_link (
    .clk                (src_clk),
    .rst_n              (src_rst_n),
    .test_mode          (test_mode),
    .partner_rst_n      (src_partner_rst_n),
    .partner_req        (dst_req),
    .partner_echo       (dst_echo),
    .req                (src_req),
    .echo               (src_echo),
    .hold               (src_hold),
    .run                (src_running),
    .partner_reset_seen ()
  );

  // flushed marks the first running cycle, after which everything is sent again
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)
      src_was_running <= 1'b0;
    else
      src_was_running <= src_running;
  end

  assign src_flushed = src_running && !src_was_running;

  dwo_sync #(
    .STAGES (3)
  ) acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_acknowledge),
    .q     (src_acknowledge_sync)
  );

  assign src_ready = src_running && (src_acknowledge_sync == src_request);

  // The destination samples these, so they change only on this clock. The
  // held word is kept through a reset, because a destination whose clock was
  // stopped with a load's toggle in its synchronizer takes the word on its
  // first edge, before its monitor holds it.
  always_ff @(posedge src_clk) begin
    if (src_state_clear || src_hold)
      src_request <= 1'b0;
    else if (src_load && src_ready)
      src_request <= ~src_request;
  end

  always_ff @(posedge src_clk) begin
    if (src_load && src_ready)
      src_held <= src_data;
  end

  // destination end control
  dwo_cdc_link dst_link (
    .clk                (dst_clk),
    .rst_n              (dst_rst_n),
    .test_mode          (test_mode),
    .partner_rst_n      (dst_partner_rst_n),
    .partner_req        (src_req),
    .partner_echo       (src_echo),
    .req                (dst_req),
    .echo               (dst_echo),
    .hold               (dst_hold),
    .run                (dst_running),
    .partner_reset_seen (dst_partner_reset_seen)
  );

  dwo_sync #(
    .STAGES (3)
  ) request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_request),
    .q     (dst_request_sync)
  );

  // the held bus is copied three cycles after its toggle
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n)
      dst_held <= 1'b0;
    else if (!dst_running)
      dst_held <= 1'b0;
    else if (dst_held) begin
      if (dst_take)
        dst_held <= 1'b0;
    end else if (dst_request_sync != dst_acknowledge)
      dst_held <= 1'b1;
  end

  // The word has no reset, so it changes only on a load edge. The
  // configuration copies sample it on the take edge, which a reset of this
  // domain may hit, and must never find it moving.
  always_ff @(posedge dst_clk) begin
    if (dst_running && !dst_held && dst_request_sync != dst_acknowledge)
      dst_data <= src_held;
  end

  // the source samples the acknowledge, so it is cleared only on this clock
  always_ff @(posedge dst_clk) begin
    if (dst_state_clear || dst_hold)
      dst_acknowledge <= 1'b0;
    else if (dst_running && dst_held && dst_take)
      dst_acknowledge <= ~dst_acknowledge;
  end

  assign dst_valid = dst_held && dst_running;

endmodule
