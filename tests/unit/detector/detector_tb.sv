// Detector lanes unit testbench

`timescale 1ns/1ps

module detector_tb;

  localparam int DETECTIONS_MAX = 16;
  localparam int DETECTION_CYCLES_MAX = 2000;
  localparam int BITS = 1536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Pass sequencer side
  logic        start = 1'b0;
  logic        kind = 1'b0;
  logic        first_pass = 1'b0;
  logic        cancel = 1'b0;
  logic [15:0] gain_self = '0;
  logic [15:0] gain_other = '0;
  logic [3:0]  isi = '0;

  logic [1:0]        done;
  logic [1:0][25:0]  corr_real;
  logic [1:0][25:0]  corr_imag;
  logic [1:0][22:0]  energy;

  logic [1:0]        sample_read;
  logic [1:0][9:0]   sample_word;
  logic [1:0]        sample_valid;
  logic [1:0][63:0]  sample_data;

  logic [1:0]        x_request;
  logic [1:0]        x_write;
  logic [1:0][7:0]   x_word;
  logic [1:0][35:0]  x_write_value;
  logic [1:0][11:0]  x_write_mask;
  logic [1:0]        x_ready;
  logic [1:0]        x_read_valid;
  logic [63:0]       x_read_data;

  logic [1:0]        app_read;
  logic [1:0][10:0]  app_read_bit;
  logic [1:0]        app_read_valid;
  logic [1:0][7:0]   app_read_value;
  logic [1:0]        app_write;
  logic [1:0][10:0]  app_write_bit;
  logic [1:0][7:0]   app_write_value;

  logic              handoff_valid;
  logic [29:0]       handoff_metric;

  // Lanes as RTL, or as synthesized netlists with GATE defined
`ifdef GATE
  detector_lane_gate0 lane0 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .start (start), .kind (kind), .first_pass (first_pass), .cancel (cancel),
    .gain_self (gain_self), .gain_other (gain_other), .isi (isi),
    .done (done[0]), .corr_real (corr_real[0]), .corr_imag (corr_imag[0]), .energy (energy[0]),
    .sample_read (sample_read[0]), .sample_word (sample_word[0]),
    .sample_valid (sample_valid[0]), .sample_data (sample_data[0]),
    .x_request (x_request[0]), .x_write (x_write[0]), .x_word (x_word[0]),
    .x_write_value (x_write_value[0]), .x_write_mask (x_write_mask[0]),
    .x_ready (x_ready[0]), .x_read_valid (x_read_valid[0]), .x_read_data (x_read_data),
    .app_read (app_read[0]), .app_read_bit (app_read_bit[0]),
    .app_read_valid (app_read_valid[0]), .app_read_value (app_read_value[0]),
    .app_write (app_write[0]), .app_write_bit (app_write_bit[0]), .app_write_value (app_write_value[0]),
    .handoff_valid (), .handoff_metric (),
    .handoff_in_valid (handoff_valid), .handoff_in_metric (handoff_metric)
  );

  detector_lane_gate1 lane1 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .start (start), .kind (kind), .first_pass (first_pass), .cancel (cancel),
    .gain_self (gain_self), .gain_other (gain_other), .isi (isi),
    .done (done[1]), .corr_real (corr_real[1]), .corr_imag (corr_imag[1]), .energy (energy[1]),
    .sample_read (sample_read[1]), .sample_word (sample_word[1]),
    .sample_valid (sample_valid[1]), .sample_data (sample_data[1]),
    .x_request (x_request[1]), .x_write (x_write[1]), .x_word (x_word[1]),
    .x_write_value (x_write_value[1]), .x_write_mask (x_write_mask[1]),
    .x_ready (x_ready[1]), .x_read_valid (x_read_valid[1]), .x_read_data (x_read_data),
    .app_read (app_read[1]), .app_read_bit (app_read_bit[1]),
    .app_read_valid (app_read_valid[1]), .app_read_value (app_read_value[1]),
    .app_write (app_write[1]), .app_write_bit (app_write_bit[1]), .app_write_value (app_write_value[1]),
    .handoff_valid (handoff_valid), .handoff_metric (handoff_metric),
    .handoff_in_valid (1'b0), .handoff_in_metric (30'd0)
  );

