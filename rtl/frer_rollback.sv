module frer_rollback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic [8:0]  query_handle,
  input  logic [15:0] query_seq,
  input  logic [2:0]  query_port,
  output logic        hit,
  output logic [1:0]  hit_slot,
  output logic        block,
  output logic        again,

  input  logic        mark_used,
  input  logic [1:0]  mark_slot,

  input  logic        record,
  input  logic        record_hit,
  input  logic [1:0]  record_slot,
  input  logic [8:0]  record_handle,
  input  logic [15:0] record_seq,
  input  logic [2:0]  record_port,

  input  logic        window_moved,
  input  logic        window_restart,
  input  logic [8:0]  window_handle,
  input  logic [15:0] window_seq,

  input  logic        expire_enable,
  input  logic [11:0] ms_now,
  input  logic [11:0] reset_ms
);

  localparam int SLOTS = 4;

  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_used;
  logic [SLOTS-1:0][8:0]  slot_handle;
  logic [SLOTS-1:0][15:0] slot_seq;
  logic [SLOTS-1:0][2:0]  slot_port;
  logic [SLOTS-1:0][11:0] slot_stamp;
  logic [1:0]             replace_slot;
  logic [1:0]             expire_slot;

  logic [SLOTS-1:0]       slot_pending;
  logic [SLOTS-1:0]       slot_stream;
  logic [SLOTS-1:0]       slot_behind;
  logic [SLOTS-1:0]       slot_ahead;
  logic [SLOTS-1:0]       slot_drop;
  logic [SLOTS-1:0][15:0] window_distance;
  logic [1:0]  target_slot;
  logic [11:0] expire_age;
  logic        record_clk;

  // query
  always_comb begin
    hit = 1'b0;
    hit_slot = 2'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_valid[slot] && slot_handle[slot] == query_handle && slot_seq[slot] == query_seq) begin
        hit = 1'b1;
        hit_slot = 2'(slot);
      end
    end
  end

  assign block = hit & ((slot_port[hit_slot] == query_port) | slot_used[hit_slot]);
  assign again = hit & slot_used[hit_slot];

  // A record lives only while the window can take its number. Whenever an
  // accepted frame sets rec_seq, the write-back drops the records of its
  // handle that then lie 32 to 32,767 behind. An advance also drops those
  // that lie more than 31 ahead. A restart only marks those as pending, and
  // the next advance drops them, because the restarting copy may still be
  // undone: two damaged copies of one frame, one with a corrupted number,
  // would otherwise drop each other's record at every take-any restart and
  // circulate for ever.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      window_distance[slot] = window_seq - slot_seq[slot];
      slot_stream[slot] = window_moved && slot_valid[slot] && slot_handle[slot] == window_handle;
      slot_behind[slot] = !window_distance[slot][15] && window_distance[slot][14:5] != 10'd0;
      slot_ahead[slot] = window_distance[slot][15]
                         && !(window_distance[slot][15:5] == 11'h7ff && window_distance[slot][4:0] != 5'd0);
      slot_drop[slot] = slot_stream[slot]
                        && (slot_behind[slot] || (!window_restart && (slot_ahead[slot] || slot_pending[slot])));
    end
  end

  // new record over the oldest
  assign target_slot = record_hit ? record_slot : replace_slot;

  assign expire_age = ms_now - slot_stamp[expire_slot];

  // record fields
  kowhai_clock_gate u_record_gate (
    .clk(clk),
    .enable(record),
    .test_enable(scan_enable),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_handle <= '0;
      slot_seq <= '0;
      slot_port <= '0;
      slot_stamp <= '0;
    end else begin
      slot_handle[target_slot] <= record_handle;
      slot_seq[target_slot] <= record_seq;
      slot_port[target_slot] <= record_port;
      slot_stamp[target_slot] <= ms_now;
    end
  end

  // records live for the reset time, checked one slot per free cycle so the
  // 12-bit stamp can't wrap unseen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_used <= '0;
      slot_pending <= '0;
      replace_slot <= 2'd0;
      expire_slot <= 2'd0;
    end else begin
      if (record) begin
        slot_valid[target_slot] <= 1'b1;
        slot_used[target_slot] <= 1'b0;
        slot_pending[target_slot] <= 1'b0;
        if (!record_hit) begin
          replace_slot <= replace_slot + 2'd1;
        end
      end

      if (mark_used) begin
        slot_used[mark_slot] <= 1'b1;
      end

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_drop[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
        if (slot_stream[slot] && window_restart) begin
          slot_pending[slot] <= slot_ahead[slot];
        end
      end

      if (expire_enable) begin
        expire_slot <= expire_slot + 2'd1;
        if (slot_valid[expire_slot] && expire_age >= reset_ms) begin
          slot_valid[expire_slot] <= 1'b0;
        end
      end
    end
  end

endmodule
