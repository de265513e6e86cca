// Faults inside the design for the recovery run. It reaches into the RTL by name, so only the case scripts
// bind it into dwo_tb, which drives the ports alone.

// pending of a link, or a stage of its partner monitor, by +upset_flop
`define UPSET_FORCE(link) \
  case (dwo_tb.upset_flop) \
    0: force link.pending = 1'b1; \
    1: force link.monitor.first = 1'b1; \
    2: force link.monitor.middle = 1'b1; \
    default: force link.monitor.partner_reset_seen = 1'b1; \
  endcase

`define UPSET_RELEASE(link) \
  case (dwo_tb.upset_flop) \
    0: release link.pending; \
    1: release link.monitor.first; \
    2: release link.monitor.middle; \
    default: release link.monitor.partner_reset_seen; \
  endcase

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
  // is low while both ends run, pending keeps the 1, and a monitor stage passes it on to pending.
  task automatic upset(int index);
    own_edge(index);
    #(1.0);
    dwo_tb.upset_time = $realtime;
    case (index)
      0: `UPSET_FORCE(dwo_tb.dut.u_pred_fifo.wr_link)
      1: `UPSET_FORCE(dwo_tb.dut.u_pred_fifo.rd_link)
      2: `UPSET_FORCE(dwo_tb.dut.u_conf_fifo.wr_link)
      3: `UPSET_FORCE(dwo_tb.dut.u_conf_fifo.rd_link)
      4: `UPSET_FORCE(dwo_tb.dut.u_smp_cfg_mirror.src_link)
      5: `UPSET_FORCE(dwo_tb.dut.u_smp_cfg_mirror.dst_link)
      6: `UPSET_FORCE(dwo_tb.dut.u_msg_cfg_mirror.src_link)
      7: `UPSET_FORCE(dwo_tb.dut.u_msg_cfg_mirror.dst_link)
      8: `UPSET_FORCE(dwo_tb.dut.u_smp_stat_mirror.src_link)
      9: `UPSET_FORCE(dwo_tb.dut.u_smp_stat_mirror.dst_link)
      10: `UPSET_FORCE(dwo_tb.dut.u_msg_stat_mirror.src_link)
      11: `UPSET_FORCE(dwo_tb.dut.u_msg_stat_mirror.dst_link)
      default: ;
    endcase
    own_edge(index);
    #(0.5);
    case (index)
      0: `UPSET_RELEASE(dwo_tb.dut.u_pred_fifo.wr_link)
      1: `UPSET_RELEASE(dwo_tb.dut.u_pred_fifo.rd_link)
      2: `UPSET_RELEASE(dwo_tb.dut.u_conf_fifo.wr_link)
      3: `UPSET_RELEASE(dwo_tb.dut.u_conf_fifo.rd_link)
      4: `UPSET_RELEASE(dwo_tb.dut.u_smp_cfg_mirror.src_link)
      5: `UPSET_RELEASE(dwo_tb.dut.u_smp_cfg_mirror.dst_link)
      6: `UPSET_RELEASE(dwo_tb.dut.u_msg_cfg_mirror.src_link)
      7: `UPSET_RELEASE(dwo_tb.dut.u_msg_cfg_mirror.dst_link)
      8: `UPSET_RELEASE(dwo_tb.dut.u_smp_stat_mirror.src_link)
      9: `UPSET_RELEASE(dwo_tb.dut.u_smp_stat_mirror.dst_link)
      10: `UPSET_RELEASE(dwo_tb.dut.u_msg_stat_mirror.src_link)
      11: `UPSET_RELEASE(dwo_tb.dut.u_msg_stat_mirror.dst_link)
      default: ;
    endcase
  endtask

  always @(dwo_tb.upset_requests)
    if (dwo_tb.upset_requests > 0) begin
      upset(dwo_tb.upset_end);
      dwo_tb.upset_done = dwo_tb.upset_requests;
    end
endmodule

`undef UPSET_FORCE
`undef UPSET_RELEASE

bind dwo_tb dwo_faults faults ();
