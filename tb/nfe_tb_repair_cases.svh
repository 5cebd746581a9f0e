// ============================================================================
// nfe_tb_repair_cases.svh  Directed cases at the chip's pins
// ============================================================================

  // ==========================================================================
  // Case verdicts
  // ==========================================================================
  string repair_name;
  int    repair_errors;
  string repair_verdicts [$];

  task automatic repair_begin(string name);
    repair_name   = name;
    repair_errors = error_count;
    note($sformatf("case: %s", name));
  endtask

  function automatic void repair_fail(string message);
    fail($sformatf("%s: %s", repair_name, message));
  endfunction

  task automatic repair_end();
    int errors;
    errors = error_count - repair_errors;
    repair_verdicts.push_back({errors == 0 ? "pass  " : "FAIL  ", repair_name});
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  // the data-output cycle ends a status read queued ahead; its byte must
  // match and must have been judged by the status rule of the pin checks
  task automatic finish_status_read(int target, int last, int judged, logic [7:0] expected, string what);
    logic [7:0] value;
    u_onfi.wait_captured(last + 1);
    u_onfi.wait_clocks(1);
    if (u_onfi.received_count(target) != 2) begin
      repair_fail($sformatf("%s: %0d status bytes, expected 2", what, u_onfi.received_count(target)));
      return;
    end
    value = u_onfi.received_byte(target, 0);
    if (value !== expected) begin
      repair_fail($sformatf("%s: status byte %02h with R/B%0d# %b, expected %02h", what, value, target,
                            onfi_rb_n[target], expected));
    end
    if (u_pin_checks.status_judged == judged) begin
      repair_fail($sformatf("%s: the status byte was not judged against R/B# and WP#", what));
    end
  endtask

  // column of the page whose bytes the data starts with, -1 for none
  function automatic int data_column(int lun, int row, logic [7:0] data [$]);
    bit same;
    if (data.size() < 16) begin
      return -1;
    end
    for (int column = 0; column < 256; column += 2) begin
      same = 1;
      for (int i = 0; i < 16; i++) begin
        if (data[i] !== scoreboard.page_byte(lun, row, column + i)) begin
          same = 0;
          break;
        end
      end
      if (same) begin
        return column;
      end
    end
    return -1;
  endfunction

  task automatic expect_page_start(int lun, int row, int count, string what);
    logic [7:0] data [$];
    int         column;
    read_data(lun, count, data);
    column = data_column(lun, row, data);
    if (column < 0) begin
      repair_fail($sformatf("%s is not the page read: %02h %02h %02h %02h", what, data[0], data[1], data[2], data[3]));
    end else if (column != 0) begin
      repair_fail($sformatf("%s starts at column %0d, expected 0", what, column));
    end else if (check_page_bytes({repair_name, ": ", what}, lun, row, 0, data) != 0) begin
      repair_fail($sformatf("%s differs from the page", what));
    end
  endtask

  task automatic read_features(int target, logic [7:0] address, output logic [31:0] value);
    logic [7:0] raw [$];
    void'(u_onfi.command(target, 8'hEE));
    u_onfi.address(target, address);
    u_onfi.drain();
    wait_ready(target, "EEh");
    read_data(target, 8, raw);
    value = 'x;
    for (int i = 0; i < 4 && 2 * i < raw.size(); i++) begin
      value[8 * i +: 8] = raw[2 * i];
    end
  endtask

  task automatic wait_programs(int count, realtime limit_ns, output bit reached);
    realtime start;
    start = $realtime;
    while (u_fpga.programs_received < count && $realtime - start < limit_ns) begin
      @(posedge host_in_clk);
    end
    reached = u_fpga.programs_received >= count;
  endtask

  task automatic wait_program_acks(int count, realtime limit_ns, output bit reached);
    realtime start;
    start = $realtime;
    while (u_fpga.program_acks < count && $realtime - start < limit_ns) begin
      @(posedge host_in_clk);
    end
    reached = u_fpga.program_acks >= count;
  endtask

  task automatic read_link_errors(output logic [15:0] value);
    u_spi.read_register(REG_LINK_ERRORS, value);
  endtask

  // R/B# must rise only after the DONE and the ACK that came after the reset
  task automatic ready_after_new_done(int target);
    if (u_fpga.done_end == 0.0 || ready_rise[target] <= u_fpga.done_end) begin
      repair_fail($sformatf("R/B%0d# rose at %0.1f us, %s", target, ready_rise[target] / 1000.0,
                            u_fpga.done_end == 0.0 ? "and no DONE came after the link soft reset"
                            : $sformatf("before the DONE at %0.1f us", u_fpga.done_end / 1000.0)));
    end
    if (u_fpga.program_ack_end == 0.0 || ready_rise[target] <= u_fpga.program_ack_end) begin
      repair_fail($sformatf("R/B%0d# rose at %0.1f us, %s", target, ready_rise[target] / 1000.0,
                            u_fpga.program_ack_end == 0.0 ? "and no PROG was acknowledged after the link soft reset"
                            : $sformatf("before the PROG acknowledgement at %0.1f us", u_fpga.program_ack_end / 1000.0)));
    end
  endtask

  // ==========================================================================
  // Status bytes around a confirm
  // ==========================================================================
  // Edge 1 takes 00h, edges 2 to 6 the address, edges 7 to 10 EFh with its
  // address and P1 to P4 on target 1, edge 11 the 30h and edges 12 and 13 are
  // idle. CLK stops with 70h on the pins and restarts 1.27 us after edge 11.
  task automatic status_case_clock_stopped();
    int      row;
    int      confirm;
    int      status_command;
    int      last;
    int      judged;
    realtime confirm_time;

    repair_begin("status after 30h, CLK stopped, tFEAT of the other target");
    row = make_row(150, 3);
    u_spi.write_register(REG_T_R, 16'd100);
    u_spi.write_register(REG_T_FEAT, 16'd1);
    wait_ready(0, "idle");
    wait_ready(1, "idle");

    void'(u_onfi.command(0, 8'h00));
    u_onfi.full_address(0, 0, row);
    void'(u_onfi.command(1, 8'hEF));
    u_onfi.address(1, 8'h80);
    u_onfi.data_in(1, 8'h11, 8'h22);
    u_onfi.data_in(1, 8'h33, 8'h44);
    confirm = u_onfi.command(0, 8'h30);
    u_onfi.idle(0, 2);
    status_command = u_onfi.command(0, 8'h70);
    u_onfi.idle(0, 3, 1);
    last = u_onfi.data_out(0, 1);
    u_onfi.idle(0, 1, 1);
    scoreboard.expect_request(REQUEST_READ, 0, row);
    scoreboard.buffer[0][row_plane(row)].clear_known();
    scoreboard.set_feature(1, 8'h80, 32'h44332211);

    u_onfi.park_on(status_command);
    confirm_time = u_onfi.command_time[confirm];
    u_onfi.clear_received(0);
    judged = u_pin_checks.status_judged;
    u_onfi.restart_clock_at(confirm_time + 1270.0);
    finish_status_read(0, last, judged, scoreboard.status_byte(0, 0, 0, 1), "70h on the first edge after the restart");

    wait_ready(0, "read with CLK stopped after 30h");
    void'(u_onfi.command(0, 8'h00));
    read_and_check({repair_name, ": page"}, 0, row, 0, 256);
    check_features(1, 8'h80);
    u_spi.write_register(REG_T_R, 16'(TICKS_R));
    u_spi.write_register(REG_T_FEAT, 16'd10);
    repair_end();
  endtask

  // 70h 100 ns after the 30h edge and its data-output cycle 80 ns later.
  // Whether a stale chip shows the old byte depends on where the 30h edge
  // falls in the core cycle, in windows of about 0.1 ns, so the case runs at
  // 84 places 0.1 ns apart, each set by parking CLK and restarting it at the
  // right time. host_out_stop holds the READ_REQ back and FFh ends each read,
  // which keeps a step at 2 us; a READ_REQ already in the window still goes
  // out once stop falls.
  task automatic status_case_running();
    localparam int STEPS = 84;
    int      row;
    int      first_number;
    int      cycles;
    int      confirm;
    int      last;
    int      judged;
    realtime first_edge;
    realtime capture;
    realtime phase;

    repair_begin("status at tWB after 30h, WP# falling 28 ns after it");
    u_fpga.stop_request = 1;
    for (int step = 0; step < STEPS; step++) begin
      row = make_row(151, step);
      u_onfi.stop_clock();
      first_number = u_onfi.pushed_count;
      start_read(0, row, 0, 8'h30, 0);
      confirm = u_onfi.pushed_count;
      u_onfi.idle(0, 4);
      void'(u_onfi.command(0, 8'h70));
      u_onfi.idle(0, 3, 1);
      last = u_onfi.data_out(0, 1);
      u_onfi.idle(0, 1, 1);
      u_onfi.clear_received(0);
      judged = u_pin_checks.status_judged;

      // the k-th queued cycle is latched k edges after the restart
      cycles  = confirm - first_number;
      capture = $realtime + 200.0 + u_onfi.period_ns * cycles - core_period_ns / 2.0;
      capture = capture - (capture - core_period_ns * $floor(capture / core_period_ns))
                + core_period_ns / 2.0 + core_period_ns * step / STEPS;
      first_edge = capture - u_onfi.period_ns * cycles;
      u_onfi.restart_clock_at(first_edge);

      #(capture + 28.0 - $realtime);
      u_onfi.write_protect_n = 0;
      u_onfi.onfi_wp_n       = 0;
      phase = capture - core_period_ns / 2.0;
      phase = phase - core_period_ns * $floor(phase / core_period_ns);
      finish_status_read(0, last, judged, scoreboard.status_byte(0, 0, 0, 0),
                         $sformatf("30h edge %0.2f ns after a rising core edge", phase));
      if (u_onfi.command_time[confirm] < capture - 0.5 || u_onfi.command_time[confirm] > capture + 0.5) begin
        repair_fail($sformatf("30h latched at %0.1f ns, planned at %0.1f ns", u_onfi.command_time[confirm], capture));
      end

      u_onfi.write_protect_n = 1;
      void'(u_onfi.command(0, 8'hFF));
      scoreboard.lun_reset(0);
      wait_ready(0, "FFh after a status read at tWB");
    end
    for (int step = 0; step < STEPS; step++) begin
      scoreboard.expect_request(REQUEST_READ, 0, make_row(151, step), 1);
    end
    u_fpga.stop_request = 0;
    wait_link_idle();
    repair_end();
  endtask

  // CLK stops with 70h on the pins one edge after 10h and restarts 71 us
  // after R/B# rose
  task automatic status_case_after_ready();
    int row;
    int status_command;
    int last;
    int judged;

    repair_begin("status 71 us after R/B# rose, CLK stopped since the edge after 10h");
    row = make_row(150, 5);
    u_spi.write_register(REG_T_PROG, 16'd200);
    program_start(0, row, 0, 256, 20);
    program_confirm(0, row, 8'h10);
    u_onfi.idle(0, 1);
    status_command = u_onfi.command(0, 8'h70);
    u_onfi.idle(0, 3, 1);
    last = u_onfi.data_out(0, 1);
    u_onfi.idle(0, 1, 1);
    u_onfi.park_on(status_command);
    ready_rise[0] = 0.0;

    u_onfi.wait_ready(0, READY_LIMIT, "10h with CLK stopped");
    if (ready_rise[0] == 0.0) begin
      repair_fail("R/B0# did not rise after 10h");
      ready_rise[0] = $realtime;
    end
    u_onfi.clear_received(0);
    judged = u_pin_checks.status_judged;
    u_onfi.restart_clock_at(ready_rise[0] + 71000.0);
    finish_status_read(0, last, judged, scoreboard.status_byte(0, 1, 1, 1), "70h 71 us after R/B0# rose");
    u_spi.write_register(REG_T_PROG, 16'(TICKS_PROG));
    repair_end();
  endtask

  // ==========================================================================
  // Bus turn with W/R# moving 0.2 ns after a rising edge
  // ==========================================================================
  task automatic turn_cases();
    logic [7:0] value;
    int         looks;
    int         late;
    logic       strobe;
    realtime    offset;

    repair_begin("tDQSD with W/R# lowered 0.2 ns after a rising CLK edge");
    u_onfi.drain();
    looks  = u_pin_checks.turn_on_looks;
    late   = u_pin_checks.late_turn_ons;
    strobe = 1'bx;
    offset = -1.0;
    u_onfi.wr_n_offset = 0.2;
    fork
      begin
        @(negedge onfi_wr_n);
        offset = $realtime - u_pin_checks.clock_edge;
        #(18.0);
        strobe = onfi_dqs;
      end
      begin
        realtime fall;
        @(negedge onfi_wr_n);
        fall = $realtime;
        wait (onfi_dqs === 1'b0);
        note($sformatf("DQS driven %0.1f ns after W/R# fell", $realtime - fall));
      end
    join_none
    status(0, value);
    if (offset < 0.1 || offset > 0.3) begin
      repair_fail($sformatf("W/R# fell %0.2f ns after the CLK edge, planned 0.2 ns", offset));
    end
    if (strobe !== 1'b0) begin
      repair_fail($sformatf("DQS %b 18 ns after W/R# fell, expected driven low (tDQSD)", strobe));
    end
    if (u_pin_checks.turn_on_looks == looks) begin
      repair_fail("no look at the DQ drivers after W/R# fell");
    end else if (u_pin_checks.late_turn_ons != late) begin
      repair_fail("DQ drivers not all on 18 ns after W/R# fell (tDQSD)");
    end
    repair_end();

    // the status read leaves W/R# low, so the next idle cycle raises it
    repair_begin("tDQSHZ with W/R# raised 0.2 ns after a rising CLK edge");
    looks  = u_pin_checks.turn_off_looks;
    late   = u_pin_checks.late_turn_offs;
    strobe = 1'bx;
    offset = -1.0;
    fork
      begin
        @(posedge onfi_wr_n);
        offset = $realtime - u_pin_checks.clock_edge;
        #(20.0);
        strobe = onfi_dqs;
      end
      begin
        realtime rise;
        @(posedge onfi_wr_n);
        rise = $realtime;
        wait (onfi_dqs !== 1'b0);
        note($sformatf("DQS released %0.1f ns after W/R# rose", $realtime - rise));
      end
    join_none
    u_onfi.idle(0, 1);
    u_onfi.drain();
    u_onfi.wait_clocks(2);
    u_onfi.wr_n_offset = 0.0;
    if (offset < 0.1 || offset > 0.3) begin
      repair_fail($sformatf("W/R# rose %0.2f ns after the CLK edge, planned 0.2 ns", offset));
    end
    if (strobe !== 1'b1) begin
      repair_fail($sformatf("DQS %b 20 ns after W/R# rose, expected released (tDQSHZ)", strobe));
    end
    if (u_pin_checks.turn_off_looks == looks) begin
      repair_fail("no look at the DQ drivers after W/R# rose");
    end else if (u_pin_checks.late_turn_offs != late) begin
      repair_fail("DQ drivers still on 20 ns after W/R# rose (tDQSHZ)");
    end
    repair_end();
  endtask

  // ==========================================================================
  // Commands sent to a busy LUN
  // ==========================================================================
  // EFh 2 us into a program of 20 us on target 1
  task automatic busy_feature_case();
    int          row;
    logic [31:0] value;

    repair_begin("Set Features while the LUN programs");
    set_features(1, 8'h80, 32'h40302010);
    u_spi.write_register(REG_T_PROG, 16'd200);
    row = make_row(152, 1);
    program_start(1, row, 0, 64, 21);
    program_confirm(1, row, 8'h10);
    u_onfi.drain();
    #2000;
    if (onfi_rb_n[1] !== 1'b0) begin
      repair_fail("R/B1# high 2 us after 10h");
    end
    void'(u_onfi.command(1, 8'hEF));
    u_onfi.address(1, 8'h80);
    u_onfi.data_in(1, 8'hA1, 8'hA2);
    u_onfi.data_in(1, 8'hA3, 8'hA4);
    wait_ready(1, "10h with EFh sent while busy");

    read_features(1, 8'h80, value);
    if (value !== 32'h40302010) begin
      repair_fail($sformatf("Get Features 80h returns P1 to P4 %02h %02h %02h %02h, expected 10h 20h 30h 40h",
                            value[7:0], value[15:8], value[23:16], value[31:24]));
    end
    u_spi.write_register(REG_T_PROG, 16'(TICKS_PROG));
    repair_end();
  endtask

  // the command comes at tWB after the 30h of a read with tR of 20 us
  task automatic busy_command_case(string name, logic [7:0] command, int row);
    int reads_before;

    repair_begin(name);
    u_spi.write_register(REG_T_R, 16'd200);
    reads_before = u_fpga.reads_received;
    start_read(0, row);
    u_onfi.idle(0, 4);
    void'(u_onfi.command(0, command));
    case (command)
      8'h05: begin
        u_onfi.column_address(0, 100);
        void'(u_onfi.command(0, 8'hE0));
      end
      8'hEC: u_onfi.address(0, 8'h00);
      default: ;
    endcase
    wait_ready(0, name);
    expect_page_start(0, row, 64, "data output after R/B0# rose");
    wait_link_idle();
    if (u_fpga.reads_received != reads_before + 1) begin
      repair_fail($sformatf("%0d READ_REQ frames, expected the read's own", u_fpga.reads_received - reads_before));
    end
    u_spi.write_register(REG_T_R, 16'(TICKS_R));
    repair_end();
  endtask

  // ==========================================================================
  // Answers with an unknown tag
  // ==========================================================================
  // the FPGA sends the stray frame in sequence just ahead of the read's FILL
  task automatic stray_tag_case(string name, logic [3:0] kind, logic [3:0] flip, int lun, int row);
    logic [15:0] value;
    int          strays_before;

    repair_begin(name);
    read_link_errors(value);
    strays_before = u_fpga.stray_tags_sent.size();
    u_fpga.stray_kinds.push_back(kind);
    u_fpga.stray_flips.push_back(flip);
    start_read(lun, row);
    wait_ready(lun, name);
    expect_page_start(lun, row, 512, $sformatf("data output of LUN %0d", lun));
    wait_link_idle();
    if (u_fpga.stray_tags_sent.size() != strays_before + 1) begin
      repair_fail("the FPGA sent no frame with a wrong tag");
      repair_end();
      return;
    end
    read_link_errors(value);
    if (value !== 16'h0001) begin
      repair_fail($sformatf("LINK_ERRORS %04h after one frame with tag %0h for the outstanding tag %0h, expected 0001h",
                            value, u_fpga.stray_tags_sent[$], u_fpga.read_tags[lun][$]));
    end
    repair_end();
  endtask

  // ==========================================================================
  // Programs across a link soft reset
  // ==========================================================================
  // PROG acknowledged, DONE with its fail bit due 30 us later, the reset
  // written 5 us after the ACK
  task automatic program_reset_case();
    int row;
    int programs_before;
    int acks_before;
    bit reached;

    repair_begin("PROG acknowledged, then a link soft reset");
    u_spi.write_register(REG_T_PROG, 16'd0);
    u_fpga.done_delay = 3000;
    u_fpga.done_fail  = 1;
    row = make_row(160, 1);
    program_start(0, row, 0, PAGE_BYTES, 22);
    programs_before = u_fpga.programs_received;
    acks_before     = u_fpga.program_acks;
    program_confirm(0, row, 8'h10);
    wait_program_acks(acks_before + 1, 100000.0, reached);
    if (!reached) begin
      repair_fail("PROG not acknowledged");
    end
    #5000;
    if (onfi_rb_n[0] !== 1'b0) begin
      repair_fail("R/B0# high before the DONE");
    end

    ready_rise[0]          = 0.0;
    u_fpga.done_end        = 0.0;
    u_fpga.program_ack_end = 0.0;
    link_soft_reset();
    u_fpga.done_delay = 16;
    wait_programs(programs_before + 2, 80000.0, reached);
    if (!reached) begin
      repair_fail("PROG not sent again after SYNC");
    end
    wait_ready(0, "PROG across a link soft reset");
    ready_after_new_done(0);
    wait_link_idle();
    scoreboard.operation_failed(0);
    expect_status(0, scoreboard.status_byte(0, 1, 1, 1), {repair_name, ": FAIL from the DONE"});

    u_fpga.done_fail = 0;
    u_spi.write_register(REG_T_PROG, 16'(TICKS_PROG));
    repair_end();
  endtask

  // both PROG frames of 80h-11h and 80h-10h acknowledged, the reset 2 us later
  task automatic program_pair_reset_case();
    int row;
    int row_other;
    int programs_before;
    int acks_before;
    bit reached;

    repair_begin("two-plane PROG pair acknowledged, then a link soft reset");
    u_spi.write_register(REG_T_PROG, 16'd0);
    u_fpga.done_delay = 3000;
    u_fpga.done_fail  = 1;
    row       = make_row(162, 1);
    row_other = make_row(163, 1);
    program_start(0, row, 0, 1024, 23);
    program_confirm(0, row, 8'h11);
    wait_ready(0, "11h");
    program_start(0, row_other, 0, 1024, 24);
    programs_before = u_fpga.programs_received;
    acks_before     = u_fpga.program_acks;
    program_confirm(0, row_other, 8'h10);
    wait_program_acks(acks_before + 2, 150000.0, reached);
    if (!reached) begin
      repair_fail("PROG pair not acknowledged");
    end
    #2000;

    ready_rise[0]          = 0.0;
    u_fpga.done_end        = 0.0;
    u_fpga.program_ack_end = 0.0;
    link_soft_reset();
    u_fpga.done_delay = 16;
    wait_programs(programs_before + 4, 120000.0, reached);
    if (!reached) begin
      repair_fail($sformatf("%0d of the two PROG frames sent again after SYNC",
                            u_fpga.programs_received - programs_before - 2));
    end
    wait_ready(0, "PROG pair across a link soft reset");
    ready_after_new_done(0);
    wait_link_idle();
    scoreboard.operation_failed(0);
    expect_status(0, scoreboard.status_byte(0, 1, 1, 1), {repair_name, ": FAIL from the DONE"});

    u_fpga.done_fail = 0;
    u_spi.write_register(REG_T_PROG, 16'(TICKS_PROG));
    repair_end();
  endtask

  // 15h, the next page written into the cache register, and the reset 12 us
  // after the ACK; the page's DONE fails and the last page's passes, so
  // FAILC shows the 15h page once the 10h has moved its FAIL there
  task automatic cache_program_reset_case();
    int          row;
    int          row_next;
    int          programs_before;
    int          acks_before;
    bit          reached;
    realtime     ack_time;
    logic [7:0]  expected;

    repair_begin("15h PROG acknowledged, then a link soft reset");
    u_spi.write_register(REG_T_PROG, 16'd0);
    u_fpga.done_delay = 3000;
    u_fpga.done_fail  = 1;
    row      = make_row(164, 1);
    row_next = make_row(164, 2);
    program_start(0, row, 0, 1024, 25);
    programs_before = u_fpga.programs_received;
    acks_before     = u_fpga.program_acks;
    program_confirm(0, row, 8'h15);
    wait_program_acks(acks_before + 1, 100000.0, reached);
    if (!reached) begin
      repair_fail("PROG of the 15h page not acknowledged");
    end
    ack_time = $realtime;
    wait_ready(0, "15h");
    program_start(0, row_next, 0, 1024, 26);
    u_onfi.drain();
    if (ack_time + 12000.0 > $realtime) begin
      #(ack_time + 12000.0 - $realtime);
    end

    link_soft_reset();
    u_fpga.done_delay = 16;
    wait_programs(programs_before + 2, 80000.0, reached);
    if (!reached) begin
      repair_fail("PROG of the 15h page not sent again after SYNC");
    end
    u_fpga.done_fail = 0;
    program_confirm(0, row_next, 8'h10);
    wait_ready(0, "10h after 15h across a link soft reset");
    wait_link_idle();
    scoreboard.fail_previous[0] = 1;
    scoreboard.fail_bit[0]      = 0;
    expected = scoreboard.status_byte(0, 1, 1, 1);
    expect_status(0, expected, {repair_name, ": FAILC from the DONE of the 15h page"});

    u_spi.write_register(REG_T_PROG, 16'(TICKS_PROG));
    repair_end();
  endtask

  // ==========================================================================
  // Resets while the FPGA is inside a frame
  // ==========================================================================
  task automatic fill_link_reset_case();
    logic [15:0] value;
    int          row;
    int          fills;

    repair_begin("link soft reset written 5 us into a FILL");
    read_link_errors(value);
    row   = make_row(154, 1);
    fills = u_fpga.fills_sent;
    start_read(1, row);
    wait_fill_words(fills, 250);
    link_soft_reset();
    wait_ready(1, "read across a link soft reset");
    read_and_check({repair_name, ": page"}, 1, row, 0, 256);
    wait_link_idle();
    read_link_errors(value);
    if (value[7:0] !== 8'h00) begin
      repair_fail($sformatf("LINK_ERRORS %04h, expected a header count of 0", value));
    end
    repair_end();
  endtask

  task automatic fill_chip_reset_case();
    logic [15:0] value;
    int          fills;
    logic        valid;

    repair_begin("rst_n released 3 us into a FILL");
    fills = u_fpga.fills_sent;
    start_read(0, make_row(154, 2));
    wait_fill_words(fills, 300);
    @(posedge core_clk);
    #1;
    reset_assert(200.0);
    valid = host_in_valid;
    reset_recover();
    if (valid !== 1'b1) begin
      repair_fail("the FPGA was not inside a frame when rst_n rose");
    end
    read_link_errors(value);
    if (value[7:0] !== 8'h00) begin
      repair_fail($sformatf("LINK_ERRORS %04h, expected a header count of 0", value));
    end
    repair_end();
  endtask

  // ==========================================================================
  // Tags of requests issued again
  // ==========================================================================
  // the first requests after rst_n, their FILLs held for 60 us, and the reset
  // written so that it acts 3 us after the second READ_REQ
  task automatic reissue_tag_case();
    int         rows [2];
    int         reads_before;
    logic [3:0] first [2];
    logic [3:0] again;
    realtime    start;

    repair_begin("READ_REQ issued again after a link soft reset");
    chip_reset();
    rows[0] = make_row(156, 1);
    rows[1] = make_row(157, 2);
    u_fpga.fill_delay = 6000;
    reads_before = u_fpga.reads_received;
    start_read(0, rows[0]);
    start_read(1, rows[1]);
    start = $realtime;
    while (u_fpga.reads_received < reads_before + 2 && $realtime - start < 50000.0) begin
      @(posedge host_in_clk);
    end
    u_fpga.fill_delay = 16;
    if (u_fpga.reads_received < reads_before + 2) begin
      repair_fail("READ_REQ frames not sent");
      repair_end();
      return;
    end
    for (int lun = 0; lun < 2; lun++) begin
      first[lun] = u_fpga.read_tags[lun][$];
    end

    #500;
    link_soft_reset();
    start = $realtime;
    while (u_fpga.reads_received < reads_before + 4 && $realtime - start < 50000.0) begin
      @(posedge host_in_clk);
    end
    for (int lun = 0; lun < 2; lun++) begin
      if (u_fpga.read_tags[lun].size() < 2 || u_fpga.reads_received < reads_before + 4) begin
        repair_fail($sformatf("LUN %0d: READ_REQ not sent again after SYNC", lun));
        continue;
      end
      again = u_fpga.read_tags[lun][$];
      if (again[3:1] !== first[lun][3:1] || again[0] === first[lun][0]) begin
        repair_fail($sformatf("LUN %0d: READ_REQ sent again with tag %0h, first with tag %0h; expected slot %0d with generation %0d",
                              lun, again, first[lun], first[lun][2:1], !first[lun][0]));
      end
    end
    for (int lun = 0; lun < 2; lun++) begin
      wait_ready(lun, "read issued again");
      read_and_check({repair_name, ": page"}, lun, rows[lun], 0, 256);
    end
    repair_end();
  endtask

  // ==========================================================================
  // repairs: one directed case per fault, each with its own verdict
  // ==========================================================================
  task automatic run_repairs();
    watchdog_ns = 3000000.0;
    nfe_model::error_limit = 200;
    chip_reset();

    status_case_clock_stopped();
    status_case_running();
    status_case_after_ready();
    turn_cases();

    busy_feature_case();
    busy_command_case("05h-E0h while a read is busy", 8'h05, make_row(152, 2));
    busy_command_case("ECh while a read is busy", 8'hEC, make_row(152, 3));
    busy_command_case("31h while a read is busy", 8'h31, make_row(152, 4));

    stray_tag_case("FILL with the other generation", FRAME_FILL, 4'b0001, 0, make_row(153, 1));
    stray_tag_case("FILL with another slot", FRAME_FILL, 4'b0010, 1, make_row(153, 2));
    stray_tag_case("DONE with an unknown tag", FRAME_DONE, 4'b0001, 0, make_row(153, 3));

    program_reset_case();
    program_pair_reset_case();
    cache_program_reset_case();

    fill_link_reset_case();
    fill_chip_reset_case();
    reissue_tag_case();

    foreach (repair_verdicts[i]) begin
      $display("CASE  %s", repair_verdicts[i]);
    end
  endtask
