// ============================================================================
// workload_window.sv  End of the bench's run at the peak window's end
// ============================================================================

`timescale 1ns/1ps

module workload_window;

  realtime end_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("WORKLOAD window end at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
