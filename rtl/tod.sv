module tod (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic tod_set,
  input  logic [63:0] tod_set_value,
  input  logic [7:0] tod_increment_ns,
  output logic [63:0] tod,
  output logic pps_pulse,
  output logic pps,
  output logic [11:0] ms_count
);

  localparam logic [32:0] NS_PER_SECOND = 33'd1_000_000_000;
  localparam logic [31:0] NS_PPS_HIGH = 32'd1_000_000;
  localparam logic [16:0] CYCLES_PER_MS = 17'd100_000;
  localparam logic [8:0] NS_LAST_WINDOW = 9'h077;

  logic [31:0] seconds;
  logic [31:0] nanoseconds;
  logic [32:0] ns_sum;
  logic [31:0] ns_wrapped;
  logic rollover;
  logic [31:0] ns_next;
  logic [16:0] ms_prescale;
  logic ms_tick;
  logic reset_active;
  logic seconds_clk;
  logic ms_clk;

  // time of day
  assign ns_sum = {1'b0, nanoseconds} + {25'd0, tod_increment_ns};
  assign ns_wrapped = ns_sum[31:0] - NS_PER_SECOND[31:0];
  assign rollover = ns_sum >= NS_PER_SECOND;
  assign ns_next = rollover ? ns_wrapped : ns_sum[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nanoseconds <= '0;
      pps_pulse <= 1'b0;
    end else if (tod_set) begin
      nanoseconds <= tod_set_value[31:0];
      pps_pulse <= 1'b0;
    end else begin
      nanoseconds <= ns_next;
      pps_pulse <= rollover;
    end
  end

  // The gates stay open while rst_n is low, so that the flops clear even in a
  // simulator that sees no reset edge at time zero.
  assign reset_active = !rst_n;

  // seconds, clocked near the end of each second
  // ("A Design of Low-Power 8-bit Microcontroller", section II.4)
  // The gate opens from 0x3B80_0000 ns onwards on a compare of the top nine
  // bits, because rollover settles late behind the adder. An increment of at
  // most 255 ns cannot roll over earlier, and a set value past 1e9 ns opens it too.
  kowhai_clock_gate u_seconds_gate (
    .clk(clk),
    .enable(reset_active || tod_set || nanoseconds[31:23] >= NS_LAST_WINDOW),
    .test_enable(scan_enable),
    .gated_clk(seconds_clk)
  );

  always_ff @(posedge seconds_clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds <= '0;
    end else if (tod_set) begin
      seconds <= tod_set_value[63:32];
    end else begin
      seconds <= seconds + {31'd0, rollover};
    end
  end

  assign tod = {seconds, nanoseconds};

  // pulse per second pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps <= 1'b0;
    end else begin
      pps <= nanoseconds < NS_PPS_HIGH;
    end
  end

  // millisecond count
  assign ms_tick = ms_prescale == CYCLES_PER_MS - 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ms_prescale <= '0;
    end else if (ms_tick) begin
      ms_prescale <= '0;
    end else begin
      ms_prescale <= ms_prescale + 17'd1;
    end
  end

  kowhai_clock_gate u_ms_gate (
    .clk(clk),
    .enable(reset_active || ms_tick),
    .test_enable(scan_enable),
    .gated_clk(ms_clk)
  );

  always_ff @(posedge ms_clk or negedge rst_n) begin
    if (!rst_n) begin
      ms_count <= '0;
    end else begin
      ms_count <= ms_count + 12'd1;
    end
  end

endmodule
