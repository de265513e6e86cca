module dwo_cdc_fifo #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 8
) (
  input  logic             test_mode,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_state_clear,
  input  logic             wr_partner_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_running,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_state_clear,
  input  logic             rd_partner_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_running
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic          wr_req;
  logic          wr_echo;
  logic          wr_hold;
  logic          wr_clear;
  logic [AW:0]   wr_binary;
  logic [AW:0]   wr_gray;
  logic [AW:0]   wr_binary_next;
  logic [AW:0]   rd_gray_at_wr;
  logic          wr_push;

  logic          rd_req;
  logic          rd_echo;
  logic          rd_hold;
  logic          rd_clear;
  logic [AW:0]   rd_binary;
  logic [AW:0]   rd_gray;
  logic [AW:0]   rd_binary_next;
  logic [AW:0]   wr_gray_at_rd;
  logic          rd_pop;

  // write end control
  dwo_cdc_link wr_link (
    .clk                (wr_clk),
    .rst_n              (wr_rst_n),
    .test_mode          (test_mode),
    .partner_rst_n      (wr_partner_rst_n),
    .partner_req        (rd_req),
    .partner_echo       (rd_echo),
    .req                (wr_req),
    .echo               (wr_echo),
    .hold               (wr_hold),
    .run                (wr_running),
    .partner_reset_seen ()
  );

  assign wr_clear = wr_state_clear || wr_hold;

  // read pointer synchronizer
  dwo_sync #(
    .WIDTH  (AW + 1),
    .STAGES (3)
  ) rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign wr_ready = wr_running && (wr_gray != {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]});
  assign wr_push = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  // the reader samples these, so they are cleared only on this clock
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push)
      storage[wr_binary[AW-1:0]] <= wr_data;
  end

  // read end control
  dwo_cdc_link rd_link (
    .clk                (rd_clk),
    .rst_n              (rd_rst_n),
    .test_mode          (test_mode),
    .partner_rst_n      (rd_partner_rst_n),
    .partner_req        (wr_req),
    .partner_echo       (wr_echo),
    .req                (rd_req),
    .echo               (rd_echo),
    .hold               (rd_hold),
    .run                (rd_running),
    .partner_reset_seen ()
  );

  assign rd_clear = rd_state_clear || rd_hold;

  // write pointer synchronizer
  dwo_sync #(
    .WIDTH  (AW + 1),
    .STAGES (3)
  ) wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign rd_valid = rd_running && (rd_gray != wr_gray_at_rd);
  assign rd_pop = rd_valid && rd_ready;
  assign rd_binary_next = rd_binary + 1'b1;

  // an entry is read only after its write is seen through the pointer sync
  assign rd_data = storage[rd_binary[AW-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
