module clock_reset
  import daphnite_pkg::*;
(
  input  logic              clk_core,
  input  logic [INPUTS-1:0] in_clk,
  input  logic              clk_link,
  input  logic              spi_sclk,
  input  logic              rst_core_n,
  input  logic              rst_link_n,
  input  logic              rst_spi_n,
  input  logic              test_mode,
  input  logic              bist_running,
  output logic [INPUTS-1:0] in_clock,
  output logic              link_clock,
  output logic              spi_clock,
  output logic              core_rst_n,
  output logic              core_datapath_rst_n,
  output logic              core_credit_rst_n,
  output logic              core_config_rst_n,
  output logic              core_fifo_rst_n,
  output logic [INPUTS-1:0] in_rst_n,
  output logic              link_rst_n,
  output logic              link_credit_rst_n,
  output logic              spi_rst_n
);

  // clock multiplexers
  for (genvar i = 0; i < INPUTS; i++) begin : g_in_clock
    clock_mux u_in_clock_mux (
      .functional_clk (in_clk[i]),
      .test_clk       (clk_core),
      .test_mode      (test_mode),
      .clk            (in_clock[i])
    );
  end

  clock_mux u_link_clock_mux (
    .functional_clk (clk_link),
    .test_clk       (clk_core),
    .test_mode      (test_mode),
    .clk            (link_clock)
  );

  clock_mux u_spi_clock_mux (
    .functional_clk (spi_sclk),
    .test_clk       (clk_core),
    .test_mode      (test_mode),
    .clk            (spi_clock)
  );

  // core domain
  // rst_core_n enters through the data input outside test mode, so both core resets assert and
  // release on clk_core. registers of other reset domains in clk_core, such as the credit
  // counters and the read snapshot, take data from registers that these resets clear, and an
  // asynchronous clear could change that data inside their setup window.
  reset_synchronizer u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n | ~test_mode),
    .d         (rst_core_n),
    .test_mode (test_mode),
    .q         (core_rst_n)
  );

  reset_synchronizer u_core_datapath_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n | ~test_mode),
    .d         (rst_core_n & ~bist_running),
    .test_mode (test_mode),
    .q         (core_datapath_rst_n)
  );

  // link and spi resets seen from the core
  // these assert synchronously, so the pad clears their flops only in test mode, where the data
  // input is held high and they act as plain reset synchronizers. after power-on they settle
  // within two clk_core edges, far inside the shortest legal reset.
  logic credit_reset_sync;
  logic config_reset_sync;

  synchronizer #(
    .WIDTH (1)
  ) u_credit_reset (
    .clk   (clk_core),
    .rst_n (rst_link_n | ~test_mode),
    .d     (rst_link_n | test_mode),
    .q     (credit_reset_sync)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_config_reset (
    .clk   (clk_core),
    .rst_n (rst_spi_n | ~test_mode),
    .d     (rst_spi_n | test_mode),
    .q     (config_reset_sync)
  );

  assign core_credit_rst_n = test_mode ? rst_link_n : credit_reset_sync;
  assign core_config_rst_n = test_mode ? rst_spi_n : config_reset_sync;

  // fifo halves on the core side
  logic fifo_rst_n_q;

  always_ff @(posedge clk_core or negedge core_datapath_rst_n) begin
    if (!core_datapath_rst_n) begin
      fifo_rst_n_q <= 1'b0;
    end else begin
      fifo_rst_n_q <= credit_reset_sync;
    end
  end

  assign core_fifo_rst_n = test_mode ? (rst_core_n & rst_link_n) : fifo_rst_n_q;

  // link-side domains
  // the core flush enters through the data input, held high in test mode as above
  for (genvar i = 0; i < INPUTS; i++) begin : g_in_reset
    reset_synchronizer u_in_reset (
      .clk       (in_clock[i]),
      .rst_n     (rst_link_n),
      .d         (core_datapath_rst_n | test_mode),
      .test_mode (test_mode),
      .q         (in_rst_n[i])
    );
  end

  reset_synchronizer u_link_reset (
    .clk       (link_clock),
    .rst_n     (rst_link_n),
    .d         (core_datapath_rst_n | test_mode),
    .test_mode (test_mode),
    .q         (link_rst_n)
  );

  // the credit side of the egress, which the core flush leaves alone
  reset_synchronizer u_link_credit_reset (
    .clk       (link_clock),
    .rst_n     (rst_link_n),
    .d         (1'b1),
    .test_mode (test_mode),
    .q         (link_credit_rst_n)
  );

  reset_synchronizer u_spi_reset (
    .clk       (spi_clock),
    .rst_n     (rst_spi_n),
    .d         (1'b1),
    .test_mode (test_mode),
    .q         (spi_rst_n)
  );

endmodule
