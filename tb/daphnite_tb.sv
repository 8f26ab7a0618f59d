`timescale 1ns / 1ps

module daphnite_tb;
  import daphnite_model::*;

  localparam int SLOTS = daphnite_pkg::SLOTS;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_TIMEOUT = 7'h02;
  localparam logic [6:0] ADDRESS_CREDIT_INIT01 = 7'h03;
  localparam logic [6:0] ADDRESS_CREDIT_INIT23 = 7'h04;
  localparam logic [6:0] ADDRESS_BIST_CONTROL = 7'h05;
  localparam logic [6:0] ADDRESS_BIST_STATUS = 7'h06;
  localparam logic [6:0] ADDRESS_IN_FRAGMENTS = 7'h10;
  localparam logic [6:0] ADDRESS_IN_ERRORS = 7'h14;
  localparam logic [6:0] ADDRESS_IN_DROPS = 7'h18;
  localparam logic [6:0] ADDRESS_IN_LATE = 7'h1C;
  localparam logic [6:0] ADDRESS_OUT_SLICES = 7'h20;
  localparam logic [6:0] ADDRESS_OUT_TIMEOUTS = 7'h24;
  localparam logic [6:0] ADDRESS_CREDIT = 7'h28;

  // clock periods in ns
  realtime core_period = 7.407;
  realtime link_period = 10.0;
  realtime ingress_high = 5.0;
  realtime ingress_low = 4.999;
  realtime spi_half = 50.0;

  // pins
  logic clk_core = 0;
  logic clk_link = 0;
  logic [3:0] in_clk = 0;
  logic [3:0] in_frame = 0;
  logic [3:0] in_data [4];
  wire [3:0] eg_clk;
  wire [3:0] eg_frame;
  wire [3:0] eg0_data;
  wire [3:0] eg1_data;
  wire [3:0] eg2_data;
  wire [3:0] eg3_data;
  wire [3:0] eg_data [4];
  logic [3:0] eg_credit = 0;
  logic rst_core_n = 1;
  logic rst_link_n = 1;
  logic rst_spi_n = 1;
  logic spi_sclk = 0;
  logic spi_cs_n = 0;
  logic spi_mosi = 0;
  wire spi_miso;
  logic test_mode = 0;

  daphnite dut (
    .in0_clk (in_clk[0]), .in0_frame (in_frame[0]), .in0_data (in_data[0]),
    .in1_clk (in_clk[1]), .in1_frame (in_frame[1]), .in1_data (in_data[1]),
    .in2_clk (in_clk[2]), .in2_frame (in_frame[2]), .in2_data (in_data[2]),
    .in3_clk (in_clk[3]), .in3_frame (in_frame[3]), .in3_data (in_data[3]),
    .eg0_clk (eg_clk[0]), .eg0_frame (eg_frame[0]), .eg0_data (eg0_data), .eg0_credit (eg_credit[0]),
    .eg1_clk (eg_clk[1]), .eg1_frame (eg_frame[1]), .eg1_data (eg1_data), .eg1_credit (eg_credit[1]),
    .eg2_clk (eg_clk[2]), .eg2_frame (eg_frame[2]), .eg2_data (eg2_data), .eg2_credit (eg_credit[2]),
    .eg3_clk (eg_clk[3]), .eg3_frame (eg_frame[3]), .eg3_data (eg3_data), .eg3_credit (eg_credit[3]),
    .clk_core (clk_core),
    .clk_link (clk_link),
    .spi_sclk (spi_sclk),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .rst_spi_n (rst_spi_n),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .test_mode (test_mode)
  );

  assign eg_data[0] = eg0_data;
  assign eg_data[1] = eg1_data;
  assign eg_data[2] = eg2_data;
  assign eg_data[3] = eg3_data;

  // model state
  scoreboard board = new();
  downstream_model downstream = new();
  egress_receiver receiver[4];
  fragment link_queue[4][$];
  int started_count[4] = '{0, 0, 0, 0};
  bit link_busy[4] = '{0, 0, 0, 0};
  bit monitor_on = 0;
  realtime last_egress_activity = 0;
  realtime last_slice_end[4] = '{0.0, 0.0, 0.0, 0.0};
  int next_slice = 0;
  string test_name = "workload";
  int seed = 1;
  bit verbose = 0;

  // initial credits as the core copy should hold them
  logic [7:0] config_credit_init[4] = '{8'd4, 8'd4, 8'd4, 8'd4};

  // reset bookkeeping
  realtime core_reset_time = 0;
  realtime link_reset_time = 0;
  realtime link_release_time = 0;
  bit bist_active = 0;
  realtime bist_start_time = 0;

  // reads whose 8th edge fell outside rst_spi_n, which each flip the read toggle
  int spi_reads = 0;

  always @(negedge rst_spi_n)
    spi_reads = 0;

  // clocks
  initial begin
    #1.3;
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #2.1;
    forever begin
      #(link_period / 2.0) clk_link = ~clk_link;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_ingress_clock
    initial begin
      #(0.7 + 2.3 * i);
      forever begin
        #(ingress_low) in_clk[i] = 1;
        #(ingress_high) in_clk[i] = 0;
      end
    end
  end

  // ingress drivers, one nibble per link cycle, driven on the falling edge
  for (genvar i = 0; i < 4; i++) begin : g_driver
    fragment current;
    logic [3:0] nibbles[$];
    int position = 0;
    int idle = 1000;

    initial in_data[i] = 0;

    // nested tests, because verilator may evaluate both operands of && and read an empty queue
    always @(negedge in_clk[i]) begin
      if (current == null && link_queue[i].size() != 0) begin
        fragment head;
        head = link_queue[i][0];
        if (head.hold > 0)
          head.hold--;
        else if (idle >= head.gap_before && $realtime >= head.start_after) begin
          current = link_queue[i].pop_front();
          nibbles = current.nibbles();
          position = 0;
          current.start_time = $realtime;
          started_count[i]++;
        end
      end
      if (current != null) begin
        link_busy[i] = 1;
        in_frame[i] <= 1;
        in_data[i] <= nibbles[position];
        position++;
        if (position == 8)
          current.header_time = $realtime + link_period;
        if (position == nibbles.size()) begin
          current.end_time = $realtime + link_period;
          board.fragment_sent(current);
          current = null;
          idle = 0;
        end
      end else begin
        link_busy[i] = link_queue[i].size() != 0;
        in_frame[i] <= 0;
        in_data[i] <= 4'($urandom);
        idle++;
      end
    end
  end

  // egress receivers, sampled in the middle of the link cycle
  function automatic bit tolerated();
    return board.in_window($realtime) || !rst_link_n || !rst_core_n || bist_active;
  endfunction

  function automatic void slice_done(received_slice s);
    int o = s.output_index;
    s.previous_end = last_slice_end[o];
    s.credit_ok = last_slice_end[o] > 0
                  && downstream.credit_at(o, last_slice_end[o] - 1000.0, downstream.drains[o] - 1) > 0;
    last_slice_end[o] = s.end_time;
    board.deliver(s);
  endfunction

  for (genvar o = 0; o < 4; o++) begin : g_monitor
    egress_fragment current;
    int idle = 100;
    bit unknown_seen = 0;

    initial receiver[o] = new(o, downstream);

    always @(negedge clk_link) begin
      if (monitor_on) begin
        if ($isunknown({eg_frame[o], eg_data[o]}) && !unknown_seen) begin
          fail($sformatf("eg%0d_frame or eg%0d_data unknown", o, o));
          unknown_seen = 1;
        end
        if (eg_frame[o] === 1'b1) begin
          if (current == null) begin
            current = new();
            current.output_index = o;
            current.start_time = $realtime;
            current.idle_before = idle;
          end
          current.nibbles.push_back(eg_data[o]);
          last_egress_activity = $realtime;
          idle = 0;
        end else begin
          if (current != null) begin
            received_slice s;
            current.end_time = $realtime;
            current.parse();
            if (verbose)
              $display("%t eg%0d %s, %0d nibbles after %0d idle", $realtime, o, current.describe(),
                       current.nibbles.size(), current.idle_before);
            if (!current.well_formed)
              last_slice_end[o] = 0;
            else if (receiver[o].count != 0) begin
              if (current.slice != receiver[o].current.fragments[0].slice)
                last_slice_end[o] = 0;
            end
            s = receiver[o].take(current, tolerated());
            if (s != null)
              slice_done(s);
            current = null;
          end
          idle++;
          if (idle == 2 && receiver[o].count != 0) begin
            receiver[o].idle_limit(tolerated());
            last_slice_end[o] = 0;
          end
        end
      end
    end
  end

  // downstream credit return
  for (genvar o = 0; o < 4; o++) begin : g_credit
    always @(posedge clk_link) begin
      if (downstream.pending[o] > 0 && !downstream.paused[o] && !downstream.in_link_reset) begin
        // credit pads change on the falling edge of clk_core to avoid a zero-time race with the
        // synchronizer, which the design's own assertion on the credit path would flag
        #(downstream.consume_delay);
        @(negedge clk_core);
        if (downstream.pending[o] > 0 && !downstream.in_link_reset) begin
          eg_credit[o] = ~eg_credit[o];
          downstream.credit_returned(o, $realtime);
          if (verbose)
            $display("%t eg%0d_credit returned, pad now %b", $realtime, o, eg_credit[o]);
          #30;
        end
      end
    end
  end

  task automatic grant(int o, int count);
    repeat (count) begin
      @(negedge clk_core);
      eg_credit[o] = ~eg_credit[o];
      downstream.credit_granted(o, $realtime);
      #40;
    end
  endtask

  // outputs held while their reset is held
  always @(negedge clk_link) begin
    if ($realtime > 50.0) begin
      for (int o = 0; o < 4; o++) begin
        if ((!rst_link_n && $realtime - link_reset_time > 2.0) || (!rst_core_n && $realtime - core_reset_time > 65.0))
          if (!test_mode && (eg_frame[o] !== 1'b0 || eg_data[o] !== 4'h0))
            fail($sformatf("eg%0d frame %b data %h while reset is held", o, eg_frame[o], eg_data[o]));
        if (bist_active && $realtime - bist_start_time > 40.0 + 3.0 * core_period && eg_frame[o] !== 1'b0)
          fail($sformatf("eg%0d_frame high during BIST", o));
      end
      if (monitor_on && spi_cs_n && spi_miso !== 1'b0)
        fail($sformatf("spi_miso %b while spi_cs_n is high", spi_miso));
    end
  end

  // forwarded clocks follow clk_link
  always @(posedge clk_link) begin
    logic [3:0] high_phase;
    #(link_period / 4.0);
    high_phase = eg_clk;
    #(link_period / 2.0);
    if (monitor_on && rst_link_n && $realtime - link_release_time > 200.0 && (eg_clk !== ~high_phase))
      fail($sformatf("forwarded clocks %b then %b, not toggling with clk_link", high_phase, eg_clk));
  end

  // spi master, mode 0
  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] data, input bit is_read,
                              output logic [15:0] result, output realtime request_time, output realtime data_time);
    int bits = is_read ? 28 : 24;
    logic [27:0] shift_out = is_read ? {command, 20'h0} : {command, data, 4'h0};
    result = 0;
    spi_cs_n = 0;
    spi_mosi = shift_out[27];
    #(spi_half);
    for (int k = 0; k < bits; k++) begin
      if (is_read && k >= 12)
        result = {result[14:0], spi_miso};
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso %b before rising edge %0d of command %02h", spi_miso, k + 1, command));
      if (is_read && k >= 12 && $isunknown(spi_miso))
        fail($sformatf("spi_miso unknown in data bit %0d of read %02h", k - 12, command));
      spi_sclk = 1;
      if (k == 7) begin
        request_time = $realtime;
        if (is_read && rst_spi_n)
          spi_reads++;
      end
      if (k == 12)
        data_time = $realtime;
      #(spi_half);
      spi_sclk = 0;
      if (k + 1 < bits)
        spi_mosi = shift_out[26 - k];
      #(spi_half);
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    #(3.0 * spi_half);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    realtime request_time;
    realtime data_time;
    spi_transfer({1'b1, address}, data, 0, unused, request_time, data_time);
    if (!rst_spi_n)
      return;
    case (address)
      ADDRESS_CREDIT_INIT01: begin
        config_credit_init[0] = data[7:0];
        config_credit_init[1] = data[15:8];
      end
      ADDRESS_CREDIT_INIT23: begin
        config_credit_init[2] = data[7:0];
        config_credit_init[3] = data[15:8];
      end
      default: ;
    endcase
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    realtime request_time;
    realtime data_time;
    spi_transfer({1'b0, address}, 16'h0, 1, value, request_time, data_time);
  endtask

  task automatic read_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (register %02h) reads %04h, expected %04h", what, address, value, expected));
  endtask

  // a read checked later against the events that the model has seen by then
  task automatic read_logged(input string name, input int index, input logic [6:0] address);
    counter_read entry = new();
    logic [15:0] value;
    realtime request_time;
    realtime data_time;
    spi_transfer({1'b0, address}, 16'h0, 1, value, request_time, data_time);
    entry.name = name;
    entry.index = index;
    entry.value = value;
    entry.request_time = request_time;
    entry.data_time = data_time;
    board.reads.push_back(entry);
  endtask

  function automatic logic [6:0] counter_address(string name, int index);
    case (name)
      "IN_FRAGMENTS": return ADDRESS_IN_FRAGMENTS + 7'(index);
      "IN_ERRORS": return ADDRESS_IN_ERRORS + 7'(index);
      "IN_DROPS": return ADDRESS_IN_DROPS + 7'(index);
      "IN_LATE": return ADDRESS_IN_LATE + 7'(index);
      "OUT_SLICES": return ADDRESS_OUT_SLICES + 7'(index);
      "OUT_TIMEOUTS": return ADDRESS_OUT_TIMEOUTS + 7'(index);
      default: return ADDRESS_CREDIT + 7'(index);
    endcase
  endfunction

  // counters against the model over fragments sent and slices delivered in [from, to)
  task automatic check_counters(input string names[$], input realtime from, input realtime to);
    logic [15:0] value;
    int expected;
    foreach (names[n])
      for (int i = 0; i < 4; i++) begin
        spi_read(counter_address(names[n], i), value);
        if (names[n].substr(0, 2) == "IN_")
          expected = board.count_link(names[n], i, from, to);
        else
          expected = board.count_output(names[n], i, from, to);
        if (value !== 16'(expected))
          fail($sformatf("%s[%0d] reads %0d, model %0d", names[n], i, value, expected));
      end
  endtask

  function automatic int read_window_count(counter_read entry, bit upper);
    int count = 0;
    if (entry.name == "IN_FRAGMENTS") begin
      foreach (board.sent[k])
        if (board.sent[k].link == entry.index && board.sent[k].accepted)
          if (upper ? board.sent[k].header_time < entry.data_time : board.sent[k].header_time + 1000.0 < entry.request_time)
            count++;
    end else begin
      foreach (board.deliveries[k])
        if (board.deliveries[k].output_index == entry.index)
          if (upper ? board.deliveries[k].end_time - 2000.0 < entry.data_time : board.deliveries[k].end_time + 100.0 < entry.request_time)
            count++;
    end
    return count;
  endfunction

  function automatic void check_logged_reads();
    foreach (board.reads[k]) begin
      counter_read entry = board.reads[k];
      int low = read_window_count(entry, 0);
      int high = read_window_count(entry, 1);
      if (int'(entry.value) < low || int'(entry.value) > high)
        fail($sformatf("%s[%0d] read at %t gave %0d, model allows %0d to %0d",
                       entry.name, entry.index, entry.request_time, entry.value, low, high));
    end
  endfunction

  // credit counts and slots in use while idle
  task automatic check_credit_idle(input string when);
    logic [15:0] value;
    for (int o = 0; o < 4; o++) begin
      spi_read(ADDRESS_CREDIT + 7'(o), value);
      if (value[7:0] !== 8'(downstream.expected_credit(o)) || value[11:8] !== 4'd0)
        fail($sformatf("%s: CREDIT[%0d] reads %0d credits and %0d slots, model %0d credits and 0 slots",
                       when, o, value[7:0], value[11:8], downstream.expected_credit(o)));
    end
  endtask

  // traffic
  function automatic fragment make_fragment(int link, int number, int length, int gap);
    fragment f = fragment_generator::make(link, number, length);
    f.gap_before = gap;
    return f;
  endfunction

  // whole bytes and one nibble more, the high nibble of the next generated byte
  function automatic fragment odd_fragment(int link, int number, int length, int bytes);
    fragment f = make_fragment(link, number, bytes + 1, 2);
    f.trailing_nibbles = '{f.payload[bytes][7:4]};
    f.payload = f.payload[0:bytes - 1];
    f.length = length[7:0];
    f.seal();
    return f;
  endfunction

  task automatic queue_slice(int length, int gap);
    for (int i = 0; i < 4; i++)
      link_queue[i].push_back(make_fragment(i, next_slice, length, gap));
    next_slice++;
  endtask

  task automatic queue_slices(int count, int length, int gap);
    repeat (count)
      queue_slice(length, gap);
  endtask

  task automatic wait_links_idle();
    forever begin
      @(posedge clk_link);
      if (link_queue[0].size() == 0 && link_queue[1].size() == 0 && link_queue[2].size() == 0
          && link_queue[3].size() == 0 && !link_busy[0] && !link_busy[1] && !link_busy[2] && !link_busy[3])
        break;
    end
    #(4.0 * link_period);
  endtask

  task automatic wait_quiet(realtime quiet, realtime limit);
    realtime start = $realtime;
    realtime idle_time;
    wait_links_idle();
    idle_time = $realtime;
    forever begin
      #(100.0);
      if ($realtime - last_egress_activity > quiet && $realtime - idle_time > quiet && downstream.quiet())
        break;
      if ($realtime - start > limit) begin
        fail($sformatf("egress still busy %t after traffic stopped", limit));
        break;
      end
    end
  endtask

  // resets
  task automatic link_reset_begin();
    downstream.in_link_reset = 1;
    for (int o = 0; o < 4; o++) begin
      receiver[o].abandon(0);
      downstream.pending[o] = 0;
      downstream.occupancy[o] = 0;
      last_slice_end[o] = 0;
    end
  endtask

  task automatic link_reset_end();
    for (int o = 0; o < 4; o++)
      downstream.load(o, config_credit_init[o], config_credit_init[o]);
    fork
      begin
        #100.0;
        downstream.in_link_reset = 0;
      end
    join_none
  endtask

  task automatic pulse_resets(bit core, bit link, bit spi, realtime length);
    realtime start = $realtime;
    if (link) begin
      link_reset_begin();
      link_reset_time = start;
      rst_link_n = 0;
    end
    if (core) begin
      core_reset_time = start;
      rst_core_n = 0;
    end
    if (spi)
      rst_spi_n = 0;
    #(length);
    if (spi) begin
      rst_spi_n = 1;
      config_credit_init = '{8'd4, 8'd4, 8'd4, 8'd4};
    end
    if (core)
      rst_core_n = 1;
    if (link) begin
      rst_link_n = 1;
      link_release_time = $realtime;
      link_reset_end();
    end
    if (core)
      board.add_window(WINDOW_CORE, start, $realtime);
    if (link)
      board.add_window(WINDOW_LINK, start, $realtime);
    if (core || link)
      board.restart_sequence();
  endtask

  task automatic configure_credits(logic [15:0] init01, logic [15:0] init23);
    spi_write(ADDRESS_CREDIT_INIT01, init01);
    spi_write(ADDRESS_CREDIT_INIT23, init23);
    #200.0;
    pulse_resets(0, 1, 0, 100.0);
    #300.0;
  endtask

  // runs
  task automatic run_workload();
    int warm_up = 8;
    int measured = 16;
    real percent;

    // outputs start without credit so that a backlog of two slices per output builds up
    configure_credits(16'h0000, 16'h0000);
    for (int o = 0; o < 4; o++)
      downstream.load(o, 0, 0);
    queue_slices(warm_up + measured, 128, 2);
    wait (started_count[0] == warm_up + 1);
    for (int o = 0; o < 4; o++)
      grant(o, 4);
    wait_quiet(3000.0, 80000.0);

    board.finalize();
    if (board.back_to_back_checked < 12)
      fail($sformatf("only %0d slices found an output busy; the backlog did not form", board.back_to_back_checked));
    $display("back-to-back slices checked: %0d", board.back_to_back_checked);
    check_counters('{"IN_DROPS", "OUT_SLICES"}, 0.0, $realtime);
    percent = 100.0 * real'(board.delivered_bytes()) / real'(board.offered_bytes());
    $display("payload bytes offered %0d, delivered intact %0d", board.offered_bytes(), board.delivered_bytes());
    $display("FIGURE throughput_pct %0.2f", percent);
    if (board.delivered_bytes() != board.offered_bytes())
      fail("payload was lost at full rate");
  endtask

  task automatic run_credit();
    int drops;
    int count;
    realtime pause_start;
    realtime budget = real'((SLOTS - 2) * 4 * 270) * link_period;

    // pause of (N - 2) slice times on output 1 at full rate, counted from its last credit
    configure_credits(16'h0202, 16'h0202);
    queue_slices(34, 128, 2);
    wait (started_count[0] == 6);
    downstream.paused[1] = 1;
    do
      @(posedge clk_link);
    while (downstream.expected_credit(1) != 0);
    pause_start = $realtime;
    #(budget);
    downstream.paused[1] = 0;
    $display("output 1 held at zero credit from %t for %t", pause_start, budget);
    wait_quiet(3000.0, 120000.0);

    // the same pause in slice times on all four outputs, with 64-byte fragments to keep the backlog short
    count = started_count[0];
    queue_slices(30, 64, 2);
    wait (started_count[0] == count + 6);
    for (int o = 0; o < 4; o++)
      downstream.paused[o] = 1;
    do
      @(posedge clk_link);
    while (downstream.expected_credit(0) != 0 && downstream.expected_credit(1) != 0
           && downstream.expected_credit(2) != 0 && downstream.expected_credit(3) != 0);
    pause_start = $realtime;
    #(budget * 142.0 / 270.0);
    for (int o = 0; o < 4; o++)
      downstream.paused[o] = 0;
    $display("all outputs held from %t for %t", pause_start, budget * 142.0 / 270.0);
    wait_quiet(3000.0, 120000.0);

    // a pause without end on every output overloads the chip
    spi_write(ADDRESS_TIMEOUT, 16'h0040);
    for (int o = 0; o < 4; o++)
      downstream.paused[o] = 1;
    board.add_window(WINDOW_OVERLOAD, $realtime, $realtime + 1.0e6);
    queue_slices(50, 24, 2);
    wait_links_idle();
    for (int o = 0; o < 4; o++)
      downstream.paused[o] = 0;
    wait_quiet(12000.0, 150000.0);

    board.check_order = 0;
    board.finalize();
    check_accounting(drops);
    if (drops == 0)
      fail("the long pause caused no drop");
    $display("fragments dropped during the long pause: %0d", drops);
    check_credit_idle("after the pauses");
  endtask

  // counters against what left the chip, for runs where the model cannot place each drop
  function automatic void count_present(output int present[4], output int inverted[4]);
    foreach (present[i]) begin
      present[i] = 0;
      inverted[i] = 0;
    end
    foreach (board.deliveries[k])
      foreach (board.deliveries[k].fragments[i]) begin
        egress_fragment e = board.deliveries[k].fragments[i];
        if (e.source != MISSING_SOURCE) begin
          present[i]++;
          inverted[i] += e.crc_state == CRC_INVERTED;
        end
      end
  endfunction

  task automatic check_accounting_links(output int drops, input bit with_sent, input int slack);
    logic [15:0] fragments;
    logic [15:0] dropped;
    logic [15:0] late;
    logic [15:0] errors;
    int present[4];
    int inverted[4];
    int sent;
    count_present(present, inverted);
    drops = 0;
    for (int i = 0; i < 4; i++) begin
      int refused = 0;

      // a head taken between the timeout of its slice and the release is refused without a count
      foreach (board.deliveries[k]) begin
        slice_record record = board.slices[int'(board.deliveries[k].fragments[0].slice)];
        if (board.is_missing(board.deliveries[k].fragments[i], record.number) && board.kept(record, i) != null)
          refused++;
      end
      spi_read(ADDRESS_IN_FRAGMENTS + 7'(i), fragments);
      spi_read(ADDRESS_IN_DROPS + 7'(i), dropped);
      spi_read(ADDRESS_IN_LATE + 7'(i), late);
      spi_read(ADDRESS_IN_ERRORS + 7'(i), errors);
      sent = 0;
      foreach (board.sent[k])
        sent += board.sent[k].link == i;
      $display("link %0d: sent %0d, IN_FRAGMENTS %0d, IN_DROPS %0d, IN_LATE %0d, IN_ERRORS %0d, delivered %0d (%0d inverted)",
               i, sent, fragments, dropped, late, errors, present[i], inverted[i]);
      if (with_sent && int'(fragments) + int'(dropped) != sent)
        fail($sformatf("link %0d: IN_FRAGMENTS + IN_DROPS = %0d, %0d fragments sent", i, fragments + dropped, sent));
      if (int'(fragments) - int'(late) < present[i] || int'(fragments) - int'(late) > present[i] + slack + refused)
        fail($sformatf("link %0d: IN_FRAGMENTS - IN_LATE = %0d, %0d fragments delivered", i, fragments - late, present[i]));
      if (int'(errors) < inverted[i] || int'(errors) > inverted[i] + slack + refused + int'(late))
        fail($sformatf("link %0d: IN_ERRORS = %0d, %0d fragments delivered with inverted CRC", i, errors, inverted[i]));
      drops += dropped;
    end
  endtask

  task automatic check_accounting(output int drops);
    check_accounting_links(drops, 1, 0);
    check_outputs_total();
  endtask

  task automatic check_outputs_total();
    check_counters('{"OUT_SLICES", "OUT_TIMEOUTS"}, 0.0, $realtime);
  endtask

  task automatic run_assign();
    int share[4] = '{0, 0, 0, 0};
    int early[4] = '{0, 0, 0, 0};
    logic [15:0] value;

    spi_write(ADDRESS_CONTROL, 16'h0001);
    configure_credits(16'h0204, 16'h0202);
    queue_slices(28, 128, 2);
    wait_quiet(3000.0, 150000.0);

    board.finalize();
    foreach (board.deliveries[k]) begin
      int o = board.deliveries[k].output_index;
      share[o]++;
      if (int'(board.deliveries[k].fragments[0].slice) < next_slice - 28 + 8)
        early[o]++;
    end
    $display("slices per output: %0d %0d %0d %0d (first eight: %0d %0d %0d %0d)",
             share[0], share[1], share[2], share[3], early[0], early[1], early[2], early[3]);
    for (int o = 0; o < 4; o++) begin
      if (early[o] == 0)
        fail($sformatf("output %0d got none of the first eight slices in most-credit mode", o));
      if (share[o] < 4)
        fail($sformatf("output %0d carried only %0d of 28 slices", o, share[o]));
    end
    for (int i = 0; i < 4; i++) begin
      spi_read(ADDRESS_IN_DROPS + 7'(i), value);
      if (value !== 0)
        fail($sformatf("IN_DROPS[%0d] reads %0d in most-credit mode", i, value));
    end
    check_credit_idle("after most-credit traffic");
  endtask

  task automatic run_errors();
    fragment f;
    int first;
    int start;
    int a;
    int b;
    realtime release_time;
    int length = 24;
    int duration = 8 + 2 * length + 4;
    realtime timeout_ns;

    spi_write(ADDRESS_TIMEOUT, 16'h0010);
    timeout_ns = 16.0 * 16.0 * core_period;
    start = next_slice;

    // clean slices, the second behind a six-nibble run on link 0
    queue_slice(length, 2);
    f = make_fragment(0, next_slice, length, 2);
    f.runt_nibbles = 6;
    link_queue[0].push_back(f);
    queue_slice(length, 2);
    wait_quiet(3000.0, 20000.0);

    // crc error, length error and truncated fragment in one slice
    link_queue[0].push_back(make_fragment(0, next_slice, length, 2));
    link_queue[0][$].payload[3] ^= 8'h10;
    link_queue[0][$].crc_error = 1;
    f = make_fragment(1, next_slice, length, 2);
    f.length = 8'd20;
    f.seal();
    link_queue[1].push_back(f);
    f = make_fragment(2, next_slice, length, 2);
    f.payload = f.payload[0:9];
    f.seal();
    link_queue[2].push_back(f);
    link_queue[3].push_back(make_fragment(3, next_slice, length, 2));
    next_slice++;

    // odd nibble counts: a nibble after five bytes on link 0, then a lone nibble after two whole
    // words and three, fifteen and seven nibbles in the last word
    for (int i = 0; i < 4; i++) begin
      f = make_fragment(i, next_slice, 5, 2);
      f.payload = '{8'h12, 8'h34, 8'h56, 8'h78, 8'h9A};
      f.seal();
      if (i == 0)
        f.trailing_nibbles = '{4'hE};
      link_queue[i].push_back(f);
    end
    next_slice++;
    link_queue[0].push_back(odd_fragment(0, next_slice, 17, 16));
    link_queue[1].push_back(odd_fragment(1, next_slice, 1, 1));
    link_queue[2].push_back(odd_fragment(2, next_slice, 8, 7));
    link_queue[3].push_back(odd_fragment(3, next_slice, 3, 3));
    next_slice++;
    queue_slice(length, 2);
    wait_quiet(3000.0, 20000.0);

    // lost fragment on link 3, which also costs the next one by the sequence rule
    first = next_slice;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 3; i++)
        link_queue[i].push_back(make_fragment(i, first + k, length, 2));
      if (k == 1) begin
        f = make_fragment(3, first + k, length, 2);
        f.hold = duration + 2;
        link_queue[3].push_back(f);
      end
      if (k == 2)
        link_queue[3].push_back(make_fragment(3, first + k, length, 2));
    end
    next_slice += 3;
    wait_quiet(3000.0, 20000.0);

    // duplicated fragment on link 0
    first = next_slice;
    link_queue[0].push_back(make_fragment(0, first, length, 2));
    link_queue[0].push_back(make_fragment(0, first, length, 2));
    for (int i = 1; i < 4; i++)
      link_queue[i].push_back(make_fragment(i, first, length, 2));
    next_slice++;
    queue_slices(2, length, 2);
    wait_quiet(3000.0, 20000.0);

    // slice number with bit 15 flipped on link 1
    f = make_fragment(1, next_slice, length, 2);
    f.wire_slice = f.slice ^ 16'h8000;
    link_queue[1].push_back(f);
    for (int i = 0; i < 4; i++)
      if (i != 1)
        link_queue[i].push_back(make_fragment(i, next_slice, length, 2));
    next_slice++;
    queue_slices(2, length, 2);
    wait_quiet(3000.0, 20000.0);

    // late fragment of slice a after its timeout, while slice a + 1 fills the same slot of output 0
    spi_write(ADDRESS_CONTROL, 16'h0001);
    a = next_slice;
    check_round_robin(start, a - 1);
    for (int i = 0; i < 4; i++)
      if (i != 2)
        link_queue[i].push_back(make_fragment(i, a, 16, 2));
    wait_links_idle();
    #(timeout_ns + 3000.0);
    f = make_fragment(2, a, 16, 2);
    f.late = 1;
    link_queue[2].push_back(f);
    link_queue[2].push_back(make_fragment(2, a + 1, 16, 2));
    for (int i = 0; i < 4; i++)
      if (i != 2)
        link_queue[i].push_back(make_fragment(i, a + 1, 16, 2));
    next_slice += 2;
    wait_quiet(3000.0, 20000.0);

    // one-byte fragments 0 to 2 of slice b and a 128-byte fragment 3 whose head arrives about
    // 100 ns before the earliest timeout. its words are still arriving when slice b + 1 opens
    // in the slot that b freed on output 0, and b + 1 waits for its own fragment 3 behind them.
    b = next_slice;
    for (int i = 0; i < 3; i++)
      link_queue[i].push_back(make_fragment(i, b, 1, 2));
    f = make_fragment(3, b, 128, 2);
    f.hold = int'((timeout_ns - 16.0 * core_period - 100.0) / link_period) - 8;
    f.refused = 1;
    link_queue[3].push_back(f);
    for (int i = 0; i < 3; i++) begin
      f = make_fragment(i, b + 1, 1, 2);
      f.hold = int'((timeout_ns + 1100.0) / link_period);
      link_queue[i].push_back(f);
    end
    link_queue[3].push_back(make_fragment(3, b + 1, 1, 2));
    next_slice += 2;
    wait_quiet(3000.0, 20000.0);
    foreach (board.deliveries[k]) begin
      int number = int'(board.deliveries[k].fragments[0].slice);
      if ((number == a || number == a + 1 || number == b || number == b + 1)
          && board.deliveries[k].output_index != 0)
        fail($sformatf("slice %04h left on output %0d; most-credit mode with equal credits picks output 0",
                       board.deliveries[k].fragments[0].slice, board.deliveries[k].output_index));
    end
    if (board.slices[b + 1].deliveries.size() != 0 && board.slices[b].deliveries.size() != 0
        && board.slices[b + 1].deliveries[0].start_time < board.slices[b].deliveries[0].end_time)
      fail($sformatf("slice %04h left before slice %04h, whose slot it should reuse", b + 1, b));
    spi_write(ADDRESS_CONTROL, 16'h0000);

    // link 3 skewed beyond the timeout for four slices
    first = next_slice;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 3; i++)
        link_queue[i].push_back(make_fragment(i, first + k, 16, 100));
      f = make_fragment(3, first + k, 16, 100);
      if (k == 0)
        f.hold = int'((timeout_ns + 2000.0) / link_period);
      f.late = 1;
      link_queue[3].push_back(f);
    end
    next_slice += 4;
    wait_quiet(3000.0, 30000.0);
    queue_slices(2, length, 2);
    wait_quiet(3000.0, 20000.0);

    board.check_order = 0;
    board.finalize();
    check_timeout_timing(timeout_ns);
    check_counters('{"IN_FRAGMENTS", "IN_ERRORS", "IN_DROPS", "IN_LATE", "OUT_SLICES", "OUT_TIMEOUTS"}, 0.0, $realtime);
    check_credit_idle("after error traffic");

    // slice 0164 sent as 8164 on link 2 fails the sequence check and is dropped
    pulse_resets(1, 0, 0, 100.0);
    release_time = $realtime;
    #200.0;
    next_slice = 16'h0162;
    queue_slices(2, length, 2);
    for (int i = 0; i < 4; i++) begin
      f = make_fragment(i, next_slice, length, 2);
      if (i == 2)
        f.wire_slice = 16'h8164;
      link_queue[i].push_back(f);
    end
    next_slice++;
    queue_slices(2, length, 2);
    wait_quiet(3000.0, 20000.0);

    // link 2 renumbered from 8167, so that 8168 passes as previous plus one and its head meets
    // the open entry of 0168, which must stay untouched
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        f = make_fragment(i, next_slice + k, length, 2);
        if (i == 2 && k < 2)
          f.renumber(f.slice | 16'h8000);
        if (i == 2 && k == 1) begin
          f.hold = 30;
          f.late = 1;
        end
        link_queue[i].push_back(f);
      end
    end
    next_slice += 4;
    wait_quiet(3000.0, 20000.0);
    board.finalize(release_time);
    foreach (board.deliveries[k])
      if (board.deliveries[k].fragments[0].slice[15])
        fail($sformatf("output %0d sent slice %04h, a bit error of an open slice",
                       board.deliveries[k].output_index, board.deliveries[k].fragments[0].slice));
    for (int n = 16'h0164; n <= 16'h0168; n += 4)
      if (board.slices[n].deliveries.size() != 1 || !board.is_missing(board.slices[n].deliveries[0].fragments[2], 16'(n)))
        fail($sformatf("slice %04h delivered %0d times, expected once with fragment 2 missing", n,
                       board.slices[n].deliveries.size()));
    check_counters('{"IN_FRAGMENTS", "IN_ERRORS", "IN_DROPS", "IN_LATE", "OUT_SLICES", "OUT_TIMEOUTS"}, release_time, $realtime);
  endtask

  // mode 0 with credit on every output sends consecutive new slices to consecutive outputs, from output 0
  function automatic void check_round_robin(int first, int last);
    int position = 0;
    for (int n = first; n <= last; n++) begin
      slice_record record;
      if (!board.slices.exists(n) || board.slices[n].deliveries.size() == 0)
        continue;
      record = board.slices[n];
      if (record.deliveries[0].output_index != position % 4)
        fail($sformatf("slice %04h left on output %0d, round-robin order gives output %0d",
                       record.number, record.deliveries[0].output_index, position % 4));
      position++;
    end
    $display("round-robin order checked over %0d slices", position);
  endfunction

  // a timed-out slice may not leave before its timeout has run from the first head
  function automatic void check_timeout_timing(realtime timeout_ns);
    int checked = 0;
    foreach (board.deliveries[k]) begin
      received_slice s = board.deliveries[k];
      slice_record record = board.slices[int'(s.fragments[0].slice)];
      realtime opened = 1.0e12;
      if (!board.timed_out(s))
        continue;
      for (int i = 0; i < 4; i++) begin
        fragment f = board.kept(record, i);
        if (f != null && f.header_time < opened)
          opened = f.header_time;
      end
      checked++;
      if (s.start_time < opened + timeout_ns - 16.0 * core_period)
        fail($sformatf("slice %04h timed out %t after its first head, timeout is %t",
                       record.number, s.start_time - opened, timeout_ns));
      if (s.start_time > opened + timeout_ns + 4000.0)
        fail($sformatf("slice %04h left %t after its first head, timeout is %t",
                       record.number, s.start_time - opened, timeout_ns));
    end
    $display("timed-out slices checked: %0d", checked);
  endfunction

  task automatic run_reset_core();
    logic [15:0] value;
    int length = 32;
    int gap = 60;
    int duration = 8 + 2 * length + 4;
    realtime release_time;

    spi_write(ADDRESS_TIMEOUT, 16'h0123);
    spi_write(ADDRESS_CREDIT_INIT01, 16'h0305);
    read_expect(ADDRESS_ID, 16'hDA01, "ID");
    check_read_release();

    // one consumed slice per output leaves every credit pad at 1, the next four stay unconsumed
    queue_slices(4, length, gap);
    wait_quiet(2000.0, 20000.0);
    spi_write(ADDRESS_CONTROL, 16'h0001);
    for (int o = 0; o < 4; o++)
      downstream.paused[o] = 1;
    queue_slices(16, length, gap);
    wait (started_count[0] == 8);
    $display("credit pads before the core reset: %b", eg_credit);

    // the core reset is asserted a quarter into a fragment, well after the last slice completed,
    // because a drain that has taken its credit but not yet reached the pads is lost with that credit
    fork
      begin
        spi_read(ADDRESS_ID, value);
      end
      begin
        int count = started_count[0];
        #(real'(duration) * link_period * 0.25);
        core_reset_time = $realtime;
        rst_core_n = 0;
        downstream.consume_delay = 20.0;
        for (int o = 0; o < 4; o++)
          downstream.paused[o] = 0;

        // release on the first nibble of the next fragment of link 0
        wait (started_count[0] == count + 1);
        rst_core_n = 1;
        release_time = $realtime;
        board.add_window(WINDOW_CORE, core_reset_time, release_time);
        board.restart_sequence();
      end
    join
    downstream.consume_delay = 200.0;
    $display("core reset held from %t to %t", core_reset_time, release_time);
    if (value !== 16'h0000)
      fail($sformatf("read of ID whose 8th edge fell inside the core reset returned %04h, not 0000", value));
    read_expect(ADDRESS_ID, 16'hDA01, "ID after a read crossing the core reset");
    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL after the core reset");
    read_expect(ADDRESS_TIMEOUT, 16'h0123, "TIMEOUT after the core reset");
    read_expect(ADDRESS_BIST_STATUS, 16'h0000, "BIST_STATUS after the core reset");
    wait_quiet(3000.0, 40000.0);
    check_credit_idle("after credits returned during the core reset");

    // a configuration write is taken while the core reset is held
    core_reset_time = $realtime;
    rst_core_n = 0;
    spi_write(ADDRESS_TIMEOUT, 16'h0124);
    rst_core_n = 1;
    board.add_window(WINDOW_CORE, core_reset_time, $realtime);
    board.restart_sequence();
    read_expect(ADDRESS_TIMEOUT, 16'h0124, "TIMEOUT written while the core reset was held");

    // core reset at minimum length while idle, then a register access in its first cycle
    pulse_resets(1, 0, 0, 100.0);
    read_expect(ADDRESS_IN_FRAGMENTS, 16'h0000, "IN_FRAGMENTS[0] in the first cycle after the core reset");
    read_expect(ADDRESS_OUT_SLICES + 7'd1, 16'h0000, "OUT_SLICES[1] after the core reset");
    read_expect(ADDRESS_IN_DROPS + 7'd2, 16'h0000, "IN_DROPS[2] after the core reset");
    read_expect(ADDRESS_OUT_TIMEOUTS + 7'd3, 16'h0000, "OUT_TIMEOUTS[3] after the core reset");
    release_time = $realtime;
    queue_slices(6, length, 2);
    wait_quiet(2000.0, 20000.0);
    check_counters('{"IN_FRAGMENTS", "OUT_SLICES"}, release_time, $realtime);

    // the core copy of CREDIT_INIT01 survived both core resets
    pulse_resets(0, 1, 0, 100.0);
    #300.0;
    check_credit_idle("after the link reset that loads CREDIT_INIT");
    board.check_order = 0;
    board.finalize();

    // four writes bring the write toggle back to its old level before rst_core_n alone
    spi_write(ADDRESS_CONTROL, 16'h0001);
    spi_write(ADDRESS_TIMEOUT, 16'h0020);
    spi_write(ADDRESS_CREDIT_INIT01, 16'h0305);
    spi_write(ADDRESS_CREDIT_INIT23, 16'h0206);
    pulse_resets(1, 0, 0, 100.0);
    release_time = $realtime;
    #200.0;
    read_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL after four writes and rst_core_n");
    read_expect(ADDRESS_TIMEOUT, 16'h0020, "TIMEOUT after four writes and rst_core_n");
    check_config_in_use(release_time, 1, 16.0 * 32.0 * core_period);
    pulse_resets(0, 1, 0, 100.0);
    #300.0;
    check_credit_idle("after rst_core_n, then rst_link_n loading the written CREDIT_INIT");

    // two writes, then rst_spi_n alone returns the core copy to its reset values
    spi_write(ADDRESS_TIMEOUT, 16'h0030);
    spi_write(ADDRESS_CONTROL, 16'h0001);
    pulse_resets(0, 0, 1, 100.0);
    read_expect(ADDRESS_CONTROL, 16'h0000, "CONTROL after two writes and rst_spi_n");
    read_expect(ADDRESS_TIMEOUT, 16'h0100, "TIMEOUT after two writes and rst_spi_n");
    read_expect(ADDRESS_CREDIT_INIT01, 16'h0404, "CREDIT_INIT01 after two writes and rst_spi_n");
    read_expect(ADDRESS_CREDIT_INIT23, 16'h0404, "CREDIT_INIT23 after two writes and rst_spi_n");
    pulse_resets(1, 1, 0, 100.0);
    release_time = $realtime;
    #300.0;
    check_credit_idle("after rst_spi_n, then rst_link_n loading the reset CREDIT_INIT");
    check_config_in_use(release_time, 0, 0.0);

    // output 0 at zero credit holds its slice downstream, and the credit comes back while
    // rst_core_n is held
    configure_credits(16'h0401, 16'h0404);
    downstream.paused[0] = 1;
    pulse_resets(1, 0, 0, 100.0);
    release_time = $realtime;
    #200.0;
    queue_slice(length, 2);
    wait_links_idle();
    #4000.0;
    if (downstream.expected_credit(0) != 0)
      fail($sformatf("output 0 should be at zero credit, model has %0d", downstream.expected_credit(0)));
    core_reset_time = $realtime;
    rst_core_n = 0;
    downstream.consume_delay = 20.0;
    downstream.paused[0] = 0;
    wait (downstream.pending[0] == 0);
    #100.0;
    rst_core_n = 1;
    downstream.consume_delay = 200.0;
    board.add_window(WINDOW_CORE, core_reset_time, $realtime);
    board.restart_sequence();
    release_time = $realtime;
    #200.0;
    check_credit_idle("after a credit returned to output 0 during rst_core_n");
    queue_slices(2, length, 2);
    wait_quiet(2000.0, 20000.0);
    board.finalize(release_time);
    check_round_robin(next_slice - 2, next_slice - 1);
    check_credit_idle("after output 0 resumed");
  endtask

  // reads of ID with rst_core_n released just before the 8th rising edge, which return the register,
  // and from 4 cycles after it, which return 0. consecutive reads alternate the level of the read
  // toggle, so each range sees both, and the count stays even so that later reads keep their level.
  task automatic check_read_release();
    realtime eighth_edge = 15.0 * spi_half;
    realtime offsets[6] = '{-1.0, -0.3 * core_period, -2.0 * core_period,
                            6.0 * core_period, 4.0 * core_period, 7.3 * core_period};
    logic [15:0] value;
    logic [15:0] expected;
    realtime release_time;
    int toggle;

    if (spi_reads % 2 == 0)
      read_expect(ADDRESS_ID, 16'hDA01, "ID");
    foreach (offsets[k]) begin
      expected = offsets[k] < 0.0 ? 16'hDA01 : 16'h0000;
      toggle = spi_reads % 2;
      core_reset_time = $realtime;
      rst_core_n = 0;
      #200.0;
      fork
        spi_read(ADDRESS_ID, value);
        begin
          #(eighth_edge + offsets[k]);
          rst_core_n = 1;
          release_time = $realtime;
        end
      join
      board.add_window(WINDOW_CORE, core_reset_time, release_time);
      board.restart_sequence();
      if (value !== expected)
        fail($sformatf("read of ID with rst_core_n released %0.1f ns %s its 8th rising edge (read toggle %0d before it) returned %04h, expected %04h",
                       offsets[k] < 0.0 ? -offsets[k] : offsets[k], offsets[k] < 0.0 ? "before" : "after",
                       toggle, value, expected));
    end
  endtask

  // mode 1 at equal credit puts spaced slices on one output and mode 0 rotates them. a slice with
  // fragment 3 held back times out after the timeout in force (none when timeout_ns is 0).
  task automatic check_config_in_use(realtime from, bit most_credit, realtime timeout_ns);
    int first = next_slice;
    int outputs[$];
    fragment f;
    for (int k = 0; k < 3; k++) begin
      queue_slice(16, 2);
      wait_quiet(2500.0, 20000.0);
    end
    for (int n = first; n < first + 3; n++)
      if (board.slices[n].deliveries.size() == 1)
        outputs.push_back(board.slices[n].deliveries[0].output_index);
    if (outputs.size() != 3)
      fail($sformatf("slices %04h to %04h not all delivered", first, first + 2));
    else if (most_credit && (outputs[1] != outputs[0] || outputs[2] != outputs[0]))
      fail($sformatf("ASSIGN_MODE 1 in use, but spaced slices went to outputs %0d %0d %0d", outputs[0], outputs[1], outputs[2]));
    else if (!most_credit && (outputs[1] != (outputs[0] + 1) % 4 || outputs[2] != (outputs[1] + 1) % 4))
      fail($sformatf("ASSIGN_MODE 0 in use, but spaced slices went to outputs %0d %0d %0d", outputs[0], outputs[1], outputs[2]));
    if (timeout_ns > 0.0) begin
      for (int i = 0; i < 3; i++)
        link_queue[i].push_back(make_fragment(i, next_slice, 16, 2));
      f = make_fragment(3, next_slice, 16, 2);
      f.hold = int'((timeout_ns + 3000.0) / link_period);
      f.late = 1;
      link_queue[3].push_back(f);
      next_slice++;
      wait_quiet(2000.0, 20000.0);
      if (board.slices[next_slice - 1].deliveries.size() == 1) begin
        check_timeout_timing(timeout_ns);
      end else
        fail($sformatf("slice %04h with fragment 3 late was not delivered once", next_slice - 1));
    end
    board.finalize(from);
  endtask

  task automatic run_reset_link();
    int length = 64;
    int cut_slice;
    int drops;
    int first_cut[4];
    int count;
    logic [15:0] tail_slice;
    bit found;
    realtime assert_time;

    check_head_decisions();

    // link reset in mid-fragment while every output is idle: every open fragment leaves cut
    queue_slices(3, length, 2);
    wait_quiet(2000.0, 30000.0);
    cut_slice = next_slice;
    count = started_count[0];
    queue_slices(4, length, 2);
    wait (started_count[0] == count + 1);
    #(80.0 * link_period);
    assert_time = $realtime;
    pulse_resets(0, 1, 0, 100.0);
    wait_quiet(3000.0, 40000.0);
    check_cut_slice(cut_slice, assert_time);
    check_accounting_links(drops, 0, 0);

    // link reset while outputs drain, released on the first nibble of a fragment
    for (int o = 0; o < 4; o++)
      first_cut[o] = receiver[o].abandoned.size();
    queue_slices(10, length, 2);
    for (int k = 0; k < 2000 && eg_frame[0] !== 1'b1; k++)
      @(negedge clk_link);
    if (eg_frame[0] !== 1'b1) begin
      fail("output 0 sent nothing within 20 us");
      return;
    end
    #(300.0 * link_period);
    begin
      count = started_count[0];
      wait (started_count[0] == count + 1);
      #(30.0 * link_period);
      count = started_count[0];
      link_reset_begin();
      link_reset_time = $realtime;
      assert_time = $realtime;
      rst_link_n = 0;
      wait (started_count[0] == count + 1);
      rst_link_n = 1;
      link_release_time = $realtime;
      link_reset_end();
      board.add_window(WINDOW_LINK, assert_time, $realtime);
      board.restart_sequence();
    end
    $display("link reset held from %t to %t", assert_time, link_release_time);
    wait_quiet(3000.0, 40000.0);
    check_resent(first_cut, assert_time);

    // link reset at minimum length 10 nibbles before the end of a slice, after the core has
    // pushed its last word into the egress fifo
    for (int o = 0; o < 4; o++)
      first_cut[o] = receiver[o].abandoned.size();
    queue_slices(6, length, 2);
    wait_in_fragment(0, 3, 8 + 2 * length + 4 - 10, found);
    if (!found)
      fail("output 0 never reached the end of a slice");
    else begin
      tail_slice = receiver[0].current.fragments[0].slice;
      assert_time = $realtime;
      pulse_resets(0, 1, 0, 100.0);
      $display("link reset at %t, 10 nibbles before the end of slice %04h on output 0", assert_time, tail_slice);
      wait_quiet(3000.0, 40000.0);
      check_resent(first_cut, assert_time);
    end

    board.finalize();
    check_accounting_links(drops, 0, 0);
    check_outputs_total();
    check_credit_idle("after the link resets");
  endtask

  // a link reset swept across the slice-table decisions of four heads that start together. a head
  // that is taken leaves its fragment cut and is counted in IN_FRAGMENTS and IN_ERRORS, one that is
  // lost is counted in neither. the counters start from their power-on value of 0.
  task automatic check_head_decisions();
    localparam int STEPS = 16;
    int length = 20;
    int first = next_slice;
    realtime base;
    realtime offset[STEPS];
    realtime strobe_time[STEPS];
    logic [15:0] step_read[STEPS];
    bit taken[STEPS][4];
    int total[4] = '{0, 0, 0, 0};
    logic [15:0] final_fragments[4];
    logic [15:0] final_errors[4];

    // one step per read of 3 us, started 250 ns before the strobes so that its 8th edge comes 500 ns
    // after them. a slice that timed out then drains and ends its 948 ns hold between two resets.
    spi_write(ADDRESS_TIMEOUT, 16'h0020);
    for (int k = 0; k < STEPS; k++) begin
      fragment sent[4];
      int count[4] = started_count;
      base = $realtime + 250.0;
      offset[k] = 170.0 + 4.0 * real'(k);
      for (int i = 0; i < 4; i++) begin
        sent[i] = make_fragment(i, first + k, length, 2);
        sent[i].start_after = base;
        link_queue[i].push_back(sent[i]);
      end
      fork
        spi_read(ADDRESS_IN_FRAGMENTS + 7'(k % 4), step_read[k]);
        begin
          for (int i = 0; i < 4; i++)
            wait (started_count[i] == count[i] + 1);
          strobe_time[k] = sent[0].start_time;
          for (int i = 1; i < 4; i++)
            if (sent[i].start_time < strobe_time[k])
              strobe_time[k] = sent[i].start_time;
          #(strobe_time[k] + offset[k] - $realtime);
          pulse_resets(0, 1, 0, 120.0);
        end
      join
    end
    next_slice += STEPS;

    // the counters are final after the last reset, so they are read while the last slices time out
    for (int i = 0; i < 4; i++) begin
      if (i != (STEPS - 1) % 4)
        spi_read(ADDRESS_IN_FRAGMENTS + 7'(i), final_fragments[i]);
      spi_read(ADDRESS_IN_ERRORS + 7'(i), final_errors[i]);
    end
    wait_quiet(2000.0, 20000.0);

    // a cut fragment of the link in the slice of a step marks its head as taken
    for (int k = 0; k < STEPS; k++) begin
      slice_record record = board.slices[first + k];
      for (int i = 0; i < 4; i++)
        taken[k][i] = 0;
      if (record.deliveries.size() == 0)
        continue;
      for (int i = 0; i < 4; i++) begin
        egress_fragment e = record.deliveries[0].fragments[i];
        fragment f = board.kept(record, i);
        if (board.is_missing(e, record.number))
          continue;
        if (f == null || e.source != f.source || e.crc_state != CRC_INVERTED || e.length % 8 != 0
            || e.length >= f.length || !board.same_payload(e, f, e.length))
          fail($sformatf("slice %04h, link reset %0.0f ns after the strobes: fragment %0d arrived as %s, neither cut nor missing",
                         record.number, offset[k], i, e.describe()));
        else
          taken[k][i] = 1;
      end
      if (!(taken[k][0] || taken[k][1] || taken[k][2] || taken[k][3]))
        fail($sformatf("slice %04h, link reset %0.0f ns after the strobes: delivered with every fragment missing",
                       record.number, offset[k]));
    end

    // IN_FRAGMENTS of one link after every step in turn, so that a miscount is placed within four
    // steps, then IN_ERRORS of every link and IN_FRAGMENTS of the links not read after the last step.
    // a stray IN_LATE shows in the accounting at the end of the run.
    for (int k = 0; k < STEPS; k++) begin
      int link = k % 4;
      int from = k < 4 ? 0 : k - 3;
      int rise = k < 4 ? int'(step_read[k]) : int'(step_read[k]) - int'(step_read[k - 4]);
      int expected = 0;
      for (int j = from; j <= k; j++)
        expected += taken[j][link];
      $display("link reset %0.0f ns after the strobes of slice %04h: heads taken %0d%0d%0d%0d, IN_FRAGMENTS[%0d] %0d",
               offset[k], 16'(first + k), taken[k][0], taken[k][1], taken[k][2], taken[k][3], link, step_read[k]);
      if (rise != expected)
        fail($sformatf("IN_FRAGMENTS[%0d] rose by %0d over the link resets %0.0f to %0.0f ns after the strobes, which left %0d cut fragments of link %0d",
                       link, rise, offset[from], offset[k], expected, link));
    end
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < STEPS; k++)
        total[i] += taken[k][i];
    for (int i = 0; i < 4; i++) begin
      if (i != (STEPS - 1) % 4 && final_fragments[i] !== 16'(total[i]))
        fail($sformatf("IN_FRAGMENTS[%0d] reads %0d after the sweep, %0d cut fragments delivered", i, final_fragments[i], total[i]));
      if (final_errors[i] !== 16'(total[i]))
        fail($sformatf("IN_ERRORS[%0d] reads %0d after the sweep, %0d cut fragments delivered", i, final_errors[i], total[i]));
    end
    spi_write(ADDRESS_TIMEOUT, 16'h0100);
  endtask

  // waits until output o has sent the given number of nibbles of fragment index of a slice
  task automatic wait_in_fragment(input int o, input int index, input int nibbles, output bit found);
    int high = 0;
    found = 0;
    for (int k = 0; k < 20000 && !found; k++) begin
      @(negedge clk_link);
      high = eg_frame[o] === 1'b1 ? high + 1 : 0;
      found = high == nibbles && receiver[o].count == index;
    end
  endtask

  // every slice cut at the egress by rst_link_n is sent again whole, on its output, after the release
  function automatic void check_resent(int first_cut[4], realtime assert_time);
    for (int o = 0; o < 4; o++)
      for (int k = first_cut[o]; k < receiver[o].abandoned.size(); k++) begin
        logic [15:0] number = receiver[o].abandoned[k];
        slice_record record;
        received_slice s;
        if (k > first_cut[o] && number == receiver[o].abandoned[k - 1])
          continue;
        if (!board.slices.exists(int'(number))) begin
          fail($sformatf("output %0d: cut frame carries slice %04h, which was never sent", o, number));
          continue;
        end
        record = board.slices[int'(number)];
        if (record.deliveries.size() != 1) begin
          fail($sformatf("slice %04h, cut on output %0d by the link reset at %t, was delivered %0d times afterwards",
                         number, o, assert_time, record.deliveries.size()));
          continue;
        end
        s = record.deliveries[0];
        if (s.output_index != o || s.start_time < assert_time)
          fail($sformatf("slice %04h, cut on output %0d at %t, came whole on output %0d at %t",
                         number, o, assert_time, s.output_index, s.start_time));
        for (int i = 0; i < 4; i++) begin
          fragment f = board.kept(record, i);
          egress_fragment e = s.fragments[i];
          if (f == null || e.crc_state != CRC_VALID || e.source != f.source || e.length != f.length
              || !board.same_payload(e, f, f.length))
            fail($sformatf("slice %04h sent again after the link reset: fragment %0d arrived as %s",
                           number, i, e.describe()));
        end
        $display("slice %04h cut on output %0d, sent again whole at %t", number, o, s.start_time);
      end
  endfunction

  // the slice whose fragments were all open at the link reset leaves with every fragment cut
  function automatic void check_cut_slice(int number, realtime assert_time);
    slice_record record = board.slices[number];
    if (record.deliveries.size() != 1) begin
      fail($sformatf("slice %04h, open on every link at the link reset, delivered %0d times",
                     number, record.deliveries.size()));
      return;
    end
    for (int i = 0; i < 4; i++) begin
      egress_fragment e = record.deliveries[0].fragments[i];
      fragment f = board.kept(record, i);
      if (f == null || f.header_time > assert_time - 300.0 || f.end_time < assert_time)
        continue;
      if (e.source != f.source || e.crc_state != CRC_INVERTED || e.length % 8 != 0 || e.length >= f.length
          || !board.same_payload(e, f, e.length))
        fail($sformatf("slice %04h fragment %0d cut by the link reset arrived as %s", number, i, e.describe()));
    end
    $display("slice %04h delivered with its fragments cut: lengths %0d %0d %0d %0d", number,
             record.deliveries[0].fragments[0].length, record.deliveries[0].fragments[1].length,
             record.deliveries[0].fragments[2].length, record.deliveries[0].fragments[3].length);
  endfunction

  task automatic run_reset_spi();
    logic [15:0] value;
    spi_write(ADDRESS_TIMEOUT, 16'h0080);
    spi_write(ADDRESS_CONTROL, 16'h0001);

    // spi reset during traffic, first transfer in its first cycle
    queue_slices(16, 64, 2);
    wait (started_count[0] == 3);
    pulse_resets(0, 0, 1, 100.0);
    spi_write(ADDRESS_CREDIT_INIT01, 16'h0303);
    read_expect(ADDRESS_CREDIT_INIT01, 16'h0303, "CREDIT_INIT01 written in the first transfer after the SPI reset");
    spi_write(ADDRESS_CREDIT_INIT23, 16'h0303);
    read_expect(ADDRESS_CONTROL, 16'h0000, "CONTROL after the SPI reset");
    read_expect(ADDRESS_TIMEOUT, 16'h0100, "TIMEOUT after the SPI reset");

    // two writes leave the write toggle at its reset level, so only the reset can clear the core copy
    pulse_resets(0, 0, 1, 100.0);
    read_expect(ADDRESS_CREDIT_INIT01, 16'h0404, "CREDIT_INIT01 after the second SPI reset");
    wait_quiet(3000.0, 60000.0);
    pulse_resets(0, 1, 0, 100.0);
    #300.0;
    check_credit_idle("after SPI reset and link reset");

    // a write held in reset does not land, and miso stays low while the reset is held
    rst_spi_n = 0;
    #100.0;
    spi_write(ADDRESS_CONTROL, 16'h0001);
    begin
      realtime request_time;
      realtime data_time;
      spi_transfer({1'b0, ADDRESS_ID}, 16'h0, 1, value, request_time, data_time);
      if (value !== 16'h0000)
        fail($sformatf("read of ID during the SPI reset drove %04h on spi_miso", value));
    end
    rst_spi_n = 1;
    read_expect(ADDRESS_CONTROL, 16'h0000, "CONTROL written while the SPI reset was held");
    read_expect(ADDRESS_ID, 16'hDA01, "ID after the SPI reset");

    queue_slices(4, 64, 2);
    wait_quiet(3000.0, 30000.0);
    board.finalize();
    check_counters('{"IN_DROPS", "OUT_SLICES"}, 0.0, $realtime);
  endtask

  task automatic run_sweep();
    int length = 16;
    int gap = 60;
    int count;
    realtime offset;

    // every reset swept across the link and core periods in steps of 11.3 ns
    board.hold_limit = 5000.0;
    queue_slices(4, length, gap);
    wait_quiet(2000.0, 20000.0);
    for (int kind = 0; kind < 4; kind++)
      for (int k = 0; k < 8; k++) begin
        queue_slices(3, length, gap);
        count = started_count[0];
        wait (started_count[0] == count + 2);
        offset = 100.0 + 11.3 * real'(k);
        #(offset);
        case (kind)
          0: pulse_resets(1, 0, 0, 100.0);
          1: pulse_resets(0, 1, 0, 100.0);
          2: pulse_resets(0, 0, 1, 100.0);
          default: pulse_resets(1, 1, 1, 100.0);
        endcase
        wait_quiet(1500.0, 20000.0);
      end
    queue_slices(4, length, 2);
    wait_quiet(2000.0, 20000.0);
    board.check_order = 0;
    board.finalize();
    check_credit_idle("after the reset sweep");
    read_expect(ADDRESS_TIMEOUT, 16'h0100, "TIMEOUT after the sweep");
  endtask

  task automatic run_spi();
    logic [15:0] timeouts[4] = '{16'h00FF, 16'h0100, 16'h007E, 16'h0081};

    check_reset_values();
    spi_write(ADDRESS_ID, 16'h1234);
    read_expect(ADDRESS_ID, 16'hDA01, "ID after a write to it");
    read_expect(7'h7F, 16'h0000, "unmapped register 7F");
    read_expect(ADDRESS_BIST_CONTROL, 16'h0000, "BIST_CONTROL");

    // rewrites during full-rate traffic must not time out any slice
    queue_slices(20, 128, 2);
    for (int k = 0; k < 8; k++) begin
      spi_write(ADDRESS_TIMEOUT, timeouts[k % 4]);
      read_logged("IN_FRAGMENTS", k % 4, ADDRESS_IN_FRAGMENTS + 7'(k % 4));
      spi_write(ADDRESS_CONTROL, 16'(k % 2));
      read_logged("OUT_SLICES", k % 4, ADDRESS_OUT_SLICES + 7'(k % 4));
    end
    read_expect(ADDRESS_TIMEOUT, timeouts[3], "TIMEOUT after the rewrites");
    wait_quiet(3000.0, 60000.0);
    board.finalize();
    check_logged_reads();
    $display("counter reads during traffic checked: %0d", board.reads.size());
    check_counters('{"IN_FRAGMENTS", "IN_DROPS", "OUT_SLICES", "OUT_TIMEOUTS"}, 0.0, $realtime);
  endtask

  task automatic run_bist();
    logic [15:0] value;
    logic [15:0] slices_before[4];
    int started_before[4];
    int delivered_before[4];
    realtime done_time;
    int polls = 0;
    int first;
    int length = 32;
    int gap = 60;
    int duration = 8 + 2 * length + 4;

    spi_write(ADDRESS_TIMEOUT, 16'h0100);

    // traffic before and into the start of BIST, which lands a quarter into a fragment
    queue_slices(14, length, gap);
    wait (started_count[0] == 6);
    #(2.0 * real'(duration + gap) * link_period + 0.25 * real'(duration) * link_period - 47.0 * spi_half);
    fork
      spi_write(ADDRESS_BIST_CONTROL, 16'h0001);
      begin
        #(47.0 * spi_half);
        bist_start_time = $realtime;
        bist_active = 1;
      end
    join
    for (int o = 0; o < 4; o++) begin
      delivered_before[o] = 0;
      foreach (board.deliveries[k])
        delivered_before[o] += board.deliveries[k].output_index == o;
      started_before[o] = downstream.drains[o];
    end
    do begin
      spi_read(ADDRESS_BIST_STATUS, value);
      polls++;
      if (polls == 1 && value !== 16'h8000)
        fail($sformatf("BIST_STATUS reads %04h right after the start, expected 8000 (running)", value));
      else if (value[15] && value !== 16'h8000)
        fail($sformatf("BIST_STATUS reads %04h while running, expected 8000", value));
    end while (!value[14] && $realtime - bist_start_time < 100000.0);
    done_time = $realtime;
    if (!value[14])
      fail("BIST did not end within 100 us");
    bist_active = 0;
    board.add_window(WINDOW_CORE, bist_start_time, done_time);
    board.restart_sequence();
    $display("BIST from %t, done seen at %t, BIST_STATUS %04h", bist_start_time, done_time, value);
    if (value !== 16'h41FF)
      fail($sformatf("BIST_STATUS reads %04h, expected 41FF (done, all nine macros pass)", value));

    // counters and configuration survive BIST
    wait_links_idle();
    for (int o = 0; o < 4; o++) begin
      spi_read(ADDRESS_OUT_SLICES + 7'(o), slices_before[o]);
      if (int'(slices_before[o]) < delivered_before[o] || int'(slices_before[o]) > started_before[o])
        fail($sformatf("OUT_SLICES[%0d] reads %0d after BIST, %0d slices were delivered and %0d started before it",
                       o, slices_before[o], delivered_before[o], started_before[o]));
    end
    read_expect(ADDRESS_TIMEOUT, 16'h0100, "TIMEOUT after BIST");
    read_expect(ADDRESS_BIST_CONTROL, 16'h0000, "BIST_CONTROL");
    for (int o = 0; o < 4; o++) begin
      spi_read(ADDRESS_CREDIT + 7'(o), value);
      if (value[11:8] !== 4'd0)
        fail($sformatf("CREDIT[%0d] shows %0d descriptors in use after BIST", o, value[11:8]));
    end

    // traffic again from slice 0000, whose tag matches the zeroed slice table: no stuck input and
    // no stale word, and the round-robin search starts at output 0
    next_slice = 0;
    first = next_slice;
    queue_slices(12, length, 2);
    wait_quiet(3000.0, 40000.0);
    check_round_robin(first, next_slice - 1);

    // a late head of a timed-out slice with tag 0 is still dropped and counted
    spi_write(ADDRESS_TIMEOUT, 16'h0010);
    for (int i = 0; i < 4; i++) begin
      fragment f = make_fragment(i, next_slice, 16, 2);
      if (i == 2) begin
        f.hold = int'((16.0 * 16.0 * core_period + 3000.0) / link_period);
        f.late = 1;
      end
      link_queue[i].push_back(f);
    end
    next_slice++;
    wait_quiet(3000.0, 40000.0);
    queue_slices(2, 16, 2);
    wait_quiet(3000.0, 40000.0);
    spi_write(ADDRESS_TIMEOUT, 16'h0100);
    check_counters('{"IN_LATE", "OUT_TIMEOUTS"}, 0.0, $realtime);

    // fragments of 1, 9, 17 and 25 bytes leave the fifo pointers away from zero, then BIST while
    // idle, then traffic that must carry no word from before it
    for (int i = 0; i < 4; i++)
      link_queue[i].push_back(make_fragment(i, next_slice, 1 + 8 * i, 2));
    next_slice++;
    wait_quiet(3000.0, 40000.0);
    run_bist_idle();
    first = next_slice;
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 4; i++)
        link_queue[i].push_back(make_fragment(i, next_slice + k, 8 + 8 * ((i + k) % 4), 2));
    next_slice += 8;
    wait_quiet(3000.0, 40000.0);
    check_round_robin(first, next_slice - 1);
    board.check_order = 0;
    board.finalize();
    check_credit_idle("after BIST");
  endtask

  task automatic run_bist_idle();
    logic [15:0] value;
    realtime start_time = $realtime;
    spi_write(ADDRESS_BIST_CONTROL, 16'h0001);
    do
      spi_read(ADDRESS_BIST_STATUS, value);
    while (!value[14] && $realtime - start_time < 100000.0);
    board.add_window(WINDOW_CORE, start_time, $realtime);
    board.restart_sequence();
    if (value !== 16'h41FF)
      fail($sformatf("BIST_STATUS reads %04h after a BIST run while idle, expected 41FF", value));
  endtask

  task automatic run_latency();
    // the bound is the credit path of six core cycles, four more for the drain to pick the slice and
    // write its head word, three link cycles through the egress FIFO pointer synchronizer, two for
    // the serializer registers and half a cycle for the mid-cycle sample
    realtime bound = 10.0 * core_period + 5.5 * link_period;
    realtime latency;
    realtime worst = 0;
    realtime toggle_time;
    int first;

    spi_write(ADDRESS_CONTROL, 16'h0001);
    configure_credits(16'h0000, 16'h0000);
    for (int o = 0; o < 4; o++) begin
      downstream.load(o, 0, 0);
      downstream.paused[o] = 1;
    end
    for (int round = 0; round < 2; round++) begin
      first = next_slice;

      // most-credit mode at zero credit places slice k on output k
      for (int k = 0; k < 4; k++) begin
        queue_slice(16, 2);
        wait_links_idle();
        #500.0;
      end
      #2000.0;
      if ($realtime - last_egress_activity < 2500.0)
        fail("an output sent a slice without credit");
      for (int o = 0; o < 4; o++) begin
        int count = downstream.drains[o];
        @(posedge clk_core);
        #(real'(round * 4 + o) * core_period / 8.0 + 0.2);
        toggle_time = $realtime;
        eg_credit[o] = ~eg_credit[o];
        downstream.credit_granted(o, $realtime);
        while (!eg_frame[o] && $realtime - toggle_time < 2000.0)
          #0.1;
        latency = $realtime - toggle_time;
        if (latency > worst)
          worst = latency;
        if (latency > bound)
          fail($sformatf("output %0d started %0.1f ns after its credit edge, bound %0.1f ns", o, latency, bound));
        for (int other = 0; other < 4; other++)
          if (other != o && eg_frame[other] === 1'b1)
            fail($sformatf("output %0d started when output %0d got the credit", other, o));
        #1000.0;
        while ($realtime - last_egress_activity < 500.0)
          #100.0;
        if (downstream.drains[o] != count + 1)
          fail($sformatf("output %0d sent %0d slices for one credit", o, downstream.drains[o] - count));
      end
      foreach (board.deliveries[k])
        if (int'(board.deliveries[k].fragments[0].slice) >= first
            && board.deliveries[k].output_index != int'(board.deliveries[k].fragments[0].slice) - first)
          fail($sformatf("slice %04h left on output %0d", board.deliveries[k].fragments[0].slice,
                         board.deliveries[k].output_index));
    end
    $display("worst credit-to-frame latency %0.1f ns, bound %0.1f ns", worst, bound);
    board.finalize();
    check_credit_idle("after the latency rounds");

    // drains cut by rst_core_n and BIST, before the first nibble and in mid-frame
    first = next_slice;
    configure_credits(16'h0101, 16'h0101);
    send_one_per_output("at one credit per output");
    cut_drains(0, '{200.0, 85.0, 55.0, 28.0});
    send_one_per_output("after rst_core_n");
    cut_drains(1, '{200.0, 35.0, 10.0, -12.0});
    send_one_per_output("after BIST");
    board.finalize(board.slices[first].first_start);
  endtask

  // one slice per output in most-credit mode at one credit each, so slice k leaves on output k. the
  // downstream model is paused and keeps every slice, so each output ends at zero credit.
  task automatic send_one_per_output(input string when);
    int first = next_slice;
    bit stuck = 0;
    queue_slices(4, 1, 2);
    wait_links_idle();
    for (int k = 0; k < 100; k++) begin
      if (board.slices[first + 3].deliveries.size() != 0 && board.slices[first + 2].deliveries.size() != 0
          && board.slices[first + 1].deliveries.size() != 0 && board.slices[first].deliveries.size() != 0)
        break;
      #100.0;
    end
    for (int o = 0; o < 4; o++) begin
      slice_record record = board.slices[first + o];
      if (record.deliveries.size() == 0) begin
        fail($sformatf("%s: slice %04h did not leave within 10 us", when, record.number));
        stuck = 1;
      end else if (record.deliveries[0].output_index != o)
        fail($sformatf("%s: slice %04h left on output %0d, most-credit mode at one credit each gives output %0d",
                       when, record.number, record.deliveries[0].output_index, o));
    end

    // a lost credit is restored by a link reset, so that the next case starts from the same state
    if (stuck) begin
      for (int o = 0; o < 4; o++)
        downstream.paused[o] = 0;
      pulse_resets(0, 1, 0, 100.0);
      wait_quiet(2000.0, 20000.0);
      for (int o = 0; o < 4; o++)
        downstream.paused[o] = 1;
      queue_slices(4, 1, 2);
      wait_links_idle();
      #2000.0;
    end
  endtask

  // every output holds a complete slice at zero credit and gets one credit edge lead[o] before
  // rst_core_n falls or before the 24th rising edge of the write that starts BIST, so that one reset
  // covers four points. the egress pins show whether a frame had begun.
  task automatic cut_drains(input bit bist, input realtime lead[4]);
    string what = bist ? "the BIST start" : "rst_core_n";
    realtime start;
    realtime reset_time;
    realtime edge_time[4];
    int drains[4];
    logic [15:0] value;

    queue_slices(4, 1, 2);
    wait_links_idle();
    #500.0;
    for (int o = 0; o < 4; o++)
      drains[o] = downstream.drains[o];

    start = $realtime;
    reset_time = start + (bist ? 47.0 * spi_half : 500.0);
    fork
      if (bist)
        spi_write(ADDRESS_BIST_CONTROL, 16'h0001);
      for (int o = 0; o < 4; o++) begin
        if (reset_time - lead[o] > $realtime)
          #(reset_time - lead[o] - $realtime);
        @(negedge clk_core);
        eg_credit[o] = ~eg_credit[o];
        downstream.credit_returned(o, $realtime);
        edge_time[o] = $realtime;
      end
      begin
        #(reset_time - $realtime);
        if (bist) begin
          bist_start_time = $realtime;
          bist_active = 1;
        end else
          pulse_resets(1, 0, 0, 100.0);
      end
    join
    if (bist) begin
      do
        spi_read(ADDRESS_BIST_STATUS, value);
      while (!value[14] && $realtime - start < 100000.0);
      bist_active = 0;
      board.add_window(WINDOW_CORE, bist_start_time, $realtime);
      board.restart_sequence();
      if (value !== 16'h41FF)
        fail($sformatf("BIST_STATUS reads %04h after a BIST run that cut drains, expected 41FF", value));
    end

    // the downstream model returns a credit for every slice whose first nibble it saw
    for (int o = 0; o < 4; o++) begin
      $display("output %0d: credit edge %0.1f ns before %s, frame %s", o, reset_time - edge_time[o], what,
               downstream.drains[o] != drains[o] ? "begun" : "not begun");
      downstream.paused[o] = 0;
    end
    for (int k = 0; k < 20 && !downstream.quiet(); k++)
      #100.0;
    #300.0;
    for (int o = 0; o < 4; o++)
      downstream.paused[o] = 1;
    check_credit_idle($sformatf("after drains cut by %s", what));
  endtask

  // every register at its reset value, read before any traffic
  task automatic check_reset_values();
    read_expect(ADDRESS_ID, 16'hDA01, "ID");
    read_expect(ADDRESS_CONTROL, 16'h0000, "CONTROL reset value");
    read_expect(ADDRESS_TIMEOUT, 16'h0100, "TIMEOUT reset value");
    read_expect(ADDRESS_CREDIT_INIT01, 16'h0404, "CREDIT_INIT01 reset value");
    read_expect(ADDRESS_CREDIT_INIT23, 16'h0404, "CREDIT_INIT23 reset value");
    read_expect(ADDRESS_BIST_STATUS, 16'h0000, "BIST_STATUS reset value");
    for (int k = 0; k < 24; k++)
      read_expect(ADDRESS_IN_FRAGMENTS + 7'(k), 16'h0000, $sformatf("counter %02h after the power-on reset", ADDRESS_IN_FRAGMENTS + 7'(k)));
    for (int o = 0; o < 4; o++)
      read_expect(ADDRESS_CREDIT + 7'(o), 16'h0004, $sformatf("CREDIT[%0d] after the power-on reset", o));
  endtask

  // 4 x N slices open at once, so that output o takes them into descriptors 0 to N - 1 in turn.
  // the fragments of one link come after every timeout and are dropped as late.
  task automatic check_slot_timeouts(int late_link, realtime timeout_ns);
    int first = next_slice;
    int count = 4 * SLOTS;
    int length = 8;
    int share[4] = '{0, 0, 0, 0};
    realtime batch_time = real'(count * (12 + 2 * length + 2)) * link_period;

    for (int k = 0; k < count; k++)
      for (int i = 0; i < 4; i++) begin
        fragment f = make_fragment(i, first + k, length, 2);
        if (i == late_link) begin
          f.late = 1;
          if (k == 0)
            f.hold = int'((batch_time + timeout_ns + 2000.0) / link_period);
        end
        link_queue[i].push_back(f);
      end
    next_slice += count;
    wait_quiet(3000.0, 80000.0);

    for (int n = first; n < first + count; n++) begin
      slice_record record = board.slices[n];
      if (record.deliveries.size() != 1 || !board.is_missing(record.deliveries[0].fragments[late_link], 16'(n))) begin
        fail($sformatf("slice %04h delivered %0d times, expected once with fragment %0d missing", n,
                       record.deliveries.size(), late_link));
        continue;
      end
      share[record.deliveries[0].output_index]++;
    end
    for (int o = 0; o < 4; o++)
      if (share[o] != SLOTS)
        fail($sformatf("output %0d carried %0d of the %0d timed-out slices, expected one per descriptor", o, share[o], count));
    check_credit_idle($sformatf("after a timeout in every descriptor, link %0d late", late_link));
  endtask

  // every descriptor full at zero credit, slice k open without the fragment of link j, and the heads
  // of slice k + 1 waiting on the other links. the late head only joins, so the head arbiter must
  // serve input j among the three that wait for a descriptor.
  task automatic check_head_turn(input int j, input realtime timeout_ns, inout int joined);
    int k;
    int length = 8;
    fragment f;

    queue_slices(4 * SLOTS - 1, length, 2);
    k = next_slice;
    for (int i = 0; i < 4; i++) begin
      f = make_fragment(i, k, length, 2);
      if (i == j)
        f.hold = 80;
      link_queue[i].push_back(f);
      link_queue[i].push_back(make_fragment(i, k + 1, length, 2));
    end
    next_slice += 2;
    wait_links_idle();
    #(timeout_ns + 2000.0);
    for (int o = 0; o < 4; o++)
      if (downstream.drains[o] != 0)
        fail($sformatf("output %0d sent a slice at zero credit", o));

    for (int o = 0; o < 4; o++)
      grant(o, SLOTS + 1);
    wait_quiet(3000.0, 60000.0);
    if (board.slices[k].deliveries.size() != 1 || board.timed_out(board.slices[k].deliveries[0]))
      fail($sformatf("slice %04h, whose fragment %0d came while the other links waited for a descriptor, did not leave whole",
                     k, j));
    else
      joined++;
  endtask

  // slices of random length with random source IDs. each fragment starts up to one fragment time
  // after its place, and one link of every slice 2.5 fragment times later still, so that every
  // slice is open when the next one opens. single outputs pause meanwhile.
  task automatic send_random_slices(int count);
    int max_length = 16;
    realtime step = real'(12 + 2 * max_length + 4) * link_period;
    realtime base = $realtime + 500.0;
    realtime stop;

    for (int k = 0; k < count; k++) begin
      int last = $urandom_range(3, 0);
      for (int i = 0; i < 4; i++) begin
        fragment f = make_fragment(i, next_slice + k, $urandom_range(max_length, 1), 2);
        f.source = 8'($urandom_range(254, 0));
        f.seal();
        f.start_after = base + real'(k) * step + real'($urandom_range(int'(step), 0));
        if (i == last)
          f.start_after += 2.5 * step;
        link_queue[i].push_back(f);
      end
    end
    next_slice += count;

    stop = base + real'(count) * step;
    while ($realtime < stop) begin
      int o = $urandom_range(3, 0);
      #(real'($urandom_range(6000, 2000)));
      downstream.paused[o] = 1;
      #(real'($urandom_range(5000, 1000)));
      downstream.paused[o] = 0;
    end
    wait_quiet(3000.0, 60000.0);
  endtask

  // test mode with every reset held: each egI_clk carries the clk_core pad clock
  task automatic check_test_mode_clocks();
    monitor_on = 0;
    link_reset_begin();
    rst_core_n = 0;
    rst_link_n = 0;
    rst_spi_n = 0;
    #100.0;
    test_mode = 1;
    repeat (2)
      @(posedge clk_core);
    for (int k = 0; k < 16; k++) begin
      @(posedge clk_core);
      #(core_period / 4.0);
      if (eg_clk !== 4'b1111)
        fail($sformatf("egI_clk %b a quarter period after a rising clk_core edge in test mode", eg_clk));
      @(negedge clk_core);
      #(core_period / 4.0);
      if (eg_clk !== 4'b0000)
        fail($sformatf("egI_clk %b a quarter period after a falling clk_core edge in test mode", eg_clk));
    end
  endtask

  task automatic run_mixed();
    realtime timeout_ns = 16.0 * 64.0 * core_period;
    int joined = 0;

    // a timeout in every descriptor, twice
    spi_write(ADDRESS_TIMEOUT, 16'h0040);
    check_slot_timeouts(3, timeout_ns);
    check_slot_timeouts(0, timeout_ns);
    check_timeout_timing(timeout_ns);
    $display("a timeout in each of the %0d descriptors of every output, twice, at %t", SLOTS, $realtime);

    // head arbiter turns at zero credit
    configure_credits(16'h0000, 16'h0000);
    for (int j = 0; j < 4; j++) begin
      check_head_turn(j, timeout_ns, joined);
      pulse_resets(0, 1, 0, 100.0);
      #300.0;
    end
    $display("late heads taken while the other links waited for a descriptor: %0d of 4, at %t", joined, $realtime);
    configure_credits(16'h0404, 16'h0404);
    spi_write(ADDRESS_TIMEOUT, 16'h0100);

    // random traffic through every slice-table index
    $display("random slices from %04h to %04h, from %t", 16'(next_slice), 16'(next_slice + 271), $realtime);
    send_random_slices(272);
    board.check_order = 0;
    board.finalize();
    check_counters('{"IN_FRAGMENTS", "IN_ERRORS", "IN_DROPS", "IN_LATE", "OUT_SLICES", "OUT_TIMEOUTS"}, 0.0, $realtime);
    check_credit_idle("after random traffic");
    check_test_mode_clocks();
  endtask

  task automatic dump_registers();
    logic [15:0] value;
    logic [6:0] addresses[$] = '{7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h06};
    for (int k = 7'h10; k < 7'h2C; k++)
      addresses.push_back(7'(k));
    foreach (addresses[k]) begin
      spi_read(addresses[k], value);
      $display("register %02h = %04h", addresses[k], value);
    end
  endtask

  // crc check values, and the examples of the link format
  function automatic void check_model();
    byte_queue_t text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    byte_queue_t example = '{8'h01, 8'h64, 8'h20, 8'h02, 8'hA5, 8'h5A};
    byte_queue_t missing = '{8'h01, 8'h64, 8'hFF, 8'h00};
    if (crc16(text) !== 16'h29B1)
      fail($sformatf("model CRC of 123456789 is %04h", crc16(text)));
    if (crc16(example) !== 16'h9B70)
      fail($sformatf("model CRC of the format example is %04h", crc16(example)));
    if (~crc16(missing) !== 16'h49DF)
      fail($sformatf("model inverted CRC of the missing-fragment example is %04h", ~crc16(missing)));
  endfunction

  // watchdog
  initial begin
    #800us;
    fail("watchdog: the run did not finish within 800 us of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string period_text;
    realtime period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period = period_text.atoreal();
      if (period > 5.0 && period < 9.0)
        core_period = period;
    end
    void'($urandom(seed));
    next_slice = 16'h1000 + 16'h0100 * (seed % 16) + 16'h00F0;

    // the design's assertions are switched on at the release, because a random start leaves the
    // descriptor and drain state inconsistent until the first clock edges under reset
    $assertoff;

    // power-on reset of all three pads with every clock running.
    // the pads start high so that each asynchronous clear sees an edge, and spi_sclk runs five
    // cycles with spi_cs_n high while rst_spi_n is low. a flop that starts at its reset level
    // in a two-state simulator sees no reset edge, so the spi domain is only cleared by its clock.
    #0.5;
    spi_cs_n = 1;
    rst_core_n = 0;
    rst_link_n = 0;
    rst_spi_n = 0;
    link_reset_begin();
    repeat (5) begin
      #(spi_half) spi_sclk = 1;
      #(spi_half) spi_sclk = 0;
    end
    #(spi_half);
    rst_core_n = 1;
    rst_link_n = 1;
    rst_spi_n = 1;
    $asserton;
    link_release_time = $realtime;
    link_reset_end();
    #200.0;
    monitor_on = 1;
    $display("test %s, seed %0d, clk_core %0.3f ns, %0d slots per output", test_name, seed, core_period, SLOTS);
    check_model();

    case (test_name)
      "workload": run_workload();
      "credit": run_credit();
      "assign": run_assign();
      "errors": run_errors();
      "reset_core": run_reset_core();
      "reset_link": run_reset_link();
      "reset_spi": run_reset_spi();
      "sweep": run_sweep();
      "spi": run_spi();
      "bist": run_bist();
      "latency": run_latency();
      "mixed": run_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (verbose)
      dump_registers();
    $display("slices sent %0d, delivered %0d, at %t", board.slices.size(), board.deliveries.size(), $realtime);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d checks failed", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
