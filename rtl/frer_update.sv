module frer_update (
  input  logic        lookup,
  input  logic        undo,
  input  logic        scan,
  input  logic [63:0] entry,
  input  logic [1:0]  tag,
  input  logic [15:0] seq,
  input  logic [11:0] now,
  input  logic [11:0] young_low,
  input  logic        young_wrap,
  input  logic        reset_zero,
  input  logic        rollback_block,
  input  logic        rollback_again,
  output logic        write,
  output logic [63:0] wdata,
  output logic [63:0] wmask,
  output logic        accept,
  output logic        aliased,
  output logic        take_any,
  output logic        window_moved
);

  localparam logic [63:0] WINDOW_MASK = {16'h0000, 32'hFFFF_FFFF, 16'h0000};
  localparam logic [63:0] TAKE_ANY_MASK = 64'h0001_0000_0000_0000;

  logic        entry_valid;
  logic [1:0]  entry_tag;
  logic [11:0] entry_stamp;
  logic        entry_take_any;
  logic [31:0] entry_window;
  logic [15:0] entry_seq;

  logic        young;
  logic        aged;
  logic        fresh;
  logic        live;
  logic [10:0] seq_high_less;
  logic [10:0] seq_high_more;
  logic        ahead_borrow;
  logic        behind_borrow;
  logic        high_equal;
  logic [4:0]  ahead;
  logic [4:0]  behind;
  logic        ahead_in_window;
  logic        behind_in_window;
  logic [31:0] behind_bit;
  logic        seen;
  logic [31:0] accepted_window;
  logic [31:0] cleared_window;
  logic        cleared_empty;
  logic [31:0] undone_window;

  assign {entry_valid, entry_tag, entry_stamp, entry_take_any, entry_window, entry_seq} = entry;

  // age as a window of young stamps, to keep a subtract off the DOUT path
  always_comb begin
    if (reset_zero) begin
      young = 1'b0;
    end else if (young_wrap) begin
      young = (entry_stamp >= young_low) | (entry_stamp <= now);
    end else begin
      young = (entry_stamp >= young_low) & (entry_stamp <= now);
    end
  end

  assign aged = entry_valid & ~entry_take_any & ~young;
  assign fresh = ~entry_valid | entry_take_any | aged;
  assign live = entry_valid & ~entry_take_any;

  // position in the window, with the upper 11 bits only compared for equality
  // to keep the borrow chain short
  assign seq_high_less = seq[15:5] - 11'd1;
  assign seq_high_more = seq[15:5] + 11'd1;
  assign ahead = seq[4:0] - entry_seq[4:0];
  assign behind = entry_seq[4:0] - seq[4:0];
  assign ahead_borrow = seq[4:0] < entry_seq[4:0];
  assign behind_borrow = entry_seq[4:0] < seq[4:0];
  assign high_equal = entry_seq[15:5] == seq[15:5];
  assign ahead_in_window = (ahead_borrow ? entry_seq[15:5] == seq_high_less : high_equal) & (ahead != 5'd0);
  assign behind_in_window = behind_borrow ? entry_seq[15:5] == seq_high_more : high_equal;
  assign behind_bit = behind_in_window ? (32'd1 << behind) : 32'd0;
  assign seen = |(entry_window & behind_bit);

  // acceptance
  assign aliased = lookup & entry_valid & (entry_tag != tag);
  assign accept = lookup & ~aliased & ~rollback_block & (fresh | ahead_in_window | (behind_in_window & ~seen));
  assign take_any = accept & fresh;

  // an accepted frame sets rec_seq = s when it restarts a fresh entry or lies
  // ahead of a live window (1 to 31 numbers)
  assign window_moved = accept & (fresh | ahead_in_window);

  always_comb begin
    if (fresh) begin
      accepted_window = 32'd1;
    end else if (ahead_in_window) begin
      accepted_window = (entry_window << ahead) | 32'd1;
    end else begin
      accepted_window = entry_window | behind_bit;
    end
  end

  // undo keeps the bit of a number that was already taken twice, so both
  // damaged copies stop circulating, and an empty window returns to take-any
  assign cleared_window = entry_window & ~behind_bit;
  assign cleared_empty = cleared_window == 32'd0;
  assign undone_window = rollback_again ? entry_window : cleared_window;

  always_comb begin
    write = 1'b0;
    wdata = 64'd0;
    wmask = 64'd0;
    if (lookup) begin
      write = accept;
      wdata = {1'b1, tag, now, 1'b0, accepted_window, (fresh | ahead_in_window) ? seq : entry_seq};
      wmask = {64{1'b1}};
    end else if (undo) begin
      write = live;
      wdata = {15'd0, cleared_empty, undone_window, 16'd0};
      wmask = WINDOW_MASK | TAKE_ANY_MASK;
    end else if (scan) begin
      write = aged;
      wdata = TAKE_ANY_MASK;
      wmask = TAKE_ANY_MASK;
    end
  end

endmodule
