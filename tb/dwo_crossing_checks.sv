// Checks on the crossing ends, which reach into the design by name. They are
// bound into the testbench only by `make crossing-checks`, because the bench
// itself drives and watches the ports alone.

// state of a crossing end that its partner samples. From the own reset assertion to the release edge (the K-th
// own edge after the port rose) it may change only on the release edge or while the end holds. A mirror's held
// word is kept through the reset, so it is not required to be zero after the release edge.
module crossing_state_check #(
  parameter string NAME = "",
  parameter int WIDTH = 1,
  parameter int K = 2,
  parameter bit CLEARED = 1'b1
) (
  input logic             enable,
  input logic             clk,
  input logic             rst_n,
  input logic             hold,
  input logic [WIDTH-1:0] state
);
  timeunit 1ns;
  timeprecision 1ps;

  realtime rise_time = -1.0;
  int edges_after_rise;
  bit window;
  bit release_edge;
  bit hold_before;
  int errors;

  function automatic void report(string message);
    errors++;
    if (errors <= 5)
      $display("%0t ERROR %s %s", $realtime, NAME, message);
  endfunction

  always @(negedge rst_n) begin
    window = 1;
    edges_after_rise = 0;
  end

  always @(posedge clk) begin
    rise_time = $realtime;
    hold_before = hold === 1'b1;
    release_edge = 0;
    if (window && rst_n === 1'b1) begin
      edges_after_rise++;
      release_edge = edges_after_rise == K;
    end
  end

  always @(state)
    if (enable) begin
      if ($realtime != rise_time)
        report($sformatf("changed to %0h between its own clock edges", state));
      else if (window && !release_edge && !hold_before)
        report($sformatf("changed to %0h on edge %0d after the reset port %s, with the end not holding", state,
                         edges_after_rise, rst_n === 1'b1 ? "rose" : "fell"));
    end

  always @(negedge clk)
    if (window && release_edge) begin
      if (enable && CLEARED && state !== '0)
        report($sformatf("holds %0h after the release edge", state));
      window = 0;
    end
endmodule

// outputs of a crossing end, which a partner's reset must not reach between its own edges
module crossing_output_check #(
  parameter string NAME = "",
  parameter int WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input logic                  enable,
  input logic                  clk,
  input logic                  rst_n,
  input logic [WIDTH-1:0]      outputs,
  input logic                  data_valid,
  input logic [DATA_WIDTH-1:0] data
);
  timeunit 1ns;
  timeprecision 1ps;

  realtime rise_time = -1.0;
  realtime assert_time = -1.0;
  int errors;

  function automatic void report(string message);
    errors++;
    if (errors <= 5)
      $display("%0t ERROR %s %s", $realtime, NAME, message);
  endfunction

  always @(posedge clk)
    rise_time = $realtime;

  always @(negedge rst_n)
    assert_time = $realtime;

  // a fault forced into the design changes the outputs at once, so the fault window is left out
  always @(outputs)
    if (enable && !dwo_tb.fault_window && $realtime != rise_time && $realtime != assert_time)
      report($sformatf("changed to %b between its own clock edges", outputs));

  always @(data)
    if (enable && data_valid === 1'b1 && $realtime != rise_time && $realtime != assert_time)
      report("data changed between its own clock edges while valid");
endmodule

// edges on which an end's echo block alone held back its echo: the partner's request synchronized and high,
// the monitor and pending low. late_hits counts those on which the first flop of the block was already clear,
// so that only its later stage held the echo back.
module echo_block_count (
  input logic clk,
  input logic blocked,
  input logic first_block,
  input logic request,
  input logic seen,
  input logic seen_late,
  input logic pending
);
  int hits;
  int late_hits;

  always @(posedge clk)
    if (blocked === 1'b1 && request === 1'b1 && seen === 1'b0 && seen_late === 1'b0 && pending === 1'b0) begin
      hits++;
      if (first_block === 1'b0)
        late_hits++;
    end
endmodule

// edges on which a mirror's destination takes the held word first after a stop of its clock, during which the
// source's port fell and the source ran through its release
module held_word_count #(
  parameter int K = 2
) (
  input logic src_port,
  input logic src_clk,
  input logic dst_clk,
  input logic capture
);
  int hits;
  bit armed;
  int edges;

  always @(negedge src_port) begin
    armed = 1;
    edges = 0;
  end

  always @(posedge src_clk)
    if (armed && src_port === 1'b1)
      edges++;

  always @(posedge dst_clk) begin
    if (armed && edges >= K && capture === 1'b1)
      hits++;
    armed = 0;
  end
endmodule

// every word that a mirror's destination presents is the source's latest load, also after a reset of the
// source, which keeps its held word. A load on the same instant as the take leaves the one before it.
module mirror_word_check #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             enable,
  input logic             src_clk,
  input logic             load,
  input logic [WIDTH-1:0] src_data,
  input logic             dst_clk,
  input logic             dst_valid,
  input logic [WIDTH-1:0] dst_data
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] latest;
  logic [WIDTH-1:0] previous;
  realtime load_time = -1.0;
  bit loaded;
  int errors;

  function automatic void report(string message);
    errors++;
    if (errors <= 5)
      $display("%0t ERROR %s %s", $realtime, NAME, message);
  endfunction

  always @(posedge src_clk)
    if (load === 1'b1) begin
      previous = latest;
      latest = src_data;
      load_time = $realtime;
      loaded = 1;
    end

  always @(posedge dst_clk)
    if (enable && dst_valid === 1'b1) begin
      if (!loaded)
        report($sformatf("presented %0h before the source loaded a word", dst_data));
      else if (dst_data !== latest && !(load_time == $realtime && dst_data === previous))
        report($sformatf("presented %0h, not the latest load %0h", dst_data, latest));
    end
endmodule

// a crossing end runs again within the bound of the reset and clock-stop sequence once both of its domains have
// been released and both clocks have run that long since the later release or start. A stall is reported once.
// A fault that the bench forces into the design holds the end until the recovery, so the bound then runs from
// the end of the fault window.
module crossing_run_check #(
  parameter string NAME = "",
  parameter int OWN = 0,
  parameter int PARTNER = 1,
  parameter real BOUND = 191.0
) (
  input logic enable,
  input logic clk,
  input logic run
);
  timeunit 1ns;
  timeprecision 1ps;

  bit stalled;
  realtime window_end = -1.0;
  int errors;

  function automatic realtime later_of(realtime a, realtime b);
    return a > b ? a : b;
  endfunction

  always @(posedge clk)
    if (enable) begin
      realtime later;
      bit both;
      both = dwo_tb.released[OWN] && dwo_tb.released[PARTNER] && dwo_tb.clock_run[OWN] && dwo_tb.clock_run[PARTNER] &&
             !dwo_tb.clock_stopped[OWN] && !dwo_tb.clock_stopped[PARTNER];
      later = later_of(later_of(dwo_tb.release_time[OWN], dwo_tb.release_time[PARTNER]),
                       later_of(dwo_tb.clock_start[OWN], dwo_tb.clock_start[PARTNER]));
      if (dwo_tb.fault_window)
        window_end = $realtime;
      later = later_of(later, window_end);
      if (run === 1'b1)
        stalled = 0;
      else if (both && $realtime - later > BOUND && !stalled) begin
        stalled = 1;
        errors++;
        if (errors <= 5)
          $display("%0t ERROR %s not running %0.1f ns after the later release or start, bound %0.0f ns", $realtime,
                   NAME, $realtime - later, BOUND);
      end
    end
endmodule

// A STATUS read returns a bit high once every end of its crossings has run for the bit's bound, and low once one
// of them has been held that long, with the clocks of the bit's domains and pclk running and their resets
// released throughout. Each condition is taken as it stands at the edge that samples the setup phase, where
// the read data is loaded, and the data is compared at the access phase.
module status_bit_check #(
  parameter string NAME = "",
  parameter int INDEX = 0,
  parameter real BOUND = 399.0,
  parameter string END_0 = "",
  parameter string END_1 = "",
  parameter string END_2 = "",
  parameter string END_3 = ""
) (
  input logic            enable,
  input logic            domains_running,
  input logic [3:0]      running,
  input logic            pclk,
  input logic            psel,
  input logic            penable,
  input logic            pwrite,
  input logic [11:0]     paddr,
  input logic [31:0]     prdata
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENDS = 4;
  string end_name[ENDS] = '{END_0, END_1, END_2, END_3};

  bit all_now;
  realtime all_since;
  bit held_now[ENDS];
  realtime held_since[ENDS];
  bit reading;
  bit want_high;
  int want_low;
  real lasted;
  int highs;
  int lows;
  int errors;

  function automatic void report(string message);
    errors++;
    if (errors <= 5)
      $display("%0t ERROR %s %s", $realtime, NAME, message);
  endfunction

  always @(running or domains_running) begin
    bit now;
    now = domains_running === 1'b1 && &running === 1'b1;
    if (now && !all_now)
      all_since = $realtime;
    all_now = now;
    for (int e = 0; e < ENDS; e++) begin
      now = domains_running === 1'b1 && running[e] === 1'b0;
      if (now && !held_now[e])
        held_since[e] = $realtime;
      held_now[e] = now;
    end
  end

  always @(posedge pclk) begin
    if (reading && psel === 1'b1 && penable === 1'b1) begin
      reading = 0;
      if (want_high) begin
        highs++;
        if (prdata[INDEX] !== 1'b1)
          report($sformatf("read %08h, with every end running for %0.1f ns, bound %0.0f ns", prdata, lasted, BOUND));
      end
      if (want_low >= 0) begin
        lows++;
        if (prdata[INDEX] !== 1'b0)
          report($sformatf("read %08h, with the %s held for %0.1f ns, bound %0.0f ns", prdata, end_name[want_low],
                           lasted, BOUND));
      end
    end
    if (enable && psel === 1'b1 && penable === 1'b0 && pwrite === 1'b0 && paddr === 12'h004) begin
      reading = 1;
      want_high = all_now && $realtime - all_since >= BOUND;
      lasted = $realtime - all_since;
      want_low = -1;
      for (int e = 0; e < ENDS; e++)
        if (held_now[e] && $realtime - held_since[e] >= BOUND && want_low < 0) begin
          want_low = e;
          lasted = $realtime - held_since[e];
        end
    end
  end
endmodule

module dwo_crossing_checks;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SMP_K = 8;
  localparam int MSG_K = 5;
  localparam int BUS_K = 3;
  localparam int SMP = 0;
  localparam int MSG = 1;
  localparam int BUS = 2;
  localparam real FIFO_NS = 191.0;
  localparam real SMP_BUS_NS = 269.0;
  localparam real MSG_BUS_NS = 372.0;
  localparam real SMP_STATUS_NS = 399.0;
  localparam real MSG_STATUS_NS = 517.0;
  localparam real FIFO_STATUS_NS = 336.0;


  crossing_state_check #(.NAME("u_pred_fifo.wr_gray"), .WIDTH(4), .K(MSG_K)) pred_write_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .rst_n(dwo_tb.rst_msg_n), .hold(dwo_tb.dut.u_pred_fifo.wr_hold),
    .state(dwo_tb.dut.u_pred_fifo.wr_gray));
  crossing_state_check #(.NAME("u_pred_fifo.rd_gray"), .WIDTH(4), .K(SMP_K)) pred_read_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .rst_n(dwo_tb.rst_smp_n), .hold(dwo_tb.dut.u_pred_fifo.rd_hold),
    .state(dwo_tb.dut.u_pred_fifo.rd_gray));
  crossing_state_check #(.NAME("u_conf_fifo.wr_gray"), .WIDTH(4), .K(MSG_K)) conf_write_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .rst_n(dwo_tb.rst_msg_n), .hold(dwo_tb.dut.u_conf_fifo.wr_hold),
    .state(dwo_tb.dut.u_conf_fifo.wr_gray));
  crossing_state_check #(.NAME("u_conf_fifo.rd_gray"), .WIDTH(4), .K(SMP_K)) conf_read_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .rst_n(dwo_tb.rst_smp_n), .hold(dwo_tb.dut.u_conf_fifo.rd_hold),
    .state(dwo_tb.dut.u_conf_fifo.rd_gray));
  crossing_state_check #(.NAME("u_smp_cfg_mirror.src_request"), .WIDTH(1), .K(BUS_K)) smp_cfg_request_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .rst_n(dwo_tb.presetn), .hold(dwo_tb.dut.u_smp_cfg_mirror.src_hold),
    .state(dwo_tb.dut.u_smp_cfg_mirror.src_request));
  crossing_state_check #(.NAME("u_smp_cfg_mirror.src_held"), .WIDTH(132), .K(BUS_K), .CLEARED(1'b0)) smp_cfg_held_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .rst_n(dwo_tb.presetn), .hold(dwo_tb.dut.u_smp_cfg_mirror.src_hold),
    .state(dwo_tb.dut.u_smp_cfg_mirror.src_held));
  crossing_state_check #(.NAME("u_smp_cfg_mirror.dst_acknowledge"), .WIDTH(1), .K(SMP_K)) smp_cfg_destination_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .rst_n(dwo_tb.rst_smp_n), .hold(dwo_tb.dut.u_smp_cfg_mirror.dst_hold),
    .state(dwo_tb.dut.u_smp_cfg_mirror.dst_acknowledge));
  crossing_state_check #(.NAME("u_msg_cfg_mirror.src_request"), .WIDTH(1), .K(BUS_K)) msg_cfg_request_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .rst_n(dwo_tb.presetn), .hold(dwo_tb.dut.u_msg_cfg_mirror.src_hold),
    .state(dwo_tb.dut.u_msg_cfg_mirror.src_request));
  crossing_state_check #(.NAME("u_msg_cfg_mirror.src_held"), .WIDTH(22), .K(BUS_K), .CLEARED(1'b0)) msg_cfg_held_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .rst_n(dwo_tb.presetn), .hold(dwo_tb.dut.u_msg_cfg_mirror.src_hold),
    .state(dwo_tb.dut.u_msg_cfg_mirror.src_held));
  crossing_state_check #(.NAME("u_msg_cfg_mirror.dst_acknowledge"), .WIDTH(1), .K(MSG_K)) msg_cfg_destination_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .rst_n(dwo_tb.rst_msg_n), .hold(dwo_tb.dut.u_msg_cfg_mirror.dst_hold),
    .state(dwo_tb.dut.u_msg_cfg_mirror.dst_acknowledge));
  crossing_state_check #(.NAME("u_smp_stat_mirror.src_request"), .WIDTH(1), .K(SMP_K)) smp_stat_request_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .rst_n(dwo_tb.rst_smp_n), .hold(dwo_tb.dut.u_smp_stat_mirror.src_hold),
    .state(dwo_tb.dut.u_smp_stat_mirror.src_request));
  crossing_state_check #(.NAME("u_smp_stat_mirror.src_held"), .WIDTH(113), .K(SMP_K), .CLEARED(1'b0)) smp_stat_held_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .rst_n(dwo_tb.rst_smp_n), .hold(dwo_tb.dut.u_smp_stat_mirror.src_hold),
    .state(dwo_tb.dut.u_smp_stat_mirror.src_held));
  crossing_state_check #(.NAME("u_smp_stat_mirror.dst_acknowledge"), .WIDTH(1), .K(BUS_K)) smp_stat_destination_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .rst_n(dwo_tb.presetn), .hold(dwo_tb.dut.u_smp_stat_mirror.dst_hold),
    .state(dwo_tb.dut.u_smp_stat_mirror.dst_acknowledge));
  crossing_state_check #(.NAME("u_msg_stat_mirror.src_request"), .WIDTH(1), .K(MSG_K)) msg_stat_request_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .rst_n(dwo_tb.rst_msg_n), .hold(dwo_tb.dut.u_msg_stat_mirror.src_hold),
    .state(dwo_tb.dut.u_msg_stat_mirror.src_request));
  crossing_state_check #(.NAME("u_msg_stat_mirror.src_held"), .WIDTH(64), .K(MSG_K), .CLEARED(1'b0)) msg_stat_held_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .rst_n(dwo_tb.rst_msg_n), .hold(dwo_tb.dut.u_msg_stat_mirror.src_hold),
    .state(dwo_tb.dut.u_msg_stat_mirror.src_held));
  crossing_state_check #(.NAME("u_msg_stat_mirror.dst_acknowledge"), .WIDTH(1), .K(BUS_K)) msg_stat_destination_state (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .rst_n(dwo_tb.presetn), .hold(dwo_tb.dut.u_msg_stat_mirror.dst_hold),
    .state(dwo_tb.dut.u_msg_stat_mirror.dst_acknowledge));

  crossing_output_check #(.NAME("u_pred_fifo write end"), .WIDTH(1), .DATA_WIDTH(1)) pred_write_outputs (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .rst_n(dwo_tb.rst_msg_n), .outputs(dwo_tb.dut.u_pred_fifo.wr_ready), .data_valid(1'b0),
    .data(1'b0));
  crossing_output_check #(.NAME("u_pred_fifo read end"), .WIDTH(1), .DATA_WIDTH(20)) pred_read_outputs (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .rst_n(dwo_tb.rst_smp_n), .outputs(dwo_tb.dut.u_pred_fifo.rd_valid),
    .data_valid(dwo_tb.dut.u_pred_fifo.rd_valid), .data(dwo_tb.dut.u_pred_fifo.rd_data));
  crossing_output_check #(.NAME("u_conf_fifo write end"), .WIDTH(1), .DATA_WIDTH(1)) conf_write_outputs (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .rst_n(dwo_tb.rst_msg_n), .outputs(dwo_tb.dut.u_conf_fifo.wr_ready), .data_valid(1'b0),
    .data(1'b0));
  crossing_output_check #(.NAME("u_conf_fifo read end"), .WIDTH(1), .DATA_WIDTH(20)) conf_read_outputs (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .rst_n(dwo_tb.rst_smp_n), .outputs(dwo_tb.dut.u_conf_fifo.rd_valid),
    .data_valid(dwo_tb.dut.u_conf_fifo.rd_valid), .data(dwo_tb.dut.u_conf_fifo.rd_data));
  crossing_output_check #(.NAME("u_smp_cfg_mirror source"), .WIDTH(2), .DATA_WIDTH(1)) smp_cfg_source_outputs (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .rst_n(dwo_tb.presetn),
    .outputs({dwo_tb.dut.u_smp_cfg_mirror.src_ready, dwo_tb.dut.u_smp_cfg_mirror.src_flushed}), .data_valid(1'b0), .data(1'b0));
  crossing_output_check #(.NAME("u_smp_cfg_mirror destination"), .WIDTH(1), .DATA_WIDTH(132))
    smp_cfg_destination_outputs (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .rst_n(dwo_tb.rst_smp_n), .outputs(dwo_tb.dut.u_smp_cfg_mirror.dst_valid),
    .data_valid(1'b1), .data(dwo_tb.dut.u_smp_cfg_mirror.dst_data));
  crossing_output_check #(.NAME("u_msg_cfg_mirror source"), .WIDTH(2), .DATA_WIDTH(1)) msg_cfg_source_outputs (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .rst_n(dwo_tb.presetn),
    .outputs({dwo_tb.dut.u_msg_cfg_mirror.src_ready, dwo_tb.dut.u_msg_cfg_mirror.src_flushed}), .data_valid(1'b0), .data(1'b0));
  crossing_output_check #(.NAME("u_msg_cfg_mirror destination"), .WIDTH(1), .DATA_WIDTH(22))
    msg_cfg_destination_outputs (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .rst_n(dwo_tb.rst_msg_n), .outputs(dwo_tb.dut.u_msg_cfg_mirror.dst_valid),
    .data_valid(1'b1), .data(dwo_tb.dut.u_msg_cfg_mirror.dst_data));
  crossing_output_check #(.NAME("u_smp_stat_mirror source"), .WIDTH(2), .DATA_WIDTH(1)) smp_stat_source_outputs (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .rst_n(dwo_tb.rst_smp_n),
    .outputs({dwo_tb.dut.u_smp_stat_mirror.src_ready, dwo_tb.dut.u_smp_stat_mirror.src_flushed}), .data_valid(1'b0), .data(1'b0));
  crossing_output_check #(.NAME("u_smp_stat_mirror destination"), .WIDTH(1), .DATA_WIDTH(113))
    smp_stat_destination_outputs (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .rst_n(dwo_tb.presetn), .outputs(dwo_tb.dut.u_smp_stat_mirror.dst_valid),
    .data_valid(1'b1), .data(dwo_tb.dut.u_smp_stat_mirror.dst_data));
  crossing_output_check #(.NAME("u_msg_stat_mirror source"), .WIDTH(2), .DATA_WIDTH(1)) msg_stat_source_outputs (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .rst_n(dwo_tb.rst_msg_n),
    .outputs({dwo_tb.dut.u_msg_stat_mirror.src_ready, dwo_tb.dut.u_msg_stat_mirror.src_flushed}), .data_valid(1'b0), .data(1'b0));
  crossing_output_check #(.NAME("u_msg_stat_mirror destination"), .WIDTH(1), .DATA_WIDTH(64))
    msg_stat_destination_outputs (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .rst_n(dwo_tb.presetn), .outputs(dwo_tb.dut.u_msg_stat_mirror.dst_valid),
    .data_valid(1'b1), .data(dwo_tb.dut.u_msg_stat_mirror.dst_data));

  crossing_run_check #(.NAME("u_pred_fifo write end"), .OWN(MSG), .PARTNER(SMP), .BOUND(FIFO_NS)) pred_write_run (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .run(dwo_tb.dut.u_pred_fifo.wr_link.run));
  crossing_run_check #(.NAME("u_pred_fifo read end"), .OWN(SMP), .PARTNER(MSG), .BOUND(FIFO_NS)) pred_read_run (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .run(dwo_tb.dut.u_pred_fifo.rd_link.run));
  crossing_run_check #(.NAME("u_conf_fifo write end"), .OWN(MSG), .PARTNER(SMP), .BOUND(FIFO_NS)) conf_write_run (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .run(dwo_tb.dut.u_conf_fifo.wr_link.run));
  crossing_run_check #(.NAME("u_conf_fifo read end"), .OWN(SMP), .PARTNER(MSG), .BOUND(FIFO_NS)) conf_read_run (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .run(dwo_tb.dut.u_conf_fifo.rd_link.run));
  crossing_run_check #(.NAME("u_smp_cfg_mirror source"), .OWN(BUS), .PARTNER(SMP), .BOUND(SMP_BUS_NS)) smp_cfg_source_run (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .run(dwo_tb.dut.u_smp_cfg_mirror.src_link.run));
  crossing_run_check #(.NAME("u_smp_cfg_mirror destination"), .OWN(SMP), .PARTNER(BUS), .BOUND(SMP_BUS_NS)) smp_cfg_destination_run (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .run(dwo_tb.dut.u_smp_cfg_mirror.dst_link.run));
  crossing_run_check #(.NAME("u_msg_cfg_mirror source"), .OWN(BUS), .PARTNER(MSG), .BOUND(MSG_BUS_NS)) msg_cfg_source_run (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .run(dwo_tb.dut.u_msg_cfg_mirror.src_link.run));
  crossing_run_check #(.NAME("u_msg_cfg_mirror destination"), .OWN(MSG), .PARTNER(BUS), .BOUND(MSG_BUS_NS)) msg_cfg_destination_run (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .run(dwo_tb.dut.u_msg_cfg_mirror.dst_link.run));
  crossing_run_check #(.NAME("u_smp_stat_mirror source"), .OWN(SMP), .PARTNER(BUS), .BOUND(SMP_BUS_NS)) smp_stat_source_run (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_smp), .run(dwo_tb.dut.u_smp_stat_mirror.src_link.run));
  crossing_run_check #(.NAME("u_smp_stat_mirror destination"), .OWN(BUS), .PARTNER(SMP), .BOUND(SMP_BUS_NS)) smp_stat_destination_run (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .run(dwo_tb.dut.u_smp_stat_mirror.dst_link.run));
  crossing_run_check #(.NAME("u_msg_stat_mirror source"), .OWN(MSG), .PARTNER(BUS), .BOUND(MSG_BUS_NS)) msg_stat_source_run (
    .enable(dwo_tb.settled), .clk(dwo_tb.clk_msg), .run(dwo_tb.dut.u_msg_stat_mirror.src_link.run));
  crossing_run_check #(.NAME("u_msg_stat_mirror destination"), .OWN(BUS), .PARTNER(MSG), .BOUND(MSG_BUS_NS)) msg_stat_destination_run (
    .enable(dwo_tb.settled), .clk(dwo_tb.pclk), .run(dwo_tb.dut.u_msg_stat_mirror.dst_link.run));

  // STATUS bits against the run states of their ends
  status_bit_check #(.NAME("STATUS bit 0"), .INDEX(0), .BOUND(SMP_STATUS_NS),
    .END_0("u_smp_cfg_mirror source"), .END_1("u_smp_cfg_mirror destination"), .END_2("u_smp_stat_mirror source"),
    .END_3("u_smp_stat_mirror destination")) status_smp (
    .enable(dwo_tb.settled),
    .domains_running(dwo_tb.released[SMP] && dwo_tb.released[BUS] && dwo_tb.clock_run[SMP] && !dwo_tb.clock_stopped[SMP] &&
                     dwo_tb.clock_run[BUS] && !dwo_tb.clock_stopped[BUS]),
    .running({dwo_tb.dut.u_smp_stat_mirror.dst_link.run, dwo_tb.dut.u_smp_stat_mirror.src_link.run,
              dwo_tb.dut.u_smp_cfg_mirror.dst_link.run, dwo_tb.dut.u_smp_cfg_mirror.src_link.run}),
    .pclk(dwo_tb.pclk), .psel(dwo_tb.apb_psel), .penable(dwo_tb.apb_penable), .pwrite(dwo_tb.apb_pwrite),
    .paddr(dwo_tb.apb_paddr), .prdata(dwo_tb.apb_prdata));
  status_bit_check #(.NAME("STATUS bit 1"), .INDEX(1), .BOUND(MSG_STATUS_NS),
    .END_0("u_msg_cfg_mirror source"), .END_1("u_msg_cfg_mirror destination"), .END_2("u_msg_stat_mirror source"),
    .END_3("u_msg_stat_mirror destination")) status_msg (
    .enable(dwo_tb.settled),
    .domains_running(dwo_tb.released[MSG] && dwo_tb.released[BUS] && dwo_tb.clock_run[MSG] && !dwo_tb.clock_stopped[MSG] &&
                     dwo_tb.clock_run[BUS] && !dwo_tb.clock_stopped[BUS]),
    .running({dwo_tb.dut.u_msg_stat_mirror.dst_link.run, dwo_tb.dut.u_msg_stat_mirror.src_link.run,
              dwo_tb.dut.u_msg_cfg_mirror.dst_link.run, dwo_tb.dut.u_msg_cfg_mirror.src_link.run}),
    .pclk(dwo_tb.pclk), .psel(dwo_tb.apb_psel), .penable(dwo_tb.apb_penable), .pwrite(dwo_tb.apb_pwrite),
    .paddr(dwo_tb.apb_paddr), .prdata(dwo_tb.apb_prdata));
  status_bit_check #(.NAME("STATUS bit 2"), .INDEX(2), .BOUND(FIFO_STATUS_NS),
    .END_0("u_pred_fifo write end"), .END_1("u_pred_fifo read end"), .END_2("u_conf_fifo write end"),
    .END_3("u_conf_fifo read end")) status_fifo (
    .enable(dwo_tb.settled),
    .domains_running(dwo_tb.released[SMP] && dwo_tb.released[MSG] && dwo_tb.released[BUS] && dwo_tb.clock_run[SMP] &&
                     !dwo_tb.clock_stopped[SMP] && dwo_tb.clock_run[MSG] && !dwo_tb.clock_stopped[MSG] &&
                     dwo_tb.clock_run[BUS] && !dwo_tb.clock_stopped[BUS]),
    .running({dwo_tb.dut.u_conf_fifo.rd_link.run, dwo_tb.dut.u_conf_fifo.wr_link.run,
              dwo_tb.dut.u_pred_fifo.rd_link.run, dwo_tb.dut.u_pred_fifo.wr_link.run}),
    .pclk(dwo_tb.pclk), .psel(dwo_tb.apb_psel), .penable(dwo_tb.apb_penable), .pwrite(dwo_tb.apb_pwrite),
    .paddr(dwo_tb.apb_paddr), .prdata(dwo_tb.apb_prdata));

  final
    $display("STATUS READS HELD TO THEIR ENDS bit 0 %0d high %0d low, bit 1 %0d high %0d low, bit 2 %0d high %0d low",
             status_smp.highs, status_smp.lows, status_msg.highs, status_msg.lows, status_fifo.highs, status_fifo.lows);

  echo_block_count pred_read_echo (
    .clk(dwo_tb.clk_smp), .blocked(dwo_tb.dut.u_pred_fifo.rd_link.echo_blocked), .first_block(dwo_tb.dut.u_pred_fifo.rd_link.monitor.echo_block),
    .request(dwo_tb.dut.u_pred_fifo.rd_link.partner_req_sync), .seen(dwo_tb.dut.u_pred_fifo.rd_link.partner_reset_seen),
    .seen_late(dwo_tb.dut.u_pred_fifo.rd_link.seen_late), .pending(dwo_tb.dut.u_pred_fifo.rd_link.pending));
  echo_block_count conf_read_echo (
    .clk(dwo_tb.clk_smp), .blocked(dwo_tb.dut.u_conf_fifo.rd_link.echo_blocked), .first_block(dwo_tb.dut.u_conf_fifo.rd_link.monitor.echo_block),
    .request(dwo_tb.dut.u_conf_fifo.rd_link.partner_req_sync), .seen(dwo_tb.dut.u_conf_fifo.rd_link.partner_reset_seen),
    .seen_late(dwo_tb.dut.u_conf_fifo.rd_link.seen_late), .pending(dwo_tb.dut.u_conf_fifo.rd_link.pending));
  echo_block_count pred_write_echo (
    .clk(dwo_tb.clk_msg), .blocked(dwo_tb.dut.u_pred_fifo.wr_link.echo_blocked), .first_block(dwo_tb.dut.u_pred_fifo.wr_link.monitor.echo_block),
    .request(dwo_tb.dut.u_pred_fifo.wr_link.partner_req_sync), .seen(dwo_tb.dut.u_pred_fifo.wr_link.partner_reset_seen),
    .seen_late(dwo_tb.dut.u_pred_fifo.wr_link.seen_late), .pending(dwo_tb.dut.u_pred_fifo.wr_link.pending));
  echo_block_count conf_write_echo (
    .clk(dwo_tb.clk_msg), .blocked(dwo_tb.dut.u_conf_fifo.wr_link.echo_blocked), .first_block(dwo_tb.dut.u_conf_fifo.wr_link.monitor.echo_block),
    .request(dwo_tb.dut.u_conf_fifo.wr_link.partner_req_sync), .seen(dwo_tb.dut.u_conf_fifo.wr_link.partner_reset_seen),
    .seen_late(dwo_tb.dut.u_conf_fifo.wr_link.seen_late), .pending(dwo_tb.dut.u_conf_fifo.wr_link.pending));
  echo_block_count smp_cfg_source_echo (
    .clk(dwo_tb.pclk), .blocked(dwo_tb.dut.u_smp_cfg_mirror.src_link.echo_blocked), .first_block(dwo_tb.dut.u_smp_cfg_mirror.src_link.monitor.echo_block),
    .request(dwo_tb.dut.u_smp_cfg_mirror.src_link.partner_req_sync), .seen(dwo_tb.dut.u_smp_cfg_mirror.src_link.partner_reset_seen),
    .seen_late(dwo_tb.dut.u_smp_cfg_mirror.src_link.seen_late), .pending(dwo_tb.dut.u_smp_cfg_mirror.src_link.pending));
  echo_block_count smp_cfg_destination_echo (
    .clk(dwo_tb.clk_smp), .blocked(dwo_tb.dut.u_smp_cfg_mirror.dst_link.echo_blocked), .first_block(dwo_tb.dut.u_smp_cfg_mirror.dst_link.monitor.echo_block),
    .request(dwo_tb.dut.u_smp_cfg_mirror.dst_link.partner_req_sync), .seen(dwo_tb.dut.u_smp_cfg_mirror.dst_link.partner_reset_seen),
    .seen_late(dwo_tb.dut.u_smp_cfg_mirror.dst_link.seen_late), .pending(dwo_tb.dut.u_smp_cfg_mirror.dst_link.pending));
  echo_block_count msg_cfg_source_echo (
    .clk(dwo_tb.pclk), .blocked(dwo_tb.dut.u_msg_cfg_mirror.src_link.echo_blocked), .first_block(dwo_tb.dut.u_msg_cfg_mirror.src_link.monitor.echo_block),
    .request(dwo_tb.dut.u_msg_cfg_mirror.src_link.partner_req_sync), .seen(dwo_tb.dut.u_msg_cfg_mirror.src_link.partner_reset_seen),
    .seen_late(dwo_tb.dut.u_msg_cfg_mirror.src_link.seen_late), .pending(dwo_tb.dut.u_msg_cfg_mirror.src_link.pending));
  echo_block_count msg_cfg_destination_echo (
    .clk(dwo_tb.clk_msg), .blocked(dwo_tb.dut.u_msg_cfg_mirror.dst_link.echo_blocked), .first_block(dwo_tb.dut.u_msg_cfg_mirror.dst_link.monitor.echo_block),
    .request(dwo_tb.dut.u_msg_cfg_mirror.dst_link.partner_req_sync), .seen(dwo_tb.dut.u_msg_cfg_mirror.dst_link.partner_reset_seen),
    .seen_late(dwo_tb.dut.u_msg_cfg_mirror.dst_link.seen_late), .pending(dwo_tb.dut.u_msg_cfg_mirror.dst_link.pending));
  echo_block_count smp_stat_source_echo (
    .clk(dwo_tb.clk_smp), .blocked(dwo_tb.dut.u_smp_stat_mirror.src_link.echo_blocked), .first_block(dwo_tb.dut.u_smp_stat_mirror.src_link.monitor.echo_block),
    .request(dwo_tb.dut.u_smp_stat_mirror.src_link.partner_req_sync), .seen(dwo_tb.dut.u_smp_stat_mirror.src_link.partner_reset_seen),
    .seen_late(dwo_tb.dut.u_smp_stat_mirror.src_link.seen_late), .pending(dwo_tb.dut.u_smp_stat_mirror.src_link.pending));
  echo_block_count smp_stat_destination_echo (
    .clk(dwo_tb.pclk), .blocked(dwo_tb.dut.u_smp_stat_mirror.dst_link.echo_blocked), .first_block(dwo_tb.dut.u_smp_stat_mirror.dst_link.monitor.echo_block),
    .request(dwo_tb.dut.u_smp_stat_mirror.dst_link.partner_req_sync), .seen(dwo_tb.dut.u_smp_stat_mirror.dst_link.partner_reset_seen),
    .seen_late(dwo_tb.dut.u_smp_stat_mirror.dst_link.seen_late), .pending(dwo_tb.dut.u_smp_stat_mirror.dst_link.pending));
  echo_block_count msg_stat_source_echo (
    .clk(dwo_tb.clk_msg), .blocked(dwo_tb.dut.u_msg_stat_mirror.src_link.echo_blocked), .first_block(dwo_tb.dut.u_msg_stat_mirror.src_link.monitor.echo_block),
    .request(dwo_tb.dut.u_msg_stat_mirror.src_link.partner_req_sync), .seen(dwo_tb.dut.u_msg_stat_mirror.src_link.partner_reset_seen),
    .seen_late(dwo_tb.dut.u_msg_stat_mirror.src_link.seen_late), .pending(dwo_tb.dut.u_msg_stat_mirror.src_link.pending));
  echo_block_count msg_stat_destination_echo (
    .clk(dwo_tb.pclk), .blocked(dwo_tb.dut.u_msg_stat_mirror.dst_link.echo_blocked), .first_block(dwo_tb.dut.u_msg_stat_mirror.dst_link.monitor.echo_block),
    .request(dwo_tb.dut.u_msg_stat_mirror.dst_link.partner_req_sync), .seen(dwo_tb.dut.u_msg_stat_mirror.dst_link.partner_reset_seen),
    .seen_late(dwo_tb.dut.u_msg_stat_mirror.dst_link.seen_late), .pending(dwo_tb.dut.u_msg_stat_mirror.dst_link.pending));

  final
    $display("ECHO BLOCK HITS u_pred_fifo read end %0d, u_conf_fifo read end %0d, u_pred_fifo write end %0d, u_conf_fifo write end %0d, u_smp_cfg_mirror source %0d, u_smp_cfg_mirror destination %0d, u_msg_cfg_mirror source %0d, u_msg_cfg_mirror destination %0d, u_smp_stat_mirror source %0d, u_smp_stat_mirror destination %0d, u_msg_stat_mirror source %0d, u_msg_stat_mirror destination %0d",
             pred_read_echo.hits, conf_read_echo.hits, pred_write_echo.hits, conf_write_echo.hits,
             smp_cfg_source_echo.hits, smp_cfg_destination_echo.hits, msg_cfg_source_echo.hits, msg_cfg_destination_echo.hits,
             smp_stat_source_echo.hits, smp_stat_destination_echo.hits, msg_stat_source_echo.hits, msg_stat_destination_echo.hits);

  final
    $display("ECHO BLOCK LATE HITS u_pred_fifo read end %0d, u_conf_fifo read end %0d, u_pred_fifo write end %0d, u_conf_fifo write end %0d, u_smp_cfg_mirror source %0d, u_smp_cfg_mirror destination %0d, u_msg_cfg_mirror source %0d, u_msg_cfg_mirror destination %0d, u_smp_stat_mirror source %0d, u_smp_stat_mirror destination %0d, u_msg_stat_mirror source %0d, u_msg_stat_mirror destination %0d",
             pred_read_echo.late_hits, conf_read_echo.late_hits, pred_write_echo.late_hits, conf_write_echo.late_hits,
             smp_cfg_source_echo.late_hits, smp_cfg_destination_echo.late_hits, msg_cfg_source_echo.late_hits, msg_cfg_destination_echo.late_hits,
             smp_stat_source_echo.late_hits, smp_stat_destination_echo.late_hits, msg_stat_source_echo.late_hits, msg_stat_destination_echo.late_hits);

  held_word_count #(.K(BUS_K)) smp_cfg_held (
    .src_port(dwo_tb.presetn), .src_clk(dwo_tb.pclk), .dst_clk(dwo_tb.clk_smp),
    .capture(dwo_tb.dut.u_smp_cfg_mirror.dst_rst_n && dwo_tb.dut.u_smp_cfg_mirror.dst_running && !dwo_tb.dut.u_smp_cfg_mirror.dst_held &&
             dwo_tb.dut.u_smp_cfg_mirror.dst_request_sync != dwo_tb.dut.u_smp_cfg_mirror.dst_acknowledge));
  mirror_word_check #(.NAME("u_smp_cfg_mirror destination word"), .WIDTH(132)) smp_cfg_words (
    .enable(dwo_tb.settled), .src_clk(dwo_tb.pclk), .load(dwo_tb.dut.u_smp_cfg_mirror.src_load && dwo_tb.dut.u_smp_cfg_mirror.src_ready),
    .src_data(dwo_tb.dut.u_smp_cfg_mirror.src_data), .dst_clk(dwo_tb.clk_smp), .dst_valid(dwo_tb.dut.u_smp_cfg_mirror.dst_valid),
    .dst_data(dwo_tb.dut.u_smp_cfg_mirror.dst_data));
  held_word_count #(.K(BUS_K)) msg_cfg_held (
    .src_port(dwo_tb.presetn), .src_clk(dwo_tb.pclk), .dst_clk(dwo_tb.clk_msg),
    .capture(dwo_tb.dut.u_msg_cfg_mirror.dst_rst_n && dwo_tb.dut.u_msg_cfg_mirror.dst_running && !dwo_tb.dut.u_msg_cfg_mirror.dst_held &&
             dwo_tb.dut.u_msg_cfg_mirror.dst_request_sync != dwo_tb.dut.u_msg_cfg_mirror.dst_acknowledge));
  mirror_word_check #(.NAME("u_msg_cfg_mirror destination word"), .WIDTH(22)) msg_cfg_words (
    .enable(dwo_tb.settled), .src_clk(dwo_tb.pclk), .load(dwo_tb.dut.u_msg_cfg_mirror.src_load && dwo_tb.dut.u_msg_cfg_mirror.src_ready),
    .src_data(dwo_tb.dut.u_msg_cfg_mirror.src_data), .dst_clk(dwo_tb.clk_msg), .dst_valid(dwo_tb.dut.u_msg_cfg_mirror.dst_valid),
    .dst_data(dwo_tb.dut.u_msg_cfg_mirror.dst_data));
  held_word_count #(.K(SMP_K)) smp_stat_held (
    .src_port(dwo_tb.rst_smp_n), .src_clk(dwo_tb.clk_smp), .dst_clk(dwo_tb.pclk),
    .capture(dwo_tb.dut.u_smp_stat_mirror.dst_rst_n && dwo_tb.dut.u_smp_stat_mirror.dst_running && !dwo_tb.dut.u_smp_stat_mirror.dst_held &&
             dwo_tb.dut.u_smp_stat_mirror.dst_request_sync != dwo_tb.dut.u_smp_stat_mirror.dst_acknowledge));
  mirror_word_check #(.NAME("u_smp_stat_mirror destination word"), .WIDTH(113)) smp_stat_words (
    .enable(dwo_tb.settled), .src_clk(dwo_tb.clk_smp), .load(dwo_tb.dut.u_smp_stat_mirror.src_load && dwo_tb.dut.u_smp_stat_mirror.src_ready),
    .src_data(dwo_tb.dut.u_smp_stat_mirror.src_data), .dst_clk(dwo_tb.pclk), .dst_valid(dwo_tb.dut.u_smp_stat_mirror.dst_valid),
    .dst_data(dwo_tb.dut.u_smp_stat_mirror.dst_data));
  held_word_count #(.K(MSG_K)) msg_stat_held (
    .src_port(dwo_tb.rst_msg_n), .src_clk(dwo_tb.clk_msg), .dst_clk(dwo_tb.pclk),
    .capture(dwo_tb.dut.u_msg_stat_mirror.dst_rst_n && dwo_tb.dut.u_msg_stat_mirror.dst_running && !dwo_tb.dut.u_msg_stat_mirror.dst_held &&
             dwo_tb.dut.u_msg_stat_mirror.dst_request_sync != dwo_tb.dut.u_msg_stat_mirror.dst_acknowledge));
  mirror_word_check #(.NAME("u_msg_stat_mirror destination word"), .WIDTH(64)) msg_stat_words (
    .enable(dwo_tb.settled), .src_clk(dwo_tb.clk_msg), .load(dwo_tb.dut.u_msg_stat_mirror.src_load && dwo_tb.dut.u_msg_stat_mirror.src_ready),
    .src_data(dwo_tb.dut.u_msg_stat_mirror.src_data), .dst_clk(dwo_tb.pclk), .dst_valid(dwo_tb.dut.u_msg_stat_mirror.dst_valid),
    .dst_data(dwo_tb.dut.u_msg_stat_mirror.dst_data));

  final
    $display("HELD WORD HITS u_smp_cfg_mirror %0d, u_msg_cfg_mirror %0d, u_smp_stat_mirror %0d, u_msg_stat_mirror %0d",
             smp_cfg_held.hits, msg_cfg_held.hits, smp_stat_held.hits, msg_stat_held.hits);

  final begin
    automatic int errors = pred_write_state.errors +
        pred_read_state.errors +
        conf_write_state.errors +
        conf_read_state.errors +
        smp_cfg_request_state.errors +
        smp_cfg_held_state.errors +
        smp_cfg_destination_state.errors +
        msg_cfg_request_state.errors +
        msg_cfg_held_state.errors +
        msg_cfg_destination_state.errors +
        smp_stat_request_state.errors +
        smp_stat_held_state.errors +
        smp_stat_destination_state.errors +
        msg_stat_request_state.errors +
        msg_stat_held_state.errors +
        msg_stat_destination_state.errors +
        pred_write_outputs.errors +
        pred_read_outputs.errors +
        conf_write_outputs.errors +
        conf_read_outputs.errors +
        smp_cfg_source_outputs.errors +
        smp_cfg_destination_outputs.errors +
        msg_cfg_source_outputs.errors +
        msg_cfg_destination_outputs.errors +
        smp_stat_source_outputs.errors +
        smp_stat_destination_outputs.errors +
        msg_stat_source_outputs.errors +
        msg_stat_destination_outputs.errors +
        smp_cfg_words.errors +
        msg_cfg_words.errors +
        smp_stat_words.errors +
        msg_stat_words.errors +
        pred_write_run.errors +
        pred_read_run.errors +
        conf_write_run.errors +
        conf_read_run.errors +
        smp_cfg_source_run.errors +
        smp_cfg_destination_run.errors +
        msg_cfg_source_run.errors +
        msg_cfg_destination_run.errors +
        smp_stat_source_run.errors +
        smp_stat_destination_run.errors +
        msg_stat_source_run.errors +
        msg_stat_destination_run.errors +
        status_smp.errors +
        status_msg.errors +
        status_fifo.errors;
    $display("CROSSING CHECKS %s, %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
  end
endmodule

bind dwo_tb dwo_crossing_checks crossing_checks ();
