// ============================================================================
// power_probe_tb.sv : testbench wrapper that traces the block
// ============================================================================

`timescale 1ns/1ps

module power_probe_tb;

  tumut_cmd_tb bench ();

  string trace_file;

  // The bench runs from the root of its copy, so the trace path comes from run.sh
  initial begin
    if (!$value$plusargs("trace=%s", trace_file))
      $fatal(1, "power_probe_tb needs +trace=FILE");
    $dumpfile(trace_file);
    $dumpvars;
  end

endmodule
