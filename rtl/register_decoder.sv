module register_decoder (
  input  logic [15:0] addr,
  output logic register_hit,
  output logic fdb_hit,
  output logic frer_hit,
  output logic gcl_hit
);

  import kowhai_pkg::QUEUES_PER_PORT;

  logic global_hit;
  logic time_hit;
  logic vlan_hit;
  logic port_config_hit;
  logic port_block_hit;
  logic port_counter_hit;
  logic port_quota_hit;
  logic gate_hit;

  // registers
  assign global_hit = addr[15:4] == 12'h000 && addr[3:0] <= 4'hB;
  assign time_hit = addr[15:4] == 12'h001 && addr[3:0] <= 4'h4;
  assign vlan_hit = addr[15:4] == 12'h002;
  assign port_config_hit = addr[15:3] == 13'h0006;

  assign port_block_hit = addr[15:7] == 9'h002;
  assign port_counter_hit = addr[3:0] <= 4'h5;
  assign port_quota_hit = addr[3] && {1'b0, addr[2:0]} < 4'(QUEUES_PER_PORT);

  assign gate_hit = addr[15:6] == 10'h008 && !addr[2];

  assign register_hit = global_hit || time_hit || vlan_hit || port_config_hit || gate_hit
                        || (port_block_hit && (port_counter_hit || port_quota_hit));

  // tables
  assign fdb_hit = addr[15:12] == 4'h4;
  assign frer_hit = addr[15:10] == 6'b0101_00;
  assign gcl_hit = addr[15:10] == 6'b0110_00;

endmodule
