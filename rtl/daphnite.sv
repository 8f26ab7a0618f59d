module daphnite
  import daphnite_pkg::*;
(
  input  logic in0_clk,
  input  logic in0_frame,
  input  logic [3:0] in0_data,
  input  logic in1_clk,
  input  logic in1_frame,
  input  logic [3:0] in1_data,
  input  logic in2_clk,
  input  logic in2_frame,
  input  logic [3:0] in2_data,
  input  logic in3_clk,
  input  logic in3_frame,
  input  logic [3:0] in3_data,
  output logic eg0_clk,
  output logic eg0_frame,
  output logic [3:0] eg0_data,
  input  logic eg0_credit,
  output logic eg1_clk,
  output logic eg1_frame,
  output logic [3:0] eg1_data,
  input  logic eg1_credit,
  output logic eg2_clk,
  output logic eg2_frame,
  output logic [3:0] eg2_data,
  input  logic eg2_credit,
  output logic eg3_clk,
  output logic eg3_frame,
  output logic [3:0] eg3_data,
  input  logic eg3_credit,
  input  logic clk_core,
  input  logic clk_link,
  input  logic spi_sclk,
  input  logic rst_core_n,
  input  logic rst_link_n,
  input  logic rst_spi_n,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic test_mode
);

  // pad-side nets
  logic [INPUTS-1:0]       in_clk_core;
  logic [INPUTS-1:0]       in_frame_core;
  logic [INPUTS-1:0][3:0]  in_data_core;
  logic [OUTPUTS-1:0]      eg_clk_core;
  logic [OUTPUTS-1:0]      eg_frame_core;
  logic [OUTPUTS-1:0][3:0] eg_data_core;
  logic [OUTPUTS-1:0][3:0] eg_data_pad;
  logic [OUTPUTS-1:0]      eg_credit_core;
  logic                    clk_core_core;
  logic                    clk_link_core;
  logic                    spi_sclk_core;
  logic                    rst_core_n_core;
  logic                    rst_link_n_core;
  logic                    rst_spi_n_core;
  logic                    spi_cs_n_core;
  logic                    spi_mosi_core;
  logic                    spi_miso_core;
  logic                    test_mode_core;
  logic                    scan_enable;
  logic [15:0]             scan_out;

  // ingress pads
  (* keep *) sg13g2_IOPadIn u_pad_in0_clk (
    .pad (in0_clk),
    .p2c (in_clk_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in0_frame (
    .pad (in0_frame),
    .p2c (in_frame_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in0_data_0 (
    .pad (in0_data[0]),
    .p2c (in_data_core[0][0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in0_data_1 (
    .pad (in0_data[1]),
    .p2c (in_data_core[0][1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in0_data_2 (
    .pad (in0_data[2]),
    .p2c (in_data_core[0][2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in0_data_3 (
    .pad (in0_data[3]),
    .p2c (in_data_core[0][3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in1_clk (
    .pad (in1_clk),
    .p2c (in_clk_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in1_frame (
    .pad (in1_frame),
    .p2c (in_frame_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in1_data_0 (
    .pad (in1_data[0]),
    .p2c (in_data_core[1][0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in1_data_1 (
    .pad (in1_data[1]),
    .p2c (in_data_core[1][1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in1_data_2 (
    .pad (in1_data[2]),
    .p2c (in_data_core[1][2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in1_data_3 (
    .pad (in1_data[3]),
    .p2c (in_data_core[1][3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in2_clk (
    .pad (in2_clk),
    .p2c (in_clk_core[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in2_frame (
    .pad (in2_frame),
    .p2c (in_frame_core[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in2_data_0 (
    .pad (in2_data[0]),
    .p2c (in_data_core[2][0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in2_data_1 (
    .pad (in2_data[1]),
    .p2c (in_data_core[2][1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in2_data_2 (
    .pad (in2_data[2]),
    .p2c (in_data_core[2][2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in2_data_3 (
    .pad (in2_data[3]),
    .p2c (in_data_core[2][3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in3_clk (
    .pad (in3_clk),
    .p2c (in_clk_core[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in3_frame (
    .pad (in3_frame),
    .p2c (in_frame_core[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in3_data_0 (
    .pad (in3_data[0]),
    .p2c (in_data_core[3][0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in3_data_1 (
    .pad (in3_data[1]),
    .p2c (in_data_core[3][1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in3_data_2 (
    .pad (in3_data[2]),
    .p2c (in_data_core[3][2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_in3_data_3 (
    .pad (in3_data[3]),
    .p2c (in_data_core[3][3])
  );

  // egress pads
  (* keep *) sg13g2_IOPadOut30mA u_pad_eg0_clk (
    .pad (eg0_clk),
    .c2p (eg_clk_core[0])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg0_frame (
    .pad (eg0_frame),
    .c2p (eg_frame_core[0])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg0_data_0 (
    .pad (eg0_data[0]),
    .c2p (eg_data_pad[0][0])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg0_data_1 (
    .pad (eg0_data[1]),
    .c2p (eg_data_pad[0][1])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg0_data_2 (
    .pad (eg0_data[2]),
    .c2p (eg_data_pad[0][2])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg0_data_3 (
    .pad (eg0_data[3]),
    .c2p (eg_data_pad[0][3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_eg0_credit (
    .pad (eg0_credit),
    .p2c (eg_credit_core[0])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg1_clk (
    .pad (eg1_clk),
    .c2p (eg_clk_core[1])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg1_frame (
    .pad (eg1_frame),
    .c2p (eg_frame_core[1])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg1_data_0 (
    .pad (eg1_data[0]),
    .c2p (eg_data_pad[1][0])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg1_data_1 (
    .pad (eg1_data[1]),
    .c2p (eg_data_pad[1][1])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg1_data_2 (
    .pad (eg1_data[2]),
    .c2p (eg_data_pad[1][2])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg1_data_3 (
    .pad (eg1_data[3]),
    .c2p (eg_data_pad[1][3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_eg1_credit (
    .pad (eg1_credit),
    .p2c (eg_credit_core[1])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg2_clk (
    .pad (eg2_clk),
    .c2p (eg_clk_core[2])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg2_frame (
    .pad (eg2_frame),
    .c2p (eg_frame_core[2])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg2_data_0 (
    .pad (eg2_data[0]),
    .c2p (eg_data_pad[2][0])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg2_data_1 (
    .pad (eg2_data[1]),
    .c2p (eg_data_pad[2][1])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg2_data_2 (
    .pad (eg2_data[2]),
    .c2p (eg_data_pad[2][2])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg2_data_3 (
    .pad (eg2_data[3]),
    .c2p (eg_data_pad[2][3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_eg2_credit (
    .pad (eg2_credit),
    .p2c (eg_credit_core[2])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg3_clk (
    .pad (eg3_clk),
    .c2p (eg_clk_core[3])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg3_frame (
    .pad (eg3_frame),
    .c2p (eg_frame_core[3])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg3_data_0 (
    .pad (eg3_data[0]),
    .c2p (eg_data_pad[3][0])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg3_data_1 (
    .pad (eg3_data[1]),
    .c2p (eg_data_pad[3][1])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg3_data_2 (
    .pad (eg3_data[2]),
    .c2p (eg_data_pad[3][2])
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_eg3_data_3 (
    .pad (eg3_data[3]),
    .c2p (eg_data_pad[3][3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_eg3_credit (
    .pad (eg3_credit),
    .p2c (eg_credit_core[3])
  );

  // clock, reset, spi and test pads
  (* keep *) sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (clk_core_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_clk_link (
    .pad (clk_link),
    .p2c (clk_link_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_core_n (
    .pad (rst_core_n),
    .p2c (rst_core_n_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_link_n (
    .pad (rst_link_n),
    .p2c (rst_link_n_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_spi_n (
    .pad (rst_spi_n),
    .p2c (rst_spi_n_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  // core supply and i/o supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // scan enable and scan-out multiplexers
  assign scan_enable = test_mode_core & spi_mosi_core;

  for (genvar k = 0; k < 16; k++) begin : g_scan_out
    assign eg_data_pad[k/4][k%4] = test_mode_core ? scan_out[k] : eg_data_core[k/4][k%4];
  end

  daphnite_core u_core (
    .clk_core     (clk_core_core),
    .clk_link     (clk_link_core),
    .spi_sclk     (spi_sclk_core),
    .rst_core_n   (rst_core_n_core),
    .rst_link_n   (rst_link_n_core),
    .rst_spi_n    (rst_spi_n_core),
    .test_mode    (test_mode_core),
    .scan_enable  (scan_enable),
    .in_clk       (in_clk_core),
    .in_frame     (in_frame_core),
    .in_data      (in_data_core),
    .eg_clk       (eg_clk_core),
    .eg_frame     (eg_frame_core),
    .eg_data      (eg_data_core),
    .eg_credit    (eg_credit_core),
    .spi_cs_n     (spi_cs_n_core),
    .spi_mosi     (spi_mosi_core),
    .spi_miso     (spi_miso_core),
    .scan_out     (scan_out)
  );

endmodule
