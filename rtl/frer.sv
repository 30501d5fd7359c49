module frer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             lookup_valid,
  input  logic [8:0]       lookup_handle,
  input  logic [1:0]       lookup_tag,
  input  logic [15:0]      lookup_seq,
  input  logic [2:0]       lookup_port,
  input  logic             lookup_in_flight,
  input  logic             lookup_granted,
  output logic             hold_lookups,

  output logic             decision_accept,
  output logic             decision_aliased,
  output logic             decision_take_any,
  output logic [8:0]       access_handle,

  input  logic [7:0]       undo_valid,
  input  logic [7:0][8:0]  undo_handle,
  input  logic [7:0][15:0] undo_seq,
  output logic [7:0]       undo_grant,

  input  logic [11:0]      reset_ms,
  input  logic [11:0]      ms_now,

  input  logic             table_pending,
  input  logic             table_write,
  input  logic [8:0]       table_entry,
  input  logic             table_half,
  input  logic [31:0]      table_wdata,
  output logic             table_start,
  output logic             table_read_done,
  output logic [31:0]      table_read_data,

  output logic             sweep_done,
  output logic             ev_discard,
  output logic             ev_alias
);

  logic        sweeping;
  logic [8:0]  sweep_index;
  logic        sweep_clk;
  logic        access_clk;

  logic [11:0] now;
  logic [11:0] young_low;
  logic        young_wrap;
  logic        reset_zero;

  logic        reading_lookup;
  logic        reading_undo;
  logic        reading_scan;
  logic        reading_table;
  logic        writing_lookup;
  logic        writing_undo;
  logic        writing_scan;
  logic        writing_table;

  logic [1:0]  access_tag;
  logic [15:0] access_seq;
  logic [2:0]  access_port;
  logic        access_half;
  logic        access_rollback_hit;
  logic [1:0]  access_rollback_slot;
  logic        access_rollback_block;
  logic        access_rollback_again;

  logic        lookup_turn;
  logic        undo_turn;
  logic [2:0]  undo_pointer;
  logic [8:0]  scan_index;
  logic [6:0]  scan_timer;
  logic        scan_due;

  logic        reading_busy;
  logic        writing_busy;
  logic        undo_any;
  logic        frer_free;
  logic        start_table;
  logic        start_undo;
  logic        start_scan;
  logic [2:0]  undo_index;

  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic [63:0] ram_rdata;

  logic        update_write;
  logic [63:0] update_wdata;
  logic [63:0] update_wmask;
  logic        update_accept;
  logic        update_aliased;
  logic        update_take_any;
  logic        update_window_moved;

  logic        rollback_hit;
  logic [1:0]  rollback_slot;
  logic        rollback_block;
  logic        rollback_again;

  kowhai_sram_512x64 u_frer_table (
    .clk(clk),
    .scan_enable(scan_enable),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .wmask(ram_wmask),
    .rdata(ram_rdata)
  );

  // initialization sweep
  kowhai_clock_gate u_sweep_gate (
    .clk(clk),
    .enable(sweeping),
    .test_enable(scan_enable),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_index <= 9'd0;
    end else begin
      sweep_index <= sweep_index + 9'd1;
      if (sweep_index == 9'd511) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_done = ~sweeping;

  // reset timer bounds, loaded with the stamp value they are checked against
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= 12'd0;
      young_low <= 12'd0;
      young_wrap <= 1'b0;
      reset_zero <= 1'b1;
    end else begin
      now <= ms_now;
      young_low <= ms_now - reset_ms + 12'd1;
      young_wrap <= {1'b0, reset_ms} > {1'b0, ms_now} + 13'd1;
      reset_zero <= reset_ms == 12'd0;
    end
  end

  // scheduling of table, undo and scan accesses
  assign reading_busy = reading_lookup | reading_undo | reading_scan | reading_table;
  assign writing_busy = writing_lookup | writing_undo | writing_scan | writing_table;
  assign undo_any = |undo_valid;

  // an access started here writes back two cycles later, before the read of
  // any lookup granted in this cycle or later, and R-tag grants of the two
  // cycles before are let through first
  assign frer_free = ~sweeping & ~reading_busy & ~writing_busy & ~lookup_valid & ~lookup_in_flight;
  assign start_table = frer_free & table_pending & ~(undo_turn & undo_any);
  assign table_start = start_table;
  assign start_undo = frer_free & undo_any & ~start_table;
  assign start_scan = frer_free & ~table_pending & ~undo_any & scan_due;

  assign hold_lookups = (table_pending | undo_any) & ~lookup_turn;

  always_comb begin
    undo_index = undo_pointer;
    for (int step = 7; step >= 0; step--) begin
      if (undo_valid[undo_pointer + 3'(step)]) begin
        undo_index = undo_pointer + 3'(step);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_turn <= 1'b0;
      undo_turn <= 1'b0;
      scan_timer <= 7'd0;
      scan_due <= 1'b0;
    end else begin
      if (start_table || start_undo) begin
        lookup_turn <= 1'b1;
        undo_turn <= start_table;
      end else if (lookup_granted) begin
        lookup_turn <= 1'b0;
      end
      // one visit every 128 cycles brings each entry round in 65,536 cycles,
      // well inside the 100,000 cycles of one step of the ms stamp
      scan_timer <= scan_timer + 7'd1;
      if (scan_timer == 7'd127) begin
        scan_due <= 1'b1;
      end else if (start_scan) begin
        scan_due <= 1'b0;
      end
    end
  end

  // Access registers load from the start of an access to its write-back
  // ("Power-Minimized Embedded Core Generation from MDL", section 3.3). Every
  // start needs a lookup, a waiting table access, an undo or a due scan, and
  // the reads and write-backs after it keep the gate open.
  kowhai_clock_gate u_access_gate (
    .clk(clk),
    .enable(lookup_valid | table_pending | undo_any | scan_due | reading_busy | writing_busy),
    .test_enable(scan_enable),
    .gated_clk(access_clk)
  );

  // The grant goes out registered, while the port still holds its request for
  // that cycle, which the access in progress keeps from starting again. The
  // clear in the next cycle relies on reading_undo holding the gate open.
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      undo_grant <= 8'd0;
    end else begin
      undo_grant <= 8'd0;
      if (start_undo) begin
        undo_grant[undo_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      undo_pointer <= 3'd0;
      scan_index <= 9'd0;
    end else begin
      if (start_undo) begin
        undo_pointer <= undo_index + 3'd1;
      end
      if (start_scan) begin
        scan_index <= scan_index + 9'd1;
      end
    end
  end

  // table request of the cycle
  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_addr = scan_index;
    ram_wdata = 64'd0;
    ram_wmask = 64'd0;
    if (sweeping) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_addr = sweep_index;
      ram_wmask = {64{1'b1}};
    end else if (writing_busy) begin
      ram_enable = update_write;
      ram_write = 1'b1;
      ram_addr = access_handle;
      ram_wdata = update_wdata;
      ram_wmask = update_wmask;
    end else if (lookup_valid) begin
      ram_enable = 1'b1;
      ram_addr = lookup_handle;
    end else if (start_table) begin
      ram_enable = 1'b1;
      ram_write = table_write;
      ram_addr = table_entry;
      ram_wdata = {table_wdata, table_wdata};
      ram_wmask = table_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else if (start_undo) begin
      ram_enable = 1'b1;
      ram_addr = undo_handle[undo_index];
    end else if (start_scan) begin
      ram_enable = 1'b1;
    end
  end

  // access pipeline, with one set of request registers for the read, the
  // registered DOUT and the write-back because accesses are serial
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_lookup <= 1'b0;
      reading_undo <= 1'b0;
      reading_scan <= 1'b0;
      reading_table <= 1'b0;
      writing_lookup <= 1'b0;
      writing_undo <= 1'b0;
      writing_scan <= 1'b0;
      writing_table <= 1'b0;
    end else begin
      reading_lookup <= lookup_valid;
      reading_undo <= start_undo;
      reading_scan <= start_scan;
      reading_table <= start_table & ~table_write;
      writing_lookup <= reading_lookup;
      writing_undo <= reading_undo;
      writing_scan <= reading_scan;
      writing_table <= reading_table;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_handle <= 9'd0;
      access_tag <= 2'd0;
      access_seq <= 16'd0;
      access_port <= 3'd0;
      access_half <= 1'b0;
    end else if (lookup_valid) begin
      access_handle <= lookup_handle;
      access_tag <= lookup_tag;
      access_seq <= lookup_seq;
      access_port <= lookup_port;
    end else if (start_table) begin
      access_handle <= table_entry;
      access_half <= table_half;
    end else if (start_undo) begin
      access_handle <= undo_handle[undo_index];
      access_seq <= undo_seq[undo_index];
      access_port <= undo_index;
    end else if (start_scan) begin
      access_handle <= scan_index;
    end
  end

  // rollback match of the registered request, ready for the write-back
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rollback_hit <= 1'b0;
      access_rollback_slot <= 2'd0;
      access_rollback_block <= 1'b0;
      access_rollback_again <= 1'b0;
    end else if (reading_busy) begin
      access_rollback_hit <= rollback_hit;
      access_rollback_slot <= rollback_slot;
      access_rollback_block <= rollback_block;
      access_rollback_again <= rollback_again;
    end
  end

  // write-back
  frer_update u_update (
    .lookup(writing_lookup),
    .undo(writing_undo),
    .scan(writing_scan),
    .entry(ram_rdata),
    .tag(access_tag),
    .seq(access_seq),
    .now(now),
    .young_low(young_low),
    .young_wrap(young_wrap),
    .reset_zero(reset_zero),
    .rollback_block(access_rollback_block),
    .rollback_again(access_rollback_again),
    .write(update_write),
    .wdata(update_wdata),
    .wmask(update_wmask),
    .accept(update_accept),
    .aliased(update_aliased),
    .take_any(update_take_any),
    .window_moved(update_window_moved)
  );

  frer_rollback u_rollback (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .query_handle(access_handle),
    .query_seq(access_seq),
    .query_port(access_port),
    .hit(rollback_hit),
    .hit_slot(rollback_slot),
    .block(rollback_block),
    .again(rollback_again),
    .mark_used(writing_lookup & update_accept & access_rollback_hit),
    .mark_slot(access_rollback_slot),
    .record(writing_undo & ~access_rollback_again),
    .record_hit(access_rollback_hit),
    .record_slot(access_rollback_slot),
    .record_handle(access_handle),
    .record_seq(access_seq),
    .record_port(access_port),
    .window_moved(writing_lookup & update_window_moved),
    .window_restart(update_take_any),
    .window_handle(access_handle),
    .window_seq(access_seq),
    .expire_enable(~reading_busy & ~writing_busy),
    .ms_now(now),
    .reset_ms(reset_ms)
  );

  assign decision_accept = update_accept;
  assign decision_aliased = update_aliased;
  assign decision_take_any = update_take_any;

  assign table_read_done = writing_table;
  assign table_read_data = access_half ? ram_rdata[63:32] : ram_rdata[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_discard <= 1'b0;
      ev_alias <= 1'b0;
    end else begin
      ev_discard <= writing_lookup & ~update_accept & ~update_aliased;
      ev_alias <= writing_lookup & update_aliased;
    end
  end

endmodule
