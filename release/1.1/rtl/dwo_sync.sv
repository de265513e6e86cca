module dwo_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] middle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first <= RESET_VALUE;
    else
      first <= d;
  end

  // a third stage where the partner's monitor takes two edges to hold its end
  if (STAGES == 3) begin : g_middle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        middle <= RESET_VALUE;
      else
        middle <= first;
    end
  end else begin : g_direct
    assign middle = first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      q <= RESET_VALUE;
    else
      q <= middle;
  end

endmodule
