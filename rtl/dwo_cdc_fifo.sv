module dwo_cdc_fifo #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 8
) (
  input  logic             test_mode,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_partner_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_running,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_partner_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_running
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic          wr_partner_release_n;
  logic          wr_end_rst_n;
  logic [AW:0]   wr_binary;
  logic [AW:0]   wr_gray;
  logic [AW:0]   wr_binary_next;
  logic [AW:0]   rd_gray_at_wr;
  logic          wr_push;

  logic          rd_partner_release_n;
  logic          rd_end_rst_n;
  logic [AW:0]   rd_binary;
  logic [AW:0]   rd_gray;
  logic [AW:0]   rd_binary_next;
  logic [AW:0]   wr_gray_at_rd;
  logic          rd_pop;

  // write end reset
  dwo_reset_sync wr_partner_release (
    .clk        (wr_clk),
    .rst_n      (wr_partner_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (wr_partner_release_n)
  );

  assign wr_end_rst_n = wr_rst_n & wr_partner_release_n;

  always_ff @(posedge wr_clk or negedge wr_end_rst_n) begin
    if (!wr_end_rst_n)
      wr_running <= 1'b0;
    else
      wr_running <= 1'b1;
  end

  // write end
  dwo_sync #(
    .WIDTH (AW + 1)
  ) rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_end_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign wr_ready = wr_running && (wr_gray != {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]});
  assign wr_push = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_end_rst_n) begin
    if (!wr_end_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // storage has no reset, so a reset of either end never changes an entry
  // that the other end may take before its own reset arrives
  always_ff @(posedge wr_clk) begin
    if (wr_push)
      storage[wr_binary[AW-1:0]] <= wr_data;
  end

  // read end reset
  dwo_reset_sync rd_partner_release (
    .clk        (rd_clk),
    .rst_n      (rd_partner_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rd_partner_release_n)
  );

  assign rd_end_rst_n = rd_rst_n & rd_partner_release_n;

  always_ff @(posedge rd_clk or negedge rd_end_rst_n) begin
    if (!rd_end_rst_n)
      rd_running <= 1'b0;
    else
      rd_running <= 1'b1;
  end

  // read end
  dwo_sync #(
    .WIDTH (AW + 1)
  ) wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_end_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign rd_valid = rd_running && (rd_gray != wr_gray_at_rd);
  assign rd_pop = rd_valid && rd_ready;
  assign rd_binary_next = rd_binary + 1'b1;

  // an entry is read only after its write is seen through the pointer sync
  assign rd_data = storage[rd_binary[AW-1:0]];

  always_ff @(posedge rd_clk or negedge rd_end_rst_n) begin
    if (!rd_end_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
