// ============================================================================
// idle_power_tb.sv  Idle chip with every clock running, for power
// ============================================================================

`timescale 1ns/1ps

module idle_power_tb;

  realtime core_period_ns = 8.333;
  realtime onfi_period_ns = 20.0;
  realtime host_period_ns = 10.0;
  realtime reset_ns       = 1000.0;
  realtime settle_ns      = 5000.0;
  realtime window_ns      = 20000.0;
  string   vcd_file       = "idle.vcd";

  // ==========================================================================
  // Pins
  // ==========================================================================
  wire  [7:0]  onfi_dq;
  wire         onfi_dqs;
  logic        onfi_clk      = 1'b0;
  logic        onfi_wr_n     = 1'b1;
  logic        onfi_ale      = 1'b0;
  logic        onfi_cle      = 1'b0;
  logic [1:0]  onfi_ce_n     = 2'b11;
  logic        onfi_wp_n     = 1'b1;
  tri1  [1:0]  onfi_rb_n;
  wire         host_out_clk;
  wire  [15:0] host_out_data;
  wire         host_out_valid;
  logic        host_out_stop = 1'b0;
  logic        host_in_clk   = 1'b0;
  logic [15:0] host_in_data  = 16'h0000;
  logic        host_in_valid = 1'b0;
  wire         host_in_stop;
  logic        core_clk      = 1'b0;
  logic        rst_n         = 1'b0;
  logic        spi_sclk      = 1'b0;
  logic        spi_cs_n      = 1'b1;
  logic        spi_mosi      = 1'b0;
  wire         spi_miso;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic        bist_mode     = 1'b0;
  wire         bist_done;
  wire         bist_fail;

  // The controller has released DQ, so the board's weak pull sets its level.
  assign (weak0, weak1) onfi_dq = 8'h00;

  nfe_chip dut (
    .onfi_dq       (onfi_dq),
    .onfi_dqs      (onfi_dqs),
    .onfi_clk      (onfi_clk),
    .onfi_wr_n     (onfi_wr_n),
    .onfi_ale      (onfi_ale),
    .onfi_cle      (onfi_cle),
    .onfi_ce_n     (onfi_ce_n),
    .onfi_wp_n     (onfi_wp_n),
    .onfi_rb_n     (onfi_rb_n),
    .host_out_clk  (host_out_clk),
    .host_out_data (host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_stop (host_out_stop),
    .host_in_clk   (host_in_clk),
    .host_in_data  (host_in_data),
    .host_in_valid (host_in_valid),
    .host_in_stop  (host_in_stop),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .bist_mode     (bist_mode),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The three sources start at unrelated phases, as on the board.
  initial begin
    #1.3;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #4.1;
    forever #(onfi_period_ns / 2.0) onfi_clk = ~onfi_clk;
  end

  initial begin
    #2.7;
    forever #(host_period_ns / 2.0) host_in_clk = ~host_in_clk;
  end

  // ==========================================================================
  // Outbound words and stop during the window
  // ==========================================================================
  bit window_open    = 1'b0;
  int valid_words    = 0;
  int stop_rises     = 0;
  int data_changes   = 0;

  always @(posedge host_out_clk) begin
    if (window_open && host_out_valid === 1'b1) begin
      valid_words++;
    end
  end

  always @(posedge host_in_stop) begin
    if (window_open) begin
      stop_rises++;
    end
  end

  always @(host_out_data) begin
    if (window_open) begin
      data_changes++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic show_pins(string when);
    $display("IDLE %s at %0.1f ns: rb_n %b host_in_stop %b host_out_valid %b spi_miso %b bist_done %b onfi_dqs %b",
             when, $realtime, onfi_rb_n, host_in_stop, host_out_valid, spi_miso, bist_done, onfi_dqs);
  endtask

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("vcd=%s", vcd_file));

    #(reset_ns);
    rst_n = 1'b1;
    #(settle_ns);
    show_pins("window start");
    if ($isunknown({onfi_rb_n, host_in_stop, host_out_valid, spi_miso, bist_done, bist_fail})) begin
      $display("IDLE FAIL: an output is unknown after reset");
      $finish;
    end
    if (onfi_rb_n !== 2'b11) begin
      $display("IDLE FAIL: R/B# has not risen after reset");
      $finish;
    end

    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    window_open = 1'b1;
    #(window_ns);
    window_open = 1'b0;
    $dumpflush;
    show_pins("window end");
    $display("IDLE window %0.1f ns from %0.1f to %0.1f", window_ns, reset_ns + settle_ns, $realtime);
    $display("IDLE link words %0d stop rises %0d data changes %0d", valid_words, stop_rises, data_changes);
    $display("IDLE DONE");
    $finish;
  end

endmodule
