module counter_gate_check
  import daphnite_pkg::*;
(
  input logic                                clk,
  input logic                                rst_n,
  input logic                                config_rst_n,
  input logic                                test_enable,
  input config_t                             spi_config,
  input logic                                config_toggle,
  input logic                                read_toggle,
  input logic [6:0]                          read_address,
  input logic                                bist_toggle,
  input logic                                bist_running,
  input logic                                bist_done,
  input logic [8:0]                          bist_pass,
  input logic [INPUTS-1:0]                   head_pulse,
  input logic [INPUTS-1:0]                   error_pulse,
  input logic [INPUTS-1:0]                   late_pulse,
  input logic [INPUTS-1:0][3:0]              drop_gray,
  input logic [INPUTS-1:0]                   drop_active,
  input logic [OUTPUTS-1:0]                  slice_pulse,
  input logic [OUTPUTS-1:0]                  timeout_pulse,
  input logic [OUTPUTS-1:0][CREDIT_BITS-1:0] credit_count,
  input logic [OUTPUTS-1:0][3:0]             slots_used
);

  localparam int COUNTERS = 4 * INPUTS + 2 * OUTPUTS;

  // the status unit as it is, and a copy whose first counter gate has its test enable tied low
  config_t     config_core;
  logic [15:0] read_data;
  logic        read_ack_toggle;
  logic        bist_start;
  logic        age_tick;

  status u_reference (.*);

  config_t     free_config_core;
  logic [15:0] free_read_data;
  logic        free_read_ack_toggle;
  logic        free_bist_start;
  logic        free_age_tick;

  status u_free (
    .clk             (clk),
    .rst_n           (rst_n),
    .config_rst_n    (config_rst_n),
    .test_enable     (test_enable),
    .spi_config      (spi_config),
    .config_toggle   (config_toggle),
    .config_core     (free_config_core),
    .read_toggle     (read_toggle),
    .read_address    (read_address),
    .read_data       (free_read_data),
    .read_ack_toggle (free_read_ack_toggle),
    .bist_toggle     (bist_toggle),
    .bist_start      (free_bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .head_pulse      (head_pulse),
    .error_pulse     (error_pulse),
    .late_pulse      (late_pulse),
    .drop_gray       (drop_gray),
    .drop_active     (drop_active),
    .slice_pulse     (slice_pulse),
    .timeout_pulse   (timeout_pulse),
    .credit_count    (credit_count),
    .slots_used      (slots_used),
    .age_tick        (free_age_tick)
  );

  // clk_core is free. read_slang keeps gclk only as an attribute, so the proof script maps the
  // flops on step to the solver step.
  (* gclk *) logic step;

  // reset in the first step, with clk_core low
  logic started = 1'b0;

  always_ff @(posedge step) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !config_rst_n && !clk);
    end

    // functional mode, scan enable low
    assume (!test_enable);
  end

  // reset level seen by the gate latches in the last low phase of clk_core
  logic reset_latched = 1'b1;

  always_ff @(posedge step) begin
    if (!clk) begin
      reset_latched <= ~rst_n;
    end
  end

  always_comb begin
    if (started) begin
      a_same_config: assert (free_config_core == config_core);
      a_same_read: assert ((free_read_data == read_data) && (free_read_ack_toggle == read_ack_toggle));
      a_same_bist_start: assert (free_bist_start == bist_start);
      a_same_age_tick: assert (free_age_tick == age_tick);
    end
  end

  // every register of the two units is the same, and so is every gate latch but the mutated one
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_comb begin
      if (started) begin
        h_same_count: assert (u_free.g_counter[c].value == u_reference.g_counter[c].value);
      end
    end

    if (c != 0) begin : g_latch
      always_comb begin
        if (started) begin
          h_same_latch: assert (u_free.g_counter[c].u_gate.u_cell.enable == u_reference.g_counter[c].u_gate.u_cell.enable);
        end
      end
    end
  end

  for (genvar i = 0; i < INPUTS; i++) begin : g_drop
    always_comb begin
      if (started) begin
        h_same_drop_sync: assert ((u_free.g_drop[i].u_sync.stage1 == u_reference.g_drop[i].u_sync.stage1)
                                  && (u_free.g_drop[i].u_sync.stage2 == u_reference.g_drop[i].u_sync.stage2));
      end
    end
  end

  always_comb begin
    if (started) begin
      h_first_latch: assert ((u_free.g_counter[0].u_gate.u_cell.enable == u_reference.g_counter[0].u_gate.u_cell.enable)
                             || (clk ? reset_latched : !rst_n));
      h_same_drop: assert ((u_free.drop_gray_held == u_reference.drop_gray_held)
                           && (u_free.drop_active_held == u_reference.drop_active_held)
                           && (u_free.drop_reference == u_reference.drop_reference));
      h_same_config_sync: assert ((u_free.u_config_sync.stage1 == u_reference.u_config_sync.stage1)
                                  && (u_free.u_config_sync.stage2 == u_reference.u_config_sync.stage2)
                                  && (u_free.config_toggle_last == u_reference.config_toggle_last)
                                  && (u_free.u_config_gate.u_cell.enable == u_reference.u_config_gate.u_cell.enable));
      h_same_bist_sync: assert ((u_free.u_bist_sync.stage1 == u_reference.u_bist_sync.stage1)
                                && (u_free.u_bist_sync.stage2 == u_reference.u_bist_sync.stage2)
                                && (u_free.bist_toggle_delayed == u_reference.bist_toggle_delayed)
                                && (u_free.bist_toggle_last == u_reference.bist_toggle_last));
      h_same_read_sync: assert ((u_free.u_read_sync.stage1 == u_reference.u_read_sync.stage1)
                                && (u_free.u_read_sync.stage2 == u_reference.u_read_sync.stage2)
                                && (u_free.read_toggle_delayed == u_reference.read_toggle_delayed)
                                && (u_free.u_read_gate.u_cell.enable == u_reference.u_read_gate.u_cell.enable));
      h_same_age: assert (u_free.age_count == u_reference.age_count);
    end
  end

endmodule
