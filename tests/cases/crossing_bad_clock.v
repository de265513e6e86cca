// a flop clocked from a data port, which belongs to no clock domain
module dwo (clk_smp, rst_smp_n, cor_valid, cor_lag, cor_ready);
  input clk_smp;
  input rst_smp_n;
  input cor_valid;
  input [3:0] cor_lag;
  output cor_ready;

  sky130_fd_sc_hd__dfrtp_1 \u_ingest.ready$_DFF_PN0_  (
    .CLK(cor_lag[0]),
    .D(cor_valid),
    .Q(cor_ready),
    .RESET_B(rst_smp_n)
  );
endmodule
