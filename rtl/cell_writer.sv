module cell_writer
  import kowhai_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  // frame from the receiver
  input  logic frame_start,
  input  logic byte_valid,
  input  logic [7:0] byte_data,
  input  logic frame_stop,
  input  logic frame_error,
  input  logic frame_inverted_good,
  input  logic outcome_valid,
  input  logic [3:0] outcome_count,
  output logic admitted,
  output logic denied,
  output logic busy,
  output logic [CELL_BITS-1:0] first_cell,
  // cell allocation
  output logic alloc_req,
  output logic alloc_first,
  input  logic alloc_grant,
  input  logic alloc_deny,
  input  logic [CELL_BITS-1:0] alloc_cell,
  // bank writes
  output logic bank_req,
  output logic [1:0] bank_index,
  output logic [CELL_BITS-1:0] bank_cell,
  output logic [31:0] bank_data,
  input  logic bank_grant,
  // link writes
  output logic link_req,
  output logic [CELL_BITS-1:0] link_cell,
  output logic [15:0] link_data,
  output logic [1:0] link_mask,
  input  logic link_grant,
  // frame end
  output logic end_req,
  output logic end_push,
  output logic [CELL_BITS-1:0] end_push_first,
  output logic [CELL_BITS-1:0] end_push_last,
  output logic [6:0] end_push_cells,
  output logic [6:0] end_unused,
  output logic [6:0] end_chain_cells,
  input  logic end_grant,
  // progress seen by the frame readers
  output logic write_active,
  output logic [CELL_BITS-1:0] write_cell
);

  localparam logic [6:0] FRAME_CELLS = 7'(MAX_FRAME_CELLS);

  typedef enum logic [2:0] {
    IDLE,
    START,
    RUN,
    FLUSH,
    TRAILER,
    RELEASE
  } state_t;

  state_t state;
  logic stopped;
  logic error_flag;
  logic inverted_good_flag;
  logic outcome_seen;
  logic [3:0] reference_count;
  logic count_pending;
  logic [CELL_BITS-1:0] current_cell;
  logic [CELL_BITS-1:0] next_cell;
  logic next_valid;
  logic [6:0] cells;
  logic [4:0] cell_bytes;
  logic [7:0] lane_data [4];
  logic word_pending;
  logic link_pending;
  logic [CELL_BITS-1:0] link_address;
  logic [15:0] link_word;
  logic [1:0] link_word_mask;
  logic trailer_used;
  logic accepted;
  logic take_byte;
  logic flush_ready;
  logic want_next;
  logic [3:0] lane_write;
  logic cell_change;
  logic cell_clk;
  logic position_clk;

  assign accepted = reference_count != 4'd0;
  assign take_byte = byte_valid && (state == START || state == RUN) && !stopped;
  assign cell_change = take_byte && cell_bytes == 5'd16;
  assign busy = state != IDLE;
  assign admitted = state == RUN || state == FLUSH || state == TRAILER || state == RELEASE;
  assign write_active = admitted;

  // a cell's link entry is final only when the reader may pass it; the
  // first cell also waits for its reference count
  always_comb begin
    if (count_pending) begin
      write_cell = first_cell;
    end else if (link_pending) begin
      write_cell = link_address;
    end else begin
      write_cell = current_cell;
    end
  end

  // bank write of the word just completed
  assign bank_req = word_pending && admitted;
  assign bank_cell = current_cell;
  assign bank_data = {lane_data[3], lane_data[2], lane_data[1], lane_data[0]};

  // link port: reference count first, then the pending entry; the entry
  // need not wait for the next cell's words, because the bank grants the
  // left cell's last word by the edge that leaves the cell
  assign link_req = count_pending || link_pending;
  assign link_cell = count_pending ? first_cell : link_address;
  assign link_data = count_pending ? {reference_count, 12'd0} : link_word;
  assign link_mask = count_pending ? 2'b10 : link_word_mask;

  // frame end: return the spare cell, or the whole chain of a frame that no
  // queue took, and the unused part of the reservation
  assign end_req = state == RELEASE && !link_pending && !count_pending;
  assign end_push = accepted ? (next_valid && !trailer_used) : 1'b1;
  assign end_push_first = accepted ? next_cell : first_cell;
  assign end_push_last = (accepted || next_valid) ? next_cell : current_cell;
  assign end_push_cells = accepted ? 7'd1 : cells + {6'd0, next_valid};
  assign end_unused = FRAME_CELLS - cells - {6'd0, next_valid};
  assign end_chain_cells = cells + {6'd0, trailer_used};

  assign flush_ready = !word_pending && !link_pending && outcome_seen && !alloc_req;
  assign want_next = !next_valid && !alloc_req && cells < FRAME_CELLS
                     && (state == RUN || (state == FLUSH && cells == 7'd1 && outcome_seen && accepted));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      stopped <= 1'b0;
      error_flag <= 1'b0;
      inverted_good_flag <= 1'b0;
      outcome_seen <= 1'b0;
      count_pending <= 1'b0;
      next_valid <= 1'b0;
      word_pending <= 1'b0;
      link_pending <= 1'b0;
      trailer_used <= 1'b0;
      alloc_req <= 1'b0;
      alloc_first <= 1'b0;
      denied <= 1'b0;
    end else begin
      denied <= 1'b0;

      // allocation requests and results
      if (state == IDLE && frame_start) begin
        state <= START;
        alloc_req <= 1'b1;
        alloc_first <= 1'b1;
        stopped <= 1'b0;
        error_flag <= 1'b0;
        inverted_good_flag <= 1'b0;
        word_pending <= 1'b0;
        outcome_seen <= 1'b0;
        count_pending <= 1'b0;
        next_valid <= 1'b0;
        trailer_used <= 1'b0;
      end else if (alloc_deny) begin
        alloc_req <= 1'b0;
        denied <= 1'b1;
        state <= IDLE;
      end else if (alloc_grant) begin
        alloc_req <= 1'b0;
        if (state == START) begin
          // a stop on the grant's own edge counts too, or the writer would
          // wait in RUN for a stop that has passed
          state <= (stopped || frame_stop) ? FLUSH : RUN;
        end else begin
          next_valid <= 1'b1;
        end
      end else if (want_next) begin
        alloc_req <= 1'b1;
        alloc_first <= 1'b0;
      end

      // byte lanes of the current word; the grant of the previous word can
      // fall in the cycle of the next word's first byte
      if (bank_grant) begin
        word_pending <= 1'b0;
      end
      if (take_byte) begin
        if (cell_bytes == 5'd16) begin
          next_valid <= 1'b0;
          link_pending <= 1'b1;
        end else if (cell_bytes[1:0] == 2'd3) begin
          word_pending <= 1'b1;
        end
      end

      // lookup outcome
      if (outcome_valid) begin
        outcome_seen <= 1'b1;
        count_pending <= outcome_count != 4'd0;
      end else if (link_grant && count_pending) begin
        count_pending <= 1'b0;
      end

      if (link_grant && !count_pending) begin
        link_pending <= 1'b0;
      end

      // end of the frame: flush a partial word
      if (frame_stop && (state == START || state == RUN) && !stopped) begin
        stopped <= 1'b1;
        error_flag <= frame_error;
        inverted_good_flag <= frame_inverted_good;
        if (state == RUN) begin
          state <= FLUSH;
        end
        if (cell_bytes[1:0] != 2'd0) begin
          word_pending <= 1'b1;
        end
      end

      case (state)
        FLUSH: begin
          if (flush_ready) begin
            if (accepted && cells == 7'd1) begin
              if (next_valid) begin
                link_pending <= 1'b1;
                state <= TRAILER;
              end
            end else if (accepted) begin
              link_pending <= 1'b1;
              state <= RELEASE;
            end else begin
              if (next_valid) begin
                link_pending <= 1'b1;
              end
              state <= RELEASE;
            end
          end
        end

        TRAILER: begin
          if (!link_pending) begin
            link_pending <= 1'b1;
            trailer_used <= 1'b1;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (end_grant) begin
            state <= IDLE;
            outcome_seen <= 1'b0;
            next_valid <= 1'b0;
            trailer_used <= 1'b0;
            stopped <= 1'b0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // cell, link entry and count registers load a few times a cell
  // ("A Design of Low-Power 8-bit Microcontroller", section II.4)
  kowhai_clock_gate u_cell_gate (
    .clk(clk),
    .enable(frame_start || alloc_grant || outcome_valid || cell_change
            || state == FLUSH || state == TRAILER || state == RELEASE),
    .test_enable(scan_enable),
    .gated_clk(cell_clk)
  );

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_count <= 4'd0;
      first_cell <= '0;
      current_cell <= '0;
      next_cell <= '0;
      cells <= 7'd0;
      link_address <= '0;
      link_word <= 16'd0;
      link_word_mask <= 2'b00;
    end else begin
      if (state == IDLE && frame_start) begin
        cells <= 7'd0;
        reference_count <= 4'd0;
      end else if (alloc_grant && !alloc_deny) begin
        if (state == START) begin
          first_cell <= alloc_cell;
          current_cell <= alloc_cell;
          cells <= 7'd1;
        end else begin
          next_cell <= alloc_cell;
        end
      end

      if (cell_change) begin
        current_cell <= next_cell;
        cells <= cells + 7'd1;
        link_address <= current_cell;
        link_word <= {6'd0, next_cell};
        link_word_mask <= 2'b01;
      end

      if (outcome_valid) begin
        reference_count <= outcome_count;
      end

      case (state)
        FLUSH: begin
          if (flush_ready) begin
            if (accepted && cells == 7'd1) begin
              if (next_valid) begin
                link_address <= first_cell;
                link_word <= {4'd0, 1'b1, 1'b0, next_cell};
                link_word_mask <= 2'b01;
              end
            end else if (accepted) begin
              link_address <= current_cell;
              link_word <= {cell_bytes[3:0], error_flag, 1'b1, inverted_good_flag, 9'd0};
              link_word_mask <= 2'b11;
            end else if (next_valid) begin
              link_address <= current_cell;
              link_word <= {6'd0, next_cell};
              link_word_mask <= 2'b01;
            end
          end
        end

        // frame ended inside its first cell: the spare cell becomes an
        // empty errored last cell that carries the byte count
        TRAILER: begin
          if (!link_pending) begin
            link_address <= next_cell;
            link_word <= {cell_bytes[3:0], 1'b1, 1'b1, inverted_good_flag, 9'd0};
            link_word_mask <= 2'b11;
          end
        end

        RELEASE: begin
          if (end_grant) begin
            reference_count <= 4'd0;
            cells <= 7'd0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // byte position in the cell and word
  kowhai_clock_gate u_position_gate (
    .clk(clk),
    .enable(frame_start || take_byte || frame_stop || state == RELEASE),
    .test_enable(scan_enable),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_bytes <= 5'd0;
      bank_index <= 2'd0;
    end else begin
      if (state == IDLE && frame_start) begin
        cell_bytes <= 5'd0;
      end

      if (take_byte) begin
        if (cell_bytes == 5'd16) begin
          cell_bytes <= 5'd1;
        end else begin
          cell_bytes <= cell_bytes + 5'd1;
          if (cell_bytes[1:0] == 2'd3) begin
            bank_index <= cell_bytes[3:2];
          end
        end
      end

      if (frame_stop && (state == START || state == RUN) && !stopped && cell_bytes[1:0] != 2'd0) begin
        bank_index <= cell_bytes[3:2];
      end

      if (state == RELEASE && end_grant) begin
        cell_bytes <= 5'd0;
      end
    end
  end

  // byte lanes load on clocks of their own
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_clk;
    logic [7:0] lane_stored;

    assign lane_write[lane] = take_byte && (cell_bytes == 5'd16 ? lane == 0 : cell_bytes[1:0] == 2'(lane));

    kowhai_clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_write[lane]),
      .test_enable(scan_enable),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_stored <= 8'd0;
      end else begin
        lane_stored <= byte_data;
      end
    end

    assign lane_data[lane] = lane_stored;
  end

endmodule
