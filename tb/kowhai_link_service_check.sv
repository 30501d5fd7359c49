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
  // from one grant to the next, since a writer drops its link request while
  // a word of its next cell waits for the bank.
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
