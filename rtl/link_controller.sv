module link_controller
  import kowhai_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // receive side cell allocation
  input  logic [NUM_PORTS-1:0] alloc_req,
  input  logic [NUM_PORTS-1:0] alloc_first,
  output logic [NUM_PORTS-1:0] alloc_grant,
  output logic [NUM_PORTS-1:0] alloc_deny,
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

  logic list_free;
  logic [NUM_PORTS-1:0] first_request;
  logic [NUM_PORTS-1:0] next_request;
  logic [NUM_PORTS-1:0] first_grant;
  logic [NUM_PORTS-1:0] next_grant;
  logic [2*NUM_PORTS-1:0] release_request;
  logic [2*NUM_PORTS-1:0] release_choice;
  logic [2*NUM_PORTS-1:0] plain_request;
  logic [2*NUM_PORTS-1:0] plain_choice;
  logic start_first;
  logic start_next;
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
  assign release_request = {release_req, end_req};
  assign plain_request = {tx_link_req, rx_link_req};

  // free list operations, one at a time: a pop reads the head's link and
  // takes the new head two cycles later, a reference count update reads,
  // decrements and writes back with the list held, so nothing interleaves
  assign start_first = list_free && |first_request;
  assign start_next = list_free && !(|first_request) && |next_request;
  assign start_release = list_free && !(|first_request) && !(|next_request) && |release_request;
  assign phase_write = list_phase == LIST_DATA && list_rmw;
  assign rmw_zero = link_rdata[15:12] == 4'd1;

  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_first_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(first_request),
    .advance(start_first),
    .grant(first_grant)
  );

  round_robin_arbiter #(.WIDTH(NUM_PORTS)) u_next_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(next_request),
    .advance(start_next),
    .grant(next_grant)
  );

  round_robin_arbiter #(.WIDTH(2 * NUM_PORTS)) u_release_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(release_request),
    .advance(start_release),
    .grant(release_choice)
  );

  round_robin_arbiter #(.WIDTH(2 * NUM_PORTS)) u_plain_arbiter (
    .clk(clk),
    .rst_n(rst_n),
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
  assign alloc_deny = start_first && !reserve_ok ? first_grant : '0;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
      head <= '0;
      list_phase <= LIST_IDLE;
      list_rmw <= 1'b0;
      pop_port <= '0;
      pop_cell <= '0;
      rmw_first <= '0;
      rmw_last <= '0;
      rmw_cells <= 7'd0;
      done_valid <= 1'b0;
      done_port <= 3'd0;
      done_cells <= 7'd0;
    end else begin
      done_valid <= 1'b0;

      // initialization sweep links every cell to the next
      if (!sweep_done) begin
        sweep_count <= sweep_count + 10'd1;
        if (sweep_count == '1) begin
          sweep_done <= 1'b1;
        end
      end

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
            done_valid <= 1'b1;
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

endmodule
