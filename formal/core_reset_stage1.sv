module core_reset_stage1_check (
  input logic clk,
  input logic rst_core_n,
  input logic test_mode
);

  // u_core_reset as wired in clock_reset, and the same unit with its first stage never reset
  logic q_reference;
  logic q_free;

  reset_synchronizer u_reference (
    .clk       (clk),
    .rst_n     (rst_core_n | ~test_mode),
    .d         (rst_core_n),
    .test_mode (test_mode),
    .q         (q_reference)
  );

  reset_synchronizer u_free (
    .clk       (clk),
    .rst_n     (rst_core_n | ~test_mode),
    .d         (rst_core_n),
    .test_mode (test_mode),
    .q         (q_free)
  );

  // clk_core is free, so resets and mode changes can fall between its edges. read_slang keeps
  // gclk only as an attribute, so the proof script maps the flops on step to the solver step.
  (* gclk *) logic step;

  logic clk_last = 1'b1;
  logic rising;

  assign rising = clk & ~clk_last;

  // power-on reset over two clk_core edges
  logic [1:0] reset_edges = 2'd0;
  logic       started;

  assign started = reset_edges == 2'd2;

  always_ff @(posedge step) begin
    clk_last <= clk;
    if (rising && !started) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
  end

  // test-mode clears since the last rising edge, and in the clk_core cycle before it
  logic clear_now;
  logic clear_since_edge;
  logic clear_previous;
  logic clear_kept = 1'b0;
  logic previous_kept = 1'b0;

  assign clear_now = test_mode & ~rst_core_n;
  assign clear_since_edge = clear_now | (~rising & clear_kept);
  assign clear_previous = rising ? clear_kept : previous_kept;

  always_ff @(posedge step) begin
    clear_kept <= clear_since_edge;
    previous_kept <= clear_previous;
  end

  always_comb begin
    if (reset_edges != 2'd0) begin
      h_reset_first_stage: assert (started || (!u_free.stage1 && !u_reference.stage1));
    end
    if (started) begin
      a_same_in_test_mode: assert (!test_mode || (q_free == q_reference));
      a_one_cycle_early: assert ((q_free == q_reference) || (q_free && !test_mode && clear_previous));

      h_first_stage: assert ((u_free.stage1 == u_reference.stage1) || (u_free.stage1 && clear_since_edge));
      h_second_stage: assert ((u_free.stage2 == u_reference.stage2) || (u_free.stage2 && clear_previous));
    end
  end

endmodule
