module gate_control (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic gcl_enable,
  input  logic gcl_restart,
  input  logic gcl_load,
  input  logic gcl_load_zero,
  input  logic [31:0] gcl_entry,
  output logic gcl_need,
  output logic busy,
  output logic [7:0] gate_open
);

  logic running;
  logic [7:0] gates;
  logic [23:0] remaining;
  logic next_valid;
  logic [31:0] next_entry;
  logic zero_valid;
  logic [31:0] zero_entry;
  logic restart_pending;
  logic restart_now;
  logic [31:0] restart_entry;
  logic expired;
  logic next_clk;
  logic zero_clk;

  assign expired = remaining <= 24'd1;
  assign gcl_need = gcl_enable && running && !next_valid;
  assign busy = running || next_valid || zero_valid || restart_pending;

  // entry 0 is kept so that a restart applies it at once
  assign restart_entry = zero_valid ? zero_entry : gcl_entry;
  assign restart_now = (gcl_restart || restart_pending) && (zero_valid || (gcl_load && gcl_load_zero));

  // disabled list: all open; enabled but before the first restart: all closed
  assign gate_open = !gcl_enable ? 8'hFF : (running ? gates : 8'h00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      gates <= 8'h00;
      remaining <= 24'd0;
      next_valid <= 1'b0;
      zero_valid <= 1'b0;
      restart_pending <= 1'b0;
    end else if (!gcl_enable) begin
      running <= 1'b0;
      next_valid <= 1'b0;
      zero_valid <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      if (gcl_load && gcl_load_zero) begin
        zero_valid <= 1'b1;
      end

      if (restart_now) begin
        running <= 1'b1;
        gates <= restart_entry[31:24];
        remaining <= restart_entry[23:0];
        next_valid <= 1'b0;
        restart_pending <= 1'b0;
      end else begin
        if (gcl_restart) begin
          restart_pending <= 1'b1;
        end
        if (running && expired && next_valid) begin
          gates <= next_entry[31:24];
          remaining <= next_entry[23:0];
          next_valid <= 1'b0;
        end else if (running && !expired) begin
          remaining <= remaining - 24'd1;
        end
        if (gcl_load && !gcl_load_zero) begin
          next_valid <= 1'b1;
        end
      end
    end
  end

  // entry registers load on clocks of their own
  kowhai_clock_gate u_next_gate (
    .clk(clk),
    .enable(gcl_enable && gcl_load && !gcl_load_zero && !restart_now),
    .test_enable(scan_enable),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_entry <= 32'd0;
    end else begin
      next_entry <= gcl_entry;
    end
  end

  kowhai_clock_gate u_zero_gate (
    .clk(clk),
    .enable(gcl_enable && gcl_load && gcl_load_zero),
    .test_enable(scan_enable),
    .gated_clk(zero_clk)
  );

  always_ff @(posedge zero_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_entry <= 32'd0;
    end else begin
      zero_entry <= gcl_entry;
    end
  end

endmodule
