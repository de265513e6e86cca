`timescale 1ns/1ps

module dwo_scan_tb;

  // SCAN_CHAINS, SCAN_LENGTH, SCAN_CLOCK and SCAN_INVERT, from scripts/scan_chains.py
  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;
  localparam int EXTRA_BITS = 64;
  localparam int SHOWN_ERRORS = 5;

  logic clk_smp = 1'b0;
  logic clk_msg = 1'b0;
  logic pclk = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  wire cor_ready;
  wire obuf_valid;
  wire [2:0] obuf_channel;
  wire [3:0] obuf_lag;
  wire [17:0] obuf_i;
  wire [17:0] obuf_q;
  wire [15:0] obuf_epoch;
  wire obuf_last;
  wire [4:0] obuf_status;
  wire trk_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  int seed = 1;
  logic [31:0] state [SCAN_CHAINS];
  bit sent [SCAN_CHAINS][$];
  int window [SCAN_CHAINS];
  int compared [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int unknowns [SCAN_CHAINS];
  int failed = 0;

  // shift clocks, all at 40 ns with unrelated phases
  initial begin
    #3.0;
    forever #(PERIOD / 2) clk_smp = ~clk_smp;
  end
  initial begin
    #11.0;
    forever #(PERIOD / 2) clk_msg = ~clk_msg;
  end
  initial begin
    #29.0;
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  dwo dut (
    .clk_smp      (clk_smp),
    .clk_msg      (clk_msg),
    .pclk         (pclk),
    .rst_smp_n    (1'b1),
    .rst_msg_n    (1'b1),
    .presetn      (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cor_valid    (1'b0),
    .cor_ready    (cor_ready),
    .cor_channel  (3'd0),
    .cor_lag      (4'd0),
    .cor_i        (8'd0),
    .cor_q        (8'd0),
    .cor_epoch    (16'd0),
    .obuf_valid   (obuf_valid),
    .obuf_ready   (1'b0),
    .obuf_channel (obuf_channel),
    .obuf_lag     (obuf_lag),
    .obuf_i       (obuf_i),
    .obuf_q       (obuf_q),
    .obuf_epoch   (obuf_epoch),
    .obuf_last    (obuf_last),
    .obuf_status  (obuf_status),
    .trk_valid    (1'b0),
    .trk_ready    (trk_ready),
    .trk_channel  (3'd0),
    .trk_bit      (1'b0),
    .trk_epoch    (16'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // xorshift32, one generator a chain
  function automatic bit next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  function automatic int longest(string clock);
    int length = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      if ((clock == "" || SCAN_CLOCK[chain] == clock) && SCAN_LENGTH[chain] > length)
        length = SCAN_LENGTH[chain];
    return length;
  endfunction

  task automatic wait_shift_edge(string clock);
    case (clock)
      "clk_smp": @(negedge clk_smp);
      "clk_msg": @(negedge clk_msg);
      "pclk": @(negedge pclk);
      default: $fatal(1, "no clock named %s", clock);
    endcase
  endtask

  // The outputs are sampled and the inputs changed at the falling edge, half a
  // period away from the capturing edge. The bit sent at falling edge k leaves
  // a chain of length L at falling edge k + L.
  task automatic shift(string clock);
    int cycles = 2 * longest(clock) + EXTRA_BITS;
    int length;
    bit value;
    logic expected;
    logic observed;

    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      if (SCAN_CLOCK[chain] == clock)
        window[chain] = cycles - SCAN_LENGTH[chain];

    for (int cycle = 0; cycle < cycles; cycle++) begin
      wait_shift_edge(clock);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (SCAN_CLOCK[chain] != clock)
          continue;
        length = SCAN_LENGTH[chain];
        if (cycle >= length) begin
          observed = scan_out[chain];
          expected = sent[chain][cycle - length] ^ SCAN_INVERT[chain];
          compared[chain]++;
          if (observed !== expected) begin
            mismatches[chain]++;
            if ($isunknown(observed))
              unknowns[chain]++;
            if (mismatches[chain] <= SHOWN_ERRORS)
              $error("chain %0d (%s): scan_out bit %0d is %b, expected %b", chain, clock,
                     cycle - length, observed, expected);
          end
        end
        value = next_bit(chain);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (chain << 16) ^ (chain + 1);
    if (SCAN_CHAINS != $bits(scan_in))
      $fatal(1, "%0d chains traced for %0d scan inputs", SCAN_CHAINS, $bits(scan_in));

    fork
      shift("clk_smp");
      shift("clk_msg");
      shift("pclk");
    join

    // a chain whose clock is none of the three keeps a window of 0 and fails
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %2d length %4d compared %4d of %4d mismatches %0d unknown %0d clock %s", chain,
               SCAN_LENGTH[chain], compared[chain], window[chain], mismatches[chain], unknowns[chain],
               SCAN_CLOCK[chain]);
      if (window[chain] <= 0 || compared[chain] != window[chain] || mismatches[chain] != 0)
        failed++;
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d chains failed", failed, SCAN_CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

  // watchdog at twice the longest shift
  initial begin
    #((2 * longest("") + EXTRA_BITS + 2) * PERIOD * 2);
    $error("watchdog: shifting has not finished at %0t", $realtime);
    $display("SCAN FAIL");
    $finish;
  end

endmodule
