module daphnite_core
  import daphnite_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_link,
  input  logic                   spi_sclk,
  input  logic                   rst_core_n,
  input  logic                   rst_link_n,
  input  logic                   rst_spi_n,
  input  logic                   test_mode,
  input  logic                   scan_enable,

  input  logic [INPUTS-1:0]       in_clk,
  input  logic [INPUTS-1:0]       in_frame,
  input  logic [INPUTS-1:0][3:0]  in_data,

  output logic [OUTPUTS-1:0]      eg_clk,
  output logic [OUTPUTS-1:0]      eg_frame,
  output logic [OUTPUTS-1:0][3:0] eg_data,
  input  logic [OUTPUTS-1:0]      eg_credit,

  input  logic                   spi_cs_n,
  input  logic                   spi_mosi,
  output logic                   spi_miso,

  output logic [15:0]            scan_out
);

  // clocks and resets
  logic [INPUTS-1:0] in_clock;
  logic              link_clock;
  logic              spi_clock;
  logic              core_rst_n;
  logic              core_datapath_rst_n;
  logic              core_credit_rst_n;
  logic              core_config_rst_n;
  logic              core_fifo_rst_n;
  logic [INPUTS-1:0] in_rst_n;
  logic              link_rst_n;
  logic              link_credit_rst_n;
  logic              spi_rst_n;
  logic              bist_running;

  clock_reset u_clock_reset (
    .clk_core            (clk_core),
    .in_clk              (in_clk),
    .clk_link            (clk_link),
    .spi_sclk            (spi_sclk),
    .rst_core_n          (rst_core_n),
    .rst_link_n          (rst_link_n),
    .rst_spi_n           (rst_spi_n),
    .test_mode           (test_mode),
    .bist_running        (bist_running),
    .in_clock            (in_clock),
    .link_clock          (link_clock),
    .spi_clock           (spi_clock),
    .core_rst_n          (core_rst_n),
    .core_datapath_rst_n (core_datapath_rst_n),
    .core_credit_rst_n   (core_credit_rst_n),
    .core_config_rst_n   (core_config_rst_n),
    .core_fifo_rst_n     (core_fifo_rst_n),
    .in_rst_n            (in_rst_n),
    .link_rst_n          (link_rst_n),
    .link_credit_rst_n   (link_credit_rst_n),
    .spi_rst_n           (spi_rst_n)
  );

  logic link_reset;

  assign link_reset = ~core_credit_rst_n;

  // clock gates stay open while their domain is in reset, so that gated
  // registers see their reset even where the enable was never driven
  logic core_gate_open;
  logic spi_gate_open;

  assign core_gate_open = scan_enable | ~core_rst_n;
  assign spi_gate_open = scan_enable | ~spi_rst_n;

  // ingress units and their fifos
  logic [INPUTS-1:0]        in_fifo_write;
  logic [INPUTS-1:0][65:0]  in_fifo_word;
  logic [INPUTS-1:0]        in_fifo_room;
  logic [INPUTS-1:0][3:0]   in_drop_gray;
  logic [INPUTS-1:0]        in_drop_active;
  logic [INPUTS-1:0]        in_valid;
  logic [INPUTS-1:0][65:0]  in_word;
  logic [INPUTS-1:0]        in_pop;
  logic [INPUTS-1:0]        head_pop;
  logic [INPUTS-1:0]        data_pop;

  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    ingress u_ingress (
      .clk        (in_clock[i]),
      .rst_n      (in_rst_n[i]),
      .frame      (in_frame[i]),
      .data       (in_data[i]),
      .fifo_write (in_fifo_write[i]),
      .fifo_word  (in_fifo_word[i]),
      .fifo_room  (in_fifo_room[i]),
      .drop_gray  (in_drop_gray[i]),
      .active     (in_drop_active[i])
    );

    async_fifo #(
      .WIDTH (66),
      .DEPTH (8)
    ) u_fifo (
      .wr_clk      (in_clock[i]),
      .wr_rst_n    (in_rst_n[i]),
      .wr_en       (in_fifo_write[i]),
      .wr_data     (in_fifo_word[i]),
      .wr_room     (in_fifo_room[i]),
      .rd_clk      (clk_core),
      .rd_rst_n    (core_fifo_rst_n),
      .rd_en       (in_pop[i]),
      .rd_data     (in_word[i]),
      .rd_valid    (in_valid[i]),
      .test_enable (scan_enable)
    );

    assign in_pop[i] = head_pop[i] | data_pop[i];
  end

  // configuration copy
  config_t config_core;

  // assigner
  logic                               assign_valid;
  logic                               assign_drop;
  logic                               assign_new;
  logic [1:0]                         assign_input;
  logic [1:0]                         assign_output;
  logic [SLOT_BITS-1:0]               assign_slot;
  logic [31:0]                        assign_header;
  logic [INPUTS-1:0]                  in_idle;
  logic [OUTPUTS-1:0][SLOTS-1:0]      slot_free;
  logic [OUTPUTS-1:0][9:0]            credit_available;
  logic [OUTPUTS-1:0]                 release_valid;
  logic [OUTPUTS-1:0][15:0]           release_slice;
  logic [OUTPUTS-1:0]                 release_ready;
  logic [INPUTS-1:0]                  head_pulse;
  logic [INPUTS-1:0]                  late_pulse;
  bist_bus_t                          bist_bus;
  logic [31:0]                        table_bist_data;

  assigner u_assigner (
    .clk              (clk_core),
    .rst_n            (core_datapath_rst_n),
    .link_reset       (link_reset),
    .test_enable      (core_gate_open),
    .assign_mode      (config_core.assign_mode),
    .in_valid         (in_valid),
    .in_word          (in_word),
    .in_idle          (in_idle),
    .head_pop         (head_pop),
    .assign_valid     (assign_valid),
    .assign_drop      (assign_drop),
    .assign_new       (assign_new),
    .assign_input     (assign_input),
    .assign_output    (assign_output),
    .assign_slot      (assign_slot),
    .assign_header    (assign_header),
    .slot_free        (slot_free),
    .credit_available (credit_available),
    .release_valid    (release_valid),
    .release_slice    (release_slice),
    .release_ready    (release_ready),
    .head_pulse       (head_pulse),
    .late_pulse       (late_pulse),
    .bist_bus         (bist_bus),
    .bist_data        (table_bist_data)
  );

  // scheduler and crossbar
  logic [OUTPUTS-1:0]                 timeout_valid;
  logic [OUTPUTS-1:0][SLOT_BITS-1:0]  timeout_slot;
  logic [OUTPUTS-1:0][SLOTS-1:0]      slot_accepting;
  logic [OUTPUTS-1:0]                 write_valid;
  logic [OUTPUTS-1:0]                 write_tail;
  logic [OUTPUTS-1:0][SLOT_BITS-1:0]  write_slot;
  logic [OUTPUTS-1:0][1:0]            write_fragment;
  logic [OUTPUTS-1:0][3:0]            write_offset;
  logic [OUTPUTS-1:0][63:0]           write_data;
  logic [INPUTS-1:0]                  error_pulse;

  scheduler u_scheduler (
    .clk            (clk_core),
    .rst_n          (core_datapath_rst_n),
    .link_reset     (link_reset),
    .in_valid       (in_valid),
    .in_word        (in_word),
    .data_pop       (data_pop),
    .in_idle        (in_idle),
    .assign_valid   (assign_valid),
    .assign_drop    (assign_drop),
    .assign_new     (assign_new),
    .assign_input   (assign_input),
    .assign_output  (assign_output),
    .assign_slot    (assign_slot),
    .timeout_valid  (timeout_valid),
    .timeout_slot   (timeout_slot),
    .slot_accepting (slot_accepting),
    .write_valid    (write_valid),
    .write_tail     (write_tail),
    .write_slot     (write_slot),
    .write_fragment (write_fragment),
    .write_offset   (write_offset),
    .write_data     (write_data),
    .error_pulse    (error_pulse)
  );

  // output units, egress fifos and egress serializers
  logic [OUTPUTS-1:0]                 credit_pulse;
  logic [OUTPUTS-1:0]                 begun_toggle;
  logic [OUTPUTS-1:0]                 eg_fifo_write;
  logic [OUTPUTS-1:0][65:0]           eg_fifo_word;
  logic [OUTPUTS-1:0]                 eg_fifo_room;
  logic [OUTPUTS-1:0]                 eg_fifo_valid;
  logic [OUTPUTS-1:0][65:0]           eg_fifo_data;
  logic [OUTPUTS-1:0]                 eg_fifo_read;
  logic [OUTPUTS-1:0]                 slice_pulse;
  logic [OUTPUTS-1:0]                 timeout_pulse;
  logic [OUTPUTS-1:0][CREDIT_BITS-1:0] credit_count;
  logic [OUTPUTS-1:0][3:0]            slots_used;
  logic [OUTPUTS-1:0][1:0][63:0]      bank_bist_data;
  logic                               age_tick;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic assign_here;

    assign assign_here = assign_valid & ~assign_drop & (assign_output == o);

    credit_sync u_credit_sync (
      .clk          (clk_core),
      .rst_n        (core_credit_rst_n),
      .credit_pad   (eg_credit[o]),
      .credit_pulse (credit_pulse[o])
    );

    output_unit u_output (
      .clk              (clk_core),
      .rst_n            (core_datapath_rst_n),
      .credit_rst_n     (core_credit_rst_n),
      .test_enable      (core_gate_open),
      .timeout          (config_core.timeout),
      .credit_init      (config_core.credit_init[o]),
      .age_tick         (age_tick),
      .assign_valid     (assign_here),
      .assign_new       (assign_new),
      .assign_input     (assign_input),
      .assign_slot      (assign_slot),
      .assign_header    (assign_header),
      .write_valid      (write_valid[o]),
      .write_tail       (write_tail[o]),
      .write_slot       (write_slot[o]),
      .write_fragment   (write_fragment[o]),
      .write_offset     (write_offset[o]),
      .write_data       (write_data[o]),
      .slot_free        (slot_free[o]),
      .credit_available (credit_available[o]),
      .timeout_valid    (timeout_valid[o]),
      .timeout_slot     (timeout_slot[o]),
      .slot_accepting   (slot_accepting[o]),
      .release_valid    (release_valid[o]),
      .release_slice    (release_slice[o]),
      .release_ready    (release_ready[o]),
      .credit_pulse     (credit_pulse[o]),
      .begun_toggle     (begun_toggle[o]),
      .eg_write         (eg_fifo_write[o]),
      .eg_word          (eg_fifo_word[o]),
      .eg_room          (eg_fifo_room[o]),
      .slice_pulse      (slice_pulse[o]),
      .timeout_pulse    (timeout_pulse[o]),
      .credit_count     (credit_count[o]),
      .slots_used       (slots_used[o]),
      .bist_bus         (bist_bus),
      .bist_data        (bank_bist_data[o])
    );

    async_fifo #(
      .WIDTH (66),
      .DEPTH (4)
    ) u_fifo (
      .wr_clk      (clk_core),
      .wr_rst_n    (core_fifo_rst_n),
      .wr_en       (eg_fifo_write[o]),
      .wr_data     (eg_fifo_word[o]),
      .wr_room     (eg_fifo_room[o]),
      .rd_clk      (link_clock),
      .rd_rst_n    (link_rst_n),
      .rd_en       (eg_fifo_read[o]),
      .rd_data     (eg_fifo_data[o]),
      .rd_valid    (eg_fifo_valid[o]),
      .test_enable (scan_enable)
    );

    egress u_egress (
      .clk          (link_clock),
      .rst_n        (link_rst_n),
      .credit_rst_n (link_credit_rst_n),
      .fifo_valid   (eg_fifo_valid[o]),
      .fifo_word    (eg_fifo_data[o]),
      .fifo_read    (eg_fifo_read[o]),
      .eg_clk       (eg_clk[o]),
      .eg_frame     (eg_frame[o]),
      .eg_data      (eg_data[o]),
      .begun_toggle (begun_toggle[o])
    );
  end

  // configuration, status and bist
  config_t                spi_config;
  logic                   config_toggle;
  logic                   read_toggle;
  logic [6:0]             read_address;
  logic [15:0]            read_data;
  logic                   read_ack_toggle;
  logic                   bist_toggle;
  logic                   bist_start;
  logic                   bist_done;
  logic [8:0]             bist_pass;
  logic [8:0][63:0]       macro_bist_data;

  spi_slave u_spi_slave (
    .clk             (spi_clock),
    .rst_n           (spi_rst_n),
    .test_mode       (test_mode),
    .test_enable     (spi_gate_open),
    .cs_n            (spi_cs_n),
    .mosi            (spi_mosi),
    .miso            (spi_miso),
    .config_regs     (spi_config),
    .config_toggle   (config_toggle),
    .read_toggle     (read_toggle),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_ack_toggle (read_ack_toggle),
    .bist_toggle     (bist_toggle)
  );

  status u_status (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .config_rst_n     (core_config_rst_n),
    .test_enable      (scan_enable),
    .spi_config       (spi_config),
    .config_toggle    (config_toggle),
    .config_core      (config_core),
    .read_toggle      (read_toggle),
    .read_address     (read_address),
    .read_data        (read_data),
    .read_ack_toggle  (read_ack_toggle),
    .bist_toggle      (bist_toggle),
    .bist_start       (bist_start),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .head_pulse       (head_pulse),
    .error_pulse      (error_pulse),
    .late_pulse       (late_pulse),
    .drop_gray        (in_drop_gray),
    .drop_active      (in_drop_active),
    .slice_pulse      (slice_pulse),
    .timeout_pulse    (timeout_pulse),
    .credit_count     (credit_count),
    .slots_used       (slots_used),
    .age_tick         (age_tick)
  );

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_bank_data
    assign macro_bist_data[2*o]   = bank_bist_data[o][0];
    assign macro_bist_data[2*o+1] = bank_bist_data[o][1];
  end

  assign macro_bist_data[8] = {32'd0, table_bist_data};

  mbist u_mbist (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .bist_bus   (bist_bus),
    .macro_data (macro_bist_data),
    .running    (bist_running),
    .done       (bist_done),
    .pass       (bist_pass)
  );

  // chains are stitched by the flow onto these nets
  assign scan_out = '0;

endmodule
