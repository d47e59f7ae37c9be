// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, flop names and the state access tasks of this netlist
  `include "scan_chains.svh"

  localparam int FLUSH_EXTRA = 64;
  localparam int REPORT_LIMIT = 5;

  // Test clocks, one enable for each netlist
  logic [3:0] test_clk = '0;
  logic       dut_clocks_on = 1'b1;
  logic       reference_clocks_on = 1'b0;
  wire  [3:0] dut_clk = test_clk & {4{dut_clocks_on}};
  wire  [3:0] reference_clk = test_clk & {4{reference_clocks_on}};

  logic        test_mode = 1'b1;
  logic        dut_scan_en = 1'b1;
  logic        reference_scan_en = 1'b1;
  logic        core_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic [15:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic        m_axis_tready;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  organza_icr dut (
    .sample_clk    (1'b0),
    .sample_rst_n  (sample_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .core_clk      (1'b0),
    .core_rst_n    (core_rst_n),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .test_mode     (test_mode),
    .scan_en       (dut_scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .test_clk0     (dut_clk[0]),
    .test_clk1     (dut_clk[1]),
    .test_clk2     (dut_clk[2]),
    .test_clk3     (dut_clk[3])
  );

  // The synthesized netlist, loaded by forcing its flops' D inputs
  organza_icr_reference reference (
    .sample_clk    (1'b0),
    .sample_rst_n  (sample_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .core_clk      (1'b0),
    .core_rst_n    (core_rst_n),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .test_mode     (test_mode),
    .scan_en       (reference_scan_en),
    .scan_in       ('0),
    .scan_out      (),
    .test_clk0     (reference_clk[0]),
    .test_clk1     (reference_clk[1]),
    .test_clk2     (reference_clk[2]),
    .test_clk3     (reference_clk[3])
  );

  int errors = 0;

  function automatic void fault(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // Hold the test protocol: scan_en changes only while every test clock is
  // low, the clocks stay stopped for the settling time, and test_clk0 leads
  realtime scan_en_changed = -1.0e9;
  logic    restarting = 1'b0;

  always @(dut_scan_en or reference_scan_en) begin
    if (test_clk !== 4'b0000) begin
      fault($sformatf("scan_en changed while the test clocks were %b", test_clk));
    end
    scan_en_changed = $realtime;
    restarting = 1'b1;
  end

  logic [3:0] previous_clk = '0;

  always @(test_clk) begin
    if ($realtime - scan_en_changed < SETTLE_NS) begin
      fault($sformatf("test clocks changed to %b %0.1f ns after scan_en", test_clk, $realtime - scan_en_changed));
    end
    if (restarting && (test_clk & ~previous_clk) != 4'b0000) begin
      if (test_clk !== 4'b0001) begin
        fault($sformatf("clocks restarted as %b, not with test_clk0 alone", test_clk));
      end
      restarting = 1'b0;
    end
    previous_clk = test_clk;
  end

  // Sample the scan outputs of the chains that end in one group
  function automatic void strobe_group(input int group, inout logic [7:0] bits_out);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_END_GROUP[chain] == group) begin
        bits_out[chain] = scan_out[chain];
      end
    end
  endfunction

  // Run one test clock period. scan_in is applied 1 ns before the test_clk0
  // edge. Each scan_out is sampled 1 ns before the edge of its chain end's
  // group, since the test constraints budget the port from that clock.
  task automatic clock_cycle(input logic [7:0] bits_in, output logic [7:0] bits_out);
    bits_out = 'x;
    strobe_group(0, bits_out);
    scan_in = bits_in;
    #1;
    test_clk[2] = 1'b0;
    test_clk[0] = 1'b1;
    #4;
    strobe_group(1, bits_out);
    #1;
    test_clk[3] = 1'b0;
    test_clk[1] = 1'b1;
    #4;
    strobe_group(2, bits_out);
    #1;
    test_clk[0] = 1'b0;
    test_clk[2] = 1'b1;
    #4;
    strobe_group(3, bits_out);
    #1;
    test_clk[1] = 1'b0;
    test_clk[3] = 1'b1;
    #4;
  endtask

  // Stop the clocks low after the last test_clk3 edge
  task automatic stop_clocks();
    #1;
    test_clk[2] = 1'b0;
    #5;
    test_clk[3] = 1'b0;
    #5;
  endtask

  // +break_protocol changes scan_en in a test_clk0 pulse, to see the monitor catch it
  task automatic set_scan_en(input logic dut_value, input logic reference_value);
    #5;
    if ($test$plusargs("break_protocol")) begin
      test_clk[0] = 1'b1;
      #1;
    end
    dut_scan_en = dut_value;
    reference_scan_en = reference_value;
    if ($test$plusargs("break_protocol")) begin
      #2;
      test_clk[0] = 1'b0;
    end
    #(SETTLE_NS + 5);
  endtask

  task automatic shift(input logic [7:0] stream_in[], output logic [7:0] stream_out[]);
    stream_out = new[stream_in.size()];
    foreach (stream_in[cycle]) begin
      clock_cycle(stream_in[cycle], stream_out[cycle]);
    end
    stop_clocks();
  endtask

  function automatic int flop_index(int chain, int position);
    return CHAIN_OFFSET[chain] + position - 1;
  endfunction

  // A stream that leaves state[flop] in every flop after MAX_LENGTH shifts
  function automatic void load_stream(input logic [FLOPS-1:0] state, output logic [7:0] stream[]);
    stream = new[MAX_LENGTH];
    foreach (stream[cycle]) begin
      stream[cycle] = 8'($urandom);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= CHAIN_LENGTH[chain]; position++) begin
        stream[MAX_LENGTH - position][chain] = state[flop_index(chain, position)];
      end
    end
  endfunction

  function automatic int compare_state(string label, logic [FLOPS-1:0] found, logic [FLOPS-1:0] expected);
    int mismatches = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (found[flop] !== expected[flop]) begin
        if (mismatches < REPORT_LIMIT) begin
          $display("  %s: %s holds %b, expected %b", label, FLOP_NAMES[flop], found[flop], expected[flop]);
        end
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  logic [FLOPS-1:0] loaded;
  logic [FLOPS-1:0] expected;
  logic [FLOPS-1:0] captured;
  logic [FLOPS-1:0] reference_captured;
  logic [FLOPS-1:0] unloaded;
  logic [7:0]       stream_in[];
  logic [7:0]       stream_out[];
  int               mismatches;
  int               failed_checks = 0;
  string            failed_names = "";

  function automatic void result(string check, int count, string detail);
    $display("scan: %-28s %s %0d %s", check, count == 0 ? "pass" : "FAIL", count, detail);
    if (count != 0) begin
      failed_checks++;
      failed_names = {failed_names, " ", check};
    end
  endfunction

  initial begin
    int seed;
    int code_bits;
    int changed;
    int unknown;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    s_axis_tdata = 16'($urandom);
    s_axis_tvalid = 1'($urandom);
    s_axis_tlast = 1'($urandom);
    s_axis_tuser = 1'($urandom);
    m_axis_tready = 1'($urandom);
    $display("scan: %0d chains, %0d flops, longest %0d, seed %0d", CHAINS, FLOPS, MAX_LENGTH, seed);

    // Reset both netlists with the clocks stopped
    #30;
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    #30;

    // Flush a random stream through every chain
    stream_in = new[MAX_LENGTH + FLUSH_EXTRA];
    foreach (stream_in[cycle]) begin
      stream_in[cycle] = 8'($urandom);
    end
    shift(stream_in, stream_out);
    mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = CHAIN_LENGTH[chain]; cycle < stream_in.size(); cycle++) begin
        if (stream_out[cycle][chain] !== stream_in[cycle - CHAIN_LENGTH[chain]][chain]) begin
          if (mismatches < REPORT_LIMIT) begin
            $display("  flush: scan_out[%0d] gave %b in cycle %0d, expected the bit of cycle %0d (%b)",
                     chain, stream_out[cycle][chain], cycle, cycle - CHAIN_LENGTH[chain],
                     stream_in[cycle - CHAIN_LENGTH[chain]][chain]);
          end
          mismatches++;
        end
      end
    end
    result("flush", mismatches, $sformatf("of %0d bits", 8 * FLUSH_EXTRA + 8 * MAX_LENGTH - FLOPS));

    // Load each flop's index, one bit at a time, so that every flop of the
    // description is told apart from every other
    code_bits = $clog2(FLOPS + 1);
    mismatches = 0;
    for (int bit_index = 0; bit_index < code_bits; bit_index++) begin
      for (int flop = 0; flop < FLOPS; flop++) begin
        expected[flop] = flop[bit_index];
      end
      load_stream(expected, stream_in);
      shift(stream_in, stream_out);
      read_dut_state(loaded);
      mismatches += compare_state("order", loaded, expected);
    end
    result("order", mismatches, $sformatf("in %0d loads", code_bits));

    // Give the macros of both netlists the same contents, then load a random
    // state, which must leave the macros untouched
    preset_memories();
    for (int flop = 0; flop < FLOPS; flop++) begin
      expected[flop] = 1'($urandom);
    end
    load_stream(expected, stream_in);
    shift(stream_in, stream_out);
    read_dut_state(loaded);
    result("load", compare_state("load", loaded, expected), "");
    result("macros kept while shifting", memory_mismatches(), "words differ");

    // Load the same state into the reference through its D inputs
    dut_clocks_on = 1'b0;
    reference_clocks_on = 1'b1;
    reference_load = loaded;
    force_reference_state();
    stream_in = new[1];
    stream_in[0] = '0;
    shift(stream_in, stream_out);
    release_reference_state();
    read_reference_state(reference_captured);
    result("reference load", compare_state("reference load", reference_captured, loaded), "");

    // Capture once in both netlists, with scan_en low
    dut_clocks_on = 1'b1;
    set_scan_en(1'b0, 1'b0);
    shift(stream_in, stream_out);
    read_dut_state(captured);
    read_reference_state(reference_captured);
    changed = 0;
    unknown = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      changed += captured[flop] !== loaded[flop];
      unknown += $isunknown(captured[flop]);
    end
    result("capture against reference", compare_state("capture", captured, reference_captured),
           $sformatf("(%0d flops changed, %0d unknown in both)", changed, unknown));
    result("capture changed flops", changed == 0, "");
    result("capture without unknowns", unknown, "flops unknown");

    // Unload and compare with the reference's capture
    reference_clocks_on = 1'b0;
    set_scan_en(1'b1, 1'b1);
    stream_in = new[MAX_LENGTH];
    foreach (stream_in[cycle]) begin
      stream_in[cycle] = 8'($urandom);
    end
    shift(stream_in, stream_out);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= CHAIN_LENGTH[chain]; position++) begin
        unloaded[flop_index(chain, position)] = stream_out[CHAIN_LENGTH[chain] - position][chain];
      end
    end
    result("unload against reference", compare_state("unload", unloaded, reference_captured), "");

    if (errors > 0) begin
      failed_checks++;
      failed_names = {failed_names, " protocol"};
    end
    if (failed_checks == 0) begin
      $display("SCAN SIM PASS");
      $finish;
    end
    $fatal(1, "SCAN SIM FAIL:%s", failed_names);
  end

endmodule
