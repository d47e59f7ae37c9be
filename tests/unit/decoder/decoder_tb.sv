// Decoder and a-posteriori store unit testbench

`timescale 1ns/1ps

module decoder_tb;

  parameter bit HAZARD = 1'b0;
  parameter int ITERATIONS = 2;

  // Row-group order whose first groups read words that the previous block
  // row is still writing, at every block-row change
  localparam logic [0:3][0:7][2:0] HAZARD_ORDER = {
    3'd6, 3'd3, 3'd0, 3'd7, 3'd5, 3'd1, 3'd2, 3'd4,
    3'd4, 3'd1, 3'd3, 3'd6, 3'd7, 3'd0, 3'd5, 3'd2,
    3'd2, 3'd0, 3'd3, 3'd4, 3'd6, 3'd7, 3'd5, 3'd1,
    3'd1, 3'd7, 3'd6, 3'd2, 3'd5, 3'd0, 3'd4, 3'd3
  };

  localparam int BITS = 1536;
  localparam int HEADER = 4;
  localparam int CASE_WORDS = HEADER + 2 * BITS;
  localparam int MAX_CASES = 16;
  localparam int LANE_OFFSET = 752;
  localparam int READ_LATENCY = 3;
  // A lane read request is registered in the store before its macro
  localparam int LANE_READ_LATENCY = READ_LATENCY + 1;
  localparam int DONE_TIMEOUT = 4000;

  localparam int FLAG_LOAD = 1;
  localparam int FLAG_ZERO = 2;
  localparam int FLAG_LAST = 4;
  localparam int FLAG_TRAFFIC = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.57 clk = ~clk;

  // Unit ports
  logic         start = 1'b0;
  logic         first_iteration_zero = 1'b0;
  logic         last_pass = 1'b0;
  logic         done;
  logic [9:0]   unsatisfied;
  logic         decoder_read;
  logic [6:0]   decoder_read_address;
  logic [127:0] decoder_read_data;
  logic         decoder_write;
  logic [6:0]   decoder_write_address;
  logic [127:0] decoder_write_data;

  logic [1:0]       app_read = '0;
  logic [1:0][10:0] app_read_bit = '0;
  logic [1:0]       app_read_valid;
  logic [1:0][7:0]  app_read_value;
  logic [1:0]       app_write = '0;
  logic [1:0][10:0] app_write_bit = '0;
  logic [1:0][7:0]  app_write_value = '0;
  logic             word_read = 1'b0;
  logic [6:0]       word_address = '0;
  logic             word_valid;
  logic [127:0]     word_data;

  if (HAZARD) begin : g_hazard
    ldpc_decoder #(
      .ROW_GROUP_ORDER (HAZARD_ORDER),
      .ITERATIONS      (ITERATIONS)
    ) decoder (.*, .scan_en (1'b0));
  end else begin : g_planned
    ldpc_decoder #(
      .ITERATIONS (ITERATIONS)
    ) decoder (.*, .scan_en (1'b0));
  end

  app_store store (.*, .scan_en (1'b0));

  // Vectors
  logic [31:0] vectors [0:1 + MAX_CASES * CASE_WORDS];
  int errors = 0;
  int cycle = 0;

  function automatic int vector(int number, int offset);
    return int'(vectors[1 + number * CASE_WORDS + offset]);
  endfunction

  function automatic logic [7:0] channel_llr(int number, int n);
    return vectors[1 + number * CASE_WORDS + HEADER + n][7:0];
  endfunction

  function automatic logic [7:0] expected_llr(int number, int n);
    return vectors[1 + number * CASE_WORDS + HEADER + BITS + n][7:0];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Drive one step after each rising edge, so that the unit sees the inputs
  // as if they came from registers loaded at that edge
  task automatic next_cycle();
    @(posedge clk);
    #0.01;
  endtask

  // Sample at each rising edge. A request driven after edge c is due at
  // edge c + READ_LATENCY, when the requester's input register would load.
  logic [7:0]   lane_expect [2][$];
  int           lane_due [2][$];
  logic [127:0] word_expect [$];
  int           word_due [$];
  string        word_name [$];
  int           first_read = -1;
  int           last_read = -1;
  int           reads = 0;
  int           done_cycle = -1;
  int           done_count = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;

    for (int lane = 0; lane < 2; lane++) begin
      if (app_read_valid[lane]) begin
        if (lane_due[lane].size() == 0) begin
          fail($sformatf("lane %0d returned a value nobody asked for", lane));
        end else begin
          if (lane_due[lane][0] != cycle) begin
            fail($sformatf("lane %0d value returned at cycle %0d, due at %0d", lane, cycle, lane_due[lane][0]));
          end
          if (app_read_value[lane] !== lane_expect[lane][0]) begin
            fail($sformatf("lane %0d read %02x, expected %02x", lane, app_read_value[lane], lane_expect[lane][0]));
          end
          void'(lane_due[lane].pop_front());
          void'(lane_expect[lane].pop_front());
        end
      end else if (lane_due[lane].size() != 0 && lane_due[lane][0] <= cycle) begin
        fail($sformatf("lane %0d value due at cycle %0d never came", lane, lane_due[lane][0]));
        void'(lane_due[lane].pop_front());
        void'(lane_expect[lane].pop_front());
      end
    end

    if (word_valid) begin
      if (word_due.size() == 0) begin
        fail("word returned that nobody asked for");
      end else begin
        if (word_due[0] != cycle) begin
          fail($sformatf("%s returned at cycle %0d, due at %0d", word_name[0], cycle, word_due[0]));
        end
        for (int m = 0; m < 16; m++) begin
          if (word_data[8 * m +: 8] !== word_expect[0][8 * m +: 8]) begin
            fail($sformatf("%s entry %0d is %02x, expected %02x", word_name[0], m,
                           word_data[8 * m +: 8], word_expect[0][8 * m +: 8]));
          end
        end
        void'(word_due.pop_front());
        void'(word_expect.pop_front());
        void'(word_name.pop_front());
      end
    end else if (word_due.size() != 0 && word_due[0] <= cycle) begin
      fail($sformatf("%s due at cycle %0d never came", word_name[0], word_due[0]));
      void'(word_due.pop_front());
      void'(word_expect.pop_front());
      void'(word_name.pop_front());
    end

    if (decoder_read) begin
      if (first_read < 0) begin
        first_read = cycle;
      end
      last_read = cycle;
      reads++;
    end

    if (done) begin
      done_cycle = cycle;
      done_count++;
    end
  end

  // Count the lane writes that wait for a read of their word
  int waits [2] = '{0, 0};

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && store.lane_write[lane] && !store.write_issue[lane]) begin
        waits[lane]++;
      end
    end
  end

  // Load the channel LLRs through the lane write ports, lane 0 from bit 0 and
  // lane 1 from bit 784, 752 bits apart as in a detection. With traffic, each
  // lane also reads the bit it wrote 32 cycles before, and both lanes pause
  // every 97 cycles. The store registers each write and each read, so a write
  // reaches its macro together with the read sent in the same cycle, which
  // shares its word. The held path must therefore be taken on both lanes.
  task automatic load_channel(int number, bit traffic);
    int step;
    step = 0;
    waits = '{0, 0};
    for (int t = 0; t < 784; t++) begin
      if (traffic && (step % 97) == 96) begin
        next_cycle();
        app_write <= '0;
        app_read <= '0;
        step++;
      end
      next_cycle();
      step++;
      app_write[0] <= 1'b1;
      app_write_bit[0] <= 11'(t);
      app_write_value[0] <= channel_llr(number, t);
      app_write[1] <= (t >= 32);
      app_write_bit[1] <= 11'(LANE_OFFSET + t);
      app_write_value[1] <= channel_llr(number, (LANE_OFFSET + t) % BITS);
      app_read[0] <= traffic && (t >= 32);
      app_read_bit[0] <= 11'(t - 32);
      app_read[1] <= traffic && (t >= 64);
      app_read_bit[1] <= 11'(LANE_OFFSET + t - 32);
      if (traffic && t >= 32) begin
        lane_expect[0].push_back(channel_llr(number, t - 32));
        lane_due[0].push_back(cycle + LANE_READ_LATENCY);
      end
      if (traffic && t >= 64) begin
        lane_expect[1].push_back(channel_llr(number, LANE_OFFSET + t - 32));
        lane_due[1].push_back(cycle + LANE_READ_LATENCY);
      end
    end
    next_cycle();
    app_write <= '0;
    app_read <= '0;
    repeat (4) next_cycle();
    $display("run %0d: load, %0d and %0d lane writes waited", number, waits[0], waits[1]);
    if (traffic && (waits[0] == 0 || waits[1] == 0)) begin
      fail("the meeting traffic never held a lane write");
    end
  endtask

  // Read every word through the output port and compare it, entry by entry
  task automatic check_words(int number, bit after);
    logic [127:0] want;
    int           n;
    for (int address = 0; address < 96; address++) begin
      next_cycle();
      word_read <= 1'b1;
      word_address <= 7'(address);
      for (int m = 0; m < 16; m++) begin
        n = 128 * (address / 8) + address % 8 + 8 * m;
        want[8 * m +: 8] = after ? expected_llr(number, n) : channel_llr(number, n);
      end
      word_expect.push_back(want);
      word_due.push_back(cycle + READ_LATENCY);
      word_name.push_back($sformatf("run %0d %s word %0d", number, after ? "result" : "load", address));
    end
    next_cycle();
    word_read <= 1'b0;
    repeat (READ_LATENCY + 1) next_cycle();
  endtask

  // Read scattered bits through both lanes, macros two apart
  task automatic check_lanes(int number);
    int n;
    for (int k = 0; k < 64; k++) begin
      n = (k * 37) % LANE_OFFSET;
      next_cycle();
      app_read <= 2'b11;
      app_read_bit[0] <= 11'(n);
      app_read_bit[1] <= 11'(n + LANE_OFFSET);
      lane_expect[0].push_back(expected_llr(number, n));
      lane_due[0].push_back(cycle + LANE_READ_LATENCY);
      lane_expect[1].push_back(expected_llr(number, n + LANE_OFFSET));
      lane_due[1].push_back(cycle + LANE_READ_LATENCY);
    end
    next_cycle();
    app_read <= '0;
    repeat (LANE_READ_LATENCY + 1) next_cycle();
  endtask

  task automatic run_decoder(int number, int flags);
    int started;
    int span;
    first_read = -1;
    reads = 0;
    done_cycle = -1;
    done_count = 0;
    next_cycle();
    start <= 1'b1;
    first_iteration_zero <= (flags & FLAG_ZERO) != 0;
    last_pass <= (flags & FLAG_LAST) != 0;
    started = cycle;
    next_cycle();
    start <= 1'b0;
    while (done_cycle < 0 && cycle - started < DONE_TIMEOUT) begin
      next_cycle();
    end
    if (done_cycle < 0) begin
      fail("decoder never finished");
      return;
    end
    next_cycle();
    span = last_read - first_read + 1;
    $display("run %0d: %0d cycles, %0d reads, %0d stall cycles, %0d unsatisfied",
             number, done_cycle - started, reads, span - reads, unsatisfied);
    if (reads != 256 * ITERATIONS) begin
      fail($sformatf("%0d reads, expected %0d", reads, 256 * ITERATIONS));
    end
    if (span - reads != vector(number, 2)) begin
      fail($sformatf("%0d stall cycles, expected %0d", span - reads, vector(number, 2)));
    end
    if (done_cycle - started != vector(number, 3)) begin
      fail($sformatf("%0d cycles, expected %0d", done_cycle - started, vector(number, 3)));
    end
    if (done_count != 1) begin
      fail($sformatf("done was high for %0d cycles", done_count));
    end
    if (int'(unsatisfied) != vector(number, 1)) begin
      fail($sformatf("%0d unsatisfied checks, expected %0d", unsatisfied, vector(number, 1)));
    end
  endtask

  initial begin
    string path;
    int    cases;
    int    flags;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("ERROR no +vectors file");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
    $display("%0d runs from %s, %s order, %0d iterations a start", cases, path,
             HAZARD ? "hazard" : "planned", ITERATIONS);

    repeat (3) next_cycle();
    rst_n <= 1'b1;
    repeat (2) next_cycle();

    for (int number = 0; number < cases; number++) begin
      flags = vector(number, 0);
      if ((flags & FLAG_LOAD) != 0) begin
        load_channel(number, (flags & FLAG_TRAFFIC) != 0);
        check_words(number, 1'b0);
      end
      run_decoder(number, flags);
      check_words(number, 1'b1);
      check_lanes(number);
    end

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
