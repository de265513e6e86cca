module dwo_cdc_mirror #(
  parameter int WIDTH = 32
) (
  input  logic             test_mode,

  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_partner_rst_n,
  output logic             src_ready,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_flushed,
  output logic             src_running,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_partner_rst_n,
  output logic             dst_valid,
  input  logic             dst_take,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_partner_reset_seen,
  output logic             dst_running
);

  logic             src_partner_release_n;
  logic             src_end_rst_n;
  logic             src_request;
  logic             src_acknowledge_sync;
  logic [WIDTH-1:0] src_held;

  logic             dst_partner_release_n;
  logic             dst_end_rst_n;
  logic             dst_acknowledge;
  logic             dst_request_sync;
  logic             dst_held;

  // source end reset
  dwo_reset_sync src_partner_release (
    .clk        (src_clk),
    .rst_n      (src_partner_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (src_partner_release_n)
  );

  assign src_end_rst_n = src_rst_n & src_partner_release_n;

  // flushed marks the first running cycle, after which everything is sent again
  always_ff @(posedge src_clk or negedge src_end_rst_n) begin
    if (!src_end_rst_n) begin
      src_running <= 1'b0;
      src_flushed <= 1'b0;
    end else begin
      src_running <= 1'b1;
      src_flushed <= !src_running;
    end
  end

  // source end
  dwo_sync acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_end_rst_n),
    .d     (dst_acknowledge),
    .q     (src_acknowledge_sync)
  );

  assign src_ready = src_running && (src_acknowledge_sync == src_request);

  always_ff @(posedge src_clk or negedge src_end_rst_n) begin
    if (!src_end_rst_n) begin
      src_request <= 1'b0;
      src_held <= '0;
    end else if (src_load && src_ready) begin
      src_request <= ~src_request;
      src_held <= src_data;
    end
  end

  // destination end reset
  dwo_reset_sync dst_partner_release (
    .clk        (dst_clk),
    .rst_n      (dst_partner_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (dst_partner_release_n)
  );

  assign dst_end_rst_n = dst_rst_n & dst_partner_release_n;

  always_ff @(posedge dst_clk or negedge dst_end_rst_n) begin
    if (!dst_end_rst_n)
      dst_running <= 1'b0;
    else
      dst_running <= 1'b1;
  end

  // partner reset level for the configuration copies, which outlive this end's reset
  dwo_reset_monitor partner_monitor (
    .clk                (dst_clk),
    .partner_rst_n      (dst_partner_rst_n),
    .partner_reset_seen (dst_partner_reset_seen)
  );

  // destination end
  dwo_sync request_sync (
    .clk   (dst_clk),
    .rst_n (dst_end_rst_n),
    .d     (src_request),
    .q     (dst_request_sync)
  );

  // the held bus is copied two cycles after its toggle
  always_ff @(posedge dst_clk or negedge dst_end_rst_n) begin
    if (!dst_end_rst_n) begin
      dst_acknowledge <= 1'b0;
      dst_held <= 1'b0;
      dst_data <= '0;
    end else if (dst_held) begin
      if (dst_take) begin
        dst_held <= 1'b0;
        dst_acknowledge <= ~dst_acknowledge;
      end
    end else if (dst_running && (dst_request_sync != dst_acknowledge)) begin
      dst_held <= 1'b1;
      dst_data <= src_held;
    end
  end

  assign dst_valid = dst_held && dst_running;

endmodule
