`timescale 1ns / 1ps

module kowhai_link_bound_check
  import kowhai_pkg::*;
  import kowhai_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  // frame readers and transmitters
  input logic [NUM_PORTS-1:0] start,
  input logic [NUM_PORTS-1:0] link_wanted,
  input logic [NUM_PORTS-1:0] blocked,
  input logic [NUM_PORTS-1:0] trailer,
  input logic [NUM_PORTS-1:0] link_grant,
  input logic [NUM_PORTS-1:0] word_grant,
  input logic [NUM_PORTS-1:0] sending,
  input logic [NUM_PORTS-1:0] byte_due,
  // receive ports
  input logic [NUM_PORTS-1:0] sfd,
  input logic [NUM_PORTS-1:0] frame_stop,
  input logic [NUM_PORTS-1:0] can_start
);

  localparam int FIRST = 2;
  localparam int CUT_THROUGH = 3;
  localparam int ENDING = 4;
  localparam int REPORTED = 4;
  localparam int MAX_WORDS = 400;
  localparam int MAX_LINKS = 100;

  // read data reaches the word buffer three cycles after its grant
  localparam int WORD_PIPE = 3;

  // The SFD of a frame after a 96-bit gap and a three-byte preamble is
  // taken 64 dibits after the last dibit of the frame before, which the
  // receive port sees as its stop one dibit later.
  localparam int STANDARD_SFD = 126;

  longint cycle;
  int     standard_sfd;
  int     bound_early;

  // reader side, one frame at a time
  bit     frame_open[NUM_PORTS];
  bit     first_blocked[NUM_PORTS];
  bit     blocked_seen[NUM_PORTS];
  bit     first_linked[NUM_PORTS];
  longint started_at[NUM_PORTS];
  longint link_from[NUM_PORTS];
  int     link_blocked[NUM_PORTS];
  bit     link_waiting[NUM_PORTS];
  int     links[NUM_PORTS];
  longint link_at[NUM_PORTS][MAX_LINKS];
  int     link_wait[NUM_PORTS][MAX_LINKS];
  int     link_block[NUM_PORTS][MAX_LINKS];
  longint word_at[NUM_PORTS][MAX_WORDS];
  int     words[NUM_PORTS];
  int     dues[NUM_PORTS];
  int     late_word[NUM_PORTS];
  longint late_due[NUM_PORTS];
  int     frame_least[NUM_PORTS];
  string  frame_detail[NUM_PORTS];
  longint frame_least_at[NUM_PORTS];

  // receive side
  bit     ending[NUM_PORTS];
  longint stopped_at[NUM_PORTS];
  bit     missed_sfd[NUM_PORTS];

  initial begin
    bound_checked = 1'b1;
    if (!$value$plusargs("standard_sfd=%d", standard_sfd))
      standard_sfd = STANDARD_SFD;
    if (!$value$plusargs("need_bound_early=%d", bound_early))
      bound_early = 0;
  end

  function automatic void fault(int kind, string message);
    need_faults[kind]++;
    if (need_faults[kind] > REPORTED)
      return;
    link_reports++;
    if (scoreboard != null)
      scoreboard.error(message);
    else
      $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void record(int kind, int margin, int port, longint at, string detail);
    if (need_measured[kind] == 0 || margin < need_least[kind]) begin
      need_least[kind] = margin;
      need_port[kind] = port;
      need_cycle[kind] = at;
      need_detail[kind] = detail;
    end
    need_measured[kind]++;
    if (margin < 0)
      fault(kind, $sformatf("link need: %s of port %0d at cycle %0d missed by %0d cycles (%s)", LINK_NEED[kind], port,
                            at, -margin, detail));
  endfunction

  // word w of the frame holds bytes 4w to 4w+3, so its due cycle is that of byte 4w
  // The link read of cell c is the frame's cth, or the one after it where
  // the frame ended inside its first cell and its byte count sits in the
  // trailer cell.
  function automatic void judge_word(int port, int word, longint due);
    int    margin;
    int    link;
    string detail;

    link = word / 4 + (links[port] > 1 && word < 4 && trailer[port] ? 1 : 0);
    if (link >= links[port])
      link = links[port] - 1;
    margin = int'(due - (word_at[port][word] + WORD_PIPE)) - bound_early;
    detail = $sformatf("word %0d, its cell's link read granted %0d cycles after its request (%0d blocked), word granted %0d after the link read, byte %0d due %0d cycles after the start",
                       word, link_wait[port][link], link_block[port][link], word_at[port][word] - link_at[port][link],
                       4 * word, due - started_at[port]);
    if (word == 0 && !first_blocked[port])
      record(FIRST, margin, port, started_at[port], detail);
    if (margin < frame_least[port]) begin
      frame_least[port] = margin;
      frame_detail[port] = detail;
      frame_least_at[port] = started_at[port];
    end
  endfunction

  // a frame counts as cut-through once one of its link reads waited for the writer
  function automatic void close_frame(int port);
    if (frame_open[port] && blocked_seen[port] && frame_least[port] != int'('h7FFF_FFFF))
      record(CUT_THROUGH, frame_least[port], port, frame_least_at[port], frame_detail[port]);
    frame_open[port] = 1'b0;
  endfunction

  function automatic void follow_reader(int port);
    if (start[port]) begin
      close_frame(port);
      frame_open[port] = 1'b1;
      first_blocked[port] = 1'b0;
      blocked_seen[port] = 1'b0;
      first_linked[port] = 1'b0;
      started_at[port] = cycle;
      link_waiting[port] = 1'b0;
      links[port] = 0;
      words[port] = 0;
      dues[port] = 0;
      late_word[port] = -1;
      frame_least[port] = 'h7FFF_FFFF;
    end
    if (!frame_open[port])
      return;

    // link reads, with the cycles spent waiting for the writer
    if (link_wanted[port]) begin
      if (!link_waiting[port]) begin
        link_waiting[port] = 1'b1;
        link_from[port] = cycle;
        link_blocked[port] = 0;
      end
      if (blocked[port]) begin
        link_blocked[port]++;
        blocked_seen[port] = 1'b1;
        if (!first_linked[port])
          first_blocked[port] = 1'b1;
      end
    end
    if (link_grant[port] && links[port] < MAX_LINKS) begin
      link_waiting[port] = 1'b0;
      first_linked[port] = 1'b1;
      link_at[port][links[port]] = cycle;
      link_wait[port][links[port]] = int'(cycle - link_from[port]);
      link_block[port][links[port]] = link_blocked[port];
      links[port]++;
    end

    if (word_grant[port] && words[port] < MAX_WORDS) begin
      word_at[port][words[port]] = cycle;
      if (late_word[port] == words[port])
        judge_word(port, words[port], late_due[port]);
      words[port]++;
    end

    if (byte_due[port]) begin
      if (dues[port] % 4 == 0) begin
        if (dues[port] / 4 < words[port])
          judge_word(port, dues[port] / 4, cycle);
        else begin
          late_word[port] = dues[port] / 4;
          late_due[port] = cycle;
        end
      end
      dues[port]++;
    end
  endfunction

  // A port ends a frame until it can take the next SFD. The deadline is the
  // SFD of a standard frame after it.
  function automatic void follow_receiver(int port);
    int margin;

    if (frame_stop[port]) begin
      ending[port] = 1'b1;
      stopped_at[port] = cycle;
      missed_sfd[port] = 1'b0;
      return;
    end
    if (!ending[port])
      return;
    if (can_start[port]) begin
      margin = int'(stopped_at[port] + standard_sfd - cycle) - bound_early;
      record(ENDING, margin, port, stopped_at[port],
             $sformatf("port ready for a frame %0d cycles after the stop, a standard SFD comes after %0d",
                       cycle - stopped_at[port], standard_sfd));
      ending[port] = 1'b0;
    end else if (sfd[port] && cycle - stopped_at[port] >= standard_sfd && !missed_sfd[port]) begin
      missed_sfd[port] = 1'b1;
      fault(ENDING, $sformatf("link need: ending of port %0d refused an SFD %0d cycles after the stop at cycle %0d",
                              port, cycle - stopped_at[port], stopped_at[port]));
    end
  endfunction

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle = 0;
      frame_open = '{default: 0};
      ending = '{default: 0};
    end else begin
      cycle++;
      for (int port = 0; port < NUM_PORTS; port++) begin
        follow_reader(port);
        if (!sending[port] && dues[port] > 0)
          close_frame(port);
        follow_receiver(port);
      end
    end
  end

endmodule

`define KOWHAI_TX(name) { \
  u_tx_port7.name, u_tx_port6.name, u_tx_port5.name, u_tx_port4.name, \
  u_tx_port3.name, u_tx_port2.name, u_tx_port1.name, u_tx_port0.name}
