module dwo_pred_collect #(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [CHANNELS-1:0]       bit_valid,
  input  logic [CHANNELS-1:0][15:0] bit_epoch,
  input  logic [CHANNELS-1:0]       bit_value,
  output logic [CHANNELS-1:0]       bit_ready,

  output logic                      pred_valid,
  input  logic                      pred_ready,
  output logic [19:0]               pred_data,
  input  logic                      pred_running,
  output logic                      pred_sent
);

  localparam int CW = $clog2(CHANNELS);

  logic          free;
  logic          found;
  logic [CW-1:0] chosen;
  logic [CW-1:0] last;
  logic [CW:0]   candidate;

  assign free = !pred_valid || pred_ready;
  assign pred_sent = pred_valid && pred_ready;

  always_comb begin
    found = 1'b0;
    chosen = '0;
    for (int k = 1; k <= CHANNELS; k++) begin
      candidate = (CW + 1)'(last) + (CW + 1)'(k);
      if (candidate >= (CW + 1)'(CHANNELS))
        candidate = candidate - (CW + 1)'(CHANNELS);
      if (!found && bit_valid[CW'(candidate)]) begin
        found = 1'b1;
        chosen = CW'(candidate);
      end
    end
  end

  always_comb begin
    bit_ready = '0;
    if (found && free && pred_running)
      bit_ready[chosen] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      pred_data <= '0;
      last <= CW'(CHANNELS - 1);
    end else if (!pred_running) begin
      pred_valid <= 1'b0;
    end else if (free) begin
      pred_valid <= found;
      if (found) begin
        last <= chosen;
        pred_data <= {3'(chosen), bit_value[chosen], bit_epoch[chosen]};
      end
    end
  end

endmodule
