module dwo_track_in #(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      trk_valid,
  output logic                      trk_ready,
  input  logic [2:0]                trk_channel,
  input  logic                      trk_bit,
  input  logic [15:0]               trk_epoch,

  input  logic                      cfg_valid,
  output logic                      cfg_take,
  input  logic [21:0]               cfg_data,
  input  logic                      cfg_clear,

  output logic                      conf_valid,
  input  logic                      conf_ready,
  output logic [19:0]               conf_data,
  input  logic                      conf_running,

  output logic [CHANNELS-1:0]       channel_enable,
  output logic [CHANNELS-1:0][4:0]  channel_prn,
  output logic [CHANNELS-1:0]       channel_restart,

  input  logic [CHANNELS-1:0]       decoder_ready,
  output logic [CHANNELS-1:0]       bit_valid,
  output logic                      bit_value,
  output logic [15:0]               bit_epoch,
  output logic                      bit_first,
  output logic [15:0]               bit_subframe_start,
  output logic [3:0]                bit_word,
  output logic [4:0]                bit_index,

  input  logic [CHANNELS-1:0]       word_stored,
  input  logic [CHANNELS-1:0]       word_failed,
  input  logic [CHANNELS-1:0]       word_discarded,
  input  logic                      prediction_sent,

  input  logic                      stat_ready,
  output logic                      stat_load,
  output logic [63:0]               stat_data
);

  // configuration copy
  logic [CHANNELS-1:0][12:0] channel_sf_phase;
  logic [2:0]                cfg_channel;
  logic                      cfg_changed;
  logic                      cfg_write;
  logic [21:0]               cfg_word;

  // held confirmation
  logic        held;
  logic        channel_known;
  logic [2:0]  held_channel;
  logic        held_bit;
  logic [15:0] held_epoch;
  logic        conf_pending;
  logic        decoder_pending;

  // place in the subframe
  logic [3:0]  step;
  logic [15:0] remainder;
  logic [15:0] divisor;
  logic [12:0] sf_phase;
  logic [15:0] subframe_start;
  logic [3:0]  word;
  logic [4:0]  index;

  // counters
  logic [15:0] count_stored;
  logic [15:0] count_failed;
  logic [15:0] count_predicted;
  logic [15:0] count_discarded;

  // the copy has no reset of its own domain and follows presetn instead
  assign cfg_channel = cfg_data[21:19];
  assign cfg_take = cfg_valid;

  // The word and its write are taken on the take edge into flops without a
  // reset and copied on the next edge, so that a reset asserted at the take
  // leaves the copy wholly old or wholly new. The restart still compares the
  // mirror's word, which stays until the mirror's next load.
  always_ff @(posedge clk) begin
    cfg_write <= cfg_valid && !cfg_clear;
    cfg_word <= cfg_data;
  end

  always_ff @(posedge clk) begin
    if (cfg_clear) begin
      channel_sf_phase <= '0;
      channel_prn <= '0;
      channel_enable <= '0;
    end else if (cfg_write && (int'(cfg_word[21:19]) < CHANNELS)) begin
      channel_sf_phase[cfg_word[21:19]] <= cfg_word[12:0];
      channel_prn[cfg_word[21:19]] <= cfg_word[17:13];
      channel_enable[cfg_word[21:19]] <= cfg_word[18];
    end
  end

  assign cfg_changed = (channel_sf_phase[cfg_channel] != cfg_data[12:0])
                    || (channel_prn[cfg_channel] != cfg_data[17:13])
                    || (channel_enable[cfg_channel] != cfg_data[18]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_restart <= '0;
    end else begin
      channel_restart <= '0;
      if (cfg_write && !cfg_clear && cfg_changed && (int'(cfg_channel) < CHANNELS))
        channel_restart[cfg_channel] <= 1'b1;
    end
  end

  // capture; a bit for a channel that the block lacks is taken and dropped
  assign channel_known = int'(trk_channel) < CHANNELS;

  assign conf_valid = held && conf_pending && conf_running;
  assign conf_data = {held_channel, held_bit, held_epoch};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_ready <= 1'b0;
      held <= 1'b0;
      held_channel <= '0;
      held_bit <= 1'b0;
      held_epoch <= '0;
      conf_pending <= 1'b0;
    end else if (!held) begin
      trk_ready <= !trk_valid || !trk_ready || !channel_known;
      if (trk_valid && trk_ready && channel_known) begin
        held <= 1'b1;
        held_channel <= trk_channel;
        held_bit <= trk_bit;
        held_epoch <= trk_epoch;
        conf_pending <= 1'b1;
      end
    end else begin
      // a stopped confirmation crossing leaves the bit to the decoder alone
      if (conf_pending && (conf_ready || !conf_running))
        conf_pending <= 1'b0;
      if (!conf_pending && !decoder_pending) begin
        held <= 1'b0;
        trk_ready <= 1'b1;
      end
    end
  end

  // epoch to bit and word of the subframe
  always_comb begin
    case (step)
      4'd1: divisor = 16'd48000;
      4'd2: divisor = 16'd24000;
      4'd3: divisor = 16'd12000;
      4'd4: divisor = 16'd6000;
      4'd5: divisor = 16'd4800;
      4'd6: divisor = 16'd2400;
      4'd7: divisor = 16'd1200;
      4'd8: divisor = 16'd600;
      4'd9: divisor = 16'd320;
      4'd10: divisor = 16'd160;
      4'd11: divisor = 16'd80;
      4'd12: divisor = 16'd40;
      default: divisor = 16'd20;
    endcase
  end

  assign sf_phase = channel_sf_phase[held_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_pending <= 1'b0;
      step <= '0;
      remainder <= '0;
      subframe_start <= '0;
      word <= '0;
      index <= '0;
      bit_valid <= '0;
      bit_value <= 1'b0;
      bit_epoch <= '0;
      bit_first <= 1'b0;
      bit_subframe_start <= '0;
      bit_word <= '0;
      bit_index <= '0;
    end else begin
      bit_valid <= '0;
      if (!held) begin
        decoder_pending <= trk_valid && trk_ready && channel_known;
        step <= '0;
        word <= '0;
        index <= '0;
      end else if (decoder_pending) begin
        if (step == 4'd0) begin
          remainder <= (held_epoch >= 16'(sf_phase)) ? held_epoch - 16'(sf_phase) : held_epoch + 16'd60000 - 16'(sf_phase);
          step <= step + 4'd1;
        end else if (step <= 4'd13) begin
          if (remainder >= divisor)
            remainder <= remainder - divisor;
          if ((step >= 4'd5) && (step <= 4'd8))
            word <= {word[2:0], remainder >= divisor};
          if (step >= 4'd9)
            index <= {index[3:0], remainder >= divisor};
          if (step == 4'd5)
            subframe_start <= (held_epoch >= remainder) ? held_epoch - remainder : held_epoch + 16'd60000 - remainder;
          step <= step + 4'd1;
        end else if (decoder_ready[held_channel]) begin
          decoder_pending <= 1'b0;
          bit_valid[held_channel] <= 1'b1;
          bit_value <= held_bit;
          bit_epoch <= held_epoch;
          bit_first <= remainder == 16'd0;
          bit_subframe_start <= subframe_start;
          bit_word <= word;
          bit_index <= index;
        end
      end
    end
  end

  // one increment a cycle is enough, because bits and store accesses are
  // served one at a time and so no two decoders report together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_stored <= '0;
      count_failed <= '0;
      count_predicted <= '0;
      count_discarded <= '0;
    end else begin
      if (|word_stored)
        count_stored <= count_stored + 16'd1;
      if (|word_failed)
        count_failed <= count_failed + 16'd1;
      if (prediction_sent)
        count_predicted <= count_predicted + 16'd1;
      if (|word_discarded)
        count_discarded <= count_discarded + 16'd1;
    end
  end

  assign stat_load = stat_ready;
  assign stat_data = {count_discarded, count_predicted, count_failed, count_stored};

endmodule
