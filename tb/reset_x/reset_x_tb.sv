// ============================================================================
// reset_x_tb.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam time CORE_HALF = 4.1665ns;
  localparam time ONFI_HALF = 10ns;
  localparam time HOST_HALF = 5ns;
  localparam time RESET_LOW = 200ns;

  // ==========================================================================
  // Pins at rest
  // ==========================================================================
  logic core_clk = 1'b0;
  logic onfi_clk = 1'b0;
  logic host_clk = 1'b0;
  logic onfi_running = 1'b0;
  logic rst_n;
  logic bist_mode = 1'b0;
  wire  [7:0]  onfi_dq;
  wire         onfi_dqs;
  wire  [1:0]  onfi_rb_n;
  wire         host_out_clk;
  wire  [15:0] host_out_data;
  wire         host_out_valid;
  wire         host_in_stop;
  wire         spi_miso;
  wire         bist_done;
  wire         bist_fail;

  // A case may stop the clocks and leave the reset pin unknown, so that no
  // register ever takes a value, to show that the check sees it.
  bit unknown_reset  = $test$plusargs("unknown_reset");
  bit stopped_clocks = $test$plusargs("stopped_clocks");

  always #(CORE_HALF) core_clk = stopped_clocks ? 1'b0 : ~core_clk;
  always #(HOST_HALF) host_clk = stopped_clocks ? 1'b0 : ~host_clk;
  always #(ONFI_HALF) onfi_clk = (onfi_running && !stopped_clocks) ? ~onfi_clk : 1'b0;


  nfe_chip dut (
    .onfi_dq        (onfi_dq),
    .onfi_dqs       (onfi_dqs),
    .onfi_clk       (onfi_clk),
    .onfi_wr_n      (1'b1),
    .onfi_ale       (1'b0),
    .onfi_cle       (1'b0),
    .onfi_ce_n      (2'b11),
    .onfi_wp_n      (1'b1),
    .onfi_rb_n      (onfi_rb_n),
    .host_out_clk   (host_out_clk),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_stop  (1'b0),
    .host_in_clk    (host_clk),
    .host_in_data   (16'h0000),
    .host_in_valid  (1'b0),
    .host_in_stop   (host_in_stop),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .bist_mode      (bist_mode),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // R/B# is an open drain, so its enable is checked rather than the pin.
  localparam int CONTROLS = 9;
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{"onfi_rb_n[0] enable", "onfi_rb_n[1] enable", "onfi_dq enable",
                              "onfi_dqs enable", "host_out_valid", "host_in_stop", "spi_miso",
                              "bist_done", "bist_fail"};

  assign controls = {bist_fail, bist_done, spi_miso, host_in_stop, host_out_valid,
                     dut.u_pad_onfi_dqs.c2p_en, dut.u_pad_onfi_dq_0.c2p_en,
                     dut.u_pad_onfi_rb_n_1.c2p_en, dut.u_pad_onfi_rb_n_0.c2p_en};

  int unknown_samples [CONTROLS];
  int samples;

  task automatic sample(string phase);
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        if (unknown_samples[i] == 0)
          $display("%-20s unknown %s at %0d ns", names[i], phase, $time);
        unknown_samples[i]++;
      end
    end
  endtask

  // ==========================================================================
  // Reset with the ONFI clock stopped, then running
  // ==========================================================================
  initial begin
    int failed;
    samples = 0;
    for (int i = 0; i < CONTROLS; i++)
      unknown_samples[i] = 0;

    rst_n = unknown_reset ? 1'bx : 1'b0;
    #(RESET_LOW);
    rst_n = unknown_reset ? 1'bx : 1'b1;
    #(40 * 2 * CORE_HALF);
    repeat (200) begin
      #(2 * CORE_HALF);
      sample("with onfi_clk stopped");
    end

    onfi_running = 1'b1;
    repeat (400) begin
      #(2 * CORE_HALF);
      sample("with onfi_clk running");
    end

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      $display("%-20s %s", names[i], unknown_samples[i] == 0 ? "known" :
               $sformatf("UNKNOWN in %0d of %0d samples", unknown_samples[i], samples));
      if (unknown_samples[i] != 0)
        failed++;
    end
    $display("reset_x_outputs %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    if (failed == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
