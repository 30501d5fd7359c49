`timescale 1ns / 1ps

module rmii_phy
  import kowhai_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic       refclk,
  output logic [1:0] rxd,
  output logic       crs_dv,
  output logic       rx_er,
  input  logic [1:0] txd,
  input  logic       tx_en
);

  // the previous dibit is held this long after the reference edge, and the
  // next one is valid this long after the falling edge
  realtime     hold_time = 2.0;
  realtime     valid_after_fall = 0.5;

  kowhai_frame pending[$];
  realtime     start_after[$];
  int          gap_dibits = 48;

  kowhai_frame current;
  byte unsigned stream[$];
  int          position = -1;
  int          total;
  int          tag_dibit;
  int          header_dibits = 32;
  int          error_first;
  int          low_edges = 1000;
  bit          low_seen;
  logic [1:0]  next_rxd;
  logic        next_crs_dv;
  logic        next_rx_er;

  initial begin
    rxd = 2'b00;
    crs_dv = 1'b0;
    rx_er = 1'b0;
  end

  function automatic bit idle();
    return position < 0 && pending.size() == 0;
  endfunction

  function automatic void queue_frame(kowhai_frame frame, realtime not_before = 0.0);
    pending.push_back(frame);
    start_after.push_back(not_before);
  endfunction

  // A reset stops the reference, so every edge after the flush comes after
  // the release, and the first one that samples crs_dv low is reported.
  function automatic void flush();
    pending.delete();
    start_after.delete();
    low_seen = 1'b0;
  endfunction

  // receive generator
  always @(posedge refclk) begin : generator

    // what this edge samples
    if (crs_dv === 1'b0 && !low_seen && scoreboard != null) begin
      low_seen = 1'b1;
      scoreboard.line_low(PORT);
    end
    if (position == header_dibits && scoreboard != null)
      scoreboard.ingress_start(PORT, current, $realtime);
    if (position > 0 && position - 1 == tag_dibit && scoreboard != null)
      scoreboard.ingress_tag(PORT, current, $realtime);
    if (position == total + 1) begin
      position = -1;
      low_edges = 0;
      if (scoreboard != null)
        scoreboard.ingress_end(PORT, current, $realtime);
    end
    if (crs_dv === 1'b0 && low_edges < 1000)
      low_edges++;

    // next frame
    if (position < 0 && pending.size() > 0 && low_edges >= (pending[0].gap_dibits >= 0 ? pending[0].gap_dibits : gap_dibits)
        && $realtime >= start_after[0]) begin
      current = pending.pop_front();
      void'(start_after.pop_front());
      stream.delete();
      repeat (current.preamble_bytes)
        stream.push_back(8'h55);
      stream.push_back(8'hD5);
      foreach (current.bytes[i])
        stream.push_back(current.bytes[i]);
      total = 4 * stream.size();
      header_dibits = 4 * (current.preamble_bytes + 1);
      tag_dibit = current.tag_end() < current.bytes.size() ? header_dibits + 4 * current.tag_end() + 3 : -1;
      error_first = current.receive_error_at >= 0
                    ? header_dibits + 4 * current.receive_error_at + current.receive_error_dibit : total;
      position = 0;
    end

    if (position >= 0) begin
      if (position < total) begin
        next_rxd = 2'(stream[position / 4] >> (2 * (position % 4)));
        next_crs_dv = 1'b1;
        next_rx_er = position >= error_first && position < error_first + current.receive_error_dibits;
      end else begin
        next_rxd = 2'b00;
        next_crs_dv = 1'b0;
        next_rx_er = 1'b0;
      end
      position++;

      // Outside the valid window the lines carry the complement of the next dibit, so that a
      // register sampling on the wrong core edge takes wrong data. The new dibit goes in just
      // after the falling reference edge, which is also a core edge: set on that edge itself, it
      // would reach or miss the registers clocked there by the simulator's order of events in
      // one time step, and so would not tell the two core edges apart. The model has no path
      // delays, so the 10 ns input budget itself is judged by static timing, not here.
      #(hold_time);
      rxd = ~next_rxd;
      crs_dv = ~next_crs_dv;
      rx_er = ~next_rx_er;
      @(negedge refclk);
      #(valid_after_fall);
      rxd = next_rxd;
      crs_dv = next_crs_dv;
      rx_er = next_rx_er;
    end
  end

  // transmit monitor
  realtime      tx_change;
  realtime      last_fall_edge;
  realtime      last_rise_edge;
  realtime      frame_start;
  byte unsigned received[$];
  bit [7:0]     assembling;
  int           dibit_count;
  int           gap_count;
  bit           in_frame;
  bit           had_frame;
  int           received_frames;

  always @(posedge txd[0] or negedge txd[0] or posedge txd[1] or negedge txd[1] or posedge tx_en or negedge tx_en)
    tx_change = $realtime;

  always @(negedge refclk)
    last_fall_edge = $realtime;

  always @(posedge refclk) begin : monitor
    bit judge;
    judge = scoreboard != null && scoreboard.judging && !scoreboard.reset_active;

    // outputs change on the falling reference edge only
    if (judge && tx_change >= last_rise_edge && tx_change != last_fall_edge && last_rise_edge > 0.0)
      scoreboard.error($sformatf("port %0d: txd or tx_en changed at %0.1f ns, not on a falling reference edge",
                                 PORT, tx_change));
    last_rise_edge = $realtime;

    if (!judge) begin
      in_frame = 1'b0;
      had_frame = 1'b0;
      gap_count = 0;
    end else if (tx_en === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        frame_start = tx_change;
        scoreboard.egress_start(PORT);
        dibit_count = 0;
        received.delete();
        if (had_frame && gap_count < 48)
          scoreboard.error($sformatf("port %0d: gap of %0d dibits before the frame at %0.1f ns",
                                     PORT, gap_count, frame_start));
      end
      if ($isunknown(txd))
        scoreboard.error($sformatf("port %0d: txd unknown in a frame at %0.1f ns", PORT, $realtime));
      assembling = {txd, assembling[7:2]};
      dibit_count++;
      if (dibit_count % 4 == 0)
        received.push_back(assembling);
    end else if (tx_en === 1'b0) begin
      if (in_frame) begin
        in_frame = 1'b0;
        had_frame = 1'b1;
        gap_count = 0;
        received_frames++;
        transmit_done();
      end
      gap_count++;
    end else begin
      scoreboard.error($sformatf("port %0d: tx_en unknown at %0.1f ns", PORT, $realtime));
    end
  end

  function automatic void transmit_done();
    byte unsigned payload[$];
    bit preamble_ok;

    preamble_ok = received.size() >= 8;
    for (int i = 0; i < 7 && preamble_ok; i++)
      preamble_ok = received[i] == 8'h55;
    if (preamble_ok)
      preamble_ok = received[7] == 8'hD5;
    if (!preamble_ok) begin
      scoreboard.error($sformatf("port %0d: frame at %0.1f ns lacks the 7-byte preamble and SFD", PORT, frame_start));
      return;
    end
    if (dibit_count % 4 != 0)
      scoreboard.error($sformatf("port %0d: frame at %0.1f ns ends after %0d dibits, not on a byte boundary",
                                 PORT, frame_start, dibit_count));
    for (int i = 8; i < received.size(); i++)
      payload.push_back(received[i]);
    scoreboard.egress_frame(PORT, payload, frame_start, $realtime);
  endfunction

endmodule
