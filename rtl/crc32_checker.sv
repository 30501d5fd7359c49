module crc32_checker (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic clear,
  input  logic dibit_valid,
  input  logic [1:0] dibit,
  input  logic byte_end,
  output logic crc_ok,
  output logic crc_ok_inverted
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;
  // remainder of a frame whose FCS becomes good when its last byte is
  // inverted: RESIDUE xor the remainder of eight ones from zero
  localparam logic [31:0] RESIDUE_INVERTED = 32'hF3B9CF6E;

  logic [31:0] remainder;
  logic [31:0] after_first;
  logic [31:0] after_second;
  logic crc_clk;

  // two bits per sample, first bit in dibit[0]
  always_comb begin
    after_first = {1'b0, remainder[31:1]} ^ ((remainder[0] ^ dibit[0]) ? POLYNOMIAL : 32'h0);
    after_second = {1'b0, after_first[31:1]} ^ ((after_first[0] ^ dibit[1]) ? POLYNOMIAL : 32'h0);
  end

  // remainder and match flags, clocked on the SFD and frame dibits only
  // ("Power-Minimized Embedded Core Generation from MDL", section 3.3)
  kowhai_clock_gate u_crc_gate (
    .clk(clk),
    .enable(clear || dibit_valid),
    .test_enable(scan_enable),
    .gated_clk(crc_clk)
  );

  // the match flags are taken at byte boundaries because a trailing partial
  // byte is dropped
  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '1;
      crc_ok <= 1'b0;
      crc_ok_inverted <= 1'b0;
    end else if (clear) begin
      remainder <= '1;
      crc_ok <= 1'b0;
      crc_ok_inverted <= 1'b0;
    end else begin
      remainder <= after_second;
      if (byte_end) begin
        crc_ok <= after_second == RESIDUE;
        crc_ok_inverted <= after_second == RESIDUE_INVERTED;
      end
    end
  end

endmodule
