module dwo_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dwo_ref::*;

  localparam real MSG_PERIOD = 24.437;
  localparam real PCLK_PERIOD = 40.0;
  localparam real SMP_RESET_NS = 19.6;
  localparam real MSG_RESET_NS = 48.9;
  localparam real PCLK_RESET_NS = 80.0;
  localparam int SMP_K = 8;
  localparam int MSG_K = 5;
  localparam int BUS_K = 3;
  localparam real DRIVE_NS = 1.0;
  localparam real FIFO_RESTART_NS = 191.0;
  localparam real SMP_STATUS_NS = 399.0;
  localparam real MSG_STATUS_NS = 517.0;
  localparam real FIFO_STATUS_NS = 336.0;
  localparam real BUS_STATUS_NS = 3 * PCLK_PERIOD;
  localparam int RING = 4096;
  localparam int SMP = 0;
  localparam int MSG = 1;
  localparam int BUS = 2;
  localparam int KIND_NORMAL = 0;
  localparam int KIND_PROBE = 1;
  localparam int KIND_OPEN = 2;
  localparam int OPEN_BOUND = 6 + 16 * CHANNELS + 40;
  localparam bit [CHANNELS-1:0] ALL_CHANNELS = '1;
  localparam bit [31:0] ID_VALUE = 32'h0d300200 | CHANNELS;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_EPOCH = 12'h008;
  localparam bit [11:0] ADDR_REPLAYS = 12'h00c;
  localparam bit [11:0] ADDR_SPANS = 12'h010;
  localparam bit [11:0] ADDR_LANE_EVENTS = 12'h014;
  localparam bit [11:0] ADDR_WORDS = 12'h018;
  localparam bit [11:0] ADDR_PREDICTIONS = 12'h01c;

  localparam int CONF_IGNORED = 0;
  localparam int CONF_UNCERTAIN = 1;
  localparam int CONF_CERTAIN = 2;
  localparam int CONF_LATE = 3;
  localparam int CONF_STRADDLED = 4;
  localparam int CONF_NONE = 5;

  typedef struct {
    bit [31:0] p0;
    bit [31:0] p1;
    bit [31:0] p2;
    bit [31:0] t0;
    int sf_phase;
    int span_bits;
    int prn;
    bit enable;
  } config_t;

  // ports

  logic clk_smp = 0;
  logic clk_msg = 0;
  logic pclk = 0;
  logic rst_smp_n = 1;
  logic rst_msg_n = 1;
  logic presetn = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  logic cor_valid = 0;
  wire cor_ready;
  logic [2:0] cor_channel = '0;
  logic [3:0] cor_lag = '0;
  logic [7:0] cor_i = '0;
  logic [7:0] cor_q = '0;
  logic [15:0] cor_epoch = '0;

  wire obuf_valid;
  logic obuf_ready = 0;
  wire [2:0] obuf_channel;
  wire [3:0] obuf_lag;
  wire [17:0] obuf_i;
  wire [17:0] obuf_q;
  wire [15:0] obuf_epoch;
  wire obuf_last;
  wire [4:0] obuf_status;

  logic trk_valid = 0;
  wire trk_ready;
  logic [2:0] trk_channel = '0;
  logic trk_bit = 0;
  logic [15:0] trk_epoch = '0;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  dwo dut (
    .clk_smp(clk_smp),
    .clk_msg(clk_msg),
    .pclk(pclk),
    .rst_smp_n(rst_smp_n),
    .rst_msg_n(rst_msg_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_channel(cor_channel),
    .cor_lag(cor_lag),
    .cor_i(cor_i),
    .cor_q(cor_q),
    .cor_epoch(cor_epoch),
    .obuf_valid(obuf_valid),
    .obuf_ready(obuf_ready),
    .obuf_channel(obuf_channel),
    .obuf_lag(obuf_lag),
    .obuf_i(obuf_i),
    .obuf_q(obuf_q),
    .obuf_epoch(obuf_epoch),
    .obuf_last(obuf_last),
    .obuf_status(obuf_status),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_channel(trk_channel),
    .trk_bit(trk_bit),
    .trk_epoch(trk_epoch),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // run state

  string test_name;
  int seed;
  real smp_period;
  int errors;
  bit settled;
  nav_truth truth;
  nav_model nav;

  longint smp_edges;
  longint msg_edges;
  longint pclk_edges;
  longint latest_epoch = -1;
  bit epoch_valid;
  longint epoch_done_abs = -1;
  longint epoch_done_edge;

  int stops[3];
  bit clock_run[3] = '{1'b1, 1'b1, 1'b1};
  bit clock_stopped[3];
  realtime next_edge[3];
  realtime last_edge[3] = '{-1.0, -1.0, -1.0};
  realtime clock_start[3];

  int ingest_stalls;
  int strict_bits;
  int exact_spans;
  int checked_spans;
  int span_latency_max;
  int replay_cycles_max = -1;
  int replay_probes;
  int open_probes;
  int open_cycles_max = -1;
  int timed_releases;

  // Between a fault made inside the design and the recovery that follows it, the bench's findings show what
  // the fault does at the ports. They are printed as notes and not counted.
  bit fault_window;
  int window_notes;

  function automatic void fail(string message);
    if (fault_window) begin
      window_notes++;
      if (window_notes <= 12)
        $display("%0t NOTE fault window: %s", $realtime, message);
      return;
    end
    errors++;
    if (errors <= 30)
      $display("%0t ERROR %s", $realtime, message);
    if (errors == 30)
      $display("%0t ERROR further errors not shown", $realtime);
  endfunction

  function automatic stamp_t stamp_now();
    stamp_t value;
    value.t = $realtime;
    value.epoch = latest_epoch;
    value.smp_edges = smp_edges;
    value.msg_edges = msg_edges;
    return value;
  endfunction

  function automatic longint bit_key(int channel, longint bit_epoch);
    return (bit_epoch << 3) | longint'(channel);
  endfunction


  // clocks

  task automatic run_clock(int domain, real period);
    #(period * real'(random_range(0, 999)) / 1000.0);
    forever begin
      if (!clock_run[domain]) begin
        clock_stopped[domain] = 1;
        stops[domain]++;
        wait (clock_run[domain]);
        clock_stopped[domain] = 0;
        clock_start[domain] = $realtime;
      end
      last_edge[domain] = $realtime;
      case (domain)
        SMP: clk_smp = 1;
        MSG: clk_msg = 1;
        default: pclk = 1;
      endcase
      next_edge[domain] = $realtime + period / 2.0;
      #(period / 2.0);
      case (domain)
        SMP: clk_smp = 0;
        MSG: clk_msg = 0;
        default: pclk = 0;
      endcase
      last_edge[domain] = $realtime;
      next_edge[domain] = $realtime + period / 2.0;
      #(period / 2.0);
    end
  endtask

  always @(posedge clk_smp)
    smp_edges <= smp_edges + 1;

  always @(posedge clk_msg)
    msg_edges <= msg_edges + 1;

  always @(posedge pclk)
    pclk_edges <= pclk_edges + 1;

  task automatic stop_clock(int domain, real length);
    clock_run[domain] = 0;
    wait (clock_stopped[domain]);
    #(length);
    clock_run[domain] = 1;
    wait (!clock_stopped[domain]);
  endtask

  // reset log

  int reset_domain[$];
  stamp_t reset_assert[$];
  stamp_t reset_release[$];
  bit reset_open[$];
  longint quiet_smp_edge;
  longint quiet_msg_edge;

  function automatic void log_reset_assert(int domain);
    stamp_t now;
    now = stamp_now();
    reset_domain.push_back(domain);
    reset_assert.push_back(now);
    reset_release.push_back(now);
    reset_open.push_back(1);
    quiet_smp_edge = smp_edges;
    quiet_msg_edge = msg_edges;
  endfunction

  function automatic void log_reset_release(int domain);
    for (int r = reset_domain.size() - 1; r >= 0; r--)
      if (reset_domain[r] == domain && reset_open[r]) begin
        reset_open[r] = 0;
        reset_release[r] = stamp_now();
        break;
      end
    quiet_smp_edge = smp_edges;
    quiet_msg_edge = msg_edges;
  endfunction

  // a reset of clk_smp or clk_msg within the given time span
  function automatic bit reset_between(realtime from, realtime to);
    for (int r = 0; r < reset_domain.size(); r++) begin
      if (reset_domain[r] == BUS)
        continue;
      if (reset_assert[r].t <= to && (reset_open[r] || reset_release[r].t >= from))
        return 1;
    end
    return 0;
  endfunction

  // release edges as the bench counts them, for the restart bounds of the reset and clock-stop sequence
  bit released[3];
  realtime release_time[3];
  int release_count[3];

  // The sequence and echo_block runs hold a confirmation as delivered once the FIFOs surely run again, 191 ns
  // of both clocks after the later release or start, because a word taken while both ends run must arrive.
  bit strict_restart;

  function automatic void count_release(int domain, logic port, int k);
    if (port !== 1'b1 || released[domain])
      return;
    release_count[domain]++;
    if (release_count[domain] == k) begin
      released[domain] = 1;
      release_time[domain] = $realtime;
    end
  endfunction

  always @(negedge rst_smp_n) begin
    released[SMP] = 0;
    release_count[SMP] = 0;
  end

  always @(negedge rst_msg_n) begin
    released[MSG] = 0;
    release_count[MSG] = 0;
  end

  always @(negedge presetn) begin
    released[BUS] = 0;
    release_count[BUS] = 0;
  end

  always @(posedge clk_smp)
    count_release(SMP, rst_smp_n, SMP_K);

  always @(posedge clk_msg)
    count_release(MSG, rst_msg_n, MSG_K);

  always @(posedge pclk)
    count_release(BUS, presetn, BUS_K);

  function automatic realtime later_of(realtime a, realtime b);
    return a > b ? a : b;
  endfunction

  function automatic realtime fifo_since();
    return later_of(later_of(release_time[SMP], release_time[MSG]), later_of(clock_start[SMP], clock_start[MSG]));
  endfunction

  // both domains released and both clocks running for the restart bound since the later release or start
  function automatic bit fifos_surely_run();
    if (!released[SMP] || !released[MSG])
      return 0;
    for (int d = SMP; d <= MSG; d++)
      if (!clock_run[d] || clock_stopped[d])
        return 0;
    return $realtime - fifo_since() >= FIFO_RESTART_NS;
  endfunction

  // the confirmation crossing surely ran at the handshake and delivered the word. sure replaces the margin of
  // 40 clk_smp and 16 clk_msg edges after a release.
  function automatic bit delivery_certain(stamp_t handshake, bit sure);
    for (int r = 0; r < reset_domain.size(); r++) begin
      if (reset_domain[r] == BUS)
        continue;
      if (reset_assert[r].t <= handshake.t) begin
        if (reset_open[r] || reset_release[r].t >= handshake.t)
          return 0;
        if (!sure && (handshake.smp_edges - reset_release[r].smp_edges < 40 ||
                      handshake.msg_edges - reset_release[r].msg_edges < 16))
          return 0;
      end else if (reset_assert[r].smp_edges < handshake.smp_edges + 14 ||
                   reset_assert[r].msg_edges < handshake.msg_edges + 4)
        return 0;
    end
    return 1;
  endfunction

  // a reset edge that falls on a clock edge is a race in simulation only, so move it off the edge
  task automatic off_clock_edges();
    bit near;
    do begin
      near = 0;
      for (int d = 0; d < 3; d++) begin
        if (clock_run[d] && !clock_stopped[d] && next_edge[d] - $realtime < 0.2)
          near = 1;
        if ($realtime - last_edge[d] < 0.2)
          near = 1;
      end
      if (near)
        #(0.25);
    end while (near);
  endtask

  task automatic pulse_reset(int domain, real length);
    off_clock_edges();
    case (domain)
      SMP: rst_smp_n = 0;
      MSG: rst_msg_n = 0;
      default: presetn = 0;
    endcase
    #(length);
    off_clock_edges();
    case (domain)
      SMP: rst_smp_n = 1;
      MSG: rst_msg_n = 1;
      default: presetn = 1;
    endcase
  endtask

  // configuration as written, as applied in clk_smp and as applied in clk_msg

  config_t want_cfg[CHANNELS];
  config_t reg_cfg[CHANNELS];
  config_t smp_cfg[CHANNELS];
  config_t smp_alt[CHANNELS];
  int smp_group[CHANNELS];
  int group_count;
  int group_choice[int];
  int enable_channel[$];
  stamp_t enable_stamp[$];
  bit enable_value[$];
  longint commit_first_edge[CHANNELS] = '{default: -1};

  function automatic bit [31:0] timing_word(config_t value);
    return {value.enable, 2'b00, 5'(value.prn), 5'b00000, 3'(value.span_bits), 3'b000, 13'(value.sf_phase)};
  endfunction

  function automatic void log_enable(int channel, bit value);
    enable_channel.push_back(channel);
    enable_stamp.push_back(stamp_now());
    enable_value.push_back(value);
  endfunction

  // 1 enabled around the stamp, 0 disabled, -1 changing
  function automatic int enable_state(int channel, stamp_t at);
    int state;
    state = 0;
    for (int k = 0; k < enable_channel.size(); k++) begin
      if (enable_channel[k] != channel)
        continue;
      if (enable_stamp[k].smp_edges <= at.smp_edges - 60 && enable_stamp[k].t <= at.t)
        state = enable_value[k];
      else if (enable_stamp[k].smp_edges <= at.smp_edges + 60)
        return -1;
    end
    return state;
  endfunction

  // lane model

  bit lane_started[CHANNELS];
  bit lane_restart_pending[CHANNELS];
  bit lane_after_disable[CHANNELS];
  longint lane_start_epoch[CHANNELS];
  stamp_t lane_start_stamp[CHANNELS];
  longint lane_prev_epoch[CHANNELS];
  longint lane_taken_epoch[CHANNELS];
  span_rec lane_open[CHANNELS];
  span_rec lane_closing[CHANNELS];
  span_rec lane_previous[CHANNELS];
  span_rec span_list[CHANNELS][$];
  int span_serial;
  int model_jumps;
  stamp_t bit_start_stamp[longint];

  longint ring_tag[CHANNELS][RING];
  byte ring_i[CHANNELS][RING][LAGS];
  byte ring_q[CHANNELS][RING][LAGS];
  bit [15:0] ring_mask[CHANNELS][RING];
  bit ring_taken[CHANNELS][RING];
  int ring_k[CHANNELS][RING];
  int ring_k_alt[CHANNELS][RING];
  int ring_group[CHANNELS][RING];

  // traffic plan

  longint traffic_from[CHANNELS];
  longint traffic_until[CHANNELS];
  bit skip_epoch[longint];
  longint cor_next;
  longint cor_last = -1;
  bit traffic_on;
  bit cor_idle = 1;
  bit commit_request;
  bit cor_pause;
  bit cor_tail;
  int cor_gap_percent = 5;
  int epoch_cycles_min = 500;
  int epoch_cycles_extra = 40;
  longint cor_abs_bus;

  longint plan_bit[CHANNEL_FIELD][$];
  bit plan_value[CHANNEL_FIELD][$];
  longint plan_due_epoch[CHANNEL_FIELD][$];
  int plan_due_delay[CHANNEL_FIELD][$];
  int plan_kind[CHANNEL_FIELD][$];
  int plan_shift[CHANNEL_FIELD][$];
  int absent_percent;
  bit trk_hold;
  bit trk_busy;
  longint trk_abs_bus;
  bit trk_aligned_bus;
  int trk_kind_bus;
  longint last_handshake_smp_edge = -100000;

  int conf_channel[$];
  longint conf_bit[$];
  bit conf_value[$];
  bit conf_aligned[$];
  stamp_t conf_stamp[$];
  bit conf_sure[$];
  int conf_next[$];
  int conf_head[longint];
  int conf_tail[longint];

  bit probe_active;
  int probe_channel;
  longint probe_bit;
  realtime probe_time;
  longint probe_edge;

  bit open_active;
  int open_channel;
  longint open_bit;
  longint open_edge;
  longint open_next_edge;

  longint stall_from[$];
  longint stall_to[$];
  bit stall_active;
  bit probe_ready_force;
  int obuf_ready_percent = 70;

  // reset effects on the model

  function automatic void smp_reset_model();
    for (int c = 0; c < CHANNELS; c++) begin
      lane_started[c] = 0;
      lane_restart_pending[c] = 0;
      lane_after_disable[c] = 0;
      lane_open[c] = null;
      lane_closing[c] = null;
      lane_previous[c] = null;
      for (int k = 0; k < span_list[c].size(); k++)
        if (span_list[c][k].state == SPAN_HELD)
          span_list[c][k].state = SPAN_LOST;
    end
    model_jumps = 0;
    epoch_valid = 0;
    open_active = 0;
    nav.flush();
  endfunction

  function automatic void bus_reset_model();
    config_t cleared;
    cleared = '{default: 0};
    for (int c = 0; c < CHANNELS; c++) begin
      reg_cfg[c] = cleared;
      if (smp_cfg[c].enable)
        log_enable(c, 0);
      smp_cfg[c] = cleared;
      smp_group[c] = 0;
      commit_first_edge[c] = -1;
      nav.configure(c, 0, 0, 0, msg_edges - START_OVER_WINDOW, msg_edges + PRESETN_CLEAR_EDGES, stamp_now());
    end
  endfunction

  always @(negedge rst_smp_n) begin
    log_reset_assert(SMP);
    if (settled)
      smp_reset_model();
  end

  always @(posedge rst_smp_n)
    log_reset_release(SMP);

  always @(negedge rst_msg_n) begin
    log_reset_assert(MSG);
    if (settled) begin
      nav.msg_reset();
      nav.flush();
    end
  end

  always @(posedge rst_msg_n)
    log_reset_release(MSG);

  always @(negedge presetn) begin
    log_reset_assert(BUS);
    if (settled)
      bus_reset_model();
  end

  always @(posedge presetn)
    log_reset_release(BUS);

  // outputs held in reset and in the first cycle after it

  // at the n-th edge after a port rises since_release holds n - 1, and the outputs are seen as edge n - 1
  // left them. The release comes with edge K, so a ready flop is first seen high when since_release is K + 1.
  int since_release[3];
  bit reset_seen[3];

  always @(posedge clk_smp) begin
    // from a random start, a flop whose reset input never fell is cleared only at its first clock edge
    if (!rst_smp_n || reset_seen[SMP]) begin
      if (settled && smp_edges > 0 && (cor_ready !== 1'b0 || obuf_valid !== 1'b0))
        fail($sformatf("cor_ready %b obuf_valid %b in clk_smp reset (asserted at %0t)", cor_ready, obuf_valid,
                       last_smp_reset_time));
      since_release[SMP] = 0;
      reset_seen[SMP] = !rst_smp_n;
    end else begin
      since_release[SMP]++;
      if (settled && since_release[SMP] <= SMP_K && (cor_ready !== 1'b0 || obuf_valid !== 1'b0))
        fail($sformatf("cor_ready %b obuf_valid %b after edge %0d of %0d after rst_smp_n rose",
                       cor_ready, obuf_valid, since_release[SMP], SMP_K));
      if (settled && since_release[SMP] > SMP_K && cor_ready !== 1'b1)
        fail($sformatf("cor_ready low outside reset, after edge %0d after rst_smp_n rose", since_release[SMP]));
      if (settled && since_release[SMP] > SMP_K && cor_valid && !cor_ready)
        ingest_stalls++;
    end
  end

  always @(negedge rst_smp_n)
    reset_seen[SMP] = 1;

  // in test mode the port itself releases the domain, so the K-edge checks wait for the next reset outside it
  bit msg_direct_release;

  always @(negedge rst_msg_n)
    msg_direct_release = test_mode;

  always @(posedge clk_msg) begin
    if (msg_direct_release) begin
      since_release[MSG] = MSG_K + 2;
      reset_seen[MSG] = 0;
    end else if (!rst_msg_n || reset_seen[MSG]) begin
      if (settled && msg_edges > 0 && trk_ready !== 1'b0)
        fail("trk_ready high in clk_msg reset");
      since_release[MSG] = 0;
      reset_seen[MSG] = !rst_msg_n;
    end else begin
      since_release[MSG]++;
      if (settled && since_release[MSG] <= MSG_K && trk_ready !== 1'b0)
        fail($sformatf("trk_ready high after edge %0d of %0d after rst_msg_n rose", since_release[MSG], MSG_K));
      // the decoders are idle and the confirmation crossing restarts, so nothing else holds trk_ready low
      if (settled && since_release[MSG] == MSG_K + 1 && trk_ready !== 1'b1)
        fail($sformatf("trk_ready low at the first edge after the clk_msg release (edge %0d after rst_msg_n rose)",
                       MSG_K + 1));
    end
  end

  always @(negedge rst_msg_n)
    reset_seen[MSG] = 1;

  // an access phase up to edge K after presetn rose is lost, so the bench makes one only on purpose
  bit apb_in_reset_allowed;
  bit apb_any_time;
  int apb_phase_edge;

  always @(posedge pclk) begin
    if (!presetn || reset_seen[BUS]) begin
      since_release[BUS] = 0;
      reset_seen[BUS] = !presetn;
    end else
      since_release[BUS]++;
    if (settled && apb_psel && apb_penable) begin
      apb_phase_edge = presetn ? since_release[BUS] + 1 : 0;
      if (!apb_in_reset_allowed && !apb_any_time && apb_phase_edge <= BUS_K)
        fail($sformatf("bench: APB access to %03h on edge %0d after presetn rose, before the release",
                       apb_paddr, apb_phase_edge));
    end
  end

  always @(negedge presetn)
    reset_seen[BUS] = 1;

  // returns just after the K-th own edge since the port rose, however the clock stops meanwhile
  task automatic wait_released(int domain);
    bit waiting;
    do begin
      case (domain)
        SMP: begin
          @(posedge clk_smp);
          #(DRIVE_NS);
          waiting = !rst_smp_n || reset_seen[SMP] || since_release[SMP] < SMP_K - 1;
        end
        MSG: begin
          @(posedge clk_msg);
          #(DRIVE_NS);
          waiting = !rst_msg_n || reset_seen[MSG] || since_release[MSG] < MSG_K - 1;
        end
        default: begin
          @(posedge pclk);
          #(DRIVE_NS);
          waiting = !presetn || reset_seen[BUS] || since_release[BUS] < BUS_K - 1;
        end
      endcase
    end while (waiting);
  endtask

  // APB

  realtime apb_done_time = -1.0;
  bit apb_owner;
  realtime pclk_rise;
  realtime apb_state_time;

  always @(posedge pclk)
    pclk_rise = $realtime;

  // any_time marks the status reader's accesses, which may meet a presetn pulse and are then discarded
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, input bit any_time = 0);
    while (apb_owner)
      @(posedge pclk);
    apb_owner = 1;
    apb_any_time = any_time;
    if ($realtime != apb_done_time) begin
      @(posedge pclk);
      #(DRIVE_NS);
    end
    apb_psel = 1;
    apb_state_time = pclk_rise;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1;
    @(posedge pclk);
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1)
      fail("apb_pready not high in an access phase");
    if ($isunknown({apb_prdata, apb_pslverr}))
      fail($sformatf("read of %03h returned %h with pslverr %b", address, apb_prdata, apb_pslverr));
    #(DRIVE_NS);
    apb_psel = 0;
    apb_penable = 0;
    apb_done_time = $realtime;
    apb_any_time = 0;
    apb_owner = 0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
    bit [31:0] ignored;
    bit error;
    apb_access(1, address, data, ignored, error);
    if (error !== expect_error)
      fail($sformatf("write of %08h to %03h gave pslverr %b", data, address, error));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0,
                          input bit any_time = 0);
    bit error;
    apb_access(0, address, 0, data, error, any_time);
    if (error !== expect_error)
      fail($sformatf("read of %03h gave pslverr %b", address, error));
    if (expect_error && data !== 0)
      fail($sformatf("read of %03h with pslverr returned %08h", address, data));
  endtask

  function automatic bit [11:0] channel_address(int channel, int offset);
    return 12'h100 + 12'(channel * 32) + 12'(offset);
  endfunction

  task automatic write_channel(int channel, config_t value);
    apb_write(channel_address(channel, 'h00), value.p0);
    apb_write(channel_address(channel, 'h04), value.p1);
    apb_write(channel_address(channel, 'h08), value.p2);
    apb_write(channel_address(channel, 'h0c), value.t0);
    apb_write(channel_address(channel, 'h10), timing_word(value));
    reg_cfg[channel] = value;
  endtask

  // commit channels between epochs and follow them into the model
  task automatic commit_channels(bit [CHANNELS-1:0] mask, bit [CHANNELS-1:0] ambiguous = 0,
                                 config_t alternative[CHANNELS] = want_cfg);
    bit [31:0] status;
    realtime started;
    commit_request = 1;
    trk_hold = 1;
    wait (cor_idle && !trk_busy);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        apb_write(channel_address(c, 'h14), 1);
    started = $realtime;
    do begin
      apb_read(ADDR_STATUS, status);
      if ($realtime - started > 200000.0) begin
        fail($sformatf("commit of %02h still pending (STATUS %08h)", mask, status));
        break;
      end
      if (status[15:8] >> CHANNELS != 0)
        fail($sformatf("STATUS reads %08h with pending bits of absent channels", status));
    end while ((status[15:8] & mask) != 0);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        apply_commit(c, ambiguous[c], alternative[c]);
    commit_request = 0;
    trk_hold = 0;
  endtask

  function automatic void apply_commit(int channel, bit ambiguous, config_t alternative);
    config_t old;
    config_t value;
    longint window_from;
    old = smp_cfg[channel];
    value = reg_cfg[channel];
    if (value.enable && (!old.enable || value.sf_phase != old.sf_phase || value.span_bits != old.span_bits))
      lane_restart_pending[channel] = 1;
    if (value.enable != old.enable)
      log_enable(channel, value.enable);
    if (value.enable && !old.enable)
      lane_after_disable[channel] = 1;
    smp_cfg[channel] = value;
    if (ambiguous) begin
      group_count++;
      smp_group[channel] = group_count;
      smp_alt[channel] = alternative;
    end else
      smp_group[channel] = 0;
    // the commit reached clk_msg after its first COMMIT write, with the tracking link held since
    window_from = (commit_first_edge[channel] < 0 ? msg_edges : commit_first_edge[channel]) - START_OVER_WINDOW;
    commit_first_edge[channel] = -1;
    nav.configure(channel, value.enable, value.sf_phase, value.prn, window_from, msg_edges, stamp_now());
    truth.sf_phase[channel] = value.sf_phase;
    truth.prn[channel] = value.prn;
  endfunction

  // clk_msg edge of the first COMMIT write of each channel since its last commit was applied
  always @(posedge pclk)
    if (settled && presetn && apb_psel && apb_penable && apb_pwrite && apb_paddr[11:8] == 4'h1 &&
        apb_paddr[4:0] == 5'h14 && int'(apb_paddr[7:5]) < CHANNELS)
      if (commit_first_edge[apb_paddr[7:5]] < 0)
        commit_first_edge[apb_paddr[7:5]] = msg_edges;

  task automatic program_all();
    for (int c = 0; c < CHANNELS; c++)
      write_channel(c, want_cfg[c]);
    commit_channels(ALL_CHANNELS);
  endtask

  task automatic wait_running();
    bit [31:0] status;
    realtime started;
    started = $realtime;
    do begin
      apb_read(ADDR_STATUS, status);
      if ($realtime - started > 100000.0) begin
        fail($sformatf("crossings not running (STATUS %08h)", status));
        break;
      end
    end while (status[2:0] != 3'b111);
  endtask

  // correlator bank

  function automatic bit channel_in_epoch(int channel, longint epoch);
    return epoch >= traffic_from[channel] && epoch <= traffic_until[channel] &&
           !skip_epoch.exists(bit_key(channel, epoch));
  endfunction

  function automatic int random_sum();
    int pick;
    pick = random_range(0, 99);
    if (pick < 3)
      return -128;
    if (pick < 5)
      return 127;
    return random_range(-128, 127);
  endfunction

  // inputs change a little after the clock edge, so no simulator lets a flop take them at that edge
  task automatic offer_lag(int channel, int lag, longint epoch);
    #(DRIVE_NS);
    cor_valid = 1;
    cor_channel = 3'(channel);
    cor_lag = 4'(lag);
    cor_i = 8'(random_sum());
    cor_q = 8'(random_sum());
    cor_epoch = 16'(epoch % EPOCHS);
    cor_abs_bus = epoch;
    @(posedge clk_smp);
    while (cor_ready !== 1'b1)
      @(posedge clk_smp);
    if (random_chance(cor_gap_percent)) begin
      #(DRIVE_NS);
      cor_valid = 0;
      repeat (random_range(1, 3))
        @(posedge clk_smp);
    end
  endtask

  // a probe is kept only for a bit whose applied sign surely differs from the confirmed one
  function automatic void demote_probes();
    bit [2:0] outcome;
    for (int c = 0; c < CHANNELS; c++)
      if (plan_bit[c].size() > 0)
        if (plan_kind[c][0] == KIND_PROBE) begin
          outcome = nav.outcome_of(c, plan_bit[c][0]);
          if (plan_value[c][0] ? outcome[2] : outcome != PRED_ONE)
            plan_kind[c][0] = KIND_NORMAL;
        end
  endfunction

  // an open-span probe still waiting when its bit has ended is sent as an ordinary confirmation
  function automatic void open_late(longint epoch);
    for (int c = 0; c < CHANNELS; c++)
      if (plan_bit[c].size() > 0)
        if (plan_kind[c][0] == KIND_OPEN && plan_bit[c][0] + 19 <= epoch)
          plan_kind[c][0] = KIND_NORMAL;
  endfunction

  function automatic bit probe_due_before(longint epoch);
    demote_probes();
    for (int c = 0; c < CHANNELS; c++)
      if (plan_bit[c].size() > 0 && plan_kind[c][0] == KIND_PROBE && plan_due_epoch[c][0] < epoch)
        return 1;
    return 0;
  endfunction

  task automatic correlator();
    longint epoch;
    longint start_edge;
    int next_lag[CHANNEL_FIELD];
    int remaining;
    int pick;
    int cycles;
    int absent;
    forever begin
      wait (traffic_on && cor_next <= cor_last);
      epoch = cor_next;
      @(posedge clk_smp);
      while (commit_request || cor_pause || probe_active || probe_due_before(epoch))
        @(posedge clk_smp);
      cor_idle = 0;
      start_edge = smp_edges;
      remaining = 0;
      absent = random_chance(absent_percent) ? random_range(CHANNELS, CHANNEL_FIELD - 1) : -1;
      for (int c = 0; c < CHANNEL_FIELD; c++) begin
        if (c < CHANNELS && cor_tail && channel_in_epoch(c, epoch))
          next_lag[c] = random_range(1, LAGS - 1);
        else if (c < CHANNELS)
          next_lag[c] = channel_in_epoch(c, epoch) ? 0 : LAGS;
        else
          next_lag[c] = (c == absent) ? 0 : LAGS;
        remaining += LAGS - next_lag[c];
      end
      cor_tail = 0;
      while (remaining > 0) begin
        pick = random_range(0, CHANNEL_FIELD - 1);
        while (next_lag[pick] == LAGS)
          pick = (pick + 1) % CHANNEL_FIELD;
        offer_lag(pick, next_lag[pick], epoch);
        next_lag[pick]++;
        remaining--;
      end
      #(DRIVE_NS);
      cor_valid = 0;
      epoch_done_abs = epoch;
      epoch_done_edge = smp_edges;
      cycles = epoch_cycles_min + random_range(0, epoch_cycles_extra);
      if (probe_due_before(epoch + 1))
        cycles = 1600;
      open_late(epoch);
      while (smp_edges - start_edge < cycles || (open_active && epoch == open_bit + 19 &&
                                                  smp_edges - open_edge < 600))
        @(posedge clk_smp);
      cor_next = epoch + 1;
      cor_idle = 1;
    end
  endtask

  // lane model, fed by every lag sum taken at the port

  function automatic span_rec open_span(int channel, longint epoch, bit restart);
    span_rec s;
    config_t cfg;
    cfg = smp_cfg[channel];
    span_serial++;
    s = new(channel, span_serial);
    s.first_epoch = epoch;
    s.sf_phase = cfg.sf_phase;
    s.span_bits = cfg.span_bits;
    s.nominal_first = span_first(epoch, cfg.sf_phase, cfg.span_bits);
    s.last_epoch = s.nominal_first + BIT_EPOCHS * cfg.span_bits - 1;
    s.partial_rule = (epoch != s.nominal_first) ? 1 : (restart ? 2 : 0);
    s.previous = lane_previous[channel];
    s.previous_either = lane_after_disable[channel];
    s.lane_start = lane_start_epoch[channel];
    s.lane_stamp = lane_start_stamp[channel];
    span_list[channel].push_back(s);
    return s;
  endfunction

  function automatic void supersede(span_rec s);
    if (s == null)
      return;
    if (s.superseded || s.state != SPAN_HELD)
      return;
    s.superseded = 1;
    s.superseded_edge = smp_edges;
    s.superseded_epoch = latest_epoch;
  endfunction

  function automatic void lane_lag0(int channel, longint epoch);
    config_t cfg;
    bit restart;
    int slot;
    cfg = smp_cfg[channel];
    slot = int'(epoch % RING);
    if (!cfg.enable) begin
      if (open_active && channel == open_channel)
        open_active = 0;
      if (lane_open[channel] != null) begin
        lane_open[channel].state = SPAN_DISCARDED;
        lane_open[channel].superseded_epoch = epoch;
        lane_open[channel] = null;
      end
      lane_started[channel] = 0;
      return;
    end
    restart = !lane_started[channel] || lane_restart_pending[channel] || epoch != lane_prev_epoch[channel] + 1;
    if (lane_started[channel] && !lane_restart_pending[channel] && epoch != lane_prev_epoch[channel] + 1)
      model_jumps++;
    if (restart && open_active && channel == open_channel)
      open_active = 0;
    if (restart) begin
      if (lane_open[channel] != null) begin
        lane_open[channel].state = SPAN_DISCARDED;
        lane_open[channel].superseded_epoch = epoch;
      end
      if (lane_closing[channel] != null)
        if (lane_closing[channel].history_cleared < 0)
          lane_closing[channel].history_cleared = epoch;
      lane_started[channel] = 1;
      lane_restart_pending[channel] = 0;
      lane_start_epoch[channel] = epoch;
      lane_start_stamp[channel] = stamp_now();
      lane_open[channel] = open_span(channel, epoch, 1);
      lane_after_disable[channel] = 0;
    end else if (epoch == span_first(epoch, cfg.sf_phase, cfg.span_bits)) begin
      supersede(lane_closing[channel]);
      lane_closing[channel] = lane_open[channel];
      lane_closing[channel].closing = 1;
      lane_previous[channel] = lane_open[channel];
      lane_open[channel] = open_span(channel, epoch, 0);
    end
    lane_prev_epoch[channel] = epoch;
    lane_taken_epoch[channel] = epoch;
    ring_taken[channel][slot] = 1;
    ring_k[channel][slot] = rotation_index(cfg.p0, cfg.p1, cfg.p2, cfg.t0, epoch);
    ring_group[channel][slot] = smp_group[channel];
    if (smp_group[channel] != 0)
      ring_k_alt[channel][slot] = rotation_index(smp_alt[channel].p0, smp_alt[channel].p1, smp_alt[channel].p2,
                                                 smp_alt[channel].t0, epoch);
    if (starts_bit(epoch, cfg.sf_phase) || restart)
      bit_start_stamp[bit_key(channel, bit_first(epoch, cfg.sf_phase))] = stamp_now();
  endfunction

  function automatic void take_lag(int channel, int lag, longint epoch, int i, int q);
    int slot;
    slot = int'(epoch % RING);
    if (epoch > latest_epoch) begin
      latest_epoch = epoch;
      for (int c = 0; c < CHANNELS; c++)
        if (lane_closing[c] != null)
          if (lane_closing[c].state == SPAN_HELD && epoch >= lane_closing[c].last_epoch + 47)
            supersede(lane_closing[c]);
    end
    epoch_valid = 1;
    if (channel >= CHANNELS)
      return;
    if (lag == 0 && open_active && channel == open_channel && epoch == open_bit + 20)
      open_next_edge = smp_edges;
    if (lag == 0) begin
      ring_tag[channel][slot] = epoch;
      ring_mask[channel][slot] = 0;
      ring_taken[channel][slot] = 0;
      lane_lag0(channel, epoch);
    end
    if (ring_tag[channel][slot] != epoch)
      return;
    ring_i[channel][slot][lag] = byte'(i);
    ring_q[channel][slot][lag] = byte'(q);
    ring_mask[channel][slot][lag] = 1;
  endfunction

  always @(posedge clk_smp)
    if (settled && cor_valid && cor_ready === 1'b1)
      take_lag(int'(cor_channel), int'(cor_lag), cor_abs_bus, int'($signed(cor_i)), int'($signed(cor_q)));

  // tracking link

  function automatic bit item_due(int channel);
    longint due;
    due = plan_due_epoch[channel][0];
    if (due < 0)
      return 1;
    if (epoch_done_abs > due)
      return 1;
    return epoch_done_abs == due && smp_edges >= epoch_done_edge + plan_due_delay[channel][0];
  endfunction

  function automatic int pick_confirmation();
    int best;
    bit probe_due;
    demote_probes();
    best = -1;
    probe_due = 0;
    for (int c = 0; c < CHANNEL_FIELD; c++)
      if (plan_bit[c].size() > 0 && plan_kind[c][0] != KIND_NORMAL && item_due(c))
        probe_due = 1;
    for (int c = 0; c < CHANNEL_FIELD; c++) begin
      if (plan_bit[c].size() == 0 || !item_due(c))
        continue;
      if (probe_active || open_active)
        continue;
      if (probe_due && plan_kind[c][0] == KIND_NORMAL)
        continue;
      if (plan_kind[c][0] != KIND_NORMAL && smp_edges - last_handshake_smp_edge < 700)
        continue;
      if (best < 0 || plan_due_epoch[c][0] < plan_due_epoch[best][0] ||
          (plan_due_epoch[c][0] == plan_due_epoch[best][0] && plan_bit[c][0] < plan_bit[best][0]))
        best = c;
    end
    return best;
  endfunction

  task automatic tracking_link();
    int pick;
    forever begin
      bit taken;
      @(posedge clk_msg);
      taken = trk_busy && trk_ready === 1'b1;
      if (trk_busy && !taken)
        continue;
      #(DRIVE_NS);
      if (taken) begin
        trk_busy = 0;
        trk_valid = 0;
      end
      if (trk_hold || !settled)
        continue;
      pick = pick_confirmation();
      if (pick < 0)
        continue;
      trk_valid = 1;
      trk_channel = 3'(pick);
      trk_bit = plan_value[pick][0];
      trk_epoch = 16'((plan_bit[pick][0] + plan_shift[pick][0]) % EPOCHS);
      trk_abs_bus = plan_bit[pick][0];
      trk_aligned_bus = plan_shift[pick][0] == 0;
      trk_kind_bus = plan_kind[pick][0];
      trk_busy = 1;
      void'(plan_bit[pick].pop_front());
      void'(plan_value[pick].pop_front());
      void'(plan_due_epoch[pick].pop_front());
      void'(plan_due_delay[pick].pop_front());
      void'(plan_kind[pick].pop_front());
      void'(plan_shift[pick].pop_front());
    end
  endtask

  // the epoch on trk_epoch as an absolute epoch beside the bit that the plan named
  function automatic longint trk_epoch_abs(longint bit_epoch);
    longint shift;
    shift = modulo_difference(longint'(trk_epoch), bit_epoch % EPOCHS);
    return bit_epoch + (shift >= EPOCHS / 2 ? shift - EPOCHS : shift);
  endfunction

  function automatic void log_confirmation(int channel, longint bit_epoch, bit value, bit aligned, int kind);
    longint key;
    int index;
    stamp_t now;
    now = stamp_now();
    index = conf_channel.size();
    conf_channel.push_back(channel);
    conf_bit.push_back(bit_epoch);
    conf_value.push_back(value);
    conf_aligned.push_back(aligned);
    conf_stamp.push_back(now);
    conf_sure.push_back(strict_restart && fifos_surely_run());
    conf_next.push_back(-1);
    last_handshake_smp_edge = smp_edges;
    if (channel >= CHANNELS)
      return;
    if (aligned) begin
      key = bit_key(channel, bit_epoch);
      if (conf_head.exists(key))
        conf_next[conf_tail[key]] = index;
      else
        conf_head[key] = index;
      conf_tail[key] = index;
    end
    if (msg_edges - quiet_msg_edge > 300 && smp_edges - quiet_smp_edge > 600)
      for (int c = 0; c < CHANNELS; c++)
        nav.settle(c);
    nav.confirm(channel, trk_epoch_abs(bit_epoch), value, now);
    if (kind == KIND_PROBE && !stall_active) begin
      probe_active = 1;
      probe_channel = channel;
      probe_bit = bit_epoch;
      probe_time = $realtime;
      probe_edge = smp_edges;
    end
    if (kind == KIND_OPEN && !stall_active && latest_epoch <= bit_epoch + 18) begin
      open_active = 1;
      open_channel = channel;
      open_bit = bit_epoch;
      open_edge = smp_edges;
      open_next_edge = -1;
    end
  endfunction

  always @(posedge clk_msg)
    if (settled && trk_valid && trk_ready === 1'b1)
      log_confirmation(int'(trk_channel), trk_abs_bus, trk_bit, trk_aligned_bus, trk_kind_bus);

  // where restarts are held to their bound, a confirmation left waiting for trk_ready shows a stalled crossing
  realtime trk_offered;

  always @(posedge clk_msg)
    if (!trk_busy || trk_ready === 1'b1)
      trk_offered = $realtime;
    else if (strict_restart && $realtime - trk_offered > 50000.0) begin
      fail($sformatf("confirmation for ch%0d offered 50 us without trk_ready", trk_channel));
      trk_offered = $realtime;
    end

  // occultation data buffer

  always @(posedge clk_smp) begin
    #(DRIVE_NS);
    if (stall_active)
      obuf_ready = 0;
    else if (probe_active || open_active || probe_ready_force)
      obuf_ready = 1;
    else
      obuf_ready = random_chance(obuf_ready_percent);
  end

  span_rec current_span;
  int stray_channel = -1;
  int stray_epoch = -1;
  bit offer_valid;
  bit [57:0] offer_word;
  realtime offer_time;
  longint offer_edge;
  longint offer_epoch;
  bit offer_taken;

  function automatic bit stalled_during(longint from, longint to);
    for (int k = 0; k < stall_from.size(); k++)
      if (stall_from[k] <= to && stall_to[k] >= from && stall_to[k] - stall_from[k] >= 8)
        return 1;
    return 0;
  endfunction

  function automatic void mark_dropped(span_rec s);
    if (s.state != SPAN_HELD)
      return;
    s.state = SPAN_DROPPED;
    if (!s.superseded)
      fail($sformatf("span ch%0d epoch %0d dropped before the next span needed its bank", s.channel,
                     s.first_epoch % EPOCHS));
    else if (!stalled_during(s.last_epoch - 2, s.superseded_epoch))
      fail($sformatf("span ch%0d epoch %0d dropped while the output was ready", s.channel,
                     s.first_epoch % EPOCHS));
  endfunction

  // a held span that the design began later than the model is reported, then followed from the design's epoch
  function automatic span_rec late_span(int channel, int epoch);
    for (int k = 0; k < span_list[channel].size(); k++) begin
      span_rec s;
      longint actual;
      s = span_list[channel][k];
      if (s.state != SPAN_HELD || !s.closing || s.output_started)
        continue;
      actual = s.first_epoch + modulo_difference(epoch, s.first_epoch % EPOCHS);
      if (actual > s.last_epoch || actual - s.first_epoch > 40)
        continue;
      return s;
    end
    return null;
  endfunction

  function automatic span_rec find_span(int channel, int epoch);
    span_rec found;
    found = null;
    for (int k = 0; k < span_list[channel].size(); k++)
      if (found == null && span_list[channel][k].state == SPAN_HELD && span_list[channel][k].closing &&
          !span_list[channel][k].output_started &&
          modulo_difference(longint'(epoch), span_list[channel][k].first_epoch) == 0)
        found = span_list[channel][k];
    return found;
  endfunction

  always @(posedge clk_smp) begin
    bit [57:0] word;
    word = {obuf_channel, obuf_lag, obuf_i, obuf_q, obuf_epoch, obuf_last, obuf_status};
    if (settled && rst_smp_n && !reset_seen[SMP] && since_release[SMP] > 0) begin
      if (offer_valid && !offer_taken && (obuf_valid !== 1'b1 || word !== offer_word))
        fail("obuf word changed before it was taken");
      if (obuf_valid === 1'b1 && (!offer_valid || offer_taken || word !== offer_word)) begin
        offer_time = $realtime;
        offer_edge = smp_edges;
        offer_epoch = latest_epoch;
      end
      offer_valid = obuf_valid === 1'b1;
      offer_word = word;
      offer_taken = obuf_valid === 1'b1 && obuf_ready;
      if (obuf_valid === 1'b1 && probe_active && int'(obuf_channel) == probe_channel && obuf_lag == 0 &&
          obuf_channel < CHANNELS)
        probe_check(int'(obuf_epoch));
      if (obuf_valid === 1'b1 && open_active && int'(obuf_channel) == open_channel && obuf_lag == 0)
        open_check(int'(obuf_epoch));
      if (obuf_valid === 1'b1 && obuf_ready)
        take_word(int'(obuf_channel), int'(obuf_lag), int'($signed(obuf_i)), int'($signed(obuf_q)),
                  int'(obuf_epoch), obuf_last, obuf_status);
    end else begin
      offer_valid = 0;
      offer_taken = 0;
      if (current_span != null)
        if (current_span.state == SPAN_HELD)
          current_span.state = SPAN_LOST;
      current_span = null;
    end
  end

  function automatic void probe_check(int epoch);
    span_rec s;
    int cycles;
    s = find_span(probe_channel, epoch);
    if (s == null)
      return;
    if (probe_bit < s.nominal_first || probe_bit > s.last_epoch)
      return;
    replay_probes++;
    probe_active = 0;
    s.first_word_edge = offer_edge;
    if (obuf_status[3]) begin
      cycles = int'($ceil((offer_time - probe_time) / smp_period));
      if (cycles > replay_cycles_max)
        replay_cycles_max = cycles;
      $display("%0t replay ch%0d bit %0d from handshake to first span word: %0d cycles", $realtime,
               probe_channel, probe_bit % EPOCHS, cycles);
    end
  endfunction

  // the span that held the probed bit open is released by the first lag sum of the next span
  function automatic void open_check(int epoch);
    span_rec s;
    int cycles;
    s = find_span(open_channel, epoch);
    if (s == null)
      return;
    if (open_bit < s.nominal_first || open_bit > s.last_epoch)
      return;
    open_active = 0;
    if (open_next_edge < 0)
      return;
    open_probes++;
    cycles = int'(offer_edge - open_next_edge);
    if (cycles > open_cycles_max)
      open_cycles_max = cycles;
    $display("%0t ch%0d bit %0d confirmed while its span was open: span sent %0d cycles after the next span began",
             $realtime, open_channel, open_bit % EPOCHS, cycles);
    if (cycles > OPEN_BOUND)
      fail($sformatf("span ch%0d epoch %0d sent %0d cycles after the next span began, its last bit %0d confirmed while open",
                     open_channel, epoch, cycles, open_bit % EPOCHS));
  endfunction

  always @(posedge clk_smp)
    if (open_active && stall_active)
      open_active = 0;
    else if (open_active && smp_edges - open_edge > 8000) begin
      fail($sformatf("span of the bit ch%0d %0d confirmed while open not sent", open_channel, open_bit % EPOCHS));
      open_active = 0;
    end

  always @(posedge clk_smp)
    if (probe_active && smp_edges - probe_edge > 4000) begin
      fail($sformatf("span of probed bit ch%0d %0d not sent", probe_channel, probe_bit % EPOCHS));
      probe_active = 0;
    end

  function automatic void take_word(int channel, int lag, int i, int q, int epoch, bit last, bit [4:0] status);
    span_rec s;
    span_rec late;
    int survivors;
    if (current_span != null)
      if (current_span.channel != channel || modulo_difference(longint'(epoch), current_span.first_epoch) != 0 ||
          current_span.words != lag) begin
        mark_dropped(current_span);
        current_span = null;
      end
    if (channel >= CHANNELS) begin
      fail($sformatf("span word for absent channel %0d", channel));
      return;
    end
    if (current_span == null) begin
      if (lag != 0 && !(stray_channel == channel && stray_epoch == epoch))
        fail($sformatf("span word ch%0d epoch %0d starts at lag %0d", channel, epoch, lag));
      s = find_span(channel, epoch);
      late = null;
      if (s == null)
        if (lag == 0)
          late = late_span(channel, epoch);
      if (late != null) begin
        begin
          fail($sformatf("span ch%0d begins at epoch %0d, but its lane took epoch %0d after a start", channel,
                         epoch, late.first_epoch % EPOCHS));
          late.first_epoch = late.first_epoch + modulo_difference(longint'(epoch), late.first_epoch % EPOCHS);
          late.partial_rule = 1;
          s = late;
        end
      end
      if (s == null) begin
        if (lag == 0 || stray_channel != channel || stray_epoch != epoch) begin
          fail($sformatf("span word ch%0d epoch %0d lag %0d matches no held span", channel, epoch, lag));
          if (errors <= 30)
            for (int k = 0; k < span_list[channel].size(); k++)
              if (span_list[channel][k].last_epoch + 100 >= latest_epoch)
                $display("  ch%0d span %0d to %0d state %0d closing %b superseded %b words %0d", channel,
                         span_list[channel][k].first_epoch % EPOCHS, span_list[channel][k].last_epoch % EPOCHS,
                         span_list[channel][k].state, span_list[channel][k].closing,
                         span_list[channel][k].superseded, span_list[channel][k].words);
        end
        stray_channel = channel;
        stray_epoch = epoch;
        return;
      end
      for (int k = 0; k < span_list[channel].size(); k++)
        if (span_list[channel][k].serial < s.serial && span_list[channel][k].state == SPAN_HELD &&
            span_list[channel][k].closing)
          mark_dropped(span_list[channel][k]);
      start_span(s, status);
      current_span = s;
    end
    s = current_span;
    if (s.superseded && offer_edge > s.superseded_edge + 12)
      fail($sformatf("span ch%0d epoch %0d went on after it was dropped", channel, epoch));
    if (status != s.status)
      fail($sformatf("span ch%0d epoch %0d status changed from %05b to %05b", channel, epoch, s.status, status));
    if (last != (lag == 15))
      fail($sformatf("span ch%0d epoch %0d lag %0d with obuf_last %b", channel, epoch, lag, last));
    if (latest_epoch - s.last_epoch > 48)
      fail($sformatf("span ch%0d epoch %0d word sent %0d epochs after its last epoch", channel, epoch,
                     latest_epoch - s.last_epoch));
    check_sums(s, lag, i, q);
    s.words++;
    if (lag == 15) begin
      survivors = 0;
      for (int combo = 0; combo < s.combos; combo++)
        survivors += s.alive[combo];
      checked_spans++;
      if (survivors == 1)
        exact_spans++;
      s.state = SPAN_DONE;
      current_span = null;
      if (int'(latest_epoch - s.last_epoch) > span_latency_max)
        span_latency_max = int'(latest_epoch - s.last_epoch);
      settle_groups(s);
    end
  endfunction

  // bit outcomes

  function automatic bit other_young_unresolved(span_rec s, longint bit_epoch, stamp_t at);
    for (int n = 0; n < s.span_bits; n++) begin
      longint other;
      bit unconfirmed;
      int index;
      other = s.nominal_first + BIT_EPOCHS * n;
      if (other == bit_epoch || other + 19 < s.first_epoch)
        continue;
      if (at.epoch > other + 38)
        continue;
      unconfirmed = 1;
      if (conf_head.exists(bit_key(s.channel, other))) begin
        index = conf_head[bit_key(s.channel, other)];
        while (index >= 0) begin
          if (conf_stamp[index].t <= at.t + 2000.0)
            unconfirmed = 0;
          index = conf_next[index];
        end
      end
      if (unconfirmed)
        return 1;
    end
    return 0;
  endfunction

  function automatic int conf_class(span_rec s, longint bit_epoch, bit straddled, int index);
    stamp_t at;
    int enabled;
    longint start;
    longint next_end;
    bit young;
    bit old;
    longint admission;
    at = conf_stamp[index];
    if (!delivery_certain(at, conf_sure[index]))
      return CONF_UNCERTAIN;
    enabled = enable_state(s.channel, at);
    if (enabled == 0)
      return CONF_IGNORED;
    if (enabled < 0)
      return CONF_UNCERTAIN;
    if (at.t < s.lane_stamp.t)
      return CONF_IGNORED;
    start = straddled ? s.first_epoch : bit_epoch;
    if (at.epoch < start)
      return CONF_IGNORED;
    if (at.epoch == start)
      return CONF_UNCERTAIN;
    if (s.output_started && s.first_word_stamp.t <= at.t)
      return CONF_IGNORED;
    next_end = s.last_epoch + BIT_EPOCHS * s.span_bits;
    if (s.history_cleared < 0 && at.epoch > next_end)
      return CONF_IGNORED;
    if (at.epoch > next_end - 2)
      return CONF_UNCERTAIN;
    young = at.epoch <= bit_epoch + 38;
    old = at.epoch >= bit_epoch + 46;
    if (!young && !old)
      return CONF_UNCERTAIN;
    if (old && !other_young_unresolved(s, bit_epoch, at))
      return CONF_UNCERTAIN;
    admission = (at.epoch > bit_epoch + 19) ? at.epoch : bit_epoch + 19;
    if (s.history_cleared >= 0) begin
      if (s.history_cleared < at.epoch)
        return CONF_LATE;
      if (s.history_cleared <= admission + 2)
        return CONF_UNCERTAIN;
    end
    if (straddled)
      return CONF_STRADDLED;
    return young ? CONF_CERTAIN : CONF_LATE;
  endfunction

  function automatic bit strict_prediction(span_rec s, longint bit_epoch);
    longint key;
    stamp_t trigger;
    stamp_t start;
    key = nav.key_of(s.channel, bit_epoch);
    if (!nav.outcome.exists(key) || nav.outcome_loose[key] || !bit_start_stamp.exists(key))
      return 0;
    trigger = nav.outcome_stamp[key];
    start = bit_start_stamp[key];
    if (trigger.t <= s.lane_stamp.t || bit_epoch < s.lane_start + 60 || trigger.epoch > bit_epoch - 2)
      return 0;
    if (start.t < trigger.t || reset_between(trigger.t, start.t))
      return 0;
    if (enable_state(s.channel, trigger) != 1 || enable_state(s.channel, start) != 1)
      return 0;
    return 1;
  endfunction

  // bit 0 is set if the lane may have applied +1, bit 1 if it may have applied -1
  function automatic bit [1:0] applied_set(span_rec s, longint bit_epoch, bit straddled);
    bit [2:0] outcome;
    outcome = nav.outcome_of(s.channel, bit_epoch);
    if (outcome == PRED_NONE)
      return 2'b01;
    if (!straddled && outcome == PRED_ONE && strict_prediction(s, bit_epoch)) begin
      strict_bits++;
      return 2'b10;
    end
    return outcome[2] ? 2'b11 : 2'b01;
  endfunction

  function automatic void add_code(ref int codes[$], input int form, input bit [2:0] flags);
    int code;
    code = form | (int'(flags) << 2);
    foreach (codes[k])
      if (codes[k] == code)
        return;
    codes.push_back(code);
  endfunction

  function automatic void bit_codes(span_rec s, longint bit_epoch, bit straddled, ref int codes[$]);
    bit [1:0] applied;
    int index;
    int classes[$];
    bit values[$];
    int cls;
    applied = applied_set(s, bit_epoch, straddled);
    index = conf_head.exists(bit_key(s.channel, bit_epoch)) ? conf_head[bit_key(s.channel, bit_epoch)] : -1;
    cls = CONF_NONE;
    while (index >= 0) begin
      cls = conf_class(s, bit_epoch, straddled, index);
      if (cls != CONF_IGNORED) begin
        classes.push_back(cls);
        values.push_back(conf_value[index]);
        if (cls != CONF_UNCERTAIN)
          break;
      end
      cls = CONF_NONE;
      index = conf_next[index];
    end
    if (cls == CONF_NONE || cls == CONF_UNCERTAIN || straddled) begin
      classes.push_back(CONF_NONE);
      values.push_back(0);
    end
    foreach (classes[n]) begin
      for (int a = 0; a < 2; a++) begin
        bit agree;
        int kept;
        if (!applied[a])
          continue;
        agree = (values[n] == a[0]);
        kept = (a == 0) ? FORM_POSITIVE : FORM_NEGATIVE;
        case (classes[n])
          CONF_CERTAIN:
            if (agree)
              add_code(codes, kept, 3'b000);
            else
              add_code(codes, (a == 0) ? FORM_FLIPPED : FORM_RESTORED, FLAG_REPLAYED);
          CONF_LATE, CONF_STRADDLED:
            add_code(codes, kept, agree ? 3'b000 : FLAG_REFUSED);
          CONF_UNCERTAIN: begin
            if (agree)
              add_code(codes, kept, 3'b000);
            else begin
              add_code(codes, kept, FLAG_REFUSED);
              if (!straddled)
                add_code(codes, (a == 0) ? FORM_FLIPPED : FORM_RESTORED, FLAG_REPLAYED);
            end
          end
          default:
            add_code(codes, kept, FLAG_UNRESOLVED);
        endcase
      end
    end
  endfunction

  // a bit with no confirmation yet holds the span until it is too old, unless the open span has ended
  function automatic void check_release(span_rec s);
    longint too_old;
    longint unconfirmed;
    span_rec next;
    next = lane_open[s.channel];
    if (s.history_cleared >= 0 || lane_closing[s.channel] != s || next == null || s.superseded)
      return;
    if (enable_state(s.channel, stamp_now()) != 1)
      return;
    if (lane_taken_epoch[s.channel] >= next.last_epoch)
      return;
    too_old = -1;
    unconfirmed = -1;
    for (int n = 0; n < s.span_bits; n++) begin
      longint b;
      b = s.nominal_first + BIT_EPOCHS * n;
      if (b + 19 < s.first_epoch)
        continue;
      if (conf_head.exists(bit_key(s.channel, b)))
        if (conf_stamp[conf_head[bit_key(s.channel, b)]].t < offer_time)
          continue;
      too_old = b + 46;
      unconfirmed = b;
    end
    if (too_old < 0)
      return;
    timed_releases++;
    if (offer_epoch < too_old)
      fail($sformatf("span ch%0d epoch %0d sent at epoch %0d, before its unconfirmed bit %0d was too old",
                     s.channel, s.first_epoch % EPOCHS, offer_epoch % EPOCHS, unconfirmed % EPOCHS));
  endfunction

  // expected sums of a span for every choice of bit outcomes and configuration

  function automatic void start_span(span_rec s, bit [4:0] status);
    longint bits[5];
    bit straddles[5];
    int bit_count;
    int groups[2];
    int group_total;
    int codes[5][$];
    int found[$];
    int total;
    int sums[4][5][2][LAGS];
    bit dropped;
    s.output_started = 1;
    s.first_word_stamp = stamp_now();
    s.status = status;
    check_release(s);

    if (s.partial_rule != 2 && status[0] != s.partial_rule[0])
      fail($sformatf("span ch%0d epoch %0d partial flag %b, first accumulated epoch %0d nominal %0d",
                     s.channel, s.first_epoch % EPOCHS, status[0], s.first_epoch % EPOCHS,
                     s.nominal_first % EPOCHS));
    if (!s.previous_either) begin
      dropped = 0;
      if (s.previous != null) begin
        dropped = s.previous.state != SPAN_DONE && s.previous.state != SPAN_LOST &&
                  s.previous.state != SPAN_DISCARDED;
        if (s.previous.state == SPAN_HELD && !s.previous.superseded)
          dropped = status[4];
      end
      if (status[4] != dropped)
        fail($sformatf("span ch%0d epoch %0d dropped flag %b, expected %b", s.channel, s.first_epoch % EPOCHS,
                       status[4], dropped));
    end

    bit_count = 0;
    for (int n = 0; n < s.span_bits; n++) begin
      longint b;
      b = s.nominal_first + BIT_EPOCHS * n;
      if (b + 19 < s.first_epoch)
        continue;
      bits[bit_count] = b;
      straddles[bit_count] = b < s.first_epoch;
      bit_count++;
    end

    group_total = 0;
    for (longint e = s.first_epoch; e <= s.last_epoch; e++) begin
      int slot;
      int g;
      slot = int'(e % RING);
      g = ring_group[s.channel][slot];
      if (ring_tag[s.channel][slot] != e || g == 0 || group_choice.exists(g))
        continue;
      if (group_total > 0 && groups[0] == g)
        continue;
      if (group_total > 1 && groups[1] == g)
        continue;
      if (group_total == 2) begin
        fail("model: more than two open configuration groups in one span");
        continue;
      end
      groups[group_total] = g;
      group_total++;
    end
    s.group_total = group_total;
    s.group_ids = groups;

    for (int assignment = 0; assignment < (1 << group_total); assignment++)
      for (int n = 0; n < bit_count; n++) begin
        for (int lag = 0; lag < LAGS; lag++)
          for (int part = 0; part < 2; part++)
            sums[assignment][n][part][lag] = 0;
        for (longint e = (bits[n] > s.first_epoch ? bits[n] : s.first_epoch); e <= bits[n] + 19; e++) begin
          int slot;
          int k;
          int g;
          bit alternative;
          slot = int'(e % RING);
          if (ring_tag[s.channel][slot] != e || !ring_taken[s.channel][slot] || ring_mask[s.channel][slot] != 16'hffff) begin
            fail($sformatf("model: ch%0d epoch %0d of span %0d was not taken whole", s.channel, e % EPOCHS,
                           s.first_epoch % EPOCHS));
            continue;
          end
          k = ring_k[s.channel][slot];
          g = ring_group[s.channel][slot];
          if (g != 0) begin
            alternative = 0;
            if (group_choice.exists(g))
              alternative = group_choice[g] == 1;
            else if (g == groups[0])
              alternative = assignment[0];
            else
              alternative = assignment[1];
            if (alternative)
              k = ring_k_alt[s.channel][slot];
          end
          for (int lag = 0; lag < LAGS; lag++) begin
            int i;
            int q;
            int ri;
            int rq;
            i = int'(ring_i[s.channel][slot][lag]);
            q = int'(ring_q[s.channel][slot][lag]);
            rotate(i, q, k, ri, rq);
            sums[assignment][n][0][lag] += ri;
            sums[assignment][n][1][lag] += rq;
          end
        end
      end

    // each bit's list is built in a plain queue and copied, because in Verilator a ref to an element of
    // codes kept the entries of the bits before it and multiplied the outcomes of long spans
    total = 1 << group_total;
    for (int n = 0; n < bit_count; n++) begin
      found.delete();
      bit_codes(s, bits[n], straddles[n], found);
      codes[n] = found;
      total *= codes[n].size();
    end
    if (total > 8192) begin
      fail($sformatf("model: %0d outcomes for span ch%0d epoch %0d", total, s.channel, s.first_epoch % EPOCHS));
      total = 8192;
    end

    s.combos = total;
    s.expected_i = new[total * LAGS];
    s.expected_q = new[total * LAGS];
    s.alive = new[total];
    s.replays = new[total];
    s.refusals = new[total];
    for (int combo = 0; combo < total; combo++) begin
      int rest;
      int assignment;
      bit [2:0] flags;
      rest = combo;
      assignment = rest % (1 << group_total);
      rest = rest / (1 << group_total);
      flags = 0;
      s.replays[combo] = 0;
      s.refusals[combo] = 0;
      for (int lag = 0; lag < LAGS; lag++) begin
        s.expected_i[combo * LAGS + lag] = 0;
        s.expected_q[combo * LAGS + lag] = 0;
      end
      for (int n = 0; n < bit_count; n++) begin
        int code;
        int form;
        code = codes[n][rest % codes[n].size()];
        rest = rest / codes[n].size();
        form = code & 3;
        flags |= 3'(code >> 2);
        if ((code >> 2) == FLAG_REPLAYED)
          s.replays[combo]++;
        if ((code >> 2) == FLAG_REFUSED)
          s.refusals[combo]++;
        for (int lag = 0; lag < LAGS; lag++) begin
          s.expected_i[combo * LAGS + lag] += contribution(form, sums[assignment][n][0][lag]);
          s.expected_q[combo * LAGS + lag] += contribution(form, sums[assignment][n][1][lag]);
        end
      end
      s.alive[combo] = flags == status[3:1];
    end
    s.first_word_edge = offer_edge;
  endfunction


  function automatic void check_sums(span_rec s, int lag, int i, int q);
    int survivors;
    int sum_only;
    if (s.failed)
      return;
    survivors = 0;
    sum_only = 0;
    for (int combo = 0; combo < s.combos; combo++) begin
      bit match;
      match = wrap18(s.expected_i[combo * LAGS + lag]) == i && wrap18(s.expected_q[combo * LAGS + lag]) == q;
      if (match)
        sum_only++;
      if (!match)
        s.alive[combo] = 0;
      if (s.alive[combo])
        survivors++;
    end
    if (survivors == 0) begin
      s.failed = 1;
      fail($sformatf("span ch%0d epoch %0d lag %0d status %05b: sums %0d %0d match no outcome (%0d outcomes, %0d match the sums alone, first expects %0d %0d)",
                     s.channel, s.first_epoch % EPOCHS, lag, s.status, i, q, s.combos, sum_only,
                     s.combos > 0 ? wrap18(s.expected_i[lag]) : 0, s.combos > 0 ? wrap18(s.expected_q[lag]) : 0));
      if (errors <= 30)
        dump_span(s);
    end
  endfunction

  function automatic void dump_span(span_rec s);
    $display("  span ch%0d epochs %0d to %0d (nominal %0d), lane start %0d, history cleared %0d, superseded %b",
             s.channel, s.first_epoch % EPOCHS, s.last_epoch % EPOCHS, s.nominal_first % EPOCHS, s.lane_start % EPOCHS,
             s.history_cleared < 0 ? -1 : s.history_cleared % EPOCHS, s.superseded);
    for (int n = 0; n < s.span_bits; n++) begin
      longint b;
      int codes[$];
      int index;
      b = s.nominal_first + BIT_EPOCHS * n;
      if (b + 19 < s.first_epoch)
        continue;
      bit_codes(s, b, b < s.first_epoch, codes);
      $display("  bit %0d truth %b prediction %03b applied %02b outcomes %p", b % EPOCHS, truth.tx_bit(s.channel, b),
               nav.outcome_of(s.channel, b), applied_set(s, b, b < s.first_epoch), codes);
      index = conf_head.exists(bit_key(s.channel, b)) ? conf_head[bit_key(s.channel, b)] : -1;
      while (index >= 0) begin
        $display("    confirmation %b at epoch %0d (%0t), class %0d, delivery %b", conf_value[index],
                 conf_stamp[index].epoch % EPOCHS, conf_stamp[index].t, conf_class(s, b, b < s.first_epoch, index),
                 delivery_certain(conf_stamp[index], conf_sure[index]));
        index = conf_next[index];
      end
    end
  endfunction

  function automatic void settle_groups(span_rec s);
    for (int n = 0; n < s.group_total; n++) begin
      int choice;
      choice = -1;
      for (int combo = 0; combo < s.combos; combo++) begin
        int value;
        if (!s.alive[combo])
          continue;
        value = (combo % (1 << s.group_total)) >> n & 1;
        if (choice < 0)
          choice = value;
        else if (choice != value)
          choice = 2;
      end
      if (choice == 0 || choice == 1)
        group_choice[s.group_ids[n]] = choice;
    end
  endfunction

  // counters read over APB against the model

  int smp_reset_serial;
  realtime last_smp_reset_time;

  always @(negedge rst_smp_n) begin
    smp_reset_serial = span_serial;
    last_smp_reset_time = $realtime;
  end

  function automatic span_rec span_of_bit(int channel, longint bit_epoch, stamp_t at);
    span_rec found;
    found = null;
    for (int k = 0; k < span_list[channel].size(); k++) begin
      span_rec s;
      s = span_list[channel][k];
      if (s.serial <= smp_reset_serial || s.state == SPAN_LOST)
        continue;
      if (bit_epoch < s.nominal_first || bit_epoch > s.last_epoch || bit_epoch + 19 < s.first_epoch)
        continue;
      if (s.lane_stamp.t > at.t)
        continue;
      found = s;
    end
    return found;
  endfunction

  task automatic counter_bounds(output int replay_low, output int replay_high, output int refusal_low,
                                output int refusal_high, output int whole, output int dropped,
                                output int ignored_low, output int ignored_high);
    replay_low = 0;
    replay_high = 0;
    refusal_low = 0;
    refusal_high = 0;
    whole = 0;
    dropped = 0;
    ignored_low = 0;
    ignored_high = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < span_list[c].size(); k++) begin
        span_rec s;
        int low_replay;
        int high_replay;
        int low_refusal;
        int high_refusal;
        s = span_list[c][k];
        if (s.serial <= smp_reset_serial || s.state == SPAN_LOST)
          continue;
        if (s.state == SPAN_DONE && !s.failed) begin
          low_replay = 1000;
          high_replay = 0;
          low_refusal = 1000;
          high_refusal = 0;
          for (int combo = 0; combo < s.combos; combo++)
            if (s.alive[combo]) begin
              low_replay = s.replays[combo] < low_replay ? s.replays[combo] : low_replay;
              high_replay = s.replays[combo] > high_replay ? s.replays[combo] : high_replay;
              low_refusal = s.refusals[combo] < low_refusal ? s.refusals[combo] : low_refusal;
              high_refusal = s.refusals[combo] > high_refusal ? s.refusals[combo] : high_refusal;
            end
          replay_low += low_replay;
          replay_high += high_replay;
          refusal_low += low_refusal;
          refusal_high += high_refusal;
        end else begin
          for (int n = 0; n < s.span_bits; n++)
            if (conf_head.exists(bit_key(c, s.nominal_first + BIT_EPOCHS * n))) begin
              replay_high++;
              refusal_high++;
            end
          if (s.failed) begin
            replay_high += 5;
            refusal_high += 5;
          end
        end
        if (s.state == SPAN_DONE)
          whole++;
        else if (s.closing && s.superseded && s.state != SPAN_DISCARDED)
          dropped++;
      end
    for (int index = 0; index < conf_channel.size(); index++) begin
      span_rec s;
      int cls;
      if (conf_stamp[index].t <= last_smp_reset_time)
        continue;
      if (!delivery_certain(conf_stamp[index], conf_sure[index]) || conf_channel[index] >= CHANNELS) begin
        ignored_high++;
        continue;
      end
      if (!conf_aligned[index]) begin
        ignored_low++;
        ignored_high++;
        continue;
      end
      s = span_of_bit(conf_channel[index], conf_bit[index], conf_stamp[index]);
      if (s == null) begin
        if (enable_state(conf_channel[index], conf_stamp[index]) < 0)
          ignored_high++;
        else begin
          ignored_low++;
          ignored_high++;
        end
        continue;
      end
      if (s.state == SPAN_DISCARDED && conf_stamp[index].epoch >= s.superseded_epoch) begin
        ignored_high++;
        if (conf_stamp[index].epoch > s.superseded_epoch)
          ignored_low++;
        continue;
      end
      cls = conf_class(s, conf_bit[index], conf_bit[index] < s.first_epoch, index);
      if (cls == CONF_IGNORED) begin
        ignored_low++;
        ignored_high++;
      end else if (cls == CONF_UNCERTAIN || cls == CONF_STRADDLED)
        ignored_high++;
    end
  endtask

  function automatic bit in_range16(bit [15:0] value, int low, int high);
    if (high - low >= 65535)
      return 1;
    for (int v = low; v <= high; v++)
      if (value == 16'(v))
        return 1;
    return 0;
  endfunction

  // WORDS and PREDICTIONS 31:16 against the decoder model, exact outside the start-over windows
  task automatic check_words(string when);
    bit [31:0] value;
    int stored_low;
    int stored_high;
    int failed_low;
    int failed_high;
    int orphaned_low;
    int orphaned_high;
    nav.word_counts(stored_low, stored_high, failed_low, failed_high, orphaned_low, orphaned_high);
    apb_read(ADDR_WORDS, value);
    if (!nav.uncertain && (!in_range16(value[15:0], stored_low, stored_high) ||
                           !in_range16(value[31:16], failed_low, failed_high)))
      fail($sformatf("%s: WORDS reads %0d stored %0d failed, model %0d to %0d and %0d to %0d", when, value[15:0],
                     value[31:16], stored_low, stored_high, failed_low, failed_high));
    $display("%0t %s: words %0d stored %0d failed (model %0d to %0d, %0d to %0d)", $realtime, when, value[15:0],
             value[31:16], stored_low, stored_high, failed_low, failed_high);
    apb_read(ADDR_PREDICTIONS, value);
    if (!nav.uncertain && !in_range16(value[31:16], orphaned_low, orphaned_high))
      fail($sformatf("%s: %0d words without their previous word, model %0d to %0d", when, value[31:16],
                     orphaned_low, orphaned_high));
    $display("%0t %s: %0d words without their previous word (model %0d to %0d)", $realtime, when, value[31:16],
             orphaned_low, orphaned_high);
    $display("%0t %s: %0d decoder start-overs, %0d confirmations in their windows", $realtime, when,
             nav.start_overs, nav.window_confirmations);
  endtask

  task automatic check_counters(string when);
    bit [31:0] value;
    int replay_low;
    int replay_high;
    int refusal_low;
    int refusal_high;
    int whole;
    int dropped;
    int ignored_low;
    int ignored_high;
    repeat (200)
      @(posedge pclk);
    nav.finish_pending(-1);
    // a span that the next span or the drop timer has passed without it being sent was dropped
    for (int c = 0; c < CHANNELS; c++)
      foreach (span_list[c][k])
        if (span_list[c][k].state == SPAN_HELD && span_list[c][k].closing && span_list[c][k].superseded &&
            span_list[c][k] != current_span)
          mark_dropped(span_list[c][k]);
    counter_bounds(replay_low, replay_high, refusal_low, refusal_high, whole, dropped, ignored_low, ignored_high);

    apb_read(ADDR_REPLAYS, value);
    if (!in_range16(value[15:0], replay_low, replay_high))
      fail($sformatf("%s: %0d replays applied, model %0d to %0d", when, value[15:0], replay_low, replay_high));
    if (!in_range16(value[31:16], refusal_low, refusal_high))
      fail($sformatf("%s: %0d replays refused, model %0d to %0d", when, value[31:16], refusal_low, refusal_high));
    $display("%0t %s: replays %0d applied %0d refused", $realtime, when, value[15:0], value[31:16]);

    apb_read(ADDR_SPANS, value);
    if (value[15:0] != 16'(whole) || value[31:16] != 16'(dropped))
      fail($sformatf("%s: SPANS reads %0d whole %0d dropped, model %0d and %0d", when, value[15:0], value[31:16],
                     whole, dropped));
    $display("%0t %s: spans %0d whole %0d dropped", $realtime, when, value[15:0], value[31:16]);

    apb_read(ADDR_LANE_EVENTS, value);
    if (!in_range16(value[15:0], ignored_low, ignored_high))
      fail($sformatf("%s: %0d confirmations ignored, model %0d to %0d", when, value[15:0], ignored_low, ignored_high));
    if (value[31:16] != 16'(model_jumps))
      fail($sformatf("%s: %0d restarts by an epoch jump, model %0d", when, value[31:16], model_jumps));

    check_words(when);
    apb_read(ADDR_PREDICTIONS, value);
    if (!nav.uncertain && !in_range16(value[15:0], nav.predictions_low, nav.predictions_high))
      fail($sformatf("%s: %0d predictions sent, model %0d to %0d", when, value[15:0], nav.predictions_low,
                     nav.predictions_high));
    $display("%0t %s: predictions %0d sent (model %0d to %0d)", $realtime, when, value[15:0], nav.predictions_low,
             nav.predictions_high);

    apb_read(ADDR_EPOCH, value);
    if (value[16] != epoch_valid || (epoch_valid && value[15:0] != 16'(latest_epoch % EPOCHS)))
      fail($sformatf("%s: EPOCH reads %08h, model valid %b epoch %0d", when, value, epoch_valid,
                     latest_epoch % EPOCHS));

    apb_read(ADDR_STATUS, value);
    if (value[15:8] != 0 || value[2:0] != 3'b111)
      fail($sformatf("%s: STATUS reads %08h", when, value));
  endtask

  // status mirrors read while they load

  bit monitor_reads;
  bit reader_parked;
  bit [15:0] last_read[4];
  int last_read_resets[4];
  bit have_read[4];

  function automatic int resets_of(int domain);
    int count;
    count = 0;
    foreach (reset_domain[r])
      if (reset_domain[r] == domain)
        count++;
    return count;
  endfunction

  function automatic realtime last_reset_time(int domain);
    for (int r = reset_domain.size() - 1; r >= 0; r--)
      if (reset_domain[r] == domain)
        return reset_open[r] ? $realtime : reset_release[r].t;
    return -1.0e9;
  endfunction

  task automatic status_reader();
    bit [31:0] value;
    bit [11:0] address[4] = '{ADDR_SPANS, ADDR_REPLAYS, ADDR_WORDS, ADDR_EPOCH};
    int domain[4] = '{SMP, SMP, MSG, SMP};
    forever begin
      reader_parked = 1;
      wait (monitor_reads);
      reader_parked = 0;
      for (int n = 0; n < 4; n++) begin
        int resets;
        bit [15:0] step;
        resets = resets_of(domain[n]) + resets_of(BUS);
        if ($realtime - last_reset_time(domain[n]) < 30000.0 || $realtime - last_reset_time(BUS) < 30000.0)
          resets = -1;
        apb_read(address[n], value, 0, 1);
        if (resets < 0 || resets != resets_of(domain[n]) + resets_of(BUS) || !presetn) begin
          have_read[n] = 0;
          continue;
        end
        if (n == 3) begin
          if (value[16] && (latest_epoch < 0 || modulo_difference(latest_epoch, longint'(value[15:0])) > 400))
            fail($sformatf("EPOCH reads %08h, latest epoch %0d", value, latest_epoch % EPOCHS));
          value = value[16] ? modulo_difference(longint'(value[15:0]), 0) : 0;
        end
        if (have_read[n] && last_read_resets[n] == resets && n != 3) begin
          step = value[15:0] - last_read[n];
          if (step > 16'd2000)
            fail($sformatf("counter at %03h went from %0d to %0d", address[n], last_read[n], value[15:0]));
        end
        last_read[n] = value[15:0];
        last_read_resets[n] = resets;
        have_read[n] = 1;
      end
      repeat (random_range(0, 20))
        @(posedge pclk);
    end
  endtask

  // traffic and confirmation plans

  longint live_epoch;
  longint fill_start[CHANNELS];
  int fill_count;

  function automatic longint positive_mod(longint value, longint modulus);
    longint result;
    result = value % modulus;
    return result < 0 ? result + modulus : result;
  endfunction

  function automatic void random_polynomial(int channel);
    want_cfg[channel].p0 = random32();
    want_cfg[channel].p1 = random32() >> random_range(0, 12);
    want_cfg[channel].p2 = random32() >> random_range(8, 24);
    want_cfg[channel].t0 = random_range(0, EPOCHS - 1);
  endfunction

  int fixed_prns[$];

  // pairs of channels on one satellite, the leader ahead of its follower by delta epochs; the leader of
  // pair p is channel 2p, or 2p + 1 where odd_leaders[p] is set
  function automatic void pair_layout(longint live, int offsets[2], int deltas[2], int span_bits[CHANNELS],
                                      bit [1:0] odd_leaders = 2'b00);
    int prns[$];
    int even_prn;
    live_epoch = live;
    if ($value$plusargs("even_prn=%d", even_prn))
      fixed_prns = '{even_prn, even_prn + 1};
    for (int p = 0; p < CHANNELS / 2; p++) begin
      int prn;
      longint follower_start;
      longint leader_start;
      int follower_phase;
      int leader_phase;
      if (p < fixed_prns.size())
        prn = fixed_prns[p];
      else
        do
          prn = random_range(0, 31);
        while (prn inside {prns});
      prns.push_back(prn);
      // bit edges of every channel fall within four epochs after the live epoch
      offsets[p] = offsets[p] - offsets[p] % BIT_EPOCHS - random_range(0, 4);
      deltas[p] = deltas[p] - (offsets[p] + deltas[p]) % BIT_EPOCHS - random_range(0, 4);
      follower_start = live - offsets[p];
      leader_start = follower_start - deltas[p];
      follower_phase = int'(positive_mod(follower_start, SUBFRAME_EPOCHS));
      leader_phase = int'(positive_mod(leader_start, SUBFRAME_EPOCHS));
      for (int m = 0; m < 2; m++) begin
        int c;
        c = odd_leaders[p] ? 2 * p + m : 2 * p + 1 - m;
        want_cfg[c].sf_phase = m == 0 ? follower_phase : leader_phase;
        want_cfg[c].prn = prn;
        want_cfg[c].span_bits = span_bits[c];
        want_cfg[c].enable = 1;
        random_polynomial(c);
        truth.sf_phase[c] = want_cfg[c].sf_phase;
        truth.prn[c] = prn;
      end
      truth.tow_shift[2 * p + odd_leaders[p]] = int'(subframe_index(follower_start, follower_phase) -
                                                    subframe_index(leader_start, leader_phase));
      truth.tow_shift[2 * p + 1 - odd_leaders[p]] = 0;
    end
    // only subframes 1 to 3 are stored by satellite, so the shared subframe is given one of those
    if ($test$plusargs("same_subframe")) begin
      longint subframe;
      subframe = subframe_index(live - offsets[0], want_cfg[1 - odd_leaders[0]].sf_phase);
      truth.tow_base += 5 + random_range(0, 2) - truth.tow_of(1 - odd_leaders[0], subframe) % 5;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      longint start;
      start = bit_first(live, want_cfg[c].sf_phase);
      if (start < live)
        start += BIT_EPOCHS;
      traffic_from[c] = start;
      traffic_until[c] = 64'h7fffffffffffffff;
      fill_start[c] = want_cfg[c].sf_phase +
                      SUBFRAME_EPOCHS * subframe_index(start - 1220, want_cfg[c].sf_phase);
    end
    truth.cache_words.delete();
  endfunction

  function automatic void push_item(int channel, longint bit_epoch, bit value, longint due, int delay, int kind,
                                    int shift = 0);
    if (plan_due_epoch[channel].size() > 0 && due >= 0 && plan_due_epoch[channel][$] > due)
      due = plan_due_epoch[channel][$];
    plan_bit[channel].push_back(bit_epoch);
    plan_value[channel].push_back(value);
    plan_due_epoch[channel].push_back(due);
    plan_due_delay[channel].push_back(delay);
    plan_kind[channel].push_back(kind);
    plan_shift[channel].push_back(shift);
  endfunction

  task automatic fill_messages();
    longint next[CHANNELS];
    int best;
    fill_count = 0;
    for (int c = 0; c < CHANNELS; c++)
      next[c] = fill_start[c];
    forever begin
      best = -1;
      for (int c = 0; c < CHANNELS; c++)
        if (next[c] < traffic_from[c] && (best < 0 || next[c] < next[best]))
          best = c;
      if (best < 0)
        break;
      push_item(best, next[best], truth.tx_bit(best, next[best]), -1, 0, KIND_NORMAL);
      next[best] += BIT_EPOCHS;
      fill_count++;
    end
    wait_plan_empty();
    $display("%0t fill of %0d confirmed bits done", $realtime, fill_count);
    repeat (300)
      @(posedge clk_msg);
  endtask

  task automatic wait_plan_empty();
    bit empty;
    do begin
      @(posedge clk_msg);
      empty = !trk_busy;
      for (int c = 0; c < CHANNEL_FIELD; c++)
        if (plan_bit[c].size() > 0)
          empty = 0;
    end while (!empty);
  endtask

  // confirmations of every bit a few epochs after it ends
  function automatic void plan_live(longint last_epoch, int early_percent, int probe_mask = 0, int probe_every = 4,
                                    int skip_percent = 0);
    int probe_count[CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      probe_count[c] = 0;
      for (longint b = traffic_from[c]; b + 19 + 6 <= last_epoch; b += BIT_EPOCHS) begin
        bit value;
        longint due;
        value = truth.tx_bit(c, b);
        if (random_chance(skip_percent))
          continue;
        if (probe_mask[c] && b >= traffic_from[c] + 80 && b + 40 <= last_epoch) begin
          probe_count[c]++;
          if ((probe_count[c] - 1) % probe_every == 0) begin
            push_item(c, b, value, b + 20, 40, KIND_PROBE);
            continue;
          end
        end
        if (random_chance(early_percent))
          due = b + random_range(2, 14);
        else
          due = b + 19 + random_range(1, 5);
        push_item(c, b, value, due, random_range(0, 350), KIND_NORMAL);
      end
    end
  endfunction

  function automatic void clear_plan();
    for (int c = 0; c < CHANNEL_FIELD; c++) begin
      plan_bit[c].delete();
      plan_value[c].delete();
      plan_due_epoch[c].delete();
      plan_due_delay[c].delete();
      plan_kind[c].delete();
      plan_shift[c].delete();
    end
  endfunction

  task automatic wait_epoch(longint epoch);
    while (latest_epoch < epoch)
      @(posedge clk_smp);
  endtask

  task automatic start_traffic(longint first, longint last);
    cor_next = first;
    cor_last = last;
    traffic_on = 1;
  endtask

  task automatic finish_traffic();
    wait (epoch_done_abs >= cor_last && cor_idle);
    repeat (50)
      @(posedge clk_smp);
    wait_plan_due();
    clear_plan();
    wait (!trk_busy);
    probe_ready_force = 1;
    repeat (4000)
      @(posedge clk_smp);
    traffic_on = 0;
  endtask

  task automatic wait_plan_due();
    bit pending;
    do begin
      @(posedge clk_msg);
      pending = trk_busy;
      for (int c = 0; c < CHANNEL_FIELD; c++)
        if (plan_bit[c].size() > 0 && plan_due_epoch[c][0] <= epoch_done_abs)
          pending = 1;
    end while (pending);
  endtask

  task automatic stall_output(longint from, longint to);
    wait_epoch(from);
    stall_active = 1;
    stall_from.push_back(from);
    stall_to.push_back(to);
    wait_epoch(to);
    stall_active = 0;
  endtask

  task automatic standard_setup(bit fill = 1);
    program_all();
    wait_running();
    if (fill)
      fill_messages();
  endtask

  // directed pieces

  // each reset alone at its minimum length, with a transfer in the first cycle after the release that the
  // port can take: edge K + 2 for a held lag sum or confirmation, edge K + 1 for an APB access phase
  task automatic reset_in_delivery(int domain, bit at_lag0 = 0);
    bit [31:0] value;
    bit error;
    int edges;
    case (domain)
      SMP: begin
        // the lag sum offered when the reset falls is held across it, a tail lag or the next epoch's lag 0
        if (at_lag0) begin
          cor_pause = 1;
          wait (cor_idle);
          @(posedge clk_smp);
          #(DRIVE_NS + random_range(1, 7500) * 0.001);
        end else
          do begin
            @(posedge clk_smp);
            #(DRIVE_NS + random_range(1, 7500) * 0.001);
          end while (cor_idle || !cor_valid);
        probe_ready_force = 1;
        pulse_reset(SMP, SMP_RESET_NS);
        cor_pause = 0;
        edges = 0;
        do begin
          @(posedge clk_smp);
          edges++;
        end while (!(cor_valid && cor_ready === 1'b1) && edges < 100);
        if (edges != SMP_K + 2)
          fail($sformatf("lag sum held across a clk_smp reset taken at edge %0d after rst_smp_n rose, not %0d",
                         edges, SMP_K + 2));
        probe_ready_force = 0;
      end
      MSG: begin
        do begin
          @(posedge clk_msg);
          #(DRIVE_NS + random_range(500, 20000) * 0.001);
        end while (!trk_busy);
        pulse_reset(MSG, MSG_RESET_NS);
        edges = 0;
        do begin
          @(posedge clk_msg);
          edges++;
        end while (!(trk_valid && trk_ready === 1'b1) && edges < 100);
        if (edges != MSG_K + 2)
          fail($sformatf("confirmation held across a clk_msg reset taken at edge %0d after rst_msg_n rose, not %0d",
                         edges, MSG_K + 2));
      end
      default: begin
        // a write on the K-th edge is lost, one on the next edge is taken whole
        wait (reader_parked && !apb_owner);
        apb_in_reset_allowed = 1;
        pulse_reset(BUS, PCLK_RESET_NS);
        apb_done_time = -1.0;
        apb_access(1, channel_address(1, 'h04), 32'h2468ace0, value, error);
        apb_in_reset_allowed = 0;
        if (apb_phase_edge != BUS_K)
          fail($sformatf("bench: write meant for edge %0d after presetn rose went on edge %0d", BUS_K,
                         apb_phase_edge));
        apb_read(channel_address(1, 'h04), value);
        if (value !== 0)
          fail($sformatf("P1 written on edge %0d after presetn rose, before the release, reads %08h", BUS_K, value));
        pulse_reset(BUS, PCLK_RESET_NS);
        @(posedge pclk);
        #(DRIVE_NS);
        apb_done_time = -1.0;
        apb_access(1, channel_address(0, 'h00), 32'h13572468, value, error);
        if (apb_phase_edge != BUS_K + 1)
          fail($sformatf("bench: write meant for edge %0d after presetn rose went on edge %0d", BUS_K + 1,
                         apb_phase_edge));
        if (error !== 1'b0)
          fail("write of P0 in the first cycle after the presetn release gave pslverr");
        apb_read(ADDR_ID, value);
        if (value !== ID_VALUE)
          fail($sformatf("ID read just after the presetn release returned %08h", value));
        apb_read(channel_address(0, 'h00), value);
        if (value !== 32'h13572468)
          fail($sformatf("P0 written in the first cycle after the presetn release reads %08h", value));
        program_all();
      end
    endcase
  endtask

  // runs

  int offsets_default[2];
  int deltas_default[2];

  // follower in the HOW, in word 2 or 3, in word 5 or 6, or about to cross into the next subframe
  task automatic choose_offsets(int first_kind = -1, int second_kind = -1);
    int kinds[2];
    bit together;
    together = $test$plusargs("same_subframe");
    kinds[0] = first_kind >= 0 ? first_kind : random_range(0, 3);
    kinds[1] = second_kind >= 0 ? second_kind : random_range(0, 3);
    if (second_kind < 0 && kinds[1] == kinds[0])
      kinds[1] = (kinds[0] + random_range(1, 3)) % 4;
    // both pairs in word 2, 3, 5 or 6 of one subframe, so that the words of their two satellites are stored
    // and read together
    if (together) begin
      kinds[0] = random_range(1, 2);
      kinds[1] = kinds[0];
    end
    for (int p = 0; p < 2; p++)
      case (kinds[p])
        0: begin
          offsets_default[p] = random_range(640, 760);
          deltas_default[p] = random_range(1300, 1500);
        end
        1: begin
          offsets_default[p] = random_range(1300, 1600);
          deltas_default[p] = random_range(760, 1000);
        end
        2: begin
          offsets_default[p] = random_range(3000, 3400);
          deltas_default[p] = random_range(760, 1000);
        end
        default: begin
          offsets_default[p] = random_range(5750, 5850);
          deltas_default[p] = random_range(1550, 1650);
        end
      endcase
    if (together) begin
      offsets_default[1] = offsets_default[0];
      deltas_default[1] = deltas_default[0];
    end
  endtask

  function automatic void word_flips(longint live, int channel, int word_ahead_epochs);
    longint position;
    longint subframe;
    int word;
    bit [23:0] mask;
    position = live + word_ahead_epochs;
    subframe = subframe_index(position, truth.sf_phase[channel]);
    word = int'(((position - truth.sf_phase[channel]) % SUBFRAME_EPOCHS) / 600);
    if (word < 2)
      word = 2;
    mask = 0;
    if (random_chance(70)) mask[24 - 2] = 1;
    if (random_chance(70)) mask[24 - 4] = 1;
    if (random_chance(70)) mask[24 - 12] = 1;
    if (mask == 0 || random_chance(50)) mask[24 - 20] = 1;
    truth.flip_data(channel, subframe, word, mask);
  endfunction

  task automatic run_workload();
    int span_bits[CHANNELS];
    int epochs;
    longint live;
    if (!$value$plusargs("epochs=%d", epochs))
      epochs = 300;
    absent_percent = 10;
    live = 60000 * 100 + random_range(2000, 50000);
    span_bits[0] = 1;
    span_bits[1] = random_range(2, 5);
    span_bits[2] = 1;
    span_bits[3] = random_range(1, 5);
    choose_offsets();
    pair_layout(live, offsets_default, deltas_default, span_bits);
    word_flips(live, 1, 60);
    word_flips(live, 3, 200);
    word_flips(live, 0, 90);
    word_flips(live, 2, 90);
    word_flips(live, 0, 230);
    word_flips(live, 2, 230);
    standard_setup();
    plan_live(live + epochs - 1, 5, 'b0101, 1);
    start_traffic(live, live + epochs - 1);
    stall_output(live + epochs / 2, live + epochs / 2 + 36);
    finish_traffic();
    check_counters("end of workload");
    if (replay_cycles_max < 0)
      fail("no uncontended replay was measured");
  endtask

  bit stops_on;
  int stop_resets_smp;
  int stop_resets_msg;
  bit hold_stop[3];

  task automatic stop_generator(int domain, real period, int longest, real mean_gap_ns);
    int count;
    count = 0;
    while (stops_on) begin
      #(mean_gap_ns * real'(random_range(40, 160)) / 100.0);
      if (!stops_on)
        break;
      if (hold_stop[domain])
        continue;
      count++;
      stop_clock(domain, period * random_range(2, longest) + real'(random_range(0, 999)) * 0.001);
      if (domain == MSG && count % 45 == 30) begin
        #(period * random_range(3, 30));
        pulse_reset(MSG, MSG_RESET_NS);
        stop_resets_msg++;
      end
    end
  endtask

  // one domain held still for a directed step, with the stop counted as one of its stops
  task automatic hold_clock(int domain);
    hold_stop[domain] = 1;
    wait (clock_run[domain] && !clock_stopped[domain]);
    clock_run[domain] = 0;
    wait (clock_stopped[domain]);
  endtask

  task automatic release_clock(int domain);
    clock_run[domain] = 1;
    wait (!clock_stopped[domain]);
    hold_stop[domain] = 0;
  endtask

  task automatic run_stops();
    int span_bits[CHANNELS] = '{1, 1, 1, 2};
    longint live;
    longint last;
    live = 60000 * 200 + random_range(2000, 50000);
    choose_offsets(1);
    offsets_default[0] = random_range(1240, 1280);
    deltas_default[0] = random_range(690, 730);
    pair_layout(live, offsets_default, deltas_default, span_bits);
    // only the first pair gets its message history, to keep the run short
    fill_start[2] = traffic_from[2];
    fill_start[3] = traffic_from[3];
    standard_setup();
    $display("%0t traffic starts after the setup", $realtime);
    last = live + 70;
    epoch_cycles_extra = 0;
    plan_live(last, 5);
    monitor_reads = 1;
    start_traffic(live, last);
    stops_on = 1;
    fork
      stop_generator(SMP, smp_period, 30, 2300.0);
      stop_generator(MSG, MSG_PERIOD, 25, 2300.0);
      stop_generator(BUS, PCLK_PERIOD, 15, 2100.0);
    join_none

    // clk_smp reset at its minimum length while clk_smp is stopped, with pclk stopped across it
    wait_epoch(live + 6);
    hold_clock(BUS);
    #(random_range(50, 500) * 1.0);
    hold_clock(SMP);
    #(smp_period * random_range(1, 10));
    pulse_reset(SMP, SMP_RESET_NS);
    stop_resets_smp++;
    #(smp_period * random_range(1, 10));
    release_clock(SMP);
    wait_epoch(latest_epoch + 3);
    release_clock(BUS);

    // a commit of a new polynomial while the clocks stop
    wait_epoch(live + 30);
    want_cfg[3].p0 = random32();
    write_channel(3, want_cfg[3]);
    commit_channels('b1000);

    while ($realtime < 445000.0 && cor_next <= cor_last)
      @(posedge clk_smp);
    if (cor_next <= cor_last) begin
      cor_last = cor_next;
      $display("%0t traffic cut at epoch %0d to stay within the stop budget", $realtime, cor_next % EPOCHS);
    end
    stops_on = 0;
    wait (clock_run[SMP] && clock_run[MSG] && clock_run[BUS]);
    monitor_reads = 0;
    wait (epoch_done_abs >= cor_last && cor_idle);
    wait_plan_due();
    clear_plan();
    wait (!trk_busy);
    probe_ready_force = 1;
    repeat (1200)
      @(posedge clk_smp);
    check_counters("end of stops");
    $display("FIGURE stops_smp %0d", stops[SMP]);
    $display("FIGURE stops_msg %0d", stops[MSG]);
    $display("FIGURE stops_pclk %0d", stops[BUS]);
    $display("FIGURE stop_cycles %0d", int'($realtime / smp_period));
    $display("%0t clk_smp resets %0d, clk_msg resets %0d", $realtime, stop_resets_smp, stop_resets_msg);
    if (stops[SMP] < 100 || stops[MSG] < 100 || stops[BUS] < 100)
      fail("fewer than 100 stops of a domain");
    if ($realtime / smp_period >= 50000.0)
      fail("stop run longer than 50,000 clk_smp periods");
  endtask

  task automatic wait_first_span_after(realtime when);
    realtime started;
    bit seen;
    started = $realtime;
    do begin
      @(posedge clk_smp);
      seen = 0;
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < span_list[c].size(); k++)
          if (span_list[c][k].state == SPAN_DONE && span_list[c][k].lane_stamp.t > when)
            seen = 1;
    end while (!seen && $realtime - started < 400000.0);
    if (!seen)
      fail("no whole span after a clk_smp reset");
  endtask

  task automatic wait_status_bit(int index, string when);
    bit [31:0] status;
    realtime started;
    started = $realtime;
    do begin
      apb_read(ADDR_STATUS, status);
      if ($realtime - started > 10000.0) begin
        fail($sformatf("STATUS bit %0d still low 10 us %s (STATUS %08h)", index, when, status));
        break;
      end
    end while (!status[index]);
  endtask

  function automatic int other_domain(int domain);
    return domain == SMP ? MSG : SMP;
  endfunction

  // one stop or reset sequence a round, each begun at a random phase of the clocks
  task automatic run_restarts();
    int span_bits[CHANNELS] = '{1, 1, 1, 2};
    int rounds;
    longint live;
    realtime mark;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 8;
    live = 60000 * 900 + random_range(2000, 50000);
    choose_offsets(1);
    offsets_default[0] = random_range(1240, 1280);
    deltas_default[0] = random_range(690, 730);
    pair_layout(live, offsets_default, deltas_default, span_bits);
    fill_start[2] = traffic_from[2];
    fill_start[3] = traffic_from[3];
    standard_setup();
    plan_live(live + 600, 5);
    monitor_reads = 1;
    start_traffic(live, live + 600);
    wait_epoch(live + 3);

    for (int round = 0; round < rounds; round++) begin
      int domain;
      bit smp_reset;
      domain = random_range(SMP, MSG);
      smp_reset = 1;
      mark = $realtime;
      #(random_range(0, 40000) * 0.001);
      case (round % 8)
        // a clock stopped without a reset, its partners running on
        0: begin
          domain = random_range(SMP, BUS);
          $display("%0t round %0d: clock %0d stopped without a reset", $realtime, round, domain);
          hold_clock(domain);
          #(random_range(200, 3000) * 1.0);
          release_clock(domain);
          smp_reset = 0;
        end
        // a reset with its partner stopped, the pclk crossings of the reset domain starting meanwhile. clk_smp
        // is stopped first, just after a confirmation, so that the words it causes wait unread.
        1, 2: begin
          int taken;
          domain = round % 2 == 1 ? SMP : MSG;
          $display("%0t round %0d: reset of domain %0d with its partner stopped", $realtime, round, domain);
          taken = conf_channel.size();
          wait (conf_channel.size() > taken);
          hold_clock(SMP);
          #(random_range(100000, 400000) * 0.001);
          if (domain == SMP) begin
            hold_clock(MSG);
            pulse_reset(SMP, SMP_RESET_NS);
            #(random_range(0, 200000) * 0.001);
            release_clock(SMP);
          end else
            pulse_reset(MSG, MSG_RESET_NS);
          wait_released(domain);
          wait_status_bit(domain, "after a reset whose partner is stopped");
          #(random_range(0, 2000) * 1.0);
          release_clock(other_domain(domain));
          smp_reset = domain == SMP;
        end
        // the partner stopped at a random point of the restart handshake, then the end reset again
        3, 4: begin
          domain = round % 2 == 1 ? SMP : MSG;
          $display("%0t round %0d: domain %0d reset twice, its partner stopped between", $realtime, round, domain);
          pulse_reset(domain, domain == SMP ? SMP_RESET_NS : MSG_RESET_NS);
          #(random_range(0, 500000) * 0.001);
          hold_clock(other_domain(domain));
          #(random_range(0, 100000) * 0.001);
          pulse_reset(domain, domain == SMP ? SMP_RESET_NS : MSG_RESET_NS);
          #(random_range(100, 2000) * 1.0);
          release_clock(other_domain(domain));
          smp_reset = domain == SMP;
        end
        // both domains reset together, one of them with its clock stopped
        5: begin
          $display("%0t round %0d: both domains reset, clock %0d stopped", $realtime, round, domain);
          hold_clock(domain);
          fork
            pulse_reset(SMP, SMP_RESET_NS);
            pulse_reset(MSG, MSG_RESET_NS);
          join
          #(random_range(0, 2000) * 1.0);
          release_clock(domain);
        end
        // clk_smp stopped in reset between epochs and started again, as between occultations
        6: begin
          $display("%0t round %0d: clk_smp stopped in reset", $realtime, round);
          cor_pause = 1;
          wait (cor_idle);
          #(random_range(0, 9000) * 0.001);
          off_clock_edges();
          rst_smp_n = 0;
          #(random_range(0, 20000) * 0.001);
          hold_clock(SMP);
          #(random_range(500, 3000) * 1.0);
          release_clock(SMP);
          #(smp_period * random_range(2, 5) + random_range(0, 9000) * 0.001);
          off_clock_edges();
          rst_smp_n = 1;
          cor_pause = 0;
        end
        // presetn while clk_smp is stopped between epochs, whose copy of the configuration clears once it runs
        default: begin
          $display("%0t round %0d: presetn with clk_smp stopped", $realtime, round);
          cor_pause = 1;
          wait (cor_idle);
          monitor_reads = 0;
          hold_clock(SMP);
          #(random_range(0, 40000) * 0.001);
          pulse_reset(BUS, PCLK_RESET_NS);
          wait_released(BUS);
          #(random_range(0, 2000) * 1.0);
          release_clock(SMP);
          repeat (4)
            @(posedge clk_smp);
          program_all();
          monitor_reads = 1;
          cor_pause = 0;
        end
      endcase
      wait_running();
      if (smp_reset)
        wait_first_span_after(mark);
      else
        wait_epoch(latest_epoch + 3);
    end

    cor_last = latest_epoch + 2;
    finish_traffic();
    check_counters("end of restarts");
  endtask

  task automatic run_resets();
    int span_bits[CHANNELS] = '{1, 1, 1, 1};
    int sweeps;
    longint live;
    realtime mark;
    if (!$value$plusargs("sweeps=%d", sweeps))
      sweeps = 8;
    live = 60000 * 300 + random_range(2000, 50000);
    choose_offsets();
    pair_layout(live, offsets_default, deltas_default, span_bits, 2'b01);
    standard_setup();
    plan_live(live + 900, 5);
    monitor_reads = 1;
    start_traffic(live, live + 900);
    wait_epoch(live + 25);

    // each reset alone, with an access in the first cycle after it
    mark = $realtime;
    reset_in_delivery(SMP);
    wait_first_span_after(mark);
    mark = $realtime;
    reset_in_delivery(SMP, 1);
    wait_first_span_after(mark);
    reset_in_delivery(MSG);
    wait_epoch(latest_epoch + 4);
    monitor_reads = 0;
    reset_in_delivery(BUS);
    monitor_reads = 1;
    wait_epoch(latest_epoch + 3);


    // clk_msg reset in each cycle after a confirmation is taken
    for (int offset = 0; offset < sweeps; offset++) begin
      longint seen_edge;
      wait (trk_busy);
      seen_edge = last_handshake_smp_edge;
      wait (last_handshake_smp_edge != seen_edge);
      repeat (offset)
        @(posedge clk_msg);
      #(random_range(1, 20000) * 0.001);
      pulse_reset(MSG, MSG_RESET_NS);
      wait_epoch(latest_epoch + 2);
    end

    // clk_smp reset in each cycle after a confirmation is taken
    for (int offset = 0; offset < sweeps; offset += 2) begin
      longint seen_edge;
      seen_edge = last_handshake_smp_edge;
      wait (last_handshake_smp_edge != seen_edge);
      repeat (offset)
        @(posedge clk_smp);
      #(random_range(1, 9000) * 0.001);
      mark = $realtime;
      pulse_reset(SMP, SMP_RESET_NS);
      wait_first_span_after(mark);
    end

    // clk_smp and presetn resets in each cycle of a configuration transfer
    for (int offset = 0; offset < sweeps + 4; offset++) begin
      int c;
      bit [31:0] status;
      bit bus;
      c = offset % CHANNELS;
      bus = offset >= sweeps;
      want_cfg[c].p0 = random32();
      want_cfg[c].p1 = random32() >> 8;
      write_channel(c, want_cfg[c]);
      commit_request = 1;
      trk_hold = 1;
      wait (cor_idle && !trk_busy);
      apb_write(channel_address(c, 'h14), 1);
      if (bus) begin
        repeat (offset - sweeps)
          @(posedge pclk);
        #(random_range(1, 39000) * 0.001);
        monitor_reads = 0;
        mark = $realtime;
        pulse_reset(BUS, PCLK_RESET_NS);
        commit_request = 0;
        trk_hold = 0;
        wait_released(BUS);
        program_all();
        monitor_reads = 1;
        wait_first_span_after(mark);
        continue;
      end
      repeat (offset)
        @(posedge clk_smp);
      #(random_range(1, 9000) * 0.001);
      mark = $realtime;
      pulse_reset(SMP, SMP_RESET_NS);
      do
        apb_read(ADDR_STATUS, status);
      while (status[8 + c]);
      apply_commit(c, 0, want_cfg[c]);
      commit_request = 0;
      trk_hold = 0;
      wait_first_span_after(mark);
    end
    // all three together at their minimum lengths
    mark = $realtime;
    monitor_reads = 0;
    fork
      pulse_reset(SMP, SMP_RESET_NS);
      pulse_reset(MSG, MSG_RESET_NS);
      pulse_reset(BUS, PCLK_RESET_NS);
    join
    wait_released(BUS);
    program_all();
    monitor_reads = 1;
    wait_first_span_after(mark);

    cor_last = latest_epoch + 2;
    finish_traffic();
    check_counters("end of resets");
    hold_smp_reset_counters();
    msg_reset_in_test_mode();
  endtask

  // the pclk end of the status mirror keeps its last delivery while clk_smp is held in reset, and the
  // counters read zero once the mirror delivers after the release
  task automatic hold_smp_reset_counters();
    bit [31:0] earlier;
    bit [31:0] during;
    monitor_reads = 0;
    apb_read(ADDR_SPANS, earlier);
    if (earlier[15:0] == 0)
      fail("no whole span counted before the held clk_smp reset");
    off_clock_edges();
    rst_smp_n = 0;
    for (int n = 0; n < 3; n++) begin
      repeat (20)
        @(posedge pclk);
      apb_read(ADDR_SPANS, during);
      if (during != earlier)
        fail($sformatf("SPANS read %08h in a clk_smp reset, %08h before it", during, earlier));
    end
    off_clock_edges();
    rst_smp_n = 1;
    check_counters("after a held clk_smp reset");
  endtask

  // In test mode no partner monitor takes rst_msg_n, so only the clk_msg ends restart, against partner ends
  // that kept running. Bits 1 and 2 show those ends and must be high again within their bounds.
  task automatic msg_reset_in_test_mode();
    bit [31:0] value;
    monitor_reads = 0;
    trk_hold = 1;
    wait (!trk_busy);
    apb_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b111)
      fail($sformatf("STATUS reads %08h before the clk_msg reset in test mode", value));
    off_clock_edges();
    test_mode = 1;
    repeat (4)
      @(posedge pclk);
    fork
      measure_run_again(3'b110, "after a clk_msg reset in test mode");
      pulse_reset(MSG, MSG_RESET_NS);
    join

    // leave test mode through a functional reset of clk_msg
    off_clock_edges();
    test_mode = 0;
    repeat (4)
      @(posedge pclk);
    fork
      measure_run_again(3'b110, "after the clk_msg reset that ends test mode");
      pulse_reset(MSG, MSG_RESET_NS);
    join
    trk_hold = 0;
  endtask

  task automatic run_spans();
    int span_bits[CHANNELS] = '{1, 5, 1, 5};
    longint jump_epoch[CHANNELS] = '{-1, -1, -1, -1};
    string lengths;
    longint live;
    longint last;
    realtime mark;
    if ($value$plusargs("span_bits=%s", lengths))
      for (int c = 0; c < CHANNELS && c < lengths.len(); c++)
        span_bits[c] = lengths[c] - "0";
    live = 60000 * 400 + random_range(2000, 50000);
    absent_percent = 20;
    choose_offsets();
    pair_layout(live, offsets_default, deltas_default, span_bits);
    standard_setup();
    last = live + 420;

    // an epoch jump on two channels
    for (int n = 0; n < 2; n++) begin
      int c;
      longint skipped;
      c = 2 * n + 1;
      skipped = live + 70 + 40 * n;
      while (starts_bit(skipped, want_cfg[c].sf_phase) || starts_bit(skipped + 1, want_cfg[c].sf_phase))
        skipped++;
      skip_epoch[bit_key(c, skipped)] = 1;
      jump_epoch[c] = skipped;
    end

    // first bits of some 100 ms spans confirmed after their window, last bits of some spans confirmed while
    // the span is open, and one of the last two bits of some longer spans never confirmed
    for (int c = 0; c < CHANNELS; c++) begin
      int late_spans;
      int probes;
      bit probed;
      int skipped;
      longint span_seen;
      late_spans = 0;
      probes = 0;
      span_seen = -1;
      for (longint b = traffic_from[c]; b + 25 <= last; b += BIT_EPOCHS) begin
        bit value;
        longint due;
        int position;
        value = truth.tx_bit(c, b);
        due = b + 19 + random_range(1, 5);
        position = span_position(b, want_cfg[c].sf_phase, span_bits[c]);
        // a probed span ends in a 1, which a leader replays, and stays clear of the reset, the jumps and
        // the configuration changes
        if (span_first(b, want_cfg[c].sf_phase, span_bits[c]) != span_seen) begin
          longint first;
          longint final_epoch;
          first = span_first(b, want_cfg[c].sf_phase, span_bits[c]);
          final_epoch = first + BIT_EPOCHS * span_bits[c] - 1;
          span_seen = first;
          probed = 0;
          skipped = -1;
          if (((final_epoch + 10 <= live + 150) || (c != 3 && first >= live + 220 && final_epoch + 25 <= last)) &&
              truth.tx_bit(c, final_epoch - 19) &&
              !(jump_epoch[c] >= first - 60 && jump_epoch[c] <= final_epoch + 60) && probes < 3 &&
              random_chance(60)) begin
            probed = 1;
            probes++;
          end else if (span_bits[c] > 1 && random_chance(35))
            skipped = span_bits[c] - random_range(1, 2);
        end
        // the last whole bit before a jump is confirmed wrong late in the epoch before it, so that the
        // restart may meet its replay in flight
        if (jump_epoch[c] >= 0 && b + BIT_EPOCHS + 1 > jump_epoch[c] - 60 && b + BIT_EPOCHS <= jump_epoch[c] - 1) begin
          if (b + 2 * BIT_EPOCHS > jump_epoch[c] - 1)
            push_item(c, b, !value, jump_epoch[c] - 1, 250, KIND_NORMAL);
          else
            push_item(c, b, value, b + 19 + random_range(1, 5), random_range(0, 300), KIND_NORMAL);
          continue;
        end
        if (probed && position == span_bits[c] - 1) begin
          push_item(c, b, value, b + 14, random_range(0, 300), KIND_OPEN);
          continue;
        end
        if (position == skipped)
          continue;
        if (span_bits[c] == 5 && span_position(b, want_cfg[c].sf_phase, 5) == 0 && b > traffic_from[c] + 20 &&
            b + 120 < last && late_spans < 3) begin
          due = b + random_range(47, 52);
          late_spans++;
        end else if (random_chance(8))
          due = b + random_range(2, 14);
        else if (span_bits[c] == 1 && random_chance(6))
          continue;
        push_item(c, b, value, due, random_range(0, 300), KIND_NORMAL);
      end
    end
    start_traffic(live, last);

    // a bit that straddles a clk_smp reset
    wait_epoch(live + 150);
    wait (!cor_idle);
    mark = $realtime;
    pulse_reset(SMP, SMP_RESET_NS);
    wait_epoch(live + 190);

    // a channel disabled and enabled again, and a span length changed
    want_cfg[2].enable = 0;
    write_channel(2, want_cfg[2]);
    commit_channels('b0100);
    wait_epoch(latest_epoch + 12);
    want_cfg[2].enable = 1;
    want_cfg[3].span_bits = 2;
    write_channel(2, want_cfg[2]);
    write_channel(3, want_cfg[3]);
    commit_channels('b1100);
    wait_epoch(live + 330);

    // confirmations that name no bit or an absent channel, and a second confirmation of a bit
    for (int n = 0; n < 3; n++)
      push_item(random_range(CHANNELS, CHANNEL_FIELD - 1), latest_epoch - 20 * n, random_chance(50), -1, 0, KIND_NORMAL);
    for (int c = 0; c < 2; c++) begin
      longint b;
      b = bit_first(latest_epoch, want_cfg[c].sf_phase) - BIT_EPOCHS;
      push_item(c, b, 0, -1, 0, KIND_NORMAL, 7);
      push_item(c, b - 20, !truth.tx_bit(c, b - 20), -1, 0, KIND_NORMAL);
    end
    finish_traffic();
    check_counters("end of spans");
  endtask

  task automatic run_wrap();
    int span_bits[CHANNELS] = '{1, 5, 1, 3};
    longint live;
    longint last;
    live = 60000 * 500 + EPOCHS - 130;
    choose_offsets(0);
    pair_layout(live, offsets_default, deltas_default, span_bits);
    truth.tow_base = int'(positive_mod(-subframe_index(live - offsets_default[0], truth.sf_phase[1]), TOW_WRAP));
    truth.cache_words.delete();
    standard_setup();
    last = live + 260;
    plan_live(last, 8, 'b0101, 2);

    // a late confirmation whose window closes across the wrap
    for (int k = 0; k < plan_bit[1].size(); k++)
      if (plan_bit[1][k] % EPOCHS >= EPOCHS - 60 && plan_bit[1][k] % EPOCHS < EPOCHS - 20 &&
          span_position(plan_bit[1][k], want_cfg[1].sf_phase, 5) < 3) begin
        plan_due_epoch[1][k] = plan_bit[1][k] + 49;
        for (int m = k + 1; m < plan_bit[1].size(); m++)
          if (plan_due_epoch[1][m] < plan_due_epoch[1][k])
            plan_due_epoch[1][m] = plan_due_epoch[1][k];
        break;
      end
    start_traffic(live, last);
    stall_output(live + 100, live + 140);
    finish_traffic();
    check_counters("end of wrap");
    if (replay_cycles_max >= 0)
      $display("%0t longest replay across the wrap %0d cycles", $realtime, replay_cycles_max);
  endtask

  task automatic register_map();
    bit [31:0] value;
    config_t random_cfg[CHANNELS];
    bit [11:0] unlisted[14] = '{12'h020, 12'h024, 12'h0fc, 12'h118, 12'h11c, 12'h17c, 12'h180, 12'h194, 12'h1f8,
                                12'h1f4, 12'h200, 12'h204, 12'h400, 12'hffc};
    apb_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h", value));
    apb_read(ADDR_EPOCH, value);
    if (value[16] !== 1'b0)
      fail($sformatf("EPOCH reads %08h before any epoch", value));
    foreach (random_cfg[c]) begin
      random_cfg[c].p0 = random32();
      random_cfg[c].p1 = random32();
      random_cfg[c].p2 = random32();
      random_cfg[c].t0 = random32() & 32'hffff;
      random_cfg[c].sf_phase = random_range(0, 5999);
      random_cfg[c].span_bits = random_range(1, 5);
      random_cfg[c].prn = random_range(0, 31);
      random_cfg[c].enable = 0;
      write_channel(c, random_cfg[c]);
    end
    foreach (random_cfg[c]) begin
      apb_read(channel_address(c, 'h00), value);
      if (value !== random_cfg[c].p0) fail($sformatf("P0 of ch%0d reads %08h", c, value));
      apb_read(channel_address(c, 'h04), value);
      if (value !== random_cfg[c].p1) fail($sformatf("P1 of ch%0d reads %08h", c, value));
      apb_read(channel_address(c, 'h08), value);
      if (value !== random_cfg[c].p2) fail($sformatf("P2 of ch%0d reads %08h", c, value));
      apb_read(channel_address(c, 'h0c), value);
      if (value[15:0] !== random_cfg[c].t0[15:0]) fail($sformatf("T0 of ch%0d reads %08h", c, value));
      apb_read(channel_address(c, 'h10), value);
      if ((value & 32'h9f07_1fff) !== timing_word(random_cfg[c]))
        fail($sformatf("TIMING of ch%0d reads %08h", c, value));
      apb_read(channel_address(c, 'h14), value);
      if (value !== 0) fail($sformatf("COMMIT of ch%0d reads %08h", c, value));
    end

    // unlisted addresses, read-only registers and TIMING out of range
    foreach (unlisted[n]) begin
      apb_read(unlisted[n], value, 1);
      apb_write(unlisted[n], 32'hffffffff, 1);
    end
    for (int n = 0; n < 8; n++)
      apb_write(12'(4 * n), 32'h5a5a5a5a, 1);
    apb_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h after a write", value));
    apb_write(ADDR_EPOCH, 32'h0001_1234, 1);
    apb_read(ADDR_EPOCH, value);
    if (value[16] !== 1'b0)
      fail($sformatf("EPOCH reads %08h after a write", value));
    for (int n = 0; n < 6; n++) begin
      config_t bad;
      int c;
      c = n % CHANNELS;
      bad = random_cfg[c];
      case (n)
        0: bad.sf_phase = 6000;
        1: bad.sf_phase = 8191;
        2: bad.span_bits = 0;
        3: bad.span_bits = 6;
        4: bad.span_bits = 7;
        default: bad.sf_phase = random_range(6000, 8191);
      endcase
      apb_write(channel_address(c, 'h10), timing_word(bad), 1);
      apb_read(channel_address(c, 'h10), value);
      if ((value & 32'h9f07_1fff) !== timing_word(random_cfg[c]))
        fail($sformatf("TIMING of ch%0d reads %08h after a refused write", c, value));
    end
    apb_write(12'h100, 32'h0, 0);
    random_cfg[0].p0 = 0;
    reg_cfg = random_cfg;

    // a commit reads back pending until both domains acknowledge
    apb_write(channel_address(CHANNELS - 1, 'h14), 1);
    apb_read(channel_address(CHANNELS - 1, 'h14), value);
    if (value !== 1)
      fail($sformatf("COMMIT of the last channel reads %08h right after the commit", value));
    apb_read(ADDR_STATUS, value);
    if (value[8 + CHANNELS - 1] !== 1'b1)
      fail($sformatf("STATUS reads %08h right after a commit of the last channel", value));
    do
      apb_read(ADDR_STATUS, value);
    while (value[8 + CHANNELS - 1]);
    apb_read(channel_address(CHANNELS - 1, 'h14), value);
    if (value !== 0)
      fail($sformatf("COMMIT of the last channel reads %08h after the commit", value));
    apply_commit(CHANNELS - 1, 0, random_cfg[CHANNELS - 1]);
  endtask

  task automatic run_apb();
    int span_bits[CHANNELS] = '{2, 1, 3, 1};
    longint live;
    longint last;
    config_t alternative[CHANNELS];
    register_map();
    live = 60000 * 600 + random_range(2000, 50000);
    absent_percent = 30;
    choose_offsets();
    pair_layout(live, offsets_default, deltas_default, span_bits);
    want_cfg[2].t0 = random_range(60000, 65535);
    standard_setup();
    last = live + 240;
    plan_live(last, 5);
    monitor_reads = 1;
    start_traffic(live, last);

    // back-to-back writes and commits while the lanes run
    for (int round = 0; round < 6; round++) begin
      int c;
      bit [CHANNELS-1:0] mask;
      bit [CHANNELS-1:0] ambiguous;
      wait_epoch(live + 30 + 30 * round);
      c = random_range(0, CHANNELS - 1);
      mask = 0;
      ambiguous = 0;
      commit_request = 1;
      trk_hold = 1;
      wait (cor_idle && !trk_busy);
      for (int n = 0; n < 3; n++) begin
        int d;
        d = (c + n) % CHANNELS;
        random_polynomial(d);
        if (d == 2)
          want_cfg[2].t0 = random_range(60000, 65535);
        write_channel(d, want_cfg[d]);
        apb_write(channel_address(d, 'h14), 1);
        mask[d] = 1;
      end
      // a write behind a commit in flight belongs to that commit or to the next
      alternative = want_cfg;
      alternative[c].p0 = random32();
      apb_write(channel_address(c, 'h00), alternative[c].p0);
      reg_cfg[c].p0 = alternative[c].p0;
      ambiguous[c] = 1;
      // a second commit of a channel whose first has not started
      alternative[(c + 2) % CHANNELS].p1 = random32() >> 6;
      want_cfg[(c + 2) % CHANNELS].p1 = alternative[(c + 2) % CHANNELS].p1;
      apb_write(channel_address((c + 2) % CHANNELS, 'h04), want_cfg[(c + 2) % CHANNELS].p1);
      apb_write(channel_address((c + 2) % CHANNELS, 'h14), 1);
      reg_cfg[(c + 2) % CHANNELS].p1 = want_cfg[(c + 2) % CHANNELS].p1;
      commit_request = 0;
      trk_hold = 0;
      reg_cfg[c].p0 = want_cfg[c].p0;
      commit_channels(mask & ~ambiguous, 0);
      reg_cfg[c].p0 = want_cfg[c].p0;
      smp_cfg[c] = want_cfg[c];
      commit_channels(ambiguous, ambiguous, alternative);
      want_cfg[c].p0 = alternative[c].p0;
      reg_cfg[c].p0 = alternative[c].p0;
    end

    // presetn in mid-traffic with an access in the first cycle after it
    wait_epoch(live + 215);
    monitor_reads = 0;
    reset_in_delivery(BUS);
    monitor_reads = 1;
    finish_traffic();
    check_counters("end of apb");
  endtask

  task automatic run_decoder();
    int span_bits[CHANNELS] = '{1, 1, 2, 1};
    longint live;
    longint last;
    longint position;
    longint word_end;
    int even_prn;
    live = 60000 * 700 + random_range(2000, 50000);
    choose_offsets(-1, 3);
    offsets_default[1] = random_range(5850, 5900);
    // two satellites of macro 0 that differ only in address bit 5
    even_prn = 2 * random_range(0, 7);
    fixed_prns = '{even_prn, even_prn + 1};
    pair_layout(live, offsets_default, deltas_default, span_bits);

    // a word of a follower with a bit error on the link, so its parity fails
    position = live + 40;
    truth.flip_bit(1, bit_first(position, truth.sf_phase[1]) + 60);
    // a follower word 0 whose preamble is wrong but whose parity holds
    truth.flip_data(3, subframe_index(live, truth.sf_phase[3]) + 1, 0, 24'h100000);
    standard_setup();
    word_end = next_word_end(live + 60);
    last = word_end + 60 > live + 240 ? word_end + 60 : live + 240;
    plan_live(last, 5);

    // a missing confirmation in a follower word
    for (int k = 0; k < plan_bit[1].size(); k++)
      if (plan_bit[1][k] > live + 100) begin
        plan_bit[1].delete(k);
        plan_value[1].delete(k);
        plan_due_epoch[1].delete(k);
        plan_due_delay[1].delete(k);
        plan_kind[1].delete(k);
        plan_shift[1].delete(k);
        break;
      end
    start_traffic(live, last);
    hold_presetn_over_word(word_end);
    finish_traffic();
    check_counters("end of decoder");
  endtask

  // presetn clears the clk_msg copy of the configuration, so a word that ends while it is held is not
  // decoded
  function automatic longint next_word_end(longint from);
    longint word_end;
    word_end = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      longint boundary;
      boundary = from + positive_mod(longint'(want_cfg[c].sf_phase) - from, 600);
      if (word_end < 0 || boundary < word_end)
        word_end = boundary;
    end
    return word_end;
  endfunction

  task automatic hold_presetn_over_word(longint word_end);
    bit [31:0] earlier;
    bit [31:0] later;
    wait_epoch(word_end - 30);
    monitor_reads = 0;
    apb_read(ADDR_WORDS, earlier);
    off_clock_edges();
    presetn = 0;
    wait_epoch(word_end + 30);
    off_clock_edges();
    presetn = 1;
    repeat (100)
      @(posedge pclk);
    apb_read(ADDR_WORDS, later);
    if (later != earlier)
      fail($sformatf("WORDS went from %08h to %08h while presetn was held", earlier, later));
    program_all();
    monitor_reads = 1;
  endtask

  // decoder restarts and irregular confirmations

  int prediction_mark;
  int prediction_mark_low;
  int prediction_mark_high;

  task automatic wait_msg_quiet(int edges);
    while (conf_stamp.size() > 0 && msg_edges - conf_stamp[conf_stamp.size() - 1].msg_edges < edges)
      @(posedge clk_msg);
  endtask

  // Counters against the model once every confirmation has reached the store and every prediction that it
  // triggered has been sent. PREDICTIONS 15:0 is judged on its step since the last checkpoint.
  task automatic checkpoint(string when);
    bit [31:0] value;
    int step;
    trk_hold = 1;
    wait (!trk_busy);
    wait_msg_quiet(PREDICT_WINDOW + 100);
    repeat (100)
      @(posedge pclk);
    nav.finish_pending(-1);
    check_words(when);
    apb_read(ADDR_PREDICTIONS, value);
    step = int'(value[15:0] - 16'(prediction_mark));
    if (step < nav.predictions_low - prediction_mark_low || step > nav.predictions_high - prediction_mark_high)
      fail($sformatf("%s: %0d predictions sent since the last checkpoint, model %0d to %0d", when, step,
                     nav.predictions_low - prediction_mark_low, nav.predictions_high - prediction_mark_high));
    $display("%0t %s: %0d predictions sent since the last checkpoint (model %0d to %0d)", $realtime, when, step,
             nav.predictions_low - prediction_mark_low, nav.predictions_high - prediction_mark_high);
    prediction_mark = value[15:0];
    prediction_mark_low = nav.predictions_low;
    prediction_mark_high = nav.predictions_high;
    trk_hold = 0;
  endtask

  // a commit with no confirmation in the 100 clk_msg periods before it, so that its outcome is exact
  task automatic quiet_commit(bit [CHANNELS-1:0] mask);
    trk_hold = 1;
    wait (!trk_busy);
    wait_msg_quiet(START_OVER_WINDOW + 10);
    commit_channels(mask);
  endtask

  // The channel's subframe up to its last confirmed bit, confirmed again at once between epochs ahead of the
  // rest of its plan. A decoder that started over takes its word 0 and HOW from them, and the bits of the
  // plan then follow on.
  task automatic burst(int channel, bit repeat_first = 0);
    longint from;
    longint to;
    longint bits[$];
    bit values[$];
    longint dues[$];
    int delays[$];
    int kinds[$];
    int shifts[$];
    bit waiting;
    cor_pause = 1;
    wait (cor_idle);
    trk_hold = 1;
    wait (!trk_busy);
    to = next_unconfirmed(channel) - BIT_EPOCHS;
    from = subframe_start_of(channel, to);
    for (int k = 0; k < plan_bit[channel].size(); k++)
      if (plan_bit[channel][k] > to) begin
        bits.push_back(plan_bit[channel][k]);
        values.push_back(plan_value[channel][k]);
        dues.push_back(plan_due_epoch[channel][k]);
        delays.push_back(plan_due_delay[channel][k]);
        kinds.push_back(plan_kind[channel][k]);
        shifts.push_back(plan_shift[channel][k]);
      end
    clear_channel_plan(channel);
    for (longint b = from; b <= to; b += BIT_EPOCHS) begin
      push_item(channel, b, truth.tx_bit(channel, b), -1, 0, KIND_NORMAL);
      if (repeat_first && b == from)
        push_item(channel, b, truth.tx_bit(channel, b), -1, 0, KIND_NORMAL);
    end
    foreach (bits[k])
      push_item(channel, bits[k], values[k], dues[k], delays[k], kinds[k], shifts[k]);
    $display("%0t ch%0d: bits %0d to %0d confirmed at once", $realtime, channel, from % EPOCHS, to % EPOCHS);
    trk_hold = 0;
    do begin
      @(posedge clk_msg);
      waiting = trk_busy || (plan_bit[channel].size() > 0 && plan_bit[channel][0] <= to);
    end while (waiting);
    cor_pause = 0;
  endtask

  function automatic void clear_channel_plan(int channel);
    plan_bit[channel].delete();
    plan_value[channel].delete();
    plan_due_epoch[channel].delete();
    plan_due_delay[channel].delete();
    plan_kind[channel].delete();
    plan_shift[channel].delete();
  endfunction

  function automatic longint subframe_start_of(int channel, longint bit_epoch);
    return want_cfg[channel].sf_phase + SUBFRAME_EPOCHS * subframe_index(bit_epoch, want_cfg[channel].sf_phase);
  endfunction

  // word and bit of the subframe of a channel's bit
  function automatic int place_of(int channel, longint bit_epoch);
    return int'((bit_epoch - subframe_start_of(channel, bit_epoch)) / BIT_EPOCHS);
  endfunction

  // the last bit of the channel that was confirmed at its own epoch, and the bit after it
  function automatic longint next_unconfirmed(int channel);
    longint latest;
    latest = -1;
    foreach (conf_channel[n])
      if (conf_channel[n] == channel && conf_aligned[n] && conf_bit[n] > latest)
        latest = conf_bit[n];
    return latest + BIT_EPOCHS;
  endfunction

  function automatic void push_bit(int channel, longint bit_epoch, int shift = 0);
    push_item(channel, bit_epoch, truth.tx_bit(channel, bit_epoch), -1, 0, KIND_NORMAL, shift);
  endfunction

  // bits from..to of a channel, taken at once after what is planned already
  function automatic void push_bits(int channel, longint from, longint to);
    for (longint b = from; b <= to; b += BIT_EPOCHS)
      push_bit(channel, b);
  endfunction

  // the rest of the current word, two words with an irregular confirmation and ten bits of the next word
  function automatic longint irregular_words(int channel, longint from);
    longint word_end;
    longint second;
    longint third;
    if (place_of(channel, from) / 30 > 7)
      fail($sformatf("bench: ch%0d is in word %0d, too late in its subframe for the irregular confirmations",
                     channel, place_of(channel, from) / 30));
    word_end = from + BIT_EPOCHS * (29 - place_of(channel, from) % 30);
    second = word_end + BIT_EPOCHS;
    third = second + 30 * BIT_EPOCHS;
    push_bits(channel, from, word_end);
    case (channel)
      // one that names no bit inside a word
      0: begin
        push_bits(channel, second, second + 10 * BIT_EPOCHS);
        push_bit(channel, second + 10 * BIT_EPOCHS, 7);
        push_bits(channel, second + 11 * BIT_EPOCHS, third + 29 * BIT_EPOCHS);
      end
      // a repeat of a bit other than bit 0 inside a word
      1: begin
        push_bits(channel, second, second + 15 * BIT_EPOCHS);
        push_bit(channel, second + 12 * BIT_EPOCHS);
        push_bits(channel, second + 16 * BIT_EPOCHS, third + 29 * BIT_EPOCHS);
      end
      // one that names no bit between two words, then a missing bit
      2: begin
        push_bit(channel, word_end, 7);
        push_bits(channel, second, third + 19 * BIT_EPOCHS);
        push_bits(channel, third + 21 * BIT_EPOCHS, third + 29 * BIT_EPOCHS);
      end
      // a repeat between two words, then a repeat of a word's bit 0 right after it
      default: begin
        push_bit(channel, word_end);
        push_bits(channel, second, third);
        push_bits(channel, third, third + 29 * BIT_EPOCHS);
      end
    endcase
    push_bits(channel, third + 30 * BIT_EPOCHS, third + 39 * BIT_EPOCHS);
    return third + 40 * BIT_EPOCHS;
  endfunction

  task automatic run_decoder_restarts();
    int span_bits[CHANNELS] = '{1, 1, 1, 1};
    longint live;
    longint last;
    longint start;
    longint old_subframe;
    int shift;
    longint next[CHANNELS];
    live = 60000 * 500 + random_range(2000, 50000);
    // both followers finish their HOW early in the traffic, their leaders having stored word 2
    offsets_default = '{1180, 1180};
    deltas_default[0] = random_range(760, 1000);
    deltas_default[1] = random_range(760, 1000);
    pair_layout(live, offsets_default, deltas_default, span_bits);
    fill_start[1] = subframe_start_of(1, live);
    fill_start[3] = subframe_start_of(3, live);
    standard_setup();
    last = live + 200;
    plan_live(last, 5);
    monitor_reads = 1;
    start_traffic(live, last);

    // a commit that changes nothing for the decoders
    wait_epoch(live + 30);
    for (int c = 0; c < CHANNELS; c++) begin
      want_cfg[c].p1 = random32() >> random_range(0, 12);
      write_channel(c, want_cfg[c]);
    end
    want_cfg[0].span_bits = 2;
    write_channel(0, want_cfg[0]);
    quiet_commit(ALL_CHANNELS);

    // ch3 disabled and enabled again, then its word 0 and HOW confirmed at once
    wait_epoch(live + 45);
    want_cfg[3].enable = 0;
    write_channel(3, want_cfg[3]);
    quiet_commit('b1000);
    wait_epoch(live + 55);
    want_cfg[3].enable = 1;
    write_channel(3, want_cfg[3]);
    commit_channels('b1000);
    wait_epoch(live + 85);
    burst(3);

    // ch1 moved on in its subframe so that its next bit is bit 27 of word 2, which it finishes under the new
    // setting with no confirmation between. Then its word 0, with bit 0 confirmed twice, and HOW.
    wait_epoch(live + 95);
    trk_hold = 1;
    wait (!trk_busy);
    old_subframe = subframe_index(latest_epoch, want_cfg[1].sf_phase);
    shift = BIT_EPOCHS * (87 - place_of(1, next_unconfirmed(1)));
    want_cfg[1].sf_phase = int'(positive_mod(want_cfg[1].sf_phase - shift, SUBFRAME_EPOCHS));
    truth.tow_shift[1] -= int'(subframe_index(latest_epoch, want_cfg[1].sf_phase) - old_subframe);
    write_channel(1, want_cfg[1]);
    quiet_commit('b0010);
    clear_channel_plan(1);
    for (longint b = next_unconfirmed(1); b + 25 <= last; b += BIT_EPOCHS)
      push_item(1, b, truth.tx_bit(1, b), b + 19 + random_range(1, 5), random_range(0, 350), KIND_NORMAL);
    wait_epoch(live + 155);
    burst(1, 1);
    finish_traffic();
    for (int c = 0; c < CHANNELS; c++)
      $display("%0t ch%0d: %0d decoder states after the traffic", $realtime, c, nav.worlds[c].size());
    checkpoint("after the traffic");

    // each decoder goes on past the traffic, with irregular confirmations
    for (int c = 0; c < CHANNELS; c++)
      next[c] = irregular_words(c, next_unconfirmed(c));
    wait_plan_empty();
    checkpoint("after the irregular confirmations");

    // ch2 disabled and enabled again in mid-word, with no confirmation between, then the rest of the word
    want_cfg[2].enable = 0;
    write_channel(2, want_cfg[2]);
    quiet_commit('b0100);
    want_cfg[2].enable = 1;
    write_channel(2, want_cfg[2]);
    quiet_commit('b0100);
    push_bits(2, next[2], next[2] + 19 * BIT_EPOCHS);
    wait_plan_empty();
    checkpoint("after ch2 was disabled and enabled");
    next[2] += 20 * BIT_EPOCHS;

    // both leaders in mid-word
    for (int c = 0; c < CHANNELS; c += 2) begin
      push_bits(c, next[c], next[c] + 9 * BIT_EPOCHS);
      next[c] += 10 * BIT_EPOCHS;
    end
    wait_plan_empty();

    // presetn clears the clk_msg copy in mid-word. The leaders then go on where they stopped, and the
    // followers take word 0 and HOW again, then the start of word 2, whose predictions read the words stored
    // before.
    monitor_reads = 0;
    trk_hold = 1;
    wait (!trk_busy);
    wait_msg_quiet(START_OVER_WINDOW + 10);
    pulse_reset(BUS, PCLK_RESET_NS);
    wait_released(BUS);
    program_all();
    monitor_reads = 1;
    for (int c = 0; c < CHANNELS; c += 2)
      push_bits(c, next[c], next[c] + BIT_EPOCHS * (59 - place_of(c, next[c]) % 30));
    for (int c = 1; c < CHANNELS; c += 2) begin
      next[c] = subframe_start_of(c, next[c]);
      push_bits(c, next[c], next[c] + 58 * BIT_EPOCHS);
    end
    wait_plan_empty();
    checkpoint("after presetn, before a HOW");
    for (int c = 1; c < CHANNELS; c += 2)
      push_bits(c, next[c] + 59 * BIT_EPOCHS, next[c] + 69 * BIT_EPOCHS);
    wait_plan_empty();
    checkpoint("after presetn and a HOW");

    // ch1 disabled right after the last bit of its word 2, which it may store or not
    push_bits(1, next[1] + 70 * BIT_EPOCHS, next[1] + 89 * BIT_EPOCHS);
    wait_plan_empty();
    want_cfg[1].enable = 0;
    write_channel(1, want_cfg[1]);
    commit_channels('b0010);
    checkpoint("after ch1 was disabled in the window of its last word");
    check_counters("end of decoder_restarts");
  endtask

  task automatic run_powerup();
    int span_bits[CHANNELS] = '{1, 2, 1, 3};
    longint live;
    live = 60000 * 800 + random_range(2000, 50000);
    wait_running();
    choose_offsets();
    pair_layout(live, offsets_default, deltas_default, span_bits);
    standard_setup();
    plan_live(live + 80, 5);
    start_traffic(live, live + 80);
    finish_traffic();
    check_counters("end of powerup");
    words_after_msg_reset();
    check_counters("after a clk_msg reset");
  endtask

  // a clk_msg reset leaves the clk_msg copy of the configuration, so every decoder takes the words that
  // follow at once, with pclk stopped and the registers not sent again
  task automatic words_after_msg_reset();
    longint word_start[CHANNELS];
    trk_hold = 1;
    wait (!trk_busy);
    for (int c = 0; c < CHANNELS; c++)
      word_start[c] = latest_epoch + 20 + positive_mod(longint'(want_cfg[c].sf_phase) - latest_epoch - 20, 600);
    for (int k = 0; k < 60; k++)
      for (int c = 0; c < CHANNELS; c++)
        push_item(c, word_start[c] + BIT_EPOCHS * k, truth.tx_bit(c, word_start[c] + BIT_EPOCHS * k),
                  latest_epoch - 400 + CHANNELS * k + c, 0, KIND_NORMAL);
    monitor_reads = 0;
    hold_clock(BUS);
    pulse_reset(MSG, MSG_RESET_NS);
    trk_hold = 0;
    wait_plan_empty();
    release_clock(BUS);
  endtask

  // reset and clock-stop sequence

  function automatic string clock_name(int domain);
    case (domain)
      SMP: return "clk_smp";
      MSG: return "clk_msg";
      default: return "pclk";
    endcase
  endfunction

  // STATUS bits and the two domains whose crossing ends each one shows
  int status_domains[3][2] = '{'{SMP, BUS}, '{MSG, BUS}, '{SMP, MSG}};
  real status_bound[3] = '{SMP_STATUS_NS, MSG_STATUS_NS, FIFO_STATUS_NS};

  // presetn resets the synchronizers of bit 2, so that bit waits for pclk as well
  function automatic bit status_released(int index);
    return released[status_domains[index][0]] && released[status_domains[index][1]] && released[BUS];
  endfunction

  function automatic realtime status_since(int index, bit starts);
    realtime since;
    int first;
    int second;
    first = status_domains[index][0];
    second = status_domains[index][1];
    since = later_of(release_time[first], release_time[second]);
    if (starts)
      since = later_of(since, later_of(clock_start[first], clock_start[second]));
    return since;
  endfunction

  // the bound from status_since, which for bit 2 reaches at least three pclk periods past presetn's release
  function automatic real status_allowed(int index, realtime since, bit starts);
    realtime bus;
    if (index != 2)
      return status_bound[index];
    bus = starts ? later_of(release_time[BUS], clock_start[BUS]) : release_time[BUS];
    return bus + BUS_STATUS_NS - since > FIFO_STATUS_NS ? bus + BUS_STATUS_NS - since : FIFO_STATUS_NS;
  endfunction

  // The read data of a poll is loaded on the edge that takes the setup phase, from STATUS as the pclk edge
  // before it left it (apb_state_time). Polls back to back see every second edge, so a time measured from
  // them is at most one pclk period above the true one, and it is held to the bound as it is.
  real restart_worst[3] = '{-1.0, -1.0, -1.0};

  task automatic measure_restart(bit [2:0] wanted, string when);
    bit [31:0] status;
    bit [2:0] seen;
    realtime started;
    started = $realtime;
    seen = 0;
    while ((seen & wanted) != wanted) begin
      apb_read(ADDR_STATUS, status);
      for (int b = 0; b < 3; b++) begin
        realtime later;
        real measured;
        real allowed;
        if (!wanted[b] || seen[b] || !status[b] || !status_released(b))
          continue;
        later = status_since(b, 0);
        if (apb_state_time < later)
          continue;
        seen[b] = 1;
        measured = apb_state_time - later;
        allowed = status_allowed(b, later, 0);
        if (measured > restart_worst[b])
          restart_worst[b] = measured;
        $display("%0t STATUS bit %0d high %0.1f ns after the later release %s (bound %0.0f ns)", $realtime, b,
                 measured, when, allowed);
        // edge times carry 1 ps of rounding, so a poll exactly on the bound can land just past it
        if (measured > allowed + 0.001)
          fail($sformatf("STATUS bit %0d high %0.1f ns after the later release %s, bound %0.0f ns", b, measured,
                         when, allowed));
      end
      if ((seen & wanted) != wanted && $realtime - started > 20000.0) begin
        fail($sformatf("STATUS bits %03b still low 20 us %s (STATUS %08h)", wanted & ~seen, when, status));
        break;
      end
    end
  endtask

  int release_order;
  bit idle_start;
  int late_clock = -1;
  bit powerup_measured;

  // each port rises once the domain before it has left its reset. With +idle clk_smp stays stopped from
  // power-up, and rst_smp_n stays low until after the commits when it comes last. +late=msg and +late=pclk
  // start that clock only after the other two domains have been released, in the same way.
  task automatic sequence_powerup();
    int order[3];
    int late;
    real shortest[3] = '{SMP_RESET_NS, MSG_RESET_NS, PCLK_RESET_NS};
    case (release_order)
      0: order = '{SMP, MSG, BUS};
      1: order = '{BUS, MSG, SMP};
      2: order = '{SMP, BUS, MSG};
      3: order = '{MSG, SMP, BUS};
      4: order = '{MSG, BUS, SMP};
      default: order = '{BUS, SMP, MSG};
    endcase
    late = idle_start ? SMP : late_clock;
    $display("%0t power-up: %s, %s, %s released in this order%s", $realtime, clock_name(order[0]),
             clock_name(order[1]), clock_name(order[2]),
             late < 0 ? "" : $sformatf(", %s stopped", clock_name(late)));
    for (int n = 0; n < 3; n++) begin
      int d;
      d = order[n];
      // the resets were asserted at 1 ns
      if ($realtime < 1.0 + shortest[d])
        #(1.0 + shortest[d] - $realtime);
      if (d == late && n == 2)
        break;
      off_clock_edges();
      case (d)
        SMP: rst_smp_n = 1;
        MSG: rst_msg_n = 1;
        default: presetn = 1;
      endcase
      if (d == late)
        continue;
      wait_released(d);
      if (d == BUS)
        fork
          begin
            measure_restart({late != SMP && late != MSG, late != MSG, late != SMP}, "at power-up");
            powerup_measured = 1;
          end
        join_none
      #(random_range(0, 100) * 1.0);
    end

    // pclk starts last, and nothing can be read or programmed before it runs
    if (late == BUS) begin
      #(random_range(100, 2000) * 1.0);
      start_late(BUS);
      wait_released(BUS);
      fork
        begin
          measure_restart(3'b111, "of pclk after a late start");
          powerup_measured = 1;
        end
      join_none
    end
  endtask

  // a clock that starts after the other domains have been released, with its port still low (it comes last
  // in the order) or after the port rose
  task automatic start_late(int domain);
    real period;
    period = domain == MSG ? MSG_PERIOD : PCLK_PERIOD;
    if ((domain == MSG && !rst_msg_n) || (domain == BUS && !presetn)) begin
      release_clock(domain);
      $display("%0t %s started late with its reset low", $realtime, clock_name(domain));
      #(period * random_range(2, 6) + random_range(0, 5000) * 0.001);
      off_clock_edges();
      if (domain == MSG)
        rst_msg_n = 1;
      else
        presetn = 1;
    end else begin
      #(random_range(20, 500) * 1.0);
      release_clock(domain);
      $display("%0t %s started late after its reset rose", $realtime, clock_name(domain));
    end
  endtask

  // clk_smp starts with rst_smp_n low and is then released, or starts after rst_smp_n has risen. With traffic
  // the correlator offers a lag sum before the release, which must be taken on edge K + 2 after the port rose.
  task automatic start_smp(bit reset_first, bit traffic);
    int edges;
    cor_pause = 0;
    if (reset_first && !rst_smp_n) begin
      off_clock_edges();
      rst_smp_n = 1;
    end
    fork
      if (!rst_smp_n) begin
        release_clock(SMP);
        #(smp_period * random_range(2, 6) + random_range(0, 5000) * 0.001);
        off_clock_edges();
        rst_smp_n = 1;
      end else begin
        #(random_range(20, 500) * 1.0);
        release_clock(SMP);
      end
      if (traffic) begin
        wait (rst_smp_n);
        edges = 0;
        do begin
          @(posedge clk_smp);
          edges++;
        end while (!(cor_valid && cor_ready === 1'b1) && edges < 100);
        if (edges != SMP_K + 2)
          fail($sformatf("first lag sum after clk_smp started taken at edge %0d after rst_smp_n rose, not %0d",
                         edges, SMP_K + 2));
      end
    join
  endtask

  task automatic wait_commits(string when);
    bit [31:0] status;
    realtime started;
    started = $realtime;
    do begin
      apb_read(ADDR_STATUS, status);
      if ($realtime - started > 20000.0) begin
        fail($sformatf("commits still pending 20 us %s (STATUS %08h)", when, status));
        break;
      end
    end while (status[15:8] != 0);
  endtask

  // commits wait while clk_smp is stopped, and the configuration reaches the lanes once it runs
  task automatic idle_commits();
    bit [31:0] status;
    for (int c = 0; c < CHANNELS; c++)
      apb_write(channel_address(c, 'h14), 1);
    for (int n = 0; n < 3; n++) begin
      repeat (random_range(10, 40))
        @(posedge pclk);
      apb_read(ADDR_STATUS, status);
      if (status[15:8] != 8'(ALL_CHANNELS) || status[2:0] != 3'b010)
        fail($sformatf("STATUS reads %08h with clk_smp stopped from power-up and every channel committed", status));
    end
    fork
      measure_restart(3'b101, "of clk_smp after the idle mode");
      start_smp(0, 0);
    join
    wait_commits("after clk_smp started");
    for (int c = 0; c < CHANNELS; c++)
      apply_commit(c, 0, want_cfg[c]);
  endtask

  // with clk_msg stopped from power-up the commits wait for the clk_msg configuration crossing
  task automatic late_msg_commits();
    bit [31:0] status;
    for (int c = 0; c < CHANNELS; c++)
      apb_write(channel_address(c, 'h14), 1);
    for (int n = 0; n < 3; n++) begin
      repeat (random_range(10, 40))
        @(posedge pclk);
      apb_read(ADDR_STATUS, status);
      if (status[15:8] != 8'(ALL_CHANNELS) || status[2:0] != 3'b001)
        fail($sformatf("STATUS reads %08h with clk_msg stopped from power-up and every channel committed", status));
    end
    fork
      measure_restart(3'b110, "of clk_msg after a late start");
      start_late(MSG);
    join
    wait_commits("after clk_msg started");
    for (int c = 0; c < CHANNELS; c++)
      apply_commit(c, 0, want_cfg[c]);
  endtask

  // a clock stopped without a reset leaves STATUS bits 2:0 high, read back to back during the stop
  task automatic stops_keep_status();
    bit [31:0] status;
    realtime stopped;
    for (int d = SMP; d <= BUS; d++) begin
      hold_clock(d);
      stopped = $realtime;
      if (d == BUS)
        #(random_range(500, 2000) * 1.0);
      else
        while ($realtime - stopped < 2000.0) begin
          apb_read(ADDR_STATUS, status);
          if (status[2:0] != 3'b111)
            fail($sformatf("STATUS reads %08h with %s stopped without a reset", status, clock_name(d)));
        end
      release_clock(d);
      apb_read(ADDR_STATUS, status);
      if (status[2:0] != 3'b111)
        fail($sformatf("STATUS reads %08h after %s restarted without a reset", status, clock_name(d)));
    end
  endtask

  int fifo_probes[$];
  real fifo_probe_ns = -1.0;

  // a channel whose next planned confirmation names a bit that has begun and is still young, or -1
  function automatic int probe_channel_now();
    for (int c = 0; c < CHANNELS; c++)
      if (plan_bit[c].size() > 0 && plan_kind[c][0] == KIND_NORMAL && plan_bit[c][0] < latest_epoch &&
          plan_bit[c][0] + 30 > latest_epoch)
        return c;
    return -1;
  endfunction

  // With the tracking link held, the confirmation of the given channel is taken on the first clk_msg edge after
  // the FIFOs' restart bound, where the scoreboard takes it as delivered.
  task automatic probe_at_bound(int pick, string when);
    realtime since;
    int taken;
    since = fifo_since();
    do
      @(posedge clk_msg);
    while ($realtime + MSG_PERIOD < since + FIFO_RESTART_NS);
    plan_due_epoch[pick][0] = -1;
    taken = conf_channel.size();
    trk_hold = 0;
    wait (conf_channel.size() > taken);
    fifo_probes.push_back(taken);
    if (conf_stamp[taken].t - since > fifo_probe_ns)
      fifo_probe_ns = conf_stamp[taken].t - since;
    $display("%0t confirmation ch%0d bit %0d taken %0.1f ns after the FIFOs' later release or start %s", $realtime,
             conf_channel[taken], conf_bit[taken] % EPOCHS, conf_stamp[taken].t - since, when);
    if (!conf_sure[taken])
      fail("bench: a confirmation after the FIFOs' bound is not held as delivered");
  endtask

  // a clk_msg reset in mid-traffic, after which STATUS bits 1 and 2 and the FIFOs restart within their bounds
  task automatic msg_reset_probe();
    int pick;
    do begin
      wait_epoch(latest_epoch + 1);
      trk_hold = 1;
      wait (!trk_busy);
      pick = probe_channel_now();
      if (pick < 0)
        trk_hold = 0;
    end while (pick < 0);
    fork
      measure_restart(3'b110, "of clk_msg");
      begin
        off_clock_edges();
        rst_msg_n = 0;
        #(MSG_RESET_NS);
        off_clock_edges();
        rst_msg_n = 1;
        wait (released[MSG]);
        probe_at_bound(pick, "after a clk_msg reset");
      end
    join
  endtask

  function automatic void judge_fifo_probes();
    if (fifo_probes.size() == 0)
      fail("no confirmation was taken at the FIFOs' restart bound");
    foreach (fifo_probes[n]) begin
      span_rec s;
      int index;
      int cls;
      index = fifo_probes[n];
      s = span_of_bit(conf_channel[index], conf_bit[index], conf_stamp[index]);
      if (s == null || s.state != SPAN_DONE || s.failed) begin
        fail($sformatf("span of ch%0d bit %0d, confirmed at the FIFOs' restart bound, not checked whole",
                       conf_channel[index], conf_bit[index] % EPOCHS));
        continue;
      end
      cls = conf_class(s, conf_bit[index], conf_bit[index] < s.first_epoch, index);
      if (cls != CONF_CERTAIN && cls != CONF_LATE)
        fail($sformatf("confirmation ch%0d bit %0d at the FIFOs' restart bound judged with class %0d, not as delivered",
                       conf_channel[index], conf_bit[index] % EPOCHS, cls));
    end
  endfunction

  // confirmations that the scoreboard takes as delivered only because the restart bound had passed
  function automatic int bound_held_confirmations();
    int count;
    count = 0;
    for (int index = 0; index < conf_sure.size(); index++)
      if (conf_sure[index] && !delivery_certain(conf_stamp[index], 0))
        count++;
    return count;
  endfunction

  function automatic bit span_waiting(longint span_end[CHANNELS]);
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < span_list[c].size(); k++)
        if (span_list[c][k].state == SPAN_HELD && span_list[c][k].last_epoch <= span_end[c])
          return 1;
    return 0;
  endfunction

  // The sequence lets the last span leave before rst_smp_n falls. A span is closed only by the first lag sum of
  // the next one, so with the correlator stopped at the end of a span of channel 0 that span stays open with
  // obuf_valid low. The correlator therefore runs on into the next span of every channel, and every span up
  // to the one that holds the occultation's last wanted epoch must then leave whole.
  task automatic end_occultation(longint span_end[CHANNELS], longint final_epoch);
    int edges;
    span_rec open;
    wait (epoch_done_abs >= cor_last && cor_idle);
    for (int k = 0; k < plan_bit[0].size(); k++)
      if (plan_bit[0][k] + BIT_EPOCHS - 1 <= span_end[0])
        plan_due_epoch[0][k] = -1;
    do
      @(posedge clk_msg);
    while (trk_busy || (plan_bit[0].size() > 0 && plan_bit[0][0] + BIT_EPOCHS - 1 <= span_end[0]));
    repeat (3000)
      @(posedge clk_smp);
    edges = 0;
    while (obuf_valid === 1'b1 && edges < 2000) begin
      @(posedge clk_smp);
      edges++;
    end
    open = null;
    for (int k = 0; k < span_list[0].size(); k++)
      if (span_list[0][k].last_epoch == span_end[0])
        open = span_list[0][k];
    if (open == null)
      fail($sformatf("model: no span of ch0 ends at epoch %0d", span_end[0] % EPOCHS));
    else if (open.state != SPAN_HELD || open.output_started)
      fail($sformatf("span ch0 epoch %0d sent while it was still open", open.first_epoch % EPOCHS));
    else
      $display("%0t correlator stopped after epoch %0d: obuf_valid %b, span ch0 epoch %0d held open with every bit confirmed",
               $realtime, span_end[0] % EPOCHS, obuf_valid, open.first_epoch % EPOCHS);

    cor_last = final_epoch;
    wait (epoch_done_abs >= cor_last && cor_idle);
    for (int c = 0; c < CHANNELS; c++) begin
      while (plan_bit[c].size() > 0 && plan_bit[c][$] + BIT_EPOCHS - 1 > span_end[c]) begin
        void'(plan_bit[c].pop_back());
        void'(plan_value[c].pop_back());
        void'(plan_due_epoch[c].pop_back());
        void'(plan_due_delay[c].pop_back());
        void'(plan_kind[c].pop_back());
        void'(plan_shift[c].pop_back());
      end
      for (int k = 0; k < plan_due_epoch[c].size(); k++)
        plan_due_epoch[c][k] = -1;
    end
    wait_plan_empty();
    edges = 0;
    while ((obuf_valid === 1'b1 || span_waiting(span_end)) && edges < 20000) begin
      @(posedge clk_smp);
      edges++;
    end
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < span_list[c].size(); k++)
        if (span_list[c][k].last_epoch == span_end[c] && span_list[c][k].state != SPAN_DONE)
          fail($sformatf("span ch%0d epoch %0d, the last of the occultation, not sent whole %0d cycles after its bits were confirmed",
                         c, span_list[c][k].first_epoch % EPOCHS, edges));
        else if (span_list[c][k].last_epoch < span_end[c] && span_list[c][k].state == SPAN_HELD)
          fail($sformatf("span ch%0d epoch %0d still held at the end of the occultation", c,
                         span_list[c][k].first_epoch % EPOCHS));
    $display("%0t every span up to the occultation's last wanted epoch sent, %0d cycles after the last confirmation",
             $realtime, edges);
  endtask

  task automatic run_sequence();
    int span_bits[CHANNELS] = '{1, 1, 2, 1};
    longint live;
    longint last;
    longint span_end[CHANNELS];
    longint final_epoch;
    longint resume;
    realtime mark;
    bit stop_first;
    bit [31:0] status;
    live = 60000 * 1000 + random_range(2000, 50000);
    choose_offsets();
    pair_layout(live, offsets_default, deltas_default, span_bits);
    strict_restart = 1;

    // power-up: program and commit from pclk edge 4 on
    wait (powerup_measured);
    for (int c = 0; c < CHANNELS; c++)
      write_channel(c, want_cfg[c]);
    if (idle_start)
      idle_commits();
    else if (late_clock == MSG)
      late_msg_commits();
    else
      commit_channels(ALL_CHANNELS);

    // one occultation
    last = live + 80;
    final_epoch = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      span_end[c] = span_last(last, want_cfg[c].sf_phase, want_cfg[c].span_bits);
      if (span_end[c] + 1 > final_epoch)
        final_epoch = span_end[c] + 1;
    end
    plan_live(final_epoch + 25, 5);
    start_traffic(live, span_end[0]);
    wait_epoch(live + 6);
    stops_keep_status();
    wait_epoch(live + 20);
    msg_reset_probe();
    end_occultation(span_end, final_epoch);
    judge_fifo_probes();

    // clk_smp stopped in reset, before or after the assertion
    stop_first = release_order < 3;
    if (stop_first)
      hold_clock(SMP);
    if (cor_ready !== 1'b1)
      fail("cor_ready low before rst_smp_n fell between occultations");
    off_clock_edges();
    rst_smp_n = 0;
    #(0.1);
    if (cor_ready !== 1'b0 || obuf_valid !== 1'b0)
      fail($sformatf("cor_ready %b obuf_valid %b just after rst_smp_n fell", cor_ready, obuf_valid));
    if (!stop_first) begin
      #(random_range(0, 30000) * 0.001);
      hold_clock(SMP);
    end
    $display("%0t clk_smp stopped %s rst_smp_n fell", $realtime, stop_first ? "before" : "after");
    for (int n = 0; n < 3; n++) begin
      repeat (random_range(10, 40))
        @(posedge pclk);
      apb_read(ADDR_STATUS, status);
      if (status[2:0] != 3'b010)
        fail($sformatf("STATUS reads %08h in the idle mode", status));
    end

    // the next occultation, its first epoch a tail without lag 0
    resume = final_epoch + random_range(40, 400);
    for (int c = 0; c < CHANNELS; c++)
      for (longint b = bit_first(resume, want_cfg[c].sf_phase) + BIT_EPOCHS; b + 25 <= resume + 60; b += BIT_EPOCHS)
        push_item(c, b, truth.tx_bit(c, b), b + 19 + random_range(1, 5), random_range(0, 350), KIND_NORMAL);
    cor_pause = 1;
    cor_tail = 1;
    cor_next = resume;
    cor_last = resume + 60;
    mark = $realtime;
    fork
      measure_restart(3'b101, "of clk_smp");
      start_smp(release_order % 2, 1);
    join
    wait_first_span_after(mark);

    cor_last = latest_epoch + 2;
    finish_traffic();
    check_counters("end of sequence");
    $display("%0t %0d confirmations held as delivered by the FIFOs' restart bound", $realtime,
             bound_held_confirmations());
    if (restart_worst[0] < 0.0 || restart_worst[1] < 0.0 || restart_worst[2] < 0.0 || fifo_probe_ns < 0.0)
      fail("a restart bound was not measured");
  endtask

  // crossing ends driven into the echo-block case

  function automatic string short_name(int domain);
    case (domain)
      SMP: return "smp";
      MSG: return "msg";
      default: return "pclk";
    endcase
  endfunction

  function automatic real period_of(int domain);
    case (domain)
      SMP: return smp_period;
      MSG: return MSG_PERIOD;
      default: return PCLK_PERIOD;
    endcase
  endfunction

  function automatic real reset_length(int domain);
    case (domain)
      SMP: return SMP_RESET_NS;
      MSG: return MSG_RESET_NS;
      default: return PCLK_RESET_NS;
    endcase
  endfunction

  function automatic int k_of(int domain);
    case (domain)
      SMP: return SMP_K;
      MSG: return MSG_K;
      default: return BUS_K;
    endcase
  endfunction

  task automatic clock_edges(int domain, int count);
    repeat (count)
      case (domain)
        SMP: @(posedge clk_smp);
        MSG: @(posedge clk_msg);
        default: @(posedge pclk);
      endcase
  endtask

  // a stopped clock runs for exactly count rising edges and stops again
  task automatic give_edges(int domain, int count);
    clock_run[domain] = 1;
    clock_edges(domain, count);
    clock_run[domain] = 0;
    wait (clock_stopped[domain]);
  endtask

  // a name of a comma-separated list
  function automatic bit listed(string list, string name);
    int start;
    start = 0;
    for (int n = 0; n <= list.len(); n++)
      if (n == list.len() || list[n] == ",") begin
        if (list.substr(start, n - 1) == name)
          return 1;
        start = n + 1;
      end
    return 0;
  endfunction

  // a span that its lane began on the span's first epoch after the given time, sent whole
  task automatic wait_nominal_span_after(realtime when);
    realtime started;
    bit seen;
    started = $realtime;
    do begin
      @(posedge clk_smp);
      seen = 0;
      for (int c = 0; c < CHANNELS; c++)
        foreach (span_list[c][k])
          if (span_list[c][k].state == SPAN_DONE && span_list[c][k].lane_stamp.t > when &&
              span_list[c][k].first_epoch == span_list[c][k].nominal_first)
            seen = 1;
    end while (!seen && $realtime - started < 400000.0);
    if (!seen)
      fail("no whole span that began on its first epoch after a clk_smp reset");
  endtask

  // STATUS bits polled back to back until each is seen high after having been seen low, held to its bound from
  // the later of its domains' releases and clock starts. A poll before the end holds can still show a bit
  // high, so the first polls count only once the bit has been low. A bit left out of low_first counts at its
  // first high poll, for a bit that may have recovered while pclk was stopped.
  int measures_open;

  task automatic measure_run_again(bit [2:0] wanted, string when, bit [2:0] low_first = 3'b111);
    bit [31:0] status;
    bit [2:0] low_seen;
    bit [2:0] seen;
    realtime started;
    started = $realtime;
    low_seen = ~low_first;
    seen = 0;
    while ((seen & wanted) != wanted) begin
      apb_read(ADDR_STATUS, status);
      for (int b = 0; b < 3; b++) begin
        realtime later;
        real measured;
        real bound;
        if (!wanted[b] || seen[b])
          continue;
        if (!status[b]) begin
          low_seen[b] = 1;
          continue;
        end
        later = status_since(b, 1);
        if (!low_seen[b] || !status_released(b) || apb_state_time < later)
          continue;
        seen[b] = 1;
        measured = apb_state_time - later;
        bound = status_allowed(b, later, 1);
        if (measured > restart_worst[b])
          restart_worst[b] = measured;
        $display("%0t STATUS bit %0d high %0.1f ns after the later release or start %s (bound %0.0f ns)", $realtime,
                 b, measured, when, bound);
        if (measured > bound + 0.001)
          fail($sformatf("STATUS bit %0d high %0.1f ns after the later release or start %s, bound %0.0f ns", b,
                         measured, when, bound));
      end
      if ((seen & wanted) != wanted && $realtime - started > 20000.0) begin
        for (int b = 0; b < 3; b++)
          if (wanted[b] && !seen[b])
            fail($sformatf("STATUS bit %0d %s 20 us %s (STATUS %08h)", b, low_seen[b] ? "still low" : "never low",
                           when, status));
        break;
      end
    end
  endtask

  // EPOCH is delivered by the clk_smp status mirror and names the latest epoch or the one before it
  task automatic check_epoch_read(string when);
    bit [31:0] value;
    apb_read(ADDR_EPOCH, value);
    if (value[16] != epoch_valid || (epoch_valid && modulo_difference(latest_epoch, longint'(value[15:0])) > 1))
      fail($sformatf("EPOCH reads %08h %s, latest epoch %0d (valid %b)", value, when, latest_epoch % EPOCHS,
                     epoch_valid));
  endtask

  // The echo-block sequence of the crossing model at the ends of the stopped domain whose partner is the reset
  // one. The second reset comes after a swept number of the stopped domain's edges from its partner ends'
  // request, a round per offset, and the stopped clock then gives one edge, or two in the second half of the
  // rounds, before the partner runs on alone.
  task automatic echo_round(int stopped, int partner, int round, int offset, int edges);
    int pick;
    int seen;
    int held;
    realtime started;
    realtime mark;
    bit [31:0] words_before;
    bit [2:0] early;
    bit [2:0] late;
    string when;
    when = $sformatf("in round %0d of %s ends", round, pair_name(stopped, partner));

    // STATUS bits of the reset domain's crossings, measured at once where the stopped domain is not an end of
    // them and after its restart where it is. pclk carries the synchronizers of every bit.
    for (int b = 0; b < 3; b++) begin
      bit shown;
      bit stopped_end;
      shown = partner == status_domains[b][0] || partner == status_domains[b][1];
      stopped_end = stopped == status_domains[b][0] || stopped == status_domains[b][1] || stopped == BUS;
      early[b] = shown && !stopped_end;
      late[b] = shown && stopped_end;
    end

    wait_epoch(latest_epoch + 1);
    mark = $realtime;
    if (stopped == MSG && partner == BUS) begin
      apb_read(ADDR_WORDS, words_before);
      if (words_before[15:0] == 0)
        fail($sformatf("bench: WORDS reads 0 before round %0d, so the clk_msg status mirror is not checked", round));
    end
    // presetn disables the lanes once the clk_smp copy clears on its own edges, so between epochs
    if (partner == BUS) begin
      cor_pause = 1;
      wait (cor_idle);
    end
    #(random_range(0, 40000) * 0.001);
    pulse_reset(partner, reset_length(partner));
    // the partner ends request on the edge after their release
    clock_edges(partner, k_of(partner) + 1);
    clock_edges(stopped, offset);
    #(DRIVE_NS + random_range(0, int'((period_of(stopped) - 3.0) * 1000.0)) * 0.001);
    $display("%0t round %0d: %s reset again and %s stopped after %s edge %0d from the request, then %0d edge%s",
             $realtime, round, short_name(partner), clock_name(stopped), short_name(stopped), offset, edges,
             edges > 1 ? "s" : "");
    clock_run[stopped] = 0;
    pulse_reset(partner, reset_length(partner));
    if (early != 0) begin
      measures_open++;
      fork
        begin
          if (partner == BUS)
            wait_released(BUS);
          measure_run_again(early, when);
          measures_open--;
        end
      join_none
    end

    // all but the last release edge, then exactly one or two edges of the stopped clock
    clock_edges(partner, k_of(partner) - 1);
    #(DRIVE_NS);
    clock_run[stopped] = 1;
    clock_edges(stopped, edges);
    clock_run[stopped] = 0;
    wait (clock_stopped[stopped]);

    // the partner runs on alone, with confirmations offered where it is clk_msg
    if (partner == MSG)
      for (int n = 0; n < 2; n++) begin
        int c;
        c = random_range(0, CHANNELS - 1);
        if (plan_bit[c].size() > 0)
          plan_due_epoch[c][0] = -1;
      end
    #(1500.0);
    pick = -1;
    if (stopped == SMP && partner == MSG) begin
      trk_hold = 1;
      wait (!trk_busy);
      pick = probe_channel_now();
    end
    seen = conf_channel.size();
    clock_run[stopped] = 1;
    wait (!clock_stopped[stopped]);
    fork
      if (pick >= 0)
        probe_at_bound(pick, "after clk_smp ran again");
      else
        trk_hold = 0;
      // the FIFO ends restart while pclk is stopped, so bit 2 may be high at pclk's first edges
      if (late != 0)
        measure_run_again(late, when, stopped == BUS ? 3'b011 : 3'b111);
    join
    wait (measures_open == 0);

    // configuration sent again after presetn, or a new polynomial where the configuration crossings restarted
    if (partner == BUS) begin
      program_all();
      cor_pause = 0;
    end else if (stopped == BUS) begin
      int c;
      c = random_range(0, CHANNELS - 1);
      want_cfg[c].p0 = random32();
      write_channel(c, want_cfg[c]);
      commit_channels(CHANNELS'(1) << c);
    end

    // two confirmations that the scoreboard holds as delivered
    held = 0;
    started = $realtime;
    while (held < 2 && $realtime - started < 400000.0) begin
      @(posedge clk_msg);
      while (seen < conf_channel.size()) begin
        held += conf_sure[seen];
        seen++;
      end
    end
    if (held < 2)
      fail($sformatf("round %0d: %0d confirmations held as delivered within 400 us after %s ran again",
                     round, held, clock_name(stopped)));
    // after a clk_smp reset the first span is partial, so confirmations are held to their lanes by the next one
    if (partner == SMP)
      wait_nominal_span_after(mark);

    // status delivered again where a status mirror restarted
    if ((stopped == BUS && partner == SMP) || (stopped == SMP && partner == BUS))
      check_epoch_read(when);
    if (stopped == MSG && partner == BUS) begin
      bit [31:0] words;
      apb_read(ADDR_WORDS, words);
      if (words[15:0] < words_before[15:0])
        fail($sformatf("WORDS reads %0d stored %s, %0d before it", words[15:0], when, words_before[15:0]));
    end
  endtask

  function automatic string pair_name(int stopped, int partner);
    return {short_name(stopped), "_", short_name(partner)};
  endfunction

  // +ends names the pairs (the clk_smp ends whose partner is clk_msg by default), all for the six, in this order
  task automatic run_echo_block();
    int span_bits[CHANNELS] = '{1, 1, 1, 1};
    int stopped_of[6] = '{MSG, SMP, BUS, MSG, BUS, SMP};
    int partner_of[6] = '{BUS, BUS, SMP, SMP, MSG, MSG};
    int pairs[$];
    int rounds;
    int total;
    int epochs;
    bit fill;
    bit probes;
    string wanted;
    longint live;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 12;
    if (!$value$plusargs("ends=%s", wanted))
      wanted = "smp_msg";
    fill = 0;
    probes = 0;
    epochs = 60;
    for (int p = 0; p < 6; p++)
      if (wanted == "all" || listed(wanted, pair_name(stopped_of[p], partner_of[p]))) begin
        pairs.push_back(p);
        // WORDS counts words from the fill, which the clk_msg status mirror must deliver again
        if (stopped_of[p] == MSG && partner_of[p] == BUS)
          fill = 1;
        if (stopped_of[p] == SMP && partner_of[p] == MSG)
          probes = 1;
        epochs += (partner_of[p] == MSG ? 30 : 60) * rounds;
      end
    if (pairs.size() == 0)
      fail($sformatf("+ends=%s names no pair of crossing ends", wanted));
    total = rounds * pairs.size();
    watchdog_limit = 4000000.0 + 400000.0 * total;
    live = 60000 * 1100 + random_range(2000, 50000);
    choose_offsets();
    pair_layout(live, offsets_default, deltas_default, span_bits);
    strict_restart = 1;
    standard_setup(fill);
    plan_live(live + epochs, 5);
    start_traffic(live, live + epochs);
    wait_epoch(live + 3);

    foreach (pairs[p])
      for (int round = 0; round < rounds; round++)
        echo_round(stopped_of[pairs[p]], partner_of[pairs[p]], round, 1 + round % 6, round < rounds / 2 ? 1 : 2);

    // the spans of the last round's confirmations close with the next bits
    cor_last = latest_epoch + 30;
    finish_traffic();
    if (probes)
      judge_fifo_probes();
    check_counters("end of echo_block");
    $display("%0t %0d confirmations held as delivered by the FIFOs' restart bound", $realtime,
             bound_held_confirmations());
  endtask

  // Recovery steps of the reset and clock-stop sequence

  // the twelve crossing ends, each a dwo_cdc_link with its pending flop, with the end's clock and its partner's
  localparam int ENDS = 12;
  string end_name[ENDS] = '{"u_pred_fifo write end", "u_pred_fifo read end", "u_conf_fifo write end",
                            "u_conf_fifo read end", "u_smp_cfg_mirror source", "u_smp_cfg_mirror destination",
                            "u_msg_cfg_mirror source", "u_msg_cfg_mirror destination", "u_smp_stat_mirror source",
                            "u_smp_stat_mirror destination", "u_msg_stat_mirror source",
                            "u_msg_stat_mirror destination"};
  int end_clock[ENDS] = '{MSG, SMP, MSG, SMP, BUS, SMP, BUS, MSG, SMP, BUS, MSG, BUS};
  int end_partner[ENDS] = '{SMP, MSG, SMP, MSG, SMP, BUS, MSG, BUS, BUS, SMP, BUS, MSG};
  int end_bit[ENDS] = '{2, 2, 2, 2, 0, 0, 1, 1, 0, 0, 1, 1};

  // flops of an end that an upset leaves holding it: the link's pending and its partner monitor's stages
  localparam int UPSET_FLOPS = 4;
  string upset_flop_name[UPSET_FLOPS] = '{"pending", "first", "middle", "partner_reset_seen"};

  // Faults inside the design are made by the injector of tests/cases, bound into the bench, which acts on
  // these requests and marks itself present.
  bit injector_bound;
  int upset_end = -1;
  int upset_flop;
  int upset_requests;
  int upset_done;
  realtime upset_time = -1.0;
  bit [2:0] monitors_masked;
  bit [2:0] monitors_pulsed;
  int recovery_probes;

  function automatic string domain_list(bit [2:0] set);
    string names;
    names = "";
    for (int d = SMP; d <= BUS; d++)
      if (set[d])
        names = names == "" ? clock_name(d) : {names, " and ", clock_name(d)};
    return names;
  endfunction

  // The controller resets every domain of the set together, each for exactly its minimum length. A
  // confirmation is then taken at the FIFOs' bound. It reaches a lane that has not started again, or a channel
  // that presetn disabled, so it is ignored and counted, and LANE_EVENTS must show it.
  task automatic recover(bit [2:0] set, string when);
    bit [31:0] value;
    int ignored_before;
    int pick;
    bit [2:0] bits;
    cor_pause = 1;
    trk_hold = 1;
    wait (cor_idle && !trk_busy);
    monitor_reads = 0;
    wait (reader_parked && !apb_owner);
    pick = probe_channel_now();
    for (int c = 0; c < CHANNELS && pick < 0; c++)
      if (plan_bit[c].size() > 0)
        pick = c;
    ignored_before = 0;
    if (!set[SMP]) begin
      repeat (60)
        @(posedge pclk);
      apb_read(ADDR_LANE_EVENTS, value);
      ignored_before = value[15:0];
    end

    fault_window = 0;
    off_clock_edges();
    if (set[SMP])
      rst_smp_n = 0;
    if (set[MSG])
      rst_msg_n = 0;
    if (set[BUS])
      presetn = 0;
    $display("%0t recovery %s: %s reset together", $realtime, when, domain_list(set));
    fork
      if (set[SMP]) begin
        #(SMP_RESET_NS);
        off_clock_edges();
        rst_smp_n = 1;
      end
      if (set[MSG]) begin
        #(MSG_RESET_NS);
        off_clock_edges();
        rst_msg_n = 1;
      end
      if (set[BUS]) begin
        #(PCLK_RESET_NS);
        off_clock_edges();
        presetn = 1;
      end
    join

    bits = {set[SMP] || set[MSG] || set[BUS], set[MSG] || set[BUS], set[SMP] || set[BUS]};
    fork
      begin
        if (set[BUS])
          wait_released(BUS);
        measure_restart(bits, when);
      end
      if ((set[SMP] || set[MSG]) && pick >= 0) begin
        wait (released[SMP] && released[MSG]);
        probe_at_bound(pick, when);
        trk_hold = 1;
        void'(fifo_probes.pop_back());
        recovery_probes++;
      end
    join
    if ((set[SMP] || set[MSG]) && pick < 0)
      fail("bench: no confirmation was left to take at the FIFOs' bound after the recovery");
    if ((set[SMP] || set[MSG]) && pick >= 0) begin
      repeat (60)
        @(posedge pclk);
      apb_read(ADDR_LANE_EVENTS, value);
      if (value[15:0] != 16'(ignored_before + 1))
        fail($sformatf("LANE_EVENTS reads %0d confirmations ignored after the recovery %s, %0d expected with one taken at the FIFOs' bound",
                       value[15:0], when, ignored_before + 1));
    end

    // presetn cleared the configuration, which is programmed again from pclk edge 4
    if (set[BUS])
      program_all();
    cor_pause = 0;
    trk_hold = 0;
    monitor_reads = 1;
  endtask

  // What the controller sees of a fault: STATUS polled back to back for 20 us after a commit of every channel
  // with its values unchanged, and EPOCH before and after.
  task automatic observe_fault(string what, output bit [2:0] low_bits, output bit [7:0] stuck);
    bit [31:0] status;
    bit [31:0] epoch_before;
    bit [31:0] epoch_after;
    realtime started;
    monitor_reads = 0;
    wait (reader_parked && !apb_owner);
    apb_read(ADDR_EPOCH, epoch_before);
    for (int c = 0; c < CHANNELS; c++)
      apb_write(channel_address(c, 'h14), 1);
    started = $realtime;
    low_bits = 0;
    while ($realtime - started < 20000.0) begin
      apb_read(ADDR_STATUS, status);
      low_bits |= ~status[2:0];
    end
    stuck = status[15:8];
    apb_read(ADDR_EPOCH, epoch_after);
    $display("%0t %s, as the controller sees it: STATUS bits 2:0 low in some read %03b, commits %02h still pending 20 us after they were written (STATUS %08h), EPOCH %08h then %08h, %0d notes",
             $realtime, what, low_bits, stuck, status, epoch_before, epoch_after, window_notes);
  endtask

  // A pulse shorter than its minimum, at the port alone or reaching only the chain or only the monitors. The
  // tracking link is held from before the pulse, so LANE_EVENTS must keep its count (zero after a clk_smp reset),
  // and a confirmation that a FIFO delivers again shows there.
  task automatic pulse_round(int domain, int reach, real length, int round, bit recovery);
    realtime mark;
    realtime fell;
    string what;
    bit [31:0] value;
    int ignored_before;
    int ignored_after;
    bit [2:0] low_bits;
    bit [7:0] stuck;
    int pick;
    int taken;
    real shortest[3] = '{SMP_RESET_NS, MSG_RESET_NS, PCLK_RESET_NS};
    wait_epoch(latest_epoch + 2);
    monitor_reads = 0;
    trk_hold = 1;
    cor_pause = domain == SMP;
    wait (reader_parked && !apb_owner && !trk_busy && (cor_idle || domain != SMP));
    repeat (60)
      @(posedge pclk);
    apb_read(ADDR_LANE_EVENTS, value);
    ignored_before = value[15:0];
    #(random_range(0, 40000) * 0.001);

    window_notes = 0;
    fault_window = reach != 0;
    off_clock_edges();
    fell = $realtime;
    case (reach)
      0: pulse_reset(domain, length);
      1: begin
        monitors_masked[domain] = 1;
        #(0.01);
        pulse_reset(domain, length);
        #(0.01);
        monitors_masked[domain] = 0;
      end
      default: begin
        monitors_pulsed[domain] = 1;
        #(length);
        monitors_pulsed[domain] = 0;
      end
    endcase
    what = $sformatf("round %0d: pulse of %0.2f ns on %s (minimum %0.1f ns) reaching %s", round, $realtime - fell,
                     domain == SMP ? "rst_smp_n" : domain == MSG ? "rst_msg_n" : "presetn", shortest[domain],
                     reach == 0 ? "every flop" : reach == 1 ? "the reset chain and no partner monitor" :
                     "the partner monitors and not the chain");
    $display("%0t %s", $realtime, what);
    if (domain == BUS && reach != 2)
      wait_released(BUS);
    if (reach != 0)
      observe_fault(what, low_bits, stuck);
    else
      #(random_range(3000, 6000) * 1.0);
    apb_read(ADDR_LANE_EVENTS, value);
    ignored_after = (domain == SMP && reach != 2) ? 0 : ignored_before;
    if (value[15:0] != 16'(ignored_after))
      fail($sformatf("LANE_EVENTS reads %0d confirmations ignored after the pulse of round %0d, %0d expected with none taken since %0t",
                     value[15:0], round, ignored_after, fell));

    // One confirmation of a young bit. A lane not started again after clk_smp's reset, or a channel that
    // presetn disabled, ignores and counts it. After a clk_msg reset the running lane takes it.
    pick = probe_channel_now();
    if (reach == 0 && pick >= 0) begin
      plan_due_epoch[pick][0] = -1;
      taken = conf_channel.size();
      trk_hold = 0;
      wait (conf_channel.size() > taken);
      trk_hold = 1;
      repeat (60)
        @(posedge pclk);
      apb_read(ADDR_LANE_EVENTS, value);
      $display("%0t round %0d: ch%0d bit %0d confirmed after the pulse, LANE_EVENTS %0d, %0d before the pulse",
               $realtime, round, conf_channel[taken], conf_bit[taken] % EPOCHS, value[15:0], ignored_before);
      if (domain != MSG)
        ignored_after++;
      if (value[15:0] != 16'(ignored_after))
        fail($sformatf("LANE_EVENTS reads %0d confirmations ignored after ch%0d bit %0d was confirmed following the pulse of round %0d, %0d expected",
                       value[15:0], conf_channel[taken], conf_bit[taken] % EPOCHS, round, ignored_after));
    end
    trk_hold = 0;

    mark = $realtime;
    if (recovery)
      recover(3'b111, $sformatf("after round %0d", round));
    else begin
      fault_window = 0;
      cor_pause = 0;
      $display("%0t round %0d: no recovery", $realtime, round);
      if (domain == BUS && reach != 2) begin
        wait_released(BUS);
        program_all();
      end
      monitor_reads = 1;
    end
    if (recovery)
      wait_first_span_after(mark);
    else
      wait_epoch(latest_epoch + 25);
  endtask

  // One flop of a crossing end set to 1 for one cycle in mid-traffic, as an upset would, which holds the end.
  // STATUS is polled back to back from the upset on, as the controller would. The bit that shows the end must
  // fall within its bound and no other bit may fall, and the controller then resets the two domains that the
  // rule of each fallen bit names.
  task automatic upset_round(bit recovery);
    realtime mark;
    realtime started;
    bit [31:0] status;
    bit [2:0] high_before;
    bit [2:0] fell;
    real fell_after[3];
    bit [2:0] set;
    bit made;
    int shown;
    string what;
    wait_epoch(latest_epoch + 2);
    #(random_range(0, 40000) * 0.001);
    monitor_reads = 0;
    wait (reader_parked && !apb_owner);
    apb_read(ADDR_STATUS, status);
    high_before = status[2:0];
    if (high_before != 3'b111)
      fail($sformatf("STATUS reads %08h before the upset", status));

    window_notes = 0;
    fault_window = 1;
    shown = end_bit[upset_end];
    what = $sformatf("%s of the %s (%s) set by an upset", upset_flop_name[upset_flop], end_name[upset_end],
                     clock_name(end_clock[upset_end]));
    upset_time = -1.0;
    upset_requests++;
    fell = 0;
    fell_after = '{-1.0, -1.0, -1.0};
    started = $realtime;
    while ($realtime - started < 20000.0) begin
      apb_read(ADDR_STATUS, status);
      for (int b = 0; b < 3; b++)
        if (high_before[b] && !status[b] && !fell[b]) begin
          fell[b] = 1;
          fell_after[b] = upset_time < 0.0 || apb_state_time < upset_time ? -1.0 : apb_state_time - upset_time;
        end
    end
    made = upset_done == upset_requests && upset_time >= 0.0;
    $display("%0t %s, as the controller sees it: STATUS bits fell %03b in 20 us, bit %0d %0.1f ns after the upset (bound %0.0f ns), %0d notes",
             $realtime, what, fell, shown, fell_after[shown], status_bound[shown], window_notes);

    set = 0;
    for (int b = 0; b < 3; b++)
      if (fell[b]) begin
        set[status_domains[b][0]] = 1;
        set[status_domains[b][1]] = 1;
      end
    mark = $realtime;
    if (recovery && set != 0) begin
      $display("%0t recovery by the rule of STATUS bits %03b", $realtime, fell);
      recover(set, "after the upset");
    end else begin
      fault_window = 0;
      monitor_reads = 1;
      $display("%0t no recovery", $realtime);
    end
    if (!made)
      fail("bench: the injector made no upset");
    if (!fell[shown])
      fail($sformatf("%s: STATUS bit %0d did not fall in 20 us (%b before the upset), so the controller is not told to recover",
                     what, shown, high_before[shown]));
    else if (fell_after[shown] < 0.0)
      fail($sformatf("%s: STATUS bit %0d fell before the upset", what, shown));
    else if (fell_after[shown] > status_bound[shown] + 0.001)
      fail($sformatf("%s: STATUS bit %0d low %0.1f ns after the upset, bound %0.0f ns", what, shown,
                     fell_after[shown], status_bound[shown]));
    for (int b = 0; b < 3; b++)
      if (fell[b] && b != shown)
        fail($sformatf("%s: STATUS bit %0d fell as well, so the recovery resets %s", what, b, domain_list(set)));
    if (recovery && set != 0)
      wait_first_span_after(mark);
    wait_epoch(latest_epoch + 100);

    // every crossing runs again: a commit goes through and STATUS bits 2:0 are high
    for (int c = 0; c < CHANNELS; c++)
      apb_write(channel_address(c, 'h14), 1);
    wait_commits($sformatf("after the %s", recovery ? "recovery" : "upset, not recovered"));
    wait_running();
  endtask

  task automatic need_injector(string what);
    if (injector_bound)
      return;
    fail($sformatf("%s needs the fault injector bound into the bench, and none is", what));
    finish_run();
  endtask

  task automatic run_recovery();
    int span_bits[CHANNELS] = '{1, 1, 1, 1};
    real lengths[3][4] = '{'{18.0, 9.0, 4.0, 0.3}, '{45.0, 22.0, 10.0, 0.3}, '{75.0, 36.0, 15.0, 0.3}};
    string name;
    int domain;
    int reach;
    int rounds;
    bit recovery;
    longint live;
    domain = -1;
    if ($value$plusargs("pulse=%s", name))
      domain = name == "smp" ? SMP : name == "msg" ? MSG : name == "pclk" ? BUS : -2;
    reach = 0;
    if ($value$plusargs("reach=%s", name))
      reach = name == "chain" ? 1 : name == "monitors" ? 2 : -1;
    if (!$value$plusargs("upset=%d", upset_end))
      upset_end = -1;
    upset_flop = 0;
    if ($value$plusargs("upset_flop=%s", name)) begin
      upset_flop = -1;
      for (int f = 0; f < UPSET_FLOPS; f++)
        if (name == upset_flop_name[f])
          upset_flop = f;
    end
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = reach == 0 ? 4 : 2;
    recovery = !$test$plusargs("no_recovery");
    if (domain < -1 || reach < 0 || upset_end >= ENDS || (domain < 0) == (upset_end < 0) ||
        (upset_end >= 0 && reach != 0) || upset_flop < 0) begin
      fail({"recovery run needs +pulse=smp, msg or pclk (with +reach=chain or monitors) or +upset=0 to 11 ",
            "(with +upset_flop=pending, first, middle or partner_reset_seen)"});
      return;
    end
    if (reach != 0 || upset_end >= 0)
      need_injector(upset_end >= 0 ? "+upset" : "+reach");

    live = 60000 * 1200 + random_range(2000, 50000);
    choose_offsets();
    pair_layout(live, offsets_default, deltas_default, span_bits);
    strict_restart = 1;
    standard_setup(upset_end >= 0);
    plan_live(live + 600, 5);
    monitor_reads = 1;
    start_traffic(live, live + 600);
    wait_epoch(live + 3);

    if (upset_end >= 0)
      upset_round(recovery);
    else
      for (int round = 0; round < rounds; round++)
        pulse_round(domain, reach, lengths[domain][reach == 0 ? round % 4 : 3 - round % 4], round, recovery);

    cor_last = latest_epoch + 2;
    finish_traffic();
    check_counters("end of recovery");
    $display("%0t %0d confirmations taken at the FIFOs' bound after a recovery", $realtime, recovery_probes);
  endtask

  // a mirror's held word across a reset of its source (design review RV2-13)

  // The destination's clock stops with a load's toggle in the last stage of its request synchronizer, the
  // source is reset and runs through its release, and the destination's first edge after the stop takes the
  // held word before its monitor holds it. A status mirror's word reaches the registers, so until the mirror
  // runs again every read must return what the source produced before the reset.
  task automatic held_word_round(int source, int destination, int round);
    bit [31:0] earlier;
    bit [31:0] value;
    bit [31:0] status;
    bit [11:0] address;
    bit low_seen;
    bit wrong;
    int index;
    int c;
    realtime mark;
    realtime started;
    string name;
    name = {short_name(destination == BUS ? source : destination), source == BUS ? "_cfg" : "_stat"};
    index = (source == MSG || destination == MSG) ? 1 : 0;
    address = source == SMP ? ADDR_EPOCH : ADDR_WORDS;

    // between epochs, with the tracking link held
    wait_epoch(latest_epoch + 1);
    mark = $realtime;
    cor_pause = 1;
    wait (cor_idle);
    trk_hold = 1;
    wait (!trk_busy);
    if (source == BUS) begin
      // a commit's load goes out on the edge after the access phase, to the stopped destination
      c = random_range(0, CHANNELS - 1);
      want_cfg[c].p0 = random32();
      write_channel(c, want_cfg[c]);
      hold_clock(destination);
      apb_write(channel_address(c, 'h14), 1);
      @(posedge pclk);
      #(DRIVE_NS);
    end else begin
      // the source stops until the destination has taken its last word, then loads once
      repeat (200)
        @(posedge clk_msg);
      apb_read(address, earlier);
      if (source == SMP && (!earlier[16] || earlier[15:0] != 16'(latest_epoch % EPOCHS)))
        fail($sformatf("EPOCH reads %08h before the held-word round, latest epoch %0d", earlier, latest_epoch % EPOCHS));
      if (source == MSG && earlier[15:0] == 0)
        fail("bench: WORDS reads 0 before the held-word round, so the read-back is not checked");
      hold_clock(source);
      clock_edges(destination, 8);
      hold_clock(destination);
      give_edges(source, 6);
    end
    give_edges(destination, 3);
    $display("%0t round %0d: %s stopped with a load in its request synchronizer, %s reset", $realtime, round,
             name, short_name(source));

    // the source is reset and runs through its release
    #(random_range(0, 20000) * 0.001);
    pulse_reset(source, reset_length(source));
    if (source != BUS)
      release_clock(source);
    wait_released(source);
    clock_edges(source, 2 + random_range(0, 3));
    #(random_range(0, int'((period_of(destination) - 2.0) * 1000.0)) * 0.001);
    release_clock(destination);

    // reads until the pclk end of the status mirror runs again
    if (source != BUS) begin
      low_seen = 0;
      wrong = 0;
      started = $realtime;
      forever begin
        apb_read(address, value);
        if (value != earlier && !wrong) begin
          wrong = 1;
          fail($sformatf("%s reads %08h after the %s reset, before the status mirror ran again, not %08h as before",
                         source == SMP ? "EPOCH" : "WORDS", value, short_name(source), earlier));
        end
        apb_read(ADDR_STATUS, status);
        if (!status[index])
          low_seen = 1;
        else if (low_seen)
          break;
        if ($realtime - started > 20000.0) begin
          fail($sformatf("STATUS bit %0d %s 20 us after the held-word round of %s (STATUS %08h)", index,
                         low_seen ? "still low" : "never low", name, status));
          break;
        end
      end
    end

    // the clk_smp copy clears on its own edges after presetn, so lag sums wait for the new configuration
    trk_hold = 0;
    if (source == BUS)
      program_all();
    cor_pause = 0;
    if (source == SMP)
      wait_first_span_after(mark);
    else
      wait_epoch(latest_epoch + 3);
  endtask

  // +mirrors names the mirrors by their clk_smp or clk_msg domain and kind, all four by default, in this order
  task automatic run_held_word();
    int span_bits[CHANNELS] = '{1, 1, 1, 1};
    int source_of[4] = '{MSG, SMP, BUS, BUS};
    int destination_of[4] = '{BUS, BUS, SMP, MSG};
    string names[4] = '{"msg_stat", "smp_stat", "smp_cfg", "msg_cfg"};
    int mirrors[$];
    int rounds;
    string wanted;
    longint live;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 2;
    if (!$value$plusargs("mirrors=%s", wanted))
      wanted = "all";
    for (int m = 0; m < 4; m++)
      if (wanted == "all" || listed(wanted, names[m]))
        mirrors.push_back(m);
    if (mirrors.size() == 0)
      fail($sformatf("+mirrors=%s names no mirror", wanted));
    watchdog_limit = 4000000.0 + 400000.0 * rounds * mirrors.size();
    live = 60000 * 1200 + random_range(2000, 50000);
    choose_offsets();
    pair_layout(live, offsets_default, deltas_default, span_bits);
    strict_restart = 1;
    // the fill stores words, so that WORDS reads more than 0 until the first clk_msg reset
    standard_setup(mirrors[0] == 0);
    plan_live(live + 60 + 60 * rounds * mirrors.size(), 5);
    start_traffic(live, live + 60 + 60 * rounds * mirrors.size());
    wait_epoch(live + 3);

    foreach (mirrors[m])
      for (int round = 0; round < rounds; round++)
        // WORDS is 0 after the first clk_msg reset, so the clk_msg status mirror is read back only once
        if (round == 0 || mirrors[m] != 0)
          held_word_round(source_of[mirrors[m]], destination_of[mirrors[m]], round);

    cor_last = latest_epoch + 30;
    finish_traffic();
    check_counters("end of held_word");
  endtask

  // watchdog

  realtime watchdog_limit;

  task automatic watchdog();
    longint seen;
    realtime since;
    seen = latest_epoch;
    since = $realtime;
    forever begin
      #(10000.0);
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog: run still going at %0t", $realtime));
        finish_run();
      end
      if (latest_epoch != seen || !traffic_on || commit_request || probe_active) begin
        seen = latest_epoch;
        since = $realtime;
      end else if (traffic_on && cor_next <= cor_last && $realtime - since > 300000.0) begin
        fail($sformatf("watchdog: no lag sum taken for %0t", $realtime - since));
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    if (test_name == "workload") begin
      $display("FIGURE replay_cycles %0d", replay_cycles_max);
      $display("FIGURE ingest_stalls %0d", ingest_stalls);
      $display("FIGURE span_latency_epochs %0d", span_latency_max);
    end
    if (test_name == "sequence") begin
      $display("FIGURE restart_smp_pclk_ns %0.1f", restart_worst[0]);
      $display("FIGURE restart_msg_pclk_ns %0.1f", restart_worst[1]);
      $display("FIGURE restart_smp_msg_ns %0.1f", restart_worst[2]);
      $display("FIGURE restart_fifo_ns %0.1f", fifo_probe_ns);
    end
    $display("%0t test %s seed %0d: %0d spans checked whole (%0d with one possible outcome), %0d predicted bits held to their sign, %0d replay probes, %0d open-span probes (longest %0d cycles), %0d releases timed, %0d errors",
             $realtime, test_name, seed, checked_spans, exact_spans, strict_bits, replay_probes, open_probes,
             open_cycles_max, timed_releases, errors);
    if (errors > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string late_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 9.775;
    random_seed(seed * 7919 + test_name.len() * 104729 + int'(test_name[0]));
    build_tables();
    truth = new(random32());
    nav = new();
    foreach (ring_tag[c, s])
      ring_tag[c][s] = -1;
    watchdog_limit = (test_name == "stops") ? 600000.0 : 4000000.0;
    if (test_name == "sequence") begin
      if (!$value$plusargs("release_order=%d", release_order))
        release_order = 0;
      if (release_order < 0 || release_order > 5)
        fail($sformatf("release order %0d, not 0 to 5", release_order));
      idle_start = $test$plusargs("idle");
      if (idle_start)
        clock_run[SMP] = 0;
      if ($value$plusargs("late=%s", late_name)) begin
        late_clock = late_name == "msg" ? MSG : late_name == "pclk" ? BUS : -1;
        if (late_clock < 0 || idle_start)
          fail($sformatf("+late=%s, not msg or pclk, or given with +idle", late_name));
        else
          clock_run[late_clock] = 0;
      end
    end
    fork
      run_clock(SMP, smp_period);
      run_clock(MSG, MSG_PERIOD);
      run_clock(BUS, PCLK_PERIOD);
      correlator();
      tracking_link();
      status_reader();
      watchdog();
    join_none

    // power-up from whatever state the flops hold; the powerup run releases every reset at its
    // minimum length, the others release presetn first
    #1.0;
    rst_smp_n = 0;
    rst_msg_n = 0;
    presetn = 0;
    #0.1;
    settled = 1;
    if (test_name == "powerup")
      fork
        #(SMP_RESET_NS - 0.1) rst_smp_n = 1;
        #(MSG_RESET_NS - 0.1) rst_msg_n = 1;
        #(PCLK_RESET_NS - 0.1) presetn = 1;
      join
    else if (test_name == "sequence")
      sequence_powerup();
    else
      fork
        #(PCLK_RESET_NS - 0.1 + real'(random_range(0, 20))) presetn = 1;
        #(PCLK_RESET_NS + 30.0 + real'(random_range(0, 40))) rst_msg_n = 1;
        #(PCLK_RESET_NS + 80.0 + real'(random_range(0, 60))) rst_smp_n = 1;
      join
    repeat (4)
      @(posedge pclk);

    case (test_name)
      "workload": run_workload();
      "stops": run_stops();
      "resets": run_resets();
      "spans": run_spans();
      "wrap": run_wrap();
      "apb": run_apb();
      "decoder": run_decoder();
      "decoder_restarts": run_decoder_restarts();
      "powerup": run_powerup();
      "restarts": run_restarts();
      "sequence": run_sequence();
      "echo_block": run_echo_block();
      "recovery": run_recovery();
      "held_word": run_held_word();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
