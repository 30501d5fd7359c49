module mdio_master (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic mdio_start,
  input  logic [31:0] mdio_command,
  output logic mdio_busy,
  output logic mdio_done,
  output logic [15:0] mdio_rdata,
  output logic mdc,
  output logic mdio_out,
  output logic mdio_oe,
  input  logic mdio_in
);

  localparam logic [5:0] LAST_COUNT = 6'd39;
  localparam logic [5:0] RISE_COUNT = 6'd19;
  localparam logic [5:0] FIRST_READ_BIT = 6'd48;
  localparam logic [5:0] RELEASE_BIT = 6'd46;

  logic mdio_sampled;
  logic [5:0] phase_count;
  logic [5:0] bit_index;
  logic [62:0] frame;
  logic read_frame;
  logic slot_end;
  logic command_read;
  logic read_sample;
  logic reset_active;
  logic slot_clk;
  logic frame_clk;
  logic read_clk;

  kowhai_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_mdio_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mdio_in),
    .q(mdio_sampled)
  );

  assign command_read = mdio_command[31:30] == 2'b10;
  assign slot_end = phase_count == LAST_COUNT;
  assign read_sample = mdio_busy && read_frame && bit_index >= FIRST_READ_BIT && phase_count == RISE_COUNT;

  // The gates stay open while rst_n is low, so that the flops clear even in a
  // simulator that sees no reset edge at time zero.
  assign reset_active = !rst_n;

  // bit slots of 40 cycles, mdc high in the second half
  // The slot clock also runs in the cycle after the last slot, which clears mdio_done.
  kowhai_clock_gate u_slot_gate (
    .clk(clk),
    .enable(reset_active || mdio_busy || mdio_start || mdio_done),
    .test_enable(scan_enable),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      mdio_busy <= 1'b0;
      mdio_done <= 1'b0;
      phase_count <= '0;
      bit_index <= '0;
      mdc <= 1'b0;
    end else begin
      mdio_done <= 1'b0;
      if (!mdio_busy) begin
        if (mdio_start) begin
          mdio_busy <= 1'b1;
          phase_count <= '0;
          bit_index <= '0;
        end
      end else begin
        if (phase_count == RISE_COUNT) begin
          mdc <= 1'b1;
        end
        if (slot_end) begin
          mdc <= 1'b0;
          phase_count <= '0;
          bit_index <= bit_index + 6'd1;
          if (bit_index == 6'd63) begin
            mdio_busy <= 1'b0;
            mdio_done <= 1'b1;
          end
        end else begin
          phase_count <= phase_count + 6'd1;
        end
      end
    end
  end

  // frame: preamble, start, op, phy, register, turnaround, data
  // shifts once a bit slot ("A Design of Low-Power 8-bit Microcontroller", section II.4)
  kowhai_clock_gate u_frame_gate (
    .clk(clk),
    .enable(reset_active || mdio_start || slot_end),
    .test_enable(scan_enable),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '1;
      read_frame <= 1'b0;
    end else if (!mdio_busy && mdio_start) begin
      frame <= {31'h7FFF_FFFF, 2'b01, mdio_command[31:20], command_read ? 2'b11 : 2'b10, mdio_command[15:0]};
      read_frame <= command_read;
    end else if (mdio_busy && slot_end) begin
      frame <= {frame[61:0], 1'b1};
    end
  end

  // line drive
  // The data pin registers share the slot clock with mdc, so that all three
  // pins are launched from one branch of the clock tree.
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      mdio_out <= 1'b1;
      mdio_oe <= 1'b0;
    end else if (!mdio_busy) begin
      if (mdio_start) begin
        mdio_out <= 1'b1;
        mdio_oe <= 1'b1;
      end
    end else if (slot_end) begin
      mdio_out <= frame[62];
      if (bit_index == 6'd63) begin
        mdio_oe <= 1'b0;
        mdio_out <= 1'b1;
      end else if (read_frame && bit_index == RELEASE_BIT - 6'd1) begin
        mdio_oe <= 1'b0;
      end
    end
  end

  // read data
  kowhai_clock_gate u_read_gate (
    .clk(clk),
    .enable(reset_active || read_sample),
    .test_enable(scan_enable),
    .gated_clk(read_clk)
  );

  // The sample is taken just before mdc rises and shows the line two cycles
  // earlier, 380 ns after the previous rising edge, which is past the 300 ns
  // that a PHY may take to drive it.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      mdio_rdata <= '0;
    end else begin
      mdio_rdata <= {mdio_rdata[14:0], mdio_sampled};
    end
  end

endmodule
