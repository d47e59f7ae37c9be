// Input unit testbench

`timescale 1ns / 1ps

module input_unit_tb;

  localparam int FRAME_BEATS = 3072;
  localparam int FRAME_WORDS = 768;
  localparam logic [36:0] CONFIG_RESET = {1'b1, 16'h0040, 16'h0040, 1'b1, 3'd4};

  // Clocks, asynchronous to each other
  realtime sample_half = 10.0ns;
  realtime core_half = 3.571ns;
  logic sample_clk = 1'b0;
  logic clk = 1'b0;

  // Pins and the top-level reset synchronizers
  logic        sample_rst_pin_n = 1'b0;
  logic        core_rst_pin_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        sample_rst_n;
  logic        rst_n;
  logic        core_reset_request_n;
  logic [15:0] s_axis_tdata = 16'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;

  // Bank interface
  logic        fill_bank;
  logic        fill_bank_free;
  logic        process_bank;
  logic        fill_write;
  logic [9:0]  fill_word;
  logic [63:0] fill_data;
  logic        frame_ready;
  logic [36:0] frame_config;
  logic        packet_dropped;

  reset_sync sample_reset (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_pin_n),
    .test_mode (test_mode),
    .rst_n_out (sample_rst_n)
  );

  reset_sync core_reset (
    .clk       (clk),
    .rst_n_in  (core_reset_request_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  input_unit dut (
    .sample_clk           (sample_clk),
    .sample_rst_n         (sample_rst_n),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .core_rst_n           (core_rst_pin_n),
    .test_mode            (test_mode),
    .core_reset_request_n (core_reset_request_n),
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .fill_bank            (fill_bank),
    .fill_bank_free       (fill_bank_free),
    .fill_write           (fill_write),
    .fill_word            (fill_word),
    .fill_data            (fill_data),
    .frame_ready          (frame_ready),
    .frame_config         (frame_config),
    .packet_dropped       (packet_dropped)
  );

  int errors = 0;
  int seed = 1;
  string test_name = "packets";

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  always #(sample_half) sample_clk = ~sample_clk;

  initial begin
    // Offset the core clock by a random phase
    #(real'($urandom_range(7000)) * 1ps);
    forever #(core_half) clk = ~clk;
  end

  // Sample values of packet `id`, beat `index`
  function automatic logic [15:0] sample_value(input int id, input int index);
    logic [31:0] mix;
    mix = (id * 32'h9E3779B1) ^ (index * 32'h85EBCA6B);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return mix[15:0];
  endfunction

  // ------------------------------------------------------------------
  // Source: a queue of beats, each tagged with its packet
  typedef struct {
    int          packet;
    logic [15:0] data;
    logic        user;
    logic        last;
  } beat_t;

  beat_t   stream [$];
  realtime last_taken_time = 0;
  realtime first_taken_time = 0;
  int    packet_count = 0;
  int    valid_percent = 100;
  logic  source_abort = 1'b0;
  logic  offer_now = 1'b0;
  int    accepted_beats = 0;

  task automatic push_packet(input int length, input logic user, input int mixed_at,
                             input logic [15:0] first_word, input logic [15:0] second_word,
                             input logic [15:0] third_word);
    int id;
    id = packet_count;
    packet_count++;
    for (int index = 0; index < length; index++) begin
      beat_t beat;
      beat.packet = id;
      beat.user = (index == mixed_at) ? !user : user;
      beat.last = index == length - 1;
      if (user) begin
        beat.data = index == 0 ? first_word : index == 1 ? second_word : index == 2 ? third_word
                    : sample_value(id, index);
      end else begin
        beat.data = sample_value(id, index);
      end
      stream.push_back(beat);
    end
  endtask

  task automatic push_frame(input int length = FRAME_BEATS, input int mixed_at = -1);
    push_packet(length, 1'b0, mixed_at, 16'd0, 16'd0, 16'd0);
  endtask

  task automatic push_config(input logic [2:0] passes, input logic interferer,
                             input logic [15:0] seed_desired, input logic [15:0] seed_interferer,
                             input int length = 3, input int mixed_at = -1);
    push_packet(length, 1'b1, mixed_at, {12'h5A5, interferer, passes}, seed_desired, seed_interferer);
  endtask

  // Drop the rest of the packet being sent, as a source would after a reset
  task automatic abort_packet();
    if (stream.size() > 0 && open_length > 0) begin
      int id;
      id = stream[0].packet;
      while (stream.size() > 0 && stream[0].packet == id) begin
        void'(stream.pop_front());
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Reference: the packets accepted at the port, judged in input order
  typedef struct {
    int          packet;
    logic [36:0] config_bits;
    int          drops;
  } handover_t;

  handover_t  expected [$];
  logic [36:0] model_config = CONFIG_RESET;
  int          model_drops = 0;
  int          open_packet = -1;
  int          open_length = 0;
  logic        open_user = 1'b0;
  logic        open_mixed = 1'b0;
  logic [15:0] open_words [3];
  int          packets_good = 0;
  int          packets_bad = 0;

  task automatic model_accept(input beat_t beat);
    if (open_length == 0) begin
      open_packet = beat.packet;
      open_user = beat.user;
      open_mixed = 1'b0;
    end else if (beat.user != open_user) begin
      open_mixed = 1'b1;
    end
    if (open_length < 3) begin
      open_words[open_length] = beat.data;
    end
    open_length++;
    if (beat.last) begin
      if (!open_mixed && !open_user && open_length == FRAME_BEATS) begin
        handover_t entry;
        entry.packet = open_packet;
        entry.config_bits = model_config;
        entry.drops = model_drops;
        expected.push_back(entry);
        model_config[36] = 1'b0;
        model_drops = 0;
        packets_good++;
      end else if (!open_mixed && open_user && open_length == 3
                   && open_words[0][2:0] >= 3'd1 && open_words[0][2:0] <= 3'd4) begin
        model_config = {1'b1, open_words[2], open_words[1], open_words[0][3:0]};
        packets_good++;
      end else begin
        model_drops++;
        packets_bad++;
      end
      open_length = 0;
    end
  endtask

  // Present beats; a held beat stays until taken or the source aborts
  always @(posedge sample_clk) begin
    logic taken;
    taken = s_axis_tvalid && s_axis_tready;
    if (taken) begin
      if (stream[0].last) last_taken_time = $realtime;
      if (open_length == 0) first_taken_time = $realtime;
      model_accept(stream[0]);
      void'(stream.pop_front());
      accepted_beats++;
    end
    if (source_abort) begin
      s_axis_tvalid <= 1'b0;
    end else if (!(s_axis_tvalid && !taken)) begin
      if (stream.size() > 0 && (offer_now || $urandom_range(99) < valid_percent)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= stream[0].data;
        s_axis_tuser <= stream[0].user;
        s_axis_tlast <= stream[0].last;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // A sample reset drops the packet in flight; a core reset forgets everything
  task automatic model_sample_reset();
    if (open_length > 0) begin
      model_drops++;
    end
    open_length = 0;
  endtask

  task automatic model_core_reset();
    open_length = 0;
    model_config = CONFIG_RESET;
    model_drops = 0;
    expected.delete();
  endtask

  // ------------------------------------------------------------------
  // Pass sequencer model and frame banks
  logic [63:0] bank_words [2][FRAME_WORDS];
  logic        store_fill_bank;
  logic        store_process_bank;
  logic        bank_full [2];
  logic        handed;
  logic        processing;
  int          hold_cycles = 200;
  int          hold_left;
  int          free_delay;
  int          drops_seen = 0;
  int          frames_seen = 0;
  int          backpressure_events = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      process_bank <= 1'b1;
      fill_bank_free <= 1'b1;
      handed <= 1'b0;
      processing <= 1'b0;
      hold_left <= 0;
      free_delay <= 0;
      store_fill_bank <= 1'b0;
      store_process_bank <= 1'b1;
      bank_full[0] <= 1'b0;
      bank_full[1] <= 1'b0;
    end else begin
      store_fill_bank <= fill_bank;
      store_process_bank <= process_bank;
      if (fill_write) begin
        if (fill_word > 10'd767) fail($sformatf("fill write to word %0d", fill_word));
        if (store_fill_bank == store_process_bank) fail("fill write into the bank being processed");
        if (bank_full[store_fill_bank]) fail("fill write into a bank already handed over");
        bank_words[store_fill_bank][fill_word % FRAME_WORDS] <= fill_data;
      end
      if (frame_ready) begin
        bank_full[store_fill_bank] <= 1'b1;
      end
      if (frame_ready) begin
        handed <= 1'b1;
        free_delay <= $urandom_range(1, 40);
      end
      if (free_delay == 1) begin
        fill_bank_free <= 1'b0;
      end
      if (free_delay != 0) begin
        free_delay <= free_delay - 1;
      end
      if (processing) begin
        if (hold_left == 0) begin
          processing <= 1'b0;
        end else begin
          hold_left <= hold_left - 1;
        end
      end else if (handed && free_delay == 0 && !fill_bank_free) begin
        bank_full[!fill_bank] <= 1'b0;
        fill_bank <= !fill_bank;
        process_bank <= fill_bank;
        fill_bank_free <= 1'b1;
        handed <= 1'b0;
        processing <= 1'b1;
        hold_left <= hold_cycles;
      end
    end
  end

  // Check each handed-over frame against the reference, two cycles on
  logic        check_due [3];
  logic        check_bank;
  int          check_drops;

  always @(posedge clk) begin
    check_due[2] = check_due[1];
    check_due[1] = check_due[0];
    check_due[0] = rst_n && frame_ready;
    if (check_due[0]) begin
      check_bank = store_fill_bank;
      check_drops = drops_seen;
      drops_seen = 0;
    end
    if (rst_n && packet_dropped) begin
      drops_seen++;
    end
    if (check_due[2]) begin
      check_frame(check_bank, check_drops);
    end
  end

  // The restart window test judges configuration and drops itself
  logic        loose_check = 1'b0;
  logic [36:0] seen_config;
  int          seen_drops;

  task automatic check_frame(input logic bank, input int drops);
    handover_t entry;
    int        mismatches;
    frames_seen++;
    if (expected.size() == 0) begin
      fail("frame handed over that the reference does not expect");
      return;
    end
    entry = expected.pop_front();
    mismatches = 0;
    for (int word = 0; word < FRAME_WORDS; word++) begin
      logic [63:0] want;
      want = {sample_value(entry.packet, 4 * word + 3), sample_value(entry.packet, 4 * word + 2),
              sample_value(entry.packet, 4 * word + 1), sample_value(entry.packet, 4 * word)};
      if (bank_words[bank][word] !== want) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("frame of packet %0d has %0d wrong words", entry.packet, mismatches));
    end
    seen_config = frame_config;
    seen_drops = drops;
    if (loose_check) begin
      $display("%t frame of packet %0d, configuration %h, %0d drops before it", $realtime,
               entry.packet, frame_config, drops);
      return;
    end
    if (frame_config !== entry.config_bits) begin
      fail($sformatf("frame of packet %0d has configuration %h, expected %h", entry.packet,
                     frame_config, entry.config_bits));
    end
    if (drops != entry.drops) begin
      fail($sformatf("frame of packet %0d follows %0d drops, expected %0d", entry.packet,
                     drops, entry.drops));
    end
    $display("%t frame of packet %0d in bank %0d, configuration %h, %0d drops before it",
             $realtime, entry.packet, bank, frame_config, drops);
  endtask

  always @(negedge rst_n) begin
    drops_seen = 0;
  end

  // ------------------------------------------------------------------
  // Port rules
  realtime last_sample_edge = 0;
  int      ready_low_cycles = 0;

  always @(posedge sample_clk) begin
    last_sample_edge = $realtime;
    if (s_axis_tvalid && s_axis_tready) begin
      if (!sample_rst_n || !rst_n) begin
        fail("beat accepted while the input path is in reset");
      end
    end
    if (s_axis_tvalid && !s_axis_tready && stream.size() > 0 && sample_rst_n && rst_n) begin
      ready_low_cycles++;
    end
  end

  always @(s_axis_tready) begin
    if ($realtime != last_sample_edge && !(s_axis_tready == 1'b0 && !sample_rst_pin_n)) begin
      fail("s_axis_tready changed away from a sample_clk edge");
    end
  end

  logic ready_at_edge = 1'b0;

  always @(posedge sample_clk) begin
    ready_at_edge = s_axis_tready;
  end

  always @(negedge rst_n) begin
    if ($realtime > 0 && !test_mode && (s_axis_tready !== 1'b0 || ready_at_edge)) begin
      fail("core reset applied while s_axis_tready is high or just fell");
    end
    if ($realtime > 0 && core_rst_pin_n && !test_mode) begin
      fail("core reset applied without core_rst_n");
    end
  end

  always @(posedge sample_clk) begin
    if (!rst_n && s_axis_tready) begin
      fail("s_axis_tready high during the core reset");
    end
  end

  // Gray pointers move one bit at a time, but for a clear
  logic [4:0] write_gray_before = 5'd0;
  logic [4:0] read_gray_before = 5'd0;
  logic       write_clear_before = 1'b1;
  logic       read_clear_before = 1'b1;

  always @(posedge sample_clk) begin
    if (sample_rst_n && !write_clear_before && $countones(dut.fifo.write_gray ^ write_gray_before) > 1) begin
      fail("write pointer moved more than one Gray bit");
    end
    write_gray_before = dut.fifo.write_gray;
    write_clear_before = !sample_rst_n || dut.fifo.write_clear;
  end

  always @(posedge clk) begin
    if (rst_n && !read_clear_before && $countones(dut.fifo.read_gray ^ read_gray_before) > 1) begin
      fail("read pointer moved more than one Gray bit");
    end
    read_gray_before = dut.fifo.read_gray;
    read_clear_before = !rst_n || dut.fifo.read_clear;
  end

  // Count sample edges from a reset pin's release to the edge that raises tready
  int   release_edges = 0;
  int   worst_sample_release = 0;
  int   worst_core_release = 0;
  logic measuring_sample = 1'b0;
  logic measuring_core = 1'b0;

  always @(posedge sample_clk) begin
    if (measuring_sample || measuring_core) begin
      release_edges++;
    end
  end

  always @(negedge sample_clk) begin
    if ((measuring_sample || measuring_core) && s_axis_tready) begin
      if (measuring_sample && release_edges > worst_sample_release) worst_sample_release = release_edges;
      if (measuring_core && release_edges > worst_core_release) worst_core_release = release_edges;
      $display("%t s_axis_tready rose on sample edge %0d after the %s reset pin rose", $realtime,
               release_edges, measuring_sample ? "sample" : "core");
      measuring_sample = 1'b0;
      measuring_core = 1'b0;
    end
  end

  // Count sample edges from the core reset pin's fall to tready low and to the core reset
  int   fall_edges = 0;
  logic measuring_fall = 1'b0;
  logic ready_fell = 1'b0;

  always @(negedge core_rst_pin_n) begin
    if ($realtime > 0 && !test_mode) begin
      fall_edges = 0;
      measuring_fall = 1'b1;
      ready_fell = !s_axis_tready;
    end
  end

  always @(posedge sample_clk) begin
    if (measuring_fall) fall_edges++;
  end

  always @(negedge sample_clk) begin
    if (measuring_fall && !ready_fell && !s_axis_tready) begin
      ready_fell = 1'b1;
      $display("%t s_axis_tready fell on sample edge %0d after core_rst_n fell", $realtime, fall_edges);
    end
  end

  always @(negedge rst_n) begin
    if (measuring_fall) begin
      $display("%t core reset applied after sample edge %0d from the core_rst_n fall", $realtime, fall_edges);
      measuring_fall = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Scenario steps
  task automatic wait_sample(input int cycles);
    repeat (cycles) @(posedge sample_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_drained(input int extra = 400);
    int guard;
    guard = 0;
    while (stream.size() > 0 && guard < 2000000) begin
      @(posedge sample_clk);
      guard++;
    end
    if (stream.size() > 0) fail("source still holds beats");
    wait_core(extra + hold_cycles + 100);
  endtask

  task automatic wait_accepted(input int beats);
    int target;
    target = accepted_beats + beats;
    while (accepted_beats < target) @(posedge sample_clk);
  endtask

  task automatic pulse_sample_reset(input realtime length);
    @(posedge sample_clk);
    #(real'($urandom_range(19000)) * 1ps);
    sample_rst_pin_n = 1'b0;
    source_abort = 1'b1;
    abort_packet();
    model_sample_reset();
    #(length);
    source_abort = 1'b0;
    offer_now = 1'b1;
    sample_rst_pin_n = 1'b1;
    measuring_sample = 1'b1;
    release_edges = 0;
    check_first_offer();
  endtask

  task automatic pulse_core_reset(input int sample_cycles);
    @(posedge sample_clk);
    #(real'($urandom_range(19000)) * 1ps);
    core_rst_pin_n = 1'b0;
    wait_sample(2);
    source_abort = 1'b1;
    wait_sample(sample_cycles - 2);
    abort_packet();
    model_core_reset();
    #(real'($urandom_range(19000)) * 1ps);
    source_abort = 1'b0;
    offer_now = 1'b1;
    core_rst_pin_n = 1'b1;
    measuring_core = 1'b1;
    release_edges = 0;
    check_first_offer();
  endtask

  // Hold the restart flag's first synchronizer stage at its old value for one
  // more core edge, as a stage that resolves late would
  task automatic delay_running_sync();
    force dut.running_sync.stage1 = 1'b1;
    @(posedge clk);
    #(1ps);
    release dut.running_sync.stage1;
  endtask

  // Sample reset of an idle input path, with the restart flag one edge late
  task automatic pulse_sample_reset_late(input realtime length);
    @(posedge sample_clk);
    #(real'($urandom_range(19000)) * 1ps);
    if (dut.fifo.write_gray != dut.fifo.read_gray || !dut.reading) fail("input path not idle before the reset");
    sample_rst_pin_n = 1'b0;
    fork
      delay_running_sync();
    join_none
    model_sample_reset();
    #(length);
    sample_rst_pin_n = 1'b1;
  endtask

  // Sample reset at a given time after a beat was taken
  task automatic sample_reset_after(input realtime taken_time, input realtime delay);
    #(taken_time + delay - $realtime);
    sample_rst_pin_n = 1'b0;
    source_abort = 1'b1;
    abort_packet();
    model_sample_reset();
    #(30ns);
    source_abort = 1'b0;
    sample_rst_pin_n = 1'b1;
  endtask

  // Sweep the reset across the windows after a configuration packet's first
  // and last beats, and judge the next frame against the documented bounds
  task automatic restart_window_sweep();
    realtime core_period;
    logic [36:0] config_before;
    int kept = 0;
    int dropped = 0;
    int lost = 0;
    realtime dropped_latest = 0;
    realtime lost_latest = 0;
    core_period = 2 * core_half;
    for (int step = 1; step <= 50; step++) begin
      realtime delay;
      logic [15:0] mark;
      delay = step * core_period / 10.0;
      mark = 16'(step + 1);

      // Last beat: the packet is kept, or dropped and counted
      config_before = seen_config;
      push_config(3'd2, 1'b0, mark, 16'hA5A5);
      wait (stream.size() == 0);
      sample_reset_after(last_taken_time, delay);
      wait_sample(10);
      push_frame();
      wait_drained();
      if (seen_config[19:4] == mark && seen_drops == 0) begin
        kept++;
      end else if (seen_config[35:0] == config_before[35:0] && seen_drops == 1) begin
        dropped++;
        dropped_latest = delay;
        if (delay >= 3 * core_period) fail($sformatf("packet dropped with its last beat %.2f core cycles before the reset", delay / core_period));
      end else begin
        fail($sformatf("last beat %.2f core cycles before the reset: configuration %h, %0d drops", delay / core_period, seen_config, seen_drops));
      end

      // First beat: the packet is counted, or lost without a count
      config_before = seen_config;
      push_config(3'd3, 1'b0, mark, 16'h5A5A);
      wait (accepted_beats > 0 && open_length == 1);
      sample_reset_after(first_taken_time, delay);
      wait_sample(10);
      push_frame();
      wait_drained();
      if (seen_config[35:0] != config_before[35:0]) fail("configuration taken from a packet cut by a reset");
      if (seen_drops == 0) begin
        lost++;
        lost_latest = delay;
        if (delay >= 2 * core_period) fail($sformatf("packet lost without a count with its first beat %.2f core cycles before the reset", delay / core_period));
      end else if (seen_drops != 1) begin
        fail($sformatf("%0d drops after one cut packet", seen_drops));
      end
    end
    $display("FIGURE restart_window_kept %0d", kept);
    $display("FIGURE restart_window_dropped %0d", dropped);
    $display("FIGURE restart_window_lost %0d", lost);
    $display("FIGURE restart_window_dropped_latest %.1f", dropped_latest / core_period);
    $display("FIGURE restart_window_lost_latest %.1f", lost_latest / core_period);
  endtask

  // Sample reset 0.2 ns after the core edge that loads a configuration's last
  // beat into the FIFO's output register. A reset that reaches the FIFO's
  // entries can clear some bits of that entry ahead of the edge through a
  // skewed reset tree, so where an idle sample reset is seen to clear an entry,
  // bits 15:8 of the popped entry are cleared 0.2 ns before the edge.
  task automatic reset_at_load();
    logic [19:0] probe_before;
    logic [19:0] cleared;
    logic [36:0] config_before;
    logic        entries_reset;
    int          guard;

    // Does a sample reset reach the entries?
    push_config(3'd1, 1'b0, 16'h1111, 16'h2222);
    wait_drained();
    probe_before = dut.fifo.gen_entry[2].entry_value;
    sample_rst_pin_n = 1'b0;
    model_sample_reset();
    #(30ns);
    sample_rst_pin_n = 1'b1;
    entries_reset = probe_before != 20'd0 && dut.fifo.gen_entry[2].entry_value == 20'd0;
    $display("FIGURE reset_at_load_entries_reset %0d", entries_reset);
    wait_sample(10);

    // Earlier configuration, then the one whose last beat meets the reset
    push_config(3'd4, 1'b1, 16'h0040, 16'h0040);
    push_frame();
    wait_drained();
    config_before = seen_config;
    push_config(3'd4, 1'b1, 16'h1122, 16'h7F35);
    guard = 0;
    do begin
      @(posedge clk);
      #(2 * core_half - 0.2ns);
      guard++;
    end while (!(dut.fifo.pop && dut.fifo.read_pointer[3:0] == 4'd5) && guard < 1000);
    if (guard >= 1000) fail("entry 5 never popped");
    if (entries_reset) begin
      cleared = dut.fifo.gen_entry[5].entry_value & 20'hF00FF;
      force dut.fifo.gen_entry[5].entry_value = cleared;
    end
    #(0.4ns);
    if (dut.fifo.read_pointer[3:0] != 4'd6) fail("entry 5 not loaded at the expected edge");
    sample_rst_pin_n = 1'b0;
    model_sample_reset();
    #(30ns);
    if (entries_reset) release dut.fifo.gen_entry[5].entry_value;
    sample_rst_pin_n = 1'b1;
    wait_sample(10);
    push_frame();
    wait_drained();

    // Kept as sent, or dropped and counted with the earlier configuration kept
    if (seen_config[35:0] == {16'h7F35, 16'h1122, 1'b1, 3'd4} && seen_drops == 0) begin
      $display("FIGURE reset_at_load_outcome kept");
    end else if (seen_config[35:0] == config_before[35:0] && seen_drops == 1) begin
      $display("FIGURE reset_at_load_outcome dropped");
    end else begin
      fail($sformatf("configuration %h after %0d drops, sent %h", seen_config[35:0], seen_drops,
                     {16'h7F35, 16'h1122, 1'b1, 3'd4}));
    end
  endtask

  // The next packet's first beat is offered in the first cycle after the reset ends
  task automatic check_first_offer();
    @(posedge sample_clk);
    #(1ps);
    offer_now = 1'b0;
    if (stream.size() > 0 && !s_axis_tvalid) fail("no beat offered in the first cycle after the reset");
  endtask

  task automatic push_mixed_set();
    push_frame(100);
    push_frame(FRAME_BEATS + 28);
    push_frame(FRAME_BEATS, 1500);
    push_frame(1);
    push_config(3'd0, 1'b1, 16'h1111, 16'h2222);
    push_config(3'd5, 1'b1, 16'h1111, 16'h2222);
    push_config(3'd7, 1'b0, 16'h1111, 16'h2222);
    push_config(3'd2, 1'b0, 16'h3344, 16'h5566, 2);
    push_config(3'd2, 1'b0, 16'h3344, 16'h5566, 4);
    push_config(3'd2, 1'b0, 16'h3344, 16'h5566, 3, 1);
    push_config(3'd2, 1'b0, 16'h3344, 16'h5566, 1);
    push_frame(FRAME_BEATS - 1);
  endtask

  // ------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_mode = test_name == "test_mode";
    $timeformat(-9, 1, " ns", 12);
    $display("input unit test %s, seed %0d", test_name, seed);

    #(95ns);
    sample_rst_pin_n = 1'b1;
    #(real'($urandom_range(40000)) * 1ps);
    core_rst_pin_n = 1'b1;
    measuring_core = 1'b1;
    release_edges = 0;
    wait_sample(20);

    case (test_name)
      "packets": begin
        // Default configuration, then every kind of bad packet between good ones
        valid_percent = 80;
        push_frame();
        push_config(3'd2, 1'b0, 16'hF01E, 16'h7F80);
        push_frame();
        push_mixed_set();
        push_config(3'd1, 1'b1, 16'h0102, 16'h0304);
        push_frame();
        push_config(3'd4, 1'b0, 16'h0506, 16'h0708);
        push_config(3'd3, 1'b1, 16'h090A, 16'h0B0C);
        push_frame();
        push_frame();
        wait_drained();
      end
      "backpressure": begin
        // Full-rate input against slow banks: tready must fall and nothing is lost
        valid_percent = 100;
        hold_cycles = 30000;
        for (int frame = 0; frame < 4; frame++) begin
          push_frame();
        end
        push_config(3'd1, 1'b0, 16'h1234, 16'h5678);
        push_frame();
        wait_drained();
        if (ready_low_cycles < 1000) fail("no backpressure seen with both banks full");
        $display("%t tready held low for %0d offered beats", $realtime, ready_low_cycles);
      end
      "sample_reset": begin
        // Reset the sample side in mid-packet, between packets and under backpressure
        valid_percent = 90;
        push_frame();
        push_frame();
        wait_accepted(FRAME_BEATS + 1000);
        push_frame();
        pulse_sample_reset(37ns);
        wait_drained();
        push_config(3'd2, 1'b1, 16'h4455, 16'h6677);
        wait_drained();
        push_frame();
        pulse_sample_reset(3ns);
        wait_drained();
        hold_cycles = 40000;
        push_frame();
        push_frame();
        push_frame();
        push_frame();
        wait_accepted(3 * FRAME_BEATS + 12);
        wait_sample(200);
        push_frame();
        pulse_sample_reset(120ns);
        hold_cycles = 200;
        wait_drained(50000);
      end
      "late_sync": begin
        // Idle sample resets at several write pointers, each with the restart
        // flag's synchronizer one edge late: no packet is open, so the next
        // frame must follow no drop
        valid_percent = 100;
        for (int round = 1; round <= 6; round++) begin
          for (int packet = 0; packet < round; packet++) begin
            push_config(3'(1 + packet % 4), 1'b1, 16'(round), 16'(packet));
          end
          wait_drained();
          pulse_sample_reset_late(30ns);
          wait_sample(10);
          push_frame();
          wait_drained();
        end
        if (frames_seen != 6) fail($sformatf("%0d frames handed over, expected 6", frames_seen));
      end
      "restart_window", "reset_at_load": begin
        // The loss windows of a sample reset, in steps of a tenth of a core
        // cycle, or a sample reset just after the output register loads a
        // packet's last beat; each judges its frames itself
        valid_percent = 100;
        loose_check = 1'b1;
        push_frame();
        wait_drained();
        if (test_name == "restart_window") restart_window_sweep();
        else reset_at_load();
        loose_check = 1'b0;
        expected.delete();
      end
      "core_reset": begin
        // Reset the core alone in mid-packet, then at rest and under backpressure
        valid_percent = 100;
        push_config(3'd2, 1'b0, 16'h1357, 16'h2468);
        push_frame();
        push_frame(10);
        push_frame();
        wait_accepted(FRAME_BEATS + 3 + 10 + 1500);
        push_frame();
        pulse_core_reset(10);
        wait_drained();
        pulse_core_reset(8);
        push_frame(50);
        push_frame();
        pulse_core_reset(8);
        wait_drained();
        hold_cycles = 40000;
        push_frame();
        push_frame();
        push_frame();
        wait_accepted(2 * FRAME_BEATS + 100);
        wait_sample(100);
        push_frame();
        pulse_core_reset(12);
        hold_cycles = 200;
        wait_drained();
      end
      "random": begin
        // Random packets, gaps and bank hold times
        for (int round = 0; round < 24; round++) begin
          int choice;
          valid_percent = 30 + $urandom_range(70);
          hold_cycles = $urandom_range(20000);
          choice = $urandom_range(9);
          if (choice < 5) push_frame();
          else if (choice < 7) push_config(3'($urandom_range(7)), 1'($urandom_range(1)),
                                           16'($urandom), 16'($urandom), 2 + $urandom_range(2));
          else push_frame(1 + $urandom_range(FRAME_BEATS + 10), $urandom_range(1) ? -1
                          : $urandom_range(FRAME_BEATS - 1));
        end
        push_frame();
        wait_drained(25000);
      end
      "overlap": begin
        // Overlapping resets in both orders; the core must end up reset each time
        valid_percent = 100;
        push_config(3'd1, 1'b0, 16'h0A0B, 16'h0C0D);
        push_frame();
        wait_accepted(1500);
        core_rst_pin_n = 1'b0;
        wait_sample(5);
        source_abort = 1'b1;
        sample_rst_pin_n = 1'b0;
        abort_packet();
        model_core_reset();
        wait_sample(6);
        core_rst_pin_n = 1'b1;
        wait_sample(4);
        sample_rst_pin_n = 1'b1;
        wait_sample(1);
        source_abort = 1'b0;
        push_frame();
        wait_drained();
        if (frames_seen != 1) fail("the frame after the first overlap is missing");
        push_config(3'd3, 1'b1, 16'h1A1B, 16'h1C1D);
        push_frame();
        wait_accepted(1500);
        #(7ns);
        sample_rst_pin_n = 1'b0;
        source_abort = 1'b1;
        abort_packet();
        model_core_reset();
        wait_sample(3);
        core_rst_pin_n = 1'b0;
        #(1ns);
        if (rst_n !== 1'b0) fail("core reset not applied at once while the sample side is in reset");
        wait_sample(5);
        sample_rst_pin_n = 1'b1;
        wait_sample(6);
        core_rst_pin_n = 1'b1;
        wait_sample(1);
        source_abort = 1'b0;
        push_frame();
        wait_drained();
      end
      "slow_core": begin
        // A 5 MHz core clock: the handshake, not the clock ratio, must order the
        // restart. Each reset comes 40 beats (4 core cycles) into a packet, past
        // the window in which a packet's first beats can be lost without a count.
        valid_percent = 100;
        push_frame();
        wait_drained();
        core_half = 100ns;
        push_frame();
        wait_accepted(700);
        push_frame();
        pulse_sample_reset(30ns);
        @(posedge s_axis_tready);
        wait_sample(10);
        push_frame();
        wait_accepted(40);
        pulse_sample_reset(30ns);
        wait_accepted(500);
        push_frame();
        pulse_core_reset(10);
        @(posedge s_axis_tready);
        wait_sample(10);
        push_frame();
        wait_accepted(40);
        pulse_sample_reset(30ns);
        wait_accepted(FRAME_BEATS);
        core_half = 3.571ns;
        wait_drained();
      end
      "test_mode": begin
        // The tester drives both resets straight through
        push_config(3'd3, 1'b1, 16'h2143, 16'h6587);
        push_frame();
        push_frame();
        wait_drained();
        core_rst_pin_n = 1'b0;
        #(1ns);
        if (rst_n !== 1'b0 || core_reset_request_n !== 1'b0) fail("core reset pin does not reach the core in test mode");
        core_rst_pin_n = 1'b1;
        #(1ns);
        if (rst_n !== 1'b1) fail("core reset stays on after its pin in test mode");
        sample_rst_pin_n = 1'b0;
        #(1ns);
        if (sample_rst_n !== 1'b0) fail("sample reset pin does not reach the sample side in test mode");
        sample_rst_pin_n = 1'b1;
        model_core_reset();
        wait_sample(20);
        push_frame();
        wait_drained();
      end
      default: fail({"unknown test ", test_name});
    endcase

    wait_core(100);
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected frames never handed over", expected.size()));
    end
    if (errors == 0) begin
      $display("input unit test %s: %0d frames, %0d good and %0d bad packets judged, PASS",
               test_name, frames_seen, packets_good, packets_bad);
      $display("FIGURE release_sample_edges %0d", worst_sample_release);
      $display("FIGURE release_core_edges %0d", worst_core_release);
    end else begin
      $display("input unit test %s: %0d errors, FAIL", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(200ms);
    fail("watchdog");
    $finish;
  end

endmodule
