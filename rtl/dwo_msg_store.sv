module dwo_msg_store #(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic [CHANNELS-1:0]       write_request,
  input  logic [CHANNELS-1:0][1:0]  write_macro,
  input  logic [CHANNELS-1:0][8:0]  write_address,
  input  logic [CHANNELS-1:0][23:0] write_data,
  output logic [CHANNELS-1:0]       write_grant,

  input  logic [CHANNELS-1:0]       read_request,
  input  logic [CHANNELS-1:0][1:0]  read_macro,
  input  logic [CHANNELS-1:0][8:0]  read_address,
  output logic [CHANNELS-1:0]       read_grant,
  output logic [CHANNELS-1:0]       read_done,
  output logic [23:0]               read_data,
  output logic                      read_word_valid
);

  localparam int CW = $clog2(CHANNELS);
  localparam int WORDS = 1460;

  // arbitration
  logic [CHANNELS-1:0] write_waiting;
  logic [CHANNELS-1:0] read_waiting;
  logic [CW-1:0]       last_writer;
  logic [CW-1:0]       last_reader;
  logic                write_found;
  logic [CW-1:0]       writer;
  logic                read_found;
  logic [CW-1:0]       reader;
  logic [CW:0]         write_candidate;
  logic [CW:0]         read_candidate;

  // interface registers
  logic                access_valid;
  logic                access_write;
  logic [1:0]          access_macro;
  logic [8:0]          access_address;
  logic [23:0]         access_data;
  logic [CW-1:0]       access_channel;

  // read return
  logic                return_valid;
  logic [1:0]          return_macro;
  logic [CW-1:0]       return_channel;
  logic                return_word_valid;

  logic [WORDS-1:0]    word_valid;
  logic [10:0]         word_index;
  logic [31:0]         dout [3];

  assign write_waiting = write_request & ~write_grant;
  assign read_waiting = read_request & ~read_grant;

  always_comb begin
    write_found = 1'b0;
    writer = '0;
    for (int k = 1; k <= CHANNELS; k++) begin
      write_candidate = (CW + 1)'(last_writer) + (CW + 1)'(k);
      if (write_candidate >= (CW + 1)'(CHANNELS))
        write_candidate = write_candidate - (CW + 1)'(CHANNELS);
      if (!write_found && write_waiting[CW'(write_candidate)]) begin
        write_found = 1'b1;
        writer = CW'(write_candidate);
      end
    end
  end

  always_comb begin
    read_found = 1'b0;
    reader = '0;
    for (int k = 1; k <= CHANNELS; k++) begin
      read_candidate = (CW + 1)'(last_reader) + (CW + 1)'(k);
      if (read_candidate >= (CW + 1)'(CHANNELS))
        read_candidate = read_candidate - (CW + 1)'(CHANNELS);
      if (!read_found && read_waiting[CW'(read_candidate)]) begin
        read_found = 1'b1;
        reader = CW'(read_candidate);
      end
    end
  end

  // writes before reads, one access a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_writer <= CW'(CHANNELS - 1);
      last_reader <= CW'(CHANNELS - 1);
      write_grant <= '0;
      read_grant <= '0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_macro <= '0;
      access_address <= '0;
      access_data <= '0;
      access_channel <= '0;
    end else begin
      write_grant <= '0;
      read_grant <= '0;
      access_valid <= write_found || read_found;
      if (write_found) begin
        last_writer <= writer;
        write_grant[writer] <= 1'b1;
        access_write <= 1'b1;
        access_macro <= write_macro[writer];
        access_address <= write_address[writer];
        access_data <= write_data[writer];
        access_channel <= writer;
      end else if (read_found) begin
        last_reader <= reader;
        read_grant[reader] <= 1'b1;
        access_write <= 1'b0;
        access_macro <= read_macro[reader];
        access_address <= read_address[reader];
        access_channel <= reader;
      end
    end
  end

  // Each macro's port 0 is clocked on its own accesses and the one edge after
  // them, and in reset, so that the macro's select flop is cleared behind
  // every access. Port 1 is never selected and is clocked only in reset and
  // the edge after it, for the same reason.
  logic sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sweep <= 1'b1;
    else
      sweep <= 1'b0;
  end

  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic port_select;
    logic port_after;
    logic port_clk;
    logic idle_clk;

    assign port_select = access_valid && access_macro == 2'(m);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        port_after <= 1'b1;
      else
        port_after <= port_select;
    end

    dwo_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_select || port_after),
      .test_enable (test_enable),
      .gated_clk   (port_clk)
    );

    dwo_clock_gate u_idle_gate (
      .clk         (clk),
      .enable      (sweep),
      .test_enable (test_enable),
      .gated_clk   (idle_clk)
    );

    dwo_sram_512x32 sram (
      .clk0   (port_clk),
      .csb0   (!port_select),
      .web0   (!access_write),
      .wmask0 (4'b1111),
      .addr0  (access_address),
      .din0   ({8'd0, access_data}),
      .dout0  (dout[m]),
      .clk1   (idle_clk),
      .csb1   (1'b1),
      .addr1  (9'd0),
      .dout1  ()
    );
  end

  // validity table: 16 satellites of 30 words in each of macros 0 and 1,
  // then the 500 page words of macro 2
  always_comb begin
    if (access_macro == 2'd2)
      word_index = 11'd960 + 11'(access_address);
    else
      word_index = ((access_macro == 2'd1) ? 11'd480 : 11'd0)
                 + {2'b00, access_address[8:5], 5'b00000}
                 - {6'b000000, access_address[8:5], 1'b0}
                 + {6'b000000, access_address[4:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_macro <= '0;
      return_channel <= '0;
      return_word_valid <= 1'b0;
    end else begin
      return_valid <= access_valid && !access_write;
      return_macro <= access_macro;
      return_channel <= access_channel;
      return_word_valid <= word_valid[word_index];
    end
  end

  // the table is clocked only on write accesses
  logic table_write;
  logic table_clk;

  assign table_write = access_valid && access_write;

  dwo_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= '0;
    else if (table_write)
      word_valid[word_index] <= 1'b1;
  end

  // read data arrives after the falling edge and is taken at the next rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
      read_data <= '0;
      read_word_valid <= 1'b0;
    end else begin
      read_done <= '0;
      if (return_valid) begin
        read_done[return_channel] <= 1'b1;
        read_data <= dout[return_macro][23:0];
        read_word_valid <= return_word_valid;
      end
    end
  end

endmodule
