`timescale 1ns / 1ps

module frame_release_checks #(
  parameter int PORT = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       transmitter_busy,
  input logic [3:0] reader_state,
  input logic [1:0] outstanding,
  input logic [1:0] buffer_count,
  input logic       read_req,
  input logic       read_grant,
  input logic       release_req,
  input logic       release_grant
);

  // The frame clock stops once neither the reader nor the transmitter is
  // busy. A reader still waiting for a release when the gap ends would then
  // rely on its own busy alone, so that case is flagged wherever it occurs.
  localparam logic [3:0] IDLE = 4'd0;
  localparam int FAR = 1 << 30;

  longint    now;
  longint    idle_at;
  longint    gap_end;
  longint    last_read;
  bit        gap_ended;
  logic [3:0] state_q;
  logic      busy_q;
  int        frames;
  int        failures;
  int        margin;
  int        smallest_margin = FAR;
  int        shortest_tail = FAR;
  int        release_wait;
  int        longest_wait;

  // sampled mid-cycle, since the reader and transmitter load on the gated
  // frame clock a few delta cycles after the port clock edge
  always @(negedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      busy_q <= 1'b0;
      gap_ended = 1'b0;
      release_wait = 0;
    end else begin
      now++;
      if (read_req && read_grant)
        last_read = now;

      // release requests wait behind cell allocations and other releases
      if (release_req && !release_grant)
        release_wait++;
      else
        release_wait = 0;
      if (release_wait > longest_wait)
        longest_wait = release_wait;

      // reader back in IDLE before or after the gap ends
      if (reader_state == IDLE && state_q != IDLE) begin
        idle_at = now;
        if (gap_ended) begin
          margin = int'(gap_end - idle_at);
          if (margin < smallest_margin)
            smallest_margin = margin;
        end
      end
      if (!transmitter_busy && busy_q) begin
        gap_end = now;
        gap_ended = 1'b1;
        frames++;
        if (int'(gap_end - last_read) < shortest_tail)
          shortest_tail = int'(gap_end - last_read);
        if (reader_state == IDLE) begin
          margin = int'(gap_end - idle_at);
          if (margin < smallest_margin)
            smallest_margin = margin;
        end
      end

      // a new frame can start in the first cycle after the gap
      if (start)
        gap_ended = 1'b0;

      if (!transmitter_busy && !start) begin
        reader_fed: assert (reader_state == IDLE || outstanding != 2'd0 || buffer_count != 2'd0)
          else begin
            failures++;
            if (failures <= 4)
              $error("port %0d: reader in state %0d with an empty word buffer after the transmit gap", PORT,
                     reader_state);
          end
      end

      state_q <= reader_state;
      busy_q <= transmitter_busy;
    end
  end

  final
    if (frames == 0)
      $display("RELEASE port %0d: no frames, %0d failing cycles", PORT, failures);
    else
      $display("RELEASE port %0d: %0d frames, smallest margin %s, longest release wait %0d cycles, shortest time from last read to gap end %0d cycles, %0d failing cycles",
               PORT, frames, smallest_margin == FAR ? "none" : $sformatf("%0d cycles", smallest_margin), longest_wait,
               shortest_tail, failures);

endmodule

module kowhai_release_tb;

  kowhai_tb bench ();

`define KOWHAI_PORT(n) \
  frame_release_checks #(.PORT(n)) port``n ( \
    .clk(bench.dut.u_core.u_tx_port``n.clk), \
    .rst_n(bench.dut.u_core.u_tx_port``n.rst_n), \
    .start(bench.dut.u_core.u_tx_port``n.start), \
    .transmitter_busy(bench.dut.u_core.u_tx_port``n.transmitter_busy), \
    .reader_state(bench.dut.u_core.u_tx_port``n.u_frame_reader.state), \
    .outstanding(bench.dut.u_core.u_tx_port``n.u_frame_reader.outstanding), \
    .buffer_count(bench.dut.u_core.u_tx_port``n.u_frame_reader.buffer_count), \
    .read_req(bench.dut.u_core.u_tx_port``n.u_frame_reader.read_req), \
    .read_grant(bench.dut.u_core.u_tx_port``n.u_frame_reader.read_grant), \
    .release_req(bench.dut.u_core.u_tx_port``n.u_frame_reader.release_req), \
    .release_grant(bench.dut.u_core.u_tx_port``n.u_frame_reader.release_grant) \
  );

  `KOWHAI_PORT(0)
  `KOWHAI_PORT(1)
  `KOWHAI_PORT(2)
  `KOWHAI_PORT(3)
  `KOWHAI_PORT(4)
  `KOWHAI_PORT(5)
  `KOWHAI_PORT(6)
  `KOWHAI_PORT(7)

`undef KOWHAI_PORT

endmodule
