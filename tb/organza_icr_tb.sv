// ORGANZA-ICR top-level testbench

`timescale 1ns/1ps

module organza_icr_tb;

  localparam int INPUT_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 8192;

  localparam realtime SAMPLE_PERIOD_NS = 20.0;
  localparam realtime TEST_PERIOD_NS = 20.0;
  localparam realtime SCAN_SETTLE_NS = 40.0;

  // The run case=shift shifts this many cycles and then decodes SHIFT_CASE.
  // Its power window starts once the longest chain holds random data.
  localparam int SHIFT_CYCLES = 2524;
  localparam int CHAIN_FILL_CYCLES = 1024;
  localparam string SHIFT_CASE = "nointerferer";

  // Keep the sample clock off the core clock's 10 ps grid so that no edges coincide
  localparam realtime SAMPLE_PHASE_NS = 3.333;

  localparam int FRAME_BEATS = 3072;
  localparam int RESET_CYCLES = 10;
  localparam realtime POWER_ON_RESET_NS = 1.0;
  localparam int READY_RISE_CYCLES = 8;

  // Assert a reset 9 ns before a sample edge, away from every clock edge
  localparam realtime RESET_SKEW_NS = 11.0;

  // Change the sample-side inputs after the falling edge. A change at the
  // rising edge itself can reach flip-flops behind the clock multiplexers
  // before they sample, and a register that samples on the wrong edge then
  // still sees the previous beat.
  localparam realtime SAMPLE_DRIVE_NS = 12.0;

  // Change m_axis_tready after the core clock's falling edge, likewise
  localparam real CORE_DRIVE_FRACTION = 0.6;

  // A core reset reaches the sample side through a two-flop synchronizer and
  // a register, so s_axis_tready must be low from the fifth sample edge on.
  // The whole handshake ends within 8 sample cycles.
  localparam int CORE_ACK_CYCLES = 4;
  localparam int CORE_SETTLE_CYCLES = 8;

  // A core_rst_n pulse that spans no sample edge is never seen by the
  // sample side, so it must not reset the core. The bench sends one only
  // between packets, with at most one frame not yet returned and the crossing
  // FIFO drained, so a block that did see it would drop no packet either.
  localparam int PULSE_DRAIN_CYCLES = 4;
  localparam realtime PULSE_START_NS = 4.0;
  localparam realtime PULSE_WIDTH_NS = 3.0;

  localparam int FRAME_CYCLE_LIMIT = 10000;
  localparam int FULL_PASSES = 4;

  // One desired detection (784 bits at one frame word every two cycles) and two
  // decoder iterations (512 circulants at one a cycle) take more than this
  localparam int PASS_CYCLES_MIN = 1000;

  // No legal pause exceeds one frame's decoding, so allow two
  localparam int WATCHDOG_CYCLES = 2 * FRAME_CYCLE_LIMIT;

  // Wait longer than one frame's decoding for words that should never come
  localparam int DRAIN_CYCLES = FRAME_CYCLE_LIMIT + 2000;

  // Clocks and resets. The resets are unknown until the first drive, as on a
  // tester after power-up.
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic test_clk0 = 1'b0;
  logic test_clk1 = 1'b0;
  logic test_clk2 = 1'b0;
  logic test_clk3 = 1'b0;
  logic core_rst_n = 1'bx;
  logic sample_rst_n = 1'bx;

  // Sample stream
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;

  // Result stream
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  // Test ports, held in functional mode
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
    .test_clk0     (test_clk0),
    .test_clk1     (test_clk1),
    .test_clk2     (test_clk2),
    .test_clk3     (test_clk3)
  );

  // Run settings
  string   case_name = "";
  int      duty_pct = 100;
  int      ready_pct = 100;
  int      seed = 1;
  bit      no_stall = 1'b0;
  int      extra_drops = 0;
  int      shift_cycles = 0;
  bit      reset_pulses = 1'b0;
  int      status_hold = 0;
  realtime core_period_ns = 7.14;

  // Case contents
  logic [21:0] input_words [INPUT_DEPTH];
  logic [35:0] expected_words [EXPECTED_DEPTH];
  int input_count = 0;
  int expected_count = 0;

  // Progress shared by the two clock domains
  bit      failed = 1'b0;
  bit      input_done = 1'b0;
  bit      reset_started = 1'b0;
  bit      core_reset_settled = 1'b0;
  bit      core_reset_held = 1'b0;
  int      progress = 0;
  int      out_index = 1;
  int      frames_in = 0;
  int      status_out = 0;
  int      hold_left = -1;
  realtime sample_edge_time = 0.0;
  realtime busy_from_ns = -1.0;
  realtime busy_to_ns = 0.0;
  bit      busy_window_set = 1'b0;

  // Desired detection of the second pass of frame 2, the highest-power stretch
  // of the workload. Its edges lie a fixed number of core cycles before the
  // frame's status packet (6,317 to 6,319 and 5,383 to 5,385 cycles in the
  // power sampling record), so the window is taken just inside them.
  localparam int PEAK_FRAME = 2;
  localparam int PEAK_FROM_CYCLES = 6316;
  localparam int PEAK_TO_CYCLES = 5386;
  realtime peak_from_ns = -1.0;
  realtime peak_to_ns = -1.0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL case %0s at %0.1f ns: %s", case_name, $realtime, message);
    end
    $finish;
  endtask

  // Read the run settings and the case
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    void'($value$plusargs("duty=%d", duty_pct));
    void'($value$plusargs("ready=%d", ready_pct));
    void'($value$plusargs("seed=%d", seed));
    no_stall = $test$plusargs("nostall");
    void'($value$plusargs("drops=%d", extra_drops));
    void'($value$plusargs("shift=%d", shift_cycles));
    reset_pulses = $test$plusargs("pulses");
    void'($value$plusargs("hold=%d", status_hold));
    if (case_name == "shift") begin
      case_name = SHIFT_CASE;
      if (shift_cycles == 0)
        shift_cycles = SHIFT_CYCLES;
    end
    void'($urandom(seed));

    input_words[0] = '0;
    expected_words[0] = '0;
    $readmemh($sformatf("tests/cases/%s/input.hex", case_name), input_words);
    $readmemh($sformatf("tests/cases/%s/expected.hex", case_name), expected_words);
    input_count = int'(input_words[0]);
    expected_count = int'(expected_words[0]);
    $display("case %0s: %0d input entries, %0d expected entries, duty %0d%%, ready %0d%%, seed %0d",
             case_name, input_count, expected_count, duty_pct, ready_pct, seed);
    if (reset_pulses)
      $display("short core_rst_n pulses between packets");
    if (status_hold > 0)
      $display("first status packet held back for %0d core cycles", status_hold);
    if (input_count == 0 || input_count + 2 * extra_drops >= INPUT_DEPTH)
      fail($sformatf("input.hex holds %0d entries", input_count));
    else if (expected_count == 0 || expected_count >= EXPECTED_DEPTH)
      fail($sformatf("expected.hex holds %0d entries", expected_count));
    else if (extra_drops > 0)
      add_drops();
  end

  // Put short configuration packets ahead of the first sample packet. Each is
  // dropped, so the first status packet counts them too.
  task automatic add_drops();
    int first = 0;
    int status = 0;
    bit packet_start = 1'b1;
    logic [15:0] count;

    for (int index = 1; index <= input_count && first == 0; index++) begin
      if (input_words[index][21:20] == 2'b00) begin
        if (packet_start && !input_words[index][17])
          first = index;
        packet_start = input_words[index][16];
      end
    end
    for (int index = 1; index + 1 <= expected_count && status == 0; index++)
      if (expected_words[index][33] && !expected_words[index - 1][33])
        status = index + 1;
    if (first == 0 || status == 0) begin
      fail("no sample packet or status packet to count extra drops against");
      return;
    end

    for (int index = input_count; index >= first; index--)
      input_words[index + 2 * extra_drops] = input_words[index];
    for (int packet = 0; packet < extra_drops; packet++) begin
      input_words[first + 2 * packet] = {4'b0000, 2'b10, 16'($urandom)};
      input_words[first + 2 * packet + 1] = {4'b0000, 2'b11, 16'($urandom)};
    end
    input_count += 2 * extra_drops;

    count = expected_words[status][15:0];
    count = 32'(count) + extra_drops > 32'hffff ? 16'hffff : count + 16'(extra_drops);
    expected_words[status][15:0] = count;
    $display("%0d two-beat configuration packets put before entry %0d, expected drop count %0d",
             extra_drops, first, count);
  endtask

  // Generate the core clock from the run's period
  initial begin
    realtime half;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    half = core_period_ns / 2.0;
    forever begin
      #(half) core_clk = ~core_clk;
    end
  end

  // Generate the sample clock
  initial begin
    #(SAMPLE_PHASE_NS);
    forever begin
      sample_edge_time = $realtime;
      sample_clk = 1'b1;
      #(SAMPLE_PERIOD_NS / 2.0);
      sample_clk = 1'b0;
      #(SAMPLE_PERIOD_NS / 2.0);
    end
  end

  // Generate the test clocks, rising at 0, 5, 10 and 15 ns of each cycle.
  // A stop lets the cycle finish, so that all four end low after test_clk3.
  bit test_clocks_run = 1'b1;
  bit test_clocks_stopped = 1'b0;

  initial forever begin
    if (test_clocks_run) begin
      test_clk0 = 1'b1;
      test_clk2 = 1'b0;
      #(TEST_PERIOD_NS / 4.0);
      test_clk1 = 1'b1;
      test_clk3 = 1'b0;
      #(TEST_PERIOD_NS / 4.0);
      test_clk0 = 1'b0;
      test_clk2 = 1'b1;
      #(TEST_PERIOD_NS / 4.0);
      test_clk1 = 1'b0;
      test_clk3 = 1'b1;
      #(TEST_PERIOD_NS / 4.0);
    end else begin
      test_clk2 = 1'b0;
      #(TEST_PERIOD_NS / 4.0);
      test_clk3 = 1'b0;
      test_clocks_stopped = 1'b1;
      wait (test_clocks_run);
      test_clocks_stopped = 1'b0;
    end
  end

  // Change the test controls only with the test clocks stopped low, and let
  // them settle before the clocks restart with test_clk0
  task automatic set_test_controls(input bit mode, input bit enable);
    test_clocks_run = 1'b0;
    wait (test_clocks_stopped);
    test_mode = mode;
    scan_en = enable;
    #(SCAN_SETTLE_NS);
    test_clocks_run = 1'b1;
  endtask

  // Shift random data through the scan chains, with scan_in applied at 19 ns
  // of each test clock cycle
  task automatic shift_random(input int cycles);
    $display("shifting %0d cycles from %0.1f ns", cycles, $realtime);
    set_test_controls(1'b1, 1'b1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge test_clk3);
      if (cycle == CHAIN_FILL_CYCLES || (cycle == 0 && cycles <= CHAIN_FILL_CYCLES))
        busy_from_ns = $realtime;
      #(TEST_PERIOD_NS / 4.0 - 1.0);
      scan_in = 8'($urandom);
    end
    @(posedge test_clk3);
    busy_to_ns = $realtime;
    busy_window_set = 1'b1;
    set_test_controls(1'b0, 1'b0);
    scan_in = '0;
    $display("shifting done at %0.1f ns", $realtime);
  endtask

  // Input driver

  int  entry = 1;
  int  beats_in_packet = 0;
  int  packets_in = 0;
  int  resets_done = 0;
  int  ready_wait = -1;
  int  pulses_sent = 0;
  int  pulsed_entry = 0;

  function automatic bit is_marker(input int index);
    return input_words[index][21] | input_words[index][20];
  endfunction

  // Drive noise while idle, so that the data path must look at tvalid
  task automatic go_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 16'($urandom);
    s_axis_tlast = 1'($urandom);
    s_axis_tuser = 1'($urandom);
  endtask

  task automatic offer(input int index);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = input_words[index][15:0];
    s_axis_tlast = input_words[index][16];
    s_axis_tuser = input_words[index][17];
  endtask

  function automatic bit at_core_marker();
    return out_index <= expected_count && expected_words[out_index][35];
  endfunction

  // Hold one or both resets for RESET_CYCLES full sample cycles. The task
  // returns just after the edge where the resets are released.
  task automatic hold_reset(input bit core, input bit sample, input int next);
    string kind;
    bit power_on;
    kind = core && sample ? "full" : core ? "core" : "sample";
    power_on = !reset_started;
    $display("%0s reset at %0.1f ns after %0d packets", kind, $realtime, packets_in);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_held = 1'b1;
    end
    if (sample)
      sample_rst_n = 1'b0;
    reset_started = 1'b1;
    progress++;

    // Judge the power-on reset from its second sample edge. A register whose
    // reset is low from time zero sees no falling edge in simulation and takes
    // its reset value only at its first clock edge, which silicon does at once.
    // The falling-edge check below still covers the first cycle.
    for (int cycle = 1; cycle <= RESET_CYCLES + 1; cycle++) begin
      @(posedge sample_clk);
      if (s_axis_tready && (sample || cycle > CORE_ACK_CYCLES) && !(power_on && cycle == 1))
        fail($sformatf("s_axis_tready high in sample cycle %0d of a reset", cycle));
      if (core && cycle == CORE_SETTLE_CYCLES) begin
        core_reset_settled = 1'b1;

        // Offer the next beat while the sample side is live but held off
        if (!sample && next <= input_count && !is_marker(next)) begin
          #(SAMPLE_DRIVE_NS);
          offer(next);
        end
      end
    end

    #(SAMPLE_DRIVE_NS);
    core_reset_settled = 1'b0;
    core_rst_n = 1'b1;
    core_reset_held = 1'b0;
    sample_rst_n = 1'b1;
    resets_done++;
    ready_wait = 0;
    beats_in_packet = 0;
    progress++;
  endtask

  // Pulse core_rst_n low between two sample edges. The task starts and
  // returns at the drive time after a sample edge.
  task automatic pulse_core_reset();
    go_idle();
    repeat (PULSE_DRAIN_CYCLES) @(posedge sample_clk);
    #(PULSE_START_NS);
    core_rst_n = 1'b0;
    #(PULSE_WIDTH_NS);
    core_rst_n = 1'b1;
    pulses_sent++;
    #(SAMPLE_DRIVE_NS - PULSE_START_NS - PULSE_WIDTH_NS);
  endtask

  function automatic bit pulse_due();
    return reset_pulses && beats_in_packet == 0 && ready_wait < 0 && pulsed_entry != entry
           && entry <= input_count && !is_marker(entry) && frames_in - status_out <= 1;
  endfunction

  initial begin
    go_idle();
    #(POWER_ON_RESET_NS);

    // Hold both resets off while the chains shift
    if (shift_cycles > 0) begin
      core_rst_n = 1'b1;
      sample_rst_n = 1'b1;
      shift_random(shift_cycles);
    end
    hold_reset(1'b1, 1'b1, 1);

    forever begin
      // Offer the next entry at once after a reset, else at the chosen duty
      if (ready_wait == 0 || $urandom_range(99) < duty_pct) begin
        while (entry <= input_count && is_marker(entry)) begin
          go_idle();

          // Let every output before a core reset come out first
          do begin
            @(posedge sample_clk);
            if (input_words[entry][21] && out_index > expected_count)
              fail("expected.hex has no marker for the core reset in input.hex");
          end while (input_words[entry][21] && !at_core_marker());

          #(RESET_SKEW_NS);
          hold_reset(input_words[entry][21], input_words[entry][20], entry + 1);
          entry++;
        end
        if (entry > input_count)
          break;
        if (pulse_due()) begin
          pulsed_entry = entry;
          pulse_core_reset();
        end
        offer(entry);
      end else begin
        go_idle();
      end

      // Wait for the beat to be taken
      do begin
        @(posedge sample_clk);
        // A rise at the eighth edge after the release shows at the ninth
        if (ready_wait >= 0) begin
          if (s_axis_tready)
            ready_wait = -1;
          else if (++ready_wait > READY_RISE_CYCLES + 1)
            fail($sformatf("s_axis_tready did not rise within %0d sample cycles after a reset",
                           READY_RISE_CYCLES));
        end else if (no_stall && s_axis_tvalid && !s_axis_tready) begin
          fail("s_axis_tready low in a run that must never see backpressure");
        end
      end while (s_axis_tvalid && !s_axis_tready);

      // Account for a beat taken
      if (s_axis_tvalid) begin
        progress++;
        beats_in_packet++;
        if (s_axis_tlast) begin
          packets_in++;
          $display("input packet %0d taken at %0.1f ns: %0d beats, %0s",
                   packets_in, $realtime, beats_in_packet, s_axis_tuser ? "configuration" : "samples");
          if (!s_axis_tuser && !busy_window_set && busy_from_ns < 0.0)
            busy_from_ns = $realtime;
          if (!s_axis_tuser && beats_in_packet == FRAME_BEATS)
            frames_in++;
          beats_in_packet = 0;
        end
        entry++;
      end
      #(SAMPLE_DRIVE_NS);
    end

    go_idle();
    input_done = 1'b1;
    $display("input done at %0.1f ns: %0d packets, %0d core_rst_n pulses", $realtime, packets_in, pulses_sent);
  end

  // Sample-side checks

  always @(posedge sample_clk) begin
    if (reset_started && s_axis_tvalid && s_axis_tready && (!sample_rst_n || !core_rst_n))
      fail("beat taken while a reset is asserted");
    if (reset_started && !core_reset_held && !core_rst_n)
      fail("core_rst_n pulse reached a sample edge");
  end

  always @(negedge sample_clk) begin
    if (reset_started && !sample_rst_n && s_axis_tready)
      fail("s_axis_tready high during the sample reset");
  end

  always @(s_axis_tready) begin
    if (reset_started && sample_rst_n && $realtime != sample_edge_time)
      fail("s_axis_tready changed away from a sample clock edge");
  end

  // Output checker

  int        packet_word = 0;
  int        packets_out = 0;
  int        status_passes = 0;
  int        frame_cycles_max = 0;
  int        frames_full = 0;
  bit        held = 1'b0;
  logic [33:0] held_word = '0;
  int        last_progress = 0;
  int        idle_cycles = 0;
  int        drain = 0;

  task automatic take_word();
    logic [35:0] expected;
    logic [33:0] got;
    int cycles;

    got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (out_index > expected_count)
      fail($sformatf("word %0d beyond the %0d expected: got %09h", out_index - 1,
                     expected_count, got));
    expected = expected_words[out_index];
    if (expected[35])
      fail($sformatf("word %0d before the core reset: expected none, got %09h",
                     out_index - 1, got));

    // Compare all but the cycle count of status word 3
    if (expected[33] && packet_word == 3) begin
      if (got[33:16] != expected[33:16])
        fail($sformatf("word %0d (packet %0d word %0d): expected %09h got %09h",
                       out_index - 1, packets_out, packet_word, expected[33:0], got));
      cycles = int'(got[15:0]);
      if (cycles > frame_cycles_max)
        frame_cycles_max = cycles;
      if (status_passes == FULL_PASSES && cycles > FRAME_CYCLE_LIMIT)
        fail($sformatf("word %0d: frame took %0d cycles for %0d passes, limit %0d",
                       out_index - 1, cycles, status_passes, FRAME_CYCLE_LIMIT));
      if (cycles < status_passes * PASS_CYCLES_MIN)
        fail($sformatf("word %0d: frame took only %0d cycles for %0d passes",
                       out_index - 1, cycles, status_passes));
      if (status_passes == FULL_PASSES)
        frames_full++;
    end else if (got != expected[33:0]) begin
      fail($sformatf("word %0d (packet %0d word %0d): expected %09h got %09h",
                     out_index - 1, packets_out, packet_word, expected[33:0], got));
    end

    if (expected[33] && packet_word == 0)
      status_passes = int'(got[18:16]);

    if (expected[32] && !expected[33] && status_hold > 0 && hold_left < 0) begin
      hold_left = status_hold;
      $display("holding the status packet from %0.1f ns", $realtime);
    end

    if (expected[32]) begin
      if (expected[33]) begin
        status_out++;
        if (status_out == PEAK_FRAME + 1) begin
          peak_from_ns = $realtime - PEAK_FROM_CYCLES * core_period_ns;
          peak_to_ns = $realtime - PEAK_TO_CYCLES * core_period_ns;
        end
        $display("status packet at %0.1f ns: frame %0d, %0d passes, %0d unsatisfied, %0d dropped, %0d cycles",
                 $realtime, status_field(0, 0, 16), status_passes, status_field(0, 20, 10),
                 status_field(1, 0, 16), got[15:0]);
      end
      packets_out++;
      packet_word = 0;
    end else begin
      packet_word++;
    end

    out_index++;
    progress++;
    if (!busy_window_set)
      busy_to_ns = $realtime;
  endtask

  // Read a field of an earlier word of the status packet being taken
  function automatic int status_field(input int word, input int low, input int width);
    logic [31:0] data;
    data = expected_words[out_index - packet_word + word][31:0];
    return int'((data >> low) & ((32'd1 << width) - 32'd1));
  endfunction

  // Drive m_axis_tready, low throughout a status hold
  always @(posedge core_clk) begin
    bit ready;
    #(CORE_DRIVE_FRACTION * core_period_ns);
    ready = $urandom_range(99) < ready_pct;
    if (hold_left > 0)
      hold_left--;
    m_axis_tready = ready && hold_left <= 0;
  end

  always @(posedge core_clk) begin
    if (reset_started && core_reset_held) begin
      // Pass the core-reset marker; the outputs before it are all in
      if (at_core_marker()) begin
        out_index++;
        packet_word = 0;
      end
      if (core_reset_settled && m_axis_tvalid)
        fail("m_axis_tvalid high during the core reset");
      held = 1'b0;
    end else if (reset_started) begin
      // Hold data stable while a word waits
      if (held && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_word))
        fail($sformatf("word %0d changed while waiting: was %09h, now valid %0d %09h",
                       out_index - 1, held_word, m_axis_tvalid,
                       {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
      if (m_axis_tvalid && m_axis_tready)
        take_word();
      held = m_axis_tvalid && !m_axis_tready;
      held_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end

    // Stop a run that makes no progress
    if (progress != last_progress) begin
      last_progress = progress;
      idle_cycles = 0;
    end else if (++idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("no progress for %0d core cycles: input entry %0d of %0d, output word %0d of %0d",
                     WATCHDOG_CYCLES, entry, input_count, out_index - 1, expected_count));
    end

    // Finish after a quiet drain once everything is in
    if (input_done && out_index > expected_count && !failed) begin
      if (++drain > DRAIN_CYCLES) begin
        $display("%0d output packets, %0d resets, %0d frames of %0d passes",
                 packets_out, resets_done, frames_full, FULL_PASSES);
        $display("FIGURE frame_cycles %0d", frame_cycles_max);
        $display("FIGURE busy_from_ns %0d", longint'(busy_from_ns));
        $display("FIGURE busy_to_ns %0d", longint'(busy_to_ns));
        if (peak_from_ns >= 0.0) begin
          $display("FIGURE peak_from_ns %0d", longint'(peak_from_ns));
          $display("FIGURE peak_to_ns %0d", longint'(peak_to_ns));
        end
        $display("BENCH PASS");
        $finish;
      end
    end
  end

endmodule
