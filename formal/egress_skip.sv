module egress_skip_check
  import daphnite_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        fifo_valid,
  input logic [65:0] fifo_word,
  input logic        fifo_read,
  input logic [1:0]  state,
  input logic [8:0]  payload_left,
  input logic [3:0]  word_left,
  input logic        skip,
  input logic        word_start,
  input logic        data_ready
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;
  localparam logic [1:0] CHECK = 2'd3;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // data words of the fragment at the front that are still in the fifo, and an underrun since reset
  logic [5:0] owed;
  logic       cut;
  logic [1:0] front_kind;

  assign front_kind = fifo_word[65:64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
      cut <= 1'b0;
    end else begin
      if (fifo_read && (front_kind == KIND_HEAD)) begin
        owed <= 6'((9'(fifo_word[7:0]) + 9'd7) >> 3);
      end else if (fifo_read) begin
        owed <= owed - 6'd1;
      end
      if ((state == PAYLOAD) && word_start && !data_ready) begin
        cut <= 1'b1;
      end
    end
  end

  // the output unit writes each head followed by exactly its data words
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (fifo_valid) begin
      assume (front_kind == ((owed != '0) ? KIND_DATA : KIND_HEAD));
    end
  end

  logic [8:0] nibbles_to_fetch;
  logic [5:0] words_to_fetch;

  assign nibbles_to_fetch = (payload_left > 9'(word_left)) ? (payload_left - 9'(word_left)) : 9'd0;
  assign words_to_fetch = 6'((10'(nibbles_to_fetch) + 10'd15) >> 4);

  always_comb begin
    if (rst_n && started) begin
      a_skip_after_cut: assert (!skip || cut);

      h_idle_owes_nothing: assert (cut || !((state == IDLE) || (state == CHECK)) || (owed == '0));
      h_frame_owes_rest: assert (cut || !((state == HEADER) || (state == PAYLOAD)) || (owed == words_to_fetch));
      h_header_word: assert ((state != HEADER) || (word_left == '0));
    end
  end

endmodule

bind egress egress_skip_check u_egress_skip_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .fifo_valid   (fifo_valid),
  .fifo_word    (fifo_word),
  .fifo_read    (fifo_read),
  .state        (state),
  .payload_left (payload_left),
  .word_left    (word_left),
  .skip         (skip),
  .word_start   (word_start),
  .data_ready   (data_ready)
);
