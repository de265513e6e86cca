// one line an event of the traced lane, the replay engine and the span output, numbered with the
// testbench's count of clk_smp edges
module dwo_lane_trace #(
  parameter int CHANNEL = 0
) (
  input logic        take_head,
  input logic        advance,
  input logic        last_of_span,
  input logic [15:0] in_epoch,
  input logic        conf_take,
  input logic        conf2_bit,
  input logic        request_valid,
  input logic [15:0] request_epoch,
  input logic        release_now,
  input logic        all_resolved,
  input logic        drop,
  input logic        abandon,
  input logic        replay_done,
  input logic        span_offer
);
  int channel = 2;
  bit request_before;
  bit offer_before;

  initial
    void'($value$plusargs("trace_channel=%d", channel));

  always @(posedge dwo_tb.clk_smp) begin
    if (CHANNEL == channel && dwo_tb.u_span_trace.active) begin
      if (take_head)
        $display("trace %0d ch%0d lag 0 epoch %0d%s", dwo_tb.smp_edges, CHANNEL, in_epoch,
                 advance ? " next span" : "");
      if (last_of_span)
        $display("trace %0d ch%0d lag 15 epoch %0d last of span", dwo_tb.smp_edges, CHANNEL, in_epoch);
      if (conf_take)
        $display("trace %0d ch%0d confirmation %0d taken", dwo_tb.smp_edges, CHANNEL, conf2_bit);
      if (request_valid && !request_before)
        $display("trace %0d ch%0d replay request bit %0d", dwo_tb.smp_edges, CHANNEL, request_epoch);
      if (release_now)
        $display("trace %0d ch%0d release (resolved %0d)", dwo_tb.smp_edges, CHANNEL, all_resolved);
      if (drop)
        $display("trace %0d ch%0d drop", dwo_tb.smp_edges, CHANNEL);
      if (abandon)
        $display("trace %0d ch%0d replay abandoned", dwo_tb.smp_edges, CHANNEL);
      if (replay_done)
        $display("trace %0d ch%0d replay done", dwo_tb.smp_edges, CHANNEL);
      if (span_offer != offer_before)
        $display("trace %0d ch%0d span offer %0d", dwo_tb.smp_edges, CHANNEL, span_offer);
    end
    request_before = request_valid;
    offer_before = span_offer;
  end
endmodule

module dwo_span_trace;
  int channel = 2;
  int from_epoch = 0;
  int to_epoch = 59999;
  wire active = dwo_tb.dut.latest_epoch >= 16'(from_epoch) && dwo_tb.dut.latest_epoch <= 16'(to_epoch);
  logic [3:0] live_before;
  logic [2:0] state_before;
  bit sending_before;
  bit offered_before;

  initial begin
    void'($value$plusargs("trace_channel=%d", channel));
    void'($value$plusargs("trace_from=%d", from_epoch));
    void'($value$plusargs("trace_to=%d", to_epoch));
  end

  always @(posedge dwo_tb.clk_smp) begin
    if (active) begin
      if (dwo_tb.cor_valid && dwo_tb.cor_ready === 1'b1 && dwo_tb.cor_channel == 3'(channel) && dwo_tb.cor_lag == 0)
        $display("trace %0d ch%0d port lag 0 epoch %0d", dwo_tb.smp_edges, channel, dwo_tb.cor_epoch);
      for (int lane = 0; lane < 4; lane++)
        if (dwo_tb.dut.replay_live[lane] != live_before[lane])
          $display("trace %0d engine ch%0d replay live %0d", dwo_tb.smp_edges, lane, dwo_tb.dut.replay_live[lane]);
      if (dwo_tb.dut.u_replay.state != state_before)
        $display("trace %0d engine state %0d serving ch%0d", dwo_tb.smp_edges, dwo_tb.dut.u_replay.state,
                 dwo_tb.dut.u_replay.channel);
      if (dwo_tb.dut.u_span_out.sending && !sending_before)
        $display("trace %0d output starts ch%0d", dwo_tb.smp_edges, dwo_tb.dut.u_span_out.channel);
      if (dwo_tb.obuf_valid && dwo_tb.obuf_lag == 0 && !offered_before)
        $display("trace %0d obuf ch%0d lag 0 epoch %0d offered", dwo_tb.smp_edges, dwo_tb.obuf_channel,
                 dwo_tb.obuf_epoch);
      if (dwo_tb.obuf_valid && dwo_tb.obuf_ready && dwo_tb.obuf_last)
        $display("trace %0d obuf ch%0d lag 15 epoch %0d taken", dwo_tb.smp_edges, dwo_tb.obuf_channel,
                 dwo_tb.obuf_epoch);
    end
    live_before = dwo_tb.dut.replay_live;
    state_before = dwo_tb.dut.u_replay.state;
    sending_before = dwo_tb.dut.u_span_out.sending;
    offered_before = dwo_tb.obuf_valid && dwo_tb.obuf_lag == 0;
  end

  always @(posedge dwo_tb.clk_msg)
    if (active && dwo_tb.trk_valid && dwo_tb.trk_ready === 1'b1)
      $display("trace %0d tracking link ch%0d bit %0d value %0d handshake%s", dwo_tb.smp_edges, dwo_tb.trk_channel,
               dwo_tb.trk_epoch, dwo_tb.trk_bit, dwo_tb.trk_kind_bus == 2 ? " (open-span probe)" : "");
endmodule

bind dwo_tb dwo_span_trace u_span_trace();
bind dwo_lane dwo_lane_trace #(.CHANNEL(CHANNEL)) u_lane_trace (.*);
