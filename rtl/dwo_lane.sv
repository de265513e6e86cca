module dwo_lane #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        ungated_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  output logic        clock_enable,
  input  logic        enabled,

  input  logic        sum_valid,
  input  logic [2:0]  sum_channel,
  input  logic [3:0]  sum_lag,
  input  logic [7:0]  sum_i,
  input  logic [7:0]  sum_q,
  input  logic [15:0] sum_epoch,

  input  logic [5:0]  phase_index,
  input  logic        phase_enable,
  input  logic        phase_restart,
  input  logic [2:0]  phase_span_bits,
  input  logic        phase_bit_first,
  input  logic        phase_bit_last,
  input  logic        phase_span_first,
  input  logic        phase_span_last,
  input  logic [2:0]  phase_span_position,
  input  logic [5:0]  phase_slot,
  input  logic [15:0] phase_bit_epoch,

  input  logic [15:0] latest_epoch,

  input  logic        pred_valid,
  input  logic [2:0]  pred_channel,
  input  logic        pred_bit,
  input  logic [15:0] pred_epoch,

  input  logic        conf_valid,
  input  logic [2:0]  conf_channel,
  input  logic        conf_bit,
  input  logic [15:0] conf_epoch,

  output logic        request_valid,
  output logic [15:0] request_epoch,
  output logic        request_accumulated,
  output logic        request_tag,
  input  logic        replay_start,
  input  logic        replay_refuse,
  input  logic        replay_tag,
  output logic        replay_live,

  input  logic        replay_valid,
  input  logic [2:0]  replay_channel,
  input  logic [5:0]  replay_slot,
  input  logic [3:0]  replay_lag,
  input  logic [7:0]  replay_i,
  input  logic [7:0]  replay_q,
  input  logic        replay_last,

  output logic        span_offer,
  output logic [15:0] span_epoch,
  output logic [4:0]  span_status,
  input  logic        out_read,
  input  logic [3:0]  out_lag,
  input  logic        out_done,
  output logic [17:0] out_i,
  output logic [17:0] out_q,

  output logic        count_applied,
  output logic [3:0]  count_refused,
  output logic        count_dropped,
  output logic [1:0]  count_ignored,
  output logic        count_jump
);

  function automatic logic signed [7:0] cosine(input logic [5:0] index);
    case (index)
      6'd0:  cosine = 8'sd127;
      6'd1:  cosine = 8'sd126;
      6'd2:  cosine = 8'sd125;
      6'd3:  cosine = 8'sd122;
      6'd4:  cosine = 8'sd117;
      6'd5:  cosine = 8'sd112;
      6'd6:  cosine = 8'sd106;
      6'd7:  cosine = 8'sd98;
      6'd8:  cosine = 8'sd90;
      6'd9:  cosine = 8'sd81;
      6'd10: cosine = 8'sd71;
      6'd11: cosine = 8'sd60;
      6'd12: cosine = 8'sd49;
      6'd13: cosine = 8'sd37;
      6'd14: cosine = 8'sd25;
      6'd15: cosine = 8'sd12;
      6'd16: cosine = 8'sd0;
      6'd17: cosine = -8'sd12;
      6'd18: cosine = -8'sd25;
      6'd19: cosine = -8'sd37;
      6'd20: cosine = -8'sd49;
      6'd21: cosine = -8'sd60;
      6'd22: cosine = -8'sd71;
      6'd23: cosine = -8'sd81;
      6'd24: cosine = -8'sd90;
      6'd25: cosine = -8'sd98;
      6'd26: cosine = -8'sd106;
      6'd27: cosine = -8'sd112;
      6'd28: cosine = -8'sd117;
      6'd29: cosine = -8'sd122;
      6'd30: cosine = -8'sd125;
      6'd31: cosine = -8'sd126;
      6'd32: cosine = -8'sd127;
      6'd33: cosine = -8'sd126;
      6'd34: cosine = -8'sd125;
      6'd35: cosine = -8'sd122;
      6'd36: cosine = -8'sd117;
      6'd37: cosine = -8'sd112;
      6'd38: cosine = -8'sd106;
      6'd39: cosine = -8'sd98;
      6'd40: cosine = -8'sd90;
      6'd41: cosine = -8'sd81;
      6'd42: cosine = -8'sd71;
      6'd43: cosine = -8'sd60;
      6'd44: cosine = -8'sd49;
      6'd45: cosine = -8'sd37;
      6'd46: cosine = -8'sd25;
      6'd47: cosine = -8'sd12;
      6'd48: cosine = 8'sd0;
      6'd49: cosine = 8'sd12;
      6'd50: cosine = 8'sd25;
      6'd51: cosine = 8'sd37;
      6'd52: cosine = 8'sd49;
      6'd53: cosine = 8'sd60;
      6'd54: cosine = 8'sd71;
      6'd55: cosine = 8'sd81;
      6'd56: cosine = 8'sd90;
      6'd57: cosine = 8'sd98;
      6'd58: cosine = 8'sd106;
      6'd59: cosine = 8'sd112;
      6'd60: cosine = 8'sd117;
      6'd61: cosine = 8'sd122;
      6'd62: cosine = 8'sd125;
      default: cosine = 8'sd126;
    endcase
  endfunction

  // parallel-prefix adder, a few gates deep where a ripple chain would miss the clock
  function automatic logic [17:0] fast_sum(input logic [17:0] a, input logic [17:0] b, input logic carry_in);
    logic [17:0] pass;
    logic [17:0] make;
    logic [17:0] span_make;
    logic [17:0] span_pass;
    logic [17:0] next_make;
    logic [17:0] next_pass;
    pass = a ^ b;
    make = a & b;
    make[0] = make[0] | (pass[0] & carry_in);
    span_make = make;
    span_pass = pass;
    for (int distance = 1; distance < 18; distance = distance * 2) begin
      next_make = span_make;
      next_pass = span_pass;
      for (int index = distance; index < 18; index++) begin
        next_make[index] = span_make[index] | (span_pass[index] & span_make[index - distance]);
        next_pass[index] = span_pass[index] & span_pass[index - distance];
      end
      span_make = next_make;
      span_pass = next_pass;
    end
    fast_sum = pass ^ {span_make[16:0], carry_in};
  endfunction

  // (a - b) mod 60000 for a, b below 60000, as the 17-bit difference whose bit 16 marks a wrap
  function automatic logic [16:0] difference(input logic [15:0] a, input logic [15:0] b);
    logic [17:0] sum;
    sum = fast_sum({2'b0, a}, ~{2'b0, b}, 1'b1);
    difference = sum[16:0];
  endfunction

  function automatic logic [2:0] ones(input logic [4:0] value);
    ones = 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]) + 3'(value[4]);
  endfunction

  // nominal first epoch of the span, also for a span begun by a restart
  logic [15:0] span_offset;
  logic [16:0] start_low;
  logic [17:0] start_high;
  logic [15:0] phase_start;

  assign span_offset = 16'(phase_span_position) * 16'd20;
  assign start_low = difference(phase_bit_epoch, span_offset);
  assign start_high = fast_sum({2'b0, phase_bit_epoch}, {2'b0, 16'd60000 - span_offset}, 1'b0);
  assign phase_start = start_low[16] ? start_high[15:0] : start_low[15:0];

  // input register: ingest first, a replay sum only when ingest is idle

  logic        own_sum;
  logic        own_replay;

  assign own_sum = sum_valid && sum_channel == 3'(CHANNEL);
  assign own_replay = replay_valid && replay_channel == 3'(CHANNEL) && !own_sum;

  logic        in_valid;
  logic        in_replay;
  logic        in_last;
  logic [3:0]  in_lag;
  logic [7:0]  in_i;
  logic [7:0]  in_q;
  logic [15:0] in_epoch;
  logic [15:0] in_epoch_next;
  logic        in_mismatch;
  logic [5:0]  in_slot;

  logic [5:0]  head_index;
  logic        head_enable;
  logic        head_restart;
  logic [2:0]  head_span_bits;
  logic        head_bit_first;
  logic        head_bit_last;
  logic        head_span_first;
  logic        head_span_last;
  logic [2:0]  head_position;
  logic [5:0]  head_slot;
  logic [15:0] head_bit_epoch;
  logic [15:0] head_start;

  logic [15:0] expected_epoch;
  logic        take_head;

  // epoch after the incoming one, with the carry chain looked ahead
  logic [15:0] sum_epoch_next;

  always_comb begin
    for (int index = 0; index < 16; index++)
      sum_epoch_next[index] = sum_epoch[index] ^ (&(sum_epoch | ~((16'd1 << index) - 16'd1)));
    if (sum_epoch == 16'd59999)
      sum_epoch_next = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_replay <= 1'b0;
      in_last <= 1'b0;
      in_lag <= '0;
      in_i <= '0;
      in_q <= '0;
      in_epoch <= '0;
      in_epoch_next <= '0;
      in_mismatch <= 1'b0;
      in_slot <= '0;
    end else begin
      in_valid <= own_sum || own_replay;
      in_replay <= !own_sum;
      in_last <= !own_sum && replay_last;
      in_lag <= own_sum ? sum_lag : replay_lag;
      in_i <= own_sum ? sum_i : replay_i;
      in_q <= own_sum ? sum_q : replay_q;
      in_epoch <= sum_epoch;
      in_epoch_next <= sum_epoch_next;
      in_mismatch <= sum_epoch != (take_head ? in_epoch_next : expected_epoch);
      in_slot <= replay_slot;
    end
  end

  // the evaluator's outputs belong to the lag 0 that is now in the input register
  assign head_index = phase_index;
  assign head_enable = phase_enable;
  assign head_restart = phase_restart;
  assign head_span_bits = phase_span_bits;
  assign head_bit_first = phase_bit_first;
  assign head_bit_last = phase_bit_last;
  assign head_span_first = phase_span_first;
  assign head_span_last = phase_span_last;
  assign head_position = phase_span_position;
  assign head_slot = phase_slot;
  assign head_bit_epoch = phase_bit_epoch;
  assign head_start = phase_start;

  // lane state

  logic              running;
  logic              epoch_taken;
  logic [15:0]       current_epoch;
  logic [5:0]        current_index;
  logic              current_value;
  logic [2:0]        current_position;
  logic              current_bit_last;
  logic              current_span_last;
  logic              current_bank;
  logic              current_overwrite;

  logic              open_valid;
  logic              open_bank;
  logic              closing_valid;
  logic              closing_bank;
  logic              closing_released;
  logic              drop_pending;

  logic [1:0][15:0]  bank_start;
  logic [1:0][15:0]  bank_first;
  logic [1:0][2:0]   bank_span_bits;
  logic [1:0]        bank_partial;
  logic [1:0]        bank_refused;
  logic [1:0]        bank_replayed;
  logic [1:0]        bank_dropped_before;
  logic [1:0]        bank_generation;

  logic [1:0][4:0]   bit_started;
  logic [1:0][4:0]   bit_value;
  logic [1:0][4:0]   bit_confirmed;
  logic [1:0][4:0]   bit_resolved;
  logic [1:0][4:0]   bit_want;
  logic [1:0][4:0]   bit_accumulated;
  logic [1:0][4:0]   bit_complete;

  logic [47:0][5:0]  history;

  logic [3:0]        queue_valid;
  logic [3:0][15:0]  queue_epoch;
  logic [3:0]        queue_bit;
  logic [1:0]        queue_victim;
  logic              cleanup_valid;
  logic [15:0]       cleanup_epoch;

  logic              pick_valid;
  logic              pick_bank;
  logic [2:0]        pick_position;
  logic [15:0]       pick_start;
  logic              request_bank;
  logic [2:0]        request_position;

  logic              replay_bank;
  logic [2:0]        replay_position;
  logic              replay_value;

  // ingest events

  logic ingest;
  logic head;
  logic jump;
  logic restart;
  logic stop;
  logic advance;
  logic new_span;
  logic new_bank;
  logic bit_init;
  logic body;
  logic take_sum;
  logic take_replay;
  logic last_of_bit;
  logic last_of_span;

  assign ingest = in_valid && !in_replay;
  assign head = ingest && in_lag == 4'd0;
  assign jump = running && in_mismatch;
  assign take_head = head && head_enable;
  assign restart = take_head && (!running || head_restart || jump);
  assign stop = head && !head_enable && running;
  assign advance = take_head && !restart && head_span_first;
  assign new_span = restart || advance;
  assign new_bank = restart ? (closing_valid ? !closing_bank : open_bank) : !open_bank;
  assign bit_init = take_head && (restart || head_bit_first);
  assign body = ingest && in_lag != 4'd0 && epoch_taken && in_epoch == current_epoch;
  assign take_sum = take_head || body;
  assign take_replay = in_valid && in_replay && replay_live;
  assign last_of_bit = body && in_lag == 4'd15 && current_bit_last;
  assign last_of_span = body && in_lag == 4'd15 && current_span_last;

  // predictions of this channel are registered before they reach the queue
  logic        pred0_valid;
  logic        pred0_bit;
  logic [15:0] pred0_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred0_valid <= 1'b0;
      pred0_bit <= 1'b0;
      pred0_epoch <= '0;
    end else begin
      pred0_valid <= pred_valid && pred_channel == 3'(CHANNEL);
      pred0_bit <= pred_bit;
      pred0_epoch <= pred_epoch;
    end
  end

  // prediction for the bit that starts here
  logic [3:0] queue_match;
  logic       predicted_value;

  always_comb begin
    for (int entry = 0; entry < 4; entry++)
      queue_match[entry] = queue_valid[entry] && queue_epoch[entry] == head_bit_epoch;
    predicted_value = |(queue_match & queue_bit);
  end

  // closing span: age, release and drop

  // Age is compared with 46 + 20 k epochs (k = 0 to 5) one cycle after the
  // difference. A wrapped difference reads 5536 above the age.
  logic [1:0][16:0] age;
  logic [1:0][5:0]  age_over;
  logic [1:0][4:0]  too_old;
  logic [1:0]       drop_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
      age_over <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        age[bank] <= difference(latest_epoch, bank_start[bank]);
        for (int step = 0; step < 6; step++)
          age_over[bank][step] <= age[bank][15:0] >= (age[bank][16] ? 16'(5582 + 20 * step) : 16'(46 + 20 * step));
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      too_old[bank] = age_over[bank][4:0];
      case (bank_span_bits[bank])
        3'd1: drop_due[bank] = age_over[bank][1];
        3'd2: drop_due[bank] = age_over[bank][2];
        3'd3: drop_due[bank] = age_over[bank][3];
        3'd4: drop_due[bank] = age_over[bank][4];
        default: drop_due[bank] = age_over[bank][5];
      endcase
    end
  end

  logic [4:0] closing_open_bits;
  logic       all_resolved;
  logic       all_too_old;
  logic       drop_advance;
  logic       drop_timer;
  logic       drop;
  logic       discard;
  logic       release_now;
  logic       abandon;
  logic       cancel_closing;
  logic       cancel_open;
  logic       cancel_request;

  assign closing_open_bits = bit_started[closing_bank] & ~bit_resolved[closing_bank];
  assign all_resolved = closing_open_bits == 5'd0;
  assign all_too_old = (closing_open_bits & ~too_old[closing_bank]) == 5'd0;
  assign drop_advance = advance && closing_valid && !out_done;
  assign drop_timer = closing_valid && !out_done && drop_due[closing_bank];
  assign drop = drop_advance || drop_timer;
  assign discard = (restart || stop) && open_valid;
  assign release_now = closing_valid && !closing_released && !drop && (all_resolved || all_too_old || last_of_span);
  assign abandon = replay_live && ((drop && replay_bank == closing_bank) || (discard && replay_bank == open_bank));
  assign cancel_closing = drop || release_now;
  assign cancel_open = discard;
  assign cancel_request = request_valid && ((cancel_closing && request_bank == closing_bank) || (cancel_open && request_bank == open_bank));

  // confirmations: capture, distance to each span start, then classify

  logic             conf0_valid;
  logic             conf0_bit;
  logic [15:0]      conf0_epoch;
  logic             conf1_valid;
  logic             conf1_bit;
  logic [1:0]       conf1_generation;
  logic [1:0][16:0] conf1_distance;
  logic             conf2_valid;
  logic             conf2_bit;
  logic [1:0]       conf2_generation;
  logic [1:0]       conf2_hit;
  logic [1:0][2:0]  conf2_position;

  logic             conf0_ignored;
  logic [1:0]       conf1_hit;
  logic [1:0][2:0]  conf1_position;

  assign conf0_ignored = conf0_valid && !(enabled && running);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      conf1_hit[bank] = 1'b0;
      conf1_position[bank] = 3'd0;
      for (int position = 0; position < 5; position++) begin
        if ((conf1_distance[bank] == {1'b0, 16'(20 * position)} || conf1_distance[bank] == {1'b1, 16'(5536 + 20 * position)})
            && 3'(position) < bank_span_bits[bank]) begin
          conf1_hit[bank] = 1'b1;
          conf1_position[bank] = 3'(position);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conf0_valid <= 1'b0;
      conf0_bit <= 1'b0;
      conf0_epoch <= '0;
      conf1_valid <= 1'b0;
      conf1_bit <= 1'b0;
      conf1_generation <= '0;
      conf1_distance <= '0;
      conf2_valid <= 1'b0;
      conf2_bit <= 1'b0;
      conf2_generation <= '0;
      conf2_hit <= '0;
      conf2_position <= '0;
    end else begin
      conf0_valid <= conf_valid && conf_channel == 3'(CHANNEL);
      conf0_bit <= conf_bit;
      conf0_epoch <= conf_epoch;
      conf1_valid <= conf0_valid && !conf0_ignored;
      conf1_bit <= conf0_bit;
      conf1_generation <= bank_generation;
      for (int bank = 0; bank < 2; bank++)
        conf1_distance[bank] <= difference(conf0_epoch, bank_start[bank]);
      conf2_valid <= conf1_valid;
      conf2_bit <= conf1_bit;
      conf2_generation <= conf1_generation;
      conf2_hit <= conf1_hit;
      conf2_position <= conf1_position;
    end
  end

  // a span counts as held only if it is not released, dropped or discarded now
  logic [1:0] held;
  logic [1:0] conf_match;
  logic       conf_bank;
  logic [2:0] conf_position;
  logic       conf_take;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      held[bank] = (open_valid && open_bank == 1'(bank) && !discard)
                || (closing_valid && closing_bank == 1'(bank) && !closing_released && !cancel_closing);
      conf_match[bank] = conf2_valid && conf2_hit[bank] && held[bank]
                      && conf2_generation[bank] == bank_generation[bank]
                      && bit_started[bank][conf2_position[bank]];
    end
    conf_bank = !conf_match[0];
    conf_position = conf2_position[conf_bank];
  end

  assign conf_take = |conf_match && !bit_confirmed[conf_bank][conf_position];

  // replay requests, one at a time

  logic [1:0][4:0] candidate;
  logic            found;
  logic            found_bank;
  logic [2:0]      found_position;
  logic [15:0]     pick_offset;
  logic [17:0]     pick_low;
  logic [17:0]     pick_high;
  logic [15:0]     pick_epoch;
  logic            start_ok;
  logic            refuse_ok;

  always_comb begin
    candidate[0] = bit_want[0] & bit_complete[0];
    candidate[1] = bit_want[1] & bit_complete[1];
    found = 1'b0;
    found_bank = 1'b0;
    found_position = 3'd0;
    for (int position = 4; position >= 0; position--) begin
      if (open_valid && candidate[open_bank][position]) begin
        found = 1'b1;
        found_bank = open_bank;
        found_position = 3'(position);
      end
    end
    for (int position = 4; position >= 0; position--) begin
      if (closing_valid && !closing_released && candidate[closing_bank][position]) begin
        found = 1'b1;
        found_bank = closing_bank;
        found_position = 3'(position);
      end
    end
  end

  // the high sum carries out exactly when the bit's epoch passes 59,999
  assign pick_offset = 16'(pick_position) * 16'd20;
  assign pick_low = fast_sum({2'b0, pick_start}, {2'b0, pick_offset}, 1'b0);
  assign pick_high = fast_sum({2'b0, pick_start}, {2'b0, pick_offset + 16'd5536}, 1'b0);
  assign pick_epoch = pick_high[16] ? pick_high[15:0] : pick_low[15:0];
  assign start_ok = replay_start && request_valid && replay_tag == request_tag && !cancel_request;
  assign refuse_ok = replay_refuse && request_valid && replay_tag == request_tag && !cancel_request;
  assign request_accumulated = bit_accumulated[request_bank][request_position];

  // pipeline: select, table, partial products, rotation, delta, update

  logic        p1_valid;
  logic        p1_replay;
  logic        p1_last;
  logic [3:0]  p1_lag;
  logic [7:0]  p1_i;
  logic [7:0]  p1_q;
  logic [5:0]  p1_index;
  logic        p1_negate;
  logic        p1_bank;
  logic        p1_overwrite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_replay <= 1'b0;
      p1_last <= 1'b0;
      p1_lag <= '0;
      p1_i <= '0;
      p1_q <= '0;
      p1_index <= '0;
      p1_negate <= 1'b0;
      p1_bank <= 1'b0;
      p1_overwrite <= 1'b0;
    end else begin
      p1_valid <= take_sum || (take_replay && !abandon);
      p1_replay <= in_replay;
      p1_last <= in_last;
      p1_lag <= in_lag;
      p1_i <= in_i;
      p1_q <= in_q;
      if (in_replay) begin
        p1_index <= history[in_slot];
        p1_negate <= !replay_value;
        p1_bank <= replay_bank;
        p1_overwrite <= 1'b0;
      end else if (head) begin
        p1_index <= head_index;
        p1_negate <= bit_init ? predicted_value : current_value;
        p1_bank <= new_span ? new_bank : open_bank;
        p1_overwrite <= new_span;
      end else begin
        p1_index <= current_index;
        p1_negate <= current_value;
        p1_bank <= current_bank;
        p1_overwrite <= current_overwrite;
      end
    end
  end

  logic              p2_valid;
  logic              p2_replay;
  logic              p2_last;
  logic [3:0]        p2_lag;
  logic signed [7:0] p2_i;
  logic signed [7:0] p2_q;
  logic signed [7:0] p2_cosine;
  logic signed [7:0] p2_sine;
  logic              p2_negate;
  logic              p2_bank;
  logic              p2_overwrite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_replay <= 1'b0;
      p2_last <= 1'b0;
      p2_lag <= '0;
      p2_i <= '0;
      p2_q <= '0;
      p2_cosine <= '0;
      p2_sine <= '0;
      p2_negate <= 1'b0;
      p2_bank <= 1'b0;
      p2_overwrite <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_replay <= p1_replay;
      p2_last <= p1_last;
      p2_lag <= p1_lag;
      p2_i <= p1_i;
      p2_q <= p1_q;
      p2_cosine <= cosine(p1_index);
      p2_sine <= cosine(p1_index + 6'd48);
      p2_negate <= p1_negate;
      p2_bank <= p1_bank;
      p2_overwrite <= p1_overwrite;
    end
  end

  // 8x8 products in two 8x4 halves, with the upper nibble of the table value signed
  logic               p3_valid;
  logic               p3_replay;
  logic               p3_last;
  logic [3:0]         p3_lag;
  logic signed [12:0] p3_ic_low;
  logic signed [11:0] p3_ic_high;
  logic signed [12:0] p3_qs_low;
  logic signed [11:0] p3_qs_high;
  logic signed [12:0] p3_qc_low;
  logic signed [11:0] p3_qc_high;
  logic signed [12:0] p3_is_low;
  logic signed [11:0] p3_is_high;
  logic               p3_negate;
  logic               p3_bank;
  logic               p3_overwrite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_replay <= 1'b0;
      p3_last <= 1'b0;
      p3_lag <= '0;
      p3_ic_low <= '0;
      p3_ic_high <= '0;
      p3_qs_low <= '0;
      p3_qs_high <= '0;
      p3_qc_low <= '0;
      p3_qc_high <= '0;
      p3_is_low <= '0;
      p3_is_high <= '0;
      p3_negate <= 1'b0;
      p3_bank <= 1'b0;
      p3_overwrite <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_replay <= p2_replay;
      p3_last <= p2_last;
      p3_lag <= p2_lag;
      p3_ic_low <= p2_i * $signed({1'b0, p2_cosine[3:0]});
      p3_ic_high <= p2_i * $signed(p2_cosine[7:4]);
      p3_qs_low <= p2_q * $signed({1'b0, p2_sine[3:0]});
      p3_qs_high <= p2_q * $signed(p2_sine[7:4]);
      p3_qc_low <= p2_q * $signed({1'b0, p2_cosine[3:0]});
      p3_qc_high <= p2_q * $signed(p2_cosine[7:4]);
      p3_is_low <= p2_i * $signed({1'b0, p2_sine[3:0]});
      p3_is_high <= p2_i * $signed(p2_sine[7:4]);
      p3_negate <= p2_negate;
      p3_bank <= p2_bank;
      p3_overwrite <= p2_overwrite;
    end
  end

  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;

  assign rotated_i = 17'(p3_ic_low) + (17'(p3_ic_high) <<< 4) + 17'(p3_qs_low) + (17'(p3_qs_high) <<< 4);
  assign rotated_q = 17'(p3_qc_low) + (17'(p3_qc_high) <<< 4) - 17'(p3_is_low) - (17'(p3_is_high) <<< 4);

  logic              p4_valid;
  logic              p4_replay;
  logic              p4_last;
  logic [3:0]        p4_lag;
  logic signed [8:0] p4_i;
  logic signed [8:0] p4_q;
  logic              p4_negate;
  logic              p4_bank;
  logic              p4_overwrite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_replay <= 1'b0;
      p4_last <= 1'b0;
      p4_lag <= '0;
      p4_i <= '0;
      p4_q <= '0;
      p4_negate <= 1'b0;
      p4_bank <= 1'b0;
      p4_overwrite <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
      p4_replay <= p3_replay;
      p4_last <= p3_last;
      p4_lag <= p3_lag;
      p4_i <= 9'(rotated_i >>> 7);
      p4_q <= 9'(rotated_q >>> 7);
      p4_negate <= p3_negate;
      p4_bank <= p3_bank;
      p4_overwrite <= p3_overwrite;
    end
  end

  // delta is s * rot for ingest and -2 * s * rot for a replay
  logic signed [9:0] scaled_i;
  logic signed [9:0] scaled_q;
  logic [15:0]       lag_select;

  assign scaled_i = p4_replay ? {p4_i, 1'b0} : 10'(p4_i);
  assign scaled_q = p4_replay ? {p4_q, 1'b0} : 10'(p4_q);
  assign lag_select = 16'b1 << p4_lag;

  logic              p5_complete;
  logic signed [9:0] p5_delta_i;
  logic signed [9:0] p5_delta_q;
  // write enables per bank in two copies (I and Q), read selects in four
  // copies (I low, I high, Q low, Q high) to keep the update within a cycle
  logic [1:0][1:0][15:0] p5_write;
  logic [1:0]            p5_written;
  logic [1:0][3:0][15:0] p5_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_complete <= 1'b0;
      p5_delta_i <= '0;
      p5_delta_q <= '0;
      p5_write <= '0;
      p5_written <= '0;
      p5_select <= '0;
    end else begin
      p5_complete <= p4_valid && p4_replay && p4_last;
      p5_delta_i <= p4_negate ? -scaled_i : scaled_i;
      p5_delta_q <= p4_negate ? -scaled_q : scaled_q;
      for (int bank = 0; bank < 2; bank++) begin
        p5_written[bank] <= p4_valid && p4_bank == 1'(bank);
        for (int copy = 0; copy < 2; copy++)
          p5_write[bank][copy] <= p4_valid && p4_bank == 1'(bank) ? lag_select : 16'd0;
        for (int copy = 0; copy < 4; copy++) begin
          if (p4_valid && p4_bank == 1'(bank))
            p5_select[bank][copy] <= p4_overwrite ? 16'd0 : lag_select;
          else if (out_read && closing_bank == 1'(bank))
            p5_select[bank][copy] <= 16'b1 << out_lag;
          else
            p5_select[bank][copy] <= 16'd0;
        end
      end
    end
  end

  // The delta is ten bits, so above bit 9 the sum is the read value, one more
  // or one less. Those three are formed beside the low adder and selected by
  // its carry and the delta's sign.
  function automatic logic [17:0] accumulate(input logic [17:0] value, input logic signed [9:0] delta);
    logic [17:0] low;
    logic [7:0]  high;
    logic [7:0]  up;
    logic [7:0]  down;
    low = fast_sum({8'b0, value[9:0]}, {8'b0, delta}, 1'b0);
    high = value[17:10];
    for (int index = 0; index < 8; index++) begin
      up[index] = high[index] ^ (&(high | ~((8'd1 << index) - 8'd1)));
      down[index] = high[index] ^ ~(|(high & ((8'd1 << index) - 8'd1)));
    end
    case ({low[10], delta[9]})
      2'b10: accumulate = {up, low[9:0]};
      2'b01: accumulate = {down, low[9:0]};
      default: accumulate = {high, low[9:0]};
    endcase
  endfunction

  // accumulators: one AND-OR read tree and one adder pair per bank
  logic [1:0][15:0][17:0] accumulator_i;
  logic [1:0][15:0][17:0] accumulator_q;
  logic [1:0][17:0]       read_i;
  logic [1:0][17:0]       read_q;
  logic [1:0][17:0]       update_i;
  logic [1:0][17:0]       update_q;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_i[bank] = '0;
      read_q[bank] = '0;
      for (int lag = 0; lag < 16; lag++) begin
        read_i[bank][8:0] = read_i[bank][8:0] | (accumulator_i[bank][lag][8:0] & {9{p5_select[bank][0][lag]}});
        read_i[bank][17:9] = read_i[bank][17:9] | (accumulator_i[bank][lag][17:9] & {9{p5_select[bank][1][lag]}});
        read_q[bank][8:0] = read_q[bank][8:0] | (accumulator_q[bank][lag][8:0] & {9{p5_select[bank][2][lag]}});
        read_q[bank][17:9] = read_q[bank][17:9] | (accumulator_q[bank][lag][17:9] & {9{p5_select[bank][3][lag]}});
      end
      update_i[bank] = accumulate(read_i[bank], p5_delta_i);
      update_q[bank] = accumulate(read_q[bank], p5_delta_q);
    end
  end

  // Each bank's I and Q accumulators are clocked only in the cycles that
  // write the bank. Their gates and the history's sit beside the lane's gate,
  // not below it, so that every flop is one gate from the root. Each enable
  // implies the lane's.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic clk_i;
    logic clk_q;

    dwo_clock_gate u_gate_i (
      .clk         (ungated_clk),
      .enable      (p5_written[bank]),
      .test_enable (test_enable),
      .gated_clk   (clk_i)
    );

    dwo_clock_gate u_gate_q (
      .clk         (ungated_clk),
      .enable      (p5_written[bank]),
      .test_enable (test_enable),
      .gated_clk   (clk_q)
    );

    logic [15:0][17:0] sums_i;
    logic [15:0][17:0] sums_q;

    always_ff @(posedge clk_i or negedge rst_n) begin
      if (!rst_n)
        sums_i <= '0;
      else
        for (int lag = 0; lag < 16; lag++)
          if (p5_write[bank][0][lag])
            sums_i[lag] <= update_i[bank];
    end

    always_ff @(posedge clk_q or negedge rst_n) begin
      if (!rst_n)
        sums_q <= '0;
      else
        for (int lag = 0; lag < 16; lag++)
          if (p5_write[bank][1][lag])
            sums_q[lag] <= update_q[bank];
    end

    assign accumulator_i[bank] = sums_i;
    assign accumulator_q[bank] = sums_q;
  end

  assign out_i = read_i[closing_bank];
  assign out_q = read_q[closing_bank];

  // slot history, clocked only when a lag 0 sum is in the input register
  logic history_clk;

  dwo_clock_gate u_history_gate (
    .clk         (ungated_clk),
    .enable      (head),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n)
      history <= '0;
    else if (take_head)
      history[head_slot] <= head_index;
  end

  // control state

  logic replay_done;

  assign replay_done = p5_complete && replay_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      epoch_taken <= 1'b0;
      expected_epoch <= '0;
      current_epoch <= '0;
      current_index <= '0;
      current_value <= 1'b0;
      current_position <= '0;
      current_bit_last <= 1'b0;
      current_span_last <= 1'b0;
      current_bank <= 1'b0;
      current_overwrite <= 1'b0;
      open_valid <= 1'b0;
      open_bank <= 1'b0;
      closing_valid <= 1'b0;
      closing_bank <= 1'b0;
      closing_released <= 1'b0;
      drop_pending <= 1'b0;
      bank_start <= '0;
      bank_first <= '0;
      bank_span_bits <= '0;
      bank_partial <= '0;
      bank_refused <= '0;
      bank_replayed <= '0;
      bank_dropped_before <= '0;
      bank_generation <= '0;
      bit_started <= '0;
      bit_value <= '0;
      bit_confirmed <= '0;
      bit_resolved <= '0;
      bit_want <= '0;
      bit_accumulated <= '0;
      bit_complete <= '0;
      queue_valid <= '0;
      queue_epoch <= '0;
      queue_bit <= '0;
      queue_victim <= '0;
      cleanup_valid <= 1'b0;
      cleanup_epoch <= '0;
      pick_valid <= 1'b0;
      pick_bank <= 1'b0;
      pick_position <= '0;
      pick_start <= '0;
      request_valid <= 1'b0;
      request_epoch <= '0;
      request_tag <= 1'b0;
      request_bank <= 1'b0;
      request_position <= '0;
      replay_live <= 1'b0;
      replay_bank <= 1'b0;
      replay_position <= '0;
      replay_value <= 1'b0;
      count_applied <= 1'b0;
      count_refused <= '0;
      count_dropped <= 1'b0;
      count_ignored <= '0;
      count_jump <= 1'b0;
    end else begin

      // counters
      count_applied <= replay_done && !abandon;
      count_refused <= 4'(ones(bit_want[closing_bank] & {5{cancel_closing}}))
                     + 4'(ones(bit_want[open_bank] & {5{cancel_open}}))
                     + 4'(abandon) + 4'(refuse_ok);
      count_dropped <= drop;
      count_ignored <= 2'(conf0_ignored) + 2'(conf2_valid && !(|conf_match));
      count_jump <= take_head && jump;

      // predictions
      if (cleanup_valid) begin
        for (int entry = 0; entry < 4; entry++) begin
          logic [16:0] distance;
          distance = {1'b0, cleanup_epoch} - {1'b0, queue_epoch[entry]};
          if (distance[16] ? distance < 17'd101072 : distance < 17'd30000)
            queue_valid[entry] <= 1'b0;
        end
      end
      cleanup_valid <= bit_init;
      cleanup_epoch <= head_bit_epoch;
      for (int entry = 0; entry < 4; entry++) begin
        if (bit_init && queue_match[entry])
          queue_valid[entry] <= 1'b0;
      end
      // taken even before the channel's enable is applied, and a full queue
      // gives up its entries in turn
      if (pred0_valid) begin
        logic placed;
        placed = 1'b0;
        for (int entry = 0; entry < 4; entry++) begin
          if (queue_valid[entry] && queue_epoch[entry] == pred0_epoch && !placed) begin
            queue_bit[entry] <= pred0_bit;
            placed = 1'b1;
          end
        end
        for (int entry = 0; entry < 4; entry++) begin
          if (!queue_valid[entry] && !placed) begin
            queue_valid[entry] <= 1'b1;
            queue_epoch[entry] <= pred0_epoch;
            queue_bit[entry] <= pred0_bit;
            placed = 1'b1;
          end
        end
        if (!placed) begin
          queue_epoch[queue_victim] <= pred0_epoch;
          queue_bit[queue_victim] <= pred0_bit;
          queue_victim <= queue_victim + 2'd1;
        end
      end

      // confirmations
      if (conf_take) begin
        bit_confirmed[conf_bank][conf_position] <= 1'b1;
        if (conf2_bit == bit_value[conf_bank][conf_position])
          bit_resolved[conf_bank][conf_position] <= 1'b1;
        else
          bit_want[conf_bank][conf_position] <= 1'b1;
      end

      // last epoch of a bit
      if (last_of_bit)
        bit_complete[current_bank][current_position] <= 1'b1;

      // requests
      if (!pick_valid && !request_valid && !replay_live && found) begin
        pick_valid <= 1'b1;
        pick_bank <= found_bank;
        pick_position <= found_position;
        pick_start <= bank_start[found_bank];
      end
      if (pick_valid) begin
        pick_valid <= 1'b0;
        if (bit_want[pick_bank][pick_position] && !(cancel_closing && pick_bank == closing_bank)
            && !(cancel_open && pick_bank == open_bank)) begin
          request_valid <= 1'b1;
          request_epoch <= pick_epoch;
          request_tag <= !request_tag;
          request_bank <= pick_bank;
          request_position <= pick_position;
        end
      end
      if (cancel_request)
        request_valid <= 1'b0;
      if (start_ok) begin
        request_valid <= 1'b0;
        bit_want[request_bank][request_position] <= 1'b0;
        replay_live <= 1'b1;
        replay_bank <= request_bank;
        replay_position <= request_position;
        replay_value <= bit_value[request_bank][request_position];
      end
      if (refuse_ok) begin
        request_valid <= 1'b0;
        bit_want[request_bank][request_position] <= 1'b0;
        bit_resolved[request_bank][request_position] <= 1'b1;
        bank_refused[request_bank] <= 1'b1;
      end

      // replay applied after its last sum is written
      if (replay_done) begin
        replay_live <= 1'b0;
        bit_value[replay_bank][replay_position] <= !replay_value;
        bit_resolved[replay_bank][replay_position] <= 1'b1;
        bank_replayed[replay_bank] <= 1'b1;
      end

      // release of the closing span
      // Bits still waiting for a replay are refused, and so resolved. They
      // are set one by one, because a replay that ends in this cycle sets
      // its own bit of the same bank.
      if (release_now) begin
        closing_released <= 1'b1;
        bit_want[closing_bank] <= '0;
        for (int position = 0; position < 5; position++)
          if (bit_want[closing_bank][position])
            bit_resolved[closing_bank][position] <= 1'b1;
        if (|bit_want[closing_bank])
          bank_refused[closing_bank] <= 1'b1;
      end
      if (out_done)
        closing_valid <= 1'b0;

      // drop of the closing span, flagged in the span that follows it
      if (drop) begin
        closing_valid <= 1'b0;
        if (open_valid && !discard)
          bank_dropped_before[open_bank] <= 1'b1;
        else if (!new_span)
          drop_pending <= 1'b1;
      end
      if (abandon)
        replay_live <= 1'b0;

      // disable or restart throws the open span away
      if (discard) begin
        open_valid <= 1'b0;
        bit_want[open_bank] <= '0;
        if (bank_dropped_before[open_bank] && !new_span)
          drop_pending <= 1'b1;
      end
      if (stop) begin
        running <= 1'b0;
        epoch_taken <= 1'b0;
      end
      if (head && !head_enable)
        epoch_taken <= 1'b0;

      // epoch taken
      if (take_head) begin
        running <= 1'b1;
        epoch_taken <= 1'b1;
        expected_epoch <= in_epoch_next;
        current_epoch <= in_epoch;
        current_index <= head_index;
        current_position <= head_position;
        current_bit_last <= head_bit_last;
        current_span_last <= head_span_last;
        current_bank <= new_span ? new_bank : open_bank;
        current_overwrite <= new_span;
        if (bit_init)
          current_value <= predicted_value;
      end
      if (restart) begin
        bit_accumulated <= '0;
      end

      // open span becomes the closing span
      if (advance) begin
        closing_valid <= 1'b1;
        closing_bank <= open_bank;
        closing_released <= 1'b0;
      end

      // new open span
      if (new_span) begin
        open_valid <= 1'b1;
        open_bank <= new_bank;
        drop_pending <= 1'b0;
        bank_start[new_bank] <= head_start;
        bank_first[new_bank] <= in_epoch;
        bank_span_bits[new_bank] <= head_span_bits;
        bank_partial[new_bank] <= restart;
        bank_refused[new_bank] <= 1'b0;
        bank_replayed[new_bank] <= 1'b0;
        bank_dropped_before[new_bank] <= drop_pending || (drop && restart) || (discard && bank_dropped_before[open_bank]);
        bank_generation[new_bank] <= !bank_generation[new_bank];
        bit_started[new_bank] <= '0;
        bit_confirmed[new_bank] <= '0;
        bit_resolved[new_bank] <= '0;
        bit_want[new_bank] <= '0;
        bit_accumulated[new_bank] <= '0;
        bit_complete[new_bank] <= '0;
      end

      // a bit starts, or a restart enters one part way
      if (bit_init) begin
        logic bank;
        bank = new_span ? new_bank : open_bank;
        bit_started[bank][head_position] <= 1'b1;
        bit_value[bank][head_position] <= predicted_value;
        bit_confirmed[bank][head_position] <= 1'b0;
        bit_resolved[bank][head_position] <= 1'b0;
        bit_want[bank][head_position] <= 1'b0;
        bit_accumulated[bank][head_position] <= head_bit_first;
        bit_complete[bank][head_position] <= 1'b0;
      end
    end
  end

  // span output and clock enable

  assign span_offer = closing_valid && closing_released && !(replay_live && replay_bank == closing_bank);
  assign span_epoch = bank_first[closing_bank];
  assign span_status = {bank_dropped_before[closing_bank], bank_replayed[closing_bank], bank_refused[closing_bank],
                        |closing_open_bits, bank_partial[closing_bank]};

  logic busy;
  logic incoming;

  assign busy = running || open_valid || closing_valid || replay_live || request_valid || pick_valid
             || in_valid || p1_valid || p2_valid || p3_valid || p4_valid || p5_complete || (|p5_write)
             || pred0_valid || conf0_valid || conf1_valid || conf2_valid || cleanup_valid
             || count_applied || (|count_refused) || count_dropped || (|count_ignored) || count_jump;
  assign incoming = own_sum || (replay_valid && replay_channel == 3'(CHANNEL))
                 || (pred_valid && pred_channel == 3'(CHANNEL)) || (conf_valid && conf_channel == 3'(CHANNEL))
                 || replay_start || replay_refuse || out_read || out_done;
  assign clock_enable = enabled || busy || incoming;

endmodule
