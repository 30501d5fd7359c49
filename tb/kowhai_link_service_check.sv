`timescale 1ns / 1ps

module kowhai_link_service_check
  import kowhai_pkg::*;
  import kowhai_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic sweep_done,
  input logic [NUM_PORTS-1:0] alloc_req,
  input logic [NUM_PORTS-1:0] alloc_first,
  input logic [NUM_PORTS-1:0] alloc_grant,
  input logic [NUM_PORTS-1:0] alloc_deny,
  input logic [NUM_PORTS-1:0] end_req,
  input logic [NUM_PORTS-1:0] end_grant,
  input logic [NUM_PORTS-1:0] release_req,
  input logic [NUM_PORTS-1:0] release_count,
  input logic [NUM_PORTS-1:0] release_grant,
  input logic [NUM_PORTS-1:0] rx_link_req,
  input logic [NUM_PORTS-1:0] rx_link_grant,
  input logic [NUM_PORTS-1:0] tx_link_req,
  input logic [NUM_PORTS-1:0] tx_link_grant,
  input logic deny
);

  localparam int START_HOLDOFF = 128;
  localparam int ENTRY = 5;
  localparam int READ = 6;

  longint cycle;
  bit     waiting[LINK_CLASSES][NUM_PORTS];
  bit     reported[LINK_CLASSES][NUM_PORTS];
  longint since[LINK_CLASSES][NUM_PORTS];
  int     requested[LINK_CLASSES][NUM_PORTS];
  bit     first_before[NUM_PORTS];
  bit     accepted_seen[NUM_PORTS];
  longint accepted_at[NUM_PORTS];
  int     holdoff_reports[NUM_PORTS];

  initial
    link_checked = 1'b1;

  function automatic string requester(int kind, int port);
    string side;

    side = "receive";
    if (kind == 2 || kind == 4 || kind == READ)
      side = "transmit";
    return $sformatf("%s port %0d", side, port);
  endfunction

  function automatic string describe(int kind);
    case (kind)
      0: return "first cell allocation";
      1: return "frame end";
      2: return "single cell release";
      3: return "next cell allocation";
      4: return "reference count release";
      ENTRY: return "link entry write";
      default: return "link read";
    endcase
  endfunction

  function automatic void violation(string message);
    link_reports++;
    if (scoreboard != null)
      scoreboard.error(message);
    else
      $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // A free list request waits from its first cycle to its grant. A plain
  // access counts only the cycles in which it is requested and not granted,
  // from one grant to the next, since a frame reader drops its link request
  // while the cell that it reads cut-through is still being written.
  function automatic void follow(int kind, int port, bit request, bit grant);
    int wait_cycles;

    if (kind == ENTRY || kind == READ) begin
      if (!request)
        return;
      if (!waiting[kind][port]) begin
        waiting[kind][port] = 1'b1;
        reported[kind][port] = 1'b0;
        requested[kind][port] = 0;
      end
      if (!grant)
        requested[kind][port]++;
      wait_cycles = requested[kind][port];
    end else begin
      if (!request) begin
        waiting[kind][port] = 1'b0;
        return;
      end
      if (!waiting[kind][port]) begin
        waiting[kind][port] = 1'b1;
        reported[kind][port] = 1'b0;
        since[kind][port] = cycle;
      end
      wait_cycles = int'(cycle - since[kind][port]);
    end

    // a request that is never granted is reported once its bound has passed
    if (wait_cycles > LINK_BOUND[kind] && !reported[kind][port]) begin
      reported[kind][port] = 1'b1;
      link_wait_faults++;
      violation($sformatf("link wait: %s of %s waited %0d cycles%s, bound %0d (class %s)", describe(kind),
                          requester(kind, port), wait_cycles, grant ? $sformatf(" to its grant") : $sformatf(" so far"),
                          LINK_BOUND[kind], LINK_CLASS[kind]));
    end
    if (grant) begin
      waiting[kind][port] = 1'b0;
      link_served[kind]++;
      if (wait_cycles > link_longest[kind] || link_longest_at[kind] == "") begin
        link_longest[kind] = wait_cycles;
        link_longest_at[kind] = requester(kind, port);
      end
    end
  endfunction

  // Only the first few holdoff faults of a port after each reset are
  // reported one by one, since a storm breaks the rule at every fragment.
  // The summary gives the count of all of them.
  function automatic void holdoff_fault(int port, string message);
    link_holdoff_faults++;
    holdoff_reports[port]++;
    if (holdoff_reports[port] <= 3)
      violation(message);
  endfunction

  // A first cell request that begins fewer than START_HOLDOFF cycles after
  // the start of the port's last accepted one must be refused in its own
  // cycle. Any other refusal in that cycle must be one for lack of cells,
  // which raises deny.
  function automatic void holdoff(int port, bit request, bit refused);
    longint distance;

    if (request && !first_before[port]) begin
      distance = cycle - accepted_at[port];
      if (accepted_seen[port] && distance < START_HOLDOFF) begin
        if (!refused)
          holdoff_fault(port, $sformatf("holdoff: first cell request of receive port %0d began %0d cycles after the last accepted one and was not refused",
                                        port, distance));
      end else begin
        if (refused && !deny)
          holdoff_fault(port, accepted_seen[port]
                        ? $sformatf("holdoff: first cell request of receive port %0d was refused %0d cycles after the last accepted one, with cells to spare",
                                    port, distance)
                        : $sformatf("holdoff: first cell request of receive port %0d was refused as the first since reset, with cells to spare",
                                    port));
        accepted_seen[port] = 1'b1;
        accepted_at[port] = cycle;
      end
    end
    first_before[port] = request;
  endfunction

  // sampled mid-cycle, since the requesters load on gated copies of the clock
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle = 0;
      foreach (waiting[kind, port])
        waiting[kind][port] = 1'b0;
      first_before = '{default: 0};
      accepted_seen = '{default: 0};
      holdoff_reports = '{default: 0};
    end else begin
      cycle++;
      for (int port = 0; port < NUM_PORTS; port++) begin
        holdoff(port, alloc_req[port] && alloc_first[port], alloc_deny[port]);
        if (!sweep_done)
          continue;
        follow(0, port, alloc_req[port] && alloc_first[port], alloc_grant[port] || alloc_deny[port]);
        follow(1, port, end_req[port], end_grant[port]);
        follow(2, port, release_req[port] && !release_count[port], release_grant[port]);
        follow(3, port, alloc_req[port] && !alloc_first[port], alloc_grant[port]);
        follow(4, port, release_req[port] && release_count[port], release_grant[port]);
        follow(ENTRY, port, rx_link_req[port], rx_link_grant[port]);
        follow(READ, port, tx_link_req[port], tx_link_grant[port]);
      end
    end
  end

endmodule

bind link_controller kowhai_link_service_check u_service_check (
  .clk(clk),
  .rst_n(rst_n),
  .sweep_done(sweep_done),
  .alloc_req(alloc_req),
  .alloc_first(alloc_first),
  .alloc_grant(alloc_grant),
  .alloc_deny(alloc_deny),
  .end_req(end_req),
  .end_grant(end_grant),
  .release_req(release_req),
  .release_count(release_count),
  .release_grant(release_grant),
  .rx_link_req(rx_link_req),
  .rx_link_grant(rx_link_grant),
  .tx_link_req(tx_link_req),
  .tx_link_grant(tx_link_grant),
  .deny(deny)
);

module kowhai_link_need_check
  import kowhai_pkg::*;
  import kowhai_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  // cell writers
  input logic [NUM_PORTS-1:0] admitted,
  input logic [NUM_PORTS-1:0][CELL_BITS-1:0] bank_cell,
  input logic [NUM_PORTS-1:0] entry_req,
  input logic [NUM_PORTS-1:0][CELL_BITS-1:0] entry_cell,
  input logic [NUM_PORTS-1:0][1:0] entry_mask,
  input logic [NUM_PORTS-1:0] entry_grant,
  // frame readers
  input logic [NUM_PORTS-1:0] start,
  input logic [NUM_PORTS-1:0] release_req,
  input logic [NUM_PORTS-1:0] release_count,
  input logic [NUM_PORTS-1:0] release_grant,
  input logic [NUM_PORTS-1:0] link_grant,
  input logic [NUM_PORTS-1:0] word_req,
  input logic [NUM_PORTS-1:0] word_grant,
  input logic [NUM_PORTS-1:0] byte_take
);

  localparam int ENTRY = 0;
  localparam int SUPPLY = 1;
  localparam int CELL_CYCLES = 128;
  localparam int BYTE_CYCLES = 8;
  localparam int REPORTED = 4;

  // A writer leaves a cell on the edge after it takes the next cell's first
  // byte, and bank_cell shows it from then on. The entry is lost unless it is
  // granted in a cycle before the one that takes the first byte after the
  // next cell, so the last good grant comes two cycles before the next leave
  // is seen.
  localparam int ENTRY_SLACK = 2;

  // read data reaches the word buffer three cycles after its grant
  localparam int WORD_PIPE = 3;

  longint cycle;
  int     entry_early;
  int     supply_early;

  // writer side
  logic [NUM_PORTS-1:0] admitted_before;
  logic [NUM_PORTS-1:0][CELL_BITS-1:0] cell_before;
  bit     entry_open[NUM_PORTS];
  bit     entry_written[NUM_PORTS];
  logic [CELL_BITS-1:0] left_cell[NUM_PORTS];
  longint left_at[NUM_PORTS];
  longint written_at[NUM_PORTS];
  int     entry_requested[NUM_PORTS];

  // reader side
  typedef enum int {
    SUPPLY_IDLE,
    SUPPLY_RELEASE,
    SUPPLY_LINK,
    SUPPLY_WORD,
    SUPPLY_WAIT
  } supply_phase_t;

  supply_phase_t supply_phase[NUM_PORTS];
  longint released_from[NUM_PORTS];
  longint released_at[NUM_PORTS];
  longint linked_at[NUM_PORTS];
  longint word_at[NUM_PORTS];
  int     supply_word[NUM_PORTS];
  int     words[NUM_PORTS];
  int     taken[NUM_PORTS];
  longint first_take[NUM_PORTS];
  bit     underrun_seen[NUM_PORTS];
  longint check_ready[NUM_PORTS];
  int     check_byte[NUM_PORTS];

  initial begin
    need_checked = 1'b1;
    need_least = '{default: 0};
    if (!$value$plusargs("need_entry_early=%d", entry_early))
      entry_early = 0;
    if (!$value$plusargs("need_supply_early=%d", supply_early))
      supply_early = 0;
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

  // the writer left the next cell, so the entry of the cell before it is due
  function automatic void judge_entry(int port);
    longint deadline;
    longint written;
    int     margin;

    deadline = cycle;
    if (left_at[port] + CELL_CYCLES < deadline)
      deadline = left_at[port] + CELL_CYCLES;
    deadline = deadline - ENTRY_SLACK - entry_early;
    written = entry_written[port] ? written_at[port] : cycle;
    margin = int'(deadline - written);
    record(ENTRY, margin, port, left_at[port],
           entry_written[port]
           ? $sformatf("cell %0d written %0d cycles after the writer left it, %0d of them requested, next cell left after %0d",
                       left_cell[port], written_at[port] - left_at[port], entry_requested[port], cycle - left_at[port])
           : $sformatf("cell %0d not written when the writer left the next cell %0d cycles later, %0d cycles requested",
                       left_cell[port], cycle - left_at[port], entry_requested[port]));
  endfunction

  function automatic void follow_writer(int port);
    if (admitted[port] && admitted_before[port] && bank_cell[port] != cell_before[port]) begin
      if (entry_open[port])
        judge_entry(port);
      entry_open[port] = 1'b1;
      entry_written[port] = 1'b0;
      left_cell[port] = cell_before[port];
      left_at[port] = cycle;
      entry_requested[port] = 0;
    end else if (!admitted[port]) begin
      entry_open[port] = 1'b0;
    end

    // the reference count shares the port with mask 2'b10, the last cell's
    // entry uses 2'b11, so mask 2'b01 on the left cell is the entry itself
    if (entry_open[port] && !entry_written[port] && entry_req[port] && entry_cell[port] == left_cell[port]
        && entry_mask[port] == 2'b01) begin
      entry_requested[port]++;
      if (entry_grant[port]) begin
        entry_written[port] = 1'b1;
        written_at[port] = cycle;
      end
    end
    admitted_before[port] = admitted[port];
    cell_before[port] = bank_cell[port];
  endfunction

  // The reader's next word after a single release is judged against the
  // cycle in which the transmitter takes its first byte, counted from the
  // frame's first byte at one byte every BYTE_CYCLES. Every frame is held to
  // that schedule, so a late byte is an underrun wherever it occurs.
  function automatic void judge_supply(int port);
    longint due;
    int     margin;

    due = first_take[port] + BYTE_CYCLES * 4 * supply_word[port] - supply_early;
    margin = int'(due - (word_at[port] + WORD_PIPE));
    record(SUPPLY, margin, port, released_from[port],
           $sformatf("release granted after %0d cycles, link read %0d later, first word %0d later, bytes out at cycle %0d",
                     released_at[port] - released_from[port], linked_at[port] - released_at[port],
                     word_at[port] - linked_at[port], due + supply_early));
    supply_phase[port] = SUPPLY_IDLE;
  endfunction

  function automatic void follow_reader(int port);
    longint due;

    if (start[port]) begin
      supply_phase[port] = SUPPLY_IDLE;
      words[port] = 0;
      taken[port] = 0;
      underrun_seen[port] = 1'b0;
      check_byte[port] = -1;
    end

    case (supply_phase[port])
      SUPPLY_IDLE:
        if (release_req[port] && !release_count[port]) begin
          supply_phase[port] = SUPPLY_RELEASE;
          released_from[port] = cycle;
        end
      SUPPLY_LINK:
        if (link_grant[port]) begin
          supply_phase[port] = SUPPLY_WORD;
          linked_at[port] = cycle;
        end
      default: begin
      end
    endcase
    if (supply_phase[port] == SUPPLY_RELEASE && release_grant[port]) begin
      supply_phase[port] = SUPPLY_LINK;
      released_at[port] = cycle;
    end

    if (word_req[port] && word_grant[port]) begin
      if (supply_phase[port] == SUPPLY_WORD) begin
        supply_phase[port] = SUPPLY_WAIT;
        supply_word[port] = words[port];
        word_at[port] = cycle;
        check_byte[port] = 4 * words[port];
        check_ready[port] = cycle + WORD_PIPE;
      end
      words[port]++;
    end

    if (byte_take[port]) begin
      if (taken[port] == 0) begin
        first_take[port] = cycle;
      end else begin
        due = first_take[port] + BYTE_CYCLES * taken[port];
        if (cycle != due && !underrun_seen[port]) begin
          underrun_seen[port] = 1'b1;
          fault(SUPPLY, $sformatf("link need: transmit port %0d took byte %0d of its frame at cycle %0d, %0d cycles after it was due",
                                  port, taken[port], cycle, cycle - due));
        end
      end
      if (taken[port] == check_byte[port] && cycle < check_ready[port])
        fault(SUPPLY, $sformatf("link need: transmit port %0d took byte %0d at cycle %0d, before its word could be in the buffer at %0d",
                                port, taken[port], cycle, check_ready[port]));
      taken[port]++;
    end

    // the schedule is known from the frame's first byte on
    if (supply_phase[port] == SUPPLY_WAIT && taken[port] > 0)
      judge_supply(port);
  endfunction

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle = 0;
      admitted_before = '0;
      entry_open = '{default: 0};
      supply_phase = '{default: SUPPLY_IDLE};
      taken = '{default: 0};
      check_byte = '{default: -1};
    end else begin
      cycle++;
      for (int port = 0; port < NUM_PORTS; port++) begin
        follow_writer(port);
        follow_reader(port);
      end
    end
  end

endmodule

`define KOWHAI_WRITERS(name) { \
  u_rx_port7.u_cell_writer.name, u_rx_port6.u_cell_writer.name, u_rx_port5.u_cell_writer.name, \
  u_rx_port4.u_cell_writer.name, u_rx_port3.u_cell_writer.name, u_rx_port2.u_cell_writer.name, \
  u_rx_port1.u_cell_writer.name, u_rx_port0.u_cell_writer.name}
