module status
  import daphnite_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 config_rst_n,
  input  logic                                 test_enable,
  input  config_t                              spi_config,
  input  logic                                 config_toggle,
  output config_t                              config_core,
  input  logic                                 read_toggle,
  input  logic [6:0]                           read_address,
  output logic [15:0]                          read_data,
  output logic                                 read_ack_toggle,
  input  logic                                 bist_toggle,
  output logic                                 bist_start,
  input  logic                                 bist_running,
  input  logic                                 bist_done,
  input  logic [8:0]                           bist_pass,
  input  logic [INPUTS-1:0]                    head_pulse,
  input  logic [INPUTS-1:0]                    error_pulse,
  input  logic [INPUTS-1:0]                    late_pulse,
  input  logic [INPUTS-1:0][3:0]               drop_gray,
  input  logic [INPUTS-1:0]                    drop_active,
  input  logic [OUTPUTS-1:0]                   slice_pulse,
  input  logic [OUTPUTS-1:0]                   timeout_pulse,
  input  logic [OUTPUTS-1:0][CREDIT_BITS-1:0]  credit_count,
  input  logic [OUTPUTS-1:0][3:0]              slots_used,
  output logic                                 age_tick
);

  // gates open while their registers are in reset
  logic core_gate_open;

  assign core_gate_open = test_enable | ~rst_n;

  localparam int COUNTERS = 4 * INPUTS + 2 * OUTPUTS;

  // configuration copy
  logic config_toggle_sync;
  logic config_toggle_last;
  logic config_load;
  logic config_clock;

  synchronizer #(
    .WIDTH (1)
  ) u_config_sync (
    .clk   (clk),
    .rst_n (config_rst_n),
    .d     (config_toggle),
    .q     (config_toggle_sync)
  );

  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      config_toggle_last <= 1'b0;
    end else begin
      config_toggle_last <= config_toggle_sync;
    end
  end

  assign config_load = config_toggle_sync ^ config_toggle_last;

  // the copy's gate opens for its own reset only, so that a core reset never
  // samples the spi registers while a write may be changing them
  logic config_gate_open;

  assign config_gate_open = test_enable | ~config_rst_n;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (config_gate_open),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock or negedge config_rst_n) begin
    if (!config_rst_n) begin
      config_core.assign_mode <= 1'b0;
      config_core.timeout <= TIMEOUT_RESET;
      config_core.credit_init <= {OUTPUTS{CREDIT_INIT_RESET}};
    end else begin
      config_core <= spi_config;
    end
  end

  // bist start
  logic bist_toggle_sync;
  logic bist_toggle_delayed;
  logic bist_toggle_last;

  synchronizer #(
    .WIDTH (1)
  ) u_bist_sync (
    .clk   (clk),
    .rst_n (config_rst_n),
    .d     (bist_toggle),
    .q     (bist_toggle_sync)
  );

  // rst_spi_n clears bist_toggle at once but reaches config_rst_n only after
  // its own two stages, so the edge is taken one stage later to avoid
  // starting a march on an SPI reset
  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      bist_toggle_delayed <= 1'b0;
      bist_toggle_last <= 1'b0;
    end else begin
      bist_toggle_delayed <= bist_toggle_sync;
      bist_toggle_last <= bist_toggle_delayed;
    end
  end

  assign bist_start = (bist_toggle_delayed ^ bist_toggle_last) & ~bist_running;

  // drop counts from the ingress domains
  logic [INPUTS-1:0][3:0] drop_gray_sync;
  logic [INPUTS-1:0][3:0] drop_gray_held;
  logic [INPUTS-1:0]      drop_active_sync;
  logic [INPUTS-1:0]      drop_active_held;
  logic [INPUTS-1:0][3:0] drop_count;
  logic [INPUTS-1:0][3:0] drop_reference;
  logic [INPUTS-1:0]      drop_pulse;

  for (genvar i = 0; i < INPUTS; i++) begin : g_drop
    synchronizer #(
      .WIDTH (5)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({drop_active[i], drop_gray[i]}),
      .q     ({drop_active_sync[i], drop_gray_sync[i]})
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_gray_held[i] <= '0;
        drop_active_held[i] <= 1'b0;
      end else begin
        drop_gray_held[i] <= drop_gray_sync[i];
        drop_active_held[i] <= drop_active_sync[i];
      end
    end

    assign drop_count[i][3] = drop_gray_held[i][3];
    assign drop_count[i][2] = ^drop_gray_held[i][3:2];
    assign drop_count[i][1] = ^drop_gray_held[i][3:1];
    assign drop_count[i][0] = ^drop_gray_held[i][3:0];

    // an ingress reset clears the count and the active flag at one instant, and can leave a
    // sample with only some bits cleared. the count is used one register after the flag, so
    // such a sample is never counted, and neither is the step of a count cleared from 15.
    assign drop_pulse[i] = drop_active_sync[i] & drop_active_held[i]
                         & (drop_count[i] == drop_reference[i] + 4'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_reference[i] <= '0;
      end else begin
        drop_reference[i] <= drop_count[i];
      end
    end
  end

  // event counters in register order
  logic [COUNTERS-1:0]       count_pulse;
  logic [COUNTERS-1:0][15:0] counter;

  assign count_pulse = {timeout_pulse, slice_pulse, late_pulse, drop_pulse, error_pulse, head_pulse};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clock;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_pulse[c]),
      .test_enable (core_gate_open),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign counter[c] = value;
  end

  // register read
  logic [15:0] register_value;

  always_comb begin
    case (read_address)
      REG_ID:            register_value = CHIP_ID;
      REG_CONTROL:       register_value = {15'd0, config_core.assign_mode};
      REG_TIMEOUT:       register_value = config_core.timeout;
      REG_CREDIT_INIT01: register_value = {config_core.credit_init[1], config_core.credit_init[0]};
      REG_CREDIT_INIT23: register_value = {config_core.credit_init[3], config_core.credit_init[2]};
      REG_BIST_STATUS:   register_value = {bist_running, bist_done, 5'd0, bist_pass & {9{bist_done}}};
      default:           register_value = '0;
    endcase

    for (int c = 0; c < COUNTERS; c++) begin
      if (read_address == REG_IN_FRAGMENTS + 7'(c)) begin
        register_value = counter[c];
      end
    end

    for (int o = 0; o < OUTPUTS; o++) begin
      if (read_address == REG_CREDIT + 7'(o)) begin
        register_value = {4'd0, slots_used[o], credit_count[o]};
      end
    end
  end

  // read snapshot
  // the handshake and the snapshot are reset with the spi side, by rst_spi_n only, so that a
  // core reset cannot leave the pair out of step. the request is taken one stage late, so that
  // a core reset released before the 8th edge has left the synchronizer by the snapshot.
  logic read_toggle_sync;
  logic read_toggle_delayed;
  logic read_request;
  logic read_clock;
  logic read_gate_open;

  synchronizer #(
    .WIDTH (1)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (config_rst_n),
    .d     (read_toggle),
    .q     (read_toggle_sync)
  );

  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      read_toggle_delayed <= 1'b0;
      read_ack_toggle <= 1'b0;
    end else begin
      read_toggle_delayed <= read_toggle_sync;
      read_ack_toggle <= read_toggle_delayed;
    end
  end

  assign read_request = read_toggle_delayed ^ read_ack_toggle;
  assign read_gate_open = test_enable | ~config_rst_n;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (read_gate_open),
    .gated_clk   (read_clock)
  );

  // a read during the core reset returns zero
  always_ff @(posedge read_clock or negedge config_rst_n) begin
    if (!config_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= rst_n ? register_value : '0;
    end
  end

  // age tick
  logic [3:0] age_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_count <= '0;
      age_tick <= 1'b0;
    end else begin
      age_count <= age_count + 4'd1;
      age_tick <= (age_count == 4'd15);
    end
  end

endmodule
