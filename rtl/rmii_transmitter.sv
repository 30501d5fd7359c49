module rmii_transmitter (
  input  logic clk,
  input  logic output_clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic rmii_launch,
  input  logic start,
  output logic busy,
  input  logic byte_ready,
  input  logic [7:0] byte_data,
  input  logic byte_last,
  output logic byte_take,
  output logic [1:0] rmii_txd,
  output logic rmii_tx_en,
  output logic frame_sent
);

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    DATA,
    GAP
  } state_t;

  localparam logic [5:0] SFD_DIBIT = 6'd31;
  localparam logic [5:0] GAP_DIBITS = 6'd47;

  state_t state;
  logic [5:0] count;
  logic [7:0] shift;
  logic [1:0] lane;
  logic last_byte;
  logic [1:0] txd_next;
  logic tx_en_next;
  logic count_clk;
  logic byte_clk;

  assign busy = state != IDLE;
  assign byte_take = state == DATA && rmii_launch && lane == 2'd0 && byte_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lane <= 2'd0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          if (rmii_launch && count == SFD_DIBIT) begin
            state <= DATA;
            lane <= 2'd0;
          end
        end

        DATA: begin
          if (rmii_launch) begin
            lane <= lane + 2'd1;
            if (lane == 2'd3 && last_byte) begin
              state <= GAP;
              frame_sent <= 1'b1;
            end
          end
        end

        GAP: begin
          if (rmii_launch && count == GAP_DIBITS) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // dibit counter
  // ("Power-Minimized Embedded Core Generation from MDL", section 3.3)
  kowhai_clock_gate u_count_gate (
    .clk(clk),
    .enable(state == IDLE || (rmii_launch && (state != DATA || (lane == 2'd3 && last_byte)))),
    .test_enable(scan_enable),
    .gated_clk(count_clk)
  );

  // seven bytes of 0x55 and the SFD 0xD5 are 32 dibits, the last one 11
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            count <= 6'd0;
            if (rmii_launch) begin
              count <= 6'd1;
            end
          end
        end

        DATA: begin
          if (rmii_launch && lane == 2'd3 && last_byte) begin
            count <= 6'd0;
          end
        end

        PREAMBLE, GAP: begin
          if (rmii_launch) begin
            count <= count + 6'd1;
          end
        end
      endcase
    end
  end

  // byte register
  kowhai_clock_gate u_byte_gate (
    .clk(clk),
    .enable(rmii_launch && state == DATA && lane == 2'd0),
    .test_enable(scan_enable),
    .gated_clk(byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 8'd0;
      last_byte <= 1'b0;
    end else begin
      shift <= byte_data;
      last_byte <= byte_last;
    end
  end

  // dibit for the next launch edge
  always_comb begin
    txd_next = 2'b00;
    tx_en_next = 1'b0;
    case (state)
      IDLE: begin
        if (start) begin
          txd_next = 2'b01;
          tx_en_next = 1'b1;
        end
      end

      PREAMBLE: begin
        txd_next = count == SFD_DIBIT ? 2'b11 : 2'b01;
        tx_en_next = 1'b1;
      end

      DATA: begin
        txd_next = lane == 2'd0 ? byte_data[1:0] : shift[2*lane +: 2];
        tx_en_next = 1'b1;
      end

      default: begin
        txd_next = 2'b00;
        tx_en_next = 1'b0;
      end
    endcase
  end

  // the output registers run on the ungated port clock, so they can share the
  // clock leaf of the side's reference divider, and drive the pads directly
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rmii_txd <= 2'b00;
      rmii_tx_en <= 1'b0;
    end else if (rmii_launch) begin
      rmii_txd <= txd_next;
      rmii_tx_en <= tx_en_next;
    end
  end

endmodule
