module target_slot_check
  import daphnite_pkg::*;
(
  input logic                              clk,
  input logic                              rst_n,
  input logic                              link_reset,
  input logic [INPUTS-1:0]                 in_valid,
  input logic [INPUTS-1:0][65:0]           in_word,
  input logic                              assign_valid,
  input logic                              assign_drop,
  input logic                              assign_new,
  input logic [1:0]                        assign_input,
  input logic [1:0]                        assign_output,
  input logic [SLOT_BITS-1:0]              assign_slot,
  input logic [OUTPUTS-1:0]                timeout_valid,
  input logic [OUTPUTS-1:0][SLOT_BITS-1:0] timeout_slot,
  input logic [OUTPUTS-1:0][SLOTS-1:0]     slot_accepting
);

  localparam logic [1:0] IDLE = 2'd0;

  // the scheduler as it is, and a copy whose target_slot is never reset
  logic [INPUTS-1:0]                 data_pop;
  logic [INPUTS-1:0]                 in_idle;
  logic [OUTPUTS-1:0]                write_valid;
  logic [OUTPUTS-1:0]                write_tail;
  logic [OUTPUTS-1:0][SLOT_BITS-1:0] write_slot;
  logic [OUTPUTS-1:0][1:0]           write_fragment;
  logic [OUTPUTS-1:0][3:0]           write_offset;
  logic [OUTPUTS-1:0][63:0]          write_data;
  logic [INPUTS-1:0]                 error_pulse;

  // registers exposed as ports by the proof script
  logic [INPUTS-1:0][1:0]           state;
  logic [INPUTS-1:0][1:0]           target_output;
  logic [INPUTS-1:0][SLOT_BITS-1:0] target_slot;
  logic [INPUTS-1:0][4:0]           word_count;
  logic [INPUTS-1:0]                granted;
  logic [OUTPUTS-1:0]               grant_valid;
  logic [OUTPUTS-1:0][1:0]          grant_input;
  logic                             grant_cut;
  logic [OUTPUTS-1:0][1:0]          arbiter_last;

  scheduler u_reference (
    .*,
    .arbiter_last_0 (arbiter_last[0]),
    .arbiter_last_1 (arbiter_last[1]),
    .arbiter_last_2 (arbiter_last[2]),
    .arbiter_last_3 (arbiter_last[3])
  );

  logic [INPUTS-1:0]                 free_data_pop;
  logic [INPUTS-1:0]                 free_in_idle;
  logic [OUTPUTS-1:0]                free_write_valid;
  logic [OUTPUTS-1:0]                free_write_tail;
  logic [OUTPUTS-1:0][SLOT_BITS-1:0] free_write_slot;
  logic [OUTPUTS-1:0][1:0]           free_write_fragment;
  logic [OUTPUTS-1:0][3:0]           free_write_offset;
  logic [OUTPUTS-1:0][63:0]          free_write_data;
  logic [INPUTS-1:0]                 free_error_pulse;
  logic [INPUTS-1:0][1:0]            free_state;
  logic [INPUTS-1:0][1:0]            free_target_output;
  logic [INPUTS-1:0][SLOT_BITS-1:0]  free_target_slot;
  logic [INPUTS-1:0][4:0]            free_word_count;
  logic [INPUTS-1:0]                 free_granted;
  logic [OUTPUTS-1:0]                free_grant_valid;
  logic [OUTPUTS-1:0][1:0]           free_grant_input;
  logic                              free_grant_cut;
  logic [OUTPUTS-1:0][1:0]           free_arbiter_last;

  scheduler_free u_free (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_reset     (link_reset),
    .in_valid       (in_valid),
    .in_word        (in_word),
    .data_pop       (free_data_pop),
    .in_idle        (free_in_idle),
    .assign_valid   (assign_valid),
    .assign_drop    (assign_drop),
    .assign_new     (assign_new),
    .assign_input   (assign_input),
    .assign_output  (assign_output),
    .assign_slot    (assign_slot),
    .timeout_valid  (timeout_valid),
    .timeout_slot   (timeout_slot),
    .slot_accepting (slot_accepting),
    .write_valid    (free_write_valid),
    .write_tail     (free_write_tail),
    .write_slot     (free_write_slot),
    .write_fragment (free_write_fragment),
    .write_offset   (free_write_offset),
    .write_data     (free_write_data),
    .error_pulse    (free_error_pulse),
    .state          (free_state),
    .target_output  (free_target_output),
    .target_slot    (free_target_slot),
    .word_count     (free_word_count),
    .granted        (free_granted),
    .grant_valid    (free_grant_valid),
    .grant_input    (free_grant_input),
    .grant_cut      (free_grant_cut),
    .arbiter_last_0 (free_arbiter_last[0]),
    .arbiter_last_1 (free_arbiter_last[1]),
    .arbiter_last_2 (free_arbiter_last[2]),
    .arbiter_last_3 (free_arbiter_last[3])
  );

  // reset in the first step
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (rst_n) begin
      a_same_pops: assert ((free_data_pop == data_pop) && (free_in_idle == in_idle));
      a_same_writes: assert ((free_write_valid == write_valid) && (free_write_tail == write_tail)
                             && (free_write_fragment == write_fragment) && (free_write_offset == write_offset)
                             && (free_write_data == write_data));
      a_same_errors: assert (free_error_pulse == error_pulse);
    end
  end

  // the output unit takes write_slot only with write_valid
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    always_comb begin
      if (rst_n) begin
        a_same_slot: assert (!write_valid[o] || (free_write_slot[o] == write_slot[o]));
        h_same_arbiter: assert (free_arbiter_last[o] == arbiter_last[o]);
      end
    end
  end

  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    always_comb begin
      if (rst_n) begin
        h_loaded_slot: assert ((state[i] == IDLE) || (free_target_slot[i] == target_slot[i]));
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      h_same_inputs: assert ((free_state == state) && (free_target_output == target_output)
                             && (free_word_count == word_count) && (free_granted == granted));
      h_same_grants: assert ((free_grant_valid == grant_valid) && (free_grant_input == grant_input)
                             && (free_grant_cut == grant_cut));
    end
  end

endmodule
