// ============================================================================
// scan_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int    CHAINS       = 8;
  localparam int    PATTERNS     = 4;
  localparam time   SCAN_PERIOD  = 50ns;
  localparam time   DRIVE_DELAY  = 5ns;
  localparam time   SAMPLE_DELAY = 45ns;

  // ==========================================================================
  // Chip and pins
  // ==========================================================================
  logic        scan_clock = 1'b0;
  logic        rst_n      = 1'b0;
  logic [15:0] host_in_data = '0;
  wire  [15:0] host_out_data;
  wire  [7:0]  onfi_dq;
  wire         onfi_dqs;
  wire  [1:0]  onfi_rb_n;
  wire         host_out_clk;
  wire         host_out_valid;
  wire         host_in_stop;
  wire         spi_miso;
  wire         bist_done;
  wire         bist_fail;

  // Every clock pin runs from one source in shift, so all chains move together.
  always #(SCAN_PERIOD / 2) scan_clock = ~scan_clock;

  nfe_chip dut (
    .onfi_dq        (onfi_dq),
    .onfi_dqs       (onfi_dqs),
    .onfi_clk       (scan_clock),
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
    .host_in_clk    (scan_clock),
    .host_in_data   (host_in_data),
    .host_in_valid  (1'b0),
    .host_in_stop   (host_in_stop),
    .core_clk       (scan_clock),
    .rst_n          (rst_n),
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .bist_mode      (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================
  // A chain that starts with falling-edge flops takes its first bit half a
  // period after it is driven, so its output shows one clock earlier.
  int flops   [CHAINS];
  int falling [CHAINS];
  int latency [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d_flops=%%d", k), flops[k]) ||
          !$value$plusargs($sformatf("chain%0d_falling=%%d", k), falling[k])) begin
        $display("SCAN FAIL chain %0d: no length given", k);
        $fatal(1);
      end
      latency[k] = flops[k] - ((falling[k] > 0) ? 1 : 0);
      if (flops[k] > longest)
        longest = flops[k];
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Pattern 0 and 1 give every flop the value opposite to both neighbours and
  // then the same, pattern 2 pairs them, pattern 3 is random.
  function automatic logic pattern_bit(int pattern, int chain, int index);
    case (pattern)
      0:       return index[0];
      1:       return ~index[0];
      2:       return index[1];
      default: return logic'((index * 1103515245 + chain * 12345 + 7) >> 16);
    endcase
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Each pattern is shifted in while the previous one comes out. The last
  // round shifts in zeros to unload the final pattern.
  int   errors   [CHAINS];
  int   unknowns [CHAINS];
  logic expected;
  logic observed;

  initial begin
    int cycles;
    int shifted;
    for (int k = 0; k < CHAINS; k++) begin
      errors[k]   = 0;
      unknowns[k] = 0;
    end

    // reset pulse, held off for the shift
    #(2 * SCAN_PERIOD);
    rst_n = 1'b1;
    #(2 * SCAN_PERIOD);
    @(posedge scan_clock);

    cycles = (PATTERNS + 1) * (longest + 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(DRIVE_DELAY);
      for (int k = 0; k < CHAINS; k++) begin
        int round;
        int index;
        round = cycle / (flops[k] + 1);
        index = cycle % (flops[k] + 1);
        if (round < PATTERNS && index < flops[k])
          host_in_data[k] = pattern_bit(round, k, index);
        else
          host_in_data[k] = 1'b0;
      end

      #(SAMPLE_DELAY - DRIVE_DELAY);
      for (int k = 0; k < CHAINS; k++) begin
        int round;
        int index;
        shifted = cycle - latency[k];
        if (shifted < 0)
          continue;
        round = shifted / (flops[k] + 1);
        index = shifted % (flops[k] + 1);
        if (round >= PATTERNS || index >= flops[k])
          continue;
        expected = pattern_bit(round, k, index);
        observed = host_out_data[k];
        if ($isunknown(observed)) begin
          if (unknowns[k] < 3)
            $display("chain %0d pattern %0d bit %0d: output is %b", k, round, index, observed);
          unknowns[k]++;
        end else if (observed !== expected) begin
          if (errors[k] < 3)
            $display("chain %0d pattern %0d bit %0d: expected %b, got %b", k, round, index, expected, observed);
          errors[k]++;
        end
      end
      @(posedge scan_clock);
    end

    // ========================================================================
    // Results
    // ========================================================================
    begin
      int failed;
      failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        if (errors[k] == 0 && unknowns[k] == 0) begin
          $display("chain %0d  flops %5d  falling %3d  pass", k, flops[k], falling[k]);
        end else begin
          $display("chain %0d  flops %5d  falling %3d  FAIL  %0d wrong, %0d unknown of %0d bits",
                   k, flops[k], falling[k], errors[k], unknowns[k], PATTERNS * flops[k]);
          failed++;
        end
      end
      $display("scan_chains_failed %0d of %0d, %0d patterns a chain", failed, CHAINS, PATTERNS);
      if (failed == 0) begin
        $display("SCAN PASS");
      end else begin
        $display("SCAN FAIL");
        $error("scan shift failed");
      end
    end
    $finish;
  end

endmodule
