class kowhai_model;

  localparam int CYCLES_PER_MS = 100_000;
  localparam int HISTORY = 32;
  localparam int ROLLBACK_DEPTH = 4;
  localparam int START_HOLDOFF = 128;

  // A port may still be ending its previous frame for this long after the
  // frame's last dibit, and then drops a new frame without a cell request.
  // A start in that window neither surely restarts the holdoff nor surely
  // leaves it, so it and the starts it may refuse are left open.
  localparam int PORT_FINISH = 48;

  typedef enum {
    START_TAKEN,
    START_REFUSED,
    START_OPEN
  } start_fate_t;

  // register and table image
  bit [31:0] registers[int];
  bit [63:0] forwarding[2][1024];
  bit [63:0] recovery[512];
  bit [31:0] gate_list[8][128];

  // rollback memory, four places written in turn
  bit        rollback_valid[ROLLBACK_DEPTH];
  int        rollback_handle[ROLLBACK_DEPTH];
  int        rollback_sequence[ROLLBACK_DEPTH];
  int        rollback_port[ROLLBACK_DEPTH];
  bit [11:0] rollback_stamp[ROLLBACK_DEPTH];
  bit        rollback_used[ROLLBACK_DEPTH];
  bit        rollback_pending[ROLLBACK_DEPTH];
  int        rollback_turn;

  // counters and events
  int        rx_frames[8];
  int        rx_crc_errors[8];
  int        rx_drops[8];
  int        rx_drops_slack[8];
  int        tx_frames[8];
  int        frer_discards;
  int        frer_aliases;
  bit [11:0] irq_status;

  // time base
  realtime   period = 10.0;
  realtime   reset_release;
  bit        receiving;
  bit        line_idle[8];
  bit        counted[8];

  // frame start holdoff, from the SFD of each frame
  start_fate_t fate[8];
  bit        holdoff_armed[8];
  realtime   holdoff_origin[8];
  bit        holdoff_doubt[8];
  realtime   holdoff_latest[8];
  bit        ended[8];
  realtime   last_end[8];
  bit        sfd_seen[8];
  realtime   last_sfd[8];
  int        sfd_cycles[8];
  int        held_off[8];

  // PTP stamps, by the SFD of the stamped frame
  bit        ptp_stamped[8];
  realtime   ptp_sfd[8];
  bit        ptp_open[8];
  realtime   ptp_open_sfd[8];

  function new();
    reset(0.0);
  endfunction

  function void reset(realtime released);
    registers.delete();
    registers[16'h0000] = 32'h4B54_5301;
    registers[16'h0001] = 32'h0000_0000;
    registers[16'h0003] = 32'h0000_0000;
    registers[16'h0004] = 32'h0000_FFFF;
    registers[16'h0005] = 32'h0000_0000;
    registers[16'h0006] = 32'h8000_03E8;
    registers[16'h0012] = 32'h0000_0000;
    registers[16'h0014] = 32'h0000_000A;
    for (int i = 0; i < 16; i++)
      registers[16'h0020 + i] = 32'h0;
    for (int p = 0; p < 8; p++) begin
      registers[16'h0030 + p] = 32'h0000_0001;
      for (int q = 0; q < QUEUES_PER_PORT; q++)
        registers[16'h0100 + 16 * p + 8 + q] = 32'd128;
      for (int k = 0; k < 4; k++)
        registers[16'h0200 + 8 * p + k] = 32'h0;
    end

    // the sweep writes both tables to zero
    foreach (forwarding[w, e])
      forwarding[w][e] = '0;
    foreach (recovery[e])
      recovery[e] = '0;

    rollback_valid = '{default: 0};
    rollback_pending = '{default: 0};
    rollback_turn = 0;
    rx_frames = '{default: 0};
    rx_crc_errors = '{default: 0};
    rx_drops = '{default: 0};
    rx_drops_slack = '{default: 0};
    tx_frames = '{default: 0};
    frer_discards = 0;
    frer_aliases = 0;
    irq_status = '0;
    reset_release = released;
    receiving = 1'b0;
    line_idle = '{default: 0};
    counted = '{default: 0};
    fate = '{default: START_TAKEN};
    holdoff_armed = '{default: 0};
    holdoff_doubt = '{default: 0};
    ended = '{default: 0};
    sfd_seen = '{default: 0};
    sfd_cycles = '{default: -1};
    ptp_stamped = '{default: 0};
    ptp_open = '{default: 0};
  endfunction

  // address map

  function bit table_address(int address);
    return address >= 16'h4000 && address < 16'h5400 || address >= 16'h6000 && address < 16'h6400;
  endfunction

  function bit mapped(int address);
    int offset;
    if (table_address(address))
      return 1'b1;
    if (address <= 16'h000B || address >= 16'h0010 && address <= 16'h0014)
      return 1'b1;
    if (address >= 16'h0020 && address <= 16'h0037)
      return 1'b1;
    if (address >= 16'h0100 && address < 16'h0180) begin
      offset = address & 15;
      return offset <= 5 || offset >= 8 && offset < 8 + QUEUES_PER_PORT;
    end
    if (address >= 16'h0200 && address < 16'h0240)
      return (address & 7) < 4;
    return 1'b0;
  endfunction

  // implemented bits; the others read as zero
  function bit [31:0] read_mask(int address);
    if (address >= 16'h4000 && address < 16'h5000)
      return address[0] ? 32'h3FFF_FFFF : 32'hFFFF_FFFF;
    if (address >= 16'h5000 && address < 16'h5400 || address >= 16'h6000 && address < 16'h6400)
      return 32'hFFFF_FFFF;
    case (address)
      16'h0000: return 32'hFFFF_FFFF;
      16'h0001: return 32'h0000_0001;
      16'h0002: return 32'h0000_0FFF;
      16'h0003: return 32'h8000_0FFF;
      16'h0004: return 32'h0000_FFFF;
      16'h0005: return 32'h0000_0003;
      16'h0006: return 32'h8000_0FFF;
      16'h0007, 16'h0008: return 32'h0000_FFFF;
      16'h0009: return 32'h0000_07FF;
      16'h000B: return 32'h8000_FFFF;
      16'h0010, 16'h0011, 16'h0012: return 32'hFFFF_FFFF;
      16'h0014: return 32'h0000_00FF;
      default: ;
    endcase
    if (address >= 16'h0020 && address < 16'h0030)
      return 32'h8FFF_00FF;
    if (address >= 16'h0030 && address < 16'h0038)
      return 32'h0000_7FFF;
    if (address >= 16'h0100 && address < 16'h0180) begin
      if ((address & 15) < 4)
        return 32'h0000_FFFF;
      if ((address & 15) < 6)
        return 32'hFFFF_FFFF;
      return 32'h0000_07FF;
    end
    if (address >= 16'h0200 && address < 16'h0240)
      return (address & 7) == 0 ? 32'h0000_7F01 : 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function void write(int address, bit [31:0] data);
    int entry;
    if (address >= 16'h4000 && address < 16'h5000) begin
      entry = (address >> 1) & 1023;
      if (address[0])
        forwarding[address >= 16'h4800][entry][63:32] = data & 32'h3FFF_FFFF;
      else
        forwarding[address >= 16'h4800][entry][31:0] = data;
    end else if (address >= 16'h5000 && address < 16'h5400) begin
      entry = (address >> 1) & 511;
      if (address[0])
        recovery[entry][63:32] = data;
      else
        recovery[entry][31:0] = data;
    end else if (address >= 16'h6000 && address < 16'h6400) begin
      gate_list[(address >> 7) & 7][address & 127] = data;
    end else if (address == 16'h0002) begin
      irq_status = irq_status & ~data[11:0];
    end else if (address == 16'h0013) begin
      // loads the time of day, kept nowhere in the image
    end else if (address == 16'h000A) begin
    end else if (registers.exists(address)) begin
      if (address != 16'h0000 && address != 16'h0001)
        registers[address] = data & read_mask(address);
    end
  endfunction

  // value a read returns; counters and status come from the model's own state
  function bit [31:0] read(int address, realtime when);
    int offset;
    if (address >= 16'h4000 && address < 16'h5000)
      return address[0] ? forwarding[address >= 16'h4800][(address >> 1) & 1023][63:32]
                        : forwarding[address >= 16'h4800][(address >> 1) & 1023][31:0];
    if (address >= 16'h5000 && address < 16'h5400)
      return address[0] ? recovery[(address >> 1) & 511][63:32] : recovery[(address >> 1) & 511][31:0];
    if (address >= 16'h6000 && address < 16'h6400)
      return gate_list[(address >> 7) & 7][address & 127];
    case (address)
      16'h0001: return 32'(receiving);
      16'h0002: return 32'(irq_status);
      16'h0007: return 32'(frer_discards & 16'hFFFF);
      16'h0008: return 32'(frer_aliases & 16'hFFFF);
      16'h0009: return 32'd1024;
      default: ;
    endcase
    if (address >= 16'h0100 && address < 16'h0180) begin
      offset = address & 15;
      case (offset)
        0: return 32'(rx_frames[(address >> 4) & 7] & 16'hFFFF);
        1: return 32'(rx_crc_errors[(address >> 4) & 7] & 16'hFFFF);
        2: return 32'(rx_drops[(address >> 4) & 7] & 16'hFFFF);
        3: return 32'(tx_frames[(address >> 4) & 7] & 16'hFFFF);
        default: ;
      endcase
    end
    if (registers.exists(address))
      return registers[address] & read_mask(address);
    return 32'h0;
  endfunction

  // interrupt pin

  function bit irq_asserted();
    return |(irq_status & registers[16'h0003][11:0]);
  endfunction

  function bit irq_active_low();
    return registers[16'h0003][31];
  endfunction

  function bit irq_level();
    return irq_asserted() ^ irq_active_low();
  endfunction

  // configuration fields

  function bit [31:0] vlan(int index);
    return registers[16'h0020 + index];
  endfunction

  function bit frer_enable();
    return registers[16'h0006][31];
  endfunction

  function int frer_reset_ms();
    return registers[16'h0006][11:0];
  endfunction

  function bit gcl_enabled(int port);
    return registers[16'h0200 + 8 * port][0];
  endfunction

  function int queue_of(int code);
    return code >> (3 - $clog2(QUEUES_PER_PORT));
  endfunction

  function int ms_at(realtime when);
    return int'($floor((when - reset_release) / period / CYCLES_PER_MS));
  endfunction

  static function int hash(bit [47:0] mac, bit [11:0] vid);
    bit [9:0] set;
    set = mac[9:0] ^ mac[19:10] ^ mac[29:20] ^ mac[39:30] ^ {2'b00, mac[47:40]} ^ vid[9:0] ^ {8'b0, vid[11:10]};
    return set;
  endfunction

  // lookup and stream recovery, in the order the tags complete

  function kowhai_decision lookup(int port, kowhai_frame frame, realtime when);
    kowhai_decision decision = new();
    bit [2:0] code;
    bit [31:0] entry_vlan;
    bit [63:0] entry;
    bit [7:0] ring_bit;
    bit block_enable;

    if (!counted[port] || fate[port] == START_REFUSED) begin
      decision.dropped = 1'b1;
      return decision;
    end
    decision.uncertain = fate[port] == START_OPEN;

    decision.vlan_id = frame.vlan_tagged ? frame.vlan_id : registers[16'h0030 + port][11:0];
    code = frame.vlan_tagged ? frame.priority_code : registers[16'h0030 + port][14:12];
    decision.queue = queue_of(code);
    decision.set = hash(frame.destination, decision.vlan_id);

    for (int way = 1; way >= 0; way--) begin
      entry = forwarding[way][decision.set];
      entry_vlan = vlan(entry[51:48]);
      if (entry[61] && entry[47:0] == frame.destination && entry_vlan[31] && entry_vlan[27:16] == decision.vlan_id) begin
        decision.hit = 1'b1;
        decision.way = way;
        decision.mask = entry[59:52] & entry_vlan[7:0];
        decision.to_recovery = entry[60] && frame.redundancy_tagged && frer_enable();
      end
    end
    if (!decision.hit) begin
      for (int i = 15; i >= 0; i--)
        if (vlan(i)[31] && vlan(i)[27:16] == decision.vlan_id)
          decision.mask = vlan(i)[7:0];
    end
    decision.mask[port] = 1'b0;

    if (decision.to_recovery)
      recover(port, frame, decision, when);

    block_enable = registers[16'h0005][0];
    if (block_enable && !decision.recovered && !decision.discarded) begin
      ring_bit = registers[16'h0005][1] ? 8'h80 : 8'h01;
      if (ring_bit[port])
        decision.mask = '0;
      else
        decision.mask = decision.mask & ~ring_bit;
    end

    if (decision.discarded)
      decision.mask = '0;
    return decision;
  endfunction

  function int rollback_records();
    int count = 0;
    foreach (rollback_valid[slot])
      count += rollback_valid[slot];
    return count;
  endfunction

  // A restart drops the records it leaves 32 to 32,767 behind and marks
  // those it leaves 32 or more ahead. An advance drops every record more
  // than 31 away, either side, and every marked one.
  function void drop_far_records(int handle, bit [15:0] rec_seq, bit restart);
    shortint distance;

    foreach (rollback_valid[slot]) begin
      if (!rollback_valid[slot] || rollback_handle[slot] != handle)
        continue;
      distance = shortint'(rec_seq - 16'(rollback_sequence[slot]));
      if (distance >= HISTORY || !restart && (distance <= -HISTORY || rollback_pending[slot]))
        rollback_valid[slot] = 1'b0;
      if (restart)
        rollback_pending[slot] = distance <= -HISTORY;
    end
  endfunction

  // records live for the reset time
  function int find_record(int handle, bit [15:0] sequence_number, bit [11:0] now);
    foreach (rollback_valid[slot])
      if (rollback_valid[slot] && 12'(now - rollback_stamp[slot]) >= frer_reset_ms())
        rollback_valid[slot] = 1'b0;
    foreach (rollback_valid[slot])
      if (rollback_valid[slot] && rollback_handle[slot] == handle && rollback_sequence[slot] == sequence_number)
        return slot;
    return -1;
  endfunction

  function void recover(int port, kowhai_frame frame, kowhai_decision decision, realtime when);
    int handle;
    bit [63:0] entry;
    bit [15:0] ahead;
    bit [15:0] back;
    bit [11:0] now;
    bit [11:0] age;
    bit fresh;
    int slot;

    handle = {decision.way[0], decision.set[7:0]};
    now = 12'(ms_at(when));
    entry = recovery[handle];
    age = now - entry[60:49];
    fresh = !entry[63] || entry[48] || age >= frer_reset_ms();

    if (entry[63] && entry[62:61] != decision.set[9:8]) begin
      decision.aliased = 1'b1;
      frer_aliases++;
      irq_status[8] = 1'b1;
      return;
    end

    slot = find_record(handle, frame.sequence_number, now);
    if (slot >= 0) begin
      if (rollback_port[slot] == port || rollback_used[slot]) begin
        discard(decision);
        return;
      end
      rollback_used[slot] = 1'b1;
    end

    if (fresh) begin
      entry = '0;
      entry[63] = 1'b1;
      entry[62:61] = decision.set[9:8];
      entry[15:0] = frame.sequence_number;
      entry[16] = 1'b1;
      decision.take_any = 1'b1;
      drop_far_records(handle, entry[15:0], 1'b1);
    end else begin
      ahead = frame.sequence_number - entry[15:0];
      back = entry[15:0] - frame.sequence_number;
      if (ahead != 0 && ahead < HISTORY) begin
        entry[47:16] = (entry[47:16] << ahead) | 32'h1;
        entry[15:0] = frame.sequence_number;
        drop_far_records(handle, entry[15:0], 1'b0);
      end else if (back < HISTORY) begin
        if (entry[16 + int'(back)]) begin
          discard(decision);
          return;
        end
        entry[16 + int'(back)] = 1'b1;
      end else begin
        discard(decision);
        return;
      end
    end

    entry[60:49] = now;
    recovery[handle] = entry;
    decision.recovered = 1'b1;
  endfunction

  function void discard(kowhai_decision decision);
    decision.discarded = 1'b1;
    frer_discards++;
  endfunction

  // an errored frame that recovery accepted gives its sequence number back
  function void undo(int port, kowhai_frame frame, kowhai_decision decision, realtime when);
    int handle;
    int slot;
    bit [15:0] position;
    bit [11:0] now;

    handle = {decision.way[0], decision.set[7:0]};
    now = 12'(ms_at(when));
    slot = find_record(handle, frame.sequence_number, now);

    // a number opened once stays closed, so that both damaged copies stop
    if (slot >= 0 && rollback_used[slot])
      return;

    // A new record takes the place at the turn even when another place is
    // empty, so it can replace a live record. A record written again for its
    // own number keeps its place and leaves the turn where it is.
    if (slot < 0) begin
      slot = rollback_turn;
      rollback_turn = (rollback_turn + 1) % ROLLBACK_DEPTH;
    end
    rollback_valid[slot] = 1'b1;
    rollback_handle[slot] = handle;
    rollback_sequence[slot] = frame.sequence_number;
    rollback_port[slot] = port;
    rollback_stamp[slot] = now;
    rollback_used[slot] = 1'b0;
    rollback_pending[slot] = 1'b0;

    if (recovery[handle][63] && !recovery[handle][48]) begin
      position = recovery[handle][15:0] - frame.sequence_number;
      if (position < HISTORY)
        recovery[handle][16 + int'(position)] = 1'b0;
      if (recovery[handle][47:16] == 0)
        recovery[handle][48] = 1'b1;
    end
  endfunction

  function int cycles_between(realtime earlier, realtime later);
    return $rtoi((later - earlier) / period + 0.5);
  endfunction

  // A frame counts if its SFD arrives while the port receives, and the port
  // has sampled crs_dv low since the release of the reset.
  function void frame_start(int port, realtime when);
    bit finishing;

    counted[port] = receiving && line_idle[port] && registers[16'h0004][port];
    sfd_cycles[port] = sfd_seen[port] ? cycles_between(last_sfd[port], when) : -1;
    sfd_seen[port] = 1'b1;
    last_sfd[port] = when;
    fate[port] = START_TAKEN;
    if (!counted[port])
      return;

    // SFDs of one port are as far apart as the first cell requests they raise
    finishing = ended[port] && cycles_between(last_end[port], when) < PORT_FINISH;
    if (holdoff_armed[port] && cycles_between(holdoff_origin[port], when) < START_HOLDOFF) begin
      fate[port] = START_REFUSED;
      held_off[port]++;
    end else if (finishing || holdoff_doubt[port] && cycles_between(holdoff_latest[port], when) < START_HOLDOFF) begin
      fate[port] = START_OPEN;
      holdoff_doubt[port] = 1'b1;
      holdoff_latest[port] = when;
    end else begin
      holdoff_armed[port] = 1'b1;
      holdoff_origin[port] = when;
      holdoff_doubt[port] = 1'b0;
    end
  endfunction

  // receive counters at the end of a frame
  function void frame_end(int port, kowhai_frame frame, kowhai_decision decision, realtime when);
    ended[port] = 1'b1;
    last_end[port] = when;
    if (!counted[port])
      return;
    counted[port] = 1'b0;
    rx_frames[port]++;
    if (frame.errored())
      rx_crc_errors[port]++;
    if (decision == null || decision.mask == 0)
      rx_drops[port]++;
    if (decision != null && decision.recovered && frame.errored())
      undo(port, frame, decision, when);

    // A refused frame takes no stamp. A start left open may have been refused,
    // so its stamp waits until the run tells from the frame's delivery.
    if (frame.ether_type == 16'h88F7 && !frame.errored())
      case (fate[port])
        START_TAKEN: ptp_stamp(port, last_sfd[port]);
        START_OPEN: begin
          ptp_open[port] = 1'b1;
          ptp_open_sfd[port] = last_sfd[port];
        end
        default: ;
      endcase
  endfunction

  function void ptp_stamp(int port, realtime sfd);
    irq_status[port] = 1'b1;
    ptp_stamped[port] = 1'b1;
    ptp_sfd[port] = sfd;
  endfunction

  function void settle_ptp(int port, bit taken);
    if (ptp_open[port] && taken)
      ptp_stamp(port, ptp_open_sfd[port]);
    ptp_open[port] = 1'b0;
  endfunction

  // gate control list state in a given cycle after the list's first restart
  function bit [7:0] gates_at(int port, longint cycles_since_base, longint cycle_length);
    longint offset;
    int last;
    if (!gcl_enabled(port))
      return 8'hFF;
    if (cycles_since_base < 0)
      return 8'h00;
    offset = cycles_since_base % cycle_length;
    last = registers[16'h0200 + 8 * port][14:8];
    for (int i = 0; i <= last; i++) begin
      if (offset < gate_list[port][i][23:0])
        return gate_list[port][i][31:24];
      offset -= gate_list[port][i][23:0];
    end
    return gate_list[port][last][31:24];
  endfunction

endclass
