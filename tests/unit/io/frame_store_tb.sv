// Frame store testbench

`timescale 1ns / 1ps

module frame_store_tb;

  localparam int FRAME_WORDS = 768;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             fill_bank = 1'b0;
  logic             process_bank = 1'b1;
  logic             fill_write = 1'b0;
  logic [9:0]       fill_word = 10'd0;
  logic [63:0]      fill_data = 64'd0;
  logic [1:0]       sample_read = 2'd0;
  logic [1:0][9:0]  sample_word = '0;
  logic [1:0]       sample_valid;
  logic [1:0][63:0] sample_data;

  frame_store dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .fill_bank    (fill_bank),
    .process_bank (process_bank),
    .fill_write   (fill_write),
    .fill_word    (fill_word),
    .fill_data    (fill_data),
    .sample_read  (sample_read),
    .sample_word  (sample_word),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  always #(3.571ns) clk = ~clk;

  int    errors = 0;
  int    seed = 1;
  string test_name = "schedule";
  int    reads_checked = 0;
  int    writes_done = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // Reference contents; the store takes both bank selects through a register
  logic [63:0] reference [2][FRAME_WORDS];
  logic        fill_bank_held = 1'b0;
  logic        process_bank_held = 1'b1;

  // Expected read results, three cycles deep per lane
  logic        want_valid [2][3];
  logic [63:0] want_data [2][3];

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (sample_valid[lane] !== want_valid[lane][2]) begin
        fail($sformatf("lane %0d valid %b, expected %b", lane, sample_valid[lane], want_valid[lane][2]));
      end else if (want_valid[lane][2]) begin
        reads_checked++;
        if (sample_data[lane] !== want_data[lane][2]) begin
          fail($sformatf("lane %0d read %h, expected %h", lane, sample_data[lane], want_data[lane][2]));
        end
      end
      want_valid[lane][2] = want_valid[lane][1];
      want_data[lane][2] = want_data[lane][1];
      want_valid[lane][1] = sample_read[lane];
      want_data[lane][1] = sample_read[lane] ? reference[process_bank_held][sample_word[lane]] : 64'd0;
    end
    if (fill_write) begin
      reference[fill_bank_held][fill_word] = fill_data;
      writes_done++;
    end
    fill_bank_held = fill_bank;
    process_bank_held = process_bank;
  end

  // Lane and fill traffic for one cycle, applied away from the clock edge
  task automatic drive(input logic read0, input int word0, input logic read1, input int word1,
                       input logic write, input int word, input logic [63:0] data);
    @(negedge clk);
    sample_read = {read1, read0};
    sample_word[0] = 10'(word0);
    sample_word[1] = 10'(word1);
    fill_write = write;
    fill_word = 10'(word);
    fill_data = data;
  endtask

  task automatic swap_banks();
    @(negedge clk);
    fill_bank = !fill_bank;
    process_bank = !fill_bank;
  endtask

  // Fill the fill bank in a random order while the lanes follow the schedule
  task automatic scheduled_pass(input logic lanes_on);
    int order [FRAME_WORDS];
    int next_fill;
    for (int word = 0; word < FRAME_WORDS; word++) order[word] = word;
    order.shuffle();
    next_fill = 0;
    for (int step = 0; step < 2 * 392 || next_fill < FRAME_WORDS; step++) begin
      logic read_now;
      logic write_now;
      read_now = lanes_on && step < 2 * 392 && step % 2 == 0;
      write_now = next_fill < FRAME_WORDS && $urandom_range(3) != 0;
      drive(read_now, step / 2, read_now && 375 + step / 2 < FRAME_WORDS, 375 + step / 2,
            write_now, write_now ? order[next_fill] : 0, {$urandom, $urandom});
      if (write_now) next_fill++;
    end
    drive(0, 0, 0, 0, 0, 0, 64'd0);
  endtask

  // Random reads that never put both lanes on one macro, with random fills
  task automatic random_traffic(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic read0;
      logic read1;
      int   word0;
      int   word1;
      read0 = $urandom_range(1);
      read1 = $urandom_range(1);
      word0 = $urandom_range(FRAME_WORDS - 1);
      word1 = $urandom_range(FRAME_WORDS - 1);
      if (read0 && read1 && word0 / 256 == word1 / 256) read1 = 1'b0;
      drive(read0, word0, read1, word1, $urandom_range(1), $urandom_range(FRAME_WORDS - 1),
            {$urandom, $urandom});
      if ($urandom_range(199) == 0) begin
        drive(0, 0, 0, 0, 0, 0, 64'd0);
        swap_banks();
      end
    end
    drive(0, 0, 0, 0, 0, 0, 64'd0);
  endtask

  // Read and write one bank, never in the same cycle
  task automatic same_bank_reads(input int cycles);
    @(negedge clk);
    process_bank = fill_bank;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      int word0;
      int word1;
      word0 = $urandom_range(FRAME_WORDS - 1);
      word1 = (word0 + 256 * $urandom_range(1, 2)) % FRAME_WORDS;
      if ($urandom_range(3) == 0) begin
        drive(0, 0, 0, 0, 1'b1, word0, {$urandom, $urandom});
      end else begin
        drive($urandom_range(1), word0, $urandom_range(1), word1, 1'b0, 0, 64'd0);
      end
    end
    drive(0, 0, 0, 0, 0, 0, 64'd0);
    @(negedge clk);
    process_bank = !fill_bank;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    $display("frame store test %s, seed %0d", test_name, seed);
    for (int lane = 0; lane < 2; lane++) begin
      for (int stage = 0; stage < 3; stage++) begin
        want_valid[lane][stage] = 1'b0;
        want_data[lane][stage] = 64'd0;
      end
    end

    #(20ns);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    case (test_name)
      "schedule": begin
        // Fill bank 0, then read each bank by the schedule while filling the other
        scheduled_pass(1'b0);
        for (int pass = 0; pass < 4; pass++) begin
          swap_banks();
          scheduled_pass(1'b1);
        end
      end
      "random": begin
        scheduled_pass(1'b0);
        swap_banks();
        scheduled_pass(1'b0);
        swap_banks();
        random_traffic(10000);
        same_bank_reads(2000);
        random_traffic(10000);
      end
      default: fail({"unknown test ", test_name});
    endcase

    repeat (5) @(posedge clk);
    if (reads_checked < 1000) fail("too few reads checked");
    if (errors == 0) begin
      $display("frame store test %s: %0d reads checked after %0d writes, PASS", test_name, reads_checked,
               writes_done);
    end else begin
      $display("frame store test %s: %0d errors, FAIL", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(5ms);
    fail("watchdog");
    $finish;
  end

endmodule
