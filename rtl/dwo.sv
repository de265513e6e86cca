module dwo #(
  parameter int CHANNELS = 4,
  parameter int SCAN_CHAINS = 24
) (
  input  logic                   clk_smp,
  input  logic                   clk_msg,
  input  logic                   pclk,
  input  logic                   rst_smp_n,
  input  logic                   rst_msg_n,
  input  logic                   presetn,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   cor_valid,
  output logic                   cor_ready,
  input  logic [2:0]             cor_channel,
  input  logic [3:0]             cor_lag,
  input  logic [7:0]             cor_i,
  input  logic [7:0]             cor_q,
  input  logic [15:0]            cor_epoch,

  output logic                   obuf_valid,
  input  logic                   obuf_ready,
  output logic [2:0]             obuf_channel,
  output logic [3:0]             obuf_lag,
  output logic [17:0]            obuf_i,
  output logic [17:0]            obuf_q,
  output logic [15:0]            obuf_epoch,
  output logic                   obuf_last,
  output logic [4:0]             obuf_status,

  input  logic                   trk_valid,
  output logic                   trk_ready,
  input  logic [2:0]             trk_channel,
  input  logic                   trk_bit,
  input  logic [15:0]            trk_epoch,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  // domain resets
  // Each chain is as long as the K of its domain, the number of own edges
  // by which every partner has isolated its end before the state that it
  // samples is cleared.
  logic rst_smp_sync_n;
  logic rst_msg_sync_n;
  logic presetn_sync_n;
  logic smp_state_clear;
  logic msg_state_clear;
  logic pclk_state_clear;

  dwo_reset_sync #(
    .STAGES (8)
  ) u_rst_smp_sync (
    .clk         (clk_smp),
    .rst_n       (rst_smp_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_smp_sync_n),
    .state_clear (smp_state_clear)
  );

  dwo_reset_sync #(
    .STAGES (5)
  ) u_rst_msg_sync (
    .clk         (clk_msg),
    .rst_n       (rst_msg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_msg_sync_n),
    .state_clear (msg_state_clear)
  );

  dwo_reset_sync #(
    .STAGES (3)
  ) u_presetn_sync (
    .clk         (pclk),
    .rst_n       (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (presetn_sync_n),
    .state_clear (pclk_state_clear)
  );

  // chains are stitched in the layout, so the ports stay unread and low here
  assign scan_out = '0;

  // prediction crossing, clk_msg to clk_smp
  logic        pred_valid;
  logic        pred_ready;
  logic [19:0] pred_data;
  logic        pred_running;
  logic        pred_smp_valid;
  logic        pred_smp_ready;
  logic [19:0] pred_smp_data;
  logic        pred_smp_running;

  dwo_cdc_fifo #(
    .WIDTH (20),
    .DEPTH (8)
  ) u_pred_fifo (
    .test_mode        (test_mode),
    .wr_clk           (clk_msg),
    .wr_rst_n         (rst_msg_sync_n),
    .wr_state_clear   (msg_state_clear),
    .wr_partner_rst_n (rst_smp_n),
    .wr_valid         (pred_valid),
    .wr_ready         (pred_ready),
    .wr_data          (pred_data),
    .wr_running       (pred_running),
    .rd_clk           (clk_smp),
    .rd_rst_n         (rst_smp_sync_n),
    .rd_state_clear   (smp_state_clear),
    .rd_partner_rst_n (rst_msg_n),
    .rd_valid         (pred_smp_valid),
    .rd_ready         (pred_smp_ready),
    .rd_data          (pred_smp_data),
    .rd_running       (pred_smp_running)
  );

  // confirmation crossing, clk_msg to clk_smp
  logic        conf_valid;
  logic        conf_ready;
  logic [19:0] conf_data;
  logic        conf_running;
  logic        conf_smp_valid;
  logic        conf_smp_ready;
  logic [19:0] conf_smp_data;
  logic        conf_smp_running;

  dwo_cdc_fifo #(
    .WIDTH (20),
    .DEPTH (8)
  ) u_conf_fifo (
    .test_mode        (test_mode),
    .wr_clk           (clk_msg),
    .wr_rst_n         (rst_msg_sync_n),
    .wr_state_clear   (msg_state_clear),
    .wr_partner_rst_n (rst_smp_n),
    .wr_valid         (conf_valid),
    .wr_ready         (conf_ready),
    .wr_data          (conf_data),
    .wr_running       (conf_running),
    .rd_clk           (clk_smp),
    .rd_rst_n         (rst_smp_sync_n),
    .rd_state_clear   (smp_state_clear),
    .rd_partner_rst_n (rst_msg_n),
    .rd_valid         (conf_smp_valid),
    .rd_ready         (conf_smp_ready),
    .rd_data          (conf_smp_data),
    .rd_running       (conf_smp_running)
  );

  // configuration to clk_smp, pclk to clk_smp
  logic         smp_cfg_ready;
  logic         smp_cfg_load;
  logic [131:0] smp_cfg_data;
  logic         smp_cfg_flushed;
  logic         smp_cfg_running;
  logic         cfg_smp_valid;
  logic         cfg_smp_take;
  logic [131:0] cfg_smp_data;
  logic         cfg_smp_clear;
  logic         cfg_smp_running;

  dwo_cdc_mirror #(
    .WIDTH (132)
  ) u_smp_cfg_mirror (
    .test_mode              (test_mode),
    .src_clk                (pclk),
    .src_rst_n              (presetn_sync_n),
    .src_state_clear        (pclk_state_clear),
    .src_partner_rst_n      (rst_smp_n),
    .src_ready              (smp_cfg_ready),
    .src_load               (smp_cfg_load),
    .src_data               (smp_cfg_data),
    .src_flushed            (smp_cfg_flushed),
    .src_running            (smp_cfg_running),
    .dst_clk                (clk_smp),
    .dst_rst_n              (rst_smp_sync_n),
    .dst_state_clear        (smp_state_clear),
    .dst_partner_rst_n      (presetn),
    .dst_valid              (cfg_smp_valid),
    .dst_take               (cfg_smp_take),
    .dst_data               (cfg_smp_data),
    .dst_partner_reset_seen (cfg_smp_clear),
    .dst_running            (cfg_smp_running)
  );

  // configuration to clk_msg, pclk to clk_msg
  logic        msg_cfg_ready;
  logic        msg_cfg_load;
  logic [21:0] msg_cfg_data;
  logic        msg_cfg_flushed;
  logic        msg_cfg_running;
  logic        cfg_msg_running;
  logic        cfg_msg_valid;
  logic        cfg_msg_take;
  logic [21:0] cfg_msg_data;
  logic        cfg_msg_clear;

  dwo_cdc_mirror #(
    .WIDTH (22)
  ) u_msg_cfg_mirror (
    .test_mode              (test_mode),
    .src_clk                (pclk),
    .src_rst_n              (presetn_sync_n),
    .src_state_clear        (pclk_state_clear),
    .src_partner_rst_n      (rst_msg_n),
    .src_ready              (msg_cfg_ready),
    .src_load               (msg_cfg_load),
    .src_data               (msg_cfg_data),
    .src_flushed            (msg_cfg_flushed),
    .src_running            (msg_cfg_running),
    .dst_clk                (clk_msg),
    .dst_rst_n              (rst_msg_sync_n),
    .dst_state_clear        (msg_state_clear),
    .dst_partner_rst_n      (presetn),
    .dst_valid              (cfg_msg_valid),
    .dst_take               (cfg_msg_take),
    .dst_data               (cfg_msg_data),
    .dst_partner_reset_seen (cfg_msg_clear),
    .dst_running            (cfg_msg_running)
  );

  // status from clk_smp, clk_smp to pclk
  logic         stat_smp_ready;
  logic         stat_smp_load;
  logic [112:0] stat_smp_data;
  logic         stat_smp_flushed;
  logic         stat_smp_running;
  logic         smp_stat_valid;
  logic         smp_stat_take;
  logic [112:0] smp_stat_data;
  logic         smp_stat_running;

  dwo_cdc_mirror #(
    .WIDTH (113)
  ) u_smp_stat_mirror (
    .test_mode              (test_mode),
    .src_clk                (clk_smp),
    .src_rst_n              (rst_smp_sync_n),
    .src_state_clear        (smp_state_clear),
    .src_partner_rst_n      (presetn),
    .src_ready              (stat_smp_ready),
    .src_load               (stat_smp_load),
    .src_data               (stat_smp_data),
    .src_flushed            (stat_smp_flushed),
    .src_running            (stat_smp_running),
    .dst_clk                (pclk),
    .dst_rst_n              (presetn_sync_n),
    .dst_state_clear        (pclk_state_clear),
    .dst_partner_rst_n      (rst_smp_n),
    .dst_valid              (smp_stat_valid),
    .dst_take               (smp_stat_take),
    .dst_data               (smp_stat_data),
    .dst_partner_reset_seen (),
    .dst_running            (smp_stat_running)
  );

  // status from clk_msg, clk_msg to pclk
  logic        stat_msg_ready;
  logic        stat_msg_load;
  logic [63:0] stat_msg_data;
  logic        msg_stat_valid;
  logic        msg_stat_take;
  logic [63:0] msg_stat_data;
  logic        msg_stat_running;
  logic        stat_msg_running;

  dwo_cdc_mirror #(
    .WIDTH (64)
  ) u_msg_stat_mirror (
    .test_mode              (test_mode),
    .src_clk                (clk_msg),
    .src_rst_n              (rst_msg_sync_n),
    .src_state_clear        (msg_state_clear),
    .src_partner_rst_n      (presetn),
    .src_ready              (stat_msg_ready),
    .src_load               (stat_msg_load),
    .src_data               (stat_msg_data),
    .src_flushed            (),
    .src_running            (stat_msg_running),
    .dst_clk                (pclk),
    .dst_rst_n              (presetn_sync_n),
    .dst_state_clear        (pclk_state_clear),
    .dst_partner_rst_n      (rst_msg_n),
    .dst_valid              (msg_stat_valid),
    .dst_take               (msg_stat_take),
    .dst_data               (msg_stat_data),
    .dst_partner_reset_seen (),
    .dst_running            (msg_stat_running)
  );

  // Run states of the crossing ends outside pclk, for STATUS. Each group is
  // taken into one flop of its own domain, so that a pclk synchronizer in the
  // registers samples a single flop: the clk_smp and the clk_msg ends of the
  // domain's configuration and status mirrors (bits 0 and 1), and the clk_smp
  // and the clk_msg ends of the two FIFOs (bit 2).
  logic smp_mirror_ends_running;
  logic smp_fifo_ends_running;
  logic msg_mirror_ends_running;
  logic msg_fifo_ends_running;

  always_ff @(posedge clk_smp or negedge rst_smp_sync_n) begin
    if (!rst_smp_sync_n) begin
      smp_mirror_ends_running <= 1'b0;
      smp_fifo_ends_running <= 1'b0;
    end else begin
      smp_mirror_ends_running <= cfg_smp_running && stat_smp_running;
      smp_fifo_ends_running <= pred_smp_running && conf_smp_running;
    end
  end

  always_ff @(posedge clk_msg or negedge rst_msg_sync_n) begin
    if (!rst_msg_sync_n) begin
      msg_mirror_ends_running <= 1'b0;
      msg_fifo_ends_running <= 1'b0;
    end else begin
      msg_mirror_ends_running <= cfg_msg_running && stat_msg_running;
      msg_fifo_ends_running <= pred_running && conf_running;
    end
  end

  // registers
  dwo_apb_regs #(
    .CHANNELS (CHANNELS)
  ) u_apb_regs (
    .pclk             (pclk),
    .rst_n            (presetn_sync_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .smp_cfg_ready    (smp_cfg_ready),
    .smp_cfg_load     (smp_cfg_load),
    .smp_cfg_data     (smp_cfg_data),
    .smp_cfg_flushed  (smp_cfg_flushed),
    .smp_cfg_running  (smp_cfg_running),
    .msg_cfg_ready    (msg_cfg_ready),
    .msg_cfg_load     (msg_cfg_load),
    .msg_cfg_data     (msg_cfg_data),
    .msg_cfg_flushed  (msg_cfg_flushed),
    .msg_cfg_running  (msg_cfg_running),
    .smp_stat_valid   (smp_stat_valid),
    .smp_stat_take    (smp_stat_take),
    .smp_stat_data    (smp_stat_data),
    .smp_stat_running (smp_stat_running),
    .msg_stat_valid   (msg_stat_valid),
    .msg_stat_take    (msg_stat_take),
    .msg_stat_data    (msg_stat_data),
    .msg_stat_running (msg_stat_running),
    .smp_mirror_ends_running (smp_mirror_ends_running),
    .smp_fifo_ends_running   (smp_fifo_ends_running),
    .msg_mirror_ends_running (msg_mirror_ends_running),
    .msg_fifo_ends_running   (msg_fifo_ends_running)
  );

  // tracking input
  logic [CHANNELS-1:0]       msg_enable;
  logic [CHANNELS-1:0][4:0]  msg_prn;
  logic [CHANNELS-1:0]       msg_restart;
  logic [CHANNELS-1:0]       decoder_ready;
  logic [CHANNELS-1:0]       track_bit_valid;
  logic                      track_bit_value;
  logic [15:0]               track_bit_epoch;
  logic                      track_bit_first;
  logic [15:0]               track_bit_subframe_start;
  logic [3:0]                track_bit_word;
  logic [4:0]                track_bit_index;
  logic [CHANNELS-1:0]       word_stored;
  logic [CHANNELS-1:0]       word_failed;
  logic [CHANNELS-1:0]       word_discarded;
  logic                      prediction_sent;

  dwo_track_in #(
    .CHANNELS (CHANNELS)
  ) u_track_in (
    .clk                (clk_msg),
    .rst_n              (rst_msg_sync_n),
    .trk_valid          (trk_valid),
    .trk_ready          (trk_ready),
    .trk_channel        (trk_channel),
    .trk_bit            (trk_bit),
    .trk_epoch          (trk_epoch),
    .cfg_valid          (cfg_msg_valid),
    .cfg_take           (cfg_msg_take),
    .cfg_data           (cfg_msg_data),
    .cfg_clear          (cfg_msg_clear),
    .conf_valid         (conf_valid),
    .conf_ready         (conf_ready),
    .conf_data          (conf_data),
    .conf_running       (conf_running),
    .channel_enable     (msg_enable),
    .channel_prn        (msg_prn),
    .channel_restart    (msg_restart),
    .decoder_ready      (decoder_ready),
    .bit_valid          (track_bit_valid),
    .bit_value          (track_bit_value),
    .bit_epoch          (track_bit_epoch),
    .bit_first          (track_bit_first),
    .bit_subframe_start (track_bit_subframe_start),
    .bit_word           (track_bit_word),
    .bit_index          (track_bit_index),
    .word_stored        (word_stored),
    .word_failed        (word_failed),
    .word_discarded     (word_discarded),
    .prediction_sent    (prediction_sent),
    .stat_ready         (stat_msg_ready),
    .stat_load          (stat_msg_load),
    .stat_data          (stat_msg_data)
  );

  // decoders and predictors
  logic [CHANNELS-1:0]       store_write_request;
  logic [CHANNELS-1:0][1:0]  store_write_macro;
  logic [CHANNELS-1:0][8:0]  store_write_address;
  logic [CHANNELS-1:0][23:0] store_write_data;
  logic [CHANNELS-1:0]       store_write_grant;
  logic [CHANNELS-1:0]       store_read_request;
  logic [CHANNELS-1:0][1:0]  store_read_macro;
  logic [CHANNELS-1:0][8:0]  store_read_address;
  logic [CHANNELS-1:0]       store_read_grant;
  logic [CHANNELS-1:0]       store_read_done;
  logic [23:0]               store_read_data;
  logic                      store_read_word_valid;
  logic [CHANNELS-1:0]       anchor_valid;
  logic [CHANNELS-1:0][15:0] anchor_epoch;
  logic [CHANNELS-1:0][16:0] anchor_tow;
  logic [CHANNELS-1:0][2:0]  anchor_id;
  logic [CHANNELS-1:0][4:0]  anchor_page;
  logic [CHANNELS-1:0][2:0]  anchor_phase;
  logic [CHANNELS-1:0]       predicted_valid;
  logic [CHANNELS-1:0][15:0] predicted_epoch;
  logic [CHANNELS-1:0]       predicted_bit;
  logic [CHANNELS-1:0]       predicted_ready;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    dwo_subframe_decoder u_decoder (
      .clk                (clk_msg),
      .rst_n              (rst_msg_sync_n),
      .enable             (msg_enable[c]),
      .prn                (msg_prn[c]),
      .restart            (msg_restart[c]),
      .ready              (decoder_ready[c]),
      .bit_valid          (track_bit_valid[c]),
      .bit_value          (track_bit_value),
      .bit_epoch          (track_bit_epoch),
      .bit_subframe_start (track_bit_subframe_start),
      .bit_word           (track_bit_word),
      .bit_index          (track_bit_index),
      .store_request      (store_write_request[c]),
      .store_macro        (store_write_macro[c]),
      .store_address      (store_write_address[c]),
      .store_data         (store_write_data[c]),
      .store_grant        (store_write_grant[c]),
      .anchor_valid       (anchor_valid[c]),
      .anchor_epoch       (anchor_epoch[c]),
      .anchor_tow         (anchor_tow[c]),
      .anchor_id          (anchor_id[c]),
      .anchor_page        (anchor_page[c]),
      .anchor_phase       (anchor_phase[c]),
      .word_stored        (word_stored[c]),
      .word_failed        (word_failed[c]),
      .word_discarded     (word_discarded[c])
    );

    dwo_predictor u_predictor (
      .clk             (clk_msg),
      .rst_n           (rst_msg_sync_n),
      .enable          (msg_enable[c]),
      .prn             (msg_prn[c]),
      .restart         (msg_restart[c]),
      .sending         (pred_running),
      .bit_valid       (track_bit_valid[c] && track_bit_first),
      .bit_epoch       (track_bit_epoch),
      .anchor_valid    (anchor_valid[c]),
      .anchor_epoch    (anchor_epoch[c]),
      .anchor_tow      (anchor_tow[c]),
      .anchor_id       (anchor_id[c]),
      .anchor_page     (anchor_page[c]),
      .anchor_phase    (anchor_phase[c]),
      .store_written   (|store_write_grant),
      .read_request    (store_read_request[c]),
      .read_macro      (store_read_macro[c]),
      .read_address    (store_read_address[c]),
      .read_grant      (store_read_grant[c]),
      .read_done       (store_read_done[c]),
      .read_data       (store_read_data),
      .read_word_valid (store_read_word_valid),
      .out_valid       (predicted_valid[c]),
      .out_epoch       (predicted_epoch[c]),
      .out_bit         (predicted_bit[c]),
      .out_ready       (predicted_ready[c])
    );
  end

  // message store
  dwo_msg_store #(
    .CHANNELS (CHANNELS)
  ) u_msg_store (
    .clk             (clk_msg),
    .rst_n           (rst_msg_sync_n),
    .test_enable     (scan_en),
    .write_request   (store_write_request),
    .write_macro     (store_write_macro),
    .write_address   (store_write_address),
    .write_data      (store_write_data),
    .write_grant     (store_write_grant),
    .read_request    (store_read_request),
    .read_macro      (store_read_macro),
    .read_address    (store_read_address),
    .read_grant      (store_read_grant),
    .read_done       (store_read_done),
    .read_data       (store_read_data),
    .read_word_valid (store_read_word_valid)
  );

  // predicted bits into the prediction crossing
  dwo_pred_collect #(
    .CHANNELS (CHANNELS)
  ) u_pred_collect (
    .clk          (clk_msg),
    .rst_n        (rst_msg_sync_n),
    .bit_valid    (predicted_valid),
    .bit_epoch    (predicted_epoch),
    .bit_value    (predicted_bit),
    .bit_ready    (predicted_ready),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .pred_running (pred_running),
    .pred_sent    (prediction_sent)
  );

  // clk_smp units

  logic                      take_valid;
  logic [2:0]                take_channel;
  logic [3:0]                take_lag;
  logic [7:0]                take_i;
  logic [7:0]                take_q;
  logic [15:0]               take_epoch;
  logic                      sum_valid;
  logic [2:0]                sum_channel;
  logic [3:0]                sum_lag;
  logic [7:0]                sum_i;
  logic [7:0]                sum_q;
  logic [15:0]               sum_epoch;
  logic [15:0]               latest_epoch;
  logic                      latest_valid;

  logic [5:0]                phase_index;
  logic                      phase_enable;
  logic                      phase_restart;
  logic [2:0]                phase_span_bits;
  logic                      phase_bit_first;
  logic                      phase_bit_last;
  logic                      phase_span_first;
  logic                      phase_span_last;
  logic [2:0]                phase_span_position;
  logic [5:0]                phase_slot;
  logic [15:0]               phase_bit_epoch;
  logic [CHANNELS-1:0]       channel_enabled;

  logic                      read_valid;
  logic [2:0]                read_macro;
  logic [8:0]                read_address;
  logic [5:0][31:0]          read_word;

  logic                      lane_pred_valid;
  logic [2:0]                lane_pred_channel;
  logic                      lane_pred_bit;
  logic [15:0]               lane_pred_epoch;
  logic                      lane_conf_valid;
  logic [2:0]                lane_conf_channel;
  logic                      lane_conf_bit;
  logic [15:0]               lane_conf_epoch;

  logic [CHANNELS-1:0]       request_valid;
  logic [CHANNELS-1:0][15:0] request_epoch;
  logic [CHANNELS-1:0]       request_accumulated;
  logic [CHANNELS-1:0]       request_tag;
  logic [CHANNELS-1:0]       replay_live;
  logic [CHANNELS-1:0]       replay_start;
  logic [CHANNELS-1:0]       replay_refuse;
  logic                      replay_tag;
  logic                      replay_valid;
  logic [2:0]                replay_channel;
  logic [5:0]                replay_slot;
  logic [3:0]                replay_lag;
  logic [7:0]                replay_i;
  logic [7:0]                replay_q;
  logic                      replay_last;

  logic [CHANNELS-1:0]       span_offer;
  logic [CHANNELS-1:0][15:0] span_epoch;
  logic [CHANNELS-1:0][4:0]  span_status;
  logic [CHANNELS-1:0][17:0] span_i;
  logic [CHANNELS-1:0][17:0] span_q;
  logic [CHANNELS-1:0]       out_read;
  logic [3:0]                out_lag;
  logic [CHANNELS-1:0]       out_done;

  logic [CHANNELS-1:0]       lane_clock_enable;
  logic [CHANNELS-1:0]       lane_clock;
  logic [CHANNELS-1:0]       count_applied;
  logic [CHANNELS-1:0][3:0]  count_refused;
  logic [CHANNELS-1:0]       count_dropped;
  logic [CHANNELS-1:0][1:0]  count_ignored;
  logic [CHANNELS-1:0]       count_jump;
  logic                      count_sent;

  dwo_ingest u_ingest (
    .clk          (clk_smp),
    .rst_n        (rst_smp_sync_n),
    .cor_valid    (cor_valid),
    .cor_ready    (cor_ready),
    .cor_channel  (cor_channel),
    .cor_lag      (cor_lag),
    .cor_i        (cor_i),
    .cor_q        (cor_q),
    .cor_epoch    (cor_epoch),
    .take_valid   (take_valid),
    .take_channel (take_channel),
    .take_lag     (take_lag),
    .take_i       (take_i),
    .take_q       (take_q),
    .take_epoch   (take_epoch),
    .sum_valid    (sum_valid),
    .sum_channel  (sum_channel),
    .sum_lag      (sum_lag),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .sum_epoch    (sum_epoch),
    .latest_epoch (latest_epoch),
    .latest_valid (latest_valid)
  );

  dwo_delay_line u_delay_line (
    .clk           (clk_smp),
    .rst_n         (rst_smp_sync_n),
    .test_enable   (scan_en),
    .write_valid   (take_valid),
    .write_epoch   (take_epoch),
    .write_channel (take_channel),
    .write_lag     (take_lag),
    .write_i       (take_i),
    .write_q       (take_q),
    .read_valid    (read_valid),
    .read_macro    (read_macro),
    .read_address  (read_address),
    .read_word     (read_word)
  );

  dwo_phase_eval #(
    .CHANNELS (CHANNELS)
  ) u_phase_eval (
    .clk                 (clk_smp),
    .rst_n               (rst_smp_sync_n),
    .take_valid          (take_valid),
    .take_channel        (take_channel),
    .take_lag            (take_lag),
    .take_epoch          (take_epoch),
    .cfg_valid           (cfg_smp_valid),
    .cfg_take            (cfg_smp_take),
    .cfg_data            (cfg_smp_data),
    .cfg_clear           (cfg_smp_clear),
    .phase_index         (phase_index),
    .phase_enable        (phase_enable),
    .phase_restart       (phase_restart),
    .phase_span_bits     (phase_span_bits),
    .phase_bit_first     (phase_bit_first),
    .phase_bit_last      (phase_bit_last),
    .phase_span_first    (phase_span_first),
    .phase_span_last     (phase_span_last),
    .phase_span_position (phase_span_position),
    .phase_slot          (phase_slot),
    .phase_bit_epoch     (phase_bit_epoch),
    .channel_enabled     (channel_enabled)
  );

  dwo_replay #(
    .CHANNELS (CHANNELS)
  ) u_replay (
    .clk                 (clk_smp),
    .rst_n               (rst_smp_sync_n),
    .pred_valid          (pred_smp_valid),
    .pred_ready          (pred_smp_ready),
    .pred_data           (pred_smp_data),
    .conf_valid          (conf_smp_valid),
    .conf_ready          (conf_smp_ready),
    .conf_data           (conf_smp_data),
    .lane_pred_valid     (lane_pred_valid),
    .lane_pred_channel   (lane_pred_channel),
    .lane_pred_bit       (lane_pred_bit),
    .lane_pred_epoch     (lane_pred_epoch),
    .lane_conf_valid     (lane_conf_valid),
    .lane_conf_channel   (lane_conf_channel),
    .lane_conf_bit       (lane_conf_bit),
    .lane_conf_epoch     (lane_conf_epoch),
    .latest_epoch        (latest_epoch),
    .request_valid       (request_valid),
    .request_epoch       (request_epoch),
    .request_accumulated (request_accumulated),
    .request_tag         (request_tag),
    .replay_live         (replay_live),
    .replay_start        (replay_start),
    .replay_refuse       (replay_refuse),
    .replay_tag          (replay_tag),
    .read_valid          (read_valid),
    .read_macro          (read_macro),
    .read_address        (read_address),
    .read_word           (read_word),
    .sum_valid           (sum_valid),
    .sum_channel         (sum_channel),
    .replay_valid        (replay_valid),
    .replay_channel      (replay_channel),
    .replay_slot         (replay_slot),
    .replay_lag          (replay_lag),
    .replay_i            (replay_i),
    .replay_q            (replay_q),
    .replay_last         (replay_last)
  );

  for (genvar lane = 0; lane < CHANNELS; lane++) begin : g_lane
    dwo_clock_gate u_clock_gate (
      .clk         (clk_smp),
      .enable      (lane_clock_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[lane])
    );

    dwo_lane #(
      .CHANNEL (lane)
    ) u_lane (
      .clk                 (lane_clock[lane]),
      .ungated_clk         (clk_smp),
      .rst_n               (rst_smp_sync_n),
      .test_enable         (scan_en),
      .clock_enable        (lane_clock_enable[lane]),
      .enabled             (channel_enabled[lane]),
      .sum_valid           (sum_valid),
      .sum_channel         (sum_channel),
      .sum_lag             (sum_lag),
      .sum_i               (sum_i),
      .sum_q               (sum_q),
      .sum_epoch           (sum_epoch),
      .phase_index         (phase_index),
      .phase_enable        (phase_enable),
      .phase_restart       (phase_restart),
      .phase_span_bits     (phase_span_bits),
      .phase_bit_first     (phase_bit_first),
      .phase_bit_last      (phase_bit_last),
      .phase_span_first    (phase_span_first),
      .phase_span_last     (phase_span_last),
      .phase_span_position (phase_span_position),
      .phase_slot          (phase_slot),
      .phase_bit_epoch     (phase_bit_epoch),
      .latest_epoch        (latest_epoch),
      .pred_valid          (lane_pred_valid),
      .pred_channel        (lane_pred_channel),
      .pred_bit            (lane_pred_bit),
      .pred_epoch          (lane_pred_epoch),
      .conf_valid          (lane_conf_valid),
      .conf_channel        (lane_conf_channel),
      .conf_bit            (lane_conf_bit),
      .conf_epoch          (lane_conf_epoch),
      .request_valid       (request_valid[lane]),
      .request_epoch       (request_epoch[lane]),
      .request_accumulated (request_accumulated[lane]),
      .request_tag         (request_tag[lane]),
      .replay_start        (replay_start[lane]),
      .replay_refuse       (replay_refuse[lane]),
      .replay_tag          (replay_tag),
      .replay_live         (replay_live[lane]),
      .replay_valid        (replay_valid),
      .replay_channel      (replay_channel),
      .replay_slot         (replay_slot),
      .replay_lag          (replay_lag),
      .replay_i            (replay_i),
      .replay_q            (replay_q),
      .replay_last         (replay_last),
      .span_offer          (span_offer[lane]),
      .span_epoch          (span_epoch[lane]),
      .span_status         (span_status[lane]),
      .out_read            (out_read[lane]),
      .out_lag             (out_lag),
      .out_done            (out_done[lane]),
      .out_i               (span_i[lane]),
      .out_q               (span_q[lane]),
      .count_applied       (count_applied[lane]),
      .count_refused       (count_refused[lane]),
      .count_dropped       (count_dropped[lane]),
      .count_ignored       (count_ignored[lane]),
      .count_jump          (count_jump[lane])
    );
  end

  dwo_span_out #(
    .CHANNELS (CHANNELS)
  ) u_span_out (
    .clk          (clk_smp),
    .rst_n        (rst_smp_sync_n),
    .span_offer   (span_offer),
    .span_epoch   (span_epoch),
    .span_status  (span_status),
    .span_i       (span_i),
    .span_q       (span_q),
    .out_read     (out_read),
    .out_lag      (out_lag),
    .out_done     (out_done),
    .obuf_valid   (obuf_valid),
    .obuf_ready   (obuf_ready),
    .obuf_channel (obuf_channel),
    .obuf_lag     (obuf_lag),
    .obuf_i       (obuf_i),
    .obuf_q       (obuf_q),
    .obuf_epoch   (obuf_epoch),
    .obuf_last    (obuf_last),
    .obuf_status  (obuf_status),
    .count_sent   (count_sent)
  );

  dwo_smp_status #(
    .CHANNELS (CHANNELS)
  ) u_smp_status (
    .clk           (clk_smp),
    .rst_n         (rst_smp_sync_n),
    .count_applied (count_applied),
    .count_refused (count_refused),
    .count_sent    (count_sent),
    .count_dropped (count_dropped),
    .count_ignored (count_ignored),
    .count_jump    (count_jump),
    .latest_epoch  (latest_epoch),
    .latest_valid  (latest_valid),
    .stat_data     (stat_smp_data)
  );

  // status is reloaded whenever the mirror is free
  assign stat_smp_load = stat_smp_ready;

endmodule
