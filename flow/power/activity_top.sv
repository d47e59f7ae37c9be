// Bench with a value dump of the design

module power_activity_top;
  organza_icr_tb bench ();

  // Dump the design from the requested time on
  initial begin
    string dump_file;
    automatic realtime dump_from_ns = 0.0;

    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "activity.vcd";
    void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $dumpoff;
    #(dump_from_ns);
    $dumpon;
  end
endmodule
