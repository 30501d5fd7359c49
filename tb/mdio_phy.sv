`timescale 1ns / 1ps

module mdio_phy
  import kowhai_tb_pkg::*;
#(
  parameter bit [4:0] ADDRESS = 5'd3
) (
  input logic mdc,
  inout wire  mdio
);

  // read data is valid this long after the MDC rising edge, the slowest PHY allowed
  localparam realtime DRIVE_DELAY = 300.0;

  logic       drive_enable = 1'b0;
  logic       drive_value = 1'b0;
  bit [15:0]  registers[32];
  int         writes;
  int         reads;
  bit [4:0]   last_register;

  assign mdio = drive_enable ? drive_value : 1'bz;

  int         ones;
  int         position = -1;
  bit [31:0]  frame;
  bit         reading;
  bit         master_drives;
  bit         next_enable;
  bit         next_value;
  realtime    mdio_change;
  realtime    mdc_rise;
  realtime    mdc_fall;

  always @(posedge mdio or negedge mdio)
    mdio_change = $realtime;

  always @(negedge mdc) begin
    if (scoreboard != null && scoreboard.judging && !scoreboard.reset_active && $realtime - mdc_rise < 160.0)
      scoreboard.error($sformatf("mdc high for %0.1f ns, below 160 ns", $realtime - mdc_rise));
    mdc_fall = $realtime;
  end

  always @(posedge mdc) begin : receive
    logic sample;
    bit judge;

    judge = scoreboard != null && scoreboard.judging && !scoreboard.reset_active;
    if (judge && mdc_fall > 0.0 && $realtime - mdc_fall < 160.0)
      scoreboard.error($sformatf("mdc low for %0.1f ns, below 160 ns", $realtime - mdc_fall));
    // a silent mdc means the last frame was cut off
    if ($realtime - mdc_rise > 2000.0) begin
      position = -1;
      ones = 0;
      reading = 1'b0;
    end
    mdc_rise = $realtime;
    sample = mdio;

    // setup and hold of data the management master drives
    master_drives = !(reading && position >= 14);
    if (judge && master_drives && position >= 0 && $realtime - mdio_change < 10.0)
      scoreboard.error($sformatf("mdio changed %0.1f ns before the MDC edge, setup is 10 ns",
                                 $realtime - mdio_change));

    if (position < 0) begin
      if (sample === 1'b1)
        ones++;
      else if (sample === 1'b0 && ones >= 32) begin
        position = 1;
        frame = '0;
      end else
        ones = 0;
    end else begin
      frame[31 - position] = sample;
      if (position == 1 && sample !== 1'b1) begin
        if (judge)
          scoreboard.error("mdio start field is not 01");
        position = -1;
        ones = 0;
      end else if (position == 13) begin
        reading = frame[29:28] == 2'b10 && frame[27:23] == ADDRESS;
        last_register = frame[22:18];
        position++;
      end else if (position == 31) begin
        if (frame[29:28] == 2'b01 && frame[27:23] == ADDRESS) begin
          registers[frame[22:18]] = frame[15:0];
          writes++;
        end else if (reading)
          reads++;
        reading = 1'b0;
        position = -1;
        ones = 0;
      end else
        position++;
    end

    next_enable = reading && position >= 15 && position <= 31;
    next_value = position == 15 ? 1'b0 : registers[last_register][31 - (position & 31)];
  end

  always @(posedge mdc) begin : hold_check
    realtime sampled_at;
    sampled_at = $realtime;
    #(10.0);
    if (scoreboard != null && scoreboard.judging && !scoreboard.reset_active && master_drives
        && position >= 1 && mdio_change > sampled_at)
      scoreboard.error("mdio changed less than 10 ns after the MDC edge");
  end

  // turnaround and read data
  always @(posedge mdc) begin : respond
    #(DRIVE_DELAY);
    drive_enable = next_enable;
    drive_value = next_value;
  end

endmodule
