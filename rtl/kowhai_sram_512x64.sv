module kowhai_sram_512x64 (
  input  logic clk,
  input  logic scan_enable,
  input  logic enable,
  input  logic write,
  input  logic [8:0] addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] dout;
  logic read_pending;
  logic read_clk;

  // The enables come from scan flops, so shift would access the macro at
  // random on every group pulse. Scan enable holds it idle, which leaves its
  // contents as they were before shift ("A Design of Low-Power 8-bit
  // Microcontroller", section II.2). The address, data and mask pins are held
  // at 0 as well, because this macro charges every edge of them even while
  // idle, and the lookup's scan flops would toggle them in every shift cycle.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable & ~scan_enable),
    .A_WEN(write & ~scan_enable),
    .A_REN(enable & ~write & ~scan_enable),
    .A_ADDR(addr & {9{~scan_enable}}),
    .A_DIN(wdata & {64{~scan_enable}}),
    .A_BM(wmask & {64{~scan_enable}}),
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

  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  // read data register
  kowhai_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_enable),
    .gated_clk(read_clk)
  );

  // the macro's clock-to-output takes most of the period, so its output is
  // registered at the pin with no logic in front
  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
