module admission
  import kowhai_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic reserve,
  input  logic pop,
  input  logic push,
  input  logic [6:0] push_cells,
  input  logic give_back,
  input  logic [6:0] give_back_cells,
  input  logic deny,
  output logic reserve_ok,
  output logic [10:0] free_cells,
  output logic ev_admission_drop
);

  localparam logic [10:0] ALL_CELLS = 11'(NUM_CELLS);
  localparam logic [10:0] FRAME_CELLS = 11'(MAX_FRAME_CELLS);

  // cells in the free list that no receive port has reserved
  logic [10:0] unreserved;
  logic [10:0] returned;
  logic count_clk;

  assign reserve_ok = unreserved >= FRAME_CELLS;
  assign returned = (push ? {4'd0, push_cells} : 11'd0) + (give_back ? {4'd0, give_back_cells} : 11'd0);

  // cell counts, which change only on a pop, push or give-back, since every
  // reserve comes with a pop
  kowhai_clock_gate u_count_gate (
    .clk(clk),
    .enable(pop | push | give_back),
    .test_enable(scan_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_cells <= ALL_CELLS;
      unreserved <= ALL_CELLS;
    end else begin
      free_cells <= free_cells - {10'd0, pop} + (push ? {4'd0, push_cells} : 11'd0);
      unreserved <= unreserved - (reserve ? FRAME_CELLS : 11'd0) + returned;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_admission_drop <= 1'b0;
    end else begin
      ev_admission_drop <= deny;
    end
  end

endmodule
