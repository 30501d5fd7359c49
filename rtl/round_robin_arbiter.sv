module round_robin_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] grant
);

  localparam logic [WIDTH-1:0] ONE = {{(WIDTH-1){1'b0}}, 1'b1};

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked_request;

  assign masked_request = request & above_last;

  // lowest set bit, first among requesters above the last grant
  always_comb begin
    if (|masked_request) begin
      grant = masked_request & (~masked_request + ONE);
    end else begin
      grant = request & (~request + ONE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (advance && |request) begin
      above_last <= ~((grant << 1) - ONE);
    end
  end

endmodule
