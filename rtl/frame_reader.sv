module frame_reader
  import kowhai_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic start,
  input  logic [CELL_BITS-1:0] start_cell,
  input  logic [2:0] start_source,
  output logic busy,
  // receive side progress
  input  logic [NUM_PORTS-1:0] write_active,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] write_cell,
  // link reads
  output logic link_req,
  output logic [CELL_BITS-1:0] link_cell,
  input  logic link_grant,
  input  logic [15:0] link_data,
  // word reads
  output logic read_req,
  output logic [1:0] read_bank,
  output logic [CELL_BITS-1:0] read_cell,
  input  logic read_grant,
  input  logic [31:0] read_data,
  // data_cell release
  output logic release_req,
  output logic release_count,
  output logic [CELL_BITS-1:0] release_first,
  output logic [CELL_BITS-1:0] release_last,
  output logic [6:0] release_cells,
  input  logic release_grant,
  // bytes to the transmitter
  output logic byte_ready,
  output logic [7:0] byte_data,
  output logic byte_last,
  input  logic byte_take,
  // frame complete, for the queue data_cell count
  output logic finish_valid,
  output logic [6:0] finish_cells
);

  typedef enum logic [3:0] {
    IDLE,
    LINK,
    LINK_WAIT,
    TRAILER,
    TRAILER_WAIT,
    WORDS,
    RELEASE,
    RELEASE_TRAILER,
    FINISH
  } state_t;

  state_t state;
  logic [2:0] source;
  logic [CELL_BITS-1:0] first_cell;
  logic [CELL_BITS-1:0] data_cell;
  logic [CELL_BITS-1:0] next_cell;
  logic [CELL_BITS-1:0] trailer_cell;
  logic trailer_mode;
  logic unicast;
  logic last_cell;
  logic frame_error;
  logic frame_inverted_good;
  logic [4:0] last_bytes;
  logic [2:0] word_index;
  logic [2:0] word_total;
  logic [6:0] cells;
  logic [1:0] link_pipe;
  logic [1:0] read_pipe;
  logic [1:0][4:0] read_tag;
  logic [1:0] outstanding;

  // link entry of the next cell, read while this cell's words are read
  logic ahead_wait;
  logic ahead_valid;
  logic [15:0] ahead_link;

  // single release of a cell that the reader has left
  logic release_pending;
  logic [CELL_BITS-1:0] release_cell;

  // word buffer, two entries
  logic [1:0][31:0] buffer_data;
  logic [1:0][1:0] buffer_last_lane;
  logic [1:0] buffer_last;
  logic [1:0] buffer_error;
  logic [1:0] buffer_inverted_good;
  logic [1:0] buffer_count;
  logic buffer_head;
  logic buffer_tail;
  logic [1:0] lane;

  logic blocked;
  logic fetch;
  logic [CELL_BITS-1:0] check_cell;
  logic [15:0] cell_link;
  logic [4:0] link_bytes;
  logic [2:0] link_words;
  logic [4:0] word_bytes;
  logic cell_word;
  logic final_word;
  logic head_final_byte;
  logic cell_load;
  logic cell_clk;
  logic read_clk;

  // never pass the receive side: a data_cell is read only after its writer has
  // moved on and its link entry is final
  assign check_cell = state == TRAILER ? trailer_cell : (state == WORDS ? next_cell : data_cell);
  assign blocked = write_active[source] && write_cell[source] == check_cell;

  // the next cell's link entry is read as soon as this cell's is known, so
  // that it has this cell's words to arrive in
  assign fetch = state == WORDS && !last_cell && !ahead_valid && !ahead_wait;
  assign link_req = (state == LINK || state == TRAILER || fetch) && !blocked;
  assign link_cell = check_cell;

  // byte count 0 stands for a full data_cell
  assign cell_link = state == WORDS ? ahead_link : link_data;
  assign link_bytes = cell_link[15:12] == 4'd0 ? 5'd16 : {1'b0, cell_link[15:12]};
  assign link_words = link_bytes[4:2] + {2'd0, link_bytes[1:0] != 2'd0};

  // one release waits at a time, so a cell's last word waits for the release
  // of the cell before it, and the last cell's release for both
  assign cell_word = word_index == word_total - 3'd1;
  assign read_req = state == WORDS && word_index != word_total && ({1'b0, buffer_count} + {1'b0, outstanding}) < 3'd2
                    && !(release_pending && cell_word && !last_cell);
  assign read_bank = word_index[1:0];
  assign read_cell = data_cell;
  assign word_bytes = last_bytes - {word_index[1:0], 2'b00};
  assign final_word = last_cell && cell_word;

  assign release_req = release_pending || state == RELEASE || state == RELEASE_TRAILER || (state == FINISH && !unicast);
  assign release_count = state == FINISH;
  assign release_first = release_pending ? release_cell
                       : state == RELEASE_TRAILER ? trailer_cell
                       : state == FINISH ? first_cell
                       : data_cell;
  assign release_last = release_pending ? release_cell
                      : state == RELEASE ? data_cell
                      : trailer_mode ? trailer_cell
                      : data_cell;
  assign release_cells = state == FINISH ? cells : 7'd1;

  assign finish_valid = state == FINISH && (unicast || release_grant);
  assign finish_cells = cells;

  assign busy = state != IDLE || outstanding != 2'd0 || buffer_count != 2'd0;

  // byte output from the head word; the last byte of an errored frame is
  // inverted so that the listener sees a bad FCS, or, where the receive check
  // found that inverting it gives a good FCS, only its bit 0 is inverted.
  // CRC-32 finds every error within one byte, so the two changes can't both
  // give a good FCS.
  assign byte_ready = buffer_count != 2'd0;
  assign head_final_byte = buffer_last[buffer_head] && lane == buffer_last_lane[buffer_head];
  assign byte_last = head_final_byte;
  assign byte_data = buffer_data[buffer_head][8*lane +: 8]
                     ^ (head_final_byte && buffer_error[buffer_head]
                        ? (buffer_inverted_good[buffer_head] ? 8'h01 : 8'hFF) : 8'h00);

  // cell and frame registers
  // ("Power-Minimized Embedded Core Generation from MDL", section 3.3)
  assign cell_load = start || link_pipe[1]
                     || (state != IDLE && (state != WORDS || (word_index == word_total && (ahead_valid || last_cell))));

  kowhai_clock_gate u_cell_gate (
    .clk(clk),
    .enable(cell_load),
    .test_enable(scan_enable),
    .gated_clk(cell_clk)
  );

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      source <= 3'd0;
      first_cell <= '0;
      data_cell <= '0;
      next_cell <= '0;
      trailer_cell <= '0;
      trailer_mode <= 1'b0;
      unicast <= 1'b0;
      last_cell <= 1'b0;
      frame_error <= 1'b0;
      frame_inverted_good <= 1'b0;
      last_bytes <= 5'd0;
      word_total <= 3'd0;
      cells <= 7'd0;
      ahead_link <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LINK;
            source <= start_source;
            first_cell <= start_cell;
            data_cell <= start_cell;
            trailer_mode <= 1'b0;
            unicast <= 1'b0;
            cells <= 7'd0;
          end
        end

        LINK: begin
          if (link_grant) begin
            state <= LINK_WAIT;
          end
        end

        LINK_WAIT: begin
          if (link_pipe[1]) begin
            cells <= cells + 7'd1;
            unicast <= link_data[15:12] == 4'd1;
            if (link_data[11]) begin
              trailer_cell <= link_data[CELL_BITS-1:0];
              trailer_mode <= 1'b1;
              state <= TRAILER;
            end else begin
              next_cell <= link_data[CELL_BITS-1:0];
              last_cell <= link_data[10];
              frame_error <= link_data[11];
              frame_inverted_good <= link_data[10] && link_data[9];
              last_bytes <= link_data[10] ? link_bytes : 5'd16;
              word_total <= link_data[10] ? link_words : 3'd4;
              state <= WORDS;
            end
          end
        end

        // the frame ended inside its first data_cell: the byte count sits in
        // the empty last data_cell
        TRAILER: begin
          if (link_grant) begin
            state <= TRAILER_WAIT;
          end
        end

        TRAILER_WAIT: begin
          if (link_pipe[1]) begin
            cells <= cells + 7'd1;
            last_cell <= 1'b1;
            frame_error <= 1'b1;
            frame_inverted_good <= link_data[9];
            last_bytes <= link_bytes;
            word_total <= link_words;
            state <= WORDS;
          end
        end

        WORDS: begin
          if (ahead_wait && link_pipe[1]) begin
            ahead_link <= link_data;
            cells <= cells + 7'd1;
          end

          // on to the next cell once its link entry is in
          if (word_index == word_total) begin
            if (last_cell) begin
              if (!release_pending) begin
                state <= unicast ? RELEASE : FINISH;
              end
            end else if (ahead_valid) begin
              data_cell <= next_cell;
              next_cell <= ahead_link[CELL_BITS-1:0];
              last_cell <= ahead_link[10];
              frame_error <= ahead_link[11];
              frame_inverted_good <= ahead_link[10] && ahead_link[9];
              last_bytes <= ahead_link[10] ? link_bytes : 5'd16;
              word_total <= ahead_link[10] ? link_words : 3'd4;
            end
          end
        end

        // unicast frames give back the last data_cell once its words are read
        RELEASE: begin
          if (release_grant) begin
            state <= trailer_mode ? RELEASE_TRAILER : FINISH;
          end
        end

        RELEASE_TRAILER: begin
          if (release_grant) begin
            state <= FINISH;
          end
        end

        // a frame with several queues drops its reference; the last one
        // returns the chain
        FINISH: begin
          if (unicast || release_grant) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 3'd0;
      link_pipe <= 2'd0;
      read_pipe <= 2'd0;
      outstanding <= 2'd0;
      ahead_wait <= 1'b0;
      ahead_valid <= 1'b0;
      release_pending <= 1'b0;
      buffer_count <= 2'd0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      lane <= 2'd0;
    end else begin
      link_pipe <= {link_pipe[0], link_grant};
      read_pipe <= {read_pipe[0], read_grant};

      case (state)
        LINK_WAIT: begin
          if (link_pipe[1] && !link_data[11]) begin
            word_index <= 3'd0;
          end
        end

        TRAILER_WAIT: begin
          if (link_pipe[1]) begin
            word_index <= 3'd0;
          end
        end

        WORDS: begin
          if (read_req && read_grant) begin
            word_index <= word_index + 3'd1;
          end
          if (link_grant) begin
            ahead_wait <= 1'b1;
          end
          if (ahead_wait && link_pipe[1]) begin
            ahead_wait <= 1'b0;
            ahead_valid <= 1'b1;
          end
          if (word_index == word_total && !last_cell && ahead_valid) begin
            word_index <= 3'd0;
            ahead_valid <= 1'b0;
          end
        end

        default: ;
      endcase

      if (read_req && read_grant && cell_word && unicast && !last_cell) begin
        release_pending <= 1'b1;
      end else if (release_pending && release_grant) begin
        release_pending <= 1'b0;
      end

      if (read_req && read_grant && !read_pipe[1]) begin
        outstanding <= outstanding + 2'd1;
      end else if (!(read_req && read_grant) && read_pipe[1]) begin
        outstanding <= outstanding - 2'd1;
      end

      if (read_pipe[1]) begin
        buffer_tail <= !buffer_tail;
      end

      if (byte_take) begin
        if (lane == buffer_last_lane[buffer_head]) begin
          lane <= 2'd0;
          buffer_head <= !buffer_head;
        end else begin
          lane <= lane + 2'd1;
        end
      end

      if (read_pipe[1] && !(byte_take && lane == buffer_last_lane[buffer_head])) begin
        buffer_count <= buffer_count + 2'd1;
      end else if (!read_pipe[1] && byte_take && lane == buffer_last_lane[buffer_head]) begin
        buffer_count <= buffer_count - 2'd1;
      end
    end
  end

  // word read tags and released cell
  kowhai_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_req || read_pipe[0]),
    .test_enable(scan_enable),
    .gated_clk(read_clk)
  );

  // read_tag[1] is clocked only in the cycle after a grant, which is the only
  // cycle in which read_tag[0] can have changed
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= '0;
      release_cell <= '0;
    end else begin
      // word reads in flight, tagged with their byte count and end flags
      if (read_req && read_grant) begin
        read_tag[0] <= {final_word && frame_error && frame_inverted_good, final_word && frame_error, final_word,
                        word_bytes > 5'd3 || !final_word ? 2'd3 : word_bytes[1:0] - 2'd1};
      end
      read_tag[1] <= read_tag[0];

      // unicast frames give back each data_cell but the last once its last
      // word is asked for, while the reader goes on to the next one
      if (read_req && read_grant && cell_word && unicast && !last_cell) begin
        release_cell <= data_cell;
      end
    end
  end

  // word buffer entries load on clocks of their own
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clk;
    logic [36:0] entry_stored;

    kowhai_clock_gate u_entry_gate (
      .clk(clk),
      .enable(read_pipe[1] && buffer_tail == 1'(entry)),
      .test_enable(scan_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_stored <= 37'd0;
      end else begin
        entry_stored <= {read_tag[1], read_data};
      end
    end

    assign buffer_data[entry] = entry_stored[31:0];
    assign buffer_last_lane[entry] = entry_stored[33:32];
    assign buffer_last[entry] = entry_stored[34];
    assign buffer_error[entry] = entry_stored[35];
    assign buffer_inverted_good[entry] = entry_stored[36];
  end

  // link memory needs
  localparam int FIRST_WORD_TIME = 57;
  localparam int CUT_THROUGH_TIME = 43;

  // HELD(x, n) gives x set in this cycle and in each of the n cycles before
  // it, for n from 16 to 127. It is made of eight 16-cycle windows, the last
  // moved back to end at n, to keep the sampled values to a few hundred bits.
`define HOLD2(x) ((x) & $past(x))
`define HOLD4(x) (`HOLD2(x) & $past(`HOLD2(x), 2))
`define HOLD8(x) (`HOLD4(x) & $past(`HOLD4(x), 4))
`define HOLD16(x) (`HOLD8(x) & $past(`HOLD8(x), 8))
`define PIECE(x, d, n) $past(`HOLD16(x), (d) < (n) - 15 ? (d) : (n) - 15)
`define HELD(x, n) (`HOLD16(x) & `PIECE(x, 16, n) & `PIECE(x, 32, n) & `PIECE(x, 48, n) & `PIECE(x, 64, n) \
                    & `PIECE(x, 80, n) & `PIECE(x, 96, n) & `PIECE(x, 112, n))

  // A stored frame's link read is asked for from the cycle after the start
  // and its first word 3 cycles after the link read's grant, so the word is
  // granted within the need's waits and 4 more cycles. A link read held back
  // by the writer ends the window, and the frame is then held to the
  // cut-through need.
  let first_pending = (state == LINK && !blocked) || state == LINK_WAIT || state == TRAILER || state == TRAILER_WAIT
                      || (state == WORDS && data_cell == first_cell && word_index == 3'd0);

  // A cell read cut-through is followed from the cycle the writer's entry
  // lets its link read go: the link read, 2 cycles of link data, the move
  // into the cell and its first word. The writer's own wait for the entry is
  // not seen here. The window ends where the words of the cell before still
  // fill the buffer, since the transmitter is then not waiting.
  let on_writer = (state == LINK || state == TRAILER || fetch) && blocked;
  let cut_pending = ((state == LINK || state == TRAILER) && !blocked) || state == LINK_WAIT || state == TRAILER_WAIT
                    || (state == WORDS && word_index == word_total && !last_cell && (link_req || ahead_wait || ahead_valid))
                    || (state == WORDS && word_index == 3'd0 && read_req);

  default clocking @(posedge clk); endclocking
  default disable iff (rst_n !== 1'b1);

  a_first_word: assert property (!`HELD(first_pending, FIRST_WORD_TIME + 4))
    else $error("DR-43: first word of a stored frame not granted within %0d cycles of waiting", FIRST_WORD_TIME);
  a_cut_through: assert property (!($past(on_writer, CUT_THROUGH_TIME + 6) && `HELD(cut_pending, CUT_THROUGH_TIME + 5)))
    else $error("DR-41: first word of a cell read cut-through not granted within %0d cycles of waiting", CUT_THROUGH_TIME);

`undef HELD
`undef PIECE
`undef HOLD16
`undef HOLD8
`undef HOLD4
`undef HOLD2

endmodule
