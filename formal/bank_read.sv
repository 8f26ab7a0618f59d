module bank_read_check
  import daphnite_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [1:0]           bank_select,
  input logic [1:0]           bank_write,
  input logic                 eg_write,
  input logic [2:0]           flight_valid,
  input logic [2:0]           flight_head,
  input logic [2:0]           flight_last,
  input logic                 issue,
  input logic                 drain_active,
  input logic [SLOT_BITS-1:0] drain_slot,
  input logic [1:0]           phase
);

  localparam logic [1:0] FINISH = 2'd3;

  // bank pins that held a read one and two cycles ago
  logic [1:0] read_last;
  logic [1:0] read_before;

  always_ff @(posedge clk) begin
    read_last <= bank_select & ~bank_write;
    read_before <= read_last;
  end

  logic bank;

  assign bank = drain_slot[0];

  always_comb begin
    if (rst_n) begin
      // the word pushed now was read from its own bank two cycles ago, with no write in that
      // cycle, so the read register holds the read result whatever A_REN does during a write
      a_data_from_read: assert (!(eg_write && !flight_head[2]) || read_before[bank]);

      h_first_stage: assert (!(flight_valid[0] && !flight_head[0]) || (bank_select[bank] && !bank_write[bank]));
      h_second_stage: assert (!(flight_valid[1] && !flight_head[1]) || read_last[bank]);
      h_idle_empty: assert (drain_active || (flight_valid == '0));
      h_last_first: assert (!flight_last[0] || (phase == FINISH));
      h_last_second: assert (!flight_last[1] || ((phase == FINISH) && !flight_valid[0]));
      h_last_third: assert (!flight_last[2] || ((phase == FINISH) && (flight_valid[1:0] == '0)));
      h_last_valid: assert ((flight_last & ~flight_valid) == '0);
    end
  end

endmodule

bind output_unit bank_read_check u_bank_read_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .bank_select  (bank_select),
  .bank_write   (bank_write),
  .eg_write     (eg_write),
  .flight_valid (flight_valid),
  .flight_head  (flight_head),
  .flight_last  (flight_last),
  .issue        (issue),
  .drain_active (drain_active),
  .drain_slot   (drain_slot),
  .phase        (phase)
);

module bank_read_top
  import daphnite_pkg::*;
(
  input logic                   rst_n,
  input logic                   credit_rst_n,
  input logic                   test_enable,
  input logic [15:0]            timeout,
  input logic [CREDIT_BITS-1:0] credit_init,
  input logic                   age_tick,
  input logic                   assign_valid,
  input logic                   assign_new,
  input logic [1:0]             assign_input,
  input logic [SLOT_BITS-1:0]   assign_slot,
  input logic [31:0]            assign_header,
  input logic                   write_valid,
  input logic                   write_tail,
  input logic [SLOT_BITS-1:0]   write_slot,
  input logic [1:0]             write_fragment,
  input logic [3:0]             write_offset,
  input logic [63:0]            write_data,
  input logic                   release_ready,
  input logic                   credit_pulse,
  input logic                   begun_toggle,
  input logic                   eg_room,
  input bist_bus_t              bist_bus
);

  // clk_core toggles on every solver step
  (* gclk *) logic step_clock;
  logic clk = 1'b0;

  always_ff @(posedge step_clock) begin
    clk <= ~clk;
  end

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  logic [SLOTS-1:0]       slot_free;
  logic [9:0]             credit_available;
  logic                   timeout_valid;
  logic [SLOT_BITS-1:0]   timeout_slot;
  logic [SLOTS-1:0]       slot_accepting;
  logic                   release_valid;
  logic [15:0]            release_slice;
  logic                   eg_write;
  logic [65:0]            eg_word;
  logic                   slice_pulse;
  logic                   timeout_pulse;
  logic [CREDIT_BITS-1:0] credit_count;
  logic [3:0]             slots_used;
  logic [1:0][63:0]       bist_data;

  output_unit u_output (.*);

endmodule
