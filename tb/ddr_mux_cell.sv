// ============================================================================
// ddr_mux_cell.sv  DDR output mux cell with its pin assertions
// ============================================================================

// ============================================================================
// Judging rules, given by the bench
// ============================================================================
// The cell stands in the design, so it cannot name the bench. The bench
// installs a judge that says when a change counts and reports a violation.
package ddr_mux_watch;

  virtual class ddr_mux_judge;
    pure virtual function bit judged();
    pure virtual function string record(string name, string message);
  endclass

  ddr_mux_judge judge;
  int           changes = 0;

endpackage

// ============================================================================
// Kit mux with the checks of the DDR output instances
// ============================================================================
// Holds the false paths of the DDR output muxes: a data pin moves only while
// the select passes the other one. The cell takes the place of the kit's
// sg13g2_mux2_2 in the bench on the RTL and on both netlists, where the
// instances keep their names (u_ddr_out.u_ddr_dq_0 to 7, u_ddr_out.u_ddr_dqs).
// Every other instance of the cell only selects.
//
// A reset clears the output registers at any time but also turns the pads
// off, so a change of the selected pin is judged 40 ps later, once the pin
// checks have looked at the drivers, and only while they are on and no
// reset is under way.
module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = (~S & A0) | (S & A1);

  string place;
  bit    ddr_output;

  function automatic bit judged();
    return ddr_mux_watch::judge != null && ddr_mux_watch::judge.judged();
  endfunction

  function automatic void count_change();
    if (judged()) begin
      ddr_mux_watch::changes++;
    end
  endfunction

  task automatic judge_a1(logic select_at_change, logic value);
    #0.04;
    if (judged()) begin
      ddr_mux_watch::changes++;
      ddr_mux_a1_stable: assert (select_at_change === 1'b0)
        else $error("%s", ddr_mux_watch::judge.record("ddr_mux_a1_stable",
               $sformatf("%s: A1 (rise data) changed to %b while CLK was high", place, value)));
    end
  endtask

  task automatic judge_a0(logic select_at_change, logic value);
    #0.04;
    if (judged()) begin
      ddr_mux_watch::changes++;
      ddr_mux_a0_stable: assert (select_at_change === 1'b1)
        else $error("%s", ddr_mux_watch::judge.record("ddr_mux_a0_stable",
               $sformatf("%s: A0 (fall data) changed to %b while CLK was low", place, value)));
    end
  endtask

  // Flat netlists escape the instance name and add a prefix to it.
  initial begin
    place      = $sformatf("%m");
    ddr_output = 0;
    for (int i = 0; i + 17 <= place.len(); i++) begin
      if (place.substr(i, i + 16) == "u_ddr_out.u_ddr_d") begin
        ddr_output = 1;
      end
    end
  end

  // A pin that moves while the select passes the other one needs no later
  // look and is only counted. Both edges are named, since a level-sensitive
  // list may be taken as combinational logic and run on every select edge.
  always @(posedge A1 or negedge A1) begin
    if (ddr_output) begin
      if (S === 1'b0) begin
        count_change();
      end else begin
        fork
          judge_a1(S, A1);
        join_none
      end
    end
  end

  always @(posedge A0 or negedge A0) begin
    if (ddr_output) begin
      if (S === 1'b1) begin
        count_change();
      end else begin
        fork
          judge_a0(S, A0);
        join_none
      end
    end
  end

endmodule
