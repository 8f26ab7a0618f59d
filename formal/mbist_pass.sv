module mbist_pass_check
  import daphnite_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             start,
  input logic [8:0][63:0] macro_data
);

  bist_bus_t  bist_bus;
  logic       running;
  logic       done;
  logic [8:0] pass;

  mbist u_mbist (.*);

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

  // march accepted since the last reset
  logic accepted;
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      armed <= 1'b0;
    end else begin
      accepted <= start & ~running;
      armed <= armed | (start & ~running);
    end
  end

  always_comb begin
    if (rst_n) begin
      h_running_off_idle: assert (running == (u_mbist.step != 3'd0));
      a_start_sets_pass: assert (!accepted || (pass == '1));
      h_run_after_start: assert (!running || armed);
      a_done_after_start: assert (!done || armed);
    end
  end

endmodule
