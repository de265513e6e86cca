module dwo_predictor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [4:0]  prn,
  input  logic        restart,
  input  logic        sending,

  input  logic        bit_valid,
  input  logic [15:0] bit_epoch,

  input  logic        anchor_valid,
  input  logic [15:0] anchor_epoch,
  input  logic [16:0] anchor_tow,
  input  logic [2:0]  anchor_id,
  input  logic [4:0]  anchor_page,
  input  logic [2:0]  anchor_phase,

  input  logic        store_written,

  output logic        read_request,
  output logic [1:0]  read_macro,
  output logic [8:0]  read_address,
  input  logic        read_grant,
  input  logic        read_done,
  input  logic [23:0] read_data,
  input  logic        read_word_valid,

  output logic        out_valid,
  output logic [15:0] out_epoch,
  output logic        out_bit,
  input  logic        out_ready
);

  localparam logic [16:0] TOW_WEEK = 17'd100800;

  function automatic logic [5:0] parity_bits(
    input logic [23:0] data,
    input logic        d29_star,
    input logic        d30_star
  );
    parity_bits[5] = d29_star ^ (^(data & 24'hec7cd2));
    parity_bits[4] = d30_star ^ (^(data & 24'h763e69));
    parity_bits[3] = d29_star ^ (^(data & 24'hbb1f34));
    parity_bits[2] = d30_star ^ (^(data & 24'h5d8f9a));
    parity_bits[1] = d30_star ^ (^(data & 24'haec7cd));
    parity_bits[0] = d29_star ^ (^(data & 24'h2dea27));
  endfunction

  function automatic logic [15:0] epoch_add(input logic [15:0] epoch, input logic [15:0] offset);
    logic [16:0] sum;
    sum = {1'b0, epoch} + {1'b0, offset};
    epoch_add = (sum >= 17'd60000) ? 16'(sum - 17'd60000) : sum[15:0];
  endfunction

  function automatic logic [15:0] epoch_sub(input logic [15:0] a, input logic [15:0] b);
    epoch_sub = (a >= b) ? a - b : a + 16'd60000 - b;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    SUBFRAME,
    LOOKUP,
    FETCH,
    RECEIVE,
    EMIT
  } state_t;

  state_t state;

  // anchor
  logic        anchored;
  logic [15:0] a_epoch;
  logic [16:0] a_tow;
  logic [2:0]  a_id;
  logic [4:0]  a_page;
  logic [2:0]  a_phase;

  // bits to send
  logic        sent_valid;
  logic        work_valid;
  logic [15:0] next_bit;
  logic [15:0] target;
  logic [15:0] ahead;
  logic [15:0] behind;

  // position of the bit in the anchor's subframes
  logic [15:0] work_bit;
  logic [15:0] distance;
  logic [15:0] remainder;
  logic [15:0] divisor;
  logic [3:0]  step;
  logic [2:0]  frame;
  logic [3:0]  word;
  logic [4:0]  index;

  // predicted subframe
  logic [17:0] tow_sum;
  logic [16:0] tow_next;
  logic [3:0]  id_sum;
  logic [2:0]  sf_id;
  logic [4:0]  sf_page;
  logic [3:0]  phase_sum;
  logic [5:0]  page_sum;
  logic [1:0]  word_macro;
  logic [8:0]  word_base;

  // last word rebuilt, with the parity bits of the word before it
  logic        cache_valid;
  logic [2:0]  cache_frame;
  logic [3:0]  cache_word;
  logic [23:0] cache_data;
  logic        cache_d29_star;
  logic        cache_d30_star;
  logic        chain_stale;
  logic [5:0]  cache_parity;
  logic [29:0] transmitted;

  logic [3:0]  fetch_word;
  logic        fetch_d29_star;
  logic        fetch_d30_star;
  logic [23:0] rebuilt;
  logic [23:0] how_fields;
  logic        how_d24;
  logic        how_d23;

  assign ahead = epoch_sub(target, next_bit);
  assign behind = epoch_sub(bit_epoch, next_bit);

  always_comb begin
    case (step)
      4'd0: divisor = 16'd24000;
      4'd1: divisor = 16'd12000;
      4'd2: divisor = 16'd6000;
      4'd3: divisor = 16'd4800;
      4'd4: divisor = 16'd2400;
      4'd5: divisor = 16'd1200;
      4'd6: divisor = 16'd600;
      4'd7: divisor = 16'd320;
      4'd8: divisor = 16'd160;
      4'd9: divisor = 16'd80;
      4'd10: divisor = 16'd40;
      default: divisor = 16'd20;
    endcase
  end

  // subframe TOW, ID and page of frame n after the anchor
  always_comb begin
    tow_sum = {1'b0, a_tow} + 18'(frame) + 18'd1;
    tow_next = (tow_sum >= {1'b0, TOW_WEEK}) ? 17'(tow_sum - {1'b0, TOW_WEEK}) : tow_sum[16:0];
    id_sum = {1'b0, a_id} - 4'd1 + {1'b0, frame};
    sf_id = (id_sum >= 4'd5) ? 3'(id_sum - 4'd5) + 3'd1 : id_sum[2:0] + 3'd1;
    phase_sum = {1'b0, a_phase} + {1'b0, frame};
    page_sum = {1'b0, a_page} + ((phase_sum >= 4'd5) ? 6'd1 : 6'd0);
    if (({1'b0, a_tow} + 18'(frame)) >= {1'b0, TOW_WEEK})
      sf_page = 5'd0;
    else if (page_sum >= 6'd25)
      sf_page = 5'(page_sum - 6'd25);
    else
      sf_page = page_sum[4:0];
  end

  always_comb begin
    cache_parity = parity_bits(cache_data, cache_d29_star, cache_d30_star);
    transmitted = {cache_data ^ {24{cache_d30_star}}, cache_parity};
    how_fields = {tow_next, read_data[6:5], sf_id, 2'b00};
    how_d24 = fetch_d30_star ^ (^(how_fields & 24'haec7cd));
    how_d23 = fetch_d29_star ^ (^({how_fields[23:1], how_d24} & 24'h2dea27));
    rebuilt = (fetch_word == 4'd1) ? {how_fields[23:2], how_d23, how_d24} : read_data;
  end

  // anchors from the decoder, taken also while the crossing is flushed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchored <= 1'b0;
      a_epoch <= '0;
      a_tow <= '0;
      a_id <= '0;
      a_page <= '0;
      a_phase <= '0;
    end else if (restart || !enable) begin
      anchored <= 1'b0;
    end else if (anchor_valid) begin
      anchored <= 1'b1;
      a_epoch <= anchor_epoch;
      a_tow <= anchor_tow;
      a_id <= anchor_id;
      a_page <= anchor_page;
      a_phase <= anchor_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sent_valid <= 1'b0;
      work_valid <= 1'b0;
      next_bit <= '0;
      target <= '0;
      work_bit <= '0;
      distance <= '0;
      remainder <= '0;
      step <= '0;
      frame <= '0;
      word <= '0;
      index <= '0;
      word_macro <= '0;
      word_base <= '0;
      cache_valid <= 1'b0;
      cache_frame <= '0;
      cache_word <= '0;
      cache_data <= '0;
      cache_d29_star <= 1'b0;
      cache_d30_star <= 1'b0;
      chain_stale <= 1'b0;
      fetch_word <= '0;
      fetch_d29_star <= 1'b0;
      fetch_d30_star <= 1'b0;
      read_request <= 1'b0;
      read_macro <= '0;
      read_address <= '0;
      out_valid <= 1'b0;
      out_epoch <= '0;
      out_bit <= 1'b0;
    end else if (restart || !enable || !sending) begin
      state <= IDLE;
      sent_valid <= 1'b0;
      work_valid <= 1'b0;
      read_request <= 1'b0;
      out_valid <= 1'b0;
      cache_valid <= 1'b0;
    end else begin

      // each confirmed bit moves the target three bits ahead
      if (bit_valid) begin
        target <= epoch_add(bit_epoch, 16'd60);
        work_valid <= 1'b1;
        sent_valid <= 1'b1;
        if (!sent_valid || (behind < 16'd30000))
          next_bit <= epoch_add(bit_epoch, 16'd20);
      end

      case (state)
        IDLE: begin
          if (work_valid && !bit_valid && !anchor_valid && (ahead < 16'd30000)) begin
            work_bit <= next_bit;
            next_bit <= epoch_add(next_bit, 16'd20);
            distance <= epoch_sub(next_bit, a_epoch);
            remainder <= epoch_sub(next_bit, a_epoch);
            step <= '0;
            frame <= '0;
            word <= '0;
            index <= '0;
            if (anchored)
              state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (distance >= 16'd30000) begin
            state <= IDLE;
          end else begin
            if (remainder >= divisor)
              remainder <= remainder - divisor;
            if (step <= 4'd2)
              frame <= {frame[1:0], remainder >= divisor};
            else if (step <= 4'd6)
              word <= {word[2:0], remainder >= divisor};
            else
              index <= {index[3:0], remainder >= divisor};
            step <= step + 4'd1;
            if (step == 4'd11)
              state <= SUBFRAME;
          end
        end

        SUBFRAME: begin
          if (sf_id >= 3'd4) begin
            word_macro <= 2'd2;
            word_base <= ((sf_id == 3'd5) ? 9'd250 : 9'd0) + 9'(sf_page) * 9'd10;
          end else begin
            word_macro <= {1'b0, prn[4]};
            word_base <= {prn[3:0], 5'b00000} + (9'(sf_id) - 9'd1) * 9'd10;
          end
          state <= LOOKUP;
        end

        // start from the cached word, word 2 or word 0
        LOOKUP: begin
          if (cache_valid && (cache_frame == frame) && (cache_word == word)) begin
            state <= EMIT;
          end else begin
            state <= FETCH;
            read_request <= 1'b1;
            read_macro <= word_macro;
            chain_stale <= 1'b0;
            if (cache_valid && (cache_frame == frame) && (cache_word < word)) begin
              fetch_word <= cache_word + 4'd1;
              fetch_d29_star <= cache_parity[1];
              fetch_d30_star <= cache_parity[0];
              read_address <= word_base + 9'(cache_word) + 9'd1;
            end else if (word >= 4'd2) begin
              fetch_word <= 4'd2;
              fetch_d29_star <= 1'b0;
              fetch_d30_star <= 1'b0;
              read_address <= word_base + 9'd2;
            end else begin
              fetch_word <= 4'd0;
              fetch_d29_star <= 1'b0;
              fetch_d30_star <= 1'b0;
              read_address <= word_base;
            end
          end
        end

        FETCH: begin
          if (read_grant) begin
            read_request <= 1'b0;
            state <= RECEIVE;
          end
        end

        RECEIVE: begin
          if (read_done) begin
            if (!read_word_valid) begin
              cache_valid <= 1'b0;
              state <= IDLE;
            end else if (chain_stale) begin
              cache_valid <= 1'b0;
              state <= LOOKUP;
            end else begin
              cache_valid <= 1'b1;
              cache_frame <= frame;
              cache_word <= fetch_word;
              cache_data <= rebuilt;
              cache_d29_star <= fetch_d29_star;
              cache_d30_star <= fetch_d30_star;
              if (fetch_word == word)
                state <= EMIT;
              else
                state <= LOOKUP;
            end
          end
        end

        default: begin
          if (!out_valid) begin
            out_valid <= 1'b1;
            out_epoch <= work_bit;
            out_bit <= transmitted[5'd29 - index];
          end else if (out_ready) begin
            out_valid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase

      // a new anchor renames the frames, so a bit still being looked up
      // starts again under it
      if (anchor_valid) begin
        cache_valid <= 1'b0;
        if ((state != IDLE) && (state != EMIT)) begin
          state <= IDLE;
          read_request <= 1'b0;
          next_bit <= work_bit;
        end
      end

      // A store write may replace a word of the chain, so the cache is
      // dropped and a walk that has read part of the chain starts over.
      if (store_written) begin
        cache_valid <= 1'b0;
        chain_stale <= 1'b1;
      end
    end
  end

endmodule
