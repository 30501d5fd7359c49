`timescale 1ns / 1ps

module spi_master (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  realtime    half_period = 40.0;
  realtime    mosi_delay = 5.0;
  realtime    lead = 40.0;
  realtime    last_fall;
  realtime    cs_rise;
  realtime    fall_time[128];
  bit [127:0] captured;
  bit         miso_unknown;
  int         transfers;
  int         falling_edges;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    cs_rise = 0.0;
    last_fall = 0.0;
  end

  task automatic wait_until(realtime moment);
    if ($realtime < moment)
      #(moment - $realtime);
  endtask

  // bits go out MSB first from bit 127; fewer than 64 cycles abort a frame
  task automatic shift(input bit [127:0] outgoing, input int cycles, output bit [127:0] incoming,
                       input realtime cs_lag = 40.0, input realtime cs_high = 100.0);
    incoming = '0;
    miso_unknown = 1'b0;
    wait_until(cs_rise + cs_high);
    cs_n = 1'b0;
    falling_edges = 0;
    #(lead);
    for (int k = 0; k < cycles; k++) begin
      sclk = 1'b1;
      if ($isunknown(miso))
        miso_unknown = 1'b1;
      incoming[127 - k] = miso;
      #(mosi_delay);
      mosi = outgoing[127 - k];
      #(half_period - mosi_delay);
      sclk = 1'b0;
      last_fall = $realtime;
      fall_time[k] = last_fall;
      falling_edges++;
      #(half_period);
    end
    wait_until(last_fall + cs_lag);
    cs_n = 1'b1;
    cs_rise = $realtime;
    mosi = 1'b0;
    captured = incoming;
    transfers++;
  endtask

  task automatic transfer(input bit [7:0] command, input bit [15:0] address, input bit [31:0] data,
                          output bit [7:0] status, output bit [31:0] read_data,
                          input int cycles = 64, input realtime cs_lag = 40.0, input realtime cs_high = 100.0);
    bit [127:0] incoming;
    shift({command, address, 8'h00, data, 64'h0}, cycles, incoming, cs_lag, cs_high);
    status = incoming[103:96];
    read_data = incoming[95:64];
  endtask

endmodule