`else
  detector_lane #(.LANE(0)) lane0 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .start (start), .kind (kind), .first_pass (first_pass), .cancel (cancel),
    .gain_self (gain_self), .gain_other (gain_other), .isi (isi),
    .done (done[0]), .corr_real (corr_real[0]), .corr_imag (corr_imag[0]), .energy (energy[0]),
    .sample_read (sample_read[0]), .sample_word (sample_word[0]),
    .sample_valid (sample_valid[0]), .sample_data (sample_data[0]),
    .x_request (x_request[0]), .x_write (x_write[0]), .x_word (x_word[0]),
    .x_write_value (x_write_value[0]), .x_write_mask (x_write_mask[0]),
    .x_ready (x_ready[0]), .x_read_valid (x_read_valid[0]), .x_read_data (x_read_data),
    .app_read (app_read[0]), .app_read_bit (app_read_bit[0]),
    .app_read_valid (app_read_valid[0]), .app_read_value (app_read_value[0]),
    .app_write (app_write[0]), .app_write_bit (app_write_bit[0]), .app_write_value (app_write_value[0]),
    .handoff_valid (), .handoff_metric (),
    .handoff_in_valid (handoff_valid), .handoff_in_metric (handoff_metric)
  );

  detector_lane #(.LANE(1)) lane1 (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .start (start), .kind (kind), .first_pass (first_pass), .cancel (cancel),
    .gain_self (gain_self), .gain_other (gain_other), .isi (isi),
    .done (done[1]), .corr_real (corr_real[1]), .corr_imag (corr_imag[1]), .energy (energy[1]),
    .sample_read (sample_read[1]), .sample_word (sample_word[1]),
    .sample_valid (sample_valid[1]), .sample_data (sample_data[1]),
    .x_request (x_request[1]), .x_write (x_write[1]), .x_word (x_word[1]),
    .x_write_value (x_write_value[1]), .x_write_mask (x_write_mask[1]),
    .x_ready (x_ready[1]), .x_read_valid (x_read_valid[1]), .x_read_data (x_read_data),
    .app_read (app_read[1]), .app_read_bit (app_read_bit[1]),
    .app_read_valid (app_read_valid[1]), .app_read_value (app_read_value[1]),
    .app_write (app_write[1]), .app_write_bit (app_write_bit[1]), .app_write_value (app_write_value[1]),
    .handoff_valid (handoff_valid), .handoff_metric (handoff_metric),
    .handoff_in_valid (1'b0), .handoff_in_metric (30'd0)
  );

`endif

  extrinsic_store store (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .x_request (x_request), .x_write (x_write), .x_word (x_word),
    .x_write_value (x_write_value), .x_write_mask (x_write_mask),
    .x_ready (x_ready), .x_read_valid (x_read_valid), .x_read_data (x_read_data)
  );

  // Vectors
  string       folder;
  int          detection_count;
  int          setup [DETECTIONS_MAX][13];
  logic [63:0] frame [768];
  logic [7:0]  posterior [BITS];
  logic [5:0]  expected_output [BITS];
  logic [6:0]  expected_branch [BITS];
  logic [29:0] expected_saved [49];
  logic [3:0]  expected_soft [BITS];
  logic [5:0]  expected_extrinsic [BITS];
  logic        soft_known;
  logic        extrinsic_known;

  // Frame store model: two registers between request and data
  logic [1:0]       sample_pending;
  logic [1:0][9:0]  sample_pending_word;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      sample_pending[l]      <= sample_read[l];
      sample_pending_word[l] <= sample_word[l];
      sample_valid[l]        <= sample_pending[l];
      sample_data[l]         <= frame[sample_pending_word[l]];
    end
  end

  // A-posteriori store model: each read request is registered first, as in
  // the store, and reads see the memory before this cycle's writes
  logic [1:0]       app_request;
  logic [1:0][10:0] app_request_bit;
  logic [1:0]       app_pending;
  logic [1:0][7:0]  app_pending_value;
  logic             written [BITS];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      app_request[l]       <= app_read[l];
      app_request_bit[l]   <= app_read_bit[l];
      app_pending[l]       <= app_request[l];
      app_pending_value[l] <= posterior[app_request_bit[l]];
      app_read_valid[l]    <= app_pending[l];
      app_read_value[l]    <= app_pending_value[l];
      if (app_write[l]) begin
        posterior[app_write_bit[l]] <= app_write_value[l];
      end
    end
  end

  // Checks while a detection runs
  int errors = 0;
  int output_count [2];
  int branch_count [2];
  int app_write_count;
  int branch_errors;
  int output_errors;
  int order_errors;
  logic seen [BITS];

  function automatic int lane_first(int l);
    return (l == 0) ? 0 : 784;
  endfunction

  function automatic int lane_end(int l);
    return (l == 0) ? 784 : BITS;
  endfunction

  task automatic check_output(int l, logic valid, logic [23:0] tag, logic [5:0] value);
    int n;
    if (!valid) begin
      return;
    end
    n = int'(tag[22:12]);
    output_count[l]++;
    if (n < lane_first(l) || n >= lane_end(l) || seen[n]) begin
      $error("lane %0d wrote bit %0d outside its range or twice", l, n);
      output_errors++;
      return;
    end
    seen[n] = 1'b1;
    if (value !== expected_output[n]) begin
      if (output_errors < 10) begin
        $error("lane %0d bit %0d: output %0d, model %0d", l, n, $signed(value), $signed(expected_output[n]));
      end
      output_errors++;
    end
    if (tag[11:4] != 8'(n / 6) || tag[3:1] != 3'(n % 6)) begin
      $error("lane %0d bit %0d: extrinsic word %0d position %0d", l, n, tag[11:4], tag[3:1]);
      output_errors++;
    end
  endtask

  task automatic check_branch(int l, logic valid, logic signed [5:0] slot, logic [5:0] cycle, logic [6:0] value);
    int n;
    if (!valid || slot < 0 || slot > 24 || cycle < 2) begin
      return;
    end
    n = 32 * int'(slot) + int'(cycle) - 2 + ((l == 0) ? 0 : 752);
    if (n >= lane_end(l)) begin
      return;
    end
    branch_count[l]++;
    if (value !== expected_branch[n]) begin
      if (branch_errors < 10) begin
        $error("lane %0d bit %0d: branch input %0d, model %0d", l, n, $signed(value), $signed(expected_branch[n]));
      end
      branch_errors++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