`define KOWHAI_READERS(name) { \
  u_tx_port7.u_frame_reader.name, u_tx_port6.u_frame_reader.name, u_tx_port5.u_frame_reader.name, \
  u_tx_port4.u_frame_reader.name, u_tx_port3.u_frame_reader.name, u_tx_port2.u_frame_reader.name, \
  u_tx_port1.u_frame_reader.name, u_tx_port0.u_frame_reader.name}

bind kowhai_core kowhai_link_need_check u_need_check (
  .clk(clk),
  .rst_n(core_rst_n),
  .admitted(`KOWHAI_WRITERS(admitted)),
  .bank_cell(`KOWHAI_WRITERS(bank_cell)),
  .entry_req(`KOWHAI_WRITERS(link_req)),
  .entry_cell(`KOWHAI_WRITERS(link_cell)),
  .entry_mask(`KOWHAI_WRITERS(link_mask)),
  .entry_grant(`KOWHAI_WRITERS(link_grant)),
  .start(`KOWHAI_READERS(start)),
  .release_req(`KOWHAI_READERS(release_req)),
  .release_count(`KOWHAI_READERS(release_count)),
  .release_grant(`KOWHAI_READERS(release_grant)),
  .link_grant(`KOWHAI_READERS(link_grant)),
  .word_req(`KOWHAI_READERS(read_req)),
  .word_grant(`KOWHAI_READERS(read_grant)),
  .byte_take(`KOWHAI_READERS(byte_take))
);

`undef KOWHAI_WRITERS
`undef KOWHAI_READERS
