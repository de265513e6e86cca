// a clk_msg flag taken into clk_smp by one flop, and a second one through a gate
module dwo (clk_smp, clk_msg, rst_smp_n, rst_msg_n, cor_valid, trk_valid, cor_ready, obuf_valid);
  input clk_smp;
  input clk_msg;
  input rst_smp_n;
  input rst_msg_n;
  input cor_valid;
  input trk_valid;
  output cor_ready;
  output obuf_valid;
  wire msg_flag;
  wire smp_flag;
  wire taken;
  wire mixed;

  sky130_fd_sc_hd__dfrtp_1 \u_track_in.flag$_DFF_PN0_  (
    .CLK(clk_msg),
    .D(trk_valid),
    .Q(msg_flag),
    .RESET_B(rst_msg_n)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_ingest.flag$_DFF_PN0_  (
    .CLK(clk_smp),
    .D(cor_valid),
    .Q(smp_flag),
    .RESET_B(rst_smp_n)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_ingest.taken$_DFF_PN0_  (
    .CLK(clk_smp),
    .D(msg_flag),
    .Q(taken),
    .RESET_B(rst_smp_n)
  );
  sky130_fd_sc_hd__nand2_1 _1_ (
    .A(taken),
    .B(smp_flag),
    .Y(obuf_valid)
  );
  sky130_fd_sc_hd__nand2_1 _2_ (
    .A(msg_flag),
    .B(smp_flag),
    .Y(mixed)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_ingest.ready$_DFF_PN0_  (
    .CLK(clk_smp),
    .D(mixed),
    .Q(cor_ready),
    .RESET_B(rst_smp_n)
  );
endmodule