`ifndef GATE
      check_output(0, lane0.out_valid, lane0.out_tag, lane0.out_value);
      check_output(1, lane1.out_valid, lane1.out_tag, lane1.out_value);
      check_branch(0, lane0.branch_valid, lane0.slot, lane0.cycle, lane0.branch_input);
      check_branch(1, lane1.branch_valid, lane1.slot, lane1.cycle, lane1.branch_input);
`endif
      for (int l = 0; l < 2; l++) begin
        if (app_write[l]) begin
          app_write_count++;
          written[app_write_bit[l]] = 1'b1;
          if (!kind || app_write_value[l] !== {{2{expected_output[app_write_bit[l]][5]}}, expected_output[app_write_bit[l]]}) begin
            $error("lane %0d a-posteriori write of bit %0d: %0d", l, app_write_bit[l], $signed(app_write_value[l]));
            output_errors++;
          end
        end
        if (app_read[l] && written[app_read_bit[l]] && (l == 1 || app_read_bit[l] < 11'd784)) begin
          $error("lane %0d reads bit %0d after its a-posteriori write", l, app_read_bit[l]);
          order_errors++;
        end
      end
      if (sample_read[0] && sample_read[1] && (sample_word[0] >> 8) == (sample_word[1] >> 8)) begin
        $error("both lanes read frame macro %0d", sample_word[0] >> 8);
        order_errors++;
      end
    end
  end

  // Measure how early the last extrinsic request leaves before done
  int clock_count = 0;
  int last_request = 0;
  int margin_least = 1000;

  always @(posedge clk) begin
    clock_count++;
    if (x_request != 2'b00) begin
      last_request = clock_count;
    end
    if (done == 2'b11 && clock_count - last_request < margin_least) begin
      margin_least = clock_count - last_request;
    end
  end

  // Check the memories after a detection
  int store_fields = 0;

  task automatic check_memories(int d);
    logic [63:0] word;
    logic [63:0] window_word;
    int mismatches;
    mismatches = 0;
    for (int n = 0; n < BITS; n++) begin
      word = store.macro.macro.i_SRAM_1P_behavioral_bm_bist.memory[n / 6];
      if (soft_known && word[10 * (n % 6) + 6 +: 4] !== expected_soft[n]) begin
        mismatches++;
      end
      if (extrinsic_known && word[10 * (n % 6) +: 6] !== expected_extrinsic[n]) begin
        mismatches++;
      end
    end
    store_fields += BITS;
    if (mismatches != 0) begin
      $error("detection %0d: %0d extrinsic store fields differ from the model", d, mismatches);
      errors += mismatches;
    end
    mismatches = 0;
    for (int w = 0; w < 25; w++) begin
`ifdef GATE
      window_word = lane0.\window_store.macro .i_SRAM_1P_behavioral_bm_bist.memory[16 + w];
`else
      window_word = lane0.window_store.macro.i_SRAM_1P_behavioral_bm_bist.memory[16 + w];
`endif
      if ((kind ? window_word[59:30] : window_word[29:0]) !== expected_saved[w]) begin
        mismatches++;
      end
    end
    for (int w = 0; w < 23; w++) begin
`ifdef GATE
      window_word = lane1.\window_store.macro .i_SRAM_1P_behavioral_bm_bist.memory[16 + w];
`else
      window_word = lane1.window_store.macro.i_SRAM_1P_behavioral_bm_bist.memory[16 + w];
`endif
      if ((kind ? window_word[59:30] : window_word[29:0]) !== expected_saved[25 + w]) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $error("detection %0d: %0d saved metric sets differ from the model", d, mismatches);
      errors += mismatches;
    end
  endtask

  // Run every detection of the case
  int file;
  int cycles;
  logic phase;
  int total_bits;
  int longest;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "give +vectors=FOLDER");
    end
    file = $fopen({folder, "/detections.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/detections.txt", folder);
    end
    void'($fscanf(file, "%d", detection_count));
    for (int d = 0; d < detection_count; d++) begin
      for (int i = 0; i < 13; i++) begin
        void'($fscanf(file, "%d", setup[d][i]));
      end
    end
    $fclose(file);
    total_bits = 0;
    longest = 0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int d = 0; d < detection_count; d++) begin
      if (d == 0 || setup[d][0] != setup[d - 1][0]) begin
        $display("frame %0d", setup[d][0]);
        $readmemh($sformatf("%s/frame_%0d.hex", folder, setup[d][0]), frame);
        soft_known = 1'b0;
        extrinsic_known = 1'b0;
      end
      $readmemh($sformatf("%s/posterior_%0d.hex", folder, d), posterior);
      $readmemh($sformatf("%s/output_%0d.hex", folder, d), expected_output);
      $readmemh($sformatf("%s/branch_%0d.hex", folder, d), expected_branch);
      $readmemh($sformatf("%s/saved_%0d.hex", folder, d), expected_saved);
      output_count = '{0, 0};
      branch_count = '{0, 0};
      app_write_count = 0;
      branch_errors = 0;
      output_errors = 0;
      order_errors = 0;
      for (int n = 0; n < BITS; n++) begin
        seen[n] = 1'b0;
        written[n] = 1'b0;
      end

      // Vary the gap so that detections start on both phases of the store's port
      repeat (1 + d % 3) @(posedge clk);
      start      <= 1'b1;
      kind       <= setup[d][1][0];
      first_pass <= setup[d][2][0];
      cancel     <= setup[d][3][0];
      gain_self  <= 16'(setup[d][4]);
      gain_other <= 16'(setup[d][5]);
      isi        <= 4'(setup[d][6]);
      @(posedge clk);
      start <= 1'b0;
      phase = x_ready[0];
      cycles = 1;
      while (done != 2'b11 && cycles < DETECTION_CYCLES_MAX) begin
        @(posedge clk);
        cycles++;
        if (done != 2'b00 && done != 2'b11) begin
          $error("detection %0d: the lanes finish in different cycles", d);
          errors++;
        end
      end
      if (cycles >= DETECTION_CYCLES_MAX) begin
        $fatal(1, "detection %0d did not finish", d);
      end
      repeat (2) @(posedge clk);

      for (int n = 0; n < BITS; n++) begin
        if (kind) begin
          expected_extrinsic[n] = expected_output[n];
        end else begin
          expected_soft[n] = expected_output[n][3:0];
        end
      end
      if (kind) begin
        extrinsic_known = 1'b1;
      end else begin
        soft_known = 1'b1;
      end
      check_memories(d);

      for (int l = 0; l < 2; l++) begin
        if ($signed(corr_real[l]) != setup[d][7 + 3 * l] || $signed(corr_imag[l]) != setup[d][8 + 3 * l]
            || int'(energy[l]) != setup[d][9 + 3 * l]) begin
          $error("detection %0d lane %0d: sums %0d %0d %0d, model %0d %0d %0d", d, l,
                 $signed(corr_real[l]), $signed(corr_imag[l]), energy[l],
                 setup[d][7 + 3 * l], setup[d][8 + 3 * l], setup[d][9 + 3 * l]);
          errors++;
        end
      end
`ifndef GATE
      if (output_count[0] != 784 || output_count[1] != 752) begin
        $error("detection %0d: %0d and %0d outputs", d, output_count[0], output_count[1]);
        errors++;
      end
      if (branch_count[0] != 784 || branch_count[1] != 784) begin
        $error("detection %0d: %0d and %0d branch inputs", d, branch_count[0], branch_count[1]);
        errors++;
      end
`endif
      if (kind && app_write_count != BITS) begin
        $error("detection %0d: %0d a-posteriori writes", d, app_write_count);
        errors++;
      end
      errors += output_errors + branch_errors + order_errors;
      total_bits += output_count[0] + output_count[1];
      if (cycles > longest) begin
        longest = cycles;
      end
      $display("detection %0d (%s, pass %s, cancel %0d, port phase %0d): %0d cycles, %0d output and %0d branch mismatches",
               d, kind ? "desired" : "interferer", first_pass ? "1" : "later", cancel, phase, cycles,
               output_errors, branch_errors);
    end

    $display("FIGURE detection_cycles %0d", longest);
    $display("FIGURE drain_margin_cycles %0d", margin_least);
    if (errors == 0) begin
      $display("PASS %0d detections, %0d output bits and %0d extrinsic store fields compared",
               detection_count, total_bits, store_fields);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
