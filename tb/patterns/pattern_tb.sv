// ============================================================================
// pattern_tb.sv  Scan patterns applied to the netlist at its pins
// ============================================================================

`timescale 1ns/1ps

module pattern_tb;

  localparam int PINS        = 67;
  localparam int CLOCKS      = 3;
  localparam int RESET       = 3;
  localparam int SCAN_ENABLE = 5;

  // pin order of the bench: inputs, onfi_dq, outputs
  localparam int FIRST_INOUT  = 34;
  localparam int FIRST_OUTPUT = 42;

  // ==========================================================================
  // Chip and pins
  // ==========================================================================
  logic [PINS-1:0] drive;
  wire  [PINS-1:0] pad;

  for (genvar pin = 0; pin < FIRST_OUTPUT; pin++) begin : g_drive
    assign pad[pin] = drive[pin];
  end

  nfe_chip dut (
    .core_clk       (pad[0]),
    .onfi_clk       (pad[1]),
    .host_in_clk    (pad[2]),
    .rst_n          (pad[3]),
    .test_mode      (pad[4]),
    .scan_en        (pad[5]),
    .bist_mode      (pad[6]),
    .host_in_data   (pad[22:7]),
    .host_in_valid  (pad[23]),
    .host_out_stop  (pad[24]),
    .onfi_wr_n      (pad[25]),
    .onfi_ale       (pad[26]),
    .onfi_cle       (pad[27]),
    .onfi_ce_n      (pad[29:28]),
    .onfi_wp_n      (pad[30]),
    .spi_sclk       (pad[31]),
    .spi_cs_n       (pad[32]),
    .spi_mosi       (pad[33]),
    .onfi_dq        (pad[41:34]),
    .host_out_data  (pad[57:42]),
    .host_out_valid (pad[58]),
    .host_out_clk   (pad[59]),
    .host_in_stop   (pad[60]),
    .spi_miso       (pad[61]),
    .bist_done      (pad[62]),
    .bist_fail      (pad[63]),
    .onfi_dqs       (pad[64]),
    .onfi_rb_n      (pad[66:65])
  );

  string pin_name [PINS];
  string pin_kind [PINS];

  function automatic void name_pins();
    pin_name[0]  = "core_clk";
    pin_name[1]  = "onfi_clk";
    pin_name[2]  = "host_in_clk";
    pin_name[3]  = "rst_n";
    pin_name[4]  = "test_mode";
    pin_name[5]  = "scan_en";
    pin_name[6]  = "bist_mode";
    for (int bit_index = 0; bit_index < 16; bit_index++)
      pin_name[7 + bit_index] = $sformatf("host_in_data[%0d]", bit_index);
    pin_name[23] = "host_in_valid";
    pin_name[24] = "host_out_stop";
    pin_name[25] = "onfi_wr_n";
    pin_name[26] = "onfi_ale";
    pin_name[27] = "onfi_cle";
    pin_name[28] = "onfi_ce_n[0]";
    pin_name[29] = "onfi_ce_n[1]";
    pin_name[30] = "onfi_wp_n";
    pin_name[31] = "spi_sclk";
    pin_name[32] = "spi_cs_n";
    pin_name[33] = "spi_mosi";
    for (int bit_index = 0; bit_index < 8; bit_index++)
      pin_name[FIRST_INOUT + bit_index] = $sformatf("onfi_dq[%0d]", bit_index);
    for (int bit_index = 0; bit_index < 16; bit_index++)
      pin_name[FIRST_OUTPUT + bit_index] = $sformatf("host_out_data[%0d]", bit_index);
    pin_name[58] = "host_out_valid";
    pin_name[59] = "host_out_clk";
    pin_name[60] = "host_in_stop";
    pin_name[61] = "spi_miso";
    pin_name[62] = "bist_done";
    pin_name[63] = "bist_fail";
    pin_name[64] = "onfi_dqs";
    pin_name[65] = "onfi_rb_n[0]";
    pin_name[66] = "onfi_rb_n[1]";
    for (int pin = 0; pin < PINS; pin++)
      pin_kind[pin] = (pin < FIRST_INOUT) ? "in" : (pin < FIRST_OUTPUT) ? "inout" : "out";
  endfunction

  // ==========================================================================
  // Vector file
  // ==========================================================================
  int    file;
  string vector_path;
  int    vector_count;
  int    period_ps;
  int    file_pins;
  int    file_to_pin [PINS];
  int    drive_ps  [PINS];
  int    rise_ps   [PINS];
  int    fall_ps   [PINS];
  int    strobe_ps [PINS];
  int    slots [$];

  task automatic give_up(string reason);
    $display("PATTERNS FAIL bench stopped: %s", reason);
    $fatal(1, "pattern bench stopped: %s", reason);
  endtask

  task automatic read_header();
    int    index_of [string];
    bit    given [PINS];
    string name;
    string kind;
    int    times [4];

    if (!$value$plusargs("vectors=%s", vector_path))
      give_up("no +vectors=FILE given");
    file = $fopen(vector_path, "r");
    if (file == 0)
      give_up($sformatf("cannot open %s", vector_path));
    if ($fscanf(file, "vectors %d period %d pins %d\n", vector_count, period_ps, file_pins) != 3)
      give_up($sformatf("%s has no header line", vector_path));
    if (file_pins != PINS)
      give_up($sformatf("%s has %0d pins, the chip %0d", vector_path, file_pins, PINS));

    for (int pin = 0; pin < PINS; pin++)
      index_of[pin_name[pin]] = pin;
    for (int position = 0; position < PINS; position++) begin
      int pin;
      if ($fscanf(file, "pin %s %s %d %d %d %d\n", name, kind, times[0], times[1], times[2], times[3]) != 6)
        give_up($sformatf("%s: pin line %0d unreadable", vector_path, position));
      if (!index_of.exists(name))
        give_up($sformatf("%s: '%s' is not a pin of the chip", vector_path, name));
      pin = index_of[name];
      if (given[pin])
        give_up($sformatf("%s: '%s' given twice", vector_path, name));
      if (kind != pin_kind[pin])
        give_up($sformatf("%s: '%s' is %s in the file, %s on the chip", vector_path, name, kind, pin_kind[pin]));
      given[pin]            = 1'b1;
      file_to_pin[position] = pin;
      drive_ps[pin]         = times[0];
      rise_ps[pin]          = times[1];
      fall_ps[pin]          = times[2];
      strobe_ps[pin]        = times[3];
    end

    // event times of a vector, in order
    for (int pin = 0; pin < PINS; pin++)
      foreach (times[slot]) begin
        int time_ps;
        time_ps = (slot == 0) ? drive_ps[pin] : (slot == 1) ? rise_ps[pin] :
                  (slot == 2) ? fall_ps[pin] : strobe_ps[pin];
        if (time_ps >= period_ps)
          give_up($sformatf("%s: '%s' has an event at %0d ps, past the period", vector_path, pin_name[pin], time_ps));
        if (time_ps >= 0 && !(time_ps inside {slots}))
          slots.push_back(time_ps);
      end
    slots.sort();
    for (int pin = 0; pin < PINS; pin++)
      if (rise_ps[pin] >= 0 && fall_ps[pin] <= rise_ps[pin])
        give_up($sformatf("%s: '%s' pulses from %0d to %0d ps", vector_path, pin_name[pin], rise_ps[pin], fall_ps[pin]));
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================
  byte   drive_code  [PINS];
  byte   expect_code [PINS];
  int    tag;
  int    vector_index;
  int    compares;
  int    mismatches;
  int    unknowns;
  int    clock_errors;
  int    shown;
  int    shown_limit;

  function automatic string unit_name(int unit);
    if (unit == -2)
      return "test setup";
    if (unit == -1)
      return "chain test";
    return $sformatf("pattern %0d", unit);
  endfunction

  task automatic read_vector(output bit done);
    string word;
    string drive_text;
    string expect_text;
    int    ended;

    done = 1'b0;
    if ($fscanf(file, "%s", word) != 1)
      give_up($sformatf("%s ends after %0d vectors without an end line", vector_path, vector_index));
    if (word == "end") begin
      if ($fscanf(file, "%d", ended) != 1 || ended != vector_count || vector_index != vector_count)
        give_up($sformatf("%s: end line does not match %0d vectors read", vector_path, vector_index));
      done = 1'b1;
      return;
    end
    if (word != "v" || $fscanf(file, "%d %s %s", tag, drive_text, expect_text) != 3)
      give_up($sformatf("%s: vector %0d unreadable", vector_path, vector_index));
    if (drive_text.len() != PINS || expect_text.len() != PINS)
      give_up($sformatf("%s: vector %0d is not %0d pins wide", vector_path, vector_index, PINS));
    for (int position = 0; position < PINS; position++) begin
      drive_code[file_to_pin[position]]  = drive_text[position];
      expect_code[file_to_pin[position]] = expect_text[position];
    end
  endtask

  // A capture must move one clock domain alone, because the patterns assume
  // that the other domains hold their state. It may pulse that clock in
  // several vectors, so the clocks are gathered from scan_en falling to its
  // rise and a capture is reported once.
  bit [PINS-1:0] capture_pulsed;
  bit            capture_failed;

  task automatic check_capture_clocks();
    int    pulses;
    string names;
    logic  scan_enable;

    case (drive_code[SCAN_ENABLE])
      "0":     scan_enable = 1'b0;
      "1":     scan_enable = 1'b1;
      default: scan_enable = drive[SCAN_ENABLE];
    endcase
    if (scan_enable !== 1'b0) begin
      capture_pulsed = '0;
      capture_failed = 1'b0;
      return;
    end

    for (int pin = 0; pin < PINS; pin++)
      if (drive_code[pin] == "P")
        capture_pulsed[pin] = 1'b1;
    pulses = 0;
    names  = "";
    for (int pin = 0; pin < PINS; pin++)
      if (capture_pulsed[pin]) begin
        pulses++;
        names = {names, " ", pin_name[pin]};
      end
    assert (pulses <= 1 || capture_failed)
    else begin
      clock_errors++;
      capture_failed = 1'b1;
      $error("capture vector %0d (%s) pulses %0d clocks:%s", vector_index, unit_name(tag), pulses, names);
    end
  endtask

  // ==========================================================================
  // Reset and scan enable protocol
  // ==========================================================================
  // rst_n and scan_en may change only in a vector that pulses no clock, so
  // that neither ever meets a clock edge. Every pin starts undriven.
  byte protocol_code [PINS];
  int  protocol_changes [PINS];
  int  protocol_checked;
  int  protocol_errors;

  task automatic check_steady_pin(int pin);
    byte   code;
    string clocks;

    code = (drive_code[pin] == ".") ? protocol_code[pin] : drive_code[pin];
    if (code == protocol_code[pin])
      return;
    clocks = "";
    for (int clock = 0; clock < CLOCKS; clock++)
      if (drive_code[clock] == "P")
        clocks = {clocks, " ", pin_name[clock]};
    protocol_changes[pin]++;
    assert (clocks == "")
    else begin
      protocol_errors++;
      $error("%s rule: vector %0d (%s) changes %s from %s to %s and pulses%s, but %s may change only in a vector that pulses no clock",
             pin_name[pin], vector_index, unit_name(tag), pin_name[pin], protocol_code[pin], code, clocks, pin_name[pin]);
    end
    protocol_code[pin] = code;
  endtask

  task automatic check_protocol();
    check_steady_pin(RESET);
    check_steady_pin(SCAN_ENABLE);
    protocol_checked++;
  endtask

  task automatic check_vector_codes();
    for (int pin = 0; pin < PINS; pin++) begin
      if (!(drive_code[pin] inside {"0", "1", "Z", "P", "."}) || !(expect_code[pin] inside {"L", "H", "X"}))
        give_up($sformatf("vector %0d: '%s' has codes %s %s", vector_index, pin_name[pin],
                          drive_code[pin], expect_code[pin]));
      if ((drive_code[pin] != "." && pin >= FIRST_OUTPUT) || (drive_code[pin] == "Z" && pin < FIRST_INOUT))
        give_up($sformatf("vector %0d: '%s' cannot take drive %s", vector_index, pin_name[pin], drive_code[pin]));
      if ((drive_code[pin] == "P" && rise_ps[pin] < 0) ||
          (drive_code[pin] inside {"0", "1", "Z"} && drive_ps[pin] < 0) ||
          (expect_code[pin] != "X" && strobe_ps[pin] < 0))
        give_up($sformatf("vector %0d: '%s' has no time for %s %s", vector_index, pin_name[pin],
                          drive_code[pin], expect_code[pin]));
    end
  endtask

  task automatic apply_events(int time_ps);
    for (int pin = 0; pin < PINS; pin++) begin
      case (drive_code[pin])
        "0": if (drive_ps[pin] == time_ps) drive[pin] = 1'b0;
        "1": if (drive_ps[pin] == time_ps) drive[pin] = 1'b1;
        "Z": if (drive_ps[pin] == time_ps) drive[pin] = 1'bz;
        "P": begin
          if (rise_ps[pin] == time_ps) drive[pin] = 1'b1;
          if (fall_ps[pin] == time_ps) drive[pin] = 1'b0;
        end
        default: ;
      endcase
    end
  endtask

  task automatic compare_outputs(int time_ps);
    for (int pin = 0; pin < PINS; pin++) begin
      logic  expected;
      logic  seen;
      string fault;
      if (expect_code[pin] == "X" || strobe_ps[pin] != time_ps)
        continue;
      expected = (expect_code[pin] == "H");
      seen     = pad[pin];
      compares++;
      if (seen === expected)
        continue;
      if (seen === 1'b0 || seen === 1'b1) begin
        mismatches++;
        fault = "mismatch";
      end else begin
        unknowns++;
        fault = "unknown";
      end
      if (shown < shown_limit)
        $display("%s %s vector %0d pin %s expected %s seen %b", fault, unit_name(tag), vector_index,
                 pin_name[pin], expect_code[pin], seen);
      shown++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    bit done;
    int now_ps;

    drive = 'z;
    protocol_code = '{default: "Z"};
    name_pins();
    if (!$value$plusargs("shown=%d", shown_limit))
      shown_limit = 10;
    read_header();
    begin
      string events;
      events = "";
      foreach (slots[slot])
        events = {events, $sformatf(" %0d", slots[slot])};
      $display("vectors %0d from %s, period %0d ps, events at%s ps", vector_count, vector_path, period_ps, events);
    end

    fork
      begin
        #(longint'(vector_count + 10) * period_ps * 1ps);
        give_up($sformatf("watchdog: vector %0d of %0d at %0t", vector_index, vector_count, $realtime));
      end
    join_none

    vector_index = 0;
    forever begin
      read_vector(done);
      if (done)
        break;
      check_vector_codes();
      check_capture_clocks();
      check_protocol();
      now_ps = 0;
      foreach (slots[slot]) begin
        #((slots[slot] - now_ps) * 1ps);
        now_ps = slots[slot];
        apply_events(now_ps);
        compare_outputs(now_ps);
      end
      #((period_ps - now_ps) * 1ps);
      vector_index++;
    end
    $fclose(file);

    // ========================================================================
    // Result
    // ========================================================================
    $display("patterns_compared %0d, mismatches %0d, unknown %0d, capture clock errors %0d",
             compares, mismatches, unknowns, clock_errors);
    $display("protocol_checked %0d vectors, rst_n changes %0d, scan_en changes %0d, protocol errors %0d",
             protocol_checked, protocol_changes[RESET], protocol_changes[SCAN_ENABLE], protocol_errors);
    if (mismatches == 0 && unknowns == 0 && clock_errors == 0 && protocol_errors == 0 && vector_count > 0 &&
        protocol_checked == vector_count) begin
      $display("PATTERNS PASS %0d vectors, %0d compares", vector_count, compares);
    end else begin
      $display("PATTERNS FAIL %0d mismatches, %0d unknown, %0d capture clock errors, %0d protocol errors in %0d vectors",
               mismatches, unknowns, clock_errors, protocol_errors, vector_count);
      $error("scan patterns failed");
    end
    $finish;
  end

endmodule
