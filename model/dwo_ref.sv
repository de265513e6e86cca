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

  // A confirmation taken up to this many clk_msg edges before a start-over may still be handled under the
  // settings before it, and one taken up to the third edge after presetn falls may be handled before the clear.
  localparam int START_OVER_WINDOW = 100;
  localparam int PRESETN_CLEAR_EDGES = 3;

  // one decoder with its anchor, and the words that it counted since the last clk_msg reset
  class decoder_state;
    bit have_last;
    longint last_epoch;
    bit collecting;
    int collect_word;
    bit collect_follows;
    bit [29:0] collect_bits;
    bit taken_last;
    int taken_word;
    bit taken_d29;
    bit taken_d30;
    bit [23:0] held_word0;
    int subframe_id;
    int subframe_page;
    bit anchor_valid;
    longint anchor_epoch;
    int anchor_tow;
    int anchor_id;
    int stored_low;
    int stored_high;
    int failed_low;
    int failed_high;
    int orphaned_low;
    int orphaned_high;
    int write_key[$];
    bit [23:0] write_data[$];

    function decoder_state copy();
      decoder_state other;
      other = new();
      other.have_last = have_last;
      other.last_epoch = last_epoch;
      other.collecting = collecting;
      other.collect_word = collect_word;
      other.collect_follows = collect_follows;
      other.collect_bits = collect_bits;
      other.taken_last = taken_last;
      other.taken_word = taken_word;
      other.taken_d29 = taken_d29;
      other.taken_d30 = taken_d30;
      other.held_word0 = held_word0;
      other.subframe_id = subframe_id;
      other.subframe_page = subframe_page;
      other.anchor_valid = anchor_valid;
      other.anchor_epoch = anchor_epoch;
      other.anchor_tow = anchor_tow;
      other.anchor_id = anchor_id;
      other.stored_low = stored_low;
      other.stored_high = stored_high;
      other.failed_low = failed_low;
      other.failed_high = failed_high;
      other.orphaned_low = orphaned_low;
      other.orphaned_high = orphaned_high;
      foreach (write_key[w]) begin
        other.write_key.push_back(write_key[w]);
        other.write_data.push_back(write_data[w]);
      end
      return other;
    endfunction

    function void start_over();
      have_last = 0;
      collecting = 0;
      taken_last = 0;
      anchor_valid = 0;
    endfunction

    function void clear_writes();
      write_key.delete();
      write_data.delete();
    endfunction

    // equal in everything that a later confirmation or prediction depends on
    function bit same(decoder_state other);
      bit chained;
      if (have_last != other.have_last || (have_last && last_epoch != other.last_epoch))
        return 0;
      if (collecting != other.collecting || taken_last != other.taken_last)
        return 0;
      if (collecting && (collect_word != other.collect_word || collect_follows != other.collect_follows ||
                         collect_bits != other.collect_bits))
        return 0;
      if (taken_last && taken_word != other.taken_word)
        return 0;
      chained = taken_last || (collecting && collect_follows);
      if (chained && (taken_d29 != other.taken_d29 || taken_d30 != other.taken_d30 ||
                      held_word0 != other.held_word0 || subframe_id != other.subframe_id ||
                      subframe_page != other.subframe_page))
        return 0;
      if (anchor_valid != other.anchor_valid)
        return 0;
      if (anchor_valid && (anchor_epoch != other.anchor_epoch || anchor_tow != other.anchor_tow ||
                           anchor_id != other.anchor_id))
        return 0;
      return 1;
    endfunction

    function void widen(decoder_state other);
      stored_low = other.stored_low < stored_low ? other.stored_low : stored_low;
      stored_high = other.stored_high > stored_high ? other.stored_high : stored_high;
      failed_low = other.failed_low < failed_low ? other.failed_low : failed_low;
      failed_high = other.failed_high > failed_high ? other.failed_high : failed_high;
      orphaned_low = other.orphaned_low < orphaned_low ? other.orphaned_low : orphaned_low;
      orphaned_high = other.orphaned_high > orphaned_high ? other.orphaned_high : orphaned_high;
    endfunction
  endclass

  typedef decoder_state state_list_t[$];

  // a confirmation of the last clk_msg edges, with the decoder states before it and the words it wrote
  class recent_confirmation;
    longint msg_edge;
    longint epoch;
    bit value;
    decoder_state prior_states[$];
    int write_key[$];
    bit [23:0] write_data[$];
  endclass

  class nav_model;
    int sf_phase[CHANNELS];
    int prn[CHANNELS];
    bit enable[CHANNELS];

    // every state that a channel's decoder may be in after the open outcomes of its start-over windows
    decoder_state worlds[CHANNELS][$];
    recent_confirmation recent[CHANNELS][$];

    // a start-over whose confirmations may still be handled under the old settings up to late_until
    bit old_active[CHANNELS];
    longint late_until[CHANNELS];
    decoder_state old_worlds[CHANNELS][$];
    int old_sf_phase[CHANNELS];
    int old_prn[CHANNELS];
    bit old_enable[CHANNELS];

    // store validity; an open word may or may not hold the data, or other data
    bit [23:0] store[int];
    longint store_since[int];
    bit store_open[int];
    int last_write_key[$];
    bit [23:0] last_write_data[$];
    bit uncertain;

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

    int predictions_low;
    int predictions_high;
    int start_overs;
    int window_confirmations;

    function new();
      clear_all();
    endfunction

    function automatic void clear_all();
      for (int c = 0; c < CHANNELS; c++) begin
        decoder_state fresh;
        fresh = new();
        worlds[c].delete();
        worlds[c].push_back(fresh);
        recent[c].delete();
        old_active[c] = 0;
        old_worlds[c].delete();
        predictor_started[c] = 0;
        predictor_restart[c] = 0;
        predictor_loose[c] = 0;
        last_sent[c] = 0;
      end
      store.delete();
      store_since.delete();
      store_open.delete();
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

    // words counted by the decoders, from the least to the most that the open outcomes allow
    function automatic void word_counts(output int stored_low, output int stored_high, output int failed_low,
                                        output int failed_high, output int orphaned_low, output int orphaned_high);
      stored_low = 0;
      stored_high = 0;
      failed_low = 0;
      failed_high = 0;
      orphaned_low = 0;
      orphaned_high = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        decoder_state range;
        range = worlds[c][0].copy();
        for (int n = 0; n < worlds[c].size(); n++)
          range.widen(worlds[c][n]);
        stored_low += range.stored_low;
        stored_high += range.stored_high;
        failed_low += range.failed_low;
        failed_high += range.failed_high;
        orphaned_low += range.orphaned_low;
        orphaned_high += range.orphaned_high;
      end
    endfunction

    // store writes

    function automatic void sure_write(int key, bit [23:0] data, longint at_edge);
      if (!store.exists(key) || store[key] != data)
        store_since[key] = at_edge;
      store[key] = data;
      store_open.delete(key);
    endfunction

    function automatic void maybe_write(int key, bit [23:0] data);
      if (!(store.exists(key) && store[key] == data))
        store_open[key] = 1;
    endfunction

    // a write that may not have happened after all
    function automatic void demote(int key, bit [23:0] data, longint from_edge);
      if (!(store.exists(key) && store[key] == data && store_since[key] < from_edge))
        store_open[key] = 1;
    endfunction

    // a word is surely written only if every state that the decoder may now be in wrote it
    function automatic void apply_writes(state_list_t list, longint at_edge);
      int count[longint];
      last_write_key.delete();
      last_write_data.delete();
      foreach (list[n]) begin
        bit seen[longint];
        for (int w = 0; w < list[n].write_key.size(); w++) begin
          longint pair;
          pair = (longint'(list[n].write_key[w]) << 24) | longint'(list[n].write_data[w]);
          if (seen.exists(pair))
            continue;
          seen[pair] = 1;
          if (!count.exists(pair)) begin
            count[pair] = 0;
            last_write_key.push_back(list[n].write_key[w]);
            last_write_data.push_back(list[n].write_data[w]);
          end
          count[pair]++;
        end
        list[n].clear_writes();
      end
      foreach (last_write_key[w]) begin
        longint pair;
        pair = (longint'(last_write_key[w]) << 24) | longint'(last_write_data[w]);
        if (count[pair] == list.size())
          sure_write(last_write_key[w], last_write_data[w], at_edge);
        else
          maybe_write(last_write_key[w], last_write_data[w]);
      end
    endfunction

    function automatic state_list_t merged(state_list_t list);
      state_list_t result;
      foreach (list[n]) begin
        bit found;
        found = 0;
        foreach (result[m])
          if (!found && result[m].same(list[n])) begin
            result[m].widen(list[n]);
            found = 1;
          end
        if (!found)
          result.push_back(list[n]);
      end
      return result;
    endfunction

    // the decoder, as under Decoders and Decoder restarts and irregular confirmations

    function automatic void write_word(decoder_state s, int key, bit [23:0] data);
      s.write_key.push_back(key);
      s.write_data.push_back(data);
      s.stored_low++;
      s.stored_high++;
    endfunction

    function automatic void check_word(decoder_state s, longint subframe, int word, int phase, int number);
      bit d29_star;
      bit d30_star;
      bit [23:0] data;
      int id;
      int tow;
      if (word > 0 && !s.collect_follows) begin
        s.orphaned_low++;
        s.orphaned_high++;
        return;
      end
      d29_star = (word == 0) ? 1'b0 : s.taken_d29;
      d30_star = (word == 0) ? 1'b0 : s.taken_d30;
      if (!gps_decode(s.collect_bits, d29_star, d30_star, data) || (word == 0 && data[23:16] != 8'h8b)) begin
        s.failed_low++;
        s.failed_high++;
        return;
      end
      id = int'(data[4:2]);
      if (word == 1 && (id < 1 || id > 5)) begin
        uncertain = 1;
        return;
      end
      s.taken_last = 1;
      s.taken_word = word;
      s.taken_d29 = s.collect_bits[1];
      s.taken_d30 = s.collect_bits[0];
      if (word == 0) begin
        s.held_word0 = data;
        return;
      end
      if (word == 1) begin
        tow = (int'(data[23:7]) + TOW_WRAP - 1) % TOW_WRAP;
        s.subframe_id = id;
        s.subframe_page = (tow / 5) % 25;
        write_word(s, store_key(number, id, s.subframe_page, 0), s.held_word0);
        write_word(s, store_key(number, id, s.subframe_page, 1), data);
        s.anchor_valid = 1;
        s.anchor_epoch = subframe * SUBFRAME_EPOCHS + phase;
        s.anchor_tow = tow;
        s.anchor_id = id;
        return;
      end
      write_word(s, store_key(number, s.subframe_id, s.subframe_page, word), data);
    endfunction

    // A confirmation is placed by its epoch alone. A word is taken only if each confirmation after its bit 0
    // came exactly 20 epochs after the one before it, and a word after word 0 only if its bit 0 came right
    // after the last bit of the word before it, which was taken.
    function automatic void take(decoder_state s, longint epoch, bit value, int phase, int number, bit on);
      longint u;
      longint subframe;
      int k;
      int word;
      int position;
      bit contiguous;
      bit after_taken;
      if (!on)
        return;
      u = epoch - phase;
      subframe = u / SUBFRAME_EPOCHS;
      k = int'((u % SUBFRAME_EPOCHS) / BIT_EPOCHS);
      word = k / 30;
      position = k % 30;
      contiguous = s.have_last && epoch == s.last_epoch + BIT_EPOCHS;
      after_taken = s.taken_last && contiguous && s.taken_word == word - 1;
      s.taken_last = 0;
      s.have_last = 1;
      s.last_epoch = epoch;
      if (position == 0) begin
        s.collecting = 1;
        s.collect_word = word;
        s.collect_follows = after_taken;
        s.collect_bits = '0;
        s.collect_bits[29] = value;
        return;
      end
      if (!s.collecting || !contiguous) begin
        s.collecting = 0;
        return;
      end
      s.collect_bits[29 - position] = value;
      if (position == 29) begin
        s.collecting = 0;
        check_word(s, subframe, word, phase, number);
      end
    endfunction

    function automatic void decode(int channel, longint epoch, bit value, longint at_edge);
      recent_confirmation entry;
      state_list_t next;
      state_list_t next_old;
      while (recent[channel].size() > 0 && recent[channel][0].msg_edge < at_edge - 2 * START_OVER_WINDOW)
        void'(recent[channel].pop_front());
      entry = new();
      entry.msg_edge = at_edge;
      entry.epoch = epoch;
      entry.value = value;
      for (int n = 0; n < worlds[channel].size(); n++) begin
        decoder_state s;
        entry.prior_states.push_back(worlds[channel][n].copy());
        s = worlds[channel][n].copy();
        take(s, epoch, value, sf_phase[channel], prn[channel], enable[channel]);
        next.push_back(s);
      end
      // handled before the start-over, which then follows at once
      if (old_active[channel] && at_edge <= late_until[channel]) begin
        window_confirmations++;
        for (int n = 0; n < old_worlds[channel].size(); n++) begin
          decoder_state s;
          decoder_state restarted;
          s = old_worlds[channel][n].copy();
          take(s, epoch, value, old_sf_phase[channel], old_prn[channel], old_enable[channel]);
          restarted = s.copy();
          restarted.start_over();
          next.push_back(restarted);
          s.clear_writes();
          next_old.push_back(s);
        end
        old_worlds[channel] = next_old;
      end else begin
        old_active[channel] = 0;
        old_worlds[channel].delete();
      end
      apply_writes(next, at_edge);
      entry.write_key = last_write_key;
      entry.write_data = last_write_data;
      recent[channel].push_back(entry);
      worlds[channel] = merged(next);
    endfunction

    // A commit that changes SF_PHASE, PRN or ENABLE, or the clear by presetn. The confirmations of the
    // window may have been handled under the new settings, each from a split point on.
    function automatic void configure(int channel, bit new_enable, int new_phase, int new_prn, longint window_from,
                                      longint late_edge, stamp_t stamp);
      state_list_t next;
      int first;
      if (new_enable == enable[channel] && new_phase == sf_phase[channel] && new_prn == prn[channel])
        return;
      first = -1;
      for (int n = 0; n < recent[channel].size(); n++)
        if (first < 0 && recent[channel][n].msg_edge >= window_from)
          first = n;
      start_overs++;
      if (first >= 0) begin
        window_confirmations += recent[channel].size() - first;
        for (int split = first; split < recent[channel].size(); split++) begin
          state_list_t branch;
          for (int m = 0; m < recent[channel][split].prior_states.size(); m++) begin
            decoder_state s;
            s = recent[channel][split].prior_states[m].copy();
            s.start_over();
            branch.push_back(s);
          end
          for (int n = split; n < recent[channel].size(); n++)
            foreach (branch[m]) begin
              take(branch[m], recent[channel][n].epoch, recent[channel][n].value, new_phase, new_prn, new_enable);
              for (int w = 0; w < branch[m].write_key.size(); w++)
                maybe_write(branch[m].write_key[w], branch[m].write_data[w]);
              branch[m].clear_writes();
            end
          foreach (branch[m])
            next.push_back(branch[m]);
        end
        for (int n = first; n < recent[channel].size(); n++)
          for (int w = 0; w < recent[channel][n].write_key.size(); w++)
            demote(recent[channel][n].write_key[w], recent[channel][n].write_data[w], window_from);
      end
      old_worlds[channel].delete();
      for (int n = 0; n < worlds[channel].size(); n++) begin
        decoder_state s;
        s = worlds[channel][n].copy();
        s.start_over();
        next.push_back(s);
        old_worlds[channel].push_back(worlds[channel][n].copy());
      end
      old_active[channel] = late_edge > stamp.msg_edges;
      late_until[channel] = late_edge;
      old_sf_phase[channel] = sf_phase[channel];
      old_prn[channel] = prn[channel];
      old_enable[channel] = enable[channel];
      if (!old_active[channel])
        old_worlds[channel].delete();
      enable[channel] = new_enable;
      sf_phase[channel] = new_phase;
      prn[channel] = new_prn;
      worlds[channel] = merged(next);
      recent[channel].delete();
      predictor_restart[channel] = 1;
      refresh_pending(stamp);
    endfunction

    // the predictors

    // 0 not valid, 1 valid, 2 open
    function automatic int look(int key, output bit [23:0] data);
      data = 0;
      if (store_open.exists(key))
        return 2;
      if (!store.exists(key))
        return 0;
      data = store[key];
      return 1;
    endfunction

    // the transmitted bit that the predictor rebuilds from the store under one decoder state
    function automatic bit [2:0] predict_in(decoder_state s, int number, longint bit_epoch);
      longint difference;
      int n;
      int tow;
      int id;
      int page;
      int k;
      int word;
      int position;
      int found;
      int found0;
      bit [23:0] data;
      bit [23:0] data0;
      bit [29:0] encoded;
      bit d29_star;
      bit d30_star;
      if (!s.anchor_valid)
        return PRED_NONE;
      difference = modulo_difference(bit_epoch, s.anchor_epoch);
      if (difference >= 30000)
        return PRED_NONE;
      n = int'(difference / SUBFRAME_EPOCHS);
      tow = (s.anchor_tow + n) % TOW_WRAP;
      id = (s.anchor_id - 1 + n) % 5 + 1;
      page = (tow / 5) % 25;
      k = int'((difference % SUBFRAME_EPOCHS) / BIT_EPOCHS);
      word = k / 30;
      position = k % 30;
      found = look(store_key(number, id, page, word), data);
      if (found == 2)
        return PRED_ANY;
      if (word != 1 && found == 0)
        return PRED_NONE;
      if (word == 0) begin
        encoded = gps_encode(data, 1'b0, 1'b0);
      end else if (word == 1) begin
        found0 = look(store_key(number, id, page, 0), data0);
        if (found0 != 1 || found != 1)
          return PRED_ANY;
        encoded = gps_encode(data0, 1'b0, 1'b0);
        data = {17'((tow + 1) % TOW_WRAP), data[6:5], 3'(id), 2'b00};
        data = zero_tail(data, encoded[1], encoded[0]);
        encoded = gps_encode(data, encoded[1], encoded[0]);
      end else begin
        d29_star = 0;
        d30_star = 0;
        for (int w = 2; w <= word; w++) begin
          if (look(store_key(number, id, page, w), data) != 1)
            return PRED_ANY;
          encoded = gps_encode(data, d29_star, d30_star);
          d29_star = encoded[1];
          d30_star = encoded[0];
        end
      end
      return encoded[29 - position] ? PRED_ONE : PRED_ZERO;
    endfunction

    function automatic bit [2:0] predict(int channel, longint bit_epoch);
      bit [2:0] mask;
      if (uncertain)
        return PRED_ANY;
      mask = 0;
      for (int n = 0; n < worlds[channel].size(); n++)
        mask |= predict_in(worlds[channel][n], prn[channel], bit_epoch);
      if (old_active[channel])
        for (int n = 0; n < old_worlds[channel].size(); n++)
          mask |= predict_in(old_worlds[channel][n], old_prn[channel], bit_epoch);
      return mask;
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

    // the predictor may look at the store well after its trigger, so every later state counts too
    function automatic void refresh_pending(stamp_t stamp);
      for (int p = 0; p < pending_channel.size(); p++) begin
        bit [2:0] mask;
        mask = predict(pending_channel[p], pending_bit[p]);
        if ((mask | pending_mask[p]) != pending_mask[p]) begin
          pending_mask[p] |= mask;
          record(pending_channel[p], pending_bit[p], mask, pending_loose[p], stamp);
        end
      end
    endfunction

    // a confirmation taken on the tracking link, at its own epoch, which need not start a bit
    function automatic void confirm(int channel, longint epoch, bit value, stamp_t stamp);
      longint absolute;
      longint first;
      longint last;
      longint from_sure;
      bit [2:0] prior[$];
      bit loose;
      bit sending;
      finish_pending(stamp.msg_edges);
      absolute = bit_first(epoch, sf_phase[channel]);
      sending = enable[channel] ||
                (old_active[channel] && stamp.msg_edges <= late_until[channel] && old_enable[channel]);
      if (!sending) begin
        decode(channel, epoch, value, stamp.msg_edges);
        refresh_pending(stamp);
        return;
      end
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
      loose = predictor_loose[channel] || old_active[channel] || worlds[channel].size() > 1;
      for (longint b = first; b <= last; b += 20)
        prior.push_back(predict(channel, b));
      decode(channel, epoch, value, stamp.msg_edges);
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
      refresh_pending(stamp);
    endfunction

    function automatic bit [2:0] outcome_of(int channel, longint bit_epoch);
      if (uncertain)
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
