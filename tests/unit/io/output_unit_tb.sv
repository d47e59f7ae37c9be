// Output unit testbench

`timescale 1ns / 1ps

module output_unit_tb;

  localparam int FRAMES = 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [15:0]  status_frame = 16'd0;
  logic [2:0]   status_passes = 3'd0;
  logic         status_interferer = 1'b0;
  logic [9:0]   status_unsatisfied = 10'd0;
  logic [15:0]  status_dropped = 16'd0;
  logic [15:0]  status_gain_desired = 16'd0;
  logic [15:0]  status_gain_interferer = 16'd0;
  logic [15:0]  status_cycles = 16'd0;
  logic         word_read;
  logic [6:0]   word_address;
  logic         word_valid = 1'b0;
  logic [127:0] word_data = 128'd0;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         payload_done;
  logic         packet_done;

  output_unit dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .start                  (start),
    .status_frame           (status_frame),
    .status_passes          (status_passes),
    .status_interferer      (status_interferer),
    .status_unsatisfied     (status_unsatisfied),
    .status_dropped         (status_dropped),
    .status_gain_desired    (status_gain_desired),
    .status_gain_interferer (status_gain_interferer),
    .status_cycles          (status_cycles),
    .word_read              (word_read),
    .word_address           (word_address),
    .word_valid             (word_valid),
    .word_data              (word_data),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tready          (m_axis_tready),
    .m_axis_tlast           (m_axis_tlast),
    .m_axis_tuser           (m_axis_tuser),
    .payload_done           (payload_done),
    .packet_done            (packet_done)
  );

  always #(3.571ns) clk = ~clk;

  int    errors = 0;
  int    seed = 1;
  string test_name = "ready";
  int    ready_percent = 100;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // A-posteriori store: word 8c + j holds the LLRs of bits 128c + j + 8m in byte m
  logic [7:0] llr [1024];
  logic       llr_locked = 1'b0;
  logic       request = 1'b0;
  logic [6:0] request_address = 7'd0;

  function automatic logic [127:0] store_word(input int address);
    logic [127:0] word;
    for (int m = 0; m < 16; m++) begin
      word[8 * m +: 8] = llr[128 * (address / 8) + address % 8 + 8 * m];
    end
    return word;
  endfunction

  always @(posedge clk) begin
    word_valid <= request;
    word_data <= request ? store_word(int'(request_address)) : 128'(0);
    request = word_read;
    request_address = word_address;
    if (word_read && !llr_locked) fail("store read outside a frame's payload");
    if (word_read && word_address > 7'd63) fail("store read beyond the payload columns");
  end

  // Reference words of one frame
  logic [31:0] expected_words [36];

  task automatic new_frame(input int frame);
    for (int bit_index = 0; bit_index < 1024; bit_index++) begin
      llr[bit_index] = 8'($urandom_range(254) - 127);
    end
    status_frame = 16'($urandom);
    status_passes = 3'($urandom_range(1, 4));
    status_interferer = 1'($urandom);
    status_unsatisfied = 10'($urandom_range(512));
    status_dropped = 16'($urandom);
    status_gain_desired = 16'($urandom);
    status_gain_interferer = 16'($urandom);
    status_cycles = 16'($urandom);
    for (int word = 0; word < 32; word++) begin
      for (int i = 0; i < 32; i++) begin
        expected_words[word][i] = llr[32 * word + i][7];
      end
    end
    expected_words[32] = {2'd0, status_unsatisfied, status_interferer, status_passes, status_frame};
    expected_words[33] = {16'd0, status_dropped};
    expected_words[34] = {status_gain_interferer, status_gain_desired};
    expected_words[35] = {16'd0, status_cycles};
  endtask

  // Sink with random backpressure; check every word and the AXI hold rule
  int          word_count = 0;
  int          frame_count = 0;
  logic        held_valid = 1'b0;
  logic [33:0] held_beat;
  int          payload_done_due = -1;
  int          packet_done_due = -1;
  int          cycle = 0;
  int          start_cycle = 0;
  int          idle_cycles [$];

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (m_axis_tvalid) fail("tvalid during reset");
    end else begin
      if (held_valid && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat)) begin
        fail("stream word changed while waiting for tready");
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (payload_done !== (cycle == payload_done_due)) fail("payload_done out of place");
      if (packet_done !== (cycle == packet_done_due)) fail("packet_done out of place");
      if (m_axis_tvalid && m_axis_tready) begin
        if (word_count >= 36) begin
          fail("word beyond the status packet");
        end else begin
          if (m_axis_tdata !== expected_words[word_count]) begin
            fail($sformatf("frame %0d word %0d is %h, expected %h", frame_count, word_count, m_axis_tdata,
                           expected_words[word_count]));
          end
          if (m_axis_tuser !== (word_count >= 32)) fail($sformatf("word %0d has tuser %b", word_count, m_axis_tuser));
          if (m_axis_tlast !== (word_count == 31 || word_count == 35)) begin
            fail($sformatf("word %0d has tlast %b", word_count, m_axis_tlast));
          end
        end
        if (word_count == 31) payload_done_due = cycle + 1;
        if (word_count == 35) packet_done_due = cycle + 1;
        word_count++;
      end
    end
    m_axis_tready <= $urandom_range(99) < ready_percent;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    $display("output unit test %s, seed %0d", test_name, seed);
    ready_percent = test_name == "stalls" ? 40 : 100;

    #(20ns);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    for (int frame = 0; frame < FRAMES; frame++) begin
      new_frame(frame);
      word_count = 0;
      llr_locked = 1'b1;
      @(negedge clk);
      start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
      // Change the store and the status fields once the payload is out
      while (!payload_done) @(posedge clk);
      llr_locked = 1'b0;
      for (int bit_index = 0; bit_index < 1024; bit_index++) llr[bit_index] = 8'($urandom);
      status_frame = 16'($urandom);
      status_dropped = 16'($urandom);
      while (!packet_done) @(posedge clk);
      $display("%t frame %0d sent in %0d cycles", $realtime, frame, cycle - start_cycle);
      frame_count++;
      if (word_count != 36) fail($sformatf("frame %0d had %0d words", frame, word_count));
      repeat ($urandom_range(3)) @(posedge clk);
    end

    repeat (10) @(posedge clk);
    if (m_axis_tvalid) fail("tvalid after the last status packet");
    if (errors == 0) begin
      $display("output unit test %s: %0d frames checked, PASS", test_name, frame_count);
    end else begin
      $display("output unit test %s: %0d errors, FAIL", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(2ms);
    fail("watchdog");
    $finish;
  end

endmodule
