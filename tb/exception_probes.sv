// ============================================================================
// exception_probes.sv  RTL probe of the DDR output mux data pins
// ============================================================================

// Holds the false paths of the DDR output muxes: a data pin moves only while
// the select passes the other one. The mux pins lie inside the design, so
// this file is bound by module name and compiled only into the simulator's
// RTL runs of the bench, never into the sign-off bench or a netlist run.
//
// A reset clears the output registers at any time but also turns the pads
// off, so a change is judged 40 ps later, once the pin checks have looked at
// the drivers, and only while they are on and no reset is under way.
module ddr_mux_check (
  input wire       select,
  input wire [8:0] pin_a0,
  input wire [8:0] pin_a1
);

  function automatic bit judged();
    return exception_checks::chip_driving && !exception_checks::onfi_reset_active();
  endfunction

  task automatic judge_a1(logic select_at_change, logic [8:0] value);
    #0.04;
    if (judged()) begin
      exception_checks::mux_changes++;
      ddr_mux_a1_stable: assert (select_at_change === 1'b0)
        else $error("%s", exception_checks::record("ddr_mux_a1_stable",
               $sformatf("A1 (rise data) changed to %03h while CLK was high", value)));
    end
  endtask

  task automatic judge_a0(logic select_at_change, logic [8:0] value);
    #0.04;
    if (judged()) begin
      exception_checks::mux_changes++;
      ddr_mux_a0_stable: assert (select_at_change === 1'b1)
        else $error("%s", exception_checks::record("ddr_mux_a0_stable",
               $sformatf("A0 (fall data) changed to %03h while CLK was low", value)));
    end
  endtask

  // processes rather than level-sensitive blocks, which the simulator may
  // take as combinational logic and loop on
  initial begin
    forever begin
      @(pin_a1);
      fork
        judge_a1(select, pin_a1);
      join_none
    end
  end

  initial begin
    forever begin
      @(pin_a0);
      fork
        judge_a0(select, pin_a0);
      join_none
    end
  end

endmodule

bind onfi_ddr_out ddr_mux_check u_ddr_mux_check (
  .select(onfi_clk),
  .pin_a0(fall_data),
  .pin_a1(rise_data)
);
