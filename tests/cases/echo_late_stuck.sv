// echo_block_late of the crossing end named by +late_stuck held at 0, as the stuck-at mutant of the
// mutation check, bound into the testbench only by the case scripts
module echo_late_stuck;
  string name;

  initial
    if ($value$plusargs("late_stuck=%s", name)) begin
      case (name)
        "u_pred_fifo.rd": force dwo_tb.dut.u_pred_fifo.rd_link.monitor.echo_block_late = 1'b0;
        "u_conf_fifo.rd": force dwo_tb.dut.u_conf_fifo.rd_link.monitor.echo_block_late = 1'b0;
        "u_pred_fifo.wr": force dwo_tb.dut.u_pred_fifo.wr_link.monitor.echo_block_late = 1'b0;
        "u_conf_fifo.wr": force dwo_tb.dut.u_conf_fifo.wr_link.monitor.echo_block_late = 1'b0;
        "u_smp_cfg_mirror.src": force dwo_tb.dut.u_smp_cfg_mirror.src_link.monitor.echo_block_late = 1'b0;
        "u_smp_cfg_mirror.dst": force dwo_tb.dut.u_smp_cfg_mirror.dst_link.monitor.echo_block_late = 1'b0;
        "u_msg_cfg_mirror.src": force dwo_tb.dut.u_msg_cfg_mirror.src_link.monitor.echo_block_late = 1'b0;
        "u_msg_cfg_mirror.dst": force dwo_tb.dut.u_msg_cfg_mirror.dst_link.monitor.echo_block_late = 1'b0;
        "u_smp_stat_mirror.src": force dwo_tb.dut.u_smp_stat_mirror.src_link.monitor.echo_block_late = 1'b0;
        "u_smp_stat_mirror.dst": force dwo_tb.dut.u_smp_stat_mirror.dst_link.monitor.echo_block_late = 1'b0;
        "u_msg_stat_mirror.src": force dwo_tb.dut.u_msg_stat_mirror.src_link.monitor.echo_block_late = 1'b0;
        "u_msg_stat_mirror.dst": force dwo_tb.dut.u_msg_stat_mirror.dst_link.monitor.echo_block_late = 1'b0;
        default: begin
          $display("ERROR +late_stuck=%s names no crossing end", name);
          $finish;
        end
      endcase
      $display("echo_block_late of %s held at 0", name);
    end
endmodule

bind dwo_tb echo_late_stuck late_stuck ();
