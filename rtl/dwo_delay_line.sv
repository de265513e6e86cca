module dwo_delay_line (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             write_valid,
  input  logic [15:0]      write_epoch,
  input  logic [2:0]       write_channel,
  input  logic [3:0]       write_lag,
  input  logic [7:0]       write_i,
  input  logic [7:0]       write_q,

  input  logic             read_valid,
  input  logic [2:0]       read_macro,
  input  logic [8:0]       read_address,
  output logic [5:0][31:0] read_word
);

  logic [4:0]       digit_sum;
  logic [2:0]       fold;
  logic [1:0]       third;
  logic [2:0]       write_macro;
  logic [8:0]       write_address;
  logic [3:0]       write_mask;
  logic [31:0]      write_data;
  logic [5:0][31:0] macro_dout;

  // slot = e mod 48, so the macro is {(e div 16) mod 3, e[3]} and the address
  // needs only e[2:0]
  always_comb begin
    digit_sum = 5'(write_epoch[5:4]) + 5'(write_epoch[7:6]) + 5'(write_epoch[9:8])
              + 5'(write_epoch[11:10]) + 5'(write_epoch[13:12]) + 5'(write_epoch[15:14]);
    fold = 3'(digit_sum[1:0]) + 3'(digit_sum[3:2]) + 3'(digit_sum[4]);
    case (fold)
      3'd0: third = 2'd0;
      3'd1: third = 2'd1;
      3'd2: third = 2'd2;
      3'd3: third = 2'd0;
      3'd4: third = 2'd1;
      3'd5: third = 2'd2;
      3'd6: third = 2'd0;
      default: third = 2'd1;
    endcase
    write_macro = {third, write_epoch[3]};
    write_address = {write_epoch[2:0], write_channel, write_lag[3:1]};
    write_mask = write_lag[0] ? 4'b1100 : 4'b0011;
    write_data = {write_q, write_i, write_q, write_i};
  end

  // Each port's clock passes only the edges at which it is selected and the
  // one edge after them, because the macro draws its clock power on every
  // edge whatever its select says. The macro keeps its select in a flop that
  // holds the word line on while the clock stays low, so the unselected edge
  // after an access, and every edge in reset, must pass to clear it.
  for (genvar index = 0; index < 6; index++) begin : g_macro
    logic write_select;
    logic read_select;
    logic write_after;
    logic read_after;
    logic write_clk;
    logic read_clk;

    assign write_select = write_valid && write_macro == 3'(index);
    assign read_select = read_valid && read_macro == 3'(index);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_after <= 1'b1;
        read_after <= 1'b1;
      end else begin
        write_after <= write_select;
        read_after <= read_select;
      end
    end

    dwo_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_select || write_after),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    dwo_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_select || read_after),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    dwo_sram_512x32 sram (
      .clk0   (write_clk),
      .csb0   (!write_select),
      .web0   (1'b0),
      .wmask0 (write_mask),
      .addr0  (write_address),
      .din0   (write_data),
      .dout0  (),
      .clk1   (read_clk),
      .csb1   (!read_select),
      .addr1  (read_address),
      .dout1  (macro_dout[index])
    );
  end

  // read data lands after the falling edge, so it goes straight into a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_word <= '0;
    else
      read_word <= macro_dout;
  end

endmodule
