module egress
  import daphnite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        credit_rst_n,
  input  logic        fifo_valid,
  input  logic [65:0] fifo_word,
  output logic        fifo_read,
  output logic        eg_clk,
  output logic        eg_frame,
  output logic [3:0]  eg_data,
  output logic        begun_toggle
);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    CHECK
  } state_t;

  state_t      state;
  logic [63:0] shift;
  logic [2:0]  header_left;
  logic [8:0]  payload_left;
  logic [3:0]  word_left;
  logic [1:0]  check_left;
  logic [15:0] crc;
  logic        invert;
  logic        first;
  logic        frame_q;
  logic [3:0]  data_q;

  // front of the fifo
  logic [1:0] front_kind;
  logic       head_ready;
  logic       data_ready;

  assign front_kind = fifo_word[65:64];
  assign head_ready = fifo_valid && (front_kind == KIND_HEAD);
  assign data_ready = fifo_valid && (front_kind == KIND_DATA);

  // word loads and discards
  logic start;
  logic word_start;
  logic skip;

  // a new header waits for the frame register to be low, which gives the single idle cycle
  // between fragments. anything but a head found while idle is left from a cut fragment and
  // is dropped.
  assign start = (state == IDLE) && head_ready && !frame_q;
  assign skip = (state == IDLE) && fifo_valid && (front_kind != KIND_HEAD);
  assign word_start = (state == PAYLOAD) && (word_left == 4'd0);
  assign fifo_read = start || skip || (word_start && data_ready);

  // nibble sent this cycle
  logic [3:0] nibble;

  assign nibble = start ? fifo_word[31:28] : (word_start ? fifo_word[63:60] : shift[63:60]);

  logic [15:0] crc_next;

  crc16_nibble u_crc (
    .crc      (crc),
    .nibble   (nibble),
    .next_crc (crc_next)
  );

  // sequencer
  // the check phase shifts ones into the crc, so it holds the initial value again when idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      shift <= '0;
      header_left <= '0;
      payload_left <= '0;
      word_left <= '0;
      check_left <= '0;
      crc <= '1;
      invert <= 1'b0;
      first <= 1'b0;
      frame_q <= 1'b0;
      data_q <= '0;
    end else begin
      case (state)
        IDLE: begin
          frame_q <= 1'b0;
          data_q <= '0;
          if (start) begin
            state <= HEADER;
            shift <= {fifo_word[27:0], 36'd0};
            header_left <= 3'd7;
            payload_left <= {fifo_word[7:0], 1'b0};
            word_left <= 4'd0;
            invert <= fifo_word[HEAD_INVERT_CRC];
            first <= fifo_word[HEAD_FIRST];
            crc <= crc_next;
            frame_q <= 1'b1;
            data_q <= nibble;
          end
        end

        HEADER: begin
          data_q <= nibble;
          shift <= {shift[59:0], 4'd0};
          crc <= crc_next;
          header_left <= header_left - 3'd1;
          if (header_left == 3'd1) begin
            check_left <= 2'd3;
            if (payload_left == 9'd0) begin
              state <= CHECK;
            end else begin
              state <= PAYLOAD;
            end
          end
        end

        PAYLOAD: begin
          if (word_start && !data_ready) begin
            // a gap inside a fragment is not allowed, so an underrun cuts the frame
            state <= IDLE;
            crc <= '1;
            frame_q <= 1'b0;
            data_q <= '0;
          end else begin
            data_q <= nibble;
            crc <= crc_next;
            payload_left <= payload_left - 9'd1;
            word_left <= word_left - 4'd1;
            if (word_start) begin
              shift <= {fifo_word[59:0], 4'd0};
            end else begin
              shift <= {shift[59:0], 4'd0};
            end
            if (payload_left == 9'd1) begin
              state <= CHECK;
            end
          end
        end

        CHECK: begin
          data_q <= crc[15:12] ^ {4{invert}};
          crc <= {crc[11:0], 4'hF};
          check_left <= check_left - 2'd1;
          if (check_left == 2'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // slice begun at the pins
  // the toggle marks a slice once its first nibble has been driven for a whole cycle, so that a
  // frame cut by the core flush in the cycle it rises is not taken as seen by the receiver. only
  // rst_link_n clears it, because the core reads it after a flush to give back unused credits.
  logic slice_begun;

  assign slice_begun = (state == HEADER) && (header_left == 3'd7) && first;

  always_ff @(posedge clk or negedge credit_rst_n) begin
    if (!credit_rst_n) begin
      begun_toggle <= 1'b0;
    end else if (slice_begun) begin
      begun_toggle <= ~begun_toggle;
    end
  end

  // output delay
  // two delay cells, the second loaded by the pad input, give about 0.6 ns at the fast corner
  // and 1.4 ns at the slow corner. this covers the pad rising slower than it falls with hold
  // margin at the receiver, and keeps slow-corner data inside the 3.2 ns window.
  localparam int DELAY_STAGES = 2;

  delay_line #(
    .STAGES (DELAY_STAGES)
  ) u_frame_delay (
    .a (frame_q),
    .x (eg_frame)
  );

  for (genvar b = 0; b < 4; b++) begin : g_data_delay
    delay_line #(
      .STAGES (DELAY_STAGES)
    ) u_data_delay (
      .a (data_q[b]),
      .x (eg_data[b])
    );
  end

  assign eg_clk = clk;

endmodule
