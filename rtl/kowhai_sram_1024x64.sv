module kowhai_sram_1024x64 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [9:0] addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] dout;
  logic read_pending;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(enable & ~write),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_BM(wmask),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // the macro's clock-to-output takes most of the period, so its output is
  // registered at the pin with no logic in front
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= dout;
    end
  end

endmodule
