module frame_parser (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic start,
  input  logic load_header,
  input  logic byte_valid,
  input  logic [7:0] byte_data,
  input  logic [11:0] default_vid,
  input  logic [2:0] default_pcp,
  output logic [10:0] byte_count,
  output logic tags_valid,
  output logic [47:0] destination,
  output logic [11:0] vid,
  output logic [2:0] pcp,
  output logic rtag,
  output logic [15:0] sequence_number,
  output logic ptp
);

  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_RTAG = 16'hF1C1;
  localparam logic [15:0] ETHERTYPE_PTP = 16'h88F7;

  logic [7:0] previous_byte;
  logic vlan;
  logic [15:0] field;
  logic address_clk;
  logic byte_clk;
  logic header_clk;

  assign field = {previous_byte, byte_data};

  // byte counter and previous byte
  // ("Power-Minimized Embedded Core Generation from MDL", section 3.3)
  kowhai_clock_gate u_byte_gate (
    .clk(clk),
    .enable(start || byte_valid),
    .test_enable(scan_enable),
    .gated_clk(byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 11'd0;
      previous_byte <= 8'd0;
    end else if (start) begin
      byte_count <= 11'd0;
    end else begin
      previous_byte <= byte_data;
      if (byte_count != 11'h7FF) begin
        byte_count <= byte_count + 11'd1;
      end
    end
  end

  // Header fields load only in the first 24 bytes. The gate also opens in
  // the cycle after tags_valid is set, so that the pulse is cleared.
  kowhai_clock_gate u_header_gate (
    .clk(clk),
    .enable(start || tags_valid || (byte_valid && byte_count < 11'd24)),
    .test_enable(scan_enable),
    .gated_clk(header_clk)
  );

  // tags are complete after byte 13 (untagged), 17 (VLAN tag or R-tag) or
  // 21 (both); the final EtherType follows two bytes after an R-tag
  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      tags_valid <= 1'b0;
      vid <= 12'd0;
      pcp <= 3'd0;
      rtag <= 1'b0;
      sequence_number <= 16'd0;
      ptp <= 1'b0;
      vlan <= 1'b0;
    end else begin
      tags_valid <= 1'b0;
      if (start && load_header) begin
        vlan <= 1'b0;
        rtag <= 1'b0;
        ptp <= 1'b0;
        vid <= default_vid;
        pcp <= default_pcp;
      end else if (byte_valid && load_header) begin
        case (byte_count)
          11'd13: begin
            if (field == ETHERTYPE_VLAN) begin
              vlan <= 1'b1;
            end else if (field == ETHERTYPE_RTAG) begin
              rtag <= 1'b1;
            end else begin
              tags_valid <= 1'b1;
              ptp <= field == ETHERTYPE_PTP;
            end
          end

          11'd15: begin
            if (vlan) begin
              pcp <= field[15:13];
              vid <= field[11:0];
            end
          end

          11'd17: begin
            if (vlan) begin
              if (field == ETHERTYPE_RTAG) begin
                rtag <= 1'b1;
              end else begin
                tags_valid <= 1'b1;
                ptp <= field == ETHERTYPE_PTP;
              end
            end else if (rtag) begin
              sequence_number <= field;
              tags_valid <= 1'b1;
            end
          end

          11'd19: begin
            if (!vlan && rtag) begin
              ptp <= field == ETHERTYPE_PTP;
            end
          end

          11'd21: begin
            if (vlan && rtag) begin
              sequence_number <= field;
              tags_valid <= 1'b1;
            end
          end

          11'd23: begin
            if (vlan && rtag) begin
              ptp <= field == ETHERTYPE_PTP;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // destination address bytes shift in on a clock of their own
  kowhai_clock_gate u_address_gate (
    .clk(clk),
    .enable(byte_valid && !start && byte_count < 11'd6 && load_header),
    .test_enable(scan_enable),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      destination <= 48'd0;
    end else begin
      destination <= {destination[39:0], byte_data};
    end
  end

endmodule
