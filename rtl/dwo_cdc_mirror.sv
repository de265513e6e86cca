module dwo_cdc_mirror #(
  parameter int WIDTH = 32
) (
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

  logic             src_alive;
  logic             src_request;
  logic             src_acknowledge_sync;
  logic [WIDTH-1:0] src_held;

  logic             dst_alive;
  logic             dst_acknowledge;
  logic             dst_request_sync;
  logic             dst_held;

  // source end
  dwo_cdc_alive src_sequence (
    .clk                (src_clk),
    .rst_n              (src_rst_n),
    .partner_rst_n      (src_partner_rst_n),
    .partner_alive      (dst_alive),
    .alive              (src_alive),
    .running            (src_running),
    .started            (src_flushed),
    .partner_reset_seen ()
  );

  dwo_sync acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_acknowledge),
    .q     (src_acknowledge_sync)
  );

  assign src_ready = src_running && (src_acknowledge_sync == src_request);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_request <= 1'b0;
      src_held <= '0;
    end else if (!src_running) begin
      src_request <= 1'b0;
      src_held <= '0;
    end else if (src_load && src_ready) begin
      src_request <= ~src_request;
      src_held <= src_data;
    end
  end

  // destination end
  dwo_cdc_alive dst_sequence (
    .clk                (dst_clk),
    .rst_n              (dst_rst_n),
    .partner_rst_n      (dst_partner_rst_n),
    .partner_alive      (src_alive),
    .alive              (dst_alive),
    .running            (dst_running),
    .started            (),
    .partner_reset_seen (dst_partner_reset_seen)
  );

  dwo_sync request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_request),
    .q     (dst_request_sync)
  );

  // the held bus is copied two cycles after its toggle, and a copy made as the
  // source resets is withheld by the running flag until the flush clears it
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_acknowledge <= 1'b0;
      dst_held <= 1'b0;
      dst_data <= '0;
    end else if (!dst_running) begin
      dst_acknowledge <= 1'b0;
      dst_held <= 1'b0;
      dst_data <= '0;
    end else if (dst_held) begin
      if (dst_take) begin
        dst_held <= 1'b0;
        dst_acknowledge <= ~dst_acknowledge;
      end
    end else if (dst_request_sync != dst_acknowledge) begin
      dst_held <= 1'b1;
      dst_data <= src_held;
    end
  end

  assign dst_valid = dst_held && dst_running;

endmodule
