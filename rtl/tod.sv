module tod (
  input  logic clk,
  input  logic rst_n,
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

  logic [31:0] seconds;
  logic [31:0] nanoseconds;
  logic [32:0] ns_sum;
  logic [31:0] ns_wrapped;
  logic rollover;
  logic [31:0] ns_next;
  logic [16:0] ms_prescale;

  // time of day
  assign ns_sum = {1'b0, nanoseconds} + {25'd0, tod_increment_ns};
  assign ns_wrapped = ns_sum[31:0] - NS_PER_SECOND[31:0];
  assign rollover = ns_sum >= NS_PER_SECOND;
  assign ns_next = rollover ? ns_wrapped : ns_sum[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds <= '0;
      nanoseconds <= '0;
      pps_pulse <= 1'b0;
    end else if (tod_set) begin
      seconds <= tod_set_value[63:32];
      nanoseconds <= tod_set_value[31:0];
      pps_pulse <= 1'b0;
    end else begin
      seconds <= seconds + {31'd0, rollover};
      nanoseconds <= ns_next;
      pps_pulse <= rollover;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ms_prescale <= '0;
      ms_count <= '0;
    end else if (ms_prescale == CYCLES_PER_MS - 17'd1) begin
      ms_prescale <= '0;
      ms_count <= ms_count + 12'd1;
    end else begin
      ms_prescale <= ms_prescale + 17'd1;
    end
  end

endmodule