`define KOWHAI_RX(name) { \
  u_rx_port7.name, u_rx_port6.name, u_rx_port5.name, u_rx_port4.name, \
  u_rx_port3.name, u_rx_port2.name, u_rx_port1.name, u_rx_port0.name}
`define KOWHAI_WANTED(n) (u_tx_port``n.u_frame_reader.state == 4'd1 || u_tx_port``n.u_frame_reader.state == 4'd3 \
  || u_tx_port``n.u_frame_reader.fetch)
`define KOWHAI_DUE(n) (u_tx_port``n.u_transmitter.state == 2'd2 && u_tx_port``n.rmii_launch \
  && u_tx_port``n.u_transmitter.lane == 2'd0)

bind kowhai_core kowhai_link_bound_check u_bound_check (
  .clk(clk),
  .rst_n(core_rst_n),
  .start(`KOWHAI_TX(start)),
  .link_wanted({`KOWHAI_WANTED(7), `KOWHAI_WANTED(6), `KOWHAI_WANTED(5), `KOWHAI_WANTED(4),
                `KOWHAI_WANTED(3), `KOWHAI_WANTED(2), `KOWHAI_WANTED(1), `KOWHAI_WANTED(0)}),
  .blocked(`KOWHAI_TX(u_frame_reader.blocked)),
  .trailer(`KOWHAI_TX(u_frame_reader.trailer_mode)),
  .link_grant(`KOWHAI_TX(link_grant)),
  .word_grant(`KOWHAI_TX(bank_read_grant)),
  .sending(`KOWHAI_TX(u_transmitter.busy)),
  .byte_due({`KOWHAI_DUE(7), `KOWHAI_DUE(6), `KOWHAI_DUE(5), `KOWHAI_DUE(4),
             `KOWHAI_DUE(3), `KOWHAI_DUE(2), `KOWHAI_DUE(1), `KOWHAI_DUE(0)}),
  .sfd(`KOWHAI_RX(sfd)),
  .frame_stop(`KOWHAI_RX(frame_stop)),
  .can_start(`KOWHAI_RX(can_start))
);

`undef KOWHAI_TX
`undef KOWHAI_RX
`undef KOWHAI_WANTED
`undef KOWHAI_DUE
