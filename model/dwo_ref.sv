package dwo_ref;

  localparam int CHANNELS = 4;
  localparam int CHANNEL_FIELD = 8;
  localparam int LAGS = 16;
  localparam int EPOCHS = 60000;
  localparam int BIT_EPOCHS = 20;
  localparam int SUBFRAME_EPOCHS = 6000;
  localparam int TOW_WRAP = 100800;
  localparam int PREDICT_WINDOW = 400;

  // outcome of a prediction: not sent, sent as 0, sent as 1
  localparam bit [2:0] PRED_NONE = 3'b001;
  localparam bit [2:0] PRED_ZERO = 3'b010;
  localparam bit [2:0] PRED_ONE = 3'b100;
  localparam bit [2:0] PRED_ANY = 3'b111;

  typedef struct {
    realtime t;
    longint epoch;
    longint smp_edges;
    longint msg_edges;
  } stamp_t;

  // random numbers

  longint unsigned random_state = 64'h2545f4914f6cdd1d;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) << 17) ^ longint'(seed);
    if (random_state == 0)
      random_state = 1;
    repeat (4) void'(random32());
  endfunction

  function automatic int unsigned random32();
    longint unsigned x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state = x;
    return x[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned draw;
    if (high <= low)
      return low;
    draw = random32();
    draw = draw % (high - low + 1);
    return low + int'(draw);
  endfunction

  function automatic bit random_chance(int percent);
    int unsigned draw;
    draw = random32();
    return int'(draw % 100) < percent;
  endfunction

  function automatic bit [31:0] mix32(bit [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // rotation table

  int cos_table[64];
  int sin_table[64];

  function automatic int round_half_away(real x);
    real magnitude;
    magnitude = (x < 0.0) ? -x : x;
    magnitude = $floor(magnitude + 0.5);
    return (x < 0.0) ? -int'(magnitude) : int'(magnitude);
  endfunction

  function automatic void build_tables();
    real angle;
    for (int k = 0; k < 64; k++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(k) / 64.0;
      cos_table[k] = round_half_away(127.0 * $cos(angle));
      sin_table[k] = round_half_away(127.0 * $sin(angle));
    end
  endfunction

  function automatic void rotate(input int i, input int q, input int k, output int ri, output int rq);
    int yi;
    int yq;
    yi = i * cos_table[k] + q * sin_table[k];
    yq = q * cos_table[k] - i * sin_table[k];
    ri = yi >>> 7;
    rq = yq >>> 7;
  endfunction

  // phase polynomial

  function automatic int unsigned phase_at(int unsigned p0, int unsigned p1, int unsigned p2,
                                           int unsigned t0, longint epoch);
    longint difference;
    int unsigned t;
    difference = (epoch % EPOCHS) - longint'(t0 & 32'hffff);
    difference = difference % EPOCHS;
    if (difference < 0)
      difference += EPOCHS;
    t = 32'(difference);
    return p0 + p1 * t + p2 * t * t;
  endfunction

  function automatic int rotation_index(int unsigned p0, int unsigned p1, int unsigned p2,
                                        int unsigned t0, longint epoch);
    int unsigned phase;
    phase = phase_at(p0, p1, p2, t0, epoch);
    return int'(phase >> 26);
  endfunction

  // epoch timing, on absolute epochs that never wrap (epoch number = absolute mod 60000)

  function automatic longint bit_first(longint absolute, int sf_phase);
    return absolute - ((absolute - sf_phase) % BIT_EPOCHS);
  endfunction

  function automatic bit starts_bit(longint absolute, int sf_phase);
    return ((absolute - sf_phase) % BIT_EPOCHS) == 0;
  endfunction

  function automatic int span_position(longint absolute, int sf_phase, int span_bits);
    return int'(((absolute - sf_phase) / BIT_EPOCHS) % span_bits);
  endfunction

  function automatic longint span_first(longint absolute, int sf_phase, int span_bits);
    return bit_first(absolute, sf_phase) - BIT_EPOCHS * span_position(absolute, sf_phase, span_bits);
  endfunction

  function automatic longint span_last(longint absolute, int sf_phase, int span_bits);
    return span_first(absolute, sf_phase, span_bits) + BIT_EPOCHS * span_bits - 1;
  endfunction

  function automatic longint subframe_index(longint absolute, int sf_phase);
    return (absolute - sf_phase) / SUBFRAME_EPOCHS;
  endfunction

  function automatic longint modulo_difference(longint a, longint b);
    longint difference;
    difference = (a - b) % EPOCHS;
    if (difference < 0)
      difference += EPOCHS;
    return difference;
  endfunction

  // navigation words, d1 in bit 23 and D1 in bit 29

  localparam bit [23:0] PARITY_MASK [6] = '{24'hec7cd2, 24'h763e69, 24'hbb1f34,
                                            24'h5d8f9a, 24'haec7cd, 24'h2dea27};
  localparam bit PARITY_FROM_D30 [6] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};

  function automatic bit [5:0] gps_parity(bit [23:0] data, bit d29_star, bit d30_star);
    bit [5:0] parity;
    for (int n = 0; n < 6; n++)
      parity[5 - n] = (^(data & PARITY_MASK[n])) ^ (PARITY_FROM_D30[n] ? d30_star : d29_star);
    return parity;
  endfunction

  function automatic bit [29:0] gps_encode(bit [23:0] data, bit d29_star, bit d30_star);
    return {data ^ {24{d30_star}}, gps_parity(data, d29_star, d30_star)};
  endfunction

  function automatic bit gps_decode(bit [29:0] word, bit d29_star, bit d30_star, output bit [23:0] data);
    data = word[29:6] ^ {24{d30_star}};
    return gps_parity(data, d29_star, d30_star) == word[5:0];
  endfunction

  // choose d23 and d24 so that D29 and D30 are 0
  function automatic bit [23:0] zero_tail(bit [23:0] data, bit d29_star, bit d30_star);
    bit [29:0] word;
    for (int t = 0; t < 4; t++) begin
      data[1:0] = t[1:0];
      word = gps_encode(data, d29_star, d30_star);
      if (word[1:0] == 2'b00)
        return data;
    end
    return data;
  endfunction

  function automatic int store_key(int prn, int id, int page, int word);
    if (id <= 3)
      return prn * 32 + (id - 1) * 10 + word;
    return 1024 + (id - 4) * 250 + page * 10 + word;
  endfunction

  // transmitted navigation message of every channel

  class nav_truth;
    int sf_phase[CHANNELS];
    int prn[CHANNELS];
    int tow_shift[CHANNELS];
    int tow_base;
    bit [31:0] seed;
    bit [15:0] telemetry;
    bit [1:0] how_flags;
    bit [23:0] word_flip[longint];
    bit bit_flip[longint];
    bit [29:0] cache_words[longint];

    function new(bit [31:0] seed_value);
      seed = seed_value;
      telemetry = mix32(seed ^ 32'h51) & 16'hfffc;
      how_flags = mix32(seed ^ 32'h77) & 2'b11;
      tow_base = int'(mix32(seed ^ 32'h99) % 90000);
      foreach (tow_shift[c])
        tow_shift[c] = 0;
    endfunction

    function automatic longint flip_key(int channel, longint subframe, int word);
      return (subframe << 8) | longint'(word << 3) | longint'(channel);
    endfunction

    function automatic int tow_of(int channel, longint subframe);
      return int'((subframe + tow_base + tow_shift[channel]) % TOW_WRAP);
    endfunction

    function automatic bit [23:0] data_word(int channel, longint subframe, int word, bit d29_star, bit d30_star);
      int tow;
      int id;
      int page;
      bit [23:0] data;
      tow = tow_of(channel, subframe);
      id = tow % 5 + 1;
      page = (tow / 5) % 25;
      if (word == 0)
        data = {8'h8b, telemetry};
      else if (word == 1) begin
        data = {17'((tow + 1) % TOW_WRAP), how_flags, 3'(id), 2'b00};
        data = zero_tail(data, d29_star, d30_star);
      end else begin
        if (id <= 3)
          data = mix32(seed ^ mix32(32'(prn[channel] * 64 + id * 16 + word)));
        else
          data = mix32(seed ^ 32'h5a5a0000 ^ mix32(32'(id * 4096 + page * 16 + word)));
        if (word_flip.exists(flip_key(channel, subframe, word)))
          data ^= word_flip[flip_key(channel, subframe, word)];
        if (word == 9)
          data = zero_tail(data, d29_star, d30_star);
      end
      return data;
    endfunction

    function automatic bit [29:0] tx_word(int channel, longint subframe, int word);
      longint key;
      bit d29_star;
      bit d30_star;
      bit [29:0] encoded;
      key = flip_key(channel, subframe, word);
      if (cache_words.exists(key))
        return cache_words[key];
      d29_star = 0;
      d30_star = 0;
      for (int w = 0; w <= word; w++) begin
        encoded = gps_encode(data_word(channel, subframe, w, d29_star, d30_star), d29_star, d30_star);
        cache_words[flip_key(channel, subframe, w)] = encoded;
        d29_star = encoded[1];
        d30_star = encoded[0];
      end
      return encoded;
    endfunction

    function automatic void flip_data(int channel, longint subframe, int word, bit [23:0] mask);
      word_flip[flip_key(channel, subframe, word)] = mask;
      cache_words.delete();
    endfunction

    // a bit error on the link, seen as a parity failure by the decoder
    function automatic void flip_bit(int channel, longint absolute);
      bit_flip[(absolute << 3) | longint'(channel)] = 1;
    endfunction

    function automatic bit tx_bit(int channel, longint absolute);
      longint u;
      int k;
      bit [29:0] word;
      bit value;
      u = absolute - sf_phase[channel];
      k = int'((u % SUBFRAME_EPOCHS) / BIT_EPOCHS);
      word = tx_word(channel, u / SUBFRAME_EPOCHS, k / 30);
      value = word[29 - k % 30];
      if (bit_flip.exists((absolute << 3) | longint'(channel)))
        value = !value;
      return value;
    endfunction
  endclass

  // subframe decoders, message store and predictors

  class nav_model;
    int sf_phase[CHANNELS];
    int prn[CHANNELS];
    bit enable[CHANNELS];

    bit assembling[CHANNELS];
    longint assembly_subframe[CHANNELS];
    int assembly_word[CHANNELS];
    int assembly_next[CHANNELS];
    bit [29:0] assembly_bits[CHANNELS];

    bit taken_valid[CHANNELS];
    longint taken_subframe[CHANNELS];
    int taken_word[CHANNELS];
    bit taken_d29[CHANNELS];
    bit taken_d30[CHANNELS];
    bit [23:0] held_word0[CHANNELS];
    int subframe_id[CHANNELS];
    int subframe_page[CHANNELS];

    bit anchor_valid[CHANNELS];
    longint anchor_epoch[CHANNELS];
    int anchor_tow[CHANNELS];
    int anchor_id[CHANNELS];

    bit [23:0] store[int];
    bit uncertain;
    bit channel_uncertain[CHANNELS];

    bit predictor_started[CHANNELS];
    bit predictor_restart[CHANNELS];
    bit predictor_loose[CHANNELS];
    longint last_sent[CHANNELS];

    bit [2:0] outcome[longint];
    stamp_t outcome_stamp[longint];
    bit outcome_loose[longint];

    int pending_channel[$];
    longint pending_bit[$];
    longint pending_edges[$];
    bit [2:0] pending_mask[$];
    bit pending_loose[$];

    int words_stored;
    int words_failed;
    int words_orphaned;
    int predictions_low;
    int predictions_high;

    function new();
      clear_all();
    endfunction

    function automatic void clear_all();
      for (int c = 0; c < CHANNELS; c++) begin
        assembling[c] = 0;
        taken_valid[c] = 0;
        anchor_valid[c] = 0;
        predictor_started[c] = 0;
        predictor_restart[c] = 0;
        predictor_loose[c] = 0;
        last_sent[c] = 0;
        channel_uncertain[c] = 0;
      end
      store.delete();
      words_stored = 0;
      words_failed = 0;
      words_orphaned = 0;
    endfunction

    function automatic longint key_of(int channel, longint bit_epoch);
      return (bit_epoch << 3) | longint'(channel);
    endfunction

    // clk_msg reset: decoders, validity, anchors and counters
    function automatic void msg_reset();
      finish_pending(-1);
      clear_all();
      uncertain = 0;
      predictions_low = 0;
      predictions_high = 0;
    endfunction

    // flush of the prediction crossing seen by the predictors
    function automatic void flush();
      for (int c = 0; c < CHANNELS; c++) begin
        predictor_restart[c] = 1;
        predictor_loose[c] = 1;
      end
    endfunction

    function automatic void settle(int channel);
      predictor_loose[channel] = 0;
    endfunction

    function automatic void write_store(int key, bit [23:0] data);
      store[key] = data;
      words_stored++;
    endfunction

    function automatic void complete_word(int channel, longint subframe, int word, bit [29:0] bits);
      bit d29_star;
      bit d30_star;
      bit [23:0] data;
      int id;
      int tow;
      if (word > 0 && !(taken_valid[channel] && taken_subframe[channel] == subframe &&
                        taken_word[channel] == word - 1)) begin
        words_orphaned++;
        return;
      end
      d29_star = (word == 0) ? 1'b0 : taken_d29[channel];
      d30_star = (word == 0) ? 1'b0 : taken_d30[channel];
      if (!gps_decode(bits, d29_star, d30_star, data) || (word == 0 && data[23:16] != 8'h8b)) begin
        words_failed++;
        return;
      end
      taken_valid[channel] = 1;
      taken_subframe[channel] = subframe;
      taken_word[channel] = word;
      taken_d29[channel] = bits[1];
      taken_d30[channel] = bits[0];
      if (word == 0) begin
        held_word0[channel] = data;
        return;
      end
      if (word == 1) begin
        id = int'(data[4:2]);
        if (id < 1 || id > 5) begin
          uncertain = 1;
          return;
        end
        tow = (int'(data[23:7]) + TOW_WRAP - 1) % TOW_WRAP;
        subframe_id[channel] = id;
        subframe_page[channel] = (tow / 5) % 25;
        write_store(store_key(prn[channel], id, subframe_page[channel], 0), held_word0[channel]);
        write_store(store_key(prn[channel], id, subframe_page[channel], 1), data);
        anchor_valid[channel] = 1;
        anchor_epoch[channel] = subframe * SUBFRAME_EPOCHS + sf_phase[channel];
        anchor_tow[channel] = tow;
        anchor_id[channel] = id;
        return;
      end
      write_store(store_key(prn[channel], subframe_id[channel], subframe_page[channel], word), data);
    endfunction

    function automatic void decode(int channel, longint absolute, bit value);
      longint u;
      longint subframe;
      int k;
      int word;
      int position;
      u = absolute - sf_phase[channel];
      if (u % BIT_EPOCHS != 0) begin
        channel_uncertain[channel] = 1;
        return;
      end
      subframe = u / SUBFRAME_EPOCHS;
      k = int'((u % SUBFRAME_EPOCHS) / BIT_EPOCHS);
      word = k / 30;
      position = k % 30;
      if (assembling[channel] && assembly_subframe[channel] == subframe &&
          assembly_word[channel] == word && assembly_next[channel] == position) begin
      end else if (position == 0) begin
        assembling[channel] = 1;
        assembly_subframe[channel] = subframe;
        assembly_word[channel] = word;
        assembly_next[channel] = 0;
        assembly_bits[channel] = '0;
      end else begin
        assembling[channel] = 0;
        return;
      end
      assembly_bits[channel][29 - position] = value;
      assembly_next[channel]++;
      if (assembly_next[channel] == 30) begin
        assembling[channel] = 0;
        complete_word(channel, subframe, word, assembly_bits[channel]);
      end
    endfunction

    // the transmitted bit that the predictor rebuilds from the store
    function automatic bit [2:0] predict(int channel, longint bit_epoch);
      longint difference;
      int n;
      int tow;
      int id;
      int page;
      int k;
      int word;
      int position;
      int key;
      bit [23:0] data;
      bit [29:0] encoded;
      bit d29_star;
      bit d30_star;
      if (uncertain || channel_uncertain[channel])
        return PRED_ANY;
      if (!anchor_valid[channel])
        return PRED_NONE;
      difference = modulo_difference(bit_epoch, anchor_epoch[channel]);
      if (difference >= 30000)
        return PRED_NONE;
      n = int'(difference / SUBFRAME_EPOCHS);
      tow = (anchor_tow[channel] + n) % TOW_WRAP;
      id = (anchor_id[channel] - 1 + n) % 5 + 1;
      page = (tow / 5) % 25;
      k = int'((difference % SUBFRAME_EPOCHS) / BIT_EPOCHS);
      word = k / 30;
      position = k % 30;
      key = store_key(prn[channel], id, page, word);
      if (word != 1 && !store.exists(key))
        return PRED_NONE;
      if (word == 0) begin
        encoded = gps_encode(store[key], 1'b0, 1'b0);
      end else if (word == 1) begin
        if (!store.exists(store_key(prn[channel], id, page, 0)) || !store.exists(key))
          return PRED_ANY;
        encoded = gps_encode(store[store_key(prn[channel], id, page, 0)], 1'b0, 1'b0);
        data = {17'((tow + 1) % TOW_WRAP), store[key][6:5], 3'(id), 2'b00};
        data = zero_tail(data, encoded[1], encoded[0]);
        encoded = gps_encode(data, encoded[1], encoded[0]);
      end else begin
        d29_star = 0;
        d30_star = 0;
        for (int w = 2; w <= word; w++) begin
          if (!store.exists(store_key(prn[channel], id, page, w)))
            return PRED_ANY;
          encoded = gps_encode(store[store_key(prn[channel], id, page, w)], d29_star, d30_star);
          d29_star = encoded[1];
          d30_star = encoded[0];
        end
      end
      return encoded[29 - position] ? PRED_ONE : PRED_ZERO;
    endfunction

    function automatic void record(int channel, longint bit_epoch, bit [2:0] mask, bit loose, stamp_t stamp);
      longint key;
      key = key_of(channel, bit_epoch);
      if (!outcome.exists(key)) begin
        outcome[key] = mask;
        outcome_stamp[key] = stamp;
        outcome_loose[key] = loose;
      end else begin
        outcome[key] |= mask;
        outcome_loose[key] |= loose;
      end
    endfunction

    function automatic void finish_pending(longint msg_edges);
      while (pending_channel.size() > 0 &&
             (msg_edges < 0 || msg_edges - pending_edges[0] > PREDICT_WINDOW)) begin
        if (!pending_mask[0][0])
          predictions_low++;
        if (pending_mask[0] != PRED_NONE)
          predictions_high++;
        void'(pending_channel.pop_front());
        void'(pending_bit.pop_front());
        void'(pending_edges.pop_front());
        void'(pending_mask.pop_front());
        void'(pending_loose.pop_front());
      end
    endfunction

    // a confirmed bit taken on the tracking link
    function automatic void confirm(int channel, longint absolute, bit value, stamp_t stamp);
      longint first;
      longint last;
      longint from_sure;
      bit [2:0] prior[$];
      bit loose;
      finish_pending(stamp.msg_edges);
      last = absolute + 60;
      if (!predictor_started[channel] || predictor_restart[channel])
        first = absolute + 20;
      else
        first = last_sent[channel] + 20;
      from_sure = first;
      if (predictor_loose[channel] && predictor_started[channel] && last_sent[channel] + 20 < first)
        first = last_sent[channel] + 20;
      if (first < absolute - 400)
        first = absolute - 400;
      loose = predictor_loose[channel] || !enable[channel];
      for (longint b = first; b <= last; b += 20)
        prior.push_back(predict(channel, b));
      decode(channel, absolute, value);
      for (longint b = first; b <= last; b += 20) begin
        bit [2:0] mask;
        mask = prior.pop_front() | predict(channel, b);
        if (b < from_sure)
          mask |= PRED_NONE;
        record(channel, b, mask, loose, stamp);
        pending_channel.push_back(channel);
        pending_bit.push_back(b);
        pending_edges.push_back(stamp.msg_edges);
        pending_mask.push_back(mask);
        pending_loose.push_back(loose);
      end
      if (last > last_sent[channel] || predictor_restart[channel])
        last_sent[channel] = last;
      predictor_started[channel] = 1;
      predictor_restart[channel] = 0;
      for (int p = 0; p < pending_channel.size(); p++) begin
        bit [2:0] mask;
        mask = predict(pending_channel[p], pending_bit[p]);
        if ((mask | pending_mask[p]) != pending_mask[p]) begin
          pending_mask[p] |= mask;
          record(pending_channel[p], pending_bit[p], mask, pending_loose[p], stamp);
        end
      end
    endfunction

    function automatic bit [2:0] outcome_of(int channel, longint bit_epoch);
      if (uncertain || channel_uncertain[channel])
        return PRED_ANY;
      if (!outcome.exists(key_of(channel, bit_epoch)))
        return PRED_NONE;
      return outcome[key_of(channel, bit_epoch)];
    endfunction
  endclass

  // expected span sums for one choice of outcome per bit

  // the sign multiplies the shifted rotation, so a replay restores the true sign exactly
  localparam int FORM_POSITIVE = 0;   // applied +1, kept
  localparam int FORM_NEGATIVE = 1;   // applied -1, kept
  localparam int FORM_FLIPPED = 2;    // applied +1, replayed to -1
  localparam int FORM_RESTORED = 3;   // applied -1, replayed to +1

  localparam bit [2:0] FLAG_UNRESOLVED = 3'b001;
  localparam bit [2:0] FLAG_REFUSED = 3'b010;
  localparam bit [2:0] FLAG_REPLAYED = 3'b100;

  function automatic int contribution(int form, int positive);
    case (form)
      FORM_POSITIVE: return positive;
      FORM_NEGATIVE: return -positive;
      FORM_FLIPPED: return -positive;
      default: return positive;
    endcase
  endfunction

  function automatic int wrap18(int value);
    bit [17:0] truncated;
    truncated = value[17:0];
    return int'($signed(truncated));
  endfunction

  // one span of one lane, as the scoreboard follows it

  localparam int SPAN_HELD = 0;
  localparam int SPAN_DONE = 1;
  localparam int SPAN_DROPPED = 2;
  localparam int SPAN_LOST = 3;
  localparam int SPAN_DISCARDED = 4;

  class span_rec;
    int channel;
    int serial;
    longint first_epoch;
    longint nominal_first;
    longint last_epoch;
    int span_bits;
    int sf_phase;
    int state;
    bit closing;
    int partial_rule;
    span_rec previous;
    bit previous_either;
    longint history_cleared;
    longint lane_start;
    stamp_t lane_stamp;
    bit superseded;
    longint superseded_edge;
    longint superseded_epoch;
    int words;
    bit [4:0] status;
    bit output_started;
    stamp_t first_word_stamp;
    longint first_word_edge;
    int combos;
    bit failed;
    int group_ids[2];
    int group_total;
    int expected_i[];
    int expected_q[];
    bit alive[];
    int replays[];
    int refusals[];

    function new(int channel_value, int serial_value);
      channel = channel_value;
      serial = serial_value;
      state = SPAN_HELD;
      history_cleared = -1;
      previous = null;
      previous_either = 0;
      words = 0;
      output_started = 0;
      superseded = 0;
      closing = 0;
    endfunction
  endclass

endpackage
