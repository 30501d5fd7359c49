class kowhai_frame;

  bit [47:0]   destination;
  bit [47:0]   source;
  bit          vlan_tagged;
  bit [2:0]    priority_code;
  bit [11:0]   vlan_id;
  bit          redundancy_tagged;
  bit [15:0]   sequence_number;
  bit [15:0]   ether_type = 16'h88B5;
  int          length = 64;
  int unsigned serial;
  bit          bad_fcs;
  int          receive_error_at = -1;
  int          receive_error_dibit = 0;
  int          receive_error_dibits = 4;
  int          truncate_at = -1;
  int          preamble_bytes = 7;
  int          gap_dibits = -1;
  bit [7:0]    refused;
  byte unsigned bytes[$];

  static int unsigned next_serial = 1;

  function new();
    serial = next_serial;
    next_serial++;
  endfunction

  function kowhai_frame copy();
    kowhai_frame twin = new();
    twin.destination = destination;
    twin.source = source;
    twin.vlan_tagged = vlan_tagged;
    twin.priority_code = priority_code;
    twin.vlan_id = vlan_id;
    twin.redundancy_tagged = redundancy_tagged;
    twin.sequence_number = sequence_number;
    twin.ether_type = ether_type;
    twin.length = length;
    twin.serial = serial;
    twin.bad_fcs = bad_fcs;
    twin.receive_error_at = receive_error_at;
    twin.receive_error_dibit = receive_error_dibit;
    twin.receive_error_dibits = receive_error_dibits;
    twin.truncate_at = truncate_at;
    twin.preamble_bytes = preamble_bytes;
    twin.gap_dibits = gap_dibits;
    twin.refused = refused;
    twin.bytes = bytes;
    return twin;
  endfunction

  static function bit [31:0] crc32(const ref byte unsigned data[$], input int count);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ 32'(data[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // the last four bytes are the FCS of the bytes before them
  static function bit fcs_good(const ref byte unsigned data[$]);
    bit [31:0] fcs;
    int count;

    count = data.size();
    if (count < 4)
      return 1'b0;
    fcs = crc32(data, count - 4);
    return {data[count - 1], data[count - 2], data[count - 3], data[count - 4]} == fcs;
  endfunction

  function void push16(bit [15:0] value);
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
  endfunction

  // header, serial and pattern, then the FCS, then any truncation
  function void build();
    bit [31:0] fcs;
    int body;

    bytes.delete();
    for (int i = 5; i >= 0; i--)
      bytes.push_back(destination[8*i +: 8]);
    for (int i = 5; i >= 0; i--)
      bytes.push_back(source[8*i +: 8]);
    if (vlan_tagged) begin
      push16(16'h8100);
      push16({priority_code, 1'b0, vlan_id});
    end
    if (redundancy_tagged) begin
      push16(16'hF1C1);
      push16(16'h0000);
      push16(sequence_number);
    end
    push16(ether_type);
    for (int i = 3; i >= 0; i--)
      bytes.push_back(serial[8*i +: 8]);

    body = length - 4;
    while (bytes.size() < body)
      bytes.push_back(8'(bytes.size() * 7 + serial));
    while (bytes.size() > body)
      void'(bytes.pop_back());

    fcs = crc32(bytes, bytes.size());
    if (bad_fcs)
      fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++)
      bytes.push_back(fcs[8*i +: 8]);

    if (truncate_at >= 0)
      while (bytes.size() > truncate_at)
        void'(bytes.pop_back());
  endfunction

  // index of the byte that completes the tags the lookup needs
  function int tag_end();
    int position = 13;
    if (vlan_tagged)
      position += 4;
    if (redundancy_tagged)
      position += 4;
    return position;
  endfunction

  function bit errored();
    return bad_fcs || receive_error_at >= 0 || bytes.size() < 64 || bytes.size() > 1536 || !fcs_good(bytes);
  endfunction

  function string describe();
    return $sformatf("serial %08h (%0d bytes, pcp %0d, vid %0d%s)", serial, bytes.size(),
                     priority_code, vlan_id,
                     redundancy_tagged ? $sformatf(", seq %0d", sequence_number) : "");
  endfunction

endclass
