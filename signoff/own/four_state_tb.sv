// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime SAMPLE_PERIOD_NS = 20.0;

  // Keep the sample clock off the core clock's edges
  localparam realtime SAMPLE_PHASE_NS = 3.333;

  localparam int RESET_CYCLES = 10;

  // s_axis_tready rises 8 or 9 sample edges after the release
  localparam int READY_CYCLES = 12;

  localparam int RUN_CYCLES = 1500;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic sample_rst_n = 1'b1;
  realtime core_period_ns = 7.14;

  // Streams
  logic [15:0] s_axis_tdata;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  // Test ports, in functional mode
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  organza_icr dut (
    .sample_clk    (sample_clk),
    .sample_rst_n  (sample_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .test_clk0     (1'b0),
    .test_clk1     (1'b0),
    .test_clk2     (1'b0),
    .test_clk3     (1'b0)
  );

  // Run settings
  string skip_reset = "none";
  bit    known_idle = 1'b0;
  bit    checking = 1'b0;
  int    checks = 0;

  // Leave scan_out out of the controls. In a stitched netlist it follows the
  // last flop of its chain, a data register that may hold an SRAM's unwritten
  // word, and the scan simulation checks it in the test modes.
  wire [3:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser};

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(s_axis_tready)) names = {names, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid)) names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast)) names = {names, " m_axis_tlast"};
    if ($isunknown(m_axis_tuser)) names = {names, " m_axis_tuser"};
    return names;
  endfunction

  task automatic fail(input string message);
    $display("FOUR STATE FAIL at %0.3f ns: %s", $realtime, message);
    $error("four-state check failed");
    $finish;
  endtask

  // Generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(SAMPLE_PHASE_NS);
    forever begin
      sample_clk = 1'b1;
      #(SAMPLE_PERIOD_NS / 2.0);
      sample_clk = 1'b0;
      #(SAMPLE_PERIOD_NS / 2.0);
    end
  end

  // Drive unknown data while tvalid is low, unless asked for known values.
  // Invalid beats must not reach any control output.
  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    if (known_idle) begin
      s_axis_tdata = 16'($urandom);
      s_axis_tlast = 1'($urandom);
      s_axis_tuser = 1'($urandom);
    end else begin
      s_axis_tdata = 'x;
      s_axis_tlast = 1'bx;
      s_axis_tuser = 1'bx;
    end
  endtask

  always @(negedge sample_clk) drive_idle();

  // Change m_axis_tready and scan_in away from the core clock's edges
  always @(negedge core_clk) begin
    m_axis_tready <= 1'($urandom);
    scan_in <= 8'($urandom);
  end

  // Check every control output at each falling edge of both clocks
  always @(negedge core_clk or negedge sample_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(controls))
        fail($sformatf("unknown after reset:%s", unknown_outputs()));
    end
  end

  // Reset both domains, release, and run
  initial begin
    static int seed = 1;
    static int ready_cycle = 0;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("skip_reset=%s", skip_reset));
    known_idle = $test$plusargs("known_idle");
    void'($urandom(seed));
    if (!(skip_reset inside {"none", "core", "sample"}))
      fail($sformatf("+skip_reset=%s, expected none, core or sample", skip_reset));
    drive_idle();
    $display("four-state: seed %0d, core period %0.3f ns, resets held: %s, idle data %s",
             seed, core_period_ns, skip_reset == "none" ? "both" : skip_reset == "core" ? "sample only" : "core only",
             known_idle ? "random" : "unknown");

    #1.0;
    if (skip_reset != "core")
      core_rst_n = 1'b0;
    if (skip_reset != "sample")
      sample_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge sample_clk);
    #(SAMPLE_PERIOD_NS / 4.0);
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    checking = 1'b1;
    $display("four-state: resets released at %0.1f ns, checking from here", $realtime);

    // The input side must come up, so that a design held in reset is not taken for a clean one
    while (s_axis_tready !== 1'b1) begin
      @(posedge sample_clk);
      #1.0;
      if (++ready_cycle > READY_CYCLES)
        fail($sformatf("s_axis_tready not high within %0d sample cycles of the release", READY_CYCLES));
    end
    $display("four-state: s_axis_tready high from sample edge %0d after the release", ready_cycle);

    repeat (RUN_CYCLES) @(posedge core_clk);
    #1.0;
    $display("four-state: %0d checks of the control outputs, none unknown", checks);
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
