module assigner
  import daphnite_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          link_reset,
  input  logic                          test_enable,
  input  logic                          assign_mode,
  input  logic [INPUTS-1:0]             in_valid,
  input  logic [INPUTS-1:0][65:0]       in_word,
  input  logic [INPUTS-1:0]             in_idle,
  output logic [INPUTS-1:0]             head_pop,
  output logic                          assign_valid,
  output logic                          assign_drop,
  output logic                          assign_new,
  output logic [1:0]                    assign_input,
  output logic [1:0]                    assign_output,
  output logic [SLOT_BITS-1:0]          assign_slot,
  output logic [31:0]                   assign_header,
  input  logic [OUTPUTS-1:0][SLOTS-1:0] slot_free,
  input  logic [OUTPUTS-1:0][9:0]       credit_available,
  input  logic [OUTPUTS-1:0]            release_valid,
  input  logic [OUTPUTS-1:0][15:0]      release_slice,
  output logic [OUTPUTS-1:0]            release_ready,
  output logic [INPUTS-1:0]             head_pulse,
  output logic [INPUTS-1:0]             late_pulse,
  input  bist_bus_t                     bist_bus,
  output logic [31:0]                   bist_data
);

  localparam int ENTRY_BITS = 8 + 2 + SLOT_BITS + INPUTS;
  localparam int FLAG_GROUPS = 16;

  // a new slice may only be opened once the output units show the previous opening
  localparam logic [2:0] OPEN_HOLDOFF = 3'd4;

  typedef struct packed {
    logic [7:0]           tag;
    logic [1:0]           destination;
    logic [SLOT_BITS-1:0] slot;
    logic [INPUTS-1:0]    mask;
  } entry_t;

  // slice table
  logic        table_select;
  logic        table_write;
  logic [7:0]  table_address;
  entry_t      table_entry;
  logic [31:0] table_read_data;
  entry_t      read_entry;

  sram_256x32 u_table (
    .clk        (clk),
    .select     (table_select),
    .write      (table_write),
    .address    (table_address),
    .write_data ({{(32 - ENTRY_BITS){1'b0}}, table_entry}),
    .read_data  (table_read_data),
    .bist_bus   (bist_bus)
  );

  assign bist_data = table_read_data;
  assign read_entry = table_read_data[ENTRY_BITS-1:0];

  // pipeline registers
  logic                 read_valid;
  logic                 read_release;
  logic [1:0]           read_source;
  logic [31:0]          read_header;

  logic                 access_valid;
  logic                 access_release;
  logic [1:0]           access_source;
  logic [31:0]          access_header;

  logic                 decide_valid;
  logic                 decide_release;
  logic [1:0]           decide_source;
  logic [31:0]          decide_header;
  logic                 decide_was_valid;
  logic                 decide_was_used;
  logic [7:0]           decide_index;
  logic [7:0]           decide_tag;

  logic                 commit_head;
  logic                 commit_release;
  logic                 commit_assign;
  logic                 commit_drop;
  logic                 commit_new;
  logic [1:0]           commit_source;
  logic [3:0]           commit_select;
  logic [31:0]          commit_header;
  logic [7:0]           commit_index;
  logic                 commit_write_entry;
  logic                 commit_write_flags;
  entry_t               commit_entry;
  logic                 commit_valid;

  logic [7:0]           retire_index;
  logic                 retire_write_entry;
  logic                 retire_write_flags;
  entry_t               retire_entry;
  logic                 retire_valid;

  logic [255:0]         slice_valid;
  logic [255:0]         slice_used;

  logic                 candidate_valid;
  logic [1:0]           candidate_output;
  logic [SLOT_BITS-1:0] candidate_slot;
  logic [1:0]           last_output;
  logic [2:0]           holdoff;

  // issue
  logic [OUTPUTS-1:0]   release_busy;
  logic [INPUTS-1:0]    head_busy;
  logic [OUTPUTS-1:0]   release_request;
  logic [INPUTS-1:0]    head_request;
  logic [INPUTS-1:0]    head_grant;
  logic [1:0]           release_pick;
  logic [1:0]           head_pick;
  logic                 issue_open;
  logic                 issue_release;
  logic                 issue_head;
  logic                 issue;
  logic [1:0]           issue_source;
  logic [31:0]          issue_header;

  for (genvar i = 0; i < INPUTS; i++) begin : g_head_request
    assign head_request[i] = in_valid[i] & (in_word[i][65:64] == KIND_HEAD) & in_idle[i] & ~head_busy[i] & ~link_reset;
  end

  assign release_request = release_valid & ~release_busy;

  // the table port takes one access per cycle, and a head in decide may write next cycle
  assign issue_open = ~(decide_valid & ~decide_release);
  assign issue_release = issue_open & (|release_request);
  assign issue_head = issue_open & ~(|release_request) & (|head_request);
  assign issue = issue_release | issue_head;

  round_robin #(
    .WIDTH (INPUTS)
  ) u_head_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_request),
    .advance (issue_head),
    .grant   (head_grant)
  );

  always_comb begin
    release_pick = '0;
    for (int o = OUTPUTS - 1; o >= 0; o--) begin
      if (release_request[o]) begin
        release_pick = 2'(o);
      end
    end
  end

  always_comb begin
    head_pick = '0;
    for (int i = 0; i < INPUTS; i++) begin
      if (head_grant[i]) begin
        head_pick = 2'(i);
      end
    end
  end

  // the header travels with the head, because a link reset can empty the fifo before the decision
  assign issue_source = issue_release ? release_pick : head_pick;
  assign issue_header = issue_release ? {release_slice[release_pick], 16'd0} : in_word[head_pick][31:0];

  // stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      access_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      access_valid <= read_valid;
      decide_valid <= access_valid;
    end
  end

  // stage contents
  logic read_clk;
  logic access_clk;
  logic decide_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (test_enable),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_release <= 1'b0;
      read_source <= '0;
      read_header <= '0;
    end else begin
      read_release <= issue_release;
      read_source <= issue_source;
      read_header <= issue_header;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_release <= 1'b0;
      access_source <= '0;
      access_header <= '0;
    end else begin
      access_release <= read_release;
      access_source <= read_source;
      access_header <= read_header;
    end
  end

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_release <= 1'b0;
      decide_source <= '0;
      decide_header <= '0;
      decide_was_valid <= 1'b0;
      decide_was_used <= 1'b0;
    end else begin
      decide_release <= access_release;
      decide_source <= access_source;
      decide_header <= access_header;
      decide_was_valid <= slice_valid[access_header[23:16]];
      decide_was_used <= slice_used[access_header[23:16]];
    end
  end

  assign decide_index = decide_header[23:16];
  assign decide_tag = decide_header[31:24];

  // forwarding from the two younger writes
  logic   commit_same;
  logic   retire_same;
  entry_t current_entry;
  logic   current_valid;
  logic   current_used;

  assign commit_same = commit_index == decide_index;
  assign retire_same = retire_index == decide_index;

  always_comb begin
    current_entry = read_entry;
    if (retire_write_entry && retire_same) begin
      current_entry = retire_entry;
    end
    if (commit_write_entry && commit_same) begin
      current_entry = commit_entry;
    end
  end

  always_comb begin
    current_valid = decide_was_valid;
    current_used = decide_was_used;
    if (retire_write_flags && retire_same) begin
      current_valid = retire_valid;
      current_used = 1'b1;
    end
    if (commit_write_flags && commit_same) begin
      current_valid = commit_valid;
      current_used = 1'b1;
    end
  end

  // decision
  logic              decide_head;
  logic              tag_match;
  logic              live;
  logic              released;
  logic [INPUTS-1:0] source_bit;
  logic              head_join;
  logic              head_late;
  logic              head_fresh;
  logic              head_open;
  logic              release_clear;
  entry_t            next_entry;
  logic              write_entry;

  assign decide_head = decide_valid & ~decide_release;
  assign tag_match = current_entry.tag == decide_tag;
  assign live = current_valid & tag_match;
  assign released = ~current_valid & current_used & tag_match;
  assign source_bit = INPUTS'(1) << decide_source;

  // a head that meets a link reset is abandoned, because its fifo is being cleared
  assign head_join = decide_head & ~link_reset & live & ~(|(current_entry.mask & source_bit));
  assign head_late = decide_head & ~link_reset & (current_valid & ~tag_match | live & (|(current_entry.mask & source_bit)) | released);
  assign head_fresh = decide_head & ~link_reset & ~current_valid & ~released;
  assign head_open = head_fresh & candidate_valid & (holdoff == '0);
  assign release_clear = decide_valid & decide_release & live;

  assign next_entry.tag = decide_tag;
  assign next_entry.destination = live ? current_entry.destination : candidate_output;
  assign next_entry.slot = live ? current_entry.slot : candidate_slot;
  assign next_entry.mask = (live ? current_entry.mask : '0) | source_bit;

  assign write_entry = head_join | head_open;

  // commit and retire stages
  logic commit_clk;
  logic retire_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_head <= 1'b0;
      commit_release <= 1'b0;
      commit_assign <= 1'b0;
      commit_drop <= 1'b0;
      commit_new <= 1'b0;
      commit_write_entry <= 1'b0;
      commit_write_flags <= 1'b0;
      retire_write_entry <= 1'b0;
      retire_write_flags <= 1'b0;
    end else begin
      commit_head <= decide_head;
      commit_release <= decide_valid & decide_release;
      commit_assign <= head_join | head_open | head_late;
      commit_drop <= head_late;
      commit_new <= head_open;
      commit_write_entry <= write_entry;
      commit_write_flags <= write_entry | release_clear;
      retire_write_entry <= commit_write_entry;
      retire_write_flags <= commit_write_flags;
    end
  end

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (decide_valid),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_source <= '0;
      commit_select <= 4'b0001;
      commit_header <= '0;
      commit_entry <= '0;
      commit_valid <= 1'b0;
    end else begin
      commit_source <= decide_source;
      // the source decoded once per input, so that each input's pop leaves a
      // register of its own rather than a decode that crosses the die
      for (int i = 0; i < 4; i++) begin
        commit_select[i] <= decide_source == 2'(i);
      end
      commit_header <= decide_header;
      commit_entry <= next_entry;
      commit_valid <= write_entry & ~(&next_entry.mask);
    end
  end

  assign commit_index = commit_header[23:16];

  clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (commit_write_flags),
    .test_enable (test_enable),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_index <= '0;
      retire_entry <= '0;
      retire_valid <= 1'b0;
    end else begin
      retire_index <= commit_index;
      retire_entry <= commit_entry;
      retire_valid <= commit_valid;
    end
  end

  // table port: a write from decide or a read from issue, never both
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_select <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
      table_entry <= '0;
    end else begin
      table_select <= write_entry | issue;
      table_write <= write_entry;
      if (write_entry) begin
        table_address <= decide_index;
        table_entry <= next_entry;
      end else if (issue) begin
        table_address <= issue_header[23:16];
      end
    end
  end

  // valid and used flags
  for (genvar g = 0; g < FLAG_GROUPS; g++) begin : g_flags
    logic        group_enable;
    logic        group_clk;
    logic [15:0] group_valid;
    logic [15:0] group_used;

    assign group_enable = commit_write_flags & (commit_index[7:4] == 4'(g));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid <= '0;
        group_used <= '0;
      end else begin
        for (int k = 0; k < 16; k++) begin
          if (commit_index[3:0] == 4'(k)) begin
            group_valid[k] <= commit_valid;
            group_used[k] <= 1'b1;
          end
        end
      end
    end

    assign slice_valid[g*16 +: 16] = group_valid;
    assign slice_used[g*16 +: 16] = group_used;
  end

  // in-flight markers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_busy <= '0;
      release_busy <= '0;
    end else begin
      for (int i = 0; i < INPUTS; i++) begin
        if (issue_head && head_grant[i]) begin
          head_busy[i] <= 1'b1;
        end else if (commit_head && (commit_source == 2'(i))) begin
          head_busy[i] <= 1'b0;
        end
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        if (issue_release && (release_pick == 2'(o))) begin
          release_busy[o] <= 1'b1;
        end else if (release_ready[o]) begin
          release_busy[o] <= 1'b0;
        end
      end
    end
  end

  // output choice for a new slice, two stages from the output units' registers
  logic [OUTPUTS-1:0]                      has_free;
  logic [OUTPUTS-1:0]                      positive;
  logic [OUTPUTS-1:0]                      eligible;
  logic [OUTPUTS-1:0][OUTPUTS-1:0]         ahead;
  logic [OUTPUTS-1:0]                      richest;
  logic [OUTPUTS-1:0][SLOT_BITS-1:0]       first_free;
  logic [OUTPUTS-1:0]                      choice_eligible;
  logic [OUTPUTS-1:0]                      choice_richest;
  logic [OUTPUTS-1:0][SLOT_BITS-1:0]       choice_slot;
  logic [1:0]                              next_in_turn;
  logic [1:0]                              richest_index;
  logic [1:0]                              chosen;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_choice
    assign has_free[o] = |slot_free[o];
    assign positive[o] = $signed(credit_available[o]) > 10'sd0;

    always_comb begin
      first_free[o] = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (slot_free[o][s]) begin
          first_free[o] = SLOT_BITS'(s);
        end
      end
    end
  end

  // outputs with credit come first, and ties in credit go to the lower index
  assign eligible = (|(has_free & positive)) ? (has_free & positive) : has_free;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int p = 0; p < OUTPUTS; p++) begin
        if (o == p) begin
          ahead[o][p] = 1'b1;
        end else if (o < p) begin
          ahead[o][p] = $signed(credit_available[o]) >= $signed(credit_available[p]);
        end else begin
          ahead[o][p] = ~($signed(credit_available[p]) >= $signed(credit_available[o]));
        end
      end
    end
  end

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      richest[o] = eligible[o] & (&(ahead[o] | ~eligible));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_eligible <= '0;
      choice_richest <= '0;
      choice_slot <= '0;
    end else begin
      choice_eligible <= eligible;
      choice_richest <= richest;
      choice_slot <= first_free;
    end
  end

  always_comb begin
    next_in_turn = '0;
    for (int step = OUTPUTS; step > 0; step--) begin
      if (choice_eligible[2'(int'(last_output) + step)]) begin
        next_in_turn = 2'(int'(last_output) + step);
      end
    end
  end

  always_comb begin
    richest_index = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (choice_richest[o]) begin
        richest_index = 2'(o);
      end
    end
  end

  assign chosen = assign_mode ? richest_index : next_in_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_output <= '0;
      candidate_slot <= '0;
    end else begin
      candidate_valid <= |choice_eligible;
      candidate_output <= chosen;
      candidate_slot <= choice_slot[chosen];
    end
  end

  // last output opened, and the pause after each opening
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_output <= 2'(OUTPUTS - 1);
      holdoff <= '0;
    end else begin
      if (head_open) begin
        last_output <= candidate_output;
        holdoff <= OPEN_HOLDOFF;
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

  // decision outputs
  assign assign_valid = commit_assign;
  assign assign_drop = commit_drop;
  assign assign_new = commit_new;
  assign assign_input = commit_source;
  assign assign_output = commit_entry.destination;
  assign assign_slot = commit_entry.slot;
  assign assign_header = commit_header;

  // a head decided before the link reset reached decide is taken and counted even when the
  // reset has emptied its fifo by the commit, since its slice already holds the fragment. an
  // empty fifo is not popped.
  for (genvar i = 0; i < INPUTS; i++) begin : g_pulses
    assign head_pop[i] = commit_assign & commit_select[i] & in_valid[i];
    assign head_pulse[i] = commit_assign & commit_select[i];
    assign late_pulse[i] = head_pulse[i] & commit_drop;
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_release_ready
    assign release_ready[o] = commit_release & commit_select[o];
  end

  // the reset in disable iff is read as a synchronous use, which it is not
  /* verilator lint_off SYNCASYNCNET */
  // the decoded source always equals the source
  a_commit_select: assert property (@(posedge clk) disable iff (!rst_n)
    commit_select == 4'(1) << commit_source);

  // the table is read two cycles before decide, and any later write to that index is forwarded
  a_read_matches_decide: assert property (@(posedge clk) disable iff (!rst_n)
    decide_valid |-> $past(table_select & ~table_write, 2) && ($past(table_address, 2) == decide_index));

  a_no_write_in_read_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> !write_entry);

  a_forward_this_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    decide_valid && table_select && table_write && (table_address == decide_index) |-> commit_write_entry && commit_same);

  a_forward_last_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    decide_valid && $past(table_select && table_write) && ($past(table_address) == decide_index)
    |-> (commit_write_entry && commit_same) || (retire_write_entry && retire_same));

  a_flags_forwarded: assert property (@(posedge clk) disable iff (!rst_n)
    decide_valid && $past(commit_write_flags) && ($past(commit_index) == decide_index)
    |-> (commit_write_flags && commit_same) || (retire_write_flags && retire_same));

  a_open_free_slot: assert property (@(posedge clk) disable iff (!rst_n)
    assign_valid && assign_new |-> slot_free[assign_output][assign_slot]);

  a_one_head_per_input: assert property (@(posedge clk) disable iff (!rst_n)
    issue_head |-> !(|(head_grant & head_busy)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
