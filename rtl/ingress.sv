module ingress
  import daphnite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame,
  input  logic [3:0]  data,
  output logic        fifo_write,
  output logic [65:0] fifo_word,
  input  logic        fifo_room,
  output logic [3:0]  drop_gray,
  output logic        active
);

  localparam logic [7:0] MAX_LENGTH = 8'd128;

  // pad capture
  // the frame register resets high, so a strobe already high at reset release is never
  // taken for the start of a fragment
  logic       frame_in;
  logic [3:0] data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_in <= 1'b1;
      data_in <= '0;
    end else begin
      frame_in <= frame;
      data_in <= data;
    end
  end

  // crc hold-back
  logic        started;
  logic        in_frame;
  logic [15:0] held;
  logic [2:0]  held_count;
  logic        content_valid;
  logic [3:0]  content;
  logic        frame_end;

  assign in_frame = frame_in && started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      held <= '0;
      held_count <= '0;
      content_valid <= 1'b0;
      content <= '0;
      frame_end <= 1'b0;
    end else begin
      started <= started || !frame_in;
      content_valid <= in_frame && (held_count == 3'd4);
      content <= held[15:12];
      frame_end <= !in_frame && (held_count != 3'd0);
      if (in_frame) begin
        held <= {held[11:0], data_in};
        if (held_count != 3'd4) begin
          held_count <= held_count + 3'd1;
        end
      end else begin
        held_count <= 3'd0;
      end
    end
  end

  // header, crc and payload count
  logic [27:0] header;
  logic [3:0]  header_count;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [8:0]  payload_count;
  logic [31:0] header_next;
  logic        header_done;
  logic        payload_nibble;
  logic [3:0]  position;

  crc16_nibble u_crc (
    .crc      (crc),
    .nibble   (content),
    .next_crc (crc_next)
  );

  assign header_next = {header, content};
  assign header_done = content_valid && (header_count == 4'd7);
  assign payload_nibble = content_valid && (header_count == 4'd8);
  assign position = payload_count[3:0];

  // nibbles are or-ed into a word that the first nibble cleared. An indexed
  // part-select here became a negative-offset select in yosys output, which
  // the simulator of the sign-off mutant build reads wrongly.
  logic [5:0] nibble_shift;

  assign nibble_shift = {4'd15 - position, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
      header_count <= '0;
      crc <= '1;
      payload_count <= '0;
    end else if (frame_end) begin
      header_count <= '0;
      crc <= '1;
      payload_count <= '0;
    end else if (content_valid) begin
      crc <= crc_next;
      if (header_count != 4'd8) begin
        header <= header_next[27:0];
        header_count <= header_count + 4'd1;
      end else if (payload_count != '1) begin
        payload_count <= payload_count + 9'd1;
      end
    end
  end

  // sequence check and admission
  logic        first;
  logic [15:0] expected;
  logic [15:0] successor;
  logic [15:0] slice;
  logic [15:0] slice_plus_one;
  logic        in_sequence;
  logic        admit;

  assign slice = header_next[31:16];
  assign slice_plus_one = slice + 16'd1;
  assign in_sequence = first || (slice == expected) || (slice == successor);
  assign admit = in_sequence && fifo_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b1;
      expected <= '0;
      successor <= '0;
    end else if (header_done) begin
      first <= 1'b0;
      successor <= slice_plus_one;
      expected <= in_sequence ? slice_plus_one : expected + 16'd1;
    end
  end

  // fragment checks
  logic [7:0] length;
  logic       length_error;
  logic       crc_error;

  assign length = header[7:0];
  assign length_error = (length == 8'd0) || (length > MAX_LENGTH) || (payload_count != {length, 1'b0});
  assign crc_error = crc != held;

  // fifo writes
  // payload nibbles are packed straight into the output word, which the fifo takes at the
  // edge after fifo_write rises, before the next nibble can change it
  logic        open;
  logic        cut;
  logic [7:0]  stored;
  logic        tail_pending;
  logic        tail_crc_error;
  logic        tail_length_error;
  logic        packing;
  logic        word_full;
  logic        word_partial;
  logic [7:0]  word_bytes;
  logic [63:0] tail_data;

  assign packing = payload_nibble && open && !cut && !payload_count[8];
  assign word_full = packing && (position == 4'd15);
  // a lone last nibble is not stored, so a partial word holds position / 2 whole bytes
  assign word_partial = frame_end && open && !cut && !payload_count[8] && (position[3:1] != 3'd0);
  assign word_bytes = word_full ? 8'd8 : {5'd0, position[3:1]};

  always_comb begin
    tail_data = '0;
    tail_data[7:0] = stored;
    tail_data[TAIL_CRC_ERROR] = tail_crc_error;
    tail_data[TAIL_LENGTH_ERROR] = tail_length_error;
    tail_data[TAIL_OVERFLOW] = cut;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      cut <= 1'b0;
      stored <= '0;
      tail_pending <= 1'b0;
      tail_crc_error <= 1'b0;
      tail_length_error <= 1'b0;
      fifo_write <= 1'b0;
      fifo_word <= '0;
    end else begin
      fifo_write <= 1'b0;

      if (header_done) begin
        open <= admit;
        cut <= 1'b0;
        stored <= '0;
        if (admit) begin
          fifo_write <= 1'b1;
          fifo_word <= {KIND_HEAD, 32'd0, header_next};
        end
      end

      if (packing) begin
        fifo_word[65:64] <= KIND_DATA;
        if (position == 4'd0) begin
          fifo_word[63:0] <= {content, 60'd0};
        end else begin
          fifo_word[63:0] <= fifo_word[63:0] | (64'(content) << nibble_shift);
        end
      end

      // a data word goes in only while two entries are free, so the tail always fits
      if (word_full || word_partial) begin
        if (fifo_room) begin
          fifo_write <= 1'b1;
          stored <= stored + word_bytes;
        end else begin
          cut <= 1'b1;
        end
      end

      if (frame_end) begin
        tail_pending <= open;
        tail_crc_error <= crc_error;
        tail_length_error <= length_error;
      end

      if (tail_pending) begin
        open <= 1'b0;
        tail_pending <= 1'b0;
        fifo_write <= 1'b1;
        fifo_word <= {KIND_TAIL, tail_data};
      end
    end
  end

  // drop count
  logic       drop;
  logic [3:0] drop_binary;
  logic [3:0] drop_next;

  assign drop = (header_done && !admit) || (frame_end && (header_count != 4'd8));

  for (genvar b = 0; b < 4; b++) begin : g_drop_binary
    assign drop_binary[b] = ^drop_gray[3:b];
  end

  assign drop_next = drop_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_gray <= '0;
    end else if (drop) begin
      drop_gray <= drop_next ^ (drop_next >> 1);
    end
  end

  // out of reset, for the drop count's crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

endmodule
