module egress_queues
  import kowhai_pkg::*;
#(
  parameter int QUEUE_BITS = QUEUES_PER_PORT > 4 ? 3 : 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic [QUEUES_PER_PORT-1:0][10:0] queue_quota,
  // enqueue from the lookup result
  input  logic enqueue_valid,
  input  logic [2:0] enqueue_pcp,
  input  logic [2:0] enqueue_source,
  input  logic [CELL_BITS-1:0] enqueue_cell,
  output logic enqueue_accept,
  // reception of a frame complete
  input  logic done_valid,
  input  logic [2:0] done_port,
  input  logic [6:0] done_cells,
  // dequeue
  output logic [QUEUES_PER_PORT-1:0] queue_ready,
  input  logic dequeue,
  input  logic [QUEUE_BITS-1:0] dequeue_queue,
  output logic [2:0] head_source,
  output logic [CELL_BITS-1:0] head_cell,
  // transmission of a frame complete
  input  logic finish_valid,
  input  logic [QUEUE_BITS-1:0] finish_queue,
  input  logic [6:0] finish_cells
);

  localparam int SLOT_BITS = 2;

  logic [CELL_BITS+2:0] slot_data [QUEUES_PER_PORT*QUEUE_DEPTH];
  logic [CELL_BITS+2:0] head_data;
  logic [QUEUES_PER_PORT-1:0][SLOT_BITS-1:0] write_pointer;
  logic [QUEUES_PER_PORT-1:0][SLOT_BITS-1:0] read_pointer;
  logic [QUEUES_PER_PORT-1:0][SLOT_BITS:0] level;
  logic [10:0] cell_count [QUEUES_PER_PORT];
  logic [QUEUES_PER_PORT-1:0] room;
  logic [NUM_PORTS-1:0] source_active;
  logic [NUM_PORTS-1:0][QUEUE_BITS-1:0] source_queue;
  logic finish_pending;
  logic [QUEUE_BITS-1:0] finish_pending_queue;
  logic [6:0] finish_pending_cells;
  logic [QUEUE_BITS-1:0] refresh_queue;
  logic queue_clk;
  logic finish_clk;

  logic [QUEUE_BITS-1:0] enqueue_queue;
  logic accept;
  logic done_hit;
  logic count_update;
  logic [QUEUE_BITS-1:0] update_queue;
  logic [10:0] update_sum;
  logic [QUEUE_BITS-1:0] compare_queue;
  logic [10:0] compare_count;
  logic compare_room;

  assign enqueue_queue = QUEUE_BITS'(enqueue_pcp >> (3 - QUEUE_BITS));
  assign accept = enqueue_valid && room[enqueue_queue] && level[enqueue_queue] != 3'(QUEUE_DEPTH);

  always_comb begin
    for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
      queue_ready[queue] = level[queue] != '0;
    end
  end

  assign head_data = slot_data[{dequeue_queue, read_pointer[dequeue_queue]}];
  assign head_source = head_data[CELL_BITS+2:CELL_BITS];
  assign head_cell = head_data[CELL_BITS-1:0];

  // cell counts: a frame is counted when its reception completes and
  // uncounted when its transmission completes; one update per cycle, with
  // the transmit side waiting, which only overstates the count
  assign done_hit = done_valid && source_active[done_port];
  assign count_update = done_hit || finish_pending;
  assign update_queue = done_hit ? source_queue[done_port] : finish_pending_queue;
  assign update_sum = done_hit ? cell_count[update_queue] + {4'd0, done_cells}
                               : cell_count[update_queue] - {4'd0, finish_pending_cells};

  // one quota compare, on the updated queue or else on each queue in turn
  assign compare_queue = count_update ? update_queue : refresh_queue;
  assign compare_count = count_update ? update_sum : cell_count[refresh_queue];
  assign compare_room = compare_count < queue_quota[compare_queue];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= '1;
      refresh_queue <= '0;
      enqueue_accept <= 1'b0;
    end else begin
      enqueue_accept <= accept;

      if (!count_update) begin
        refresh_queue <= refresh_queue + 1'b1;
      end
      room[compare_queue] <= compare_room;
    end
  end

  // queue pointer and source registers
  // ("Power-Minimized Embedded Core Generation from MDL", section 3.3)
  kowhai_clock_gate u_queue_gate (
    .clk(clk),
    .enable(enqueue_valid || dequeue || done_valid),
    .test_enable(scan_enable),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      source_active <= '0;
      source_queue <= '0;
    end else begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
        if (accept && enqueue_queue == QUEUE_BITS'(queue)) begin
          write_pointer[queue] <= write_pointer[queue] + 2'd1;
        end
        if (dequeue && dequeue_queue == QUEUE_BITS'(queue)) begin
          read_pointer[queue] <= read_pointer[queue] + 2'd1;
        end
        if (accept && enqueue_queue == QUEUE_BITS'(queue) && !(dequeue && dequeue_queue == QUEUE_BITS'(queue))) begin
          level[queue] <= level[queue] + 3'd1;
        end else if (!(accept && enqueue_queue == QUEUE_BITS'(queue)) && dequeue && dequeue_queue == QUEUE_BITS'(queue)) begin
          level[queue] <= level[queue] - 3'd1;
        end
      end

      if (done_hit) begin
        source_active[done_port] <= 1'b0;
      end
      if (accept) begin
        source_active[enqueue_source] <= 1'b1;
        source_queue[enqueue_source] <= enqueue_queue;
      end
    end
  end

  // pending finish registers
  kowhai_clock_gate u_finish_gate (
    .clk(clk),
    .enable(finish_valid || finish_pending),
    .test_enable(scan_enable),
    .gated_clk(finish_clk)
  );

  always_ff @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pending <= 1'b0;
      finish_pending_queue <= '0;
      finish_pending_cells <= 7'd0;
    end else begin
      if (!done_hit && finish_pending) begin
        finish_pending <= 1'b0;
      end
      if (finish_valid) begin
        finish_pending <= 1'b1;
        finish_pending_queue <= finish_queue;
        finish_pending_cells <= finish_cells;
      end
    end
  end

  // descriptor slots and cell counts load on clocks of their own, which
  // saves a hold multiplexer per bit and keeps idle slots still
  // ("A Design of Low-Power 8-bit Microcontroller", section II.4)
  for (genvar queue = 0; queue < QUEUES_PER_PORT; queue++) begin : g_queue
    logic count_clk;
    logic [10:0] count_stored;

    kowhai_clock_gate u_count_gate (
      .clk(clk),
      .enable(count_update && update_queue == QUEUE_BITS'(queue)),
      .test_enable(scan_enable),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_stored <= 11'd0;
      end else begin
        count_stored <= update_sum;
      end
    end

    assign cell_count[queue] = count_stored;

    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
      logic slot_clk;
      logic [CELL_BITS+2:0] slot_stored;

      kowhai_clock_gate u_slot_gate (
        .clk(clk),
        .enable(accept && enqueue_queue == QUEUE_BITS'(queue) && write_pointer[queue] == SLOT_BITS'(slot)),
        .test_enable(scan_enable),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_stored <= {enqueue_source, enqueue_cell};
      end

      assign slot_data[queue*QUEUE_DEPTH+slot] = slot_stored;
    end
  end

endmodule
