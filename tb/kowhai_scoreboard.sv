class kowhai_scoreboard;

  kowhai_model        model;
  bit                 judging;
  bit                 reset_active;
  bit                 allow_drops;
  bit [7:0]           drop_ports;
  int                 errors;
  realtime            period = 10.0;

  // cut-through bound, see kowhai_tb
  int                 tag_stages = 1;
  int                 latency_limit = 12;
  int                 latency_checked;
  real                latency_worst;

  kowhai_expectation  expected[8][$];
  kowhai_decision     in_flight[8];
  kowhai_frame        in_flight_frame[8];
  realtime            recent_lookup[$];

  realtime            last_start[8];
  bit                 egress_busy[8];
  realtime            egress_last_end[8];
  int                 delivered[8];
  longint             delivered_bytes[8];
  int                 lost[8];
  int                 lost_errored[8];
  int                 sent_good_fcs[8];
  int                 sent_bad_fcs[8];
  byte unsigned       last_sent[8][$];
  kowhai_egress_record egress_log[$];

  function new(kowhai_model reference);
    model = reference;
    period = reference.period;
  endfunction

  function void error(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // forget all traffic, as a reset does
  function void flush();
    foreach (expected[p]) begin
      expected[p].delete();
      in_flight[p] = null;
      in_flight_frame[p] = null;
      egress_busy[p] = 1'b0;
    end
    recent_lookup.delete();
  endfunction

  function void clear_statistics();
    delivered = '{default: 0};
    delivered_bytes = '{default: 0};
    sent_good_fcs = '{default: 0};
    sent_bad_fcs = '{default: 0};
    lost = '{default: 0};
    lost_errored = '{default: 0};
    egress_log.delete();
    latency_checked = 0;
    latency_worst = 0.0;
  endfunction

  function bit quiet();
    foreach (expected[p])
      if (expected[p].size() > 0 || egress_busy[p])
        return 1'b0;
    return 1'b1;
  endfunction

  function int outstanding();
    int count = 0;
    foreach (expected[p])
      count += expected[p].size();
    return count;
  endfunction

  // An errored frame leaves with its last byte inverted, or with only bit 0 of
  // it inverted where the whole inversion would give a good FCS.
  function void expected_bytes(kowhai_frame frame, ref byte unsigned bytes[$]);
    int last;

    bytes = frame.bytes;
    while (bytes.size() > 1536)
      void'(bytes.pop_back());
    if (!frame.errored() || bytes.size() == 0)
      return;
    last = bytes.size() - 1;
    bytes[last] = ~bytes[last];
    if (kowhai_frame::fcs_good(bytes))
      bytes[last] = bytes[last] ^ 8'hFE;
  endfunction

  // another lookup or undo request shortly before or with this one
  function bit lookup_contended(realtime when);
    int own = 0;
    foreach (recent_lookup[i])
      if (recent_lookup[i] > when - 24 * period && recent_lookup[i] <= when) begin
        if (recent_lookup[i] == when)
          own++;
        else
          return 1'b1;
      end
    return own > 1;
  endfunction

  function void remember_request(realtime when);
    while (recent_lookup.size() > 0 && recent_lookup[0] < when - 2000 * period)
      void'(recent_lookup.pop_front());
    recent_lookup.push_back(when);
  endfunction

  // an errored frame may be dropped unless a port had surely started it before its end
  function bit droppable(kowhai_expectation item);
    if (item.may_drop)
      return 1'b1;
    if (!item.frame.errored())
      return 1'b0;
    return !item.check_latency || lookup_contended(item.tag_time) || item.frame.bytes.size() < item.frame.tag_end() + 3;
  endfunction

  function void line_low(int port);
    model.line_idle[port] = 1'b1;
  endfunction

  function void ingress_start(int port, kowhai_frame frame, realtime when);
    last_start[port] = when;
    if (!judging || reset_active)
      return;
    model.frame_start(port, when);
  endfunction

  function void ingress_tag(int port, kowhai_frame frame, realtime when);
    kowhai_decision decision;
    kowhai_expectation item;
    realtime cycle_zero;

    if (!judging || reset_active)
      return;
    decision = model.lookup(port, frame, when);
    in_flight[port] = decision;
    in_flight_frame[port] = frame;
    remember_request(when);
    cycle_zero = when + tag_stages * period;

    for (int egress = 0; egress < 8; egress++) begin
      if (!decision.mask[egress])
        continue;
      item = new();
      item.frame = frame;
      item.decision = decision;
      item.ingress = port;
      item.egress = egress;
      item.queue = decision.queue;
      item.tag_time = when;
      expected_bytes(frame, item.bytes);
      item.check_latency = !egress_busy[egress] && expected[egress].size() == 0
                           && !model.gcl_enabled(egress) && model.registers[16'h0004][8 + egress]
                           && egress_last_end[egress] + 96 * period <= cycle_zero;
      item.must_drop = frame.refused[egress];
      item.may_drop = allow_drops || drop_ports[egress] || item.must_drop || decision.uncertain;
      expected[egress].push_back(item);
    end
  endfunction

  function void ingress_end(int port, kowhai_frame frame, realtime when);
    kowhai_decision decision;

    if (!judging || reset_active)
      return;
    decision = in_flight_frame[port] == frame ? in_flight[port] : null;
    model.frame_end(port, frame, decision, when);
    if (decision != null && decision.recovered && frame.errored())
      remember_request(when);
    in_flight[port] = null;
    in_flight_frame[port] = null;
  endfunction

  function void egress_start(int port);
    egress_busy[port] = 1'b1;
  endfunction

  function void egress_frame(int port, const ref byte unsigned bytes[$], input realtime start, input realtime stop);
    kowhai_expectation item;
    kowhai_expectation earlier;
    kowhai_egress_record record;
    int found;
    real latency;

    egress_busy[port] = 1'b0;
    egress_last_end[port] = stop;
    if (!judging || reset_active)
      return;
    model.tx_frames[port]++;
    last_sent[port] = bytes;
    if (kowhai_frame::fcs_good(bytes))
      sent_good_fcs[port]++;
    else
      sent_bad_fcs[port]++;

    found = -1;
    for (int i = 0; i < expected[port].size() && found < 0; i++)
      if (expected[port][i].bytes == bytes)
        found = i;
    if (found < 0) begin
      error($sformatf("port %0d sent an unexpected frame of %0d bytes at %0.1f ns (%s)", port, bytes.size(), start,
                      bytes.size() >= 22 ? $sformatf("serial field %02x%02x%02x%02x at 14", bytes[14], bytes[15],
                                                      bytes[16], bytes[17]) : "short"));
      return;
    end
    item = expected[port][found];
    if (item.frame.errored() && kowhai_frame::fcs_good(bytes))
      error($sformatf("port %0d sent errored %s from port %0d with a good FCS", port, item.frame.describe(),
                      item.ingress));
    if (item.must_drop)
      error($sformatf("port %0d sent %s from port %0d, which its queue had to refuse", port, item.frame.describe(),
                      item.ingress));

    // frames of one queue leave in the order of their lookups
    for (int i = found - 1; i >= 0; i--) begin
      earlier = expected[port][i];
      if (earlier.queue != item.queue)
        continue;
      if (earlier.ingress != item.ingress && item.tag_time - earlier.tag_time < 40 * period)
        continue;
      if (droppable(earlier)) begin
        count_loss(earlier);
        expected[port].delete(i);
        found--;
      end else
        error($sformatf("port %0d: %s from port %0d overtaken by %s from port %0d", port,
                        earlier.frame.describe(), earlier.ingress, item.frame.describe(), item.ingress));
    end

    if (item.check_latency && lookup_contended(item.tag_time))
      item.check_latency = 1'b0;
    if (item.check_latency) begin
      latency = (start - item.tag_time) / period - tag_stages;
      latency_checked++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > latency_limit + 1 + 0.01)
        error($sformatf("port %0d: %s from port %0d started %0.1f cycles after cycle 0, bound %0d",
                        port, item.frame.describe(), item.ingress, latency - 1, latency_limit));
    end

    record = new();
    record.port = port;
    record.queue = item.queue;
    record.serial = item.frame.serial;
    record.ingress = item.ingress;
    record.length = bytes.size();
    record.start = start;
    record.stop = stop;
    record.tag_time = item.tag_time;
    egress_log.push_back(record);
    delivered[port]++;
    delivered_bytes[port] += bytes.size();
    expected[port].delete(found);
  endfunction

  // frames still awaited at the end of a run
  // an errored frame may have been dropped before or after a queue took it
  function void count_loss(kowhai_expectation item);
    if (item.frame.errored())
      lost_errored[item.ingress]++;
    else
      lost[item.ingress]++;
  endfunction

  function void finish(string context_name);
    foreach (expected[p, i]) begin
      if (droppable(expected[p][i]))
        count_loss(expected[p][i]);
      else
        error($sformatf("%s: port %0d never sent %s from port %0d", context_name, p,
                        expected[p][i].frame.describe(), expected[p][i].ingress));
    end
    foreach (expected[p])
      expected[p].delete();
  endfunction

endclass
