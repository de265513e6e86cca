// Faults inside the design for the recovery run. It reaches into the RTL by name, so only the case scripts
// bind it into dwo_tb, which drives the ports alone.
module dwo_faults;
  timeunit 1ns;
  timeprecision 1ps;

  initial
    dwo_tb.injector_bound = 1;

  // the four monitors that each reset port sets, for rst_smp_n, rst_msg_n and presetn
  task automatic mask_monitors(int domain);
    case (domain)
      0: begin
        force dwo_tb.dut.u_pred_fifo.wr_link.monitor.set_n = 1'b1;
        force dwo_tb.dut.u_conf_fifo.wr_link.monitor.set_n = 1'b1;
        force dwo_tb.dut.u_smp_cfg_mirror.src_link.monitor.set_n = 1'b1;
        force dwo_tb.dut.u_smp_stat_mirror.dst_link.monitor.set_n = 1'b1;
      end
      1: begin
        force dwo_tb.dut.u_pred_fifo.rd_link.monitor.set_n = 1'b1;
        force dwo_tb.dut.u_conf_fifo.rd_link.monitor.set_n = 1'b1;
        force dwo_tb.dut.u_msg_cfg_mirror.src_link.monitor.set_n = 1'b1;
        force dwo_tb.dut.u_msg_stat_mirror.dst_link.monitor.set_n = 1'b1;
      end
      2: begin
        force dwo_tb.dut.u_smp_cfg_mirror.dst_link.monitor.set_n = 1'b1;
        force dwo_tb.dut.u_msg_cfg_mirror.dst_link.monitor.set_n = 1'b1;
        force dwo_tb.dut.u_smp_stat_mirror.src_link.monitor.set_n = 1'b1;
        force dwo_tb.dut.u_msg_stat_mirror.src_link.monitor.set_n = 1'b1;
      end
      default: ;
    endcase
  endtask

  task automatic pulse_monitors(int domain);
    case (domain)
      0: begin
        force dwo_tb.dut.u_pred_fifo.wr_link.monitor.set_n = 1'b0;
        force dwo_tb.dut.u_conf_fifo.wr_link.monitor.set_n = 1'b0;
        force dwo_tb.dut.u_smp_cfg_mirror.src_link.monitor.set_n = 1'b0;
        force dwo_tb.dut.u_smp_stat_mirror.dst_link.monitor.set_n = 1'b0;
      end
      1: begin
        force dwo_tb.dut.u_pred_fifo.rd_link.monitor.set_n = 1'b0;
        force dwo_tb.dut.u_conf_fifo.rd_link.monitor.set_n = 1'b0;
        force dwo_tb.dut.u_msg_cfg_mirror.src_link.monitor.set_n = 1'b0;
        force dwo_tb.dut.u_msg_stat_mirror.dst_link.monitor.set_n = 1'b0;
      end
      2: begin
        force dwo_tb.dut.u_smp_cfg_mirror.dst_link.monitor.set_n = 1'b0;
        force dwo_tb.dut.u_msg_cfg_mirror.dst_link.monitor.set_n = 1'b0;
        force dwo_tb.dut.u_smp_stat_mirror.src_link.monitor.set_n = 1'b0;
        force dwo_tb.dut.u_msg_stat_mirror.src_link.monitor.set_n = 1'b0;
      end
      default: ;
    endcase
  endtask

  task automatic release_monitors(int domain);
    case (domain)
      0: begin
        release dwo_tb.dut.u_pred_fifo.wr_link.monitor.set_n;
        release dwo_tb.dut.u_conf_fifo.wr_link.monitor.set_n;
        release dwo_tb.dut.u_smp_cfg_mirror.src_link.monitor.set_n;
        release dwo_tb.dut.u_smp_stat_mirror.dst_link.monitor.set_n;
      end
      1: begin
        release dwo_tb.dut.u_pred_fifo.rd_link.monitor.set_n;
        release dwo_tb.dut.u_conf_fifo.rd_link.monitor.set_n;
        release dwo_tb.dut.u_msg_cfg_mirror.src_link.monitor.set_n;
        release dwo_tb.dut.u_msg_stat_mirror.dst_link.monitor.set_n;
      end
      2: begin
        release dwo_tb.dut.u_smp_cfg_mirror.dst_link.monitor.set_n;
        release dwo_tb.dut.u_msg_cfg_mirror.dst_link.monitor.set_n;
        release dwo_tb.dut.u_smp_stat_mirror.src_link.monitor.set_n;
        release dwo_tb.dut.u_msg_stat_mirror.src_link.monitor.set_n;
      end
      default: ;
    endcase
  endtask

  always @(dwo_tb.monitors_masked or dwo_tb.monitors_pulsed)
    for (int d = 0; d < 3; d++)
      if (dwo_tb.monitors_masked[d])
        mask_monitors(d);
      else if (dwo_tb.monitors_pulsed[d])
        pulse_monitors(d);
      else
        release_monitors(d);

  task automatic own_edge(int index);
    case (dwo_tb.end_clock[index])
      0: @(posedge dwo_tb.clk_smp);
      1: @(posedge dwo_tb.clk_msg);
      default: @(posedge dwo_tb.pclk);
    endcase
  endtask

  // The flop is held at 1 across one edge of its clock and then left to itself. Since the partner's request
  // is low while both ends run, it keeps the 1.
  task automatic upset(int index);
    own_edge(index);
    #(1.0);
    case (index)
      0: force dwo_tb.dut.u_pred_fifo.wr_link.pending = 1'b1;
      1: force dwo_tb.dut.u_pred_fifo.rd_link.pending = 1'b1;
      2: force dwo_tb.dut.u_conf_fifo.wr_link.pending = 1'b1;
      3: force dwo_tb.dut.u_conf_fifo.rd_link.pending = 1'b1;
      4: force dwo_tb.dut.u_smp_cfg_mirror.src_link.pending = 1'b1;
      5: force dwo_tb.dut.u_smp_cfg_mirror.dst_link.pending = 1'b1;
      6: force dwo_tb.dut.u_msg_cfg_mirror.src_link.pending = 1'b1;
      7: force dwo_tb.dut.u_msg_cfg_mirror.dst_link.pending = 1'b1;
      8: force dwo_tb.dut.u_smp_stat_mirror.src_link.pending = 1'b1;
      9: force dwo_tb.dut.u_smp_stat_mirror.dst_link.pending = 1'b1;
      10: force dwo_tb.dut.u_msg_stat_mirror.src_link.pending = 1'b1;
      11: force dwo_tb.dut.u_msg_stat_mirror.dst_link.pending = 1'b1;
      default: ;
    endcase
    own_edge(index);
    #(0.5);
    case (index)
      0: release dwo_tb.dut.u_pred_fifo.wr_link.pending;
      1: release dwo_tb.dut.u_pred_fifo.rd_link.pending;
      2: release dwo_tb.dut.u_conf_fifo.wr_link.pending;
      3: release dwo_tb.dut.u_conf_fifo.rd_link.pending;
      4: release dwo_tb.dut.u_smp_cfg_mirror.src_link.pending;
      5: release dwo_tb.dut.u_smp_cfg_mirror.dst_link.pending;
      6: release dwo_tb.dut.u_msg_cfg_mirror.src_link.pending;
      7: release dwo_tb.dut.u_msg_cfg_mirror.dst_link.pending;
      8: release dwo_tb.dut.u_smp_stat_mirror.src_link.pending;
      9: release dwo_tb.dut.u_smp_stat_mirror.dst_link.pending;
      10: release dwo_tb.dut.u_msg_stat_mirror.src_link.pending;
      11: release dwo_tb.dut.u_msg_stat_mirror.dst_link.pending;
      default: ;
    endcase
  endtask

  always @(dwo_tb.upset_requests)
    if (dwo_tb.upset_requests > 0) begin
      upset(dwo_tb.upset_end);
      dwo_tb.upset_done = dwo_tb.upset_requests;
    end
endmodule

bind dwo_tb dwo_faults faults ();
