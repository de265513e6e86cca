module dwo_phase_eval #(
  parameter int CHANNELS = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                take_valid,
  input  logic [2:0]          take_channel,
  input  logic [3:0]          take_lag,
  input  logic [15:0]         take_epoch,

  input  logic                cfg_valid,
  output logic                cfg_take,
  input  logic [131:0]        cfg_data,
  input  logic                cfg_clear,

  output logic [5:0]          phase_index,
  output logic                phase_enable,
  output logic                phase_restart,
  output logic [2:0]          phase_span_bits,
  output logic                phase_bit_first,
  output logic                phase_bit_last,
  output logic                phase_span_first,
  output logic                phase_span_last,
  output logic [2:0]          phase_span_position,
  output logic [5:0]          phase_slot,
  output logic [15:0]         phase_bit_epoch,

  output logic [CHANNELS-1:0] channel_enabled
);

  localparam int INDEX = CHANNELS > 4 ? 3 : 2;

  // configuration record, msb first: p2, p1, p0, t0 below 60000, sf_phase, span_bits, enable
  localparam int RECORD = 129;
  localparam int ACTIVE = 17;

  // parallel-prefix adder, a few gates deep where a ripple chain would miss the clock
  function automatic logic [31:0] fast_sum(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] pass;
    logic [31:0] make;
    logic [31:0] span_make;
    logic [31:0] span_pass;
    logic [31:0] next_make;
    logic [31:0] next_pass;
    pass = a ^ b;
    make = a & b;
    make[0] = make[0] | (pass[0] & carry_in);
    span_make = make;
    span_pass = pass;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      next_make = span_make;
      next_pass = span_pass;
      for (int index = distance; index < 32; index++) begin
        next_make[index] = span_make[index] | (span_pass[index] & span_make[index - distance]);
        next_pass[index] = span_pass[index] & span_pass[index - distance];
      end
      span_make = next_make;
      span_pass = next_pass;
    end
    fast_sum = pass ^ {span_make[30:0], carry_in};
  endfunction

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

  function automatic logic [2:0] modulo5(input logic [11:0] value);
    logic [5:0] nibbles;
    logic [4:0] fold;
    nibbles = 6'(value[3:0]) + 6'(value[7:4]) + 6'(value[11:8]);
    fold = 5'(nibbles[3:0]) + 5'(nibbles[5:4]);
    case (fold)
      5'd0, 5'd5, 5'd10, 5'd15: modulo5 = 3'd0;
      5'd1, 5'd6, 5'd11, 5'd16: modulo5 = 3'd1;
      5'd2, 5'd7, 5'd12, 5'd17: modulo5 = 3'd2;
      5'd3, 5'd8, 5'd13: modulo5 = 3'd3;
      default: modulo5 = 3'd4;
    endcase
  endfunction

  function automatic logic [1:0][31:0] add3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    add3[0] = a ^ b ^ c;
    add3[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 17 rows to 4 in four carry-save levels
  function automatic logic [3:0][31:0] reduce17(input logic [16:0][31:0] rows);
    logic [11:0][31:0] level1;
    logic [7:0][31:0]  level2;
    logic [5:0][31:0]  level3;
    for (int group = 0; group < 5; group++)
      level1[2*group +: 2] = add3(rows[3*group], rows[3*group+1], rows[3*group+2]);
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int group = 0; group < 4; group++)
      level2[2*group +: 2] = add3(level1[3*group], level1[3*group+1], level1[3*group+2]);
    for (int group = 0; group < 2; group++)
      level3[2*group +: 2] = add3(level2[3*group], level2[3*group+1], level2[3*group+2]);
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++)
      reduce17[2*group +: 2] = add3(level3[3*group], level3[3*group+1], level3[3*group+2]);
  endfunction

  function automatic logic [1:0][31:0] reduce4(input logic [3:0][31:0] rows);
    logic [1:0][31:0] level1;
    level1 = add3(rows[0], rows[1], rows[2]);
    reduce4 = add3(level1[0], level1[1], rows[3]);
  endfunction

  // a + t * b, low 32 bits, up to the carry-save rows
  function automatic logic [3:0][31:0] multiply_rows(input logic [31:0] a, input logic [31:0] b, input logic [15:0] t);
    logic [16:0][31:0] rows;
    for (int row = 0; row < 16; row++)
      rows[row] = t[row] ? (b << row) : '0;
    rows[16] = a;
    multiply_rows = reduce17(rows);
  endfunction

  // floor(v / 5) = (v * 52429) >> 18 for v below 15,000, as nine shifted rows
  function automatic logic [1:0][31:0] fifth_rows(input logic [13:0] v);
    logic [8:0][31:0] rows;
    logic [5:0][31:0] level1;
    logic [3:0][31:0] level2;
    logic [2:0][31:0] level3;
    rows[0] = 32'(v);
    rows[1] = 32'(v) << 2;
    rows[2] = 32'(v) << 3;
    rows[3] = 32'(v) << 6;
    rows[4] = 32'(v) << 7;
    rows[5] = 32'(v) << 10;
    rows[6] = 32'(v) << 11;
    rows[7] = 32'(v) << 14;
    rows[8] = 32'(v) << 15;
    for (int group = 0; group < 3; group++)
      level1[2*group +: 2] = add3(rows[3*group], rows[3*group+1], rows[3*group+2]);
    for (int group = 0; group < 2; group++)
      level2[2*group +: 2] = add3(level1[3*group], level1[3*group+1], level1[3*group+2]);
    level3[1:0] = add3(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    fifth_rows = add3(level3[0], level3[1], level3[2]);
  endfunction

  // Configuration copies. The pending copy always holds what the channel's
  // next lag 0 will use, because a lag 0 copies it to the active one.
  logic [RECORD-1:0]   pending [CHANNELS];
  logic [ACTIVE-1:0]   active [CHANNELS];

  logic [15:0]       new_t0;
  logic [RECORD-1:0] new_record;
  logic              accept;

  logic [INDEX-1:0]  take_index;
  logic              lookup;
  logic [RECORD-1:0] current;
  logic [ACTIVE-1:0] previous;

  // a record for a channel without a lane is taken and dropped
  assign accept = cfg_valid && !cfg_take && !cfg_clear;
  assign new_t0 = cfg_data[111:96] >= 16'd60000 ? cfg_data[111:96] - 16'd60000 : cfg_data[111:96];
  assign new_record = {cfg_data[95:0], new_t0, cfg_data[124:112], cfg_data[127:125], cfg_data[128]};

  assign take_index = take_channel[INDEX-1:0];
  assign lookup = take_valid && take_lag == 4'd0 && 32'(take_channel) < CHANNELS;
  assign current = pending[take_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_take <= 1'b0;
    else
      cfg_take <= accept;
  end

  // A reset asserted at a writing edge would leave each bit of a copy old or
  // new on its own, so every write is settled a cycle or two ahead in flops
  // without a reset. A record is sampled from the mirror's word, which no
  // reset moves, on the take edge and stored on the next one.
  logic              store;
  logic [2:0]        store_channel;
  logic [RECORD-1:0] store_record;

  always_ff @(posedge clk) begin
    store <= accept;
    store_channel <= cfg_data[131:129];
    store_record <= new_record;
  end

  // A lag 0 comes from ingest's flops, which the reset clears, so its channel
  // and record may be mixed on the edge that the reset hits. The second stage
  // drops it once the reset is seen, and only its single enable can be caught
  // by the assertion itself.
  logic              awake;
  logic              lag0_valid;
  logic [INDEX-1:0]  lag0_channel;
  logic [ACTIVE-1:0] lag0_record;
  logic              apply_valid;
  logic [INDEX-1:0]  apply_channel;
  logic [ACTIVE-1:0] apply_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      awake <= 1'b0;
    else
      awake <= 1'b1;
  end

  always_ff @(posedge clk) begin
    lag0_valid <= lookup && !cfg_clear;
    lag0_channel <= take_index;
    lag0_record <= current[ACTIVE-1:0];
    apply_valid <= lag0_valid && awake && !cfg_clear;
    apply_channel <= lag0_channel;
    apply_record <= lag0_record;
  end

  // copies have no reset of this domain and are cleared through cfg_clear
  always_ff @(posedge clk) begin
    if (cfg_clear) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        active[channel] <= '0;
        pending[channel] <= '0;
      end
    end else begin
      if (apply_valid)
        active[apply_channel] <= apply_record;
      if (store && 32'(store_channel) < CHANNELS)
        pending[store_channel[INDEX-1:0]] <= store_record;
    end
  end

  // lag 0 copies still on their way to the active one
  always_comb begin
    previous = active[take_index];
    if (apply_valid && apply_channel == take_index)
      previous = apply_record;
    if (lag0_valid && lag0_channel == take_index)
      previous = lag0_record;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_enabled
    always_comb begin
      channel_enabled[channel] = active[channel][0];
      if (apply_valid && apply_channel == INDEX'(channel))
        channel_enabled[channel] = apply_record[0];
      if (lag0_valid && lag0_channel == INDEX'(channel))
        channel_enabled[channel] = lag0_record[0];
    end
  end

  // Stage 0 only selects the channel, because the select fans out to every
  // record bit. The lanes take the results one cycle after the lag 0 leaves
  // ingest, which keeps the path from cor_* to the lane at six cycles.
  logic              s0_restart;
  logic [RECORD-1:0] s0_record;
  logic [15:0]       s0_epoch;

  // a pending record differs from the active one only until its lag 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_restart <= 1'b0;
      s0_record <= '0;
      s0_epoch <= '0;
    end else begin
      s0_restart <= current[16:1] != previous[16:1];
      s0_record <= current;
      s0_epoch <= take_epoch;
    end
  end

  // stage 1: subtract the reference epochs, also with 60000 added
  logic [1:0][31:0] t_rows;
  logic [1:0][31:0] u_rows;
  logic [31:0]      t_plus;
  logic [31:0]      u_plus;

  assign t_rows = add3({16'b0, s0_epoch}, ~{16'b0, s0_record[32:17]}, 32'd60001);
  assign u_rows = add3({16'b0, s0_epoch}, ~{19'b0, s0_record[16:4]}, 32'd60001);
  assign t_plus = fast_sum(t_rows[0], t_rows[1], 1'b0);
  assign u_plus = fast_sum(u_rows[0], u_rows[1], 1'b0);

  logic        s1_restart;
  logic        s1_enable;
  logic [2:0]  s1_span_bits;
  logic [31:0] s1_p0;
  logic [31:0] s1_p1;
  logic [31:0] s1_p2;
  logic [15:0] s1_epoch;
  logic [16:0] s1_t_low;
  logic [15:0] s1_t_high;
  logic [16:0] s1_u_low;
  logic [15:0] s1_u_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_restart <= 1'b0;
      s1_enable <= 1'b0;
      s1_span_bits <= '0;
      s1_p0 <= '0;
      s1_p1 <= '0;
      s1_p2 <= '0;
      s1_epoch <= '0;
      s1_t_low <= '0;
      s1_t_high <= '0;
      s1_u_low <= '0;
      s1_u_high <= '0;
    end else begin
      s1_restart <= s0_restart;
      s1_enable <= s0_record[0];
      s1_span_bits <= s0_record[3:1];
      s1_p0 <= s0_record[64:33];
      s1_p1 <= s0_record[96:65];
      s1_p2 <= s0_record[128:97];
      s1_epoch <= s0_epoch;
      s1_t_low <= 17'(fast_sum({16'b0, s0_epoch}, ~{16'b0, s0_record[32:17]}, 1'b1));
      s1_t_high <= t_plus[15:0];
      s1_u_low <= 17'(fast_sum({16'b0, s0_epoch}, ~{19'b0, s0_record[16:4]}, 1'b1));
      s1_u_high <= u_plus[15:0];
    end
  end

  // stage 2: first rows of p1 + t * p2 and of u / 20
  logic [15:0] s1_t;
  logic [15:0] s1_u;

  assign s1_t = s1_t_low[16] ? s1_t_high : s1_t_low[15:0];
  assign s1_u = s1_u_low[16] ? s1_u_high : s1_u_low[15:0];

  logic              s2_restart;
  logic              s2_enable;
  logic [2:0]        s2_span_bits;
  logic [31:0]       s2_p0;
  logic [15:0]       s2_epoch;
  logic [15:0]       s2_t;
  logic [4:0]        s2_u;
  logic [1:0]        s2_slot_high;
  logic [3:0][31:0]  s2_x_rows;
  logic [1:0][31:0]  s2_q_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_restart <= 1'b0;
      s2_enable <= 1'b0;
      s2_span_bits <= '0;
      s2_p0 <= '0;
      s2_epoch <= '0;
      s2_t <= '0;
      s2_u <= '0;
      s2_slot_high <= '0;
      s2_x_rows <= '0;
      s2_q_rows <= '0;
    end else begin
      s2_restart <= s1_restart;
      s2_enable <= s1_enable;
      s2_span_bits <= s1_span_bits;
      s2_p0 <= s1_p0;
      s2_epoch <= s1_epoch;
      s2_t <= s1_t;
      s2_u <= s1_u[4:0];
      s2_slot_high <= modulo3(s1_epoch[15:4]);
      s2_x_rows <= multiply_rows(s1_p1, s1_p2, s1_t);
      s2_q_rows <= fifth_rows(s1_u[15:2]);
    end
  end

  // stage 3: finish x and the bit number
  logic [1:0][31:0] s2_x_sum;

  assign s2_x_sum = reduce4(s2_x_rows);

  logic        s3_restart;
  logic        s3_enable;
  logic [2:0]  s3_span_bits;
  logic [31:0] s3_p0;
  logic [15:0] s3_epoch;
  logic [15:0] s3_t;
  logic [4:0]  s3_u;
  logic [1:0]  s3_slot_high;
  logic [31:0] s3_x;
  logic [11:0] s3_bit_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_restart <= 1'b0;
      s3_enable <= 1'b0;
      s3_span_bits <= '0;
      s3_p0 <= '0;
      s3_epoch <= '0;
      s3_t <= '0;
      s3_u <= '0;
      s3_slot_high <= '0;
      s3_x <= '0;
      s3_bit_number <= '0;
    end else begin
      s3_restart <= s2_restart;
      s3_enable <= s2_enable;
      s3_span_bits <= s2_span_bits;
      s3_p0 <= s2_p0;
      s3_epoch <= s2_epoch;
      s3_t <= s2_t;
      s3_u <= s2_u;
      s3_slot_high <= s2_slot_high;
      s3_x <= fast_sum(s2_x_sum[0], s2_x_sum[1], 1'b0);
      s3_bit_number <= 12'(fast_sum(s2_q_rows[0], s2_q_rows[1], 1'b0) >> 18);
    end
  end

  // stage 4: first rows of p0 + t * x, epoch within bit and bit residues
  logic [4:0] s3_twenty_q;

  assign s3_twenty_q = {s3_bit_number[0], 4'b0} + {s3_bit_number[2:0], 2'b0};

  logic              s4_restart;
  logic              s4_enable;
  logic [2:0]        s4_span_bits;
  logic [15:0]       s4_epoch;
  logic [1:0]        s4_slot_high;
  logic [3:0][31:0]  s4_phase_rows;
  logic [4:0]        s4_within_bit;
  logic [1:0]        s4_bit_mod4;
  logic [1:0]        s4_bit_mod3;
  logic [2:0]        s4_bit_mod5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_restart <= 1'b0;
      s4_enable <= 1'b0;
      s4_span_bits <= '0;
      s4_epoch <= '0;
      s4_slot_high <= '0;
      s4_phase_rows <= '0;
      s4_within_bit <= '0;
      s4_bit_mod4 <= '0;
      s4_bit_mod3 <= '0;
      s4_bit_mod5 <= '0;
    end else begin
      s4_restart <= s3_restart;
      s4_enable <= s3_enable;
      s4_span_bits <= s3_span_bits;
      s4_epoch <= s3_epoch;
      s4_slot_high <= s3_slot_high;
      s4_phase_rows <= multiply_rows(s3_p0, s3_x, s3_t);
      s4_within_bit <= s3_u - s3_twenty_q;
      s4_bit_mod4 <= s3_bit_number[1:0];
      s4_bit_mod3 <= modulo3(s3_bit_number);
      s4_bit_mod5 <= modulo5(s3_bit_number);
    end
  end

  // stage 5: phase, span position and flags
  logic [1:0][31:0] s4_phase_sum;
  logic [2:0]       s4_position;
  logic [31:0]      s4_phase;
  logic [31:0]      s4_bit_low;
  logic [31:0]      s4_bit_high;

  assign s4_phase_sum = reduce4(s4_phase_rows);
  assign s4_phase = fast_sum(s4_phase_sum[0], s4_phase_sum[1], 1'b0);
  assign s4_bit_low = fast_sum({16'b0, s4_epoch}, ~{27'b0, s4_within_bit}, 1'b1);
  assign s4_bit_high = fast_sum({16'b0, s4_epoch}, {16'b0, 16'd60000 - 16'(s4_within_bit)}, 1'b0);

  always_comb begin
    case (s4_span_bits)
      3'd2: s4_position = {2'b0, s4_bit_mod4[0]};
      3'd3: s4_position = {1'b0, s4_bit_mod3};
      3'd4: s4_position = {1'b0, s4_bit_mod4};
      3'd5: s4_position = s4_bit_mod5;
      default: s4_position = 3'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_index <= '0;
      phase_enable <= 1'b0;
      phase_restart <= 1'b0;
      phase_span_bits <= '0;
      phase_bit_first <= 1'b0;
      phase_bit_last <= 1'b0;
      phase_span_first <= 1'b0;
      phase_span_last <= 1'b0;
      phase_span_position <= '0;
      phase_slot <= '0;
      phase_bit_epoch <= '0;
    end else begin
      phase_index <= s4_phase[31:26];
      phase_enable <= s4_enable;
      phase_restart <= s4_restart;
      phase_span_bits <= s4_span_bits;
      phase_bit_first <= s4_within_bit == 5'd0;
      phase_bit_last <= s4_within_bit == 5'd19;
      phase_span_first <= s4_within_bit == 5'd0 && s4_position == 3'd0;
      phase_span_last <= s4_within_bit == 5'd19 && s4_position == s4_span_bits - 3'd1;
      phase_span_position <= s4_position;
      phase_slot <= {s4_slot_high, s4_epoch[3:0]};
      phase_bit_epoch <= s4_bit_low[16] ? s4_bit_high[15:0] : s4_bit_low[15:0];
    end
  end

endmodule
