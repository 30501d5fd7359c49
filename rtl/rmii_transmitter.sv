module rmii_transmitter (
  input  logic clk,
  input  logic rst_n,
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

  assign busy = state != IDLE;
  assign byte_take = state == DATA && rmii_launch && lane == 2'd0 && byte_ready;

  // seven bytes of 0x55 and the SFD 0xD5 are 32 dibits, the last one 11;
  // txd and tx_en change only on launch edges and drive the pads directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 6'd0;
      shift <= 8'd0;
      lane <= 2'd0;
      last_byte <= 1'b0;
      rmii_txd <= 2'b00;
      rmii_tx_en <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREAMBLE;
            count <= 6'd0;
            if (rmii_launch) begin
              rmii_txd <= 2'b01;
              rmii_tx_en <= 1'b1;
              count <= 6'd1;
            end
          end
        end

        PREAMBLE: begin
          if (rmii_launch) begin
            rmii_txd <= count == SFD_DIBIT ? 2'b11 : 2'b01;
            rmii_tx_en <= 1'b1;
            count <= count + 6'd1;
            if (count == SFD_DIBIT) begin
              state <= DATA;
              lane <= 2'd0;
            end
          end
        end

        DATA: begin
          if (rmii_launch) begin
            if (lane == 2'd0) begin
              shift <= byte_data;
              rmii_txd <= byte_data[1:0];
              last_byte <= byte_last;
            end else begin
              rmii_txd <= shift[2*lane +: 2];
            end
            lane <= lane + 2'd1;
            if (lane == 2'd3 && last_byte) begin
              state <= GAP;
              count <= 6'd0;
              frame_sent <= 1'b1;
            end
          end
        end

        GAP: begin
          if (rmii_launch) begin
            rmii_txd <= 2'b00;
            rmii_tx_en <= 1'b0;
            count <= count + 6'd1;
            if (count == GAP_DIBITS) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
