module dwo_subframe_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [4:0]  prn,
  input  logic        restart,

  output logic        ready,
  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic [15:0] bit_epoch,
  input  logic [15:0] bit_subframe_start,
  input  logic [3:0]  bit_word,
  input  logic [4:0]  bit_index,

  output logic        store_request,
  output logic [1:0]  store_macro,
  output logic [8:0]  store_address,
  output logic [23:0] store_data,
  input  logic        store_grant,

  output logic        anchor_valid,
  output logic [15:0] anchor_epoch,
  output logic [16:0] anchor_tow,
  output logic [2:0]  anchor_id,
  output logic [4:0]  anchor_page,
  output logic [2:0]  anchor_phase,

  output logic        word_stored,
  output logic        word_failed,
  output logic        word_discarded
);

  localparam logic [7:0] PREAMBLE = 8'b10001011;
  localparam logic [16:0] TOW_LAST = 17'd100799;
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

  // the HOW's count minus one, modulo 100,800
  function automatic logic [16:0] own_count(input logic [16:0] count);
    if (count == 17'd0)
      own_count = TOW_LAST;
    else if (count > TOW_WEEK)
      own_count = count - TOW_WEEK - 17'd1;
    else
      own_count = count - 17'd1;
  endfunction

  // bit collection
  logic        have_last;
  logic [15:0] last_epoch;
  logic [15:0] next_epoch;
  logic        contiguous;
  logic        collecting;
  logic [28:0] shift;
  logic        follows;
  logic        taken_last;
  logic [3:0]  taken_word;

  // word check
  logic        check;
  logic [29:0] check_bits;
  logic [3:0]  check_word;
  logic        check_follows;
  logic [15:0] check_start;
  logic        previous_d29;
  logic        previous_d30;
  logic        d29_star;
  logic        d30_star;
  logic [23:0] check_data;
  logic [5:0]  check_parity;
  logic        parity_ok;
  logic        preamble_ok;
  logic [2:0]  how_id;
  logic        id_ok;

  // subframe
  logic [23:0] word0_data;
  logic [23:0] how_data;
  logic        subframe_ok;
  logic [15:0] subframe_start;
  logic [2:0]  subframe_id;
  logic [1:0]  base_macro;
  logic [8:0]  base_address;

  // page of the own TOW count
  logic        page_busy;
  logic [3:0]  page_step;
  logic [16:0] page_remainder;
  logic [16:0] page_divisor;
  logic [4:0]  page;
  logic [16:0] own_tow;
  logic [1:0]  new_macro;
  logic [8:0]  new_address;

  logic        second_pending;

  assign next_epoch = (last_epoch >= 16'd59980) ? last_epoch - 16'd59980 : last_epoch + 16'd20;
  assign contiguous = have_last && (bit_epoch == next_epoch);

  assign ready = !check && !page_busy && !store_request && !second_pending;

  assign d29_star = (check_word == 4'd0) ? 1'b0 : previous_d29;
  assign d30_star = (check_word == 4'd0) ? 1'b0 : previous_d30;
  assign check_data = check_bits[29:6] ^ {24{d30_star}};
  assign check_parity = parity_bits(check_data, d29_star, d30_star);
  assign parity_ok = (check_parity == check_bits[5:0]);
  assign preamble_ok = (check_word != 4'd0) || (check_data[23:16] == PREAMBLE);
  assign how_id = check_data[4:2];
  assign id_ok = (check_word != 4'd1) || ((how_id != 3'd0) && (how_id <= 3'd5));

  always_comb begin
    if (subframe_id >= 3'd4) begin
      new_macro = 2'd2;
      new_address = ((subframe_id == 3'd5) ? 9'd250 : 9'd0) + 9'(page) * 9'd10;
    end else begin
      new_macro = {1'b0, prn[4]};
      new_address = {prn[3:0], 5'b00000} + (9'(subframe_id) - 9'd1) * 9'd10;
    end
  end

  always_comb begin
    if (page_step < 4'd10)
      page_divisor = 17'd125 << (4'd9 - page_step);
    else
      page_divisor = 17'd5 << (4'd14 - page_step);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_last <= 1'b0;
      last_epoch <= '0;
      collecting <= 1'b0;
      shift <= '0;
      follows <= 1'b0;
      taken_last <= 1'b0;
      taken_word <= '0;
      check <= 1'b0;
      check_bits <= '0;
      check_word <= '0;
      check_follows <= 1'b0;
      check_start <= '0;
      previous_d29 <= 1'b0;
      previous_d30 <= 1'b0;
      word0_data <= '0;
      how_data <= '0;
      subframe_ok <= 1'b0;
      subframe_start <= '0;
      subframe_id <= '0;
      base_macro <= '0;
      base_address <= '0;
      page_busy <= 1'b0;
      page_step <= '0;
      page_remainder <= '0;
      page <= '0;
      own_tow <= '0;
      second_pending <= 1'b0;
      store_request <= 1'b0;
      store_macro <= '0;
      store_address <= '0;
      store_data <= '0;
      anchor_valid <= 1'b0;
      anchor_epoch <= '0;
      anchor_tow <= '0;
      anchor_id <= '0;
      anchor_page <= '0;
      anchor_phase <= '0;
      word_stored <= 1'b0;
      word_failed <= 1'b0;
      word_discarded <= 1'b0;
    end else begin
      anchor_valid <= 1'b0;
      word_stored <= 1'b0;
      word_failed <= 1'b0;
      word_discarded <= 1'b0;

      // store writes
      if (store_request && store_grant) begin
        word_stored <= 1'b1;
        if (second_pending) begin
          second_pending <= 1'b0;
          store_address <= base_address + 9'd1;
          store_data <= how_data;
        end else begin
          store_request <= 1'b0;
        end
      end

      if (restart || !enable) begin
        have_last <= 1'b0;
        collecting <= 1'b0;
        taken_last <= 1'b0;
        check <= 1'b0;
        subframe_ok <= 1'b0;
        page_busy <= 1'b0;
      end else begin

        // collect bits by their place in the subframe
        if (bit_valid) begin
          have_last <= 1'b1;
          last_epoch <= bit_epoch;
          taken_last <= 1'b0;
          if (bit_index == 5'd0) begin
            collecting <= 1'b1;
            shift <= {28'd0, bit_value};
            follows <= taken_last && contiguous && (taken_word + 4'd1 == bit_word);
          end else if (collecting && contiguous) begin
            shift <= {shift[27:0], bit_value};
            if (bit_index == 5'd29) begin
              collecting <= 1'b0;
              check <= 1'b1;
              check_bits <= {shift, bit_value};
              check_word <= bit_word;
              check_follows <= follows;
              check_start <= bit_subframe_start;
            end
          end else begin
            collecting <= 1'b0;
          end
        end

        // parity, preamble and order of a whole word
        if (check) begin
          check <= 1'b0;
          if (check_word <= 4'd1)
            subframe_ok <= 1'b0;
          if ((check_word != 4'd0) && !check_follows) begin
            word_discarded <= 1'b1;
          end else if (!parity_ok || !preamble_ok) begin
            word_failed <= 1'b1;
          end else if (id_ok) begin
            taken_last <= 1'b1;
            taken_word <= check_word;
            previous_d29 <= check_bits[1];
            previous_d30 <= check_bits[0];
            if (check_word == 4'd0) begin
              word0_data <= check_data;
            end else if (check_word == 4'd1) begin
              how_data <= check_data;
              subframe_start <= check_start;
              subframe_id <= how_id;
              own_tow <= own_count(check_data[23:7]);
              page_remainder <= own_count(check_data[23:7]);
              page_step <= '0;
              page <= '0;
              page_busy <= 1'b1;
            end else if (subframe_ok) begin
              store_request <= 1'b1;
              store_macro <= base_macro;
              store_address <= base_address + 9'(check_word);
              store_data <= check_data;
            end
          end
        end

        // page, then the anchor and the held words 0 and 1
        if (page_busy) begin
          if (page_step == 4'd15) begin
            page_busy <= 1'b0;
            subframe_ok <= 1'b1;
            base_macro <= new_macro;
            base_address <= new_address;
            store_request <= 1'b1;
            store_macro <= new_macro;
            store_address <= new_address;
            store_data <= word0_data;
            second_pending <= 1'b1;
            anchor_valid <= 1'b1;
            anchor_epoch <= subframe_start;
            anchor_tow <= own_tow;
            anchor_id <= subframe_id;
            anchor_page <= page;
            anchor_phase <= page_remainder[2:0];
          end else begin
            page_step <= page_step + 4'd1;
            if (page_remainder >= page_divisor)
              page_remainder <= page_remainder - page_divisor;
            if (page_step >= 4'd10)
              page <= {page[3:0], page_remainder >= page_divisor};
          end
        end
      end
    end
  end

endmodule
