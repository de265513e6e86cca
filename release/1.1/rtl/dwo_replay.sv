module dwo_replay #(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      pred_valid,
  output logic                      pred_ready,
  input  logic [19:0]               pred_data,
  input  logic                      conf_valid,
  output logic                      conf_ready,
  input  logic [19:0]               conf_data,

  output logic                      lane_pred_valid,
  output logic [2:0]                lane_pred_channel,
  output logic                      lane_pred_bit,
  output logic [15:0]               lane_pred_epoch,
  output logic                      lane_conf_valid,
  output logic [2:0]                lane_conf_channel,
  output logic                      lane_conf_bit,
  output logic [15:0]               lane_conf_epoch,

  input  logic [15:0]               latest_epoch,
  input  logic [CHANNELS-1:0]       request_valid,
  input  logic [CHANNELS-1:0][15:0] request_epoch,
  input  logic [CHANNELS-1:0]       request_accumulated,
  input  logic [CHANNELS-1:0]       request_tag,
  input  logic [CHANNELS-1:0]       replay_live,
  output logic [CHANNELS-1:0]       replay_start,
  output logic [CHANNELS-1:0]       replay_refuse,
  output logic                      replay_tag,

  output logic                      read_valid,
  output logic [2:0]                read_macro,
  output logic [8:0]                read_address,
  input  logic [5:0][31:0]          read_word,

  input  logic                      sum_valid,
  input  logic [2:0]                sum_channel,

  output logic                      replay_valid,
  output logic [2:0]                replay_channel,
  output logic [5:0]                replay_slot,
  output logic [3:0]                replay_lag,
  output logic [7:0]                replay_i,
  output logic [7:0]                replay_q,
  output logic                      replay_last
);

  localparam int INDEX = CHANNELS > 4 ? 3 : 2;
  localparam int WORDS = 160;
  localparam int DEPTH = 4;

  function automatic logic [1:0] modulo3(input logic [11:0] value);
    logic [4:0] digits;
    logic [2:0] fold;
    digits = 5'(value[1:0]) + 5'(value[3:2]) + 5'(value[5:4])
           + 5'(value[7:6]) + 5'(value[9:8]) + 5'(value[11:10]);
    fold = 3'(digits[1:0]) + 3'(digits[3:2]) + 3'(digits[4]);
    case (fold)
      3'd0: modulo3 = 2'd0;
      3'd1: modulo3 = 2'd1;
      3'd2: modulo3 = 2'd2;
      3'd3: modulo3 = 2'd0;
      3'd4: modulo3 = 2'd1;
      3'd5: modulo3 = 2'd2;
      3'd6: modulo3 = 2'd0;
      default: modulo3 = 2'd1;
    endcase
  endfunction

  // predicted and confirmed bits go to the lanes through one register each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_ready <= 1'b0;
      conf_ready <= 1'b0;
      lane_pred_valid <= 1'b0;
      lane_pred_channel <= '0;
      lane_pred_bit <= 1'b0;
      lane_pred_epoch <= '0;
      lane_conf_valid <= 1'b0;
      lane_conf_channel <= '0;
      lane_conf_bit <= 1'b0;
      lane_conf_epoch <= '0;
    end else begin
      pred_ready <= 1'b1;
      conf_ready <= 1'b1;
      lane_pred_valid <= pred_valid && pred_ready;
      lane_pred_channel <= pred_data[19:17];
      lane_pred_bit <= pred_data[16];
      lane_pred_epoch <= pred_data[15:0];
      lane_conf_valid <= conf_valid && conf_ready;
      lane_conf_channel <= conf_data[19:17];
      lane_conf_bit <= conf_data[16];
      lane_conf_epoch <= conf_data[15:0];
    end
  end

  // request queue, one entry a lane at most
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    CHECK,
    DECIDE,
    RUN,
    FINISH
  } state_t;

  state_t              state;
  logic [7:0][2:0]     queue;
  logic [3:0]          queue_count;
  logic [CHANNELS-1:0] queued;
  logic [2:0]          channel;
  logic [INDEX-1:0]    lane_index;
  logic                settle;
  logic                cooldown;

  logic                push;
  logic [2:0]          push_channel;
  logic                pop;

  always_comb begin
    push = 1'b0;
    push_channel = '0;
    for (int lane = CHANNELS - 1; lane >= 0; lane--) begin
      if (request_valid[lane] && !queued[lane] && !((state != IDLE || cooldown) && channel == 3'(lane))) begin
        push = 1'b1;
        push_channel = 3'(lane);
      end
    end
  end

  assign lane_index = channel[INDEX-1:0];
  assign pop = state == IDLE && !cooldown && queue_count != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
      queued <= '0;
    end else begin
      if (pop) begin
        for (int entry = 0; entry < 7; entry++)
          queue[entry] <= queue[entry+1];
        queued[queue[0][INDEX-1:0]] <= 1'b0;
      end
      if (push) begin
        queue[pop ? queue_count - 4'd1 : queue_count] <= push_channel;
        queued[push_channel[INDEX-1:0]] <= 1'b1;
      end
      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  // admission: window, accumulated epochs, and a request still standing
  logic        check_valid;
  logic [15:0] check_epoch;
  logic        check_accumulated;
  logic        check_tag;
  logic [16:0] window;
  logic [1:0]  check_third;
  logic        admit;

  // a wrapped difference reads 5536 above the distance
  assign admit = check_valid && check_accumulated && window[15:0] <= (window[16] ? 16'd5581 : 16'd45);

  // reads: slot and word of the next issue, then two stages to the registered word
  logic [5:0]  issue_slot;
  logic [2:0]  issue_word;
  logic [7:0]  issued;
  logic        stage1_valid;
  logic [2:0]  stage1_macro;
  logic [5:0]  stage1_slot;
  logic [2:0]  stage1_word;
  logic        stage1_last;
  logic        stage2_valid;
  logic [2:0]  stage2_macro;
  logic [5:0]  stage2_slot;
  logic [2:0]  stage2_word;
  logic        stage2_last;
  logic        read_last;
  logic [5:0]  read_slot;
  logic [2:0]  read_word_index;

  logic [DEPTH-1:0][31:0] fifo_word;
  logic [DEPTH-1:0][5:0]  fifo_slot;
  logic [DEPTH-1:0][2:0]  fifo_index;
  logic [DEPTH-1:0]       fifo_last;
  logic [1:0]             fifo_head;
  logic [1:0]             fifo_tail;
  logic [2:0]             fifo_count;
  logic                   half;

  logic taken;
  logic load;
  logic fifo_pop;
  logic fifo_push;
  logic issue;
  logic abort;
  logic [2:0] in_flight;

  assign taken = replay_valid && !(sum_valid && sum_channel == replay_channel);
  assign load = fifo_count != 3'd0 && (!replay_valid || taken);
  assign fifo_pop = load && half;
  assign fifo_push = stage2_valid;
  assign in_flight = 3'(read_valid) + 3'(stage1_valid) + 3'(stage2_valid);
  assign issue = state == RUN && !abort && 8'(issued) < 8'(WORDS) && 4'(fifo_count) + 4'(in_flight) < 4'(DEPTH);
  assign abort = (state == RUN || state == FINISH) && !settle && !replay_live[lane_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= '0;
      settle <= 1'b0;
      cooldown <= 1'b0;
      check_valid <= 1'b0;
      check_epoch <= '0;
      check_accumulated <= 1'b0;
      check_tag <= 1'b0;
      window <= '0;
      check_third <= '0;
      replay_start <= '0;
      replay_refuse <= '0;
      replay_tag <= 1'b0;
      issue_slot <= '0;
      issue_word <= '0;
      issued <= '0;
    end else begin
      replay_start <= '0;
      replay_refuse <= '0;
      cooldown <= 1'b0;
      settle <= 1'b0;
      case (state)
        IDLE: begin
          if (pop) begin
            channel <= queue[0];
            state <= LOAD;
          end
        end
        LOAD: begin
          check_valid <= request_valid[lane_index];
          check_epoch <= request_epoch[lane_index];
          check_accumulated <= request_accumulated[lane_index];
          check_tag <= request_tag[lane_index];
          state <= CHECK;
        end
        CHECK: begin
          window <= {1'b0, latest_epoch} - {1'b0, check_epoch};
          check_third <= modulo3(check_epoch[15:4]);
          state <= DECIDE;
        end
        DECIDE: begin
          replay_tag <= check_tag;
          issue_slot <= {check_third, check_epoch[3:0]};
          issue_word <= '0;
          issued <= '0;
          if (admit) begin
            replay_start[lane_index] <= 1'b1;
            settle <= 1'b1;
            state <= RUN;
          end else begin
            replay_refuse[lane_index] <= check_valid;
            cooldown <= 1'b1;
            state <= IDLE;
          end
        end
        RUN: begin
          if (abort) begin
            cooldown <= 1'b1;
            state <= IDLE;
          end else begin
            if (issue) begin
              issued <= issued + 8'd1;
              issue_word <= issue_word + 3'd1;
              if (issue_word == 3'd7)
                issue_slot <= issue_slot == 6'd47 ? 6'd0 : issue_slot + 6'd1;
            end
            if (issued == 8'(WORDS) && in_flight == 3'd0 && fifo_count == 3'd0 && !replay_valid)
              state <= FINISH;
          end
        end
        FINISH: begin
          if (!replay_live[lane_index]) begin
            cooldown <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // port 1 of the delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_macro <= '0;
      read_address <= '0;
      read_slot <= '0;
      read_word_index <= '0;
      read_last <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_macro <= '0;
      stage1_slot <= '0;
      stage1_word <= '0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_macro <= '0;
      stage2_slot <= '0;
      stage2_word <= '0;
      stage2_last <= 1'b0;
    end else begin
      read_valid <= issue;
      read_macro <= issue_slot[5:3];
      read_address <= {issue_slot[2:0], channel, issue_word};
      read_slot <= issue_slot;
      read_word_index <= issue_word;
      read_last <= issued == 8'(WORDS - 1);
      stage1_valid <= read_valid && !abort;
      stage1_macro <= read_macro;
      stage1_slot <= read_slot;
      stage1_word <= read_word_index;
      stage1_last <= read_last;
      stage2_valid <= stage1_valid && !abort;
      stage2_macro <= stage1_macro;
      stage2_slot <= stage1_slot;
      stage2_word <= stage1_word;
      stage2_last <= stage1_last;
    end
  end

  // word buffer and lag sums to the lane, ingest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_word <= '0;
      fifo_slot <= '0;
      fifo_index <= '0;
      fifo_last <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      half <= 1'b0;
      replay_valid <= 1'b0;
      replay_channel <= '0;
      replay_slot <= '0;
      replay_lag <= '0;
      replay_i <= '0;
      replay_q <= '0;
      replay_last <= 1'b0;
    end else if (abort) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      half <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_word[fifo_tail] <= read_word[stage2_macro];
        fifo_slot[fifo_tail] <= stage2_slot;
        fifo_index[fifo_tail] <= stage2_word;
        fifo_last[fifo_tail] <= stage2_last;
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop)
        fifo_head <= fifo_head + 2'd1;
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (load) begin
        replay_valid <= 1'b1;
        replay_channel <= channel;
        replay_slot <= fifo_slot[fifo_head];
        replay_lag <= {fifo_index[fifo_head], half};
        replay_i <= half ? fifo_word[fifo_head][23:16] : fifo_word[fifo_head][7:0];
        replay_q <= half ? fifo_word[fifo_head][31:24] : fifo_word[fifo_head][15:8];
        replay_last <= half && fifo_last[fifo_head];
        half <= !half;
      end else if (taken) begin
        replay_valid <= 1'b0;
      end
    end
  end

endmodule
