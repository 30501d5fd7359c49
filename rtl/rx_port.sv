module rx_port
  import kowhai_pkg::*;
#(
  parameter int PORT_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  // RMII receive pins
  input  logic rmii_sample,
  input  logic [1:0] rmii_rxd,
  input  logic rmii_crs_dv,
  input  logic rmii_rx_er,
  // configuration
  input  logic rx_enable,
  input  logic [11:0] default_vid,
  input  logic [2:0] default_pcp,
  input  logic sweep_done,
  input  logic [63:0] tod,
  // lookup request and result
  output logic lk_req_valid,
  output logic [47:0] lk_req_dst,
  output logic [11:0] lk_req_vid,
  output logic lk_req_rtag,
  output logic [15:0] lk_req_seq,
  input  logic lk_req_grant,
  input  logic lk_res_valid,
  input  logic [2:0] lk_res_port,
  input  logic lk_res_recovered,
  input  logic lk_res_takeany,
  input  logic [8:0] lk_res_handle,
  input  logic [NUM_PORTS-1:0] enq_accept,
  // recovery undo
  output logic undo_valid,
  output logic [8:0] undo_handle,
  output logic [15:0] undo_seq,
  output logic undo_takeany,
  input  logic undo_grant,
  // enqueue fields
  output logic [2:0] frame_pcp,
  output logic [CELL_BITS-1:0] frame_first_cell,
  // cell buffer
  output logic alloc_req,
  output logic alloc_first,
  input  logic alloc_grant,
  input  logic alloc_deny,
  input  logic alloc_early,
  input  logic [CELL_BITS-1:0] alloc_cell,
  output logic bank_req,
  output logic [1:0] bank_index,
  output logic [CELL_BITS-1:0] bank_cell,
  output logic [31:0] bank_data,
  input  logic bank_grant,
  output logic link_req,
  output logic [CELL_BITS-1:0] link_cell,
  output logic [15:0] link_data,
  output logic [1:0] link_mask,
  input  logic link_grant,
  output logic end_req,
  output logic end_push,
  output logic [CELL_BITS-1:0] end_push_first,
  output logic [CELL_BITS-1:0] end_push_last,
  output logic [6:0] end_push_cells,
  output logic [6:0] end_unused,
  output logic [6:0] end_chain_cells,
  input  logic end_grant,
  output logic write_active,
  output logic [CELL_BITS-1:0] write_cell,
  // events
  output logic ev_rx_frame,
  output logic ev_rx_crc_error,
  output logic ev_rx_drop,
  output logic ptp_valid,
  output logic [63:0] ptp_stamp
);

  localparam logic [10:0] MAX_BYTES = 11'(MAX_FRAME_BYTES);
  localparam logic [10:0] MIN_BYTES = 11'd64;

  typedef enum logic [2:0] {
    LOOKUP_IDLE,
    LOOKUP_REQUEST,
    LOOKUP_WAIT,
    LOOKUP_ACCEPT,
    LOOKUP_DONE
  } lookup_state_t;

  logic datapath_clk;
  logic stamp_clk;
  logic result_clk;
  logic receiver_active;
  logic frame_dibit;
  logic [1:0] dibit;
  logic dibit_byte_end;
  logic sfd_strobe;
  logic sfd;
  logic byte_valid;
  logic [7:0] byte_data;
  logic frame_end;
  logic receive_error;
  logic crc_ok;
  logic crc_ok_inverted;
  logic inverted_fcs_good;
  logic [10:0] byte_count;
  logic tags_valid;
  logic ptp;

  logic writer_busy;
  logic writer_admitted;
  logic writer_denied;
  logic frame_live;
  logic frame_dropped;
  logic frame_refused;
  logic can_start;
  logic frame_start;
  logic truncate;
  logic frame_stop;
  logic frame_error;
  lookup_state_t lookup_state;
  logic lookup_used;
  logic recovered;
  logic [3:0] accepted_count;
  logic [3:0] accepted_latched;
  logic outcome_valid;
  logic [3:0] outcome_count;
  logic report_pending;
  logic report_ready;
  logic stop_error;
  logic stop_bad_fcs;
  logic stop_refused;
  logic undo_pending;
  logic late_stop;
  logic late_drain;
  logic [1:0] late_frames;
  logic [1:0] late_errors;

  rmii_receiver u_receiver (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .rmii_sample(rmii_sample),
    .rmii_rxd(rmii_rxd),
    .rmii_crs_dv(rmii_crs_dv),
    .rmii_rx_er(rmii_rx_er),
    .frame_dibit(frame_dibit),
    .dibit(dibit),
    .dibit_byte_end(dibit_byte_end),
    .sfd_strobe(sfd_strobe),
    .sfd(sfd),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .frame_end(frame_end),
    .receive_error(receive_error),
    .active(receiver_active)
  );

  // parser, CRC and stamp registers only run while the receiver sees a
  // carrier ("A Design of Low-Power 8-bit Microcontroller", section II.4;
  // "Power-Minimized Embedded Core Generation from MDL", section 3.3)
  kowhai_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(receiver_active),
    .test_enable(scan_enable),
    .gated_clk(datapath_clk)
  );

  crc32_checker u_crc (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .clear(sfd_strobe),
    .dibit_valid(frame_dibit),
    .dibit(dibit),
    .byte_end(dibit_byte_end),
    .crc_ok(crc_ok),
    .crc_ok_inverted(crc_ok_inverted)
  );

  // whether the FCS of the bytes stored so far turns good when the last of
  // them is inverted. A truncated frame's flag is that of its last stored
  // byte, not of the byte that truncated it.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      inverted_fcs_good <= 1'b0;
    end else if (sfd) begin
      inverted_fcs_good <= 1'b0;
    end else if (byte_valid && byte_count < MAX_BYTES) begin
      inverted_fcs_good <= crc_ok_inverted;
    end
  end

  // A refused frame leaves the header fields as they are, since the lookup,
  // the enqueue and the undo of the frame before it may still read them.
  frame_parser u_parser (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .start(sfd),
    .load_header(frame_start || (frame_live && !frame_refused)),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .default_vid(default_vid),
    .default_pcp(default_pcp),
    .byte_count(byte_count),
    .tags_valid(tags_valid),
    .destination(lk_req_dst),
    .vid(lk_req_vid),
    .pcp(frame_pcp),
    .rtag(lk_req_rtag),
    .sequence_number(lk_req_seq),
    .ptp(ptp)
  );

  // ingress stamp, taken in the cycle the SFD is recognised
  kowhai_clock_gate u_stamp_gate (
    .clk(clk),
    .enable(sfd_strobe),
    .test_enable(scan_enable),
    .gated_clk(stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_stamp <= 64'd0;
    end else begin
      ptp_stamp <= tod;
    end
  end

  // frame admission and end
  assign can_start = !writer_busy && lookup_state == LOOKUP_IDLE && !report_pending && !undo_pending;
  assign frame_start = sfd && rx_enable && sweep_done && can_start;
  assign truncate = frame_live && byte_valid && byte_count == MAX_BYTES;
  assign frame_stop = frame_live && (truncate || frame_end);
  assign frame_error = truncate || receive_error || !crc_ok || byte_count < MIN_BYTES;

  cell_writer u_cell_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .frame_start(frame_start),
    .byte_valid(byte_valid && frame_live && !frame_dropped && byte_count < MAX_BYTES),
    .byte_data(byte_data),
    .frame_stop(frame_stop && !frame_dropped),
    .frame_error(frame_error),
    .frame_inverted_good(inverted_fcs_good),
    .outcome_valid(outcome_valid),
    .outcome_count(outcome_count),
    .admitted(writer_admitted),
    .denied(writer_denied),
    .busy(writer_busy),
    .first_cell(frame_first_cell),
    .alloc_req(alloc_req),
    .alloc_first(alloc_first),
    .alloc_grant(alloc_grant),
    .alloc_deny(alloc_deny),
    .alloc_cell(alloc_cell),
    .bank_req(bank_req),
    .bank_index(bank_index),
    .bank_cell(bank_cell),
    .bank_data(bank_data),
    .bank_grant(bank_grant),
    .link_req(link_req),
    .link_cell(link_cell),
    .link_data(link_data),
    .link_mask(link_mask),
    .link_grant(link_grant),
    .end_req(end_req),
    .end_push(end_push),
    .end_push_first(end_push_first),
    .end_push_last(end_push_last),
    .end_push_cells(end_push_cells),
    .end_unused(end_unused),
    .end_chain_cells(end_chain_cells),
    .end_grant(end_grant),
    .write_active(write_active),
    .write_cell(write_cell)
  );

  // lookup request at the first cycle of the registered tags, then the
  // accept vector of the egress ports one cycle after the result
  assign lk_req_valid = lookup_state == LOOKUP_REQUEST;
  assign outcome_valid = lookup_state == LOOKUP_ACCEPT || (frame_stop && !frame_dropped && lookup_state == LOOKUP_IDLE);
  assign outcome_count = lookup_state == LOOKUP_ACCEPT ? accepted_count : 4'd0;

  always_comb begin
    accepted_count = 4'd0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      accepted_count = accepted_count + {3'd0, enq_accept[port]};
    end
  end

  assign report_ready = report_pending
                        && (lookup_state == LOOKUP_IDLE || lookup_state == LOOKUP_DONE)
                        && !(writer_busy && !writer_admitted);

  // A dropped frame can end while the report of the frame before it waits.
  // It is counted one cycle after that report instead, so that every frame
  // whose SFD was recognised is counted.
  assign late_stop = frame_stop && report_pending && !report_ready;
  assign late_drain = !report_ready && late_frames != 2'd0;

  assign undo_valid = undo_pending;
  assign undo_seq = lk_req_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_live <= 1'b0;
      frame_dropped <= 1'b0;
      frame_refused <= 1'b0;
      lookup_state <= LOOKUP_IDLE;
      lookup_used <= 1'b0;
      recovered <= 1'b0;
      report_pending <= 1'b0;
      stop_error <= 1'b0;
      stop_bad_fcs <= 1'b0;
      stop_refused <= 1'b0;
      undo_pending <= 1'b0;
      late_frames <= 2'd0;
      late_errors <= 2'd0;
      ev_rx_frame <= 1'b0;
      ev_rx_crc_error <= 1'b0;
      ev_rx_drop <= 1'b0;
      ptp_valid <= 1'b0;
    end else begin
      ev_rx_frame <= 1'b0;
      ev_rx_crc_error <= 1'b0;
      ev_rx_drop <= 1'b0;
      ptp_valid <= 1'b0;

      // A refused frame leaves the lookup outcome of the frame before it,
      // whose report or undo may still wait, and its own report tells it by
      // stop_refused.
      if (sfd) begin
        frame_live <= rx_enable && sweep_done;
        frame_dropped <= !can_start;
        frame_refused <= !can_start;
        if (can_start) begin
          lookup_used <= 1'b0;
          recovered <= 1'b0;
        end
      end else if (frame_stop) begin
        frame_live <= 1'b0;
        if (!late_stop) begin
          report_pending <= 1'b1;
          stop_error <= frame_error;
          stop_bad_fcs <= receive_error || !crc_ok;
          stop_refused <= frame_refused;
        end
      end

      if (writer_denied) begin
        frame_dropped <= 1'b1;
      end

      // a first cell denied inside the start interval refuses the frame too
      if (alloc_deny && alloc_early) begin
        frame_refused <= 1'b1;
      end

      case (lookup_state)
        LOOKUP_IDLE: begin
          if (tags_valid && frame_live && !frame_dropped && writer_admitted) begin
            lookup_state <= LOOKUP_REQUEST;
            lookup_used <= 1'b1;
          end
        end

        LOOKUP_REQUEST: begin
          if (lk_req_grant) begin
            lookup_state <= LOOKUP_WAIT;
          end
        end

        LOOKUP_WAIT: begin
          if (lk_res_valid && lk_res_port == 3'(PORT_INDEX)) begin
            lookup_state <= LOOKUP_ACCEPT;
            recovered <= lk_res_recovered;
          end
        end

        LOOKUP_ACCEPT: begin
          lookup_state <= LOOKUP_DONE;
        end

        default: begin
        end
      endcase

      // per-frame events once the outcome is known
      if (report_ready) begin
        report_pending <= frame_stop;
        lookup_state <= LOOKUP_IDLE;
        ev_rx_frame <= 1'b1;
        ev_rx_crc_error <= stop_error;
        ev_rx_drop <= stop_refused || !lookup_used || accepted_latched == 4'd0;
        ptp_valid <= ptp && !stop_error && !stop_refused;
        // a waiting undo stays until it is granted, whatever frame reports
        undo_pending <= (undo_pending && !undo_grant)
                        || (!stop_refused && lookup_used && recovered && stop_bad_fcs);
      end else if (undo_grant) begin
        undo_pending <= 1'b0;
      end

      if (late_drain) begin
        ev_rx_frame <= 1'b1;
        ev_rx_crc_error <= late_errors != 2'd0;
        ev_rx_drop <= 1'b1;
      end
      late_frames <= late_frames + {1'b0, late_stop} - {1'b0, late_drain};
      late_errors <= late_errors + {1'b0, late_stop && frame_error} - {1'b0, late_drain && late_errors != 2'd0};
    end
  end

  // lookup result and accept count, taken once a frame
  // ("A Design of Low-Power 8-bit Microcontroller", section II.4)
  kowhai_clock_gate u_result_gate (
    .clk(clk),
    .enable(lookup_state == LOOKUP_WAIT || lookup_state == LOOKUP_ACCEPT),
    .test_enable(scan_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_latched <= 4'd0;
      undo_takeany <= 1'b0;
      undo_handle <= 9'd0;
    end else if (lookup_state == LOOKUP_ACCEPT) begin
      accepted_latched <= accepted_count;
    end else if (lk_res_valid && lk_res_port == 3'(PORT_INDEX)) begin
      undo_takeany <= lk_res_takeany;
      undo_handle <= lk_res_handle;
    end
  end

  // link memory need: a standard frame's SFD comes 126 cycles after the stop
  localparam int ENDING_TIME = 126;

  // HELD(x, n) gives x set in this cycle and in each of the n cycles before
  // it, for n from 16 to 127, as in the frame reader
`define HOLD2(x) ((x) & $past(x))
`define HOLD4(x) (`HOLD2(x) & $past(`HOLD2(x), 2))
`define HOLD8(x) (`HOLD4(x) & $past(`HOLD4(x), 4))
`define HOLD16(x) (`HOLD8(x) & $past(`HOLD8(x), 8))
`define PIECE(x, d, n) $past(`HOLD16(x), (d) < (n) - 15 ? (d) : (n) - 15)
`define HELD(x, n) (`HOLD16(x) & `PIECE(x, 16, n) & `PIECE(x, 32, n) & `PIECE(x, 48, n) & `PIECE(x, 64, n) \
                    & `PIECE(x, 80, n) & `PIECE(x, 96, n) & `PIECE(x, 112, n))

  // The check starts after the sweep, as the link controller's do, so that
  // no sampled value is left from before the reset.
  default clocking @(posedge clk); endclocking
  default disable iff (sweep_done !== 1'b1);

  // the port must be able to take a frame again by the SFD's cycle
  a_ending: assert property (!($past(frame_stop, ENDING_TIME + 1) && `HELD(!can_start, ENDING_TIME)))
    else $error("DR-44: port not ready for a frame %0d cycles after a frame stop", ENDING_TIME);

`undef HELD
`undef PIECE
`undef HOLD16
`undef HOLD8
`undef HOLD4
`undef HOLD2

endmodule
