module dwo_apb_regs #(
  parameter int CHANNELS = 8
) (
  input  logic         pclk,
  input  logic         rst_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         smp_cfg_ready,
  output logic         smp_cfg_load,
  output logic [131:0] smp_cfg_data,
  input  logic         smp_cfg_flushed,
  input  logic         smp_cfg_running,

  input  logic         msg_cfg_ready,
  output logic         msg_cfg_load,
  output logic [21:0]  msg_cfg_data,
  input  logic         msg_cfg_flushed,
  input  logic         msg_cfg_running,

  input  logic         smp_stat_valid,
  output logic         smp_stat_take,
  input  logic [112:0] smp_stat_data,
  input  logic         smp_stat_running,

  input  logic         msg_stat_valid,
  output logic         msg_stat_take,
  input  logic [63:0]  msg_stat_data,
  input  logic         msg_stat_running,

  // run states of the crossing ends outside pclk, each from one flop of its
  // own domain
  input  logic         smp_mirror_ends_running,
  input  logic         smp_fifo_ends_running,
  input  logic         msg_mirror_ends_running,
  input  logic         msg_fifo_ends_running
);

  localparam int CW = $clog2(CHANNELS);

  localparam logic [2:0] OFFSET_P0 = 3'd0;
  localparam logic [2:0] OFFSET_P1 = 3'd1;
  localparam logic [2:0] OFFSET_P2 = 3'd2;
  localparam logic [2:0] OFFSET_T0 = 3'd3;
  localparam logic [2:0] OFFSET_TIMING = 3'd4;
  localparam logic [2:0] OFFSET_COMMIT = 3'd5;

  // channel registers
  logic [CHANNELS-1:0][31:0] p0;
  logic [CHANNELS-1:0][31:0] p1;
  logic [CHANNELS-1:0][31:0] p2;
  logic [CHANNELS-1:0][15:0] t0;
  logic [CHANNELS-1:0][12:0] sf_phase;
  logic [CHANNELS-1:0][2:0]  span_bits;
  logic [CHANNELS-1:0][4:0]  prn;
  logic [CHANNELS-1:0]       enable;

  // run states of the crossing ends outside pclk, through two stages
  logic smp_mirror_ends_seen;
  logic smp_fifo_ends_seen;
  logic msg_mirror_ends_seen;
  logic msg_fifo_ends_seen;

  dwo_sync smp_mirror_ends_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (smp_mirror_ends_running),
    .q     (smp_mirror_ends_seen)
  );

  dwo_sync smp_fifo_ends_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (smp_fifo_ends_running),
    .q     (smp_fifo_ends_seen)
  );

  dwo_sync msg_mirror_ends_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (msg_mirror_ends_running),
    .q     (msg_mirror_ends_seen)
  );

  dwo_sync msg_fifo_ends_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (msg_fifo_ends_running),
    .q     (msg_fifo_ends_seen)
  );

  // delivered status
  logic [112:0] smp_status;
  logic [63:0]  msg_status;

  // decode
  logic         global_access;
  logic         channel_access;
  logic [2:0]   global_word;
  logic [2:0]   channel;
  logic [2:0]   offset;
  logic         listed;
  logic         writable;
  logic         timing_ok;
  logic         error;
  logic [31:0]  read_value;
  logic         write_strobe;
  logic         error_held;

  // commit
  logic [CHANNELS-1:0] smp_pending;
  logic [CHANNELS-1:0] msg_pending;
  logic                smp_in_flight;
  logic                msg_in_flight;
  logic [CW-1:0]       smp_flight_channel;
  logic [CW-1:0]       msg_flight_channel;
  logic [CHANNELS-1:0] commit_pending;
  logic [CHANNELS-1:0] sending;
  logic [CHANNELS-1:0] smp_eligible;
  logic [CHANNELS-1:0] msg_eligible;
  logic [CHANNELS-1:0] eligible;
  logic                found;
  logic [CW-1:0]       chosen;
  logic [CW-1:0]       last_sent;
  logic [CW:0]         candidate;
  logic                start;

  assign apb_pready = 1'b1;

  assign global_access = (apb_paddr[11:5] == 7'd0);
  assign channel_access = (apb_paddr[11:8] == 4'd1) && (int'(apb_paddr[7:5]) < CHANNELS) && (apb_paddr[4:2] <= 3'd5);
  assign global_word = apb_paddr[4:2];
  assign channel = apb_paddr[7:5];
  assign offset = apb_paddr[4:2];
  assign listed = global_access || channel_access;
  assign writable = channel_access;
  assign timing_ok = (apb_pwdata[12:0] <= 13'd5999) && (apb_pwdata[18:16] >= 3'd1) && (apb_pwdata[18:16] <= 3'd5);
  assign error = !listed
              || (apb_pwrite && !writable)
              || (apb_pwrite && channel_access && (offset == OFFSET_TIMING) && !timing_ok);

  always_comb begin
    read_value = '0;
    if (global_access) begin
      case (global_word)
        3'd0: read_value = {16'h0D30, 8'h02, 8'(CHANNELS)};
        3'd1: read_value = {16'd0, 8'(commit_pending), 5'd0,
                            smp_fifo_ends_seen && msg_fifo_ends_seen,
                            msg_cfg_running && msg_stat_running && msg_mirror_ends_seen,
                            smp_cfg_running && smp_stat_running && smp_mirror_ends_seen};
        3'd2: read_value = {15'd0, smp_status[112:96]};
        3'd3: read_value = smp_status[31:0];
        3'd4: read_value = smp_status[63:32];
        3'd5: read_value = smp_status[95:64];
        3'd6: read_value = msg_status[31:0];
        default: read_value = msg_status[63:32];
      endcase
    end else if (channel_access) begin
      case (offset)
        OFFSET_P0: read_value = p0[channel];
        OFFSET_P1: read_value = p1[channel];
        OFFSET_P2: read_value = p2[channel];
        OFFSET_T0: read_value = {16'd0, t0[channel]};
        OFFSET_TIMING: read_value = {enable[channel], 2'd0, prn[channel], 5'd0, span_bits[channel], 3'd0, sf_phase[channel]};
        default: read_value = {31'd0, commit_pending[channel]};
      endcase
    end
  end

  // read data and error are set up in the setup phase
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      error_held <= 1'b0;
    end else if (apb_psel && !apb_penable) begin
      apb_prdata <= (error || apb_pwrite) ? 32'd0 : read_value;
      apb_pslverr <= error;
      error_held <= error;
    end else begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      error_held <= 1'b0;
    end
  end

  assign write_strobe = apb_psel && apb_penable && apb_pwrite && !error_held;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      p0 <= '0;
      p1 <= '0;
      p2 <= '0;
      t0 <= '0;
      sf_phase <= '0;
      span_bits <= '0;
      prn <= '0;
      enable <= '0;
    end else if (write_strobe && channel_access) begin
      case (offset)
        OFFSET_P0: p0[channel] <= apb_pwdata;
        OFFSET_P1: p1[channel] <= apb_pwdata;
        OFFSET_P2: p2[channel] <= apb_pwdata;
        OFFSET_T0: t0[channel] <= apb_pwdata[15:0];
        OFFSET_TIMING: begin
          sf_phase[channel] <= apb_pwdata[12:0];
          span_bits[channel] <= apb_pwdata[18:16];
          prn[channel] <= apb_pwdata[28:24];
          enable[channel] <= apb_pwdata[31];
        end
        default: ;
      endcase
    end
  end

  // commits go out one channel at a time to every running destination that
  // still needs them. A destination in reset is skipped, because its crossing
  // sends every channel again when it restarts.
  assign smp_eligible = smp_pending & {CHANNELS{smp_cfg_running}};
  assign msg_eligible = msg_pending & {CHANNELS{msg_cfg_running}};
  assign eligible = smp_eligible | msg_eligible;

  always_comb begin
    found = 1'b0;
    chosen = '0;
    for (int k = 1; k <= CHANNELS; k++) begin
      candidate = (CW + 1)'(last_sent) + (CW + 1)'(k);
      if (candidate >= (CW + 1)'(CHANNELS))
        candidate = candidate - (CW + 1)'(CHANNELS);
      if (!found && eligible[CW'(candidate)]) begin
        found = 1'b1;
        chosen = CW'(candidate);
      end
    end
  end

  assign start = found
              && (!smp_eligible[chosen] || smp_cfg_ready)
              && (!msg_eligible[chosen] || msg_cfg_ready);
  assign smp_cfg_load = start && smp_eligible[chosen];
  assign msg_cfg_load = start && msg_eligible[chosen];

  assign smp_cfg_data = {3'(chosen), enable[chosen], span_bits[chosen], sf_phase[chosen],
                         t0[chosen], p2[chosen], p1[chosen], p0[chosen]};
  assign msg_cfg_data = {3'(chosen), enable[chosen], prn[chosen], sf_phase[chosen]};

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      smp_pending <= '0;
      msg_pending <= '0;
      smp_in_flight <= 1'b0;
      msg_in_flight <= 1'b0;
      smp_flight_channel <= '0;
      msg_flight_channel <= '0;
      last_sent <= CW'(CHANNELS - 1);
    end else begin
      if (smp_cfg_ready)
        smp_in_flight <= 1'b0;
      if (msg_cfg_ready)
        msg_in_flight <= 1'b0;

      if (start) begin
        last_sent <= chosen;
        if (smp_cfg_load) begin
          smp_pending[chosen] <= 1'b0;
          smp_in_flight <= 1'b1;
          smp_flight_channel <= chosen;
        end
        if (msg_cfg_load) begin
          msg_pending[chosen] <= 1'b0;
          msg_in_flight <= 1'b1;
          msg_flight_channel <= chosen;
        end
      end

      if (write_strobe && channel_access && (offset == OFFSET_COMMIT)) begin
        smp_pending[channel] <= 1'b1;
        msg_pending[channel] <= 1'b1;
      end

      if (smp_cfg_flushed) begin
        smp_pending <= '1;
        smp_in_flight <= 1'b0;
      end
      if (msg_cfg_flushed) begin
        msg_pending <= '1;
        msg_in_flight <= 1'b0;
      end
    end
  end

  always_comb begin
    sending = smp_pending | msg_pending;
    if (smp_in_flight)
      sending[smp_flight_channel] = 1'b1;
    if (msg_in_flight)
      sending[msg_flight_channel] = 1'b1;
  end

  // pending as seen over APB covers commits only, not the resends after a flush
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= '0;
    end else begin
      commit_pending <= commit_pending & sending;
      if (write_strobe && channel_access && (offset == OFFSET_COMMIT))
        commit_pending[channel] <= 1'b1;
    end
  end

  // status mirrors are taken as soon as they deliver
  assign smp_stat_take = smp_stat_valid;
  assign msg_stat_take = msg_stat_valid;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      smp_status <= '0;
      msg_status <= '0;
    end else begin
      if (smp_stat_valid)
        smp_status <= smp_stat_data;
      if (msg_stat_valid)
        msg_status <= msg_stat_data;
    end
  end

endmodule
