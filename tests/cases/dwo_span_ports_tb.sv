`timescale 1ns/1ps

module dwo_span_ports_tb;

  localparam int CHANNELS = 4;
  localparam real DRIVE_NS = 1.0;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_REPLAYS = 12'h00c;
  localparam bit [11:0] ADDR_SPANS = 12'h010;

  logic clk_smp = 1'b0;
  logic clk_msg = 1'b0;
  logic pclk = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_msg_n = 1'b0;
  logic presetn = 1'b0;

  always #4.8875 clk_smp = ~clk_smp;
  always #12.2185 clk_msg = ~clk_msg;
  always #20.0 pclk = ~pclk;

  logic        cor_valid = 1'b0;
  logic        cor_ready;
  logic [2:0]  cor_channel = '0;
  logic [3:0]  cor_lag = '0;
  logic [7:0]  cor_i = '0;
  logic [7:0]  cor_q = '0;
  logic [15:0] cor_epoch = '0;

  logic        obuf_valid;
  logic        obuf_ready = 1'b1;
  logic [2:0]  obuf_channel;
  logic [3:0]  obuf_lag;
  logic [17:0] obuf_i;
  logic [17:0] obuf_q;
  logic [15:0] obuf_epoch;
  logic        obuf_last;
  logic [4:0]  obuf_status;

  logic        trk_valid = 1'b0;
  logic        trk_ready;
  logic [2:0]  trk_channel = '0;
  logic        trk_bit = 1'b0;
  logic [15:0] trk_epoch = '0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [23:0] scan_out;

  dwo dut (
    .clk_smp      (clk_smp),
    .clk_msg      (clk_msg),
    .pclk         (pclk),
    .rst_smp_n    (rst_smp_n),
    .rst_msg_n    (rst_msg_n),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (24'd0),
    .scan_out     (scan_out),
    .cor_valid    (cor_valid),
    .cor_ready    (cor_ready),
    .cor_channel  (cor_channel),
    .cor_lag      (cor_lag),
    .cor_i        (cor_i),
    .cor_q        (cor_q),
    .cor_epoch    (cor_epoch),
    .obuf_valid   (obuf_valid),
    .obuf_ready   (obuf_ready),
    .obuf_channel (obuf_channel),
    .obuf_lag     (obuf_lag),
    .obuf_i       (obuf_i),
    .obuf_q       (obuf_q),
    .obuf_epoch   (obuf_epoch),
    .obuf_last    (obuf_last),
    .obuf_status  (obuf_status),
    .trk_valid    (trk_valid),
    .trk_ready    (trk_ready),
    .trk_channel  (trk_channel),
    .trk_bit      (trk_bit),
    .trk_epoch    (trk_epoch),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  string case_name;
  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("ERROR %s", message);
  endfunction

  // channel settings of the case
  bit enabled[CHANNELS];
  int sf_phase[CHANNELS];
  int span_bits[CHANNELS];
  int epoch_cycles;

  // bits confirmed against the applied +1, by channel * 65536 + bit epoch
  bit flipped[int];

  // lag sums, also used for the expected span sums
  function automatic int lag_i(int channel, int lag, int epoch);
    return (channel * 37 + lag * 11 + epoch * 7) % 201 - 100;
  endfunction

  function automatic int lag_q(int channel, int lag, int epoch);
    return (channel * 53 + lag * 5 + epoch * 13) % 181 - 90;
  endfunction

  // rotation index 0: C = 127, S = 0
  function automatic int rotated(int value);
    return (value * 127) >>> 7;
  endfunction

  function automatic int bit_of(int channel, int epoch);
    return sf_phase[channel] + (epoch - sf_phase[channel]) / 20 * 20;
  endfunction

  function automatic int span_end(int channel, int epoch);
    int length;
    length = 20 * span_bits[channel];
    return sf_phase[channel] + (epoch - sf_phase[channel]) / length * length + length - 1;
  endfunction

  function automatic void expected_sums(int channel, int first, int lag, bit replayed, output int i, output int q);
    i = 0;
    q = 0;
    for (int epoch = first; epoch <= span_end(channel, first); epoch++) begin
      int sign;
      sign = replayed && flipped.exists(channel * 65536 + bit_of(channel, epoch)) ? -1 : 1;
      i += sign * rotated(lag_i(channel, lag, epoch));
      q += sign * rotated(lag_q(channel, lag, epoch));
    end
  endfunction

  // clk_smp edges and the correlator's progress
  longint smp_cycle = 0;
  int current_epoch = -1;
  longint epoch_started;
  int last_lag0[CHANNELS] = '{default: -1};

  always @(posedge clk_smp)
    smp_cycle++;

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_smp);
  endtask

  // APB
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    @(posedge pclk);
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0)
      error($sformatf("APB access to %03h gave pslverr %b", address, apb_pslverr));
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  // status mirrors deliver a few pclk edges late, so a counter is read until it holds
  task automatic read_settled(bit [11:0] address, output bit [31:0] data);
    bit [31:0] previous;
    apb_read(address, previous);
    repeat (50) begin
      #5000.0;
      apb_read(address, data);
      if (data == previous)
        return;
      previous = data;
    end
    error($sformatf("register %03h still changing at the end", address));
  endtask

  task automatic configure();
    bit [31:0] status;
    realtime started;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      bit [31:0] timing;
      timing = (32'(enabled[channel]) << 31) | (32'(span_bits[channel]) << 16) | 32'(sf_phase[channel]);
      apb_write(12'h110 + 12'(channel * 32), timing);
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      apb_write(12'h114 + 12'(channel * 32), 32'd1);
    started = $realtime;
    do begin
      apb_read(ADDR_STATUS, status);
      if ($realtime - started > 200000.0) begin
        error($sformatf("commit still pending (STATUS %08h)", status));
        return;
      end
    end while (status[15:8] != 8'd0);
  endtask

  // correlator bank: every enabled channel's 16 lags, then idle up to the epoch's length
  task automatic offer_epoch(int epoch);
    current_epoch = epoch;
    epoch_started = smp_cycle;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!enabled[channel])
        continue;
      for (int lag = 0; lag < 16; lag++) begin
        #(DRIVE_NS);
        cor_valid = 1'b1;
        cor_channel = 3'(channel);
        cor_lag = 4'(lag);
        cor_i = 8'(lag_i(channel, lag, epoch));
        cor_q = 8'(lag_q(channel, lag, epoch));
        cor_epoch = 16'(epoch);
        @(posedge clk_smp);
        while (cor_ready !== 1'b1)
          @(posedge clk_smp);
        if (lag == 0)
          last_lag0[channel] = epoch;
      end
    end
    #(DRIVE_NS);
    cor_valid = 1'b0;
    while (smp_cycle - epoch_started < epoch_cycles)
      @(posedge clk_smp);
  endtask

  task automatic wait_epoch(int epoch, int cycles);
    wait (current_epoch >= epoch);
    while (current_epoch == epoch && smp_cycle - epoch_started < cycles)
      @(posedge clk_smp);
  endtask

  // tracking link
  task automatic confirm(int channel, int bit_epoch, bit value);
    @(posedge clk_msg);
    #(DRIVE_NS);
    trk_valid = 1'b1;
    trk_channel = 3'(channel);
    trk_bit = value;
    trk_epoch = 16'(bit_epoch);
    @(posedge clk_msg);
    while (trk_ready !== 1'b1)
      @(posedge clk_msg);
    #(DRIVE_NS);
    trk_valid = 1'b0;
    if (value)
      flipped[channel * 65536 + bit_epoch] = 1'b1;
    $display("%0t confirmed ch%0d bit %0d value %0d during epoch %0d", $realtime, channel, bit_epoch, value,
             current_epoch);
  endtask

  // span words taken on obuf
  typedef struct {
    int channel;
    int epoch;
    bit [4:0] status;
  } span_t;

  span_t spans[$];
  bit in_span = 1'b0;
  int span_channel;
  int span_epoch;
  int span_lag;
  bit [4:0] span_status;
  bit offer_held = 1'b0;
  logic [64:0] offer_word;
  int stall_lag = -1;
  event word_taken;

  always @(posedge clk_smp) begin
    logic [64:0] word;
    word = {obuf_channel, obuf_lag, obuf_i, obuf_q, obuf_epoch, obuf_last, obuf_status};
    if (offer_held && obuf_valid !== 1'b1)
      error($sformatf("obuf_valid fell before ch%0d lag %0d was taken", offer_word[64:62], offer_word[61:58]));
    else if (offer_held && word !== offer_word)
      error($sformatf("the word of ch%0d lag %0d changed before it was taken", offer_word[64:62], offer_word[61:58]));
    offer_held = obuf_valid === 1'b1 && obuf_ready !== 1'b1;
    offer_word = word;
    if (obuf_valid === 1'b1 && obuf_ready === 1'b1)
      take_word(int'(obuf_channel), int'(obuf_lag), $signed(obuf_i), $signed(obuf_q), int'(obuf_epoch), obuf_last,
                obuf_status);
  end

  function automatic void take_word(int channel, int lag, int i, int q, int epoch, bit last, bit [4:0] status);
    int want_i;
    int want_q;
    if (lag == 0) begin
      if (in_span)
        error($sformatf("span ch%0d epoch %0d cut after lag %0d", span_channel, span_epoch, span_lag));
      in_span = 1'b1;
      span_channel = channel;
      span_epoch = epoch;
      span_status = status;
    end else if (!in_span || channel != span_channel || epoch != span_epoch || lag != span_lag + 1) begin
      error($sformatf("word ch%0d epoch %0d lag %0d out of order", channel, epoch, lag));
      in_span = 1'b0;
      return;
    end
    span_lag = lag;
    if (status != span_status)
      error($sformatf("span ch%0d epoch %0d: status %02h at lag %0d, %02h at lag 0", channel, epoch, status, lag,
                      span_status));
    if (last != (lag == 15))
      error($sformatf("span ch%0d epoch %0d: obuf_last %b on lag %0d", channel, epoch, last, lag));
    if (channel >= CHANNELS || !enabled[channel]) begin
      error($sformatf("span of channel %0d, which is not enabled", channel));
      return;
    end
    expected_sums(channel, epoch, lag, status[3], want_i, want_q);
    if (i != want_i || q != want_q)
      error($sformatf("span ch%0d epoch %0d lag %0d: sums %0d %0d, expected %0d %0d", channel, epoch, lag, i, q,
                      want_i, want_q));
    if (lag == 15) begin
      spans.push_back('{channel, epoch, status});
      $display("%0t span ch%0d epoch %0d status %02h", $realtime, channel, epoch, status);
      in_span = 1'b0;
    end
    -> word_taken;
  endfunction

  function automatic int find_span(int channel, int epoch);
    foreach (spans[n])
      if (spans[n].channel == channel && spans[n].epoch == epoch)
        return n;
    return -1;
  endfunction

  task automatic reset_and_start();
    #1.0;
    rst_smp_n = 1'b0;
    rst_msg_n = 1'b0;
    presetn = 1'b0;
    #200.0;
    presetn = 1'b1;
    rst_msg_n = 1'b1;
    rst_smp_n = 1'b1;
    begin
      bit [31:0] status;
      realtime started;
      started = $realtime;
      do begin
        apb_read(ADDR_STATUS, status);
        if ($realtime - started > 200000.0) begin
          error($sformatf("crossings not running (STATUS %08h)", status));
          break;
        end
      end while (status[2:0] != 3'b111);
    end
    configure();
    @(posedge clk_smp);
  endtask

  // the closing spans of bit 1040 are released while replays into them wait in the engine
  task automatic refused_at_release(bit by_age);
    int target;
    int refused;
    int replayed;
    bit [31:0] replays;
    bit [31:0] span_count;
    target = 1040;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      enabled[channel] = 1'b1;
      sf_phase[channel] = 0;
      span_bits[channel] = by_age ? 2 : 1;
    end
    epoch_cycles = 500;
    reset_and_start();

    // With one bit a span, bit 1040 is confirmed late in epoch 1078, and the
    // spans are released at lag 15 of 1079. With two, bit 1060 is confirmed
    // late in epoch 1105 (45 after it) and the spans are released by age at 1106.
    fork
      begin
        if (by_age) begin
          wait_epoch(target + 22, 100);
          for (int channel = 0; channel < CHANNELS; channel++)
            confirm(channel, target, 1'b0);
          wait_epoch(target + 65, 300);
          for (int channel = 0; channel < CHANNELS; channel++)
            confirm(channel, target + 20, 1'b1);
        end else begin
          wait_epoch(target + 38, 300);
          for (int channel = 0; channel < CHANNELS; channel++)
            confirm(channel, target, 1'b1);
        end
      end
    join_none
    for (int epoch = 1000; epoch <= (by_age ? 1130 : 1090); epoch++)
      offer_epoch(epoch);
    wait_cycles(2000);

    refused = 0;
    replayed = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int index;
      bit [4:0] status;
      index = find_span(channel, target);
      if (index < 0) begin
        error($sformatf("span ch%0d epoch %0d never sent whole", channel, target));
        continue;
      end
      status = spans[index].status;
      if (status[1])
        error($sformatf("span ch%0d epoch %0d status %02h: unresolved (bit 1) although every bit was confirmed",
                        channel, target, status));
      if (status[2] == status[3])
        error($sformatf("span ch%0d epoch %0d status %02h: not exactly one of refused and replayed", channel,
                        target, status));
      refused += status[2];
      replayed += status[3];
    end
    foreach (spans[n])
      if (spans[n].epoch != target && (!spans[n].status[1] || spans[n].status[3:2] != 2'b00))
        error($sformatf("span ch%0d epoch %0d status %02h: an unconfirmed span must be unresolved only",
                        spans[n].channel, spans[n].epoch, spans[n].status));
    if (refused == 0)
      error("no replay was refused at the release, so the case was not reached");

    read_settled(ADDR_REPLAYS, replays);
    read_settled(ADDR_SPANS, span_count);
    if (replays[31:16] != 16'(refused) || replays[15:0] != 16'(replayed))
      error($sformatf("REPLAYS reads %0d refused and %0d applied, the spans show %0d and %0d", replays[31:16],
                      replays[15:0], refused, replayed));
    if (span_count[15:0] != 16'(spans.size()) || span_count[31:16] != 16'd0)
      error($sformatf("SPANS reads %0d sent and %0d dropped, %0d spans were taken whole and none dropped",
                      span_count[15:0], span_count[31:16], spans.size()));
    $display("%s: %0d spans of bit %0d refused and %0d replayed, REPLAYS %08h, SPANS %08h", case_name, refused,
             target, replayed, replays, span_count);
  endtask

  // obuf stalls with lag 14 of channel 0 on obuf and lag 15 held behind it,
  // while the victim channel's next span is released, started and dropped
  task automatic end_after_drop(bit own);
    int victim;
    int release_epoch;
    int stalled_epoch;
    bit [31:0] span_count;
    victim = own ? 0 : 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      enabled[channel] = 1'b0;
      sf_phase[channel] = 0;
      span_bits[channel] = 1;
    end
    enabled[0] = 1'b1;
    sf_phase[0] = 0;
    span_bits[0] = own ? 1 : 2;
    if (!own) begin
      enabled[1] = 1'b1;
      sf_phase[1] = 10;
      span_bits[1] = 1;
    end
    epoch_cycles = 600;
    reset_and_start();

    release_epoch = -1;
    stalled_epoch = -1;
    fork
      begin
        do
          @(word_taken);
        while (span_channel != 0 || span_lag != 13);
        #(DRIVE_NS);
        obuf_ready = 1'b0;
        stalled_epoch = span_epoch;
        release_epoch = current_epoch + 1;
        while ((release_epoch - sf_phase[victim]) % 20 != 19)
          release_epoch++;
        wait (last_lag0[victim] == release_epoch + 1);
        wait_cycles(40);
        #(DRIVE_NS);
        obuf_ready = 1'b1;
        $display("%0t obuf_ready low from lag 13 of span ch0 epoch %0d until after lag 0 of ch%0d epoch %0d",
                 $realtime, stalled_epoch, victim, release_epoch + 1);
      end
    join_none
    for (int epoch = 1000; epoch <= 1100; epoch++)
      offer_epoch(epoch);
    wait_cycles(2000);

    if (stalled_epoch < 0) begin
      error("no span of channel 0 reached lag 13, so the case was not reached");
    end else begin
      if (find_span(0, stalled_epoch) < 0)
        error($sformatf("span ch0 epoch %0d, stalled at lag 14, never ended with obuf_last", stalled_epoch));
      // the span after the dropped one carries bit 4, and no other
      foreach (spans[n]) begin
        bit want;
        want = spans[n].channel == victim && spans[n].epoch == release_epoch - 19;
        if (spans[n].status[4] != want)
          error($sformatf("span ch%0d epoch %0d status %02h: bit 4 should be %0d", spans[n].channel,
                          spans[n].epoch, spans[n].status, want));
      end
      if (find_span(victim, release_epoch - 19) < 0)
        error($sformatf("span ch%0d epoch %0d, after the dropped one, never sent whole", victim,
                        release_epoch - 19));
      if (find_span(victim, release_epoch - 39) >= 0)
        error($sformatf("span ch%0d epoch %0d was sent, not dropped", victim, release_epoch - 39));
    end
    read_settled(ADDR_SPANS, span_count);
    if (span_count[15:0] != 16'(spans.size()) || span_count[31:16] != 16'd1)
      error($sformatf("SPANS reads %0d sent and %0d dropped, %0d spans were taken whole and one dropped",
                      span_count[15:0], span_count[31:16], spans.size()));
    $display("%s: span ch0 epoch %0d stalled, ch%0d epoch %0d dropped, %0d spans whole, SPANS %08h", case_name,
             stalled_epoch, victim, release_epoch - 39, spans.size(), span_count);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "none";
    case (case_name)
      "refused_at_last_epoch": refused_at_release(1'b0);
      "refused_by_age": refused_at_release(1'b1);
      "end_after_other_drop": end_after_drop(1'b0);
      "end_after_own_drop": end_after_drop(1'b1);
      default: error($sformatf("unknown case %s", case_name));
    endcase
    if (in_span)
      error($sformatf("span ch%0d epoch %0d cut after lag %0d", span_channel, span_epoch, span_lag));
    if (errors == 0) begin
      $display("SPAN PORTS PASS %s", case_name);
    end else begin
      $display("SPAN PORTS FAIL %s: %0d errors", case_name, errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    error("watchdog: the case did not end");
    $display("SPAN PORTS FAIL %s: %0d errors", case_name, errors);
    $error("%0d errors", errors);
    $finish;
  end

endmodule
