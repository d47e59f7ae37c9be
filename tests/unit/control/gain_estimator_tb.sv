// Gain estimator testbench

module gain_estimator_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               load_seeds = 1'b0;
  logic [31:0]        seeds = '0;
  logic               update_desired = 1'b0;
  logic               update_interferer = 1'b0;
  logic [1:0][25:0]   corr_real = '0;
  logic [1:0][25:0]   corr_imag = '0;
  logic [1:0][22:0]   energy = '0;
  logic [15:0]        gain_desired;
  logic [15:0]        gain_interferer;
  logic [3:0]         isi_desired;
  logic [3:0]         isi_interferer;
  logic               busy;

  gain_estimator #(.LANE_COUNT(2)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .load_seeds        (load_seeds),
    .seeds             (seeds),
    .update_desired    (update_desired),
    .update_interferer (update_interferer),
    .corr_real         (corr_real),
    .corr_imag         (corr_imag),
    .energy            (energy),
    .gain_desired      (gain_desired),
    .gain_interferer   (gain_interferer),
    .isi_desired       (isi_desired),
    .isi_interferer    (isi_interferer),
    .busy              (busy)
  );

  always #5 clk = ~clk;

  string path;
  int    file;
  int    operation;
  int    fields;
  int    errors = 0;
  int    count = 0;
  int    cycles;
  int    longest = 0;
  logic [31:0] seed_word;
  logic [25:0] real0, imag0, real1, imag1;
  logic [22:0] energy0, energy1;
  logic [15:0] expect_desired, expect_interferer;
  logic [3:0]  expect_isi_desired, expect_isi_interferer;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %0s", path);
      $finish;
    end

    // Check the reset values
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    if (gain_desired !== 16'h0040 || gain_interferer !== 16'h0040 || busy !== 1'b0) begin
      $display("ERROR: reset gains %h %h busy %b", gain_desired, gain_interferer, busy);
      errors++;
    end

    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h\n", operation, seed_word,
                       real0, imag0, energy0, real1, imag1, energy1,
                       expect_desired, expect_interferer, expect_isi_desired, expect_isi_interferer);
      if (fields != 12)
        break;

      // Present the lane sums and pulse one request
      @(negedge clk);
      corr_real = {real1, real0};
      corr_imag = {imag1, imag0};
      energy = {energy1, energy0};
      seeds = seed_word;
      load_seeds = operation == 0;
      update_desired = operation == 1;
      update_interferer = operation == 2;
      @(negedge clk);
      load_seeds = 1'b0;
      update_desired = 1'b0;
      update_interferer = 1'b0;

      // Wait for busy to rise and fall
      cycles = 1;
      while (!busy && cycles < 10) begin
        @(negedge clk);
        cycles++;
      end
      if (!busy) begin
        $display("ERROR: operation %0d never raised busy", count);
        errors++;
      end
      while (busy && cycles < 200) begin
        @(negedge clk);
        cycles++;
      end
      if (busy) begin
        $display("ERROR: operation %0d still busy after 200 cycles", count);
        errors++;
      end
      if (operation != 0 && cycles > longest)
        longest = cycles;

      // Compare with the model
      if (gain_desired !== expect_desired || gain_interferer !== expect_interferer ||
          isi_desired !== expect_isi_desired || isi_interferer !== expect_isi_interferer) begin
        $display("ERROR: operation %0d (%0d): gains %h %h isi %0d %0d, expected %h %h isi %0d %0d",
                 count, operation, gain_desired, gain_interferer, isi_desired, isi_interferer,
                 expect_desired, expect_interferer, expect_isi_desired, expect_isi_interferer);
        errors++;
      end
      count++;
      if (count % 100 == 0)
        $display("gain_estimator_tb: %0d operations checked", count);
    end
    $fclose(file);

    $display("gain_estimator_tb: %0d operations, %0d errors, longest update %0d cycles", count, errors, longest);
    if (errors == 0 && count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
