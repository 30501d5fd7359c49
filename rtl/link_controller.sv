module link_controller
  import kowhai_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  // receive side cell allocation
  input  logic [NUM_PORTS-1:0] alloc_req,
  input  logic [NUM_PORTS-1:0] alloc_first,
  output logic [NUM_PORTS-1:0] alloc_grant,
  output logic [NUM_PORTS-1:0] alloc_deny,
  output logic [NUM_PORTS-1:0] alloc_early,
  output logic [CELL_BITS-1:0] alloc_cell,
  // receive side link writes
  input  logic [NUM_PORTS-1:0] rx_link_req,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] rx_link_cell,
  input  logic [NUM_PORTS-1:0][15:0] rx_link_data,
  input  logic [NUM_PORTS-1:0][1:0] rx_link_mask,
  output logic [NUM_PORTS-1:0] rx_link_grant,
  // receive side frame end
  input  logic [NUM_PORTS-1:0] end_req,
  input  logic [NUM_PORTS-1:0] end_push,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] end_push_first,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] end_push_last,
  input  logic [NUM_PORTS-1:0][6:0] end_push_cells,
  input  logic [NUM_PORTS-1:0][6:0] end_unused,
  input  logic [NUM_PORTS-1:0][6:0] end_chain_cells,
  output logic [NUM_PORTS-1:0] end_grant,
  output logic done_valid,
  output logic [2:0] done_port,
  output logic [6:0] done_cells,
  // transmit side link reads
  input  logic [NUM_PORTS-1:0] tx_link_req,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] tx_link_cell,
  output logic [NUM_PORTS-1:0] tx_link_grant,
  // transmit side releases
  input  logic [NUM_PORTS-1:0] release_req,
  input  logic [NUM_PORTS-1:0] release_count,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] release_first,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] release_last,
  input  logic [NUM_PORTS-1:0][6:0] release_cells,
  output logic [NUM_PORTS-1:0] release_grant,
  // admission accounting
  input  logic reserve_ok,
  output logic reserve,
  output logic pop,
  output logic push,
  output logic [6:0] push_cells,
  output logic give_back,
  output logic [6:0] give_back_cells,
  output logic deny,
  // link memory
  output logic link_enable,
  output logic link_write,
  output logic [CELL_BITS-1:0] link_address,
  output logic [15:0] link_wdata,
  output logic [15:0] link_wmask,
  input  logic [15:0] link_rdata,
  output logic sweep_done
);

  typedef enum logic [1:0] {
    LIST_IDLE,
    LIST_WAIT,
    LIST_DATA
  } list_phase_t;

  logic [CELL_BITS-1:0] sweep_count;
  logic [CELL_BITS-1:0] head;
  list_phase_t list_phase;
  logic list_rmw;
  logic [NUM_PORTS-1:0] pop_port;
  logic [CELL_BITS-1:0] pop_cell;
  logic [CELL_BITS-1:0] rmw_first;
  logic [CELL_BITS-1:0] rmw_last;
  logic [6:0] rmw_cells;
  logic rmw_zero;

  localparam int START_HOLDOFF = 128;
  localparam logic [6:0] HOLDOFF_CYCLES = 7'(START_HOLDOFF - 1);

  logic list_free;
  logic [NUM_PORTS-1:0] holdoff_running;
  logic holdoff_active;
  logic holdoff_clk;
  logic sweep_clk;
  logic list_clk;
  logic [NUM_PORTS-1:0] first_request;
  logic [NUM_PORTS-1:0] first_request_seen;
  logic [NUM_PORTS-1:0] first_new;
  logic [NUM_PORTS-1:0] first_early;
  logic [NUM_PORTS-1:0] first_candidate;
  logic [NUM_PORTS-1:0][6:0] holdoff_count;
  logic [NUM_PORTS-1:0] next_request;
  logic [NUM_PORTS-1:0] single_request;
  logic [NUM_PORTS-1:0] count_request;
  logic [NUM_PORTS-1:0] first_grant;
  logic [NUM_PORTS-1:0] next_grant;
  logic [NUM_PORTS-1:0] end_choice;
  logic [NUM_PORTS-1:0] single_choice;
  logic [NUM_PORTS-1:0] count_choice;
  logic [2*NUM_PORTS-1:0] release_choice;
  logic [2*NUM_PORTS-1:0] plain_request;
  logic [2*NUM_PORTS-1:0] plain_choice;
  logic start_first;
  logic start_next;
  logic start_end;
  logic start_single;
  logic start_count;
  logic start_release;
  logic phase_write;
  logic list_port;
  logic plain_allowed;

  logic choice_is_end;
  logic choice_push;
  logic choice_rmw;
  logic [CELL_BITS-1:0] choice_first;
  logic [CELL_BITS-1:0] choice_last;
  logic [6:0] choice_cells;
  logic [6:0] choice_unused;
  logic [6:0] choice_chain;
  logic [2:0] choice_port;
  logic plain_is_write;
  logic [CELL_BITS-1:0] plain_cell;
  logic [15:0] plain_data;
  logic [1:0] plain_mask;

  assign list_free = list_phase == LIST_IDLE && sweep_done;
  assign first_request = alloc_req & alloc_first;
  assign next_request = alloc_req & ~alloc_first;
  assign single_request = release_req & ~release_count;
  assign count_request = release_req & release_count;

  // A port's frame start less than START_HOLDOFF cycles after its last
  // accepted one is refused at once, outside the free list's turn. This
  // bounds the first cell allocations and frame ends that any traffic can
  // put ahead of the other requests.
  assign first_new = first_request & ~first_request_seen;
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_holdoff
    assign holdoff_running[port] = holdoff_count[port] != 7'd0;
    assign first_early[port] = first_new[port] && holdoff_running[port];
  end
  assign first_candidate = first_request & ~first_early;

  // free list operations, one at a time, in the order of their deadlines:
  // first cells, frame ends, single cell releases, next cells, then
  // reference count releases, each class in turn among its ports
  assign start_first = list_free && |first_candidate;
  assign start_end = list_free && !(|first_candidate) && |end_req;
  assign start_single = list_free && !(|first_candidate) && !(|end_req) && |single_request;
  assign start_next = list_free && !(|first_candidate) && !(|end_req) && !(|single_request) && |next_request;
  assign start_count = list_free && !(|first_candidate) && !(|end_req) && !(|single_request) && !(|next_request)
                       && |count_request;
  assign start_release = start_end || start_single || start_count;
  assign release_choice = start_end ? {{NUM_PORTS{1'b0}}, end_choice}
                        : start_single ? {single_choice, {NUM_PORTS{1'b0}}}
                        : start_count ? {count_choice, {NUM_PORTS{1'b0}}}
                        : '0;
  assign plain_request = {tx_link_req, rx_link_req};

  assign phase_write = list_phase == LIST_DATA && list_rmw;
  assign rmw_zero = link_rdata[15:12] == 4'd1;

  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_first_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request(first_candidate),
    .advance(start_first),
    .grant(first_grant)
  );

  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_end_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request(end_req),
    .advance(start_end),
    .grant(end_choice)
  );

  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_single_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request(single_request),
    .advance(start_single),
    .grant(single_choice)
  );

  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_next_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request(next_request),
    .advance(start_next),
    .grant(next_grant)
  );

  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_count_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request(count_request),
    .advance(start_count),
    .grant(count_choice)
  );

  // entries and link reads share one round robin, so that a link read waits
  // for at most one entry of each writer
  round_robin_arbiter #(.WIDTH(2*NUM_PORTS)) u_plain_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .request(plain_request),
    .advance(plain_allowed),
    .grant(plain_choice)
  );

  // fields of the chosen release
  always_comb begin
    choice_is_end = |release_choice[NUM_PORTS-1:0];
    choice_push = 1'b0;
    choice_rmw = 1'b0;
    choice_first = '0;
    choice_last = '0;
    choice_cells = 7'd0;
    choice_unused = 7'd0;
    choice_chain = 7'd0;
    choice_port = 3'd0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (release_choice[port]) begin
        choice_push = choice_push | end_push[port];
        choice_first = choice_first | end_push_first[port];
        choice_last = choice_last | end_push_last[port];
        choice_cells = choice_cells | end_push_cells[port];
        choice_unused = choice_unused | end_unused[port];
        choice_chain = choice_chain | end_chain_cells[port];
        choice_port = choice_port | 3'(port);
      end
      if (release_choice[NUM_PORTS+port]) begin
        choice_push = choice_push | !release_count[port];
        choice_rmw = choice_rmw | release_count[port];
        choice_first = choice_first | release_first[port];
        choice_last = choice_last | release_last[port];
        choice_cells = choice_cells | release_cells[port];
      end
    end
  end

  // fields of the chosen plain access
  always_comb begin
    plain_is_write = |plain_choice[NUM_PORTS-1:0];
    plain_cell = '0;
    plain_data = 16'd0;
    plain_mask = 2'b00;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (plain_choice[port]) begin
        plain_cell = plain_cell | rx_link_cell[port];
        plain_data = plain_data | rx_link_data[port];
        plain_mask = plain_mask | rx_link_mask[port];
      end
      if (plain_choice[NUM_PORTS+port]) begin
        plain_cell = plain_cell | tx_link_cell[port];
      end
    end
  end

  assign list_port = !sweep_done || phase_write || (start_first && reserve_ok) || start_next
                     || (start_release && (choice_push || choice_rmw));
  assign plain_allowed = !list_port && sweep_done && |plain_request;
  assign rx_link_grant = plain_allowed ? plain_choice[NUM_PORTS-1:0] : '0;
  assign tx_link_grant = plain_allowed ? plain_choice[2*NUM_PORTS-1:NUM_PORTS] : '0;

  // link memory port
  always_comb begin
    link_enable = 1'b1;
    link_write = 1'b0;
    link_address = head;
    link_wdata = {6'd0, head};
    link_wmask = 16'h03FF;
    if (!sweep_done) begin
      link_write = 1'b1;
      link_address = sweep_count;
      link_wdata = {6'd0, sweep_count + 10'd1};
      link_wmask = 16'hFFFF;
    end else if (phase_write) begin
      link_write = 1'b1;
      if (rmw_zero) begin
        link_address = rmw_last;
      end else begin
        link_address = rmw_first;
        link_wdata = {link_rdata[15:12] - 4'd1, 12'd0};
        link_wmask = 16'hF000;
      end
    end else if ((start_first && reserve_ok) || start_next) begin
      link_address = head;
    end else if (start_release && choice_rmw) begin
      link_address = choice_first;
    end else if (start_release && choice_push) begin
      link_write = 1'b1;
      link_address = choice_last;
    end else if (plain_allowed) begin
      link_write = plain_is_write;
      link_address = plain_cell;
      link_wdata = plain_data;
      link_wmask = {{4{plain_mask[1]}}, {12{plain_mask[0]}}};
    end else begin
      link_enable = 1'b0;
    end
  end

  // allocation results
  assign alloc_grant = list_phase == LIST_DATA && !list_rmw ? pop_port : '0;
  assign alloc_cell = pop_cell;
  assign alloc_deny = (start_first && !reserve_ok ? first_grant : '0) | first_early;
  assign alloc_early = first_early;
  assign release_grant = start_release ? release_choice[2*NUM_PORTS-1:NUM_PORTS] : '0;
  assign end_grant = start_release ? release_choice[NUM_PORTS-1:0] : '0;

  // accounting
  assign reserve = start_first && reserve_ok;
  assign pop = (start_first && reserve_ok) || start_next;
  assign deny = start_first && !reserve_ok;
  assign push = (phase_write && rmw_zero) || (start_release && choice_push);
  assign push_cells = phase_write ? rmw_cells : choice_cells;
  assign give_back = start_release && choice_is_end;
  assign give_back_cells = choice_unused;

  // frame start holdoff
  assign holdoff_active = |first_request || |first_request_seen || |holdoff_running;

  kowhai_clock_gate u_holdoff_gate (
    .clk(clk),
    .enable(holdoff_active),
    .test_enable(scan_enable),
    .gated_clk(holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_request_seen <= '0;
      holdoff_count <= '0;
    end else begin
      first_request_seen <= first_request & ~first_early;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (first_new[port] && !first_early[port]) begin
          holdoff_count[port] <= HOLDOFF_CYCLES;
        end else if (holdoff_running[port]) begin
          holdoff_count[port] <= holdoff_count[port] - 7'd1;
        end
      end
    end
  end

  // initialization sweep links every cell to the next
  kowhai_clock_gate u_sweep_gate (
    .clk(clk),
    .enable(!sweep_done),
    .test_enable(scan_enable),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_count <= sweep_count + 10'd1;
      if (sweep_count == '1) begin
        sweep_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= start_release && choice_is_end;
    end
  end

  // Free list operation registers. Every operation starts from a request in
  // the idle phase, so the gate opens on any request, which keeps its enable
  // off the long path through the arbiters.
  kowhai_clock_gate u_list_gate (
    .clk(clk),
    .enable(list_phase != LIST_IDLE || |alloc_req || |end_req || |release_req),
    .test_enable(scan_enable),
    .gated_clk(list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      list_phase <= LIST_IDLE;
      list_rmw <= 1'b0;
      pop_port <= '0;
      pop_cell <= '0;
      rmw_first <= '0;
      rmw_last <= '0;
      rmw_cells <= 7'd0;
      done_port <= 3'd0;
      done_cells <= 7'd0;
    end else begin
      case (list_phase)
        LIST_IDLE: begin
          if ((start_first && reserve_ok) || start_next) begin
            list_phase <= LIST_WAIT;
            list_rmw <= 1'b0;
            pop_port <= start_first ? first_grant : next_grant;
            pop_cell <= head;
          end else if (start_release && choice_rmw) begin
            list_phase <= LIST_WAIT;
            list_rmw <= 1'b1;
            rmw_first <= choice_first;
            rmw_last <= choice_last;
            rmw_cells <= choice_cells;
          end else if (start_release && choice_push) begin
            head <= choice_first;
          end
          if (start_release && choice_is_end) begin
            done_port <= choice_port;
            done_cells <= choice_chain;
          end
        end

        LIST_WAIT: begin
          list_phase <= LIST_DATA;
        end

        LIST_DATA: begin
          list_phase <= LIST_IDLE;
          if (!list_rmw) begin
            head <= link_rdata[CELL_BITS-1:0];
          end else if (rmw_zero) begin
            head <= rmw_first;
          end
        end

        default: begin
          list_phase <= LIST_IDLE;
        end
      endcase
    end
  end

  // link service bounds
  localparam int ENTRY_BOUND = 100;
  localparam int READ_BOUND = 89;
  localparam int FIRST_BOUND = 25;
  localparam int END_BOUND = 30;
  localparam int SINGLE_BOUND = 49;
  localparam int NEXT_BOUND = 76;
  localparam int COUNT_BOUND = 191;

  // HELD(x, n) gives the bits of x set in this cycle and in each of the n
  // cycles before it, for n from 17 to 272, and BEFORE(x, n) those set in each
  // of the n cycles before. Blocks of 17 cycles, 16 apart, make up the window,
  // the last one moved back to end at n. The checks use sampled values, since
  // wait counters would add cells, and macros, since synthesis refuses a let
  // whose argument goes on to another let.
`define TAPS2(x, k) ($past(x, k) & $past(x, (k) + 1))
`define TAPS4(x, k) (`TAPS2(x, k) & `TAPS2(x, (k) + 2))
`define TAPS8(x, k) (`TAPS4(x, k) & `TAPS4(x, (k) + 4))
`define TAPS16(x, k) (`TAPS8(x, k) & `TAPS8(x, (k) + 8))
`define BLOCK(x) ((x) & `TAPS16(x, 1))
`define BACK(x, d, n) $past(`BLOCK(x), (d) < (n) - 16 ? (d) : (n) - 16)
`define BACK2(x, d, n) (`BACK(x, d, n) & `BACK(x, (d) + 16, n))
`define BACK4(x, d, n) (`BACK2(x, d, n) & `BACK2(x, (d) + 32, n))
`define BACK8(x, d, n) (`BACK4(x, d, n) & `BACK4(x, (d) + 64, n))
`define BACK16(x, d, n) (`BACK8(x, d, n) & `BACK8(x, (d) + 128, n))
`define HELD(x, n) (`BLOCK(x) & `BACK16(x, 16, n))
`define BEFORE(x, n) $past(`HELD(x, (n) - 1))

  let waiting(request, grant) = {NUM_PORTS{sweep_done}} & request & ~grant;

  // Frame starts that restart the holdoff. deny is shared by the ports, so a
  // refusal in the cycle of another port's deny counts as one for lack of
  // cells, which can only weaken the refusal check.
  let first_start = first_request & ~$past(first_request);
  let accepted = first_start & ~alloc_deny;
  let restarted = first_start & (~alloc_deny | {NUM_PORTS{deny}});

  // Every request that a check follows goes into one vector, a slot of ports
  // each, so the simulator keeps one line of sampled values. Its cost grows
  // with the longest bound, not with the number of checks.
  localparam int FIRST = 0;
  localparam int END = 1;
  localparam int SINGLE = 2;
  localparam int NEXT = 3;
  localparam int COUNT = 4;
  localparam int ENTRY = 5;
  localparam int READ = 6;
  localparam int NOT_ACCEPTED = 7;
  localparam int NOT_RESTARTED = 8;

  let followed = {~restarted, ~accepted, waiting(tx_link_req, tx_link_grant), waiting(rx_link_req, rx_link_grant),
                  waiting(count_request, release_grant), waiting(next_request, alloc_grant),
                  waiting(single_request, release_grant), waiting(end_req, end_grant),
                  waiting(first_request, alloc_grant | alloc_deny)};
  let slot(v, s) = v[s * NUM_PORTS +: NUM_PORTS];

  // The checks start with the free list, after the sweep. Until the first
  // reset the four-state simulator holds every register at X.
  default clocking @(posedge clk); endclocking
  default disable iff (sweep_done !== 1'b1);

  // A plain access that drops its request and raises it again starts a new
  // window here, so only its longest unbroken wait is held to the bound.
  a_first: assert property (slot(`HELD(followed, FIRST_BOUND), FIRST) == '0);
  a_end: assert property (slot(`HELD(followed, END_BOUND), END) == '0);
  a_single: assert property (slot(`HELD(followed, SINGLE_BOUND), SINGLE) == '0);
  a_next: assert property (slot(`HELD(followed, NEXT_BOUND), NEXT) == '0);
  a_count: assert property (slot(`HELD(followed, COUNT_BOUND), COUNT) == '0);
  a_entry: assert property (slot(`HELD(followed, ENTRY_BOUND), ENTRY) == '0);
  a_read: assert property (slot(`HELD(followed, READ_BOUND), READ) == '0);

  // frame start holdoff, whose sampled values the sweep clears after a reset
  a_early: assert property ((first_start & ~alloc_deny
                             & ~slot(`BEFORE(followed, START_HOLDOFF - 1), NOT_ACCEPTED)) == '0);
  a_refused: assert property ((first_start & alloc_deny & ~{NUM_PORTS{deny}}
                               & slot(`BEFORE(followed, START_HOLDOFF - 1), NOT_RESTARTED)) == '0);

`undef BEFORE
`undef HELD
`undef BACK16
`undef BACK8
`undef BACK4
`undef BACK2
`undef BACK
`undef BLOCK
`undef TAPS16
`undef TAPS8
`undef TAPS4
`undef TAPS2

endmodule
