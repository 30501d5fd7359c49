`timescale 1ns / 1ps

module test_clock_controller_tb;

  localparam realtime CLOCK_PERIOD = 10ns;
  localparam int QUIET_EDGES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] group_clk;
  logic scan_enable;

  int edge_index = 0;
  int change_edge = -100;
  int mode_edge = -100;
  logic last_scan_enable = 1'b0;
  logic last_test_mode = 1'b0;
  int last_pulse_edge = -100;
  realtime last_pulse_time = 0;
  logic [3:0] last_pulse = '0;
  int missing_edge = -100;
  int errors = 0;
  int shift_pulses = 0;
  int capture_pulses = 0;
  int func_edges = 0;
  int changes = 0;

  test_clock_controller dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .group_clk(group_clk),
    .scan_enable(scan_enable)
  );

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  function automatic bit near(input realtime measured, input realtime expected);
    return measured > expected - 1ps && measured < expected + 1ps;
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("edge %0d, %0t: %s", edge_index, $realtime, message);
  endtask

  // every group pulse is checked one nanosecond after the core edge
  always @(posedge clk) begin
    logic [3:0] pulse;
    #1ns;
    edge_index++;
    pulse = group_clk;

    if (scan_enable !== last_scan_enable) begin
      change_edge = edge_index;
      changes++;
      if (missing_edge >= 0 && missing_edge != edge_index - 1) begin
        fail($sformatf("pulse missing at edge %0d with no mode change after it", missing_edge));
      end
      missing_edge = -100;
      last_pulse_edge = -100;
    end else if (missing_edge >= 0 && edge_index > missing_edge + 1) begin
      fail($sformatf("pulse missing at edge %0d with no mode change after it", missing_edge));
      missing_edge = -100;
    end
    last_scan_enable = scan_enable;

    // a reset or a change of test_mode starts afresh
    if (!rst_n || test_mode !== last_test_mode) begin
      if (!rst_n) begin
        change_edge = edge_index;
      end
      mode_edge = edge_index;
      last_pulse_edge = -100;
      missing_edge = -100;
    end
    last_test_mode = test_mode;

    if (!rst_n) begin
      if (test_mode && pulse !== 4'b0000) begin
        fail($sformatf("pulse %b during reset in test mode", pulse));
      end
    end else if (!test_mode) begin
      func_edges++;
      if (pulse !== 4'b1111) begin
        fail($sformatf("functional mode gates %b, all four must be open", pulse));
      end
      if (scan_enable !== 1'b0) begin
        fail("scan_enable set in functional mode");
      end
    end else if (edge_index - change_edge <= QUIET_EDGES) begin
      if (pulse !== 4'b0000) begin
        fail($sformatf("pulse %b within %0d edges of the scan enable change", pulse, QUIET_EDGES));
      end
    end else if (scan_enable) begin
      if (pulse !== 4'b0000) begin
        if (!$onehot(pulse)) begin
          fail($sformatf("shift pulses %b on one edge", pulse));
        end else if (last_pulse_edge >= 0) begin
          if (pulse !== {last_pulse[2:0], last_pulse[3]}) begin
            fail($sformatf("shift order broken, %b after %b", pulse, last_pulse));
          end
          if (!near($realtime - last_pulse_time, CLOCK_PERIOD)) begin
            fail($sformatf("shift pulses %0t apart", $realtime - last_pulse_time));
          end
        end else if (change_edge > mode_edge && edge_index - change_edge != QUIET_EDGES + 1) begin
          fail("first shift pulse late after the quiet window");
        end
        shift_pulses++;
        last_pulse_edge = edge_index;
        last_pulse_time = $realtime;
        last_pulse = pulse;
      end else if (last_pulse_edge >= 0 && missing_edge < 0) begin
        missing_edge = edge_index;
      end
    end else begin
      if (pulse !== 4'b0000) begin
        if (pulse !== 4'b1111) begin
          fail($sformatf("capture pulse %b, all four groups must pulse together", pulse));
        end else if (last_pulse_edge >= 0 && !near($realtime - last_pulse_time, 4 * CLOCK_PERIOD)) begin
          fail($sformatf("capture pulses %0t apart", $realtime - last_pulse_time));
        end else if (last_pulse_edge < 0 && change_edge >= mode_edge && edge_index - change_edge > QUIET_EDGES + 4) begin
          fail("first capture pulse late after the quiet window");
        end
        capture_pulses++;
        last_pulse_edge = edge_index;
        last_pulse_time = $realtime;
        last_pulse = pulse;
      end else if (last_pulse_edge >= 0 && edge_index - last_pulse_edge >= 4 && missing_edge < 0) begin
        missing_edge = edge_index;
      end
    end
  end

  // tester's held pin
  // The pin stands for a scan input rmii*_rxd[0]. As the tester's protocol
  // allows, it changes only in the second to fifth cycle after a change of
  // scan_en, and in every later cycle while scan_en stays high. Entering test
  // mode opens no window, because the controller gives none there.
  logic scan_in = 1'b0;
  logic tester_scan_en = 1'b0;
  logic tester_test_mode = 1'b0;
  int since_scan_en = 100;
  int held_changes = 0;

  always @(negedge clk) begin
    #1ns;
    if (test_mode !== tester_test_mode) begin
      since_scan_en = 100;
    end else if (scan_en !== tester_scan_en) begin
      since_scan_en = 0;
    end else if (since_scan_en < 100) begin
      since_scan_en++;
    end
    tester_scan_en = scan_en;
    tester_test_mode = test_mode;
    if (test_mode && since_scan_en >= 2 && (scan_en || since_scan_en <= 5) && $urandom_range(0, 1)) begin
      scan_in = !scan_in;
      if (!scan_en) begin
        held_changes++;
      end
    end
  end

  // the functional and capture constraints hold scan_enable at 0
  scan_enable_low: assert property (@(posedge clk) disable iff (!rst_n)
      !$past(scan_en && test_mode, 2) |-> !scan_enable)
    else fail("scan_enable high, but scan_en and test_mode were not both high two edges before");

  // a capture pulse is seen at the falling clock edge that ends it
  wire capture_pulse = test_mode && !scan_enable && group_clk === 4'b1111;

  held_through_capture: assert property (@(negedge clk) disable iff (!rst_n)
      capture_pulse |-> $stable(scan_in) ##1 $stable(scan_in))
    else fail("scan input changed within half a cycle of a capture pulse");

  task automatic run_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    int dwell;

    $timeformat(-9, 1, " ns", 10);

    // functional mode
    run_edges(3);
    rst_n = 1'b1;
    run_edges(20);
    scan_en = 1'b1;
    run_edges(12);
    scan_en = 1'b0;
    run_edges(4);

    // shift and capture
    test_mode = 1'b1;
    run_edges(10);
    scan_en = 1'b1;
    run_edges(40);
    scan_en = 1'b0;
    run_edges(17);
    scan_en = 1'b1;
    run_edges(23);
    scan_en = 1'b0;
    run_edges(30);

    // short scan enable pulses restart the quiet window
    scan_en = 1'b1;
    run_edges(1);
    scan_en = 1'b0;
    run_edges(3);
    scan_en = 1'b1;
    run_edges(2);
    scan_en = 1'b0;
    run_edges(20);

    // random dwell times
    repeat (200) begin
      dwell = $urandom_range(1, 24);
      scan_en = !scan_en;
      run_edges(dwell);
    end
    scan_en = 1'b0;
    run_edges(20);

    // reset in test mode, then back to functional mode
    rst_n = 1'b0;
    run_edges(3);
    rst_n = 1'b1;
    run_edges(12);
    test_mode = 1'b0;
    run_edges(12);

    if (shift_pulses < 100 || capture_pulses < 20 || func_edges < 40 || changes < 100 || held_changes < 20) begin
      fail($sformatf("too little exercised: %0d shift, %0d capture, %0d functional edges, %0d changes, %0d held pin changes",
                     shift_pulses, capture_pulses, func_edges, changes, held_changes));
    end
    $display("shift pulses %0d, capture pulses %0d, functional edges %0d, mode changes %0d, held pin changes %0d",
             shift_pulses, capture_pulses, func_edges, changes, held_changes);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "watchdog expired");
  end

endmodule
