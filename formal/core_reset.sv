module core_reset_check (
  input logic clk,
  input logic rst_n
);

  logic q;

  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .d         (1'b1),
    .test_mode (1'b0),
    .q         (q)
  );

  // the same synchronizer with its first stage never reset
  logic free_stage1;
  logic free_stage2;

  always_ff @(posedge clk) begin
    free_stage1 <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_stage2 <= 1'b0;
    end else begin
      free_stage2 <= free_stage1;
    end
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // power-on reset in the first step
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started) begin
      a_first_stage_high: assert (free_stage1);
      a_never_later: assert (!q || free_stage2);
      a_one_cycle_early: assert ((q == free_stage2) || (rst_n && u_core_reset.stage1));
    end
  end

endmodule
