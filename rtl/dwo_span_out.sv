module dwo_span_out #(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [CHANNELS-1:0]       span_offer,
  input  logic [CHANNELS-1:0][15:0] span_epoch,
  input  logic [CHANNELS-1:0][4:0]  span_status,
  input  logic [CHANNELS-1:0][17:0] span_i,
  input  logic [CHANNELS-1:0][17:0] span_q,
  output logic [CHANNELS-1:0]       out_read,
  output logic [3:0]                out_lag,
  output logic [CHANNELS-1:0]       out_done,

  output logic                      obuf_valid,
  input  logic                      obuf_ready,
  output logic [2:0]                obuf_channel,
  output logic [3:0]                obuf_lag,
  output logic [17:0]               obuf_i,
  output logic [17:0]               obuf_q,
  output logic [15:0]               obuf_epoch,
  output logic                      obuf_last,
  output logic [4:0]                obuf_status,

  output logic                      count_sent
);

  localparam int INDEX = CHANNELS > 4 ? 3 : 2;

  logic        sending;
  logic [2:0]  channel;
  logic [INDEX-1:0] lane_index;
  logic [2:0]  last_served;
  logic [4:0]  issued;
  logic        read_valid;
  logic [3:0]  read_lag;
  logic        data_valid;
  logic [3:0]  data_lag;
  logic        hold_valid;
  logic [2:0]  hold_channel;
  logic [3:0]  hold_lag;
  logic [17:0] hold_i;
  logic [17:0] hold_q;
  logic [15:0] hold_epoch;
  logic [4:0]  hold_status;

  // round robin from the channel after the last one served
  logic       found;
  logic [2:0] found_channel;

  always_comb begin
    found = 1'b0;
    found_channel = '0;
    for (int step = CHANNELS; step >= 1; step--) begin
      logic [3:0] candidate;
      candidate = 4'(last_served) + 4'(step);
      if (candidate >= 4'(CHANNELS))
        candidate = candidate - 4'(CHANNELS);
      if (span_offer[candidate[INDEX-1:0]]) begin
        found = 1'b1;
        found_channel = candidate[2:0];
      end
    end
  end

  logic offered;
  logic abort;
  logic capture;
  logic move;
  logic leave;
  logic issue;
  logic start;
  logic [2:0] tokens;
  logic [4:0] next_lag;

  assign lane_index = channel[INDEX-1:0];
  assign offered = span_offer[lane_index];
  assign abort = sending && !offered;
  assign capture = sending && offered && data_valid;
  assign leave = obuf_valid && obuf_ready;
  assign move = hold_valid && (!obuf_valid || obuf_ready);

  // Words are counted a cycle late, so that the late obuf_ready only enables
  // the issue and never runs through the count.
  assign next_lag = issued + 5'(read_valid);
  assign tokens = 3'(read_valid) + 3'(data_valid) + 3'(hold_valid) + 3'(obuf_valid) - 3'(leave);
  assign issue = sending && offered && next_lag != 5'd16 && tokens < 3'd2;
  assign start = !sending && found && out_done == '0;

  always_comb begin
    out_read = '0;
    out_read[lane_index] = read_valid;
    out_done = '0;
    out_done[lane_index] = capture && data_lag == 4'd15;
  end

  assign out_lag = read_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      channel <= '0;
      last_served <= 3'(CHANNELS - 1);
      issued <= '0;
      read_valid <= 1'b0;
      read_lag <= '0;
      data_valid <= 1'b0;
      data_lag <= '0;
    end else begin
      read_valid <= issue;
      issued <= next_lag;
      if (issue)
        read_lag <= next_lag[3:0];
      data_valid <= read_valid && !abort;
      data_lag <= read_lag;
      if (start) begin
        sending <= 1'b1;
        channel <= found_channel;
        last_served <= found_channel;
        issued <= '0;
      end
      if (abort || (capture && data_lag == 4'd15)) begin
        sending <= 1'b0;
        read_valid <= 1'b0;
        data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_channel <= '0;
      hold_lag <= '0;
      hold_i <= '0;
      hold_q <= '0;
      hold_epoch <= '0;
      hold_status <= '0;
    end else begin
      if (move)
        hold_valid <= 1'b0;
      if (capture) begin
        hold_valid <= 1'b1;
        hold_channel <= channel;
        hold_lag <= data_lag;
        hold_i <= span_i[lane_index];
        hold_q <= span_q[lane_index];
        hold_epoch <= span_epoch[lane_index];
        hold_status <= span_status[lane_index];
      end
      // A lag 15 in the hold register ends the span sent before, whose lane
      // is already free, so the abort of the span started after it keeps it.
      if (abort && hold_lag != 4'd15)
        hold_valid <= 1'b0;
    end
  end

  // east edge flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obuf_valid <= 1'b0;
      obuf_channel <= '0;
      obuf_lag <= '0;
      obuf_i <= '0;
      obuf_q <= '0;
      obuf_epoch <= '0;
      obuf_last <= 1'b0;
      obuf_status <= '0;
      count_sent <= 1'b0;
    end else begin
      count_sent <= leave && obuf_last;
      if (move) begin
        obuf_valid <= 1'b1;
        obuf_channel <= hold_channel;
        obuf_lag <= hold_lag;
        obuf_i <= hold_i;
        obuf_q <= hold_q;
        obuf_epoch <= hold_epoch;
        obuf_last <= hold_lag == 4'd15;
        obuf_status <= hold_status;
      end else if (leave) begin
        obuf_valid <= 1'b0;
      end
    end
  end

endmodule
