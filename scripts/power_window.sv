// Workload power window dump

`timescale 1ns/1ps

// Second top-level module beside the bench. With +power_vcd it dumps the block from
// +power_from_ns to +power_to_ns and then ends the run, because nothing after the window counts.
module power_window;
  string vcd;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("power_vcd=%s", vcd)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("power_window: ERROR +power_vcd needs +power_from_ns and a later +power_to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(vcd);
      $dumpvars(0, kenmare_kf_tb.dut);
      $display("power_window: dump from %0.3f ns", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power_window: dump to %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule

// Kit clock gate, for simulation only: the enable is latched while CLK is low
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
