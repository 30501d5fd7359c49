module fwd_lookup
  import kowhai_pkg::*;
(
  input  logic             clk,
  input  logic             grant_clk,
  input  logic [1:0]       way_clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic [7:0]       lk_req_valid,
  input  logic [7:0][47:0] lk_req_dst,
  input  logic [7:0][11:0] lk_req_vid,
  input  logic [7:0]       lk_req_rtag,
  input  logic [7:0][15:0] lk_req_seq,
  output logic [7:0]       lk_req_grant,

  output logic             lk_res_valid,
  output logic [2:0]       lk_res_port,
  output logic [7:0]       lk_res_mask,
  output logic             lk_res_recovered,
  output logic             lk_res_takeany,
  output logic [8:0]       lk_res_handle,

  input  logic [7:0]       undo_valid,
  input  logic [7:0][8:0]  undo_handle,
  input  logic [7:0][15:0] undo_seq,
  input  logic [7:0]       undo_takeany,
  output logic [7:0]       undo_grant,

  input  logic             frer_enable,
  input  logic [11:0]      frer_reset_ms,
  input  logic [11:0]      ms_count,
  input  logic             ring_block_enable,
  input  logic             ring_block_port,
  input  logic [15:0][31:0] vlan_table,

  input  logic             tbl_valid,
  input  logic             tbl_write,
  input  logic [15:0]      tbl_addr,
  input  logic [31:0]      tbl_wdata,
  output logic             fdb_tbl_done,
  output logic [31:0]      fdb_tbl_rdata,
  output logic             frer_tbl_done,
  output logic [31:0]      frer_tbl_rdata,

  output logic             sweep_done,
  output logic             ev_frer_discard,
  output logic             ev_frer_alias
);

  // the undo clears a bit and returns the entry to take-any exactly when its
  // window empties, whatever the copy was accepted in, so the flag is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] undo_takeany_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign undo_takeany_unused = undo_takeany;

  function automatic logic [9:0] set_index(input logic [47:0] mac, input logic [11:0] vid);
    return mac[9:0] ^ mac[19:10] ^ mac[29:20] ^ mac[39:30] ^ {2'b00, mac[47:40]} ^ vid[9:0] ^ {8'd0, vid[11:10]};
  endfunction

  logic        fdb_sweeping;
  logic [9:0]  fdb_sweep_index;
  logic        frer_sweep_done;
  logic        tables_ready;
  logic [11:0] ms_now;

  logic        table_fdb;
  logic        table_frer;
  logic        table_write;
  logic [10:0] table_entry;
  logic        table_half;
  logic [31:0] table_wdata;
  logic        table_frer_start;
  logic        table_frer_read_done;
  logic [31:0] table_frer_read_data;
  logic [31:0] table_rdata;
  logic        fdb_table_now;
  logic        fdb_read_1;
  logic        fdb_read_way_1;
  logic        fdb_read_half_1;
  logic        fdb_read_2;
  logic        fdb_read_way_2;
  logic        fdb_read_half_2;

  logic [2:0]  grant_pointer;
  logic [7:0]  eligible;
  logic        grant_valid;
  logic [2:0]  grant_index;
  logic        granted;
  logic [2:0]  granted_index;
  logic        granted_rtag;
  logic [9:0]  grant_set;
  logic        rtag_spacing;
  logic        rtag_in_flight;
  logic        hold_lookups;

  logic [1:0]  fdb_enable;
  logic        fdb_write;
  logic [9:0]  fdb_addr;
  logic [63:0] fdb_wdata;
  logic [63:0] fdb_wmask;
  logic [63:0] way0_rdata;
  logic [63:0] way1_rdata;

  logic [15:0] rtag_seq;
  logic [9:0]  rtag_set;

  logic        s1_valid;
  logic [2:0]  s1_port;
  logic        s1_rtag;
  logic [47:0] s1_dst;
  logic [11:0] s1_vid;
  logic [15:0] s1_vlan_match;
  logic [7:0]  s1_flood_mask;

  logic        s2_valid;
  logic [2:0]  s2_port;
  logic        s2_rtag;
  logic [47:0] s2_dst;
  logic [15:0] s2_vlan_match;
  logic [7:0]  s2_flood_mask;
  logic        s2_hit0;
  logic        s2_hit1;
  logic [7:0]  s2_way0_mask;
  logic [7:0]  s2_way1_mask;
  logic [7:0]  s2_mask;
  logic [2:0]  blocked_port;
  logic [7:0]  s2_mask_unchecked;
  logic        s2_to_frer;

  logic        s3_valid;
  logic [2:0]  s3_port;
  logic        s3_to_frer;
  logic        s3_way;
  logic [7:0]  s3_mask;
  logic [7:0]  s3_mask_unchecked;

  logic        s4_valid;
  logic [2:0]  s4_port;
  logic        s4_to_frer;
  logic [7:0]  s4_mask;
  logic [7:0]  s4_mask_unchecked;

  logic        s5_valid;
  logic [2:0]  s5_port;
  logic        s5_to_frer;
  logic [7:0]  s5_mask;
  logic [7:0]  s5_mask_unchecked;
  logic [7:0]  s5_final_mask;

  logic        sweep_clk;
  logic        table_clk;
  logic        table_read_clk;
  logic        s1_clk;
  logic        s2_clk;
  logic        s3_clk;
  logic        s4_clk;
  logic        s5_clk;
  logic        result_clk;

  logic        decision_accept;
  logic        decision_aliased;
  logic        decision_take_any;
  logic [8:0]  access_handle;

  kowhai_sram_1024x64 u_fdb_way0 (
    .clk(way_clk[0]),
    .scan_enable(scan_enable),
    .enable(fdb_enable[0]),
    .write(fdb_write),
    .addr(fdb_addr),
    .wdata(fdb_wdata),
    .wmask(fdb_wmask),
    .rdata(way0_rdata)
  );

  kowhai_sram_1024x64 u_fdb_way1 (
    .clk(way_clk[1]),
    .scan_enable(scan_enable),
    .enable(fdb_enable[1]),
    .write(fdb_write),
    .addr(fdb_addr),
    .wdata(fdb_wdata),
    .wmask(fdb_wmask),
    .rdata(way1_rdata)
  );

  // initialization sweep of both ways
  kowhai_clock_gate u_sweep_gate (
    .clk(clk),
    .enable(fdb_sweeping),
    .test_enable(scan_enable),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      fdb_sweeping <= 1'b1;
      fdb_sweep_index <= 10'd0;
    end else begin
      fdb_sweep_index <= fdb_sweep_index + 10'd1;
      if (fdb_sweep_index == 10'd1023) begin
        fdb_sweeping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
      ms_now <= 12'd0;
    end else begin
      sweep_done <= tables_ready;
      ms_now <= ms_count;
    end
  end

  assign tables_ready = ~fdb_sweeping & frer_sweep_done;

  // table port, one request at a time for 0x4000-0x4FFF or 0x5000-0x53FF
  kowhai_clock_gate u_table_gate (
    .clk(clk),
    .enable(tbl_valid),
    .test_enable(scan_enable),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      table_entry <= 11'd0;
      table_half <= 1'b0;
      table_wdata <= 32'd0;
    end else begin
      table_write <= tbl_write;
      table_entry <= tbl_addr[11:1];
      table_half <= tbl_addr[0];
      table_wdata <= tbl_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_fdb <= 1'b0;
      table_frer <= 1'b0;
    end else if (tbl_valid) begin
      table_fdb <= tbl_addr[15:12] == 4'h4;
      table_frer <= tbl_addr[15:10] == 6'b010100;
    end else begin
      if (fdb_table_now) begin
        table_fdb <= 1'b0;
      end
      if (table_frer_start) begin
        table_frer <= 1'b0;
      end
    end
  end

  // a waiting table access holds back new grants and takes the first cycle
  // without a lookup read
  assign fdb_table_now = ~fdb_sweeping & table_fdb & ~granted;

  // registered round-robin grant
  assign rtag_spacing = (granted & granted_rtag) | (s1_valid & s1_rtag);
  assign rtag_in_flight = (s1_valid & s1_rtag) | (s2_valid & s2_rtag);

  // an R-tag request waits out the two grants after the last one, so its
  // recovery read comes no earlier than three cycles after the previous read
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      eligible[port] = lk_req_valid[port] & tables_ready & ~table_fdb
        & ~(granted && granted_index == 3'(port))
        & (~lk_req_rtag[port] | ~(rtag_spacing | hold_lookups));
    end
  end

  always_comb begin
    grant_valid = 1'b0;
    grant_index = grant_pointer;
    for (int step = NUM_PORTS - 1; step >= 0; step--) begin
      if (eligible[grant_pointer + 3'(step)]) begin
        grant_valid = 1'b1;
        grant_index = grant_pointer + 3'(step);
      end
    end
  end

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_pointer <= 3'd0;
      granted <= 1'b0;
      granted_index <= 3'd0;
      granted_rtag <= 1'b0;
    end else begin
      granted <= grant_valid;
      if (grant_valid) begin
        grant_pointer <= grant_index + 3'd1;
        granted_index <= grant_index;
        granted_rtag <= lk_req_rtag[grant_index];
      end
    end
  end

  always_comb begin
    lk_req_grant = 8'd0;
    if (granted) begin
      lk_req_grant[granted_index] = 1'b1;
    end
  end

  // the port holds its request through the grant cycle
  assign grant_set = set_index(lk_req_dst[granted_index], lk_req_vid[granted_index]);

  // forwarding table request of the cycle
  always_comb begin
    fdb_enable = 2'b00;
    fdb_write = 1'b0;
    fdb_addr = grant_set;
    fdb_wdata = {table_wdata, table_wdata};
    // bits 63:62 of an entry are not stored and read as zero
    fdb_wmask = table_half ? {2'b00, {30{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (fdb_sweeping) begin
      fdb_enable = 2'b11;
      fdb_write = 1'b1;
      fdb_addr = fdb_sweep_index;
      fdb_wdata = 64'd0;
      fdb_wmask = {64{1'b1}};
    end else if (fdb_table_now) begin
      fdb_enable = table_entry[10] ? 2'b10 : 2'b01;
      fdb_write = table_write;
      fdb_addr = table_entry[9:0];
    end else if (granted) begin
      fdb_enable = 2'b11;
    end
  end

  // table completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fdb_read_1 <= 1'b0;
      fdb_read_way_1 <= 1'b0;
      fdb_read_half_1 <= 1'b0;
      fdb_read_2 <= 1'b0;
      fdb_read_way_2 <= 1'b0;
      fdb_read_half_2 <= 1'b0;
      fdb_tbl_done <= 1'b0;
      frer_tbl_done <= 1'b0;
    end else begin
      fdb_read_1 <= fdb_table_now & ~table_write;
      fdb_read_way_1 <= table_entry[10];
      fdb_read_half_1 <= table_half;
      fdb_read_2 <= fdb_read_1;
      fdb_read_way_2 <= fdb_read_way_1;
      fdb_read_half_2 <= fdb_read_half_1;
      fdb_tbl_done <= (fdb_table_now & table_write) | fdb_read_2;
      frer_tbl_done <= (table_frer_start & table_write) | table_frer_read_done;
    end
  end

  // table read data
  kowhai_clock_gate u_table_read_gate (
    .clk(clk),
    .enable(fdb_read_2 | table_frer_read_done),
    .test_enable(scan_enable),
    .gated_clk(table_read_clk)
  );

  always_ff @(posedge table_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata <= 32'd0;
    end else if (fdb_read_2) begin
      case ({fdb_read_way_2, fdb_read_half_2})
        2'b00: table_rdata <= way0_rdata[31:0];
        2'b01: table_rdata <= {2'b00, way0_rdata[61:32]};
        2'b10: table_rdata <= way1_rdata[31:0];
        default: table_rdata <= {2'b00, way1_rdata[61:32]};
      endcase
    end else begin
      table_rdata <= table_frer_read_data;
    end
  end

  assign fdb_tbl_rdata = table_rdata;
  assign frer_tbl_rdata = table_rdata;

  // Each stage register loads on a clock gated by the valid of the stage
  // before, which also holds the hash and compare operands while the lookup
  // is idle ("Power-Minimized Embedded Core Generation from MDL", sections
  // 3.3 and 3.2.1). The valid bits stay on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s3_to_frer <= 1'b0;
      s4_valid <= 1'b0;
      s4_to_frer <= 1'b0;
      s5_valid <= 1'b0;
      s5_to_frer <= 1'b0;
    end else begin
      s1_valid <= granted;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s3_to_frer <= s2_valid & s2_to_frer;
      s4_valid <= s3_valid;
      s4_to_frer <= s3_valid & s3_to_frer;
      s5_valid <= s4_valid;
      s5_to_frer <= s4_valid & s4_to_frer;
    end
  end

  // hash operands
  kowhai_clock_gate u_s1_gate (
    .clk(clk),
    .enable(granted),
    .test_enable(scan_enable),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_port <= 3'd0;
      s1_rtag <= 1'b0;
      s1_dst <= 48'd0;
      s1_vid <= 12'd0;
    end else begin
      s1_port <= granted_index;
      s1_rtag <= granted_rtag;
      s1_dst <= lk_req_dst[granted_index];
      s1_vid <= lk_req_vid[granted_index];
    end
  end

  // R-tag grants are three cycles apart, so the sequence number and set of
  // one such frame are held here until recovery reads them
  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      rtag_seq <= 16'd0;
      rtag_set <= 10'd0;
    end else if (granted_rtag) begin
      rtag_seq <= lk_req_seq[granted_index];
      rtag_set <= grant_set;
    end
  end

  // VLAN match and flood set
  always_comb begin
    s1_flood_mask = 8'd0;
    for (int index = 15; index >= 0; index--) begin
      s1_vlan_match[index] = vlan_table[index][31] && vlan_table[index][27:16] == s1_vid;
      if (s1_vlan_match[index]) begin
        s1_flood_mask = vlan_table[index][7:0];
      end
    end
  end

  // compare operands
  kowhai_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .test_enable(scan_enable),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_port <= 3'd0;
      s2_rtag <= 1'b0;
      s2_dst <= 48'd0;
      s2_vlan_match <= 16'd0;
      s2_flood_mask <= 8'd0;
    end else begin
      s2_port <= s1_port;
      s2_rtag <= s1_rtag;
      s2_dst <= s1_dst;
      s2_vlan_match <= s1_vlan_match;
      s2_flood_mask <= s1_flood_mask;
    end
  end

  // compare both ways, way 0 wins
  assign s2_hit0 = way0_rdata[61] && way0_rdata[47:0] == s2_dst && s2_vlan_match[way0_rdata[51:48]];
  assign s2_hit1 = way1_rdata[61] && way1_rdata[47:0] == s2_dst && s2_vlan_match[way1_rdata[51:48]];
  // masks of both ways
  assign s2_way0_mask = way0_rdata[59:52] & vlan_table[way0_rdata[51:48]][7:0];
  assign s2_way1_mask = way1_rdata[59:52] & vlan_table[way1_rdata[51:48]][7:0];

  always_comb begin
    if (s2_hit0) begin
      s2_mask = s2_way0_mask;
    end else if (s2_hit1) begin
      s2_mask = s2_way1_mask;
    end else begin
      s2_mask = s2_flood_mask;
    end
    s2_mask[s2_port] = 1'b0;
  end

  assign s2_to_frer = (s2_hit0 ? way0_rdata[60] : s2_hit1 & way1_rdata[60]) & s2_rtag & frer_enable;

  // ring block for frames that recovery does not check
  assign blocked_port = ring_block_port ? 3'(RING_B_PORT) : 3'(RING_A_PORT);

  always_comb begin
    s2_mask_unchecked = s2_mask;
    if (ring_block_enable) begin
      s2_mask_unchecked[blocked_port] = 1'b0;
      if (s2_port == blocked_port) begin
        s2_mask_unchecked = 8'd0;
      end
    end
  end

  // result masks
  kowhai_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_enable),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_port <= 3'd0;
      s3_way <= 1'b0;
      s3_mask <= 8'd0;
      s3_mask_unchecked <= 8'd0;
    end else begin
      s3_port <= s2_port;
      s3_way <= ~s2_hit0;
      s3_mask <= s2_mask;
      s3_mask_unchecked <= s2_mask_unchecked;
    end
  end

  kowhai_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(scan_enable),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_port <= 3'd0;
      s4_mask <= 8'd0;
      s4_mask_unchecked <= 8'd0;
    end else begin
      s4_port <= s3_port;
      s4_mask <= s3_mask;
      s4_mask_unchecked <= s3_mask_unchecked;
    end
  end

  kowhai_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(scan_enable),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_port <= 3'd0;
      s5_mask <= 8'd0;
      s5_mask_unchecked <= 8'd0;
    end else begin
      s5_port <= s4_port;
      s5_mask <= s4_mask;
      s5_mask_unchecked <= s4_mask_unchecked;
    end
  end

  // stream recovery
  frer u_frer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .lookup_valid(s3_to_frer),
    .lookup_handle({s3_way, rtag_set[7:0]}),
    .lookup_tag(rtag_set[9:8]),
    .lookup_seq(rtag_seq),
    .lookup_port(s3_port),
    .lookup_in_flight(rtag_in_flight),
    .lookup_granted(grant_valid & lk_req_rtag[grant_index]),
    .hold_lookups(hold_lookups),
    .decision_accept(decision_accept),
    .decision_aliased(decision_aliased),
    .decision_take_any(decision_take_any),
    .access_handle(access_handle),
    .undo_valid(undo_valid),
    .undo_handle(undo_handle),
    .undo_seq(undo_seq),
    .undo_grant(undo_grant),
    .reset_ms(frer_reset_ms),
    .ms_now(ms_now),
    .table_pending(table_frer),
    .table_write(table_write),
    .table_entry(table_entry[8:0]),
    .table_half(table_half),
    .table_wdata(table_wdata),
    .table_start(table_frer_start),
    .table_read_done(table_frer_read_done),
    .table_read_data(table_frer_read_data),
    .sweep_done(frer_sweep_done),
    .ev_discard(ev_frer_discard),
    .ev_alias(ev_frer_alias)
  );

  // result
  always_comb begin
    s5_final_mask = s5_mask_unchecked;
    if (s5_to_frer && !decision_aliased) begin
      s5_final_mask = decision_accept ? s5_mask : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_res_valid <= 1'b0;
    end else begin
      lk_res_valid <= s5_valid;
    end
  end

  kowhai_clock_gate u_result_gate (
    .clk(clk),
    .enable(s5_valid),
    .test_enable(scan_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_res_port <= 3'd0;
      lk_res_mask <= 8'd0;
      lk_res_recovered <= 1'b0;
      lk_res_takeany <= 1'b0;
      lk_res_handle <= 9'd0;
    end else begin
      lk_res_port <= s5_port;
      lk_res_mask <= s5_final_mask;
      lk_res_recovered <= s5_to_frer & decision_accept;
      lk_res_takeany <= s5_to_frer & decision_take_any;
      lk_res_handle <= access_handle;
    end
  end

endmodule
