module spi_slave
  import daphnite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output config_t     config_regs,
  output logic        config_toggle,
  output logic        read_toggle,
  output logic [6:0]  read_address,
  input  logic [15:0] read_data,
  input  logic        read_ack_toggle,
  output logic        bist_toggle
);

  // transfer resets
  logic frame_rst_n;
  logic miso_rst_n;

  // chip select clears the transfer state, except in test mode where the
  // reset pad takes over so that scan controls every flop
  assign frame_rst_n = test_mode ? rst_n : ~cs_n;
  assign miso_rst_n = frame_rst_n & rst_n;

  // bit counter
  logic [4:0]  bit_count;
  logic [15:0] shift;
  logic        command_write;
  logic [6:0]  command_address;
  logic        command_edge;
  logic        load_edge;
  logic        write_edge;

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != 5'd31) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  // command byte
  assign command_edge = (bit_count == 5'd7);

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command_write <= 1'b0;
      command_address <= '0;
    end else if (command_edge) begin
      command_write <= shift[6];
      command_address <= {shift[5:0], mosi};
    end
  end

  assign read_address = command_address;

  assign load_edge = (bit_count == 5'd11) & ~command_write;
  assign write_edge = (bit_count == 5'd23) & command_write;

  // read handshake
  logic read_ack;
  logic read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle <= 1'b0;
    end else if (command_edge & ~shift[6]) begin
      read_toggle <= ~read_toggle;
    end
  end

  synchronizer #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_ack_toggle),
    .q     (read_ack)
  );

  assign read_ready = (read_ack == read_toggle);

  // shift register
  logic reply_valid;

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
    end else if (load_edge & read_ready) begin
      shift <= read_data;
    end else if (load_edge) begin
      shift <= '0;
    end else begin
      shift <= {shift[14:0], mosi};
    end
  end

  // a snapshot that has not been acknowledged by the 12th edge is never sent. rst_spi_n clears
  // the spi end of the handshake at once and the core end a few clk_core cycles later, so a
  // reply that meets the spi reset is never sent either.
  always_ff @(posedge clk or negedge miso_rst_n) begin
    if (!miso_rst_n) begin
      reply_valid <= 1'b0;
    end else if (load_edge) begin
      reply_valid <= read_ready;
    end
  end

  // miso on the falling edge
  logic sending;

  assign sending = reply_valid & (bit_count >= 5'd12) & (bit_count <= 5'd27);

  always_ff @(negedge clk or negedge miso_rst_n) begin
    if (!miso_rst_n) begin
      miso <= 1'b0;
    end else begin
      miso <= sending & shift[15];
    end
  end

  // register writes
  logic [15:0] write_data;
  logic        write_control;
  logic        write_timeout;
  logic        write_credit01;
  logic        write_credit23;
  logic        write_bist;
  logic        write_config;

  assign write_data = {shift[14:0], mosi};
  assign write_control = write_edge & (command_address == REG_CONTROL);
  assign write_timeout = write_edge & (command_address == REG_TIMEOUT);
  assign write_credit01 = write_edge & (command_address == REG_CREDIT_INIT01);
  assign write_credit23 = write_edge & (command_address == REG_CREDIT_INIT23);
  assign write_bist = write_edge & (command_address == REG_BIST_CONTROL);
  assign write_config = write_control | write_timeout | write_credit01 | write_credit23;

  // configuration registers
  logic        assign_mode;
  logic [15:0] timeout;
  logic [15:0] credit_init01;
  logic [15:0] credit_init23;
  logic        timeout_clock;
  logic        credit01_clock;
  logic        credit23_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_mode <= 1'b0;
    end else if (write_control) begin
      assign_mode <= write_data[0];
    end
  end

  clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (write_timeout),
    .test_enable (test_enable),
    .gated_clk   (timeout_clock)
  );

  always_ff @(posedge timeout_clock or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= TIMEOUT_RESET;
    end else begin
      timeout <= write_data;
    end
  end

  clock_gate u_credit01_gate (
    .clk         (clk),
    .enable      (write_credit01),
    .test_enable (test_enable),
    .gated_clk   (credit01_clock)
  );

  always_ff @(posedge credit01_clock or negedge rst_n) begin
    if (!rst_n) begin
      credit_init01 <= {CREDIT_INIT_RESET, CREDIT_INIT_RESET};
    end else begin
      credit_init01 <= write_data;
    end
  end

  clock_gate u_credit23_gate (
    .clk         (clk),
    .enable      (write_credit23),
    .test_enable (test_enable),
    .gated_clk   (credit23_clock)
  );

  always_ff @(posedge credit23_clock or negedge rst_n) begin
    if (!rst_n) begin
      credit_init23 <= {CREDIT_INIT_RESET, CREDIT_INIT_RESET};
    end else begin
      credit_init23 <= write_data;
    end
  end

  assign config_regs = {assign_mode, timeout, credit_init23, credit_init01};

  // toggles to the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_toggle <= 1'b0;
    end else if (write_config) begin
      config_toggle <= ~config_toggle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_toggle <= 1'b0;
    end else if (write_bist & mosi) begin
      bist_toggle <= ~bist_toggle;
    end
  end

endmodule
