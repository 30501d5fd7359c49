`timescale 1ns / 1ps

module spi_master (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  realtime    half_period = 40.0;
  realtime    mosi_delay = 0.0;
  realtime    lead = 40.0;
  realtime    last_fall;
  realtime    cs_rise;
  realtime    fall_time[128];
  bit [127:0] captured;
  bit         miso_unknown;
  int         transfers;
  int         falling_edges;

  // one frame as asked by the bench
  bit         request;
  bit         done;
  bit [127:0] outgoing;
  int         cycles;
  realtime    cs_lag;
  realtime    cs_high;

  // chip select rises once at power-up, so that flops cleared by it while high see an edge
  // even when they start at one
  initial begin
    sclk = 1'b0;
    cs_n = 1'b0;
    mosi = 1'b0;
    last_fall = 0.0;
    #(10.0);
    cs_n = 1'b1;
    cs_rise = $realtime;
  end

  task automatic wait_until(realtime moment);
    if ($realtime < moment)
      #(moment - $realtime);
  endtask

  // Drive the pins from a process of this module. Verilator left the design's SCLK-domain
  // flops unclocked when the edges came from a task called by a class method.
  always begin : engine
    @(posedge request);
    captured = '0;
    miso_unknown = 1'b0;
    wait_until(cs_rise + cs_high);
    cs_n = 1'b0;
    falling_edges = 0;
    #(lead);
    for (int k = 0; k < cycles; k++) begin
      sclk = 1'b1;
      if ($isunknown(miso))
        miso_unknown = 1'b1;
      captured[127 - k] = miso;
      if (mosi_delay > 0.0)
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
    transfers++;
    request = 1'b0;
    done = 1'b1;
  end

  // chip select and MOSI held through scan shift
  bit         held;
  bit         held_mosi;

  always @(held) begin : holder
    if (held) begin
      cs_n = 1'b0;
      mosi = held_mosi;
    end else begin
      cs_n = 1'b1;
      cs_rise = $realtime;
      mosi = 1'b0;
    end
  end

  // bits go out MSB first from bit 127; fewer than 64 cycles abort a frame
  task automatic shift(input bit [127:0] bits, input int count, output bit [127:0] incoming,
                       input realtime lag = 40.0, input realtime high = 100.0);
    outgoing = bits;
    cycles = count;
    cs_lag = lag;
    cs_high = high;
    done = 1'b0;
    request = 1'b1;
    @(posedge done);
    incoming = captured;
  endtask

  task automatic transfer(input bit [7:0] command, input bit [15:0] address, input bit [31:0] data,
                          output bit [7:0] status, output bit [31:0] read_data,
                          input int count = 64, input realtime lag = 40.0, input realtime high = 100.0);
    bit [127:0] incoming;
    shift({command, address, 8'h00, data, 64'h0}, count, incoming, lag, high);
    status = incoming[103:96];
    read_data = incoming[95:64];
  endtask

endmodule
