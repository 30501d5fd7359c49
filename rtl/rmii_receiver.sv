module rmii_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic rmii_sample,
  input  logic [1:0] rmii_rxd,
  input  logic rmii_crs_dv,
  input  logic rmii_rx_er,
  output logic frame_dibit,
  output logic [1:0] dibit,
  output logic dibit_byte_end,
  output logic sfd_strobe,
  output logic sfd,
  output logic byte_valid,
  output logic [7:0] byte_data,
  output logic frame_end,
  output logic receive_error,
  output logic active
);

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    FRAME
  } state_t;

  state_t state;
  logic [1:0] rxd_sample;
  logic crs_sample;
  logic error_sample;
  logic strobe;
  logic preamble_seen;
  logic line_idle_seen;
  logic [1:0] dibit_count;
  logic [5:0] byte_shift;
  logic dibit_clk;
  logic byte_clk;

  // pad inputs, taken on the sample edge only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_sample <= 2'b00;
      crs_sample <= 1'b0;
      error_sample <= 1'b0;
      strobe <= 1'b0;
    end else begin
      strobe <= rmii_sample;
      if (rmii_sample) begin
        rxd_sample <= rmii_rxd;
        crs_sample <= rmii_crs_dv;
        error_sample <= rmii_rx_er;
      end
    end
  end

  assign dibit = rxd_sample;
  assign frame_dibit = strobe && state == FRAME && crs_sample;
  assign dibit_byte_end = dibit_count == 2'd3;
  assign sfd_strobe = strobe && state == PREAMBLE && crs_sample && rxd_sample == 2'b11 && preamble_seen;
  assign active = state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      preamble_seen <= 1'b0;
      line_idle_seen <= 1'b0;
      sfd <= 1'b0;
      byte_valid <= 1'b0;
      frame_end <= 1'b0;
      receive_error <= 1'b0;
    end else begin
      sfd <= 1'b0;
      byte_valid <= 1'b0;
      frame_end <= 1'b0;
      if (strobe) begin
        // a frame that was on the line at the release of rst_n is not taken
        // up: the receiver waits for crs_dv low first
        if (!crs_sample) begin
          line_idle_seen <= 1'b1;
        end

        case (state)
          IDLE: begin
            if (crs_sample && line_idle_seen) begin
              state <= PREAMBLE;
              preamble_seen <= rxd_sample == 2'b01;
            end
          end

          PREAMBLE: begin
            if (!crs_sample) begin
              state <= IDLE;
            end else if (rxd_sample == 2'b01) begin
              preamble_seen <= 1'b1;
            end else if (sfd_strobe) begin
              state <= FRAME;
              sfd <= 1'b1;
              receive_error <= 1'b0;
            end else begin
              preamble_seen <= 1'b0;
            end
          end

          FRAME: begin
            if (!crs_sample) begin
              state <= IDLE;
              frame_end <= 1'b1;
            end else begin
              if (error_sample) begin
                receive_error <= 1'b1;
              end
              if (dibit_byte_end) begin
                byte_valid <= 1'b1;
              end
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // dibit counter and shift register
  // ("Power-Minimized Embedded Core Generation from MDL", section 3.3)
  kowhai_clock_gate u_dibit_gate (
    .clk(clk),
    .enable(sfd_strobe || frame_dibit),
    .test_enable(scan_enable),
    .gated_clk(dibit_clk)
  );

  always_ff @(posedge dibit_clk or negedge rst_n) begin
    if (!rst_n) begin
      dibit_count <= 2'd0;
      byte_shift <= 6'd0;
    end else if (sfd_strobe) begin
      dibit_count <= 2'd0;
    end else begin
      dibit_count <= dibit_count + 2'd1;
      if (!dibit_byte_end) begin
        byte_shift <= {rxd_sample, byte_shift[5:2]};
      end
    end
  end

  // received byte
  kowhai_clock_gate u_byte_gate (
    .clk(clk),
    .enable(frame_dibit && dibit_byte_end),
    .test_enable(scan_enable),
    .gated_clk(byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_data <= 8'd0;
    end else begin
      byte_data <= {rxd_sample, byte_shift};
    end
  end

endmodule
