module output_unit
  import daphnite_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   credit_rst_n,
  input  logic                   test_enable,
  input  logic [15:0]            timeout,
  input  logic [CREDIT_BITS-1:0] credit_init,
  input  logic                   age_tick,

  input  logic                   assign_valid,
  input  logic                   assign_new,
  input  logic [1:0]             assign_input,
  input  logic [SLOT_BITS-1:0]   assign_slot,
  input  logic [31:0]            assign_header,

  input  logic                   write_valid,
  input  logic                   write_tail,
  input  logic [SLOT_BITS-1:0]   write_slot,
  input  logic [1:0]             write_fragment,
  input  logic [3:0]             write_offset,
  input  logic [63:0]            write_data,

  output logic [SLOTS-1:0]       slot_free,
  output logic [9:0]             credit_available,
  output logic                   timeout_valid,
  output logic [SLOT_BITS-1:0]   timeout_slot,
  output logic [SLOTS-1:0]       slot_accepting,
  output logic                   release_valid,
  output logic [15:0]            release_slice,
  input  logic                   release_ready,

  input  logic                   credit_pulse,
  input  logic                   begun_toggle,
  output logic                   eg_write,
  output logic [65:0]            eg_word,
  input  logic                   eg_room,
  output logic                   slice_pulse,
  output logic                   timeout_pulse,
  output logic [CREDIT_BITS-1:0] credit_count,
  output logic [3:0]             slots_used,

  input  bist_bus_t              bist_bus,
  output logic [1:0][63:0]       bist_data
);

  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * SLOTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode(logic [SLOTS-1:0] one_hot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      index = index | (SLOT_BITS'(s) & {SLOT_BITS{one_hot[s]}});
    end
    return index;
  endfunction

  function automatic logic [3:0] count_ones(logic [SLOTS-1:0] flags);
    logic [3:0] total;
    total = '0;
    for (int s = 0; s < SLOTS; s++) begin
      total = total + 4'(flags[s]);
    end
    return total;
  endfunction

  typedef enum logic [1:0] {
    PREPARE,
    HEAD,
    DATA,
    FINISH
  } phase_t;

  // scheduler words, registered before the descriptors and the banks
  logic                 store_valid;
  logic                 store_tail;
  logic [SLOT_BITS-1:0] store_slot;
  logic [1:0]           store_fragment;
  logic [3:0]           store_offset;
  logic [63:0]          store_data;
  logic                 store_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= write_valid;
    end
  end

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_tail <= 1'b0;
      store_slot <= '0;
      store_fragment <= '0;
      store_offset <= '0;
      store_data <= '0;
    end else begin
      store_tail <= write_tail;
      store_slot <= write_slot;
      store_fragment <= write_fragment;
      store_offset <= write_offset;
      store_data <= write_data;
    end
  end

  // descriptor array
  logic [SLOTS-1:0]           opening;
  logic [SLOTS-1:0]           head_write;
  logic [SLOTS-1:0]           tail_write;
  logic [SLOTS-1:0]           timeout_fire;
  logic [SLOTS-1:0]           drain_start_slot;
  logic [SLOTS-1:0]           drain_busy;
  logic [SLOTS-1:0]           drain_abort_slot;
  logic [SLOTS-1:0]           slot_requeue;
  logic [SLOTS-1:0]           slot_sent;
  logic [SLOTS-1:0]           release_accept_slot;
  logic [SLOTS-1:0]           slot_is_free;
  logic [SLOTS-1:0]           slot_is_open;
  logic [SLOTS-1:0]           slot_is_ready;
  logic [SLOTS-1:0]           slot_is_draining;
  logic [SLOTS-1:0]           slot_is_holding;
  logic [SLOTS-1:0]           slot_hold_ending;
  logic [SLOTS-1:0]           slot_free_next;
  logic [SLOTS-1:0]           slot_open_next;
  logic [SLOTS-1:0]           slot_completing;
  logic [SLOTS-1:0]           slot_expired;
  logic [SLOTS-1:0]           slot_timed_out;
  logic [SLOTS-1:0]           slot_release_pending;
  logic [SLOTS-1:0][15:0]     slot_slice;
  logic [SLOTS-1:0][3:0][7:0] slot_source;
  logic [SLOTS-1:0][3:0][7:0] slot_length;
  logic [SLOTS-1:0][3:0]      slot_tail_seen;
  logic [SLOTS-1:0][3:0]      slot_error;

  logic [7:0] tail_length;
  logic       tail_error;

  logic                 credit_loaded;
  logic                 drain_active;
  logic                 drain_start;
  logic                 drain_end;
  logic                 drain_abort;
  logic [SLOT_BITS-1:0] drain_slot;
  logic                 release_accept;
  logic [SLOT_BITS-1:0] release_slot;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic addressed;
    logic written;

    assign addressed = assign_slot == SLOT_BITS'(s);
    assign written = store_slot == SLOT_BITS'(s);

    assign timeout_fire[s] = timeout_valid & (timeout_slot == SLOT_BITS'(s));
    assign opening[s] = assign_valid & assign_new & addressed;
    assign head_write[s] = assign_valid & addressed;

    // a tail that meets the timeout of its slot is dropped, and the fragment goes out as missing. the
    // scheduler masked the word only against the timeout of the cycle before, when it sent it.
    assign tail_write[s] = store_valid & store_tail & written & ~timeout_fire[s];

    assign drain_busy[s] = drain_active & (drain_slot == SLOT_BITS'(s)) & ~drain_end;
    assign drain_abort_slot[s] = drain_abort & (drain_slot == SLOT_BITS'(s));
    assign slot_requeue[s] = drain_abort_slot[s] | (slot_is_holding[s] & ~credit_loaded);
    assign slot_sent[s] = slot_hold_ending[s] & credit_loaded;
    assign release_accept_slot[s] = release_accept & (release_slot == SLOT_BITS'(s));

    descriptor u_descriptor (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .age_tick        (age_tick),
      .timeout         (timeout),
      .opening         (opening[s]),
      .head_write      (head_write[s]),
      .head_fragment   (assign_input),
      .header          (assign_header),
      .tail_write      (tail_write[s]),
      .tail_fragment   (store_fragment),
      .tail_length     (tail_length),
      .tail_error      (tail_error),
      .timeout_fire    (timeout_fire[s]),
      .drain_start     (drain_start_slot[s]),
      .drain_busy      (drain_busy[s]),
      .drain_abort     (slot_requeue[s]),
      .release_accept  (release_accept_slot[s]),
      .is_free         (slot_is_free[s]),
      .is_open         (slot_is_open[s]),
      .is_ready        (slot_is_ready[s]),
      .is_draining     (slot_is_draining[s]),
      .is_holding      (slot_is_holding[s]),
      .hold_ending     (slot_hold_ending[s]),
      .free_next       (slot_free_next[s]),
      .open_next       (slot_open_next[s]),
      .completing      (slot_completing[s]),
      .expired         (slot_expired[s]),
      .timed_out       (slot_timed_out[s]),
      .release_pending (slot_release_pending[s]),
      .slice           (slot_slice[s]),
      .source          (slot_source[s]),
      .length          (slot_length[s]),
      .tail_seen       (slot_tail_seen[s]),
      .error           (slot_error[s])
    );
  end

  // tail length
  logic [3:0][7:0] held_lengths;
  logic [7:0]      held_length;
  logic            tail_cut;

  assign held_lengths = slot_length[store_slot];
  assign held_length = held_lengths[store_fragment];
  assign tail_cut = store_data[TAIL_CUT];
  assign tail_length = (tail_cut && (store_data[7:0] > held_length)) ? held_length : store_data[7:0];
  assign tail_error = |store_data[TAIL_CUT:TAIL_CRC_ERROR];

  // registered slot flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= '1;
      slot_accepting <= '0;
      slots_used <= '0;
    end else begin
      slot_free <= slot_free_next;
      slot_accepting <= slot_open_next;
      slots_used <= count_ones(~slot_is_free);
    end
  end

  // timeout
  logic                 timeout_enabled;
  logic [SLOTS-1:0]     timeout_candidate;
  logic [SLOTS-1:0]     timeout_first;

  // a slot that completes in this cycle never times out in the next one
  assign timeout_enabled = |timeout;
  assign timeout_candidate = slot_is_open & slot_expired & ~slot_completing & ~timeout_fire & {SLOTS{timeout_enabled}};
  assign timeout_first = timeout_candidate & ~(timeout_candidate - SLOTS'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_valid <= 1'b0;
      timeout_slot <= '0;
    end else begin
      timeout_valid <= |timeout_candidate;
      timeout_slot <= encode(timeout_first);
    end
  end

  // release to the assigner
  logic [SLOTS-1:0] release_first;

  assign release_accept = release_valid & release_ready;
  assign release_first = slot_release_pending & ~(slot_release_pending - SLOTS'(1));
  assign release_slice = slot_slice[release_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_slot <= '0;
    end else if (release_accept) begin
      release_valid <= 1'b0;
    end else if (!release_valid && (|slot_release_pending)) begin
      release_valid <= 1'b1;
      release_slot <= encode(release_first);
    end
  end

  // assignment order
  logic [PAIRS-1:0]            earlier;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic                        order_clk;
  logic                        assign_open;

  assign assign_open = assign_valid & assign_new;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (assign_open),
    .test_enable (test_enable),
    .gated_clk   (order_clk)
  );

  // earlier bit of a pair (first < second) is set while the first slot was opened before the second
  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      earlier <= '0;
    end else begin
      for (int first = 0; first < SLOTS; first++) begin
        for (int second = 0; second < SLOTS; second++) begin
          if ((second > first) && opening[first]) begin
            earlier[pair_index(first, second)] <= 1'b0;
          end else if ((second > first) && opening[second]) begin
            earlier[pair_index(first, second)] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar first = 0; first < SLOTS; first++) begin : g_order_row
    for (genvar second = 0; second < SLOTS; second++) begin : g_order_column
      if (first < second) begin : g_earlier
        assign older[first][second] = earlier[pair_index(first, second)];
      end else if (first > second) begin : g_later
        assign older[first][second] = ~earlier[pair_index(second, first)];
      end else begin : g_same
        assign older[first][second] = 1'b0;
      end
    end
  end

  // oldest ready slot
  logic [SLOTS-1:0] oldest;

  for (genvar s = 0; s < SLOTS; s++) begin : g_oldest
    logic [SLOTS-1:0] ahead;

    for (genvar other = 0; other < SLOTS; other++) begin : g_other
      assign ahead[other] = slot_is_ready[other] & older[other][s];
    end

    assign oldest[s] = slot_is_ready[s] & ~(|ahead);
  end

  // credit counter
  logic credit_nonzero;

  assign credit_nonzero = |credit_count;
  assign drain_start = ~drain_active & credit_nonzero & (|slot_is_ready);
  assign drain_start_slot = oldest & {SLOTS{drain_start}};

  // slices whose credit is taken and whose first nibble has not left the pins. the receiving card
  // returns no credit for such a slice, so the credit of each is given back when a core reset or
  // bist ends. by then the egress has been held in reset for most of the reset, and every begun
  // toggle from before has passed the synchronizer.
  logic       begun_level;
  logic       begun_reference;
  logic       begun_pulse;
  logic       credit_taken;
  logic       datapath_running;
  logic       datapath_release;
  logic [1:0] unbegun;
  logic [1:0] give_back;
  logic [9:0] credit_sum;

  synchronizer #(
    .WIDTH (1)
  ) u_begun_sync (
    .clk   (clk),
    .rst_n (credit_rst_n),
    .d     (begun_toggle),
    .q     (begun_level)
  );

  // the datapath reset is read as a level here, since it asserts and releases on clk
  assign begun_pulse = begun_level ^ begun_reference;
  assign credit_taken = drain_start & rst_n;
  assign datapath_release = rst_n & ~datapath_running;
  assign give_back = datapath_release ? unbegun : 2'd0;
  assign credit_sum = {2'b00, credit_count} + 10'(credit_pulse) + 10'(give_back) - 10'(credit_taken);

  always_ff @(posedge clk or negedge credit_rst_n) begin
    if (!credit_rst_n) begin
      begun_reference <= 1'b0;
      datapath_running <= 1'b0;
      unbegun <= '0;
    end else begin
      begun_reference <= begun_level;
      datapath_running <= rst_n;
      if (datapath_release) begin
        unbegun <= '0;
      end else begin
        unbegun <= unbegun + 2'(credit_taken) - 2'(begun_pulse & (unbegun != 2'd0));
      end
    end
  end

  // the count is held at zero through a link reset and takes credit_init in the first cycle after it
  always_ff @(posedge clk or negedge credit_rst_n) begin
    if (!credit_rst_n) begin
      credit_count <= '0;
      credit_loaded <= 1'b0;
    end else if (!credit_loaded) begin
      credit_count <= credit_init;
      credit_loaded <= 1'b1;
    end else begin
      credit_count <= (credit_sum > 10'd255) ? 8'd255 : credit_sum[7:0];
    end
  end

  // available credit
  logic [3:0] pending;
  logic [3:0] requeued;
  logic [9:0] credit_difference;
  logic       credit_increment;

  // a drain start takes one from both the count and the pending slots, so it only matters at saturation
  assign requeued = count_ones(slot_requeue);
  assign credit_difference = {2'b00, credit_count} - {6'd0, pending} - {9'd0, assign_open} - {6'd0, requeued};
  assign credit_increment = credit_loaded & credit_pulse & (~(&credit_count) | drain_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      credit_available <= '0;
    end else begin
      pending <= pending + 4'(assign_open) + requeued - 4'(drain_start);
      credit_available <= credit_increment ? credit_difference + 10'd1 : credit_difference;
    end
  end

  // drain sequencer
  phase_t          phase;
  logic [1:0]      drain_fragment;
  logic            drain_timed_out;
  logic [3:0]      word;
  logic [3:0]      last_word;
  logic            head_invert;
  logic [7:0]      head_source;
  logic [7:0]      head_length;
  logic [1:0]      in_flight;
  logic [2:0]      flight_valid;
  logic [2:0]      flight_head;
  logic [2:0]      flight_last;
  logic [2:0]      flight_first;
  logic            retire;

  logic            bank_write_valid;
  logic            prepare;
  logic            can_issue;
  logic            read_blocked;
  logic            head_issue;
  logic            data_issue;
  logic            issue;
  logic            head_empty;
  logic [3:0]      head_last_word;
  logic            fragment_done;
  logic            last_fragment;
  logic            issue_last;
  logic            missing;
  logic [3:0][7:0] drain_sources;
  logic [3:0][7:0] drain_lengths;
  logic [3:0]      drain_tail_seen;
  logic [3:0]      drain_errors;

  // words in flight are counted until two cycles after their push, by when the registered eg_room includes them
  assign can_issue = eg_room & (in_flight < 2'd2);
  assign bank_write_valid = store_valid & ~store_tail;
  assign read_blocked = bank_write_valid & (store_slot[0] == drain_slot[0]);
  assign prepare = drain_active & (phase == PREPARE) & ~flight_head[0] & ~flight_head[1];
  assign head_issue = drain_active & (phase == HEAD) & can_issue;
  assign data_issue = drain_active & (phase == DATA) & can_issue & ~read_blocked;
  assign issue = head_issue | data_issue;
  assign head_empty = head_length == 8'd0;
  assign head_last_word = 4'((head_length - 8'd1) >> 3);
  assign last_fragment = drain_fragment == 2'd3;
  assign fragment_done = (head_issue & head_empty) | (data_issue & (word == last_word));
  assign issue_last = fragment_done & last_fragment;
  assign drain_sources = slot_source[drain_slot];
  assign drain_lengths = slot_length[drain_slot];
  assign drain_tail_seen = slot_tail_seen[drain_slot];
  assign drain_errors = slot_error[drain_slot];
  assign missing = drain_timed_out & ~drain_tail_seen[drain_fragment];

  // a link reset clears the far side of the egress fifo, so the drained slice and every held one are
  // put back and sent again whole. the order matrix is untouched, so they keep their places in the queue.
  assign drain_abort = drain_active & ~credit_loaded;
  assign drain_end = flight_last[2] & credit_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_slot <= '0;
      drain_timed_out <= 1'b0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_slot <= encode(oldest);
      drain_timed_out <= |(oldest & slot_timed_out);
    end else if (drain_end || drain_abort) begin
      drain_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PREPARE;
      drain_fragment <= '0;
      word <= '0;
      last_word <= '0;
    end else if (drain_start) begin
      phase <= PREPARE;
      drain_fragment <= '0;
    end else begin
      if (prepare) begin
        phase <= HEAD;
      end else if (fragment_done && last_fragment) begin
        phase <= FINISH;
      end else if (fragment_done) begin
        phase <= PREPARE;
        drain_fragment <= drain_fragment + 2'd1;
      end else if (head_issue) begin
        phase <= DATA;
      end
      if (head_issue) begin
        word <= '0;
        last_word <= head_last_word;
      end else if (data_issue) begin
        word <= word + 4'd1;
      end
    end
  end

  // egress head fields, held until the head word is pushed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_invert <= 1'b0;
      head_source <= '0;
      head_length <= '0;
    end else if (prepare) begin
      head_invert <= missing | drain_errors[drain_fragment];
      head_source <= missing ? MISSING_SOURCE : drain_sources[drain_fragment];
      head_length <= missing ? 8'd0 : drain_lengths[drain_fragment];
    end
  end

  // words in flight to the egress fifo
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_head <= '0;
      flight_last <= '0;
      flight_first <= '0;
      retire <= 1'b0;
      in_flight <= '0;
    end else if (!credit_loaded) begin
      flight_valid <= '0;
      flight_head <= '0;
      flight_last <= '0;
      flight_first <= '0;
      retire <= 1'b0;
      in_flight <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], issue};
      flight_head <= {flight_head[1:0], head_issue};
      flight_last <= {flight_last[1:0], issue_last};
      flight_first <= {flight_first[1:0], head_issue & (drain_fragment == 2'd0)};
      retire <= flight_valid[2];
      in_flight <= in_flight + 2'(issue) - 2'(retire);
    end
  end

  // bank pins, driven straight from registers for the macro hold
  logic [1:0]       bank_select;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [63:0]      bank_data;
  logic [1:0][63:0] read_data;
  logic [7:0]       write_address;
  logic [7:0]       read_address;
  logic [1:0]       write_here;
  logic [1:0]       read_here;
  logic             data_clk;

  assign write_address = {2'(store_slot >> 1), store_fragment, store_offset};
  assign read_address = {2'(drain_slot >> 1), drain_fragment, word};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign write_here[b] = bank_write_valid & (store_slot[0] == 1'(b));
    assign read_here[b] = data_issue & (drain_slot[0] == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_select[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_address[b] <= '0;
      end else begin
        bank_select[b] <= write_here[b] | read_here[b];
        bank_write[b] <= write_here[b];
        if (write_here[b]) begin
          bank_address[b] <= write_address;
        end else if (read_here[b]) begin
          bank_address[b] <= read_address;
        end
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (bank_write_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_data <= '0;
    end else begin
      bank_data <= store_data;
    end
  end

  sram_256x64 u_bank_0 (
    .clk        (clk),
    .select     (bank_select[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_data),
    .read_data  (read_data[0]),
    .bist_bus   (bist_bus)
  );

  sram_256x64 u_bank_1 (
    .clk        (clk),
    .select     (bank_select[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_data),
    .read_data  (read_data[1]),
    .bist_bus   (bist_bus)
  );

  assign bist_data = read_data;

  // egress words
  assign eg_write = flight_valid[2];
  assign eg_word = flight_head[2] ?
                   {KIND_HEAD, 30'd0, flight_first[2], head_invert, slot_slice[drain_slot], head_source, head_length} :
                   {KIND_DATA, read_data[drain_slot[0]]};
  assign slice_pulse = |slot_sent;
  assign timeout_pulse = |(slot_sent & slot_timed_out);

  // drain checks
  assert property (@(posedge clk) !(drain_active && !slot_is_draining[drain_slot]));
  assert property (@(posedge clk) !(drain_start && (credit_count == '0)));
  assert property (@(posedge clk) !(credit_taken && (unbegun == 2'd3)));
  assert property (@(posedge clk) !(drain_start && drain_active));
  assert property (@(posedge clk) !(head_issue && (flight_head[0] || flight_head[1])));
  assert property (@(posedge clk) !(drain_end && (!last_fragment || (phase != FINISH))));
  assert property (@(posedge clk) !(issue && (phase == FINISH)));
  assert property (@(posedge clk) !(in_flight > 2'd2));
  assert property (@(posedge clk) !(|(slot_sent & (slot_sent - SLOTS'(1)))));
  assert property (@(posedge clk) pending == count_ones(slot_is_open | slot_is_ready));
  assert property (@(posedge clk) !(write_here[0] && read_here[0]) && !(write_here[1] && read_here[1]));
  assert property (@(posedge clk) !(store_valid && store_tail && (store_data[7:0] > 8'd128)));

endmodule
