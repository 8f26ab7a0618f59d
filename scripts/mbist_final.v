`timescale 1ns / 1ps

module mbist_final_tb;

  localparam logic [6:0] ADDRESS_TIMEOUT = 7'h02;
  localparam logic [6:0] ADDRESS_BIST_CONTROL = 7'h05;
  localparam logic [6:0] ADDRESS_BIST_STATUS = 7'h06;

  realtime core_period = 7.407;
  realtime link_period = 10.0;
  realtime spi_half = 50.0;

  logic clk_core = 0;
  logic clk_link = 0;
  logic [3:0] in_clk = 0;
  logic [3:0] in_frame = 0;
  logic [3:0] in_data [4];
  wire [3:0] eg_clk;
  wire [3:0] eg_frame;
  wire [3:0] eg_data [4];
  logic [3:0] eg_credit = 0;
  logic rst_core_n = 1;
  logic rst_link_n = 1;
  logic rst_spi_n = 1;
  logic spi_sclk = 0;
  logic spi_cs_n = 0;
  logic spi_mosi = 0;
  wire spi_miso;
  logic test_mode = 0;
  int error_count = 0;

  daphnite dut (
    .in0_clk (in_clk[0]), .in0_frame (in_frame[0]), .in0_data (in_data[0]),
    .in1_clk (in_clk[1]), .in1_frame (in_frame[1]), .in1_data (in_data[1]),
    .in2_clk (in_clk[2]), .in2_frame (in_frame[2]), .in2_data (in_data[2]),
    .in3_clk (in_clk[3]), .in3_frame (in_frame[3]), .in3_data (in_data[3]),
    .eg0_clk (eg_clk[0]), .eg0_frame (eg_frame[0]), .eg0_data (eg_data[0]), .eg0_credit (eg_credit[0]),
    .eg1_clk (eg_clk[1]), .eg1_frame (eg_frame[1]), .eg1_data (eg_data[1]), .eg1_credit (eg_credit[1]),
    .eg2_clk (eg_clk[2]), .eg2_frame (eg_frame[2]), .eg2_data (eg_data[2]), .eg2_credit (eg_credit[2]),
    .eg3_clk (eg_clk[3]), .eg3_frame (eg_frame[3]), .eg3_data (eg_data[3]), .eg3_credit (eg_credit[3]),
    .clk_core (clk_core),
    .clk_link (clk_link),
    .spi_sclk (spi_sclk),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .rst_spi_n (rst_spi_n),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .test_mode (test_mode)
  );

  // clocks, with the phases of the testbench
  initial begin
    #1.3;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.1;
    forever #(link_period / 2.0) clk_link = ~clk_link;
  end

  for (genvar i = 0; i < 4; i++) begin : g_ingress_clock
    initial begin
      in_data[i] = 0;
      #(0.7 + 2.3 * i);
      forever begin
        #4.999 in_clk[i] = 1;
        #5.0 in_clk[i] = 0;
      end
    end
  end

  // spi master, mode 0, as the testbench drives it
  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] data, input bit is_read,
                              output logic [15:0] result);
    int bits;
    logic [27:0] shift_out;
    bits = is_read ? 28 : 24;
    shift_out = is_read ? {command, 20'h0} : {command, data, 4'h0};
    result = 0;
    spi_cs_n = 0;
    spi_mosi = shift_out[27];
    #(spi_half);
    for (int k = 0; k < bits; k++) begin
      if (is_read && k >= 12)
        result = {result[14:0], spi_miso};
      spi_sclk = 1;
      #(spi_half);
      spi_sclk = 0;
      if (k + 1 < bits)
        spi_mosi = shift_out[26 - k];
      #(spi_half);
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    #(3.0 * spi_half);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer({1'b1, address}, data, 0, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_transfer({1'b0, address}, 16'h0, 1, value);
  endtask

  // the bist run
  initial begin : run
    logic [15:0] value;
    realtime start_time;
    int polls;
    string sdf;

    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
      $display("sdf %s annotated", sdf);
      $fflush();
    end

    // power-on reset of all three pads with every clock running, and five
    // spi_sclk cycles with spi_cs_n high while rst_spi_n is low
    #0.5;
    spi_cs_n = 1;
    rst_core_n = 0;
    rst_link_n = 0;
    rst_spi_n = 0;
    repeat (5) begin
      #(spi_half) spi_sclk = 1;
      #(spi_half) spi_sclk = 0;
    end
    #(spi_half);
    rst_core_n = 1;
    rst_link_n = 1;
    rst_spi_n = 1;
    #200.0;

    spi_write(ADDRESS_TIMEOUT, 16'h0100);
    spi_read(ADDRESS_BIST_STATUS, value);
    $display("BIST_STATUS before %04h", value);
    if (value !== 16'h0000) begin
      $display("error: BIST_STATUS reads %04h after reset, expected 0000", value);
      error_count++;
    end

    spi_write(ADDRESS_BIST_CONTROL, 16'h0001);
    start_time = $realtime;
    polls = 0;
    do begin
      spi_read(ADDRESS_BIST_STATUS, value);
      polls++;
      if (polls == 1 && value !== 16'h8000) begin
        $display("error: BIST_STATUS reads %04h right after the start, expected 8000", value);
        error_count++;
      end
    end while (value[14] !== 1'b1 && $realtime - start_time < 100000.0);
    $display("BIST from %0.1f ns, done seen at %0.1f ns after %0d polls", start_time, $realtime, polls);
    $display("BIST_STATUS %04h", value);
    for (int m = 0; m < 9; m++)
      $display("BIST_PASS %0d %b", m, value[m]);
    if (value[15:14] !== 2'b01) begin
      $display("error: BIST did not end within 100 us (running %b, done %b)", value[15], value[14]);
      error_count++;
    end
    $display("errors %0d", error_count);
    $finish;
  end

  initial begin
    forever begin
      #10us;
      $display("at %0.0f ns", $realtime);
      $fflush();
    end
  end

  initial begin
    #300us;
    $display("error: watchdog at 300 us");
    $finish;
  end

endmodule
