// Lilac-GC chip: the 64-pad ring around the ghost-cancel core.
module lilac_gc (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       adc_clk,
  input  logic [9:0] adc_data,
  output logic       vid_clk,
  output logic [9:0] vid_data,
  output logic       vid_line,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       bist_start,
  output logic       bist_done,
  output logic       bist_fail
);

  logic       clk_core_in;
  logic       rst_n_in;
  logic       test_mode_in;
  logic       scan_en_in;
  logic [9:0] adc_data_in;
  logic       adc_clk_out;
  logic       vid_clk_out;
  logic [9:0] vid_data_out;
  logic       vid_line_out;
  logic       spi_sck_in;
  logic       spi_cs_n_in;
  logic       spi_mosi_in;
  logic       spi_miso_out;
  logic       spi_miso_oe;
  logic       bist_start_in;
  logic       bist_done_out;
  logic       bist_fail_out;

  // WEST SIDE
  sg13g2_IOPadIn u_pad_adc_data_0 (.pad(adc_data[0]), .p2c(adc_data_in[0]));
  sg13g2_IOPadIn u_pad_adc_data_1 (.pad(adc_data[1]), .p2c(adc_data_in[1]));
  sg13g2_IOPadIn u_pad_adc_data_2 (.pad(adc_data[2]), .p2c(adc_data_in[2]));
  sg13g2_IOPadIn u_pad_adc_data_3 (.pad(adc_data[3]), .p2c(adc_data_in[3]));
  sg13g2_IOPadIn u_pad_adc_data_4 (.pad(adc_data[4]), .p2c(adc_data_in[4]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd_1 ();
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_in));
  (* keep *) sg13g2_IOPadVss u_pad_west_vss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss_1 ();
  sg13g2_IOPadOut16mA u_pad_adc_clk (.pad(adc_clk), .c2p(adc_clk_out));
  sg13g2_IOPadIn u_pad_adc_data_5 (.pad(adc_data[5]), .p2c(adc_data_in[5]));
  sg13g2_IOPadIn u_pad_adc_data_6 (.pad(adc_data[6]), .p2c(adc_data_in[6]));
  sg13g2_IOPadIn u_pad_adc_data_7 (.pad(adc_data[7]), .p2c(adc_data_in[7]));
  sg13g2_IOPadIn u_pad_adc_data_8 (.pad(adc_data[8]), .p2c(adc_data_in[8]));
  sg13g2_IOPadIn u_pad_adc_data_9 (.pad(adc_data[9]), .p2c(adc_data_in[9]));

  // EAST SIDE
  sg13g2_IOPadOut16mA u_pad_vid_data_0 (.pad(vid_data[0]), .c2p(vid_data_out[0]));
  sg13g2_IOPadOut16mA u_pad_vid_data_1 (.pad(vid_data[1]), .c2p(vid_data_out[1]));
  sg13g2_IOPadOut16mA u_pad_vid_data_2 (.pad(vid_data[2]), .c2p(vid_data_out[2]));
  sg13g2_IOPadOut16mA u_pad_vid_data_3 (.pad(vid_data[3]), .c2p(vid_data_out[3]));
  sg13g2_IOPadOut16mA u_pad_vid_data_4 (.pad(vid_data[4]), .c2p(vid_data_out[4]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd_1 ();
  sg13g2_IOPadOut16mA u_pad_vid_clk (.pad(vid_clk), .c2p(vid_clk_out));
  (* keep *) sg13g2_IOPadVss u_pad_east_vss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss_1 ();
  sg13g2_IOPadOut16mA u_pad_vid_line (.pad(vid_line), .c2p(vid_line_out));
  sg13g2_IOPadOut16mA u_pad_vid_data_5 (.pad(vid_data[5]), .c2p(vid_data_out[5]));
  sg13g2_IOPadOut16mA u_pad_vid_data_6 (.pad(vid_data[6]), .c2p(vid_data_out[6]));
  sg13g2_IOPadOut16mA u_pad_vid_data_7 (.pad(vid_data[7]), .c2p(vid_data_out[7]));
  sg13g2_IOPadOut16mA u_pad_vid_data_8 (.pad(vid_data[8]), .c2p(vid_data_out[8]));
  sg13g2_IOPadOut16mA u_pad_vid_data_9 (.pad(vid_data[9]), .c2p(vid_data_out[9]));

  // NORTH SIDE
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd_1 ();
  sg13g2_IOPadIn u_pad_bist_start (.pad(bist_start), .p2c(bist_start_in));
  sg13g2_IOPadOut4mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_out));
  sg13g2_IOPadOut4mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_out));
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss_1 ();
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_in));
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss_2 ();
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
  sg13g2_IOPadTriOut4mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_out), .c2p_en(spi_miso_oe));

  // SOUTH SIDE
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_5 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_5 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd_6 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss_6 ();
  // CORE
  lilac_gc_core u_core (
    .clk          (clk_core_in),
    .rst_n        (rst_n_in),
    .test_mode    (test_mode_in),
    .scan_en      (scan_en_in),
    .adc_data     (adc_data_in),
    .adc_clk      (adc_clk_out),
    .vid_clk      (vid_clk_out),
    .vid_data     (vid_data_out),
    .vid_line     (vid_line_out),
    .spi_sck      (spi_sck_in),
    .spi_cs_n     (spi_cs_n_in),
    .spi_mosi     (spi_mosi_in),
    .spi_miso     (spi_miso_out),
    .spi_miso_oe  (spi_miso_oe),
    .bist_start   (bist_start_in),
    .bist_done    (bist_done_out),
    .bist_fail    (bist_fail_out)
  );

endmodule
