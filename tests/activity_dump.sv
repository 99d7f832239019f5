// -----------------------------------------------------------------------------
// activity_dump.sv : testbench run with a value dump of the block
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module activity_dump;

  ppm_demapper_tb bench ();

  // The dump holds the block alone, from time 0, so that the layout tool can
  // match its scope and the duty report can see every reset.
  string dump_file;

  initial begin
    if (!$value$plusargs("activity_vcd=%s", dump_file))
      $fatal(1, "activity_dump: no +activity_vcd=FILE given");
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
