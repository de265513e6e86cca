module dwo_cdc_alive (
  input  logic clk,
  input  logic rst_n,
  input  logic partner_rst_n,
  input  logic partner_alive,
  output logic alive,
  output logic running,
  output logic started,
  output logic partner_reset_seen
);

  typedef enum logic [1:0] {
    IDLE,
    READY,
    RUN,
    WAIT
  } state_t;

  state_t state;
  logic partner_alive_sync;

  dwo_reset_monitor monitor (
    .clk                (clk),
    .rst_n              (rst_n),
    .partner_rst_n      (partner_rst_n),
    .partner_reset_seen (partner_reset_seen)
  );

  // resets to 1 so that a partner still running from before this end's reset
  // is never taken for one that has already dropped its flag
  dwo_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (partner_alive),
    .q     (partner_alive_sync)
  );

  // alive sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      alive <= 1'b0;
      started <= 1'b0;
    end else begin
      started <= 1'b0;
      case (state)
        IDLE: begin
          if (!partner_alive_sync && !partner_reset_seen) begin
            state <= READY;
            alive <= 1'b1;
          end
        end
        READY: begin
          if (partner_reset_seen) begin
            state <= WAIT;
            alive <= 1'b0;
          end else if (partner_alive_sync) begin
            state <= RUN;
            started <= 1'b1;
          end
        end
        RUN: begin
          if (partner_reset_seen || !partner_alive_sync) begin
            state <= WAIT;
            alive <= 1'b0;
          end
        end
        default: begin
          if (partner_alive_sync && !partner_reset_seen) begin
            state <= RUN;
            alive <= 1'b1;
            started <= 1'b1;
          end
        end
      endcase
    end
  end

  // the partner's reset stops this end in the cycle it is seen, one cycle
  // before the state follows, so a pointer moved by that reset is never used
  assign running = (state == RUN) && !partner_reset_seen;

endmodule
