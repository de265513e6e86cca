`timescale 1ns/1ps

module dwo_prediction_tb;

  localparam int CHANNELS = 4;
  localparam int WINDOW = 150;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_PREDICTIONS = 12'h01c;

  logic clk_smp = 1'b0;
  logic clk_msg = 1'b0;
  logic pclk = 1'b0;
  logic smp_running = 1'b0;
  logic rst_smp_n;
  logic rst_msg_n;
  logic presetn;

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

  logic        cor_ready;
  logic        obuf_valid;
  logic [2:0]  obuf_channel;
  logic [3:0]  obuf_lag;
  logic [17:0] obuf_i;
  logic [17:0] obuf_q;
  logic [15:0] obuf_epoch;
  logic        obuf_last;
  logic [4:0]  obuf_status;
  logic [23:0] scan_out;

  always #4.8875 if (smp_running) clk_smp = ~clk_smp;
  always #12.2185 clk_msg = ~clk_msg;
  always #20.0 pclk = ~pclk;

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
    .cor_valid    (1'b0),
    .cor_ready    (cor_ready),
    .cor_channel  (3'd0),
    .cor_lag      (4'd0),
    .cor_i        (8'd0),
    .cor_q        (8'd0),
    .cor_epoch    (16'd0),
    .obuf_valid   (obuf_valid),
    .obuf_ready   (1'b1),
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

  int errors = 0;
  string test_name;

  // the first 20 errors are printed, and every one of the closing checks
  function automatic void error(string message, bit closing = 0);
    errors++;
    if (errors <= 20 || closing)
      $display("ERROR %s", message);
  endfunction

  longint msg_cycle = 0;
  always @(posedge clk_msg) msg_cycle <= msg_cycle + 1;

  // navigation message

  function automatic bit [5:0] parity(bit [23:0] data, bit d29_star, bit d30_star);
    parity[5] = d29_star ^ (^(data & 24'hec7cd2));
    parity[4] = d30_star ^ (^(data & 24'h763e69));
    parity[3] = d29_star ^ (^(data & 24'hbb1f34));
    parity[2] = d30_star ^ (^(data & 24'h5d8f9a));
    parity[1] = d30_star ^ (^(data & 24'haec7cd));
    parity[0] = d29_star ^ (^(data & 24'h2dea27));
  endfunction

  function automatic bit [29:0] encode(bit [23:0] data, bit d29_star, bit d30_star);
    return {data ^ {24{d30_star}}, parity(data, d29_star, d30_star)};
  endfunction

  // d23 and d24 chosen so that D29 and D30 are 0
  function automatic bit [23:0] zero_tail(bit [23:0] data, bit d29_star, bit d30_star);
    bit [23:0] trial;
    for (int t = 0; t < 4; t++) begin
      trial = {data[23:2], 2'(t)};
      if (encode(trial, d29_star, d30_star) [1:0] == 2'b00)
        return trial;
    end
    return data;
  endfunction

  function automatic bit [23:0] mix(int a, int b, int c, int d);
    bit [31:0] x;
    x = 32'(a) * 32'h9e3779b1 ^ 32'(b) * 32'h85ebca77 ^ 32'(c) * 32'hc2b2ae3d ^ 32'(d) * 32'h27d4eb2f;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 12);
    x = x * 32'h297a2d39;
    return 24'(x ^ (x >> 15));
  endfunction

  // subframe n is the one whose own TOW count is n, and it starts at epoch 6000 n + SF_PHASE
  int record_change = -1;
  int how_offset[CHANNELS] = '{default: 0};

  function automatic int subframe_id(int n);
    return n % 5 + 1;
  endfunction

  function automatic bit [23:0] word_data(int prn, int n, int word);
    int id;
    int version;
    id = subframe_id(n);
    version = (record_change >= 0 && n >= record_change) ? 1 : 0;
    if (word == 0)
      return {8'h8b, 14'(prn * 331 + 17), 2'b00};
    if (id >= 4)
      return mix(id, (n / 5) % 25, word, version);
    return mix(100 + prn, id, word, version);
  endfunction

  function automatic void subframe_words(int prn, int n, int channel, output bit [29:0] words[10]);
    bit [23:0] data;
    words[0] = encode(word_data(prn, n, 0), 1'b0, 1'b0);
    data = {17'((n + 1) % 100800 + how_offset[channel]), 2'b01, 3'(subframe_id(n)), 2'b00};
    words[1] = encode(zero_tail(data, words[0][1], words[0][0]), words[0][1], words[0][0]);
    for (int w = 2; w < 10; w++)
      words[w] = encode(word_data(prn, n, w), words[w - 1][1], words[w - 1][0]);
  endfunction

  function automatic int wrap(longint value);
    value = value % 60000;
    return int'(value < 0 ? value + 60000 : value);
  endfunction

  // channel settings
  int sf_phase[CHANNELS];
  int prn_of[CHANNELS];

  function automatic int bit_epoch(int channel, int n, int k);
    return wrap(longint'(n) * 6000 + sf_phase[channel] + k * 20);
  endfunction

  // store, anchors and predictions as the harness expects them, with a log of
  // changes so that a prediction can be judged against the state of a moment
  // shortly before it was sent
  bit [23:0] store[int];
  typedef struct {
    longint cycle;
    bit     is_anchor;
    int     key;
    bit     had;
    bit [23:0] data;
    bit     anchored;
    int     epoch;
    int     tow;
    int     id;
  } change_t;
  change_t changes[$];

  bit anchored[CHANNELS];
  int anchor_epoch[CHANNELS];
  int anchor_tow[CHANNELS];
  int anchor_id[CHANNELS];

  bit [23:0] expected_write[int];
  longint expected_since[int];

  function automatic bit store_at(int key, longint cycle, output bit [23:0] data);
    for (int e = 0; e < changes.size(); e++)
      if (!changes[e].is_anchor && changes[e].key == key && changes[e].cycle > cycle) begin
        data = changes[e].data;
        return changes[e].had;
      end
    data = store.exists(key) ? store[key] : 24'd0;
    return store.exists(key);
  endfunction

  function automatic bit anchor_at(int channel, longint cycle, output int epoch, output int tow, output int id);
    for (int e = 0; e < changes.size(); e++)
      if (changes[e].is_anchor && changes[e].key == channel && changes[e].cycle > cycle) begin
        epoch = changes[e].epoch;
        tow = changes[e].tow;
        id = changes[e].id;
        return changes[e].anchored;
      end
    epoch = anchor_epoch[channel];
    tow = anchor_tow[channel];
    id = anchor_id[channel];
    return anchored[channel];
  endfunction

  function automatic void set_anchor(int channel, bit valid, int epoch, int tow, int id);
    change_t change;
    change.cycle = msg_cycle;
    change.is_anchor = 1;
    change.key = channel;
    change.anchored = anchored[channel];
    change.epoch = anchor_epoch[channel];
    change.tow = anchor_tow[channel];
    change.id = anchor_id[channel];
    changes.push_back(change);
    anchored[channel] = valid;
    anchor_epoch[channel] = epoch;
    anchor_tow[channel] = tow;
    anchor_id[channel] = id;
  endfunction

  function automatic int store_key(int macro, int address);
    return macro * 512 + address;
  endfunction

  function automatic int record_key(int channel, int id, int page, int word);
    if (id >= 4)
      return store_key(2, (id - 4) * 250 + page * 10 + word);
    return store_key(prn_of[channel] / 16, (prn_of[channel] % 16) * 32 + (id - 1) * 10 + word);
  endfunction

  // -1 for no prediction
  function automatic int predict(int channel, int bit_first, longint cycle);
    int a_epoch, a_tow, a_id, d, n, tow, id, page, k, word, position;
    bit [23:0] data;
    bit [23:0] data0;
    bit [29:0] encoded;
    bit d29_star, d30_star;
    if (!anchor_at(channel, cycle, a_epoch, a_tow, a_id))
      return -1;
    d = wrap(bit_first - a_epoch);
    if (d >= 30000)
      return -1;
    n = d / 6000;
    tow = (a_tow + n) % 100800;
    id = (a_id - 1 + n) % 5 + 1;
    page = (tow / 5) % 25;
    k = (d % 6000) / 20;
    word = k / 30;
    position = k % 30;
    if (word == 0) begin
      if (!store_at(record_key(channel, id, page, 0), cycle, data))
        return -1;
      encoded = encode(data, 1'b0, 1'b0);
    end else if (word == 1) begin
      if (!store_at(record_key(channel, id, page, 0), cycle, data0) ||
          !store_at(record_key(channel, id, page, 1), cycle, data))
        return -1;
      encoded = encode(data0, 1'b0, 1'b0);
      data = zero_tail({17'((tow + 1) % 100800), data[6:5], 3'(id), 2'b00}, encoded[1], encoded[0]);
      encoded = encode(data, encoded[1], encoded[0]);
    end else begin
      d29_star = 1'b0;
      d30_star = 1'b0;
      for (int w = 2; w <= word; w++) begin
        if (!store_at(record_key(channel, id, page, w), cycle, data))
          return -1;
        encoded = encode(data, d29_star, d30_star);
        d29_star = encoded[1];
        d30_star = encoded[0];
      end
    end
    return int'(encoded[29 - position]);
  endfunction

  // decoder of each channel, as far as these runs need it: words always
  // carry good parity, so a word is taken when its bits come in order
  bit have_last[CHANNELS];
  int last_epoch[CHANNELS];
  bit collecting[CHANNELS];
  bit follows[CHANNELS];
  bit taken_last[CHANNELS];
  int taken_word[CHANNELS];
  bit [29:0] collected[CHANNELS];
  bit previous_d29[CHANNELS];
  bit previous_d30[CHANNELS];
  bit [23:0] word0[CHANNELS];
  bit subframe_ok[CHANNELS];
  int subframe_page[CHANNELS];
  int subframe_type[CHANNELS];

  function automatic void decoder_restart(int channel);
    have_last[channel] = 0;
    collecting[channel] = 0;
    taken_last[channel] = 0;
    subframe_ok[channel] = 0;
  endfunction

  function automatic void expect_write(int key, bit [23:0] data);
    expected_write[key] = data;
    expected_since[key] = msg_cycle;
  endfunction

  function automatic void decode(int channel, int epoch, bit value);
    int u, k, word, position, tow;
    bit contiguous, after_taken;
    bit d29_star, d30_star;
    bit [23:0] data;
    u = wrap(epoch - sf_phase[channel]);
    k = (u % 6000) / 20;
    word = k / 30;
    position = k % 30;
    contiguous = have_last[channel] && epoch == wrap(last_epoch[channel] + 20);
    after_taken = taken_last[channel] && contiguous && (taken_word[channel] + 1) % 16 == word;
    have_last[channel] = 1;
    last_epoch[channel] = epoch;
    taken_last[channel] = 0;
    if (position == 0) begin
      collecting[channel] = 1;
      collected[channel] = {29'd0, value};
      follows[channel] = after_taken;
      return;
    end
    if (!collecting[channel] || !contiguous) begin
      collecting[channel] = 0;
      return;
    end
    collected[channel] = {collected[channel][28:0], value};
    if (position != 29)
      return;
    collecting[channel] = 0;
    if (word <= 1)
      subframe_ok[channel] = 0;
    if (word != 0 && !follows[channel])
      return;
    d29_star = (word == 0) ? 1'b0 : previous_d29[channel];
    d30_star = (word == 0) ? 1'b0 : previous_d30[channel];
    data = collected[channel][29:6] ^ {24{d30_star}};
    if (encode(data, d29_star, d30_star) != collected[channel]) begin
      error($sformatf("ch%0d word %0d at epoch %0d was sent with bad parity", channel, word, epoch));
      return;
    end
    taken_last[channel] = 1;
    taken_word[channel] = word;
    previous_d29[channel] = collected[channel][1];
    previous_d30[channel] = collected[channel][0];
    if (word == 0) begin
      word0[channel] = data;
    end else if (word == 1) begin
      tow = (int'(data[23:7]) + 100800 - 1) % 100800;
      subframe_type[channel] = int'(data[4:2]);
      subframe_page[channel] = (tow / 5) % 25;
      subframe_ok[channel] = 1;
      expect_write(record_key(channel, subframe_type[channel], subframe_page[channel], 0), word0[channel]);
      expect_write(record_key(channel, subframe_type[channel], subframe_page[channel], 1), data);
      set_anchor(channel, 1, wrap(epoch - u % 6000), tow, subframe_type[channel]);
    end else if (subframe_ok[channel]) begin
      expect_write(record_key(channel, subframe_type[channel], subframe_page[channel], word), data);
    end
  endfunction

  // store writes of the block, each of which the decoder model must expect
  always @(negedge clk_msg) begin
    int key;
    change_t change;
    if (rst_msg_n && dut.u_msg_store.access_valid && dut.u_msg_store.access_write) begin
      key = store_key(int'(dut.u_msg_store.access_macro), int'(dut.u_msg_store.access_address));
      if (!expected_write.exists(key))
        error($sformatf("store write of %06h at macro %0d address %0d, which no taken word gives",
                        dut.u_msg_store.access_data, dut.u_msg_store.access_macro,
                        dut.u_msg_store.access_address));
      else if (expected_write[key] != dut.u_msg_store.access_data)
        error($sformatf("store write of %06h at macro %0d address %0d, where %06h was taken",
                        dut.u_msg_store.access_data, dut.u_msg_store.access_macro,
                        dut.u_msg_store.access_address, expected_write[key]));
      expected_write.delete(key);
      change.cycle = msg_cycle;
      change.is_anchor = 0;
      change.key = key;
      change.had = store.exists(key);
      change.data = change.had ? store[key] : 24'd0;
      changes.push_back(change);
      store[key] = dut.u_msg_store.access_data;
    end
  end

  // predictions into the crossing
  longint predicted[int];
  int predictions_sent = 0;
  int predictions_of[CHANNELS] = '{default: 0};

  always @(negedge clk_msg) begin
    int channel, epoch, want, u;
    bit value;
    if (rst_msg_n && dut.pred_valid && dut.pred_ready) begin
      channel = int'(dut.pred_data[19:17]);
      value = dut.pred_data[16];
      epoch = int'(dut.pred_data[15:0]);
      predictions_sent++;
      predictions_of[channel]++;
      predicted[channel * 65536 + epoch] = msg_cycle;
      u = wrap(epoch - sf_phase[channel]);
      if (u % 20 != 0) begin
        error($sformatf("ch%0d prediction for epoch %0d, which names no bit", channel, epoch));
      end else begin
        want = predict(channel, epoch, msg_cycle);
        for (int e = changes.size() - 1; e >= 0 && changes[e].cycle >= msg_cycle - WINDOW && want != int'(value);
             e--)
          if (predict(channel, epoch, changes[e].cycle - 1) == int'(value))
            want = int'(value);
        if (want < 0)
          error($sformatf("ch%0d bit %0d (word %0d bit %0d) predicted as %0d from no stored word", channel, epoch,
                          u % 6000 / 600, u % 600 / 20, value));
        else if (want != int'(value))
          error($sformatf("ch%0d bit %0d (word %0d bit %0d) predicted as %0d, the store gives %0d", channel, epoch,
                          u % 6000 / 600, u % 600 / 20, value, want));
      end
    end
  end

  // bus and link

  task automatic apb(input bit write, input bit [11:0] address, input bit [31:0] data, output bit [31:0] read);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(negedge pclk);
    read = apb_prdata;
    if (apb_pslverr)
      error($sformatf("APB access to %03h gave pslverr", address));
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    apb(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    apb(1'b0, address, 32'd0, data);
  endtask

  task automatic program_channel(int channel, int phase, int prn);
    sf_phase[channel] = phase;
    prn_of[channel] = prn;
    apb_write(12'h100 + 12'(channel * 32) + 12'h10, {1'b1, 2'b00, 5'(prn), 5'd0, 3'd1, 3'd0, 13'(phase)});
    apb_write(12'h100 + 12'(channel * 32) + 12'h14, 32'd1);
    repeat (300) @(posedge clk_msg);
  endtask

  task automatic wait_status(int index, bit level = 1);
    bit [31:0] status;
    longint started;
    started = msg_cycle;
    do begin
      apb_read(ADDR_STATUS, status);
      if (msg_cycle - started > 40000) begin
        error($sformatf("STATUS bit %0d never reads %0d", index, level));
        finish();
      end
    end while (status[index] != level);
  endtask

  task automatic confirm(int channel, int epoch, bit value, int pace);
    longint started;
    @(posedge clk_msg);
    #1;
    trk_valid = 1'b1;
    trk_channel = 3'(channel);
    trk_bit = value;
    trk_epoch = 16'(epoch);
    started = msg_cycle;
    do begin
      @(negedge clk_msg);
      if (msg_cycle - started > 2000) begin
        error("trk_ready stays low");
        finish();
      end
    end while (!trk_ready);
    @(posedge clk_msg);
    decode(channel, epoch, value);
    #1;
    trk_valid = 1'b0;
    repeat (pace) @(posedge clk_msg);
  endtask

  // After the confirmation of bit L every bit up to L + 60 that has a word
  // to predict from must have been sent. The state is taken from before the
  // confirmation ahead of L, because a bit passed over while the anchor was
  // still on its way is not sent again.
  task automatic confirm_checked(int channel, int epoch, bit value, int pace);
    longint settled;
    int ahead;
    settled = msg_cycle - 2 * pace - 50;
    confirm(channel, epoch, value, pace);
    for (int step = 1; step <= 3; step++) begin
      ahead = wrap(epoch + 20 * step);
      if (predict(channel, ahead, settled) >= 0 && !predicted.exists(channel * 65536 + ahead))
        error($sformatf("ch%0d bit %0d was not predicted after the confirmation of bit %0d", channel, ahead,
                        epoch));
    end
  endtask

  task automatic send_bits(int channel, int n, int first, int last, int pace, bit checked = 0);
    bit [29:0] words[10];
    subframe_words(prn_of[channel], n, channel, words);
    for (int k = first; k <= last; k++)
      if (checked)
        confirm_checked(channel, bit_epoch(channel, n, k), words[k / 30][29 - k % 30], pace);
      else
        confirm(channel, bit_epoch(channel, n, k), words[k / 30][29 - k % 30], pace);
  endtask

  function automatic bit transmitted(int channel, int n, int k);
    bit [29:0] words[10];
    subframe_words(prn_of[channel], n, channel, words);
    return words[k / 30][29 - k % 30];
  endfunction

  // resets and clocks

  task automatic power_up(bit smp_on);
    #1;
    rst_smp_n = 1'b0;
    rst_msg_n = 1'b0;
    presetn = 1'b0;
    smp_running = smp_on;
    #200;
    rst_msg_n = 1'b1;
    presetn = 1'b1;
    if (smp_on)
      rst_smp_n = 1'b1;
    repeat (20) @(posedge clk_msg);
  endtask

  task automatic start_smp();
    smp_running = 1'b1;
    #50;
    rst_smp_n = 1'b1;
    wait_status(2);
  endtask

  task automatic clear_predicted();
    predicted.delete();
  endtask

  task automatic pulse_smp_reset();
    @(posedge clk_smp);
    #1;
    rst_smp_n = 1'b0;
    #19.6;
    rst_smp_n = 1'b1;
    clear_predicted();
  endtask

  task automatic pulse_msg_reset();
    @(posedge clk_msg);
    #1;
    rst_msg_n = 1'b0;
    #48.9;
    rst_msg_n = 1'b1;
    store.delete();
    changes.delete();
    expected_write.delete();
    clear_predicted();
    for (int c = 0; c < CHANNELS; c++) begin
      decoder_restart(c);
      anchored[c] = 0;
    end
    predictions_sent = 0;
    repeat (20) @(posedge clk_msg);
  endtask

  // PREDICTIONS 15:0 against the predictions seen at the crossing
  task automatic read_predictions(string when, output int count);
    bit [31:0] value;
    repeat (200) @(posedge clk_msg);
    apb_read(ADDR_PREDICTIONS, value);
    count = int'(value[15:0]);
    $display("%s: PREDICTIONS 15:0 reads %0d, %0d predictions seen at the crossing", when, count,
             predictions_sent);
    if (count != predictions_sent % 65536)
      error($sformatf("%s: PREDICTIONS 15:0 reads %0d, not %0d", when, count, predictions_sent), 1);
  endtask

  task automatic finish();
    foreach (expected_write[key])
      if (msg_cycle - expected_since[key] > 200)
        error($sformatf("store write at macro %0d address %0d expected and never made", key / 512, key % 512), 1);
    if (errors == 0) begin
      $display("PREDICT PASS %s", test_name);
    end else begin
      $display("PREDICT FAIL %s: %0d errors", test_name, errors);
      $error("failed");
    end
    $finish;
  endtask

  // scenarios

  // anchors decoded while clk_smp is in reset, after power-up or after a
  // clk_msg reset in the idle period
  task automatic run_idle_anchor(bit msg_reset);
    int g, start_count, end_count;
    g = 1011;
    power_up(0);
    program_channel(0, 3000, 5);
    repeat (400) @(posedge clk_msg);
    if (dut.msg_enable[0] !== 1'b1)
      error("channel 0 is not enabled in clk_msg after its commit");
    if (msg_reset) begin
      send_bits(0, g - 10, 0, 299, 100);
      send_bits(0, g - 6, 0, 59, 100);
      pulse_msg_reset();
    end
    send_bits(0, g - 5, 0, 299, 100);
    send_bits(0, g - 1, 0, 59, 100);
    if (!anchored[0])
      error("no HOW was taken before clk_smp started");
    start_smp();
    read_predictions("after clk_smp started", start_count);
    send_bits(0, g, 0, 23, 260, 1);
    read_predictions("after 24 confirmations", end_count);
    if (end_count - start_count < 24)
      error($sformatf("PREDICTIONS 15:0 rose by %0d over 24 confirmations, not 24 or more", end_count - start_count),
            1);
  endtask

  // a confirmation that names no bit after a flush, or after three missing confirmations
  task automatic run_off_grid(bit flush);
    int g, last, offset;
    g = 1022;
    offset = 7;
    power_up(1);
    program_channel(0, 450, 7);
    wait_status(2);
    send_bits(0, g - 5, 0, 299, 100);
    last = flush ? 119 : 116;
    send_bits(0, g, 0, last, 260, 1);
    if (flush) begin
      pulse_smp_reset();
      wait_status(2, 0);
      wait_status(2);
    end
    confirm(0, bit_epoch(0, g, 121) + offset, 1'b0, 260);
    confirm_checked(0, bit_epoch(0, g, 120), transmitted(0, g, 120), 260);
    for (int k = 121; k <= 156; k++)
      if (!flush || (k - 121) % 3 != 2)
        confirm_checked(0, bit_epoch(0, g, k), transmitted(0, g, k), 260);
    $display("ch0 sent %0d predictions", predictions_of[0]);
  endtask

  // words of a new record stored while the predictor works through the old one
  task automatic run_store_rewrite();
    int g, count;
    g = 1035;
    record_change = g;
    power_up(1);
    program_channel(0, 5000, 12);
    wait_status(2);
    send_bits(0, g - 5, 0, 299, 100);
    send_bits(0, g, 0, 299, 260, 1);
    read_predictions("after the subframe", count);
  endtask

  // a HOW count 100,800 above channel 0's for the same page
  task automatic run_how_wrap();
    int n, count, first;
    n = 1028;
    how_offset[1] = 100800;
    power_up(1);
    program_channel(0, 1200, 3);
    program_channel(1, 2410, 9);
    wait_status(2);
    send_bits(0, n, 0, 299, 100);
    first = predictions_of[1];
    send_bits(1, n, 0, 299, 260, 1);
    $display("ch1 sent %0d predictions over its subframe", predictions_of[1] - first);
    if (predictions_of[1] - first < 232)
      error($sformatf("ch1 sent %0d predictions over its subframe, not 232 or more", predictions_of[1] - first), 1);
    read_predictions("after the subframe", count);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    case (test_name)
      "idle_anchor": run_idle_anchor(0);
      "idle_anchor_msg_reset": run_idle_anchor(1);
      "off_grid_flush": run_off_grid(1);
      "off_grid_missing": run_off_grid(0);
      "store_rewrite": run_store_rewrite();
      "how_wrap": run_how_wrap();
      default: error($sformatf("no test %s", test_name));
    endcase
    finish();
  end

endmodule
