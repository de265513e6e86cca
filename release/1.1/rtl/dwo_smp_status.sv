module dwo_smp_status #(
  parameter int CHANNELS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [CHANNELS-1:0]      count_applied,
  input  logic [CHANNELS-1:0][3:0] count_refused,
  input  logic                     count_sent,
  input  logic [CHANNELS-1:0]      count_dropped,
  input  logic [CHANNELS-1:0][1:0] count_ignored,
  input  logic [CHANNELS-1:0]      count_jump,
  input  logic [15:0]              latest_epoch,
  input  logic                     latest_valid,

  output logic [112:0]             stat_data
);

  // lane events are summed in one cycle and added in the next
  logic [3:0] step_applied;
  logic [6:0] step_refused;
  logic       step_sent;
  logic [3:0] step_dropped;
  logic [4:0] step_ignored;
  logic [3:0] step_jump;

  logic [15:0] replays_applied;
  logic [15:0] replays_refused;
  logic [15:0] spans_sent;
  logic [15:0] spans_dropped;
  logic [15:0] confirmations_ignored;
  logic [15:0] jump_restarts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_applied <= '0;
      step_refused <= '0;
      step_sent <= 1'b0;
      step_dropped <= '0;
      step_ignored <= '0;
      step_jump <= '0;
    end else begin
      logic [3:0] applied;
      logic [6:0] refused;
      logic [3:0] dropped;
      logic [4:0] ignored;
      logic [3:0] jumps;
      applied = '0;
      refused = '0;
      dropped = '0;
      ignored = '0;
      jumps = '0;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        applied = applied + 4'(count_applied[lane]);
        refused = refused + 7'(count_refused[lane]);
        dropped = dropped + 4'(count_dropped[lane]);
        ignored = ignored + 5'(count_ignored[lane]);
        jumps = jumps + 4'(count_jump[lane]);
      end
      step_applied <= applied;
      step_refused <= refused;
      step_sent <= count_sent;
      step_dropped <= dropped;
      step_ignored <= ignored;
      step_jump <= jumps;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replays_applied <= '0;
      replays_refused <= '0;
      spans_sent <= '0;
      spans_dropped <= '0;
      confirmations_ignored <= '0;
      jump_restarts <= '0;
    end else begin
      replays_applied <= replays_applied + 16'(step_applied);
      replays_refused <= replays_refused + 16'(step_refused);
      spans_sent <= spans_sent + 16'(step_sent);
      spans_dropped <= spans_dropped + 16'(step_dropped);
      confirmations_ignored <= confirmations_ignored + 16'(step_ignored);
      jump_restarts <= jump_restarts + 16'(step_jump);
    end
  end

  assign stat_data = {latest_valid, latest_epoch, jump_restarts, confirmations_ignored,
                      spans_dropped, spans_sent, replays_refused, replays_applied};

endmodule
