module dwo #(
  parameter int CHANNELS = 8,
  parameter int SCAN_CHAINS = 24
) (
  input  logic                   clk_smp,
  input  logic                   clk_msg,
  input  logic                   pclk,
  input  logic                   rst_smp_n,
  input  logic                   rst_msg_n,
  input  logic                   presetn,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   cor_valid,
  output logic                   cor_ready,
  input  logic [2:0]             cor_channel,
  input  logic [3:0]             cor_lag,
  input  logic [7:0]             cor_i,
  input  logic [7:0]             cor_q,
  input  logic [15:0]            cor_epoch,

  output logic                   obuf_valid,
  input  logic                   obuf_ready,
  output logic [2:0]             obuf_channel,
  output logic [3:0]             obuf_lag,
  output logic [17:0]            obuf_i,
  output logic [17:0]            obuf_q,
  output logic [15:0]            obuf_epoch,
  output logic                   obuf_last,
  output logic [4:0]             obuf_status,

  input  logic                   trk_valid,
  output logic                   trk_ready,
  input  logic [2:0]             trk_channel,
  input  logic                   trk_bit,
  input  logic [15:0]            trk_epoch,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

endmodule
