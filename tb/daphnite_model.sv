`timescale 1ns / 1ps

package daphnite_model;

  localparam int LINKS = 4;
  localparam int MAX_PAYLOAD = 128;
  localparam logic [7:0] MISSING_SOURCE = 8'hFF;

  typedef byte unsigned byte_queue_t[$];
  typedef logic [3:0] nibble_queue_t[$];

  typedef enum int {CRC_VALID, CRC_INVERTED, CRC_CORRUPT} crc_state_e;
  typedef enum int {EXPECT_INTACT, EXPECT_BAD, EXPECT_MISSING, EXPECT_LOOSE} expect_e;
  typedef enum int {WINDOW_CORE, WINDOW_LINK, WINDOW_OVERLOAD} window_e;

  int error_count = 0;
  int error_limit = 30;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("FAIL %t: %s", $realtime, message);
  endfunction

  // crc-16/ccitt-false
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    crc ^= {data, 8'h00};
    for (int k = 0; k < 8; k++)
      crc = crc[15] ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    return crc;
  endfunction

  function automatic logic [15:0] crc16(byte_queue_t data);
    logic [15:0] crc = 16'hFFFF;
    foreach (data[k])
      crc = crc16_byte(crc, data[k]);
    return crc;
  endfunction

  function automatic logic [7:0] source_of(int link);
    return 8'h11 * (link + 1);
  endfunction

  // fragment as sent on an ingress link
  class fragment;
    int link;
    logic [15:0] slice;
    logic [15:0] wire_slice;
    logic [7:0] source;
    logic [7:0] length;
    byte unsigned payload[$];
    logic [3:0] trailing_nibbles[$];
    logic [15:0] crc;
    bit crc_error = 0;
    bit late = 0;
    bit refused = 0;
    bit accepted = 0;
    int gap_before = 2;
    int hold = 0;
    realtime start_after = 0.0;
    int runt_nibbles = 0;
    realtime start_time;
    realtime header_time;
    realtime end_time;

    function byte_queue_t header_bytes(logic [15:0] number);
      byte_queue_t bytes;
      bytes = '{number[15:8], number[7:0], source, length};
      return bytes;
    endfunction

    function void seal();
      byte_queue_t bytes;
      bytes = header_bytes(slice);
      foreach (payload[k])
        bytes.push_back(payload[k]);
      crc = crc16(bytes);
    endfunction

    // whole bytes received, a pair of trailing nibbles making one more
    function byte_queue_t received_bytes();
      byte_queue_t bytes = payload;
      for (int k = 0; k + 1 < trailing_nibbles.size(); k += 2)
        bytes.push_back({trailing_nibbles[k], trailing_nibbles[k + 1]});
      return bytes;
    endfunction

    function byte_queue_t stored_bytes();
      byte_queue_t bytes = received_bytes();
      if (bytes.size() > MAX_PAYLOAD)
        bytes = bytes[0:MAX_PAYLOAD - 1];
      return bytes;
    endfunction

    function bit length_error();
      return length == 0 || length > MAX_PAYLOAD || received_bytes().size() != length
             || trailing_nibbles.size() % 2 != 0;
    endfunction

    // a sender that renumbers the fragment computes its crc over the new number
    function void renumber(logic [15:0] number);
      logic [15:0] kept_slice = slice;
      slice = number;
      seal();
      slice = kept_slice;
      wire_slice = number;
    endfunction

    function bit wire_crc_error();
      byte_queue_t bytes;
      bytes = header_bytes(wire_slice);
      foreach (payload[k])
        bytes.push_back(payload[k]);
      return crc16(bytes) != crc;
    endfunction

    function bit any_error();
      return crc_error || length_error() || wire_crc_error();
    endfunction

    function nibble_queue_t nibbles();
      nibble_queue_t result;
      byte_queue_t bytes;
      bytes = header_bytes(wire_slice);
      foreach (payload[k])
        bytes.push_back(payload[k]);
      foreach (bytes[k]) begin
        result.push_back(bytes[k][7:4]);
        result.push_back(bytes[k][3:0]);
      end
      foreach (trailing_nibbles[k])
        result.push_back(trailing_nibbles[k]);
      result.push_back(crc[15:12]);
      result.push_back(crc[11:8]);
      result.push_back(crc[7:4]);
      result.push_back(crc[3:0]);
      if (runt_nibbles > 0)
        result = result[0:runt_nibbles - 1];
      return result;
    endfunction
  endclass

  // link fragment generator
  class fragment_generator;
    static function fragment make(int link, int slice, int length);
      fragment f = new();
      int unsigned state;
      byte_queue_t bytes;
      f.link = link;
      f.slice = slice[15:0];
      f.wire_slice = slice[15:0];
      f.source = source_of(link);
      f.length = length[7:0];
      state = (slice * 40503) ^ (link * 977) ^ 32'h5A5A1234;
      for (int k = 0; k < length; k++) begin
        state = state * 1103515245 + 12345;
        f.payload.push_back(state[23:16]);
      end
      f.seal();
      return f;
    endfunction
  endclass

  // fragment as received on an egress link
  class egress_fragment;
    int output_index;
    realtime start_time;
    realtime end_time;
    int idle_before = 0;
    logic [3:0] nibbles[$];
    bit well_formed = 0;
    logic [15:0] slice = 0;
    logic [7:0] source = 0;
    logic [7:0] length = 0;
    byte unsigned payload[$];
    logic [15:0] crc = 0;
    crc_state_e crc_state = CRC_CORRUPT;

    function void parse();
      byte_queue_t bytes;
      logic [15:0] expected;
      int count = nibbles.size();
      well_formed = 0;
      if (count < 12)
        return;
      slice = {nibbles[0], nibbles[1], nibbles[2], nibbles[3]};
      source = {nibbles[4], nibbles[5]};
      length = {nibbles[6], nibbles[7]};
      if (count != 12 + 2 * int'(length))
        return;
      well_formed = 1;
      bytes = '{slice[15:8], slice[7:0], source, length};
      for (int k = 0; k < length; k++) begin
        payload.push_back({nibbles[8 + 2 * k], nibbles[9 + 2 * k]});
        bytes.push_back(payload[k]);
      end
      crc = {nibbles[count - 4], nibbles[count - 3], nibbles[count - 2], nibbles[count - 1]};
      expected = crc16(bytes);
      if (crc == expected)
        crc_state = CRC_VALID;
      else if (crc == ~expected)
        crc_state = CRC_INVERTED;
      else
        crc_state = CRC_CORRUPT;
    endfunction

    function string describe();
      return $sformatf("slice %04h source %02h length %0d crc %s", slice, source, length, crc_state.name());
    endfunction
  endclass

  class received_slice;
    int output_index;
    egress_fragment fragments[LINKS];
    realtime start_time;
    realtime end_time;
    realtime previous_end = 0.0;
    bit credit_ok = 0;
  endclass

  // ingress sequence rule, one per link
  class sequence_model;
    bit first = 1;
    logic [15:0] expected = 0;
    logic [15:0] previous = 0;

    function bit check(logic [15:0] slice);
      bit accept;
      accept = first || slice == expected || slice == previous + 16'd1;
      expected = accept ? slice + 16'd1 : expected + 16'd1;
      previous = slice;
      first = 0;
      return accept;
    endfunction
  endclass

  class window;
    window_e kind;
    realtime start_time;
    realtime end_time;
  endclass

  class slice_record;
    logic [15:0] number;
    fragment sent[LINKS][$];
    realtime first_start;
    realtime last_end;
    received_slice deliveries[$];
  endclass

  class counter_read;
    string name;
    int index;
    logic [15:0] value;
    realtime request_time;
    realtime data_time;
  endclass

  // downstream receiver: finite slice buffer returning one credit per slice
  class downstream_model;
    int initial_credit[LINKS];
    int capacity[LINKS];
    int occupancy[LINKS];
    int pending[LINKS];
    int toggles[LINKS];
    int drains[LINKS];
    bit paused[LINKS] = '{0, 0, 0, 0};
    bit in_link_reset = 0;
    realtime consume_delay = 200.0;
    realtime toggle_times[LINKS][$];

    function void load(int output_index, int credits, int buffer);
      initial_credit[output_index] = credits;
      capacity[output_index] = buffer;
      occupancy[output_index] = 0;
      pending[output_index] = 0;
      toggles[output_index] = 0;
      drains[output_index] = 0;
      toggle_times[output_index].delete();
    endfunction

    function int expected_credit(int output_index);
      return initial_credit[output_index] + toggles[output_index] - drains[output_index];
    endfunction

    // credit the chip must hold at time t, counting toggles older than the credit path delay
    function int credit_at(int output_index, realtime t, int drained);
      int count = initial_credit[output_index] - drained;
      foreach (toggle_times[output_index][k])
        if (toggle_times[output_index][k] < t - 60.0)
          count++;
      return count;
    endfunction

    function void slice_started(int output_index);
      drains[output_index]++;
      occupancy[output_index]++;
      if (drains[output_index] > initial_credit[output_index] + toggles[output_index])
        fail($sformatf("output %0d started slice %0d with %0d credits given", output_index,
                       drains[output_index], initial_credit[output_index] + toggles[output_index]));
      if (occupancy[output_index] > capacity[output_index])
        fail($sformatf("downstream buffer of output %0d overflows (%0d slices, room for %0d)",
                       output_index, occupancy[output_index], capacity[output_index]));
    endfunction

    function void slice_ended(int output_index);
      if (in_link_reset)
        return;
      pending[output_index]++;
    endfunction

    function void credit_returned(int output_index, realtime t);
      pending[output_index]--;
      occupancy[output_index]--;
      toggles[output_index]++;
      toggle_times[output_index].push_back(t);
    endfunction

    function void credit_granted(int output_index, realtime t);
      toggles[output_index]++;
      capacity[output_index]++;
      toggle_times[output_index].push_back(t);
    endfunction

    function bit quiet();
      foreach (pending[o])
        if (pending[o] != 0)
          return 0;
      return 1;
    endfunction
  endclass

  // egress receiver per output: frames to slices
  class egress_receiver;
    int output_index;
    received_slice current;
    int count;
    downstream_model downstream;

    function new(int index, downstream_model model);
      output_index = index;
      downstream = model;
      count = 0;
    endfunction

    logic [15:0] abandoned[$];

    function void abandon(bit credit_back);
      if (count != 0)
        abandoned.push_back(current.fragments[0].slice);
      if (count != 0 && credit_back)
        downstream.slice_ended(output_index);
      count = 0;
      current = null;
    endfunction

    function void idle_limit(bit tolerated);
      if (count == 0)
        return;
      if (!tolerated)
        fail($sformatf("output %0d: more than one idle cycle inside slice %04h after fragment %0d",
                       output_index, current.fragments[0].slice, count - 1));
      abandon(1);
    endfunction

    // returns a finished slice or null
    function received_slice take(egress_fragment f, bit tolerated);
      received_slice done;
      if (!f.well_formed) begin
        if (!tolerated)
          fail($sformatf("output %0d: malformed frame of %0d nibbles", output_index, f.nibbles.size()));

        // the receiver counts a slice from its first nibble, so a first fragment cut after a single
        // nibble still takes a buffer and returns a credit
        if (count == 0) begin
          downstream.slice_started(output_index);
          downstream.slice_ended(output_index);
          if (f.nibbles.size() >= 4)
            abandoned.push_back({f.nibbles[0], f.nibbles[1], f.nibbles[2], f.nibbles[3]});
        end
        abandon(1);
        return null;
      end
      if (f.crc_state == CRC_CORRUPT)
        fail($sformatf("output %0d: %s carries a CRC that is neither valid nor inverted",
                       output_index, f.describe()));
      if (count != 0 && f.slice != current.fragments[0].slice) begin
        if (!tolerated)
          fail($sformatf("output %0d: slice %04h interrupted by %04h after %0d fragments",
                         output_index, current.fragments[0].slice, f.slice, count));
        abandon(1);
      end
      if (count == 0) begin
        current = new();
        current.output_index = output_index;
        current.start_time = f.start_time;
        downstream.slice_started(output_index);
      end
      current.fragments[count] = f;
      count++;
      if (count == LINKS) begin
        done = current;
        done.end_time = f.end_time;
        downstream.slice_ended(output_index);
        count = 0;
        current = null;
        return done;
      end
      return null;
    endfunction
  endclass

  // expected-egress predictor and scoreboard
  class scoreboard;
    slice_record slices[int];
    fragment sent[$];
    window windows[$];
    counter_read reads[$];
    received_slice deliveries[$];
    sequence_model sequencer[LINKS];
    realtime settle = 100.0;
    realtime hold_limit = 20000.0;
    realtime link_margin = 500.0;
    bit check_order = 1;
    int back_to_back_checked = 0;

    function new();
      foreach (sequencer[i])
        sequencer[i] = new();
    endfunction

    function slice_record record_of(logic [15:0] number);
      if (!slices.exists(int'(number))) begin
        slices[int'(number)] = new();
        slices[int'(number)].number = number;
        slices[int'(number)].first_start = 1.0e12;
        slices[int'(number)].last_end = 0.0;
      end
      return slices[int'(number)];
    endfunction

    // called by the driver when a fragment has left the bench
    function void fragment_sent(fragment f);
      slice_record record;
      if (f.runt_nibbles > 0 && f.runt_nibbles < 12)
        f.accepted = 0;
      else
        f.accepted = sequencer[f.link].check(f.wire_slice);
      sent.push_back(f);
      record = record_of(f.wire_slice);
      record.sent[f.link].push_back(f);
      if (f.start_time < record.first_start)
        record.first_start = f.start_time;
      if (f.end_time > record.last_end)
        record.last_end = f.end_time;
    endfunction

    function void restart_sequence();
      foreach (sequencer[i])
        sequencer[i].first = 1;
    endfunction

    function void add_window(window_e kind, realtime start_time, realtime end_time);
      window w = new();
      w.kind = kind;
      w.start_time = start_time;
      w.end_time = end_time;
      windows.push_back(w);
    endfunction

    function bit in_window(realtime t);
      foreach (windows[k])
        if (t >= windows[k].start_time - 50.0 && t <= windows[k].end_time + settle)
          return 1;
      return 0;
    endfunction

    function void deliver(received_slice s);
      slice_record record;
      deliveries.push_back(s);
      if (!slices.exists(int'(s.fragments[0].slice))) begin
        fail($sformatf("output %0d delivered slice %04h that was never sent",
                       s.output_index, s.fragments[0].slice));
        return;
      end
      record = slices[int'(s.fragments[0].slice)];
      record.deliveries.push_back(s);
      if (record.deliveries.size() > 1)
        fail($sformatf("slice %04h delivered %0d times", record.number, record.deliveries.size()));
    endfunction

    // the fragment of a link that the chip should keep for this slice
    function fragment kept(slice_record record, int link);
      foreach (record.sent[link][k])
        if (record.sent[link][k].accepted && record.sent[link][k].slice == record.number)
          return record.sent[link][k];
      return null;
    endfunction

    // a slice is loose when a window may have taken or cut part of it.
    // rst_link_n keeps the slices in the core and sends a cut drain again whole, so only a slice
    // still arriving at the ingress is loose there.
    function bit loose(slice_record record, output bit cut_allowed);
      cut_allowed = 0;
      loose = 0;
      foreach (windows[k]) begin
        window w = windows[k];
        bit delivered_before;
        delivered_before = record.deliveries.size() != 0 && record.deliveries[0].end_time < w.start_time;
        case (w.kind)
          WINDOW_OVERLOAD:
            if (record.last_end >= w.start_time && record.first_start <= w.end_time) begin
              loose = 1;
              cut_allowed = 1;
            end
          WINDOW_LINK:
            if (record.first_start <= w.end_time + settle && record.last_end >= w.start_time - link_margin) begin
              loose = 1;
              cut_allowed = 1;
            end
          default:
            if (!delivered_before && record.first_start <= w.end_time + settle
                && record.last_end >= w.start_time - hold_limit)
              loose = 1;
        endcase
      end
    endfunction

    function expect_e expectation(slice_record record, int link);
      fragment f = kept(record, link);
      if (f == null || f.late || f.refused)
        return EXPECT_MISSING;
      if (f.any_error())
        return EXPECT_BAD;
      return EXPECT_INTACT;
    endfunction

    function bit same_payload(egress_fragment e, fragment f, int count);
      byte_queue_t stored = f.stored_bytes();
      if (e.payload.size() != count || stored.size() < count)
        return 0;
      for (int k = 0; k < count; k++)
        if (e.payload[k] != stored[k])
          return 0;
      return 1;
    endfunction

    function bit is_missing(egress_fragment e, logic [15:0] number);
      return e.slice == number && e.source == MISSING_SOURCE && e.length == 0 && e.crc_state == CRC_INVERTED;
    endfunction

    function void compare_fragment(slice_record record, received_slice s, int link, bit is_loose, bit cut_allowed);
      egress_fragment e = s.fragments[link];
      fragment f = kept(record, link);
      expect_e want = expectation(record, link);
      string where = $sformatf("output %0d slice %04h fragment %0d", s.output_index, record.number, link);
      bit intact;
      bit bad;
      bit cut;
      int stored;
      if (e.slice != record.number) begin
        fail($sformatf("%s: carries slice number %04h", where, e.slice));
        return;
      end
      if (is_missing(e, record.number)) begin
        if (want != EXPECT_MISSING && !is_loose)
          fail($sformatf("%s: sent as missing, expected %s", where, want.name()));
        return;
      end
      if (f == null) begin
        fail($sformatf("%s: %s delivered but no fragment was kept", where, e.describe()));
        return;
      end
      stored = f.stored_bytes().size();
      intact = e.source == f.source && e.length == f.length && e.crc_state == CRC_VALID
               && !f.any_error() && same_payload(e, f, f.length);
      bad = e.source == f.source && e.crc_state == CRC_INVERTED && f.any_error()
            && e.length == stored && same_payload(e, f, stored);
      cut = e.source == f.source && e.crc_state == CRC_INVERTED && e.length <= stored
            && same_payload(e, f, e.length);
      case (want)
        EXPECT_INTACT: if (!intact && !(is_loose && cut_allowed && cut))
          fail($sformatf("%s: expected intact, got %s", where, e.describe()));
        EXPECT_BAD: if (!bad && !(is_loose && cut_allowed && cut))
          fail($sformatf("%s: expected %0d stored bytes with inverted CRC, got %s", where, stored, e.describe()));
        EXPECT_MISSING: if (!(is_loose && (intact || bad || (cut_allowed && cut))))
          fail($sformatf("%s: expected missing, got %s", where, e.describe()));
        default: ;
      endcase
    endfunction

    function int expected_missing(slice_record record);
      int count = 0;
      for (int i = 0; i < LINKS; i++)
        if (expectation(record, i) == EXPECT_MISSING)
          count++;
      return count;
    endfunction

    function bit timed_out(received_slice s);
      foreach (s.fragments[i])
        if (is_missing(s.fragments[i], s.fragments[0].slice))
          return 1;
      return 0;
    endfunction

    // every delivery against the prediction, and every prediction against the deliveries
    function void finalize(realtime from = 0.0);
      logic [15:0] last_number[LINKS] = '{0, 0, 0, 0};
      bit seen[LINKS] = '{0, 0, 0, 0};
      foreach (slices[n]) begin
        slice_record record = slices[n];
        bit is_loose;
        bit cut_allowed;
        int missing;
        if (record.first_start < from)
          continue;
        is_loose = loose(record, cut_allowed);
        missing = expected_missing(record);
        if (record.deliveries.size() == 0) begin
          if (!is_loose && missing < LINKS)
            fail($sformatf("slice %04h was never delivered", record.number));
          continue;
        end
        if (missing == LINKS && !is_loose)
          fail($sformatf("slice %04h delivered although no fragment of it should be kept", record.number));
        for (int i = 0; i < LINKS; i++)
          compare_fragment(record, record.deliveries[0], i, is_loose, cut_allowed);
      end
      foreach (deliveries[k]) begin
        received_slice s = deliveries[k];
        slice_record record = slices.exists(int'(s.fragments[0].slice)) ? slices[int'(s.fragments[0].slice)] : null;
        bit is_loose;
        bit cut_allowed;
        if (record == null || s.previous_end == 0 || !s.credit_ok || s.start_time < from)
          continue;
        is_loose = loose(record, cut_allowed);
        if (is_loose || expected_missing(record) != 0 || in_window(s.previous_end))
          continue;
        if (record.last_end + 1000.0 < s.previous_end) begin
          back_to_back_checked++;
          if (s.fragments[0].idle_before != 1)
            fail($sformatf("output %0d left %0d idle cycles before slice %04h, complete at %t, while it had credit",
                           s.output_index, s.fragments[0].idle_before, record.number, record.last_end));
        end
      end
      if (check_order)
        foreach (deliveries[k]) begin
          int o = deliveries[k].output_index;
          if (deliveries[k].start_time < from)
            continue;
          if (seen[o] && deliveries[k].fragments[0].slice <= last_number[o])
            fail($sformatf("output %0d sent slice %04h after %04h", o, deliveries[k].fragments[0].slice, last_number[o]));
          seen[o] = 1;
          last_number[o] = deliveries[k].fragments[0].slice;
        end
    endfunction

    // counts over fragments whose first nibble fell in [from, to)
    function int count_link(string name, int link, realtime from, realtime to);
      int count = 0;
      foreach (sent[k]) begin
        fragment f = sent[k];
        slice_record record;
        if (f.link != link || f.start_time < from || f.start_time >= to)
          continue;
        record = slices[int'(f.wire_slice)];
        case (name)
          "IN_FRAGMENTS": count += f.accepted;
          "IN_DROPS": count += !f.accepted;
          "IN_LATE": count += f.accepted && f.late;
          "IN_ERRORS": count += f.accepted && f.any_error();
          default: ;
        endcase
      end
      return count;
    endfunction

    function int count_output(string name, int output_index, realtime from, realtime to);
      int count = 0;
      foreach (deliveries[k])
        if (deliveries[k].output_index == output_index && deliveries[k].end_time >= from && deliveries[k].end_time < to)
          case (name)
            "OUT_SLICES": count++;
            "OUT_TIMEOUTS": count += timed_out(deliveries[k]);
            default: ;
          endcase
      return count;
    endfunction

    function int delivered_bytes();
      int total = 0;
      foreach (deliveries[k])
        foreach (deliveries[k].fragments[i])
          if (deliveries[k].fragments[i].crc_state == CRC_VALID)
            total += deliveries[k].fragments[i].length;
      return total;
    endfunction

    function int offered_bytes();
      int total = 0;
      foreach (sent[k])
        total += sent[k].payload.size();
      return total;
    endfunction
  endclass

endpackage
