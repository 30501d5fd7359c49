`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_shift_probes.svh"

  localparam int CHAINS = 8;
  localparam int MAX_FRAMES = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] open_txd1;
  wire mdio;

  logic [CHAINS-1:0] pattern [MAX_FRAMES];
  int frames;
  int captures = 0;
  string pattern_file;

  always #5 clk = ~clk;

  pulldown (mdio);

  kowhai_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_sclk(1'b0),
    // spi_cs_n high clears the SPI shift register and bit counter in any
    // mode, so it is held low for the whole shift.
    .spi_cs_n(1'b0),
    .spi_mosi(1'b0),
    .spi_miso(),
    .irq(),
    .pps(),
    .mdc(),
    .mdio(mdio),
    .rmii_refclk_w(),
    .rmii_refclk_e(),
    .rmii_refclk_n5(),
    .rmii_refclk_n6(),
    .rmii0_rxd({1'b0, scan_in[0]}),
    .rmii0_crs_dv(1'b0),
    .rmii0_rx_er(1'b0),
    .rmii0_txd({open_txd1[0], scan_out[0]}),
    .rmii0_tx_en(),
    .rmii1_rxd({1'b0, scan_in[1]}),
    .rmii1_crs_dv(1'b0),
    .rmii1_rx_er(1'b0),
    .rmii1_txd({open_txd1[1], scan_out[1]}),
    .rmii1_tx_en(),
    .rmii2_rxd({1'b0, scan_in[2]}),
    .rmii2_crs_dv(1'b0),
    .rmii2_rx_er(1'b0),
    .rmii2_txd({open_txd1[2], scan_out[2]}),
    .rmii2_tx_en(),
    .rmii3_rxd({1'b0, scan_in[3]}),
    .rmii3_crs_dv(1'b0),
    .rmii3_rx_er(1'b0),
    .rmii3_txd({open_txd1[3], scan_out[3]}),
    .rmii3_tx_en(),
    .rmii4_rxd({1'b0, scan_in[4]}),
    .rmii4_crs_dv(1'b0),
    .rmii4_rx_er(1'b0),
    .rmii4_txd({open_txd1[4], scan_out[4]}),
    .rmii4_tx_en(),
    .rmii5_rxd({1'b0, scan_in[5]}),
    .rmii5_crs_dv(1'b0),
    .rmii5_rx_er(1'b0),
    .rmii5_txd({open_txd1[5], scan_out[5]}),
    .rmii5_tx_en(),
    .rmii6_rxd({1'b0, scan_in[6]}),
    .rmii6_crs_dv(1'b0),
    .rmii6_rx_er(1'b0),
    .rmii6_txd({open_txd1[6], scan_out[6]}),
    .rmii6_tx_en(),
    .rmii7_rxd({1'b0, scan_in[7]}),
    .rmii7_crs_dv(1'b0),
    .rmii7_rx_er(1'b0),
    .rmii7_txd({open_txd1[7], scan_out[7]}),
    .rmii7_tx_en()
  );

  wire [3:0] group_clock = {`GROUP_CLOCK3, `GROUP_CLOCK2, `GROUP_CLOCK1, `GROUP_CLOCK0};

  // group pulse order
  // Each group must rise 10 ns after the one before it, g0 first, once per
  // 40 ns shift cycle.
  realtime last_rise [4];
  realtime rise_before [4] = '{default: 0.0};
  int rises [4] = '{default: 0};
  realtime frame_start;
  int stagger_errors = 0;

  for (genvar group = 0; group < 4; group++) begin : g_watch
    always @(posedge group_clock[group]) begin
      rise_before[group] = last_rise[group];
      last_rise[group] = $realtime;
      rises[group]++;
    end
  end

  task automatic check_stagger(int frame, realtime frame_start);
    if (frame > 0 && last_rise[3] - frame_start != 40.0) begin
      stagger_errors++;
      $display("STAGGER frame %0d g3 rose %0t after the frame before", frame, last_rise[3] - frame_start);
    end
    for (int group = 0; group < 3; group++) begin
      if (last_rise[3] - last_rise[group] != 10.0 * (3 - group)) begin
        stagger_errors++;
        if (stagger_errors <= 10) begin
          $display("STAGGER frame %0d g%0d rose at %0t, g3 at %0t", frame, group, last_rise[group], last_rise[3]);
        end
      end
    end
  endtask

  // capture pulse checks
  // Every group must rise on the same edge as g3, 40 ns after the pulse
  // before, and no group may pulse alone in between.
  int capture_errors = 0;

  task automatic check_capture(int pulse, realtime last_pulse, int rises_before [4]);
    for (int group = 0; group < 3; group++) begin
      if (last_rise[group] != last_rise[3]) begin
        capture_errors++;
        $display("CAPTURE ERROR pulse %0d g%0d rose at %0t, g3 at %0t", pulse, group, last_rise[group], last_rise[3]);
      end
    end
    if (pulse > 0) begin
      if (last_rise[3] - last_pulse != 40.0) begin
        capture_errors++;
        $display("CAPTURE ERROR pulse %0d came %0t after the pulse before", pulse, last_rise[3] - last_pulse);
      end
      for (int group = 0; group < 4; group++) begin
        if (rises[group] - rises_before[group] != 1) begin
          capture_errors++;
          $display("CAPTURE ERROR g%0d rose %0d times since the pulse before", group, rises[group] - rises_before[group]);
        end
      end
    end else if (last_rise[3] - last_pulse < 50.0) begin
      capture_errors++;
      $display("CAPTURE ERROR the first pulse came %0t after the last shift pulse", last_rise[3] - last_pulse);
    end
  endtask

  // random memory contents for the capture train
  // A memory that was never written reads as unknown, which keeps the logic
  // behind its read port from toggling in capture, so each memory starts from
  // random words, as after power-up. The output register is filled too,
  // because with the enables held low in shift no read sets it before the
  // first capture pulse. It draws from a seed of its own, so the memory words
  // do not change with it.
`define PRELOAD(path, depth) \
  for (int address = 0; address < depth; address++) begin \
    dut.path .i_SRAM_1P_behavioral_bm_bist.memory[address] = {$urandom, $urandom}; \
  end \
  dut.path .i_SRAM_1P_behavioral_bm_bist.dr_r = {$random(output_seed), $random(output_seed)};
  initial begin
    int output_seed = 1;

    if ($test$plusargs("captures")) begin
      `PRELOAD(\u_core.u_cell_buffer.u_buf_bank0.u_macro , 1024)
      `PRELOAD(\u_core.u_cell_buffer.u_buf_bank1.u_macro , 1024)
      `PRELOAD(\u_core.u_cell_buffer.u_buf_bank2.u_macro , 1024)
      `PRELOAD(\u_core.u_cell_buffer.u_buf_bank3.u_macro , 1024)
      `PRELOAD(\u_core.u_cell_buffer.u_cell_link.u_macro , 1024)
      `PRELOAD(\u_core.u_fwd_lookup.u_fdb_way0.u_macro , 1024)
      `PRELOAD(\u_core.u_fwd_lookup.u_fdb_way1.u_macro , 1024)
      `PRELOAD(\u_core.u_fwd_lookup.u_frer.u_frer_table.u_macro , 512)
      `PRELOAD(\u_core.u_gcl_reader.u_gcl.u_macro , 1024)
    end
  end
`undef PRELOAD

  // shift
  // A frame ends with the g3 pulse. The outputs are strobed 1 ns after it and
  // the next scan inputs applied, so every group sees each bit for a whole
  // frame.
  initial begin
    realtime last_pulse;
    int rises_before [4];

    if (!$value$plusargs("frames=%d", frames) || !$value$plusargs("patterns=%s", pattern_file)) begin
      $fatal(1, "scan_shift_tb: +frames=N and +patterns=FILE are needed");
    end
    void'($value$plusargs("captures=%d", captures));
    if (frames > MAX_FRAMES) begin
      $fatal(1, "scan_shift_tb: %0d frames, at most %0d", frames, MAX_FRAMES);
    end
    $readmemb(pattern_file, pattern, 0, frames - 1);

    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    @(posedge group_clock[3]);
    #1;
    scan_in = pattern[0];
    $display("SHIFT START %0t", $realtime);

    for (int frame = 0; frame < frames; frame++) begin
      frame_start = last_rise[3];
      @(posedge group_clock[3]);
      #1;
      check_stagger(frame, frame_start);
      $display("FRAME %0d %b", frame, scan_out);
      if (frame + 1 < frames) begin
        scan_in = pattern[frame + 1];
      end
    end

    $display("SHIFT END %0t stagger errors %0d", $realtime, stagger_errors);

    // capture train
    // The scan inputs and every other pin are held from the last shift on.
    // The run ends 19.5 ns after the last pulse, short of the clock edge at
    // 20 ns, so that the value dump and the activity end on the same events.
    // A window opened 20 ns before the first pulse then holds the whole
    // cycles less 0.5 ns.
    if (captures > 0) begin
      scan_en = 1'b0;
      for (int pulse = 0; pulse < captures; pulse++) begin
        last_pulse = last_rise[3];
        rises_before = rises;
        @(posedge group_clock[3]);
        #1;
        if (pulse == 0) begin
          // the g0 shift pulse that follows the drop of scan_en is the last
          foreach (rise_before[group]) begin
            last_pulse = rise_before[group] > last_pulse ? rise_before[group] : last_pulse;
          end
        end
        check_capture(pulse, last_pulse, rises_before);
        $display("CAPTURE %0d %0t %b", pulse, last_rise[3], scan_out);
      end
      #18.5;
      $display("CAPTURE END %0t capture errors %0d", $realtime, capture_errors);
    end
    $finish;
  end

  // value dump of a window
  // The dump opens at +dump_from_ps and stays open to +dump_to_ps, or to the
  // end of the run where no end is given.
  initial begin
    string dump_file;
    longint dump_from_ps;
    longint dump_to_ps;

    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ps=%d", dump_from_ps)) begin
        $fatal(1, "scan_shift_tb: +dump=FILE needs +dump_from_ps=T");
      end
      #(dump_from_ps * 1ps);
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      if ($value$plusargs("dump_to_ps=%d", dump_to_ps)) begin
        #((dump_to_ps - dump_from_ps) * 1ps);
        $dumpoff;
      end
    end
  end

  // memory enables in shift
  // A window opens at the first group pulse while scan_en is high. The first
  // pulse after scan_en falls is still a shift pulse, so the window closes
  // 1 ns after it, which leaves the quiet cycles and the capture train out.
  // An enable that is high or unknown as a window opens, or leaves 0 inside
  // it, counts as an access.
  localparam string ENABLE_PINS [3] = `ENABLE_PINS;
  string memory_names [`MEMORIES] = `MEMORY_NAMES;
  wire [2:0] memory_enable [`MEMORIES];
  `include "scan_shift_memories.svh"

  wire group_pulse = |group_clock;
  logic shift_window = 1'b0;
  int shift_windows = 0;
  int shift_cycles = 0;
  int memory_accesses = 0;

  task automatic memory_access(int memory, int pin, logic value);
    memory_accesses++;
    $display("MEMORY ACCESS %0t %s %s %b", $realtime, memory_names[memory], ENABLE_PINS[pin], value);
  endtask

  always @(posedge group_pulse) begin
    if (rst_n === 1'b1 && scan_en && !shift_window) begin
      shift_window = 1'b1;
      shift_windows++;
      for (int memory = 0; memory < `MEMORIES; memory++) begin
        for (int pin = 0; pin < 3; pin++) begin
          if (memory_enable[memory][pin] !== 1'b0) begin
            memory_access(memory, pin, memory_enable[memory][pin]);
          end
        end
      end
    end
    if (shift_window && group_clock[3] === 1'b1) begin
      shift_cycles++;
    end
    if (shift_window && !scan_en) begin
      #1;
      shift_window = 1'b0;
    end
  end

  for (genvar memory = 0; memory < `MEMORIES; memory++) begin : g_memory
    for (genvar pin = 0; pin < 3; pin++) begin : g_pin
      logic was_low = 1'b0;

      always @(memory_enable[memory][pin]) begin
        if (shift_window && was_low && memory_enable[memory][pin] !== 1'b0) begin
          memory_access(memory, pin, memory_enable[memory][pin]);
        end
        was_low = memory_enable[memory][pin] === 1'b0;
      end
    end
  end

  final begin
    $display("MEMORY WATCH windows %0d cycles %0d macros %0d accesses %0d", shift_windows, shift_cycles, `MEMORIES,
             memory_accesses);
  end

  initial begin
    #(2ms);
    $fatal(1, "scan_shift_tb: no end of shift after 2 ms");
  end

endmodule
