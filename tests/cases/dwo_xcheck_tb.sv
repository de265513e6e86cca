`timescale 1ns/1ps

module dwo_xcheck_tb;

  logic clk_smp = 1'b0;
  logic clk_msg = 1'b0;
  logic pclk = 1'b0;
  logic rst_smp_n;
  logic rst_msg_n;
  logic presetn;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  logic cor_ready;
  logic obuf_valid;
  logic [2:0] obuf_channel;
  logic [3:0] obuf_lag;
  logic [17:0] obuf_i;
  logic [17:0] obuf_q;
  logic [15:0] obuf_epoch;
  logic obuf_last;
  logic [4:0] obuf_status;
  logic trk_ready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  int errors = 0;

  always #4.8875 clk_smp = ~clk_smp;
  always #12.2185 clk_msg = ~clk_msg;
  always #20.0 pclk = ~pclk;

  dwo dut (
    .clk_smp      (clk_smp),
    .clk_msg      (clk_msg),
    .pclk         (pclk),
    .rst_smp_n    (rst_smp_n),
    .rst_msg_n    (rst_msg_n),
    .presetn      (presetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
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
    .obuf_ready   (1'b1),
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

  // control outputs, sampled on their own clocks from the first edge after each reset
  task automatic check_smp();
    if ($isunknown({cor_ready, obuf_valid, obuf_last})) begin
      errors++;
      $display("x on a clk_smp control output at %0t: cor_ready %b obuf_valid %b obuf_last %b", $realtime, cor_ready, obuf_valid, obuf_last);
    end
  endtask

  // resets fall from unknown after time zero, as at power-up, so that their
  // asynchronous edges reach the synchronizers
  initial begin
    #1;
    rst_smp_n = 1'b0;
    rst_msg_n = 1'b0;
    presetn = 1'b0;
    #99;
    rst_smp_n = 1'b1;
    rst_msg_n = 1'b1;
    presetn = 1'b1;

    repeat (400) begin
      @(posedge clk_smp);
      check_smp();
    end
    if ($isunknown({trk_ready, apb_pready, apb_pslverr})) begin
      errors++;
      $display("x on a clk_msg or pclk control output: trk_ready %b apb_pready %b apb_pslverr %b", trk_ready, apb_pready, apb_pslverr);
    end
    if ($isunknown(scan_out)) begin
      errors++;
      $display("x on scan_out");
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

  // during reset every control output is already known
  initial begin
    #50;
    if ($isunknown({cor_ready, obuf_valid, trk_ready, apb_pready})) begin
      errors++;
      $display("x on a control output in reset");
    end
  end

endmodule
