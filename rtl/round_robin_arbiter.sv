module round_robin_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] grant
);

  localparam logic [WIDTH-1:0] ONE = {{(WIDTH-1){1'b0}}, 1'b1};

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked_request;
  logic pointer_clk;

  assign masked_request = request & above_last;

  // lowest set bit, first among requesters above the last grant
  always_comb begin
    if (|masked_request) begin
      grant = masked_request & (~masked_request + ONE);
    end else begin
      grant = request & (~request + ONE);
    end
  end

  // The pointer moves only on a request, so the gate opens on any request and
  // leaves advance, which comes late from the caller's choice, to the hold
  // multiplexer ("A Design of Low-Power 8-bit Microcontroller", section II.4).
  kowhai_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(|request),
    .test_enable(scan_enable),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (advance) begin
      above_last <= ~((grant << 1) - ONE);
    end
  end

endmodule
