// ============================================================================
// nfe_chip.sv  NFE-1 chip top with pad ring and port registers
// ============================================================================

module nfe_chip #(
  parameter int INJ_COMPARATORS = 15
) (
  inout  wire  [7:0]  onfi_dq,
  output wire         onfi_dqs,
  input  wire         onfi_clk,
  input  wire         onfi_wr_n,
  input  wire         onfi_ale,
  input  wire         onfi_cle,
  input  wire  [1:0]  onfi_ce_n,
  input  wire         onfi_wp_n,
  output wire  [1:0]  onfi_rb_n,
  output wire         host_out_clk,
  output wire  [15:0] host_out_data,
  output wire         host_out_valid,
  input  wire         host_out_stop,
  input  wire         host_in_clk,
  input  wire  [15:0] host_in_data,
  input  wire         host_in_valid,
  output wire         host_in_stop,
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         bist_mode,
  output wire         bist_done,
  output wire         bist_fail
);

  // ==========================================================================
  // Core-side nets of the pads
  // ==========================================================================
  logic [7:0]   onfi_dq_in;
  logic [8:0]   onfi_rise_out;
  logic [8:0]   onfi_fall_out;
  logic [8:0]   onfi_pad_out;
  logic         onfi_clk_in;
  logic         onfi_wr_n_in;
  logic         onfi_ale_in;
  logic         onfi_cle_in;
  logic [1:0]   onfi_ce_n_in;
  logic         onfi_wp_n_in;
  logic         onfi_dq_oe;
  logic         onfi_dqs_oe;
  logic [1:0]   onfi_rb_busy;
  logic         host_clk;
  logic [15:0]  host_in_data_in;
  logic         host_in_valid_in;
  logic         host_out_stop_in;
  logic [15:0]  host_out_data_core;
  logic [15:0]  host_out_data_pad;
  logic         host_out_valid_core;
  logic         host_in_stop_next;
  logic         host_in_stop_out;
  logic         host_rst_n;
  logic [7:0]   scan_out;
  logic         core_clk_in;
  logic         rst_n_in;
  logic         spi_sclk_in;
  logic         spi_cs_n_in;
  logic         spi_mosi_in;
  logic         spi_miso_core;
  logic         test_mode_in;
  logic         scan_en_in;
  logic         bist_mode_in;
  logic         bist_done_core;
  logic         bist_fail_core;

  // ==========================================================================
  // West pads, ONFI
  // ==========================================================================
  sg13g2_IOPadInOut16mA u_pad_onfi_dq_0 (.pad(onfi_dq[0]), .c2p(onfi_pad_out[0]), .c2p_en(onfi_dq_oe), .p2c(onfi_dq_in[0]));
  sg13g2_IOPadInOut16mA u_pad_onfi_dq_1 (.pad(onfi_dq[1]), .c2p(onfi_pad_out[1]), .c2p_en(onfi_dq_oe), .p2c(onfi_dq_in[1]));
  sg13g2_IOPadInOut16mA u_pad_onfi_dq_2 (.pad(onfi_dq[2]), .c2p(onfi_pad_out[2]), .c2p_en(onfi_dq_oe), .p2c(onfi_dq_in[2]));
  sg13g2_IOPadInOut16mA u_pad_onfi_dq_3 (.pad(onfi_dq[3]), .c2p(onfi_pad_out[3]), .c2p_en(onfi_dq_oe), .p2c(onfi_dq_in[3]));
  sg13g2_IOPadInOut16mA u_pad_onfi_dq_4 (.pad(onfi_dq[4]), .c2p(onfi_pad_out[4]), .c2p_en(onfi_dq_oe), .p2c(onfi_dq_in[4]));
  sg13g2_IOPadInOut16mA u_pad_onfi_dq_5 (.pad(onfi_dq[5]), .c2p(onfi_pad_out[5]), .c2p_en(onfi_dq_oe), .p2c(onfi_dq_in[5]));
  sg13g2_IOPadInOut16mA u_pad_onfi_dq_6 (.pad(onfi_dq[6]), .c2p(onfi_pad_out[6]), .c2p_en(onfi_dq_oe), .p2c(onfi_dq_in[6]));
  sg13g2_IOPadInOut16mA u_pad_onfi_dq_7 (.pad(onfi_dq[7]), .c2p(onfi_pad_out[7]), .c2p_en(onfi_dq_oe), .p2c(onfi_dq_in[7]));
  sg13g2_IOPadIn u_pad_onfi_clk (.pad(onfi_clk), .p2c(onfi_clk_in));
  sg13g2_IOPadIn u_pad_onfi_wr_n (.pad(onfi_wr_n), .p2c(onfi_wr_n_in));
  sg13g2_IOPadIn u_pad_onfi_ale (.pad(onfi_ale), .p2c(onfi_ale_in));
  sg13g2_IOPadIn u_pad_onfi_cle (.pad(onfi_cle), .p2c(onfi_cle_in));
  sg13g2_IOPadIn u_pad_onfi_ce_n_0 (.pad(onfi_ce_n[0]), .p2c(onfi_ce_n_in[0]));
  sg13g2_IOPadIn u_pad_onfi_ce_n_1 (.pad(onfi_ce_n[1]), .p2c(onfi_ce_n_in[1]));
  sg13g2_IOPadIn u_pad_onfi_wp_n (.pad(onfi_wp_n), .p2c(onfi_wp_n_in));

  // the chip never samples DQS, so its pad is a tri-state output
  sg13g2_IOPadTriOut16mA u_pad_onfi_dqs (.pad(onfi_dqs), .c2p(onfi_pad_out[8]), .c2p_en(onfi_dqs_oe));

  // open drain stood in for by a driver that is only ever on while low
  sg13g2_IOPadTriOut16mA u_pad_onfi_rb_n_0 (.pad(onfi_rb_n[0]), .c2p(1'b0), .c2p_en(onfi_rb_busy[0]));
  sg13g2_IOPadTriOut16mA u_pad_onfi_rb_n_1 (.pad(onfi_rb_n[1]), .c2p(1'b0), .c2p_en(onfi_rb_busy[1]));

  // ==========================================================================
  // North pads, host outbound
  // ==========================================================================
  sg13g2_IOPadOut16mA u_pad_host_out_clk (.pad(host_out_clk), .c2p(host_clk));
  sg13g2_IOPadOut16mA u_pad_host_out_data_0 (.pad(host_out_data[0]), .c2p(host_out_data_pad[0]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_1 (.pad(host_out_data[1]), .c2p(host_out_data_pad[1]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_2 (.pad(host_out_data[2]), .c2p(host_out_data_pad[2]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_3 (.pad(host_out_data[3]), .c2p(host_out_data_pad[3]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_4 (.pad(host_out_data[4]), .c2p(host_out_data_pad[4]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_5 (.pad(host_out_data[5]), .c2p(host_out_data_pad[5]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_6 (.pad(host_out_data[6]), .c2p(host_out_data_pad[6]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_7 (.pad(host_out_data[7]), .c2p(host_out_data_pad[7]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_8 (.pad(host_out_data[8]), .c2p(host_out_data_pad[8]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_9 (.pad(host_out_data[9]), .c2p(host_out_data_pad[9]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_10 (.pad(host_out_data[10]), .c2p(host_out_data_pad[10]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_11 (.pad(host_out_data[11]), .c2p(host_out_data_pad[11]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_12 (.pad(host_out_data[12]), .c2p(host_out_data_pad[12]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_13 (.pad(host_out_data[13]), .c2p(host_out_data_pad[13]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_14 (.pad(host_out_data[14]), .c2p(host_out_data_pad[14]));
  sg13g2_IOPadOut16mA u_pad_host_out_data_15 (.pad(host_out_data[15]), .c2p(host_out_data_pad[15]));
  sg13g2_IOPadOut16mA u_pad_host_out_valid (.pad(host_out_valid), .c2p(host_out_valid_core));
  sg13g2_IOPadIn u_pad_host_out_stop (.pad(host_out_stop), .p2c(host_out_stop_in));

  // ==========================================================================
  // East pads, host inbound
  // ==========================================================================
  sg13g2_IOPadIn u_pad_host_in_clk (.pad(host_in_clk), .p2c(host_clk));
  sg13g2_IOPadIn u_pad_host_in_data_0 (.pad(host_in_data[0]), .p2c(host_in_data_in[0]));
  sg13g2_IOPadIn u_pad_host_in_data_1 (.pad(host_in_data[1]), .p2c(host_in_data_in[1]));
  sg13g2_IOPadIn u_pad_host_in_data_2 (.pad(host_in_data[2]), .p2c(host_in_data_in[2]));
  sg13g2_IOPadIn u_pad_host_in_data_3 (.pad(host_in_data[3]), .p2c(host_in_data_in[3]));
  sg13g2_IOPadIn u_pad_host_in_data_4 (.pad(host_in_data[4]), .p2c(host_in_data_in[4]));
  sg13g2_IOPadIn u_pad_host_in_data_5 (.pad(host_in_data[5]), .p2c(host_in_data_in[5]));
  sg13g2_IOPadIn u_pad_host_in_data_6 (.pad(host_in_data[6]), .p2c(host_in_data_in[6]));
  sg13g2_IOPadIn u_pad_host_in_data_7 (.pad(host_in_data[7]), .p2c(host_in_data_in[7]));
  sg13g2_IOPadIn u_pad_host_in_data_8 (.pad(host_in_data[8]), .p2c(host_in_data_in[8]));
  sg13g2_IOPadIn u_pad_host_in_data_9 (.pad(host_in_data[9]), .p2c(host_in_data_in[9]));
  sg13g2_IOPadIn u_pad_host_in_data_10 (.pad(host_in_data[10]), .p2c(host_in_data_in[10]));
  sg13g2_IOPadIn u_pad_host_in_data_11 (.pad(host_in_data[11]), .p2c(host_in_data_in[11]));
  sg13g2_IOPadIn u_pad_host_in_data_12 (.pad(host_in_data[12]), .p2c(host_in_data_in[12]));
  sg13g2_IOPadIn u_pad_host_in_data_13 (.pad(host_in_data[13]), .p2c(host_in_data_in[13]));
  sg13g2_IOPadIn u_pad_host_in_data_14 (.pad(host_in_data[14]), .p2c(host_in_data_in[14]));
  sg13g2_IOPadIn u_pad_host_in_data_15 (.pad(host_in_data[15]), .p2c(host_in_data_in[15]));
  sg13g2_IOPadIn u_pad_host_in_valid (.pad(host_in_valid), .p2c(host_in_valid_in));
  sg13g2_IOPadOut16mA u_pad_host_in_stop (.pad(host_in_stop), .c2p(host_in_stop_out));

  // ==========================================================================
  // South pads, clock, reset, SPI and test
  // ==========================================================================
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_in));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
  sg13g2_IOPadIn u_pad_bist_mode (.pad(bist_mode), .p2c(bist_mode_in));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
  sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));

  // ==========================================================================
  // Supply pads
  // ==========================================================================
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // ==========================================================================
  // Port registers and muxes beside the pads
  // ==========================================================================
  onfi_ddr_out u_ddr_out (
    .onfi_clk (onfi_clk_in),
    .rise_data(onfi_rise_out),
    .fall_data(onfi_fall_out),
    .pad_data (onfi_pad_out)
  );

  host_stop_out u_stop_out (
    .host_clk  (host_clk),
    .host_rst_n(host_rst_n),
    .stop_next (host_in_stop_next),
    .stop      (host_in_stop_out)
  );

  // scan chain k leaves on host_out_data[k]; the flow joins each tie buffer to its chain's last flop
  sg13g2_buf_1 u_scan_out_tie_0 (.A(1'b0), .X(scan_out[0]));
  sg13g2_buf_1 u_scan_out_tie_1 (.A(1'b0), .X(scan_out[1]));
  sg13g2_buf_1 u_scan_out_tie_2 (.A(1'b0), .X(scan_out[2]));
  sg13g2_buf_1 u_scan_out_tie_3 (.A(1'b0), .X(scan_out[3]));
  sg13g2_buf_1 u_scan_out_tie_4 (.A(1'b0), .X(scan_out[4]));
  sg13g2_buf_1 u_scan_out_tie_5 (.A(1'b0), .X(scan_out[5]));
  sg13g2_buf_1 u_scan_out_tie_6 (.A(1'b0), .X(scan_out[6]));
  sg13g2_buf_1 u_scan_out_tie_7 (.A(1'b0), .X(scan_out[7]));
  sg13g2_mux2_1 u_scan_out_mux_0 (.A0(host_out_data_core[0]), .A1(scan_out[0]), .S(test_mode_in), .X(host_out_data_pad[0]));
  sg13g2_mux2_1 u_scan_out_mux_1 (.A0(host_out_data_core[1]), .A1(scan_out[1]), .S(test_mode_in), .X(host_out_data_pad[1]));
  sg13g2_mux2_1 u_scan_out_mux_2 (.A0(host_out_data_core[2]), .A1(scan_out[2]), .S(test_mode_in), .X(host_out_data_pad[2]));
  sg13g2_mux2_1 u_scan_out_mux_3 (.A0(host_out_data_core[3]), .A1(scan_out[3]), .S(test_mode_in), .X(host_out_data_pad[3]));
  sg13g2_mux2_1 u_scan_out_mux_4 (.A0(host_out_data_core[4]), .A1(scan_out[4]), .S(test_mode_in), .X(host_out_data_pad[4]));
  sg13g2_mux2_1 u_scan_out_mux_5 (.A0(host_out_data_core[5]), .A1(scan_out[5]), .S(test_mode_in), .X(host_out_data_pad[5]));
  sg13g2_mux2_1 u_scan_out_mux_6 (.A0(host_out_data_core[6]), .A1(scan_out[6]), .S(test_mode_in), .X(host_out_data_pad[6]));
  sg13g2_mux2_1 u_scan_out_mux_7 (.A0(host_out_data_core[7]), .A1(scan_out[7]), .S(test_mode_in), .X(host_out_data_pad[7]));
  assign host_out_data_pad[15:8] = host_out_data_core[15:8];

  // ==========================================================================
  // Core
  // ==========================================================================
  nfe_core #(
    .INJ_COMPARATORS(INJ_COMPARATORS)
  ) u_core (
    .core_clk          (core_clk_in),
    .onfi_clk          (onfi_clk_in),
    .host_clk          (host_clk),
    .rst_n             (rst_n_in),
    .test_mode         (test_mode_in),
    .scan_en           (scan_en_in),
    .bist_mode         (bist_mode_in),
    .onfi_dq_in        (onfi_dq_in),
    .onfi_wr_n         (onfi_wr_n_in),
    .onfi_ale          (onfi_ale_in),
    .onfi_cle          (onfi_cle_in),
    .onfi_ce_n         (onfi_ce_n_in),
    .onfi_wp_n         (onfi_wp_n_in),
    .onfi_rise_out     (onfi_rise_out),
    .onfi_fall_out     (onfi_fall_out),
    .onfi_dq_oe        (onfi_dq_oe),
    .onfi_dqs_oe       (onfi_dqs_oe),
    .onfi_rb_busy      (onfi_rb_busy),
    .host_in_data      (host_in_data_in),
    .host_in_valid     (host_in_valid_in),
    .host_out_stop     (host_out_stop_in),
    .host_out_data     (host_out_data_core),
    .host_out_valid    (host_out_valid_core),
    .host_in_stop_next (host_in_stop_next),
    .host_rst_n        (host_rst_n),
    .spi_sclk          (spi_sclk_in),
    .spi_cs_n          (spi_cs_n_in),
    .spi_mosi          (spi_mosi_in),
    .spi_miso          (spi_miso_core),
    .bist_done         (bist_done_core),
    .bist_fail         (bist_fail_core)
  );

endmodule
