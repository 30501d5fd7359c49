module test_clock_controller (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic [3:0] group_clk,
  output logic scan_enable
);

  logic scan_en_sample;
  logic mode_change;
  logic [2:0] quiet_count;
  logic [1:0] phase;
  logic [3:0] shift_enable;
  logic [3:0] capture_enable;
  logic [3:0] test_enable;
  logic [3:0] group_enable;

  // scan enable register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_en_sample <= 1'b0;
      scan_enable <= 1'b0;
    end else begin
      scan_en_sample <= scan_en & test_mode;
      scan_enable <= scan_en_sample;
    end
  end

  // quiet window
  // The edge that moves scan_enable carries no pulse, because mode_change looks
  // one register ahead, and four quiet edges follow it. The scan enable tree
  // then has 50 ns to settle before the next pulse of either kind.
  assign mode_change = scan_en_sample != scan_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    // reset also holds every group quiet in test mode
    if (!rst_n) begin
      quiet_count <= 3'd4;
    end else if (mode_change) begin
      quiet_count <= 3'd4;
    end else if (quiet_count != 3'd0) begin
      quiet_count <= quiet_count - 3'd1;
    end
  end

  // group sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      shift_enable[group] = phase == 2'(group);
    end
  end

  assign capture_enable = {4{phase == 2'd0}};
  assign test_enable = scan_enable ? shift_enable : capture_enable;
  assign group_enable = test_mode ? test_enable & {4{!mode_change && quiet_count == 3'd0}} : 4'b1111;

  // group gates
  // Their test enable stays low, because shift must pulse one group at a time.
  kowhai_clock_gate u_gate0 (
    .clk(clk),
    .enable(group_enable[0]),
    .test_enable(1'b0),
    .gated_clk(group_clk[0])
  );

  kowhai_clock_gate u_gate1 (
    .clk(clk),
    .enable(group_enable[1]),
    .test_enable(1'b0),
    .gated_clk(group_clk[1])
  );

  kowhai_clock_gate u_gate2 (
    .clk(clk),
    .enable(group_enable[2]),
    .test_enable(1'b0),
    .gated_clk(group_clk[2])
  );

  kowhai_clock_gate u_gate3 (
    .clk(clk),
    .enable(group_enable[3]),
    .test_enable(1'b0),
    .gated_clk(group_clk[3])
  );

endmodule
