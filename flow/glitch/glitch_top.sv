// Bench with a value dump of the design's own nets over chosen stretches

`timescale 1ns/1ps
module glitch_top;
  organza_icr_tb bench ();

  // Dump the top level of the netlist from 100 ns before each stretch to 100 ns after it
  initial begin
    string dump_file;
    int stretches;
    realtime from_ns, to_ns;

    if (!$value$plusargs("dump=%s", dump_file) || !$value$plusargs("stretches=%d", stretches)) begin
      $display("glitch: FAIL, +dump and +stretches are needed");
      $fatal(1);
    end
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
    $dumpoff;
    for (int index = 0; index < stretches; index++) begin
      if (!$value$plusargs($sformatf("from%0d=%%f", index), from_ns) ||
          !$value$plusargs($sformatf("to%0d=%%f", index), to_ns)) begin
        $display("glitch: FAIL, stretch %0d has no +from%0d or +to%0d", index, index, index);
        $fatal(1);
      end
      #(from_ns - 100.0 - $realtime);
      $dumpon;
      $display("glitch: dump on at %0.1f ns", $realtime);
      #(to_ns + 100.0 - $realtime);
      $dumpoff;
      $display("glitch: dump off at %0.1f ns", $realtime);
    end
  end
endmodule
