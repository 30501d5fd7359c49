module tx_port
  import kowhai_pkg::*;
#(
  parameter int QUEUE_BITS = QUEUES_PER_PORT > 4 ? 3 : 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  // RMII transmit pins
  input  logic rmii_launch,
  output logic [1:0] rmii_txd,
  output logic rmii_tx_en,
  // configuration
  input  logic tx_enable,
  input  logic [QUEUES_PER_PORT-1:0][10:0] queue_quota,
  // enqueue from the lookup result
  input  logic lk_res_valid,
  input  logic [2:0] lk_res_port,
  input  logic lk_res_member,
  input  logic [CELL_BITS-1:0] enq_first_cell,
  input  logic [2:0] enq_pcp,
  output logic enq_accept,
  input  logic done_valid,
  input  logic [2:0] done_port,
  input  logic [6:0] done_cells,
  // gate control entries
  input  logic gcl_enable,
  input  logic gcl_restart,
  input  logic gcl_load,
  input  logic gcl_load_zero,
  input  logic [31:0] gcl_entry,
  output logic gcl_need,
  // receive side progress
  input  logic [NUM_PORTS-1:0] write_active,
  input  logic [NUM_PORTS-1:0][CELL_BITS-1:0] write_cell,
  // cell buffer
  output logic bank_read_req,
  output logic [1:0] bank_read_bank,
  output logic [CELL_BITS-1:0] bank_read_cell,
  input  logic bank_read_grant,
  input  logic [31:0] bank_read_data,
  output logic link_req,
  output logic [CELL_BITS-1:0] link_cell,
  input  logic link_grant,
  input  logic [15:0] link_data,
  output logic release_req,
  output logic release_count,
  output logic [CELL_BITS-1:0] release_first,
  output logic [CELL_BITS-1:0] release_last,
  output logic [6:0] release_cells,
  input  logic release_grant,
  // events
  output logic ev_tx_frame
);

  logic frame_clk;
  logic gate_clk;
  logic [QUEUES_PER_PORT-1:0] queue_ready;
  logic [7:0] gate_open;
  logic gate_busy;
  logic start;
  logic [QUEUE_BITS-1:0] start_queue;
  logic [QUEUE_BITS-1:0] active_queue;
  logic [2:0] head_source;
  logic [CELL_BITS-1:0] head_cell;
  logic reader_busy;
  logic transmitter_busy;
  logic byte_ready;
  logic [7:0] byte_data;
  logic byte_last;
  logic byte_take;
  logic finish_valid;
  logic [6:0] finish_cells;

  egress_queues u_queues (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .queue_quota(queue_quota),
    .enqueue_valid(lk_res_valid && lk_res_member),
    .enqueue_pcp(enq_pcp),
    .enqueue_source(lk_res_port),
    .enqueue_cell(enq_first_cell),
    .enqueue_accept(enq_accept),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_cells(done_cells),
    .queue_ready(queue_ready),
    .dequeue(start),
    .dequeue_queue(start_queue),
    .head_source(head_source),
    .head_cell(head_cell),
    .finish_valid(finish_valid),
    .finish_queue(active_queue),
    .finish_cells(finish_cells)
  );

  // the interval counter only runs while the port has a list
  // ("A Design of Low-Power 8-bit Microcontroller", section II.4)
  kowhai_clock_gate u_gate_list_gate (
    .clk(clk),
    .enable(gcl_enable || gate_busy),
    .test_enable(scan_enable),
    .gated_clk(gate_clk)
  );

  gate_control u_gate_control (
    .clk(gate_clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .gcl_enable(gcl_enable),
    .gcl_restart(gcl_restart),
    .gcl_load(gcl_load),
    .gcl_load_zero(gcl_load_zero),
    .gcl_entry(gcl_entry),
    .gcl_need(gcl_need),
    .busy(gate_busy),
    .gate_open(gate_open)
  );

  priority_select u_priority_select (
    .queue_ready(queue_ready),
    .gate_open(gate_open),
    .idle(tx_enable && !reader_busy && !transmitter_busy),
    .start(start),
    .start_queue(start_queue)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_queue <= '0;
    end else if (start) begin
      active_queue <= start_queue;
    end
  end

  // reader and transmitter registers are clocked only from the start of a
  // frame to the end of its gap ("Power-Minimized Embedded Core Generation
  // from MDL", section 3.3)
  kowhai_clock_gate u_frame_gate (
    .clk(clk),
    .enable(start || reader_busy || transmitter_busy),
    .test_enable(scan_enable),
    .gated_clk(frame_clk)
  );

  frame_reader u_frame_reader (
    .clk(frame_clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .start(start),
    .start_cell(head_cell),
    .start_source(head_source),
    .busy(reader_busy),
    .write_active(write_active),
    .write_cell(write_cell),
    .link_req(link_req),
    .link_cell(link_cell),
    .link_grant(link_grant),
    .link_data(link_data),
    .read_req(bank_read_req),
    .read_bank(bank_read_bank),
    .read_cell(bank_read_cell),
    .read_grant(bank_read_grant),
    .read_data(bank_read_data),
    .release_req(release_req),
    .release_count(release_count),
    .release_first(release_first),
    .release_last(release_last),
    .release_cells(release_cells),
    .release_grant(release_grant),
    .byte_ready(byte_ready),
    .byte_data(byte_data),
    .byte_last(byte_last),
    .byte_take(byte_take),
    .finish_valid(finish_valid),
    .finish_cells(finish_cells)
  );

  rmii_transmitter u_transmitter (
    .clk(frame_clk),
    .output_clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .rmii_launch(rmii_launch),
    .start(start),
    .busy(transmitter_busy),
    .byte_ready(byte_ready),
    .byte_data(byte_data),
    .byte_last(byte_last),
    .byte_take(byte_take),
    .rmii_txd(rmii_txd),
    .rmii_tx_en(rmii_tx_en),
    .frame_sent(ev_tx_frame)
  );

endmodule
