module dwo_ingest #(
  parameter int DELAY = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cor_valid,
  output logic        cor_ready,
  input  logic [2:0]  cor_channel,
  input  logic [3:0]  cor_lag,
  input  logic [7:0]  cor_i,
  input  logic [7:0]  cor_q,
  input  logic [15:0] cor_epoch,

  output logic        take_valid,
  output logic [2:0]  take_channel,
  output logic [3:0]  take_lag,
  output logic [7:0]  take_i,
  output logic [7:0]  take_q,
  output logic [15:0] take_epoch,

  output logic        sum_valid,
  output logic [2:0]  sum_channel,
  output logic [3:0]  sum_lag,
  output logic [7:0]  sum_i,
  output logic [7:0]  sum_q,
  output logic [15:0] sum_epoch,

  output logic [15:0] latest_epoch,
  output logic        latest_valid
);

  localparam int WIDTH = 40;

  logic              in_valid;
  logic              in_ready;
  logic [2:0]        in_channel;
  logic [3:0]        in_lag;
  logic [7:0]        in_i;
  logic [7:0]        in_q;
  logic [15:0]       in_epoch;
  logic [WIDTH-1:0]  delay [DELAY];

  // west edge flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_ready <= 1'b0;
      in_valid <= 1'b0;
      in_ready <= 1'b0;
      in_channel <= '0;
      in_lag <= '0;
      in_i <= '0;
      in_q <= '0;
      in_epoch <= '0;
    end else begin
      cor_ready <= 1'b1;
      in_valid <= cor_valid;
      in_ready <= cor_ready;
      in_channel <= cor_channel;
      in_lag <= cor_lag;
      in_i <= cor_i;
      in_q <= cor_q;
      in_epoch <= cor_epoch;
    end
  end

  assign take_valid = in_valid & in_ready;
  assign take_channel = in_channel;
  assign take_lag = in_lag;
  assign take_i = in_i;
  assign take_q = in_q;
  assign take_epoch = in_epoch;

  // latest epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_epoch <= '0;
      latest_valid <= 1'b0;
    end else if (take_valid) begin
      latest_epoch <= in_epoch;
      latest_valid <= 1'b1;
    end
  end

  // wait for the phase evaluation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DELAY; stage++)
        delay[stage] <= '0;
    end else begin
      delay[0] <= {take_valid, in_channel, in_lag, in_i, in_q, in_epoch};
      for (int stage = 1; stage < DELAY; stage++)
        delay[stage] <= delay[stage-1];
    end
  end

  assign {sum_valid, sum_channel, sum_lag, sum_i, sum_q, sum_epoch} = delay[DELAY-1];

endmodule
