// Pass sequencer testbench

module pass_sequencer_tb;

  localparam int SCALE_MATCHED = organza_pkg::SCALE_MATCHED;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Sequencer ports
  logic              fill_bank;
  logic              fill_bank_free;
  logic              process_bank;
  logic              frame_ready = 1'b0;
  logic [36:0]       frame_config = '0;
  logic              packet_dropped = 1'b0;
  logic              lane_start;
  logic              lane_kind;
  logic              lane_first_pass;
  logic              lane_cancel;
  logic [15:0]       lane_gain_self;
  logic [15:0]       lane_gain_other;
  logic [3:0]        lane_isi;
  logic [1:0]        lane_done = '0;
  logic              gain_load_seeds;
  logic [31:0]       gain_seeds;
  logic              gain_update_desired;
  logic              gain_update_interferer;
  logic [15:0]       gain_desired;
  logic [15:0]       gain_interferer;
  logic [3:0]        isi_desired;
  logic [3:0]        isi_interferer;
  logic              gain_busy;
  logic              decoder_start;
  logic              decoder_first_iteration_zero;
  logic              decoder_last_pass;
  logic              decoder_done = 1'b0;
  logic [9:0]        decoder_unsatisfied = '0;
  logic              output_start;
  logic [15:0]       status_frame;
  logic [2:0]        status_passes;
  logic              status_interferer;
  logic [9:0]        status_unsatisfied;
  logic [15:0]       status_dropped;
  logic [15:0]       status_gain_desired;
  logic [15:0]       status_gain_interferer;
  logic [15:0]       status_cycles;
  logic [2:0]        status_first_satisfied;
  logic              payload_done = 1'b0;
  logic              packet_done = 1'b0;
  logic [1:0][25:0]  corr_real = '0;
  logic [1:0][25:0]  corr_imag = '0;
  logic [1:0][22:0]  energy = '0;

  pass_sequencer #(.LANE_COUNT(2)) dut (.*);

  gain_estimator #(.LANE_COUNT(2)) u_gain (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .load_seeds        (gain_load_seeds),
    .seeds             (gain_seeds),
    .update_desired    (gain_update_desired),
    .update_interferer (gain_update_interferer),
    .corr_real         (corr_real),
    .corr_imag         (corr_imag),
    .energy            (energy),
    .gain_desired      (gain_desired),
    .gain_interferer   (gain_interferer),
    .isi_desired       (isi_desired),
    .isi_interferer    (isi_interferer),
    .busy              (gain_busy)
  );

  // Test settings
  int  frames_wanted = 40;
  int  seed = 1;
  bit  ready_pulse = 0;
  int  errors = 0;
  int  cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %0s", cycle, message);
  endtask

  // Reference helpers
  function automatic logic [7:0] divide(longint numerator, longint denominator, logic [7:0] old);
    longint magnitude;
    longint quotient;
    if (denominator < 4096)
      return old;
    magnitude = numerator < 0 ? -numerator : numerator;
    quotient = (64 * magnitude) / denominator;
    if (quotient > 127)
      quotient = 127;
    return numerator < 0 ? 8'(-quotient) : 8'(quotient);
  endfunction

  function automatic logic [3:0] isi_of(logic [15:0] gain);
    longint real_part = longint'($signed(gain[7:0]));
    longint imag_part = longint'($signed(gain[15:8]));
    longint value = (21 * (real_part * real_part + imag_part * imag_part)) >>> (SCALE_MATCHED + 4);
    return value > 15 ? 4'd15 : 4'(value);
  endfunction

  // Frames offered by the input model, in order
  typedef struct {
    logic [36:0] config_word;
    int          dropped;
  } frame_t;

  frame_t offered[$];
  frame_t current;
  bit     current_valid = 0;

  // Input model
  int  fill_wait;
  int  dropped_since = 0;
  bit  bank_full = 0;
  logic fill_bank_seen;
  int  frames_offered = 0;
  int  drop_burst_frame = -1;

  function automatic logic [36:0] random_config();
    logic [36:0] word;
    word[2:0] = 3'($urandom_range(4, 1));
    word[3] = 1'($urandom_range(3) != 0);
    word[19:4] = 16'($urandom);
    word[35:20] = 16'($urandom);
    word[36] = 1'($urandom_range(2) == 0);
    return word;
  endfunction

  initial begin
    void'($value$plusargs("frames=%d", frames_wanted));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drop_burst=%d", drop_burst_frame));
    ready_pulse = $test$plusargs("ready_pulse");
    void'($urandom(seed));
    $display("pass_sequencer_tb: %0d frames, seed %0d, frame_ready as a %0s", frames_wanted, seed,
             ready_pulse ? "pulse" : "level");

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    fill_bank_seen = 1'b0;

    while (frames_offered < frames_wanted) begin
      // Fill a frame, dropping packets on the way
      fill_wait = $urandom_range(600, 20);
      if (frames_offered == drop_burst_frame)
        fill_wait = 70000;
      repeat (fill_wait) begin
        @(posedge clk);
        packet_dropped <= (frames_offered == drop_burst_frame) || ($urandom_range(99) < 2);
        if (packet_dropped)
          dropped_since++;
      end
      @(posedge clk);
      packet_dropped <= 1'b0;
      if (packet_dropped)
        dropped_since++;

      // Offer it and wait for the swap
      frame_config <= random_config();
      @(posedge clk);
      frame_ready <= 1'b1;
      offered.push_back('{config_word: frame_config, dropped: dropped_since > 65535 ? 65535 : dropped_since});
      dropped_since = 0;
      frames_offered++;
      @(posedge clk);
      // A pulse holds the configuration for the two cycles the sequencer needs
      if (ready_pulse) begin
        frame_ready <= 1'b0;
        @(posedge clk);
        frame_config <= random_config();
      end
      while (fill_bank == fill_bank_seen)
        @(posedge clk);
      fill_bank_seen = fill_bank;
      frame_ready <= 1'b0;
      frame_config <= '0;
    end
  end

  // Lane model: both lanes end a detection after a random time, up to a cycle apart
  bit  lanes_busy = 0;
  bit  lanes_use_app = 0;
  int  lane_delay;
  int  lane_skew;
  longint total;

  always @(posedge clk) begin
    if (lane_start) begin
      if (lanes_busy)
        fail("detection started while the lanes were busy");
      lanes_busy = 1;
      lanes_use_app = lane_kind || lane_cancel;
      lane_delay = $urandom_range(80, 5);
      lane_skew = $urandom_range(2);
      fork
        begin
          repeat (lane_delay) @(posedge clk);
          for (int lane = 0; lane < 2; lane++) begin
            total = $urandom_range(3000000);
            if ($urandom_range(9) == 0)
              total = $urandom_range(4200);
            energy[lane] <= 23'(total);
            corr_real[lane] <= 26'($signed(longint'($urandom_range(4 * 3000000)) - 2 * total - 1000));
            corr_imag[lane] <= 26'($signed(longint'($urandom_range(4 * 3000000)) - 2 * total - 1000));
          end
          // Skew 0 ends both lanes together, 1 ends lane 0 first, 2 ends lane 1 first
          lane_done <= (lane_skew == 0) ? 2'b11 : (lane_skew == 1 ? 2'b01 : 2'b10);
          @(posedge clk);
          lane_done <= (lane_skew == 0) ? 2'b00 : (lane_skew == 1 ? 2'b10 : 2'b01);
          @(posedge clk);
          lane_done <= 2'b00;
          @(posedge clk);
          lanes_busy = 0;
        end
      join_none
    end
  end

  // Decoder model
  bit decoder_busy = 0;
  int decoder_wait;

  always @(posedge clk) begin
    if (decoder_start) begin
      if (decoder_busy)
        fail("decoder started while busy");
      decoder_busy = 1;
      fork
        begin
          decoder_wait = $urandom_range(120, 8);
          repeat (decoder_wait) @(posedge clk);
          decoder_done <= 1'b1;
          decoder_unsatisfied <= ($urandom_range(3) == 0) ? 10'd0 : 10'($urandom_range(512));
          @(posedge clk);
          decoder_done <= 1'b0;
          decoder_busy = 0;
        end
      join_none
    end
  end

  // Output model with occasional long backpressure
  bit output_payload = 0;
  bit output_packet = 0;
  int payload_wait;
  int status_wait;

  always @(posedge clk) begin
    if (output_start) begin
      if (output_packet)
        fail("output started while the previous packet was in flight");
      output_payload = 1;
      output_packet = 1;
      fork
        begin
          payload_wait = ($urandom_range(4) == 0) ? $urandom_range(3000, 500) : $urandom_range(60, 3);
          status_wait = ($urandom_range(4) == 0) ? $urandom_range(4000, 500) : $urandom_range(20, 1);
          repeat (payload_wait) @(posedge clk);
          payload_done <= 1'b1;
          @(posedge clk);
          payload_done <= 1'b0;
          output_payload = 0;
          repeat (status_wait) @(posedge clk);
          packet_done <= 1'b1;
          @(posedge clk);
          packet_done <= 1'b0;
          output_packet = 0;
        end
      join_none
    end
  end

  // Reference of the frame being processed
  int          pass_number;
  bit          in_desired;
  int          decoder_count;
  int          frames_done = 0;
  int          frame_number = 0;
  logic [15:0] reference_desired = 16'h0040;
  logic [15:0] reference_interferer = 16'h0040;
  logic [9:0]  last_unsatisfied;
  logic [2:0]  first_satisfied = 3'd0;
  int          frame_cycles;
  bit          frame_counting = 0;
  bit          expect_output = 0;
  logic        previous_fill_bank = 1'b0;
  bit          detect_kind;
  bit          detect_cancel;
  longint      numerator_real;
  longint      numerator_imag;
  longint      denominator;

  always @(posedge clk) begin
    if (rst_n) begin
      if (process_bank !== !fill_bank)
        fail("process_bank is not the other bank");

      if (frame_counting)
        frame_cycles++;

      // Bank swap
      if (fill_bank !== previous_fill_bank) begin
        if (current_valid)
          fail("banks swapped before the previous frame was output");
        if (offered.size() == 0)
          fail("banks swapped with no complete frame");
        else begin
          current = offered.pop_front();
          current_valid = 1;
          pass_number = 0;
          in_desired = !current.config_word[3];
          decoder_count = 0;
          frame_cycles = 0;
          frame_counting = 1;
          if (current.config_word[36]) begin
            reference_desired = current.config_word[19:4];
            reference_interferer = current.config_word[35:20];
          end
        end
      end
      previous_fill_bank = fill_bank;

      // Detection start
      if (lane_start) begin
        detect_kind = in_desired;
        detect_cancel = in_desired ? current.config_word[3] : (pass_number != 0);
        if (!current_valid || decoder_count != 0)
          fail("detection outside its place in the pass");
        if (lane_kind !== detect_kind || lane_cancel !== detect_cancel || lane_first_pass !== (pass_number == 0))
          fail($sformatf("detection kind %b cancel %b first %b, expected %b %b %b", lane_kind, lane_cancel,
                         lane_first_pass, detect_kind, detect_cancel, pass_number == 0));
        if (lane_gain_self !== (detect_kind ? reference_desired : reference_interferer) ||
            lane_gain_other !== (detect_kind ? reference_interferer : reference_desired))
          fail($sformatf("gains %h %h, expected %h %h", lane_gain_self, lane_gain_other,
                         detect_kind ? reference_desired : reference_interferer,
                         detect_kind ? reference_interferer : reference_desired));
        if (lane_isi !== isi_of(lane_gain_self))
          fail($sformatf("isi %0d, expected %0d", lane_isi, isi_of(lane_gain_self)));
        if ((lane_kind || lane_cancel) && (decoder_busy || output_payload))
          fail("lanes and another unit on the a-posteriori store");
      end

      // Detection end: the reference updates the other gain
      if (lane_done != 2'b00 && $test$plusargs("trace"))
        $display("trace %0d: lane_done %b busy %b", cycle, lane_done, lanes_busy);
      if (lane_start && $test$plusargs("trace"))
        $display("trace %0d: start kind %b", cycle, lane_kind);
      if (lane_done != 2'b00 && lanes_busy && lane_done_both_seen()) begin
        if (detect_cancel && pass_number != 0) begin
          numerator_real = longint'($signed(corr_real[0])) + longint'($signed(corr_real[1]));
          numerator_imag = longint'($signed(corr_imag[0])) + longint'($signed(corr_imag[1]));
          denominator = longint'(energy[0]) + longint'(energy[1]);
          if (detect_kind) begin
            reference_interferer[7:0] = divide(numerator_real, denominator, reference_interferer[7:0]);
            reference_interferer[15:8] = divide(numerator_imag, denominator, reference_interferer[15:8]);
          end else begin
            reference_desired[7:0] = divide(numerator_real, denominator, reference_desired[7:0]);
            reference_desired[15:8] = divide(numerator_imag, denominator, reference_desired[15:8]);
          end
        end
        if (detect_kind)
          decoder_count = 0;
        in_desired = 1;
      end

      // Decoder iterations
      if (decoder_start) begin
        if (decoder_first_iteration_zero !== 1'b1 || decoder_count != 0 ||
            decoder_last_pass !== 1'b1)
          fail($sformatf("decoder start with zero %b last %b in pass %0d",
                         decoder_first_iteration_zero, decoder_last_pass, pass_number));
        if (lanes_busy || output_payload)
          fail("decoder and another unit on the a-posteriori store");
      end
      if (decoder_done) begin
        decoder_count++;
        last_unsatisfied = decoder_unsatisfied;
        if (decoder_unsatisfied == 10'd0 && first_satisfied == 3'd0)
          first_satisfied = 3'(pass_number + 1);
        if (decoder_count == 1) begin
          decoder_count = 0;
          pass_number++;
          in_desired = !current.config_word[3];
          if (pass_number == int'(current.config_word[2:0])) begin
            frame_counting = 0;
            expect_output = 1;
          end
        end
      end

      // Output start and status
      if (output_start) begin
        if (!expect_output)
          fail("output started before the frame's last iteration");
        if (lanes_busy && lanes_use_app)
          fail("output started while the lanes use the a-posteriori store");
        if (status_frame !== 16'(frame_number) || status_passes !== current.config_word[2:0] ||
            status_interferer !== current.config_word[3] || status_unsatisfied !== last_unsatisfied ||
            status_dropped !== 16'(current.dropped) || status_gain_desired !== reference_desired ||
            status_gain_interferer !== reference_interferer)
          fail($sformatf("status %0d %0d %b %0d %0d %h %h, expected %0d %0d %b %0d %0d %h %h",
                         status_frame, status_passes, status_interferer, status_unsatisfied, status_dropped,
                         status_gain_desired, status_gain_interferer, frame_number, current.config_word[2:0],
                         current.config_word[3], last_unsatisfied, current.dropped, reference_desired,
                         reference_interferer));
        if (status_first_satisfied !== first_satisfied)
          fail($sformatf("first satisfied pass %0d, expected %0d", status_first_satisfied, first_satisfied));
        first_satisfied = 3'd0;
        if (int'(status_cycles) != (frame_cycles + 2 > 65535 ? 65535 : frame_cycles + 2))
          fail($sformatf("status cycles %0d, counted %0d", status_cycles, frame_cycles));
        expect_output = 0;
        current_valid = 0;
        frame_number++;
        frames_done++;
        if (frames_done % 10 == 0)
          $display("pass_sequencer_tb: %0d frames done at cycle %0d", frames_done, cycle);
      end
    end
  end

  // Both lanes have reported once the later strobe is seen
  bit lane_seen [2];

  function automatic bit lane_done_both_seen();
    for (int lane = 0; lane < 2; lane++)
      if (lane_done[lane])
        lane_seen[lane] = 1;
    if (lane_seen[0] && lane_seen[1]) begin
      lane_seen[0] = 0;
      lane_seen[1] = 0;
      return 1;
    end
    return 0;
  endfunction

  // Stop when every frame has left, or at the watchdog
  int limit;

  initial begin
    wait (rst_n);
    limit = 200000 + 6000 * frames_wanted;
    while (frames_done < frames_wanted && cycle < limit)
      @(posedge clk);
    repeat (50) @(posedge clk);
    if (frames_done != frames_wanted)
      fail($sformatf("only %0d of %0d frames were output", frames_done, frames_wanted));
    $display("pass_sequencer_tb: %0d frames, %0d errors", frames_done, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
