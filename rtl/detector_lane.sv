// Detector lane

module detector_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        kind,
  input  logic        first_pass,
  input  logic        cancel,
  input  logic [15:0] gain_self,
  input  logic [15:0] gain_other,
  input  logic [3:0]  isi,
  output logic        done,
  output logic [25:0] corr_real,
  output logic [25:0] corr_imag,
  output logic [22:0] energy,

  output logic        sample_read,
  output logic [9:0]  sample_word,
  input  logic        sample_valid,
  input  logic [63:0] sample_data,

  output logic        x_request,
  output logic        x_write,
  output logic [7:0]  x_word,
  output logic [5:0][5:0] x_write_value,
  output logic [11:0] x_write_mask,
  input  logic        x_ready,
  input  logic        x_read_valid,
  input  logic [63:0] x_read_data,

  output logic        app_read,
  output logic [10:0] app_read_bit,
  input  logic        app_read_valid,
  input  logic [7:0]  app_read_value,
  output logic        app_write,
  output logic [10:0] app_write_bit,
  output logic [7:0]  app_write_value,

  output logic        handoff_valid,
  output logic [29:0] handoff_metric,
  input  logic        handoff_in_valid,
  input  logic [29:0] handoff_in_metric
);

  // Lane 1 starts its forward recursion 752 bits later and reads one word earlier
  localparam int PAIR_FIRST            = (LANE == 0) ? -6 : 746;
  localparam int WORD_FIRST            = (LANE == 0) ? 0 : 375;
  localparam int WORD_LAST             = (LANE == 0) ? 392 : 767;
  localparam int CORR_FIRST            = (LANE == 0) ? 0 : 784;
  localparam int CORR_LAST             = (LANE == 0) ? 783 : 1535;
  localparam int BIT_OFFSET            = (LANE == 0) ? 0 : 752;
  localparam int SOFT_FIRST            = PAIR_FIRST + 2;
  localparam int READ_WORD_FIRST       = (SOFT_FIRST < 0) ? 255 : SOFT_FIRST / 6;
  localparam int READ_POSITION_FIRST   = (SOFT_FIRST < 0) ? SOFT_FIRST + 6 : SOFT_FIRST % 6;
  localparam int OUTPUT_WORD_FIRST     = BIT_OFFSET / 6;
  localparam int OUTPUT_POSITION_FIRST = BIT_OFFSET % 6;

  // The first schedule cycle leaves time to prefill the extrinsic words
  localparam logic [5:0] CYCLE_START = 6'd14;
  localparam logic signed [5:0] SLOT_FIRST = -6'sd1;
  localparam logic signed [5:0] SLOT_SHORT = 6'sd25;
  localparam logic signed [5:0] SLOT_DRAIN = 6'sd26;
  localparam logic [5:0] FINISH_CYCLE = 6'd6;

  // Capture the detection set-up on the free clock. These registers load on
  // start, which comes from the pass sequencer in scan group 3, so no gate
  // enable in this group may use it. start_q and resetting open the lane gate.
  logic        resetting;
  logic        start_q;
  logic        kind_q;
  logic        first_pass_q;
  logic        cancel_q;
  logic [15:0] gain_self_q;
  logic [15:0] gain_other_q;
  logic [3:0]  isi_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting    <= 1'b1;
      start_q      <= 1'b0;
      kind_q       <= 1'b0;
      first_pass_q <= 1'b0;
      cancel_q     <= 1'b0;
      gain_self_q  <= '0;
      gain_other_q <= '0;
      isi_q        <= '0;
    end else begin
      resetting <= 1'b0;
      start_q   <= start;
      if (start) begin
        kind_q       <= kind;
        first_pass_q <= first_pass;
        cancel_q     <= cancel;
        gain_self_q  <= gain_self;
        gain_other_q <= gain_other;
        isi_q        <= isi;
      end
    end
  end

  // Gate the lane from the first set-up cycle to the cycle after done. The
  // gate also stays open through the reset and one cycle after it, so that
  // the registers behind it take their reset values at a clock edge even
  // where the reset has no falling edge, as in simulation from power-up.
  logic running;
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = resetting | start_q | running | done;

  clock_gate lane_gate (.clk (clk), .enable (lane_enable), .scan_en (scan_en), .gated_clk (lane_clk));

  // Count slots of 34 cycles, two stalls and then 32 steps of both recursions
  logic signed [5:0] slot;
  logic [5:0]        cycle;
  logic              slot_end;
  logic              finish;
  logic              running_next;
  logic signed [5:0] slot_next;
  logic [5:0]        cycle_next;

  assign slot_end = (slot == SLOT_SHORT) ? (cycle == 6'd17) : (cycle == 6'd33);

  always_comb begin
    running_next = running;
    slot_next    = slot;
    cycle_next   = cycle;
    if (start_q) begin
      running_next = 1'b1;
      slot_next    = SLOT_FIRST;
      cycle_next   = CYCLE_START;
    end else if (finish) begin
      running_next = 1'b0;
    end else if (running) begin
      if (slot_end) begin
        slot_next  = slot + 6'sd1;
        cycle_next = '0;
      end else begin
        cycle_next = cycle + 6'd1;
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot    <= SLOT_FIRST;
      cycle   <= '0;
    end else begin
      running <= running_next;
      slot    <= slot_next;
      cycle   <= cycle_next;
    end
  end

  // Decode the schedule
  logic       forward_slot;
  logic       backward_slot;
  logic       short_slot;
  logic       forward_step;
  logic       backward_step;
  logic [4:0] forward_index;
  logic [4:0] backward_top;
  logic [4:0] backward_bit;
  logic [4:0] backward_next_bit;
  logic       output_step;

  assign forward_slot      = running & (slot >= 6'sd0) & (slot <= 6'sd24);
  assign backward_slot     = running & (slot >= 6'sd1) & (slot <= SLOT_SHORT);
  assign short_slot        = slot == SLOT_SHORT;
  assign forward_step      = forward_slot & (cycle >= 6'd2);
  assign backward_step     = backward_slot & (cycle >= 6'd2);
  assign forward_index     = 5'(cycle - 6'd2);
  assign backward_top      = short_slot ? 5'd15 : 5'd31;
  assign backward_bit      = backward_top - 5'(cycle - 6'd2);
  assign backward_next_bit = (cycle <= 6'd1) ? backward_top : backward_top - 5'(cycle - 6'd1);
  assign output_step       = backward_step & (slot >= 6'sd1 + 6'(LANE));

  // Run request tokens 11 cycles ahead of the forward steps they feed, 5 to
  // the front step and 6 through the regenerator and matched filter. The
  // a-posteriori store registers each read request before its macro, so the
  // front step waits one cycle more than the store's access alone would need.
  logic token;
  logic token_window;

  always_comb begin
    if (slot == SLOT_FIRST) begin
      token_window = cycle >= 6'd16;
    end else if (slot == 6'sd24) begin
      token_window = cycle <= 6'd22;
    end else begin
      token_window = (slot >= 6'sd0) & (slot <= 6'sd23);
    end
  end

  assign token = running & token_window & (cycle != 6'd23) & (cycle != 6'd24);

  // Follow the pair of each token and the soft-value bit two ahead of it
  logic signed [11:0] pair;
  logic [2:0]         soft_position;
  logic signed [11:0] soft_bit;
  logic signed [11:0] extrinsic_bit;
  logic               x_reads;

  logic signed [11:0] pair_next;
  logic [2:0]         soft_position_next;

  assign soft_bit      = pair + 12'sd2;
  assign extrinsic_bit = pair - 12'sd1;
  assign x_reads       = kind_q & (cancel_q | ~first_pass_q);

  always_comb begin
    pair_next          = pair;
    soft_position_next = soft_position;
    if (start_q) begin
      pair_next          = 12'(PAIR_FIRST);
      soft_position_next = 3'(READ_POSITION_FIRST);
    end else if (token) begin
      pair_next          = pair + 12'sd1;
      soft_position_next = (soft_position == 3'd5) ? 3'd0 : soft_position + 3'd1;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair          <= '0;
      soft_position <= '0;
    end else begin
      pair          <= pair_next;
      soft_position <= soft_position_next;
    end
  end

  logic pair_word_in;
  logic soft_in_frame;
  logic extrinsic_in_frame;
  logic pair_correlated;

  assign pair_word_in       = (pair >= 12'sd2 * 12'(WORD_FIRST)) & (pair <= 12'sd2 * 12'(WORD_LAST) + 12'sd1);
  assign soft_in_frame      = (soft_bit >= 12'sd0) & (soft_bit <= 12'sd1535);
  assign extrinsic_in_frame = (extrinsic_bit >= 12'sd0) & (extrinsic_bit <= 12'sd1535);
  assign pair_correlated    = (pair >= 12'(CORR_FIRST)) & (pair <= 12'(CORR_LAST));

  // Issue the a-posteriori read of each token. The address loads with
  // tokens only, so that it holds while the lane is idle.
  logic       app_read_next;
  logic [10:0] app_read_bit_next;

  always_comb begin
    app_read_next     = token & (kind_q ? (~first_pass_q & extrinsic_in_frame) : (cancel_q & soft_in_frame));
    app_read_bit_next = app_read_bit;
    if (token) begin
      app_read_bit_next = 11'(kind_q ? extrinsic_bit : soft_bit);
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      app_read     <= 1'b0;
      app_read_bit <= '0;
    end else begin
      app_read     <= app_read_next;
      app_read_bit <= app_read_bit_next;
    end
  end

  // Carry each token to its front step, five cycles later with its data
  typedef struct packed {
    logic       valid;
    logic       odd;
    logic       outside;
    logic       soft_zero;
    logic       soft_negative;
    logic       extrinsic_zero;
    logic       correlate;
    logic       move;
    logic [2:0] position;
    logic [1:0] rotation;
  } token_t;

  token_t       token_new;
  token_t [4:0] token_delay;
  token_t [4:0] token_delay_next;

  assign token_new = '{
    valid:          token,
    odd:            pair[0],
    outside:        ~pair_word_in,
    soft_zero:      ~cancel_q | ~soft_in_frame,
    soft_negative:  ~pair[1],
    extrinsic_zero: ~kind_q | first_pass_q | ~extrinsic_in_frame,
    correlate:      cancel_q & pair_correlated,
    move:           soft_position == 3'd5,
    position:       soft_position,
    rotation:       2'(pair + 12'sd3)
  };

  // Move a token's fields only with the token, and clear the valid bit behind it
  always_comb begin
    token_delay_next = token_delay;
    for (int stage = 0; stage < 5; stage++) begin
      token_delay_next[stage].valid = 1'b0;
    end
    if (token) begin
      token_delay_next[0] = token_new;
    end
    for (int stage = 1; stage < 5; stage++) begin
      if (token_delay[stage - 1].valid) begin
        token_delay_next[stage] = token_delay[stage - 1];
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_delay <= '0;
    end else begin
      token_delay <= token_delay_next;
    end
  end

  token_t front;
  assign front = token_delay[4];

  // Issue the sample read of each token one cycle after it, from the first
  // delay stage, since the frame store answers one cycle sooner than the
  // a-posteriori store. The pair has moved on by then, so the word is taken
  // from the pair before it.
  logic       sample_read_next;
  logic [9:0] sample_word_next;

  always_comb begin
    sample_read_next = token_delay[0].valid & ~token_delay[0].odd & ~token_delay[0].outside;
    sample_word_next = sample_word;
    if (token_delay[0].valid) begin
      sample_word_next = 10'((pair - 12'sd1) >>> 1);
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_read <= 1'b0;
      sample_word <= '0;
    end else begin
      sample_read <= sample_read_next;
      sample_word <= sample_word_next;
    end
  end

  // Capture the returned samples on the lane's own strobe, which the check
  // samples_on_time holds equal to sample_valid. The frame store drives
  // sample_valid from scan group 0, so it stays out of the enable.
  logic        sample_enable;
  logic        sample_clk;
  logic [63:0] samples_in;
  logic [63:0] samples_in_next;

  assign sample_enable = token_delay[3].valid & ~token_delay[3].odd & ~token_delay[3].outside;

  clock_gate sample_gate (.clk (lane_clk), .enable (sample_enable), .scan_en (scan_en), .gated_clk (sample_clk));

  // The strobe equals sample_valid, so the register loads on every edge of
  // its gated clock
  assign samples_in_next = sample_data;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_in <= '0;
    end else begin
      samples_in <= samples_in_next;
    end
  end

  // Capture the a-posteriori LLR
  logic signed [7:0] posterior;
  logic signed [7:0] posterior_next;

  always_comb begin
    posterior_next = posterior;
    if (app_read_valid) begin
      posterior_next = signed'(app_read_value);
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      posterior <= '0;
    end else begin
      posterior <= posterior_next;
    end
  end

  // Extrinsic store port
  logic [3:0] x_soft;
  logic [5:0] x_extrinsic;
  logic       out_valid;
  logic [5:0] out_value;
  logic       x_idle;

  localparam int OUTPUT_TAG_WIDTH = 24;

  typedef struct packed {
    logic        app;
    logic [10:0] bit_index;
    logic [7:0]  word;
    logic [2:0]  position;
    logic        flush;
  } output_tag_t;

  output_tag_t output_tag;
  output_tag_t out_tag;

  extrinsic_port port (
    .clk             (clk),
    .lane_clk        (lane_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start_q),
    .read_enable     (x_reads),
    .first_word      (8'(READ_WORD_FIRST)),
    .kind            (kind_q),
    .read_due        (token & x_reads & (soft_position == 3'd5)),
    .step            (front.valid),
    .move            (front.valid & front.move),
    .position        (front.position),
    .soft_value      (x_soft),
    .extrinsic_value (x_extrinsic),
    .out_valid       (out_valid),
    .out_value       (out_value),
    .out_word        (out_tag.word),
    .out_position    (out_tag.position),
    .out_flush       (out_tag.flush),
    .idle            (x_idle),
    .x_request       (x_request),
    .x_write         (x_write),
    .x_word          (x_word),
    .x_write_value   (x_write_value),
    .x_write_mask    (x_write_mask),
    .x_ready         (x_ready),
    .x_read_valid    (x_read_valid),
    .x_read_data     (x_read_data)
  );

  // Form the other signal's rail value and the a-priori LLR at the front step
  logic signed [3:0] soft_from_posterior;
  logic signed [3:0] soft_selected;
  logic signed [3:0] rail_soft;
  logic signed [8:0] apriori_full;
  logic signed [5:0] apriori;

  logic signed [7:0] posterior_shifted;

  assign posterior_shifted = posterior >>> organza_pkg::SHIFT_DESIRED_SOFT;

  always_comb begin
    if (posterior_shifted > 8'sd7) begin
      soft_from_posterior = 4'sd7;
    end else if (posterior_shifted < -8'sd7) begin
      soft_from_posterior = -4'sd7;
    end else begin
      soft_from_posterior = 4'(posterior_shifted);
    end
    soft_selected = kind_q ? signed'(x_soft) : soft_from_posterior;
    if (front.soft_zero) begin
      rail_soft = '0;
    end else if (front.soft_negative) begin
      rail_soft = -soft_selected;
    end else begin
      rail_soft = soft_selected;
    end
    apriori_full = 9'(posterior) - 9'(signed'(x_extrinsic));
    if (front.extrinsic_zero) begin
      apriori = '0;
    end else if (apriori_full > 9'sd31) begin
      apriori = 6'sd31;
    end else if (apriori_full < -9'sd31) begin
      apriori = -6'sd31;
    end else begin
      apriori = 6'(apriori_full);
    end
  end

  // Regenerator, with the a-priori LLR and derotation index alongside
  logic             clean_valid;
  logic [1:0][17:0] clean_samples;
  logic [2:0][7:0]  side_delay;

  regenerator regen (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .clear       (start_q),
    .gain_other  (gain_other_q),
    .step        (front.valid),
    .samples     (front.odd ? samples_in[63:32] : samples_in[31:0]),
    .outside     (front.outside),
    .odd         (front.odd),
    .correlate   (front.correlate),
    .rail_soft   (rail_soft),
    .out_valid   (clean_valid),
    .out_samples (clean_samples),
    .corr_real   (corr_real),
    .corr_imag   (corr_imag),
    .energy      (energy)
  );

  logic [2:0][7:0] side_delay_next;

  assign side_delay_next = {side_delay[1:0], {apriori, front.rotation}};

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_delay <= '0;
    end else begin
      side_delay <= side_delay_next;
    end
  end

  // Matched filter
  logic       branch_valid;
  logic [6:0] branch_input;
  logic [5:0] branch_apriori;

  matched_filter filter (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .gain_self   (gain_self_q),
    .valid       (clean_valid),
    .samples     (clean_samples),
    .rotation    (side_delay[2][1:0]),
    .apriori     (side_delay[2][7:2]),
    .out_valid   (branch_valid),
    .out_branch  (branch_input),
    .out_apriori (branch_apriori)
  );

  // Keep the window's branch inputs, written in alternate directions
  logic [4:0]  buffer_write_address;
  logic [4:0]  buffer_read_address;
  logic [12:0] buffer_read_data;
  logic        buffer_write;

  assign buffer_write         = branch_valid & forward_step;
  assign buffer_write_address = slot[0] ? 5'd31 - forward_index : forward_index;
  assign buffer_read_address  = slot[0] ? backward_next_bit : 5'd31 - backward_next_bit;

  branch_buffer buffer (
    .clk           (clk),
    .lane_clk      (lane_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (buffer_write),
    .write_address (buffer_write_address),
    .write_data    ({branch_apriori, branch_input}),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  logic [6:0] backward_input;
  logic [5:0] backward_apriori;
  logic [6:0] backward_input_next;
  logic [5:0] backward_apriori_next;

  always_comb begin
    backward_input_next   = backward_input;
    backward_apriori_next = backward_apriori;
    if (running) begin
      backward_input_next   = buffer_read_data[6:0];
      backward_apriori_next = buffer_read_data[12:7];
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_input   <= '0;
      backward_apriori <= '0;
    end else begin
      backward_input   <= backward_input_next;
      backward_apriori <= backward_apriori_next;
    end
  end

  // Forward and backward recursions
  logic [3:0][9:0] alpha;
  logic [3:0][9:0] beta;
  logic [3:0][9:0] beta_load_metric;
  logic [59:0]     window_read;
  logic            beta_load;
  logic            beta_zero;
  logic [29:0]     saved_metric;

  assign beta_load        = backward_slot & (cycle == 6'd1);
  assign beta_zero        = first_pass_q | ((LANE == 1) & short_slot);
  assign saved_metric     = kind_q ? window_read[59:30] : window_read[29:0];
  assign beta_load_metric = beta_zero ? '0 : {saved_metric[29:20], saved_metric[19:10], saved_metric[9:0], 10'd0};

  forward_recursion forward (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .clear        (start_q),
    .step         (forward_step),
    .branch_input (branch_input),
    .isi          (isi_q),
    .metric       (alpha)
  );

  backward_recursion backward (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .load         (beta_load),
    .load_metric  (beta_load_metric),
    .step         (backward_step),
    .branch_input (backward_input),
    .isi          (isi_q),
    .metric       (beta)
  );

  // Normalize a metric set to m(s) - m(0) for s = 1, 2, 3
  function automatic logic [29:0] normalize(input logic [3:0][9:0] metric);
    return {metric[3] - metric[0], metric[2] - metric[0], metric[1] - metric[0]};
  endfunction

  logic [29:0] alpha_stored;
  logic [29:0] beta_stored;
  logic [29:0] alpha_even;
  logic [29:0] alpha_even_next;
  logic        alpha_enable;
  logic        alpha_clk;

  assign alpha_stored = normalize(alpha);
  assign beta_stored  = normalize(beta);

  // Keep the even forward step's metrics for the write of the odd one
  assign alpha_enable = forward_step & ~forward_index[0];

  clock_gate alpha_gate (.clk (lane_clk), .enable (alpha_enable), .scan_en (scan_en), .gated_clk (alpha_clk));

  assign alpha_even_next = alpha_stored;

  always_ff @(posedge alpha_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_even <= '0;
    end else begin
      alpha_even <= alpha_even_next;
    end
  end

  // Hand lane 1's beta at bit 784 to lane 0, which keeps it for its last window
  logic        handoff_send;
  logic        handoff_store;
  logic [29:0] handoff_hold;
  logic        handoff_valid_next;
  logic [29:0] handoff_metric_next;
  logic [29:0] handoff_hold_next;

  assign handoff_send  = (LANE == 1) & running & (slot == 6'sd3) & (cycle == 6'd1);
  assign handoff_store = (LANE == 0) & running & short_slot & (cycle == 6'd3);

  generate
    if (LANE == 1) begin : sender
      logic handoff_enable;
      logic handoff_clk;

      assign handoff_enable = handoff_send;

      clock_gate handoff_gate (.clk (lane_clk), .enable (handoff_enable), .scan_en (scan_en), .gated_clk (handoff_clk));

      assign handoff_valid_next  = handoff_send;
      assign handoff_metric_next = beta_stored;

      always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
          handoff_valid <= 1'b0;
        end else begin
          handoff_valid <= handoff_valid_next;
        end
      end

      always_ff @(posedge handoff_clk or negedge rst_n) begin
        if (!rst_n) begin
          handoff_metric <= '0;
        end else begin
          handoff_metric <= handoff_metric_next;
        end
      end

      assign handoff_hold      = '0;
      assign handoff_hold_next = '0;
    end else begin : receiver
      // Lane 1 sends in its slot 3, while this lane runs, so the lane gate is open
      always_comb begin
        handoff_hold_next = handoff_hold;
        if (handoff_in_valid) begin
          handoff_hold_next = handoff_in_metric;
        end
      end

      always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
          handoff_hold <= '0;
        end else begin
          handoff_hold <= handoff_hold_next;
        end
      end

      assign handoff_valid       = 1'b0;
      assign handoff_metric      = '0;
      assign handoff_valid_next  = 1'b0;
      assign handoff_metric_next = '0;
    end
  endgenerate

  // Window store, one access a cycle. In every slot the backward recursion
  // reads the previous window's words on even cycles 0 to 30, the forward
  // recursion writes on odd cycles 3 to 33, the next window's saved set is
  // read on cycle 32 and the finished window's saved set is written on cycle
  // 1. A read word must survive the write that follows it in the macro's
  // output, which the kit's macros do, because only a read changes A_DOUT.
  logic        forward_write;
  logic        backward_read;
  logic        saved_read;
  logic        saved_write;
  logic [3:0]  forward_word;
  logic [3:0]  backward_word;
  logic        window_enable;
  logic        window_write;
  logic [5:0]  window_address;
  logic [63:0] window_write_data;
  logic [63:0] window_write_mask;
  logic [63:0] window_read_data;
  logic [59:0] half_mask;

  assign forward_write = forward_step & forward_index[0];
  assign backward_read = backward_slot & ~cycle[0] & (cycle <= (short_slot ? 6'd14 : 6'd30));
  assign saved_read    = forward_slot & (cycle == 6'd32);
  assign saved_write   = running & (cycle == 6'd1) & (slot >= 6'sd3 + 6'(LANE)) & (slot <= SLOT_DRAIN);
  assign forward_word  = slot[0] ? 4'd15 - forward_index[4:1] : forward_index[4:1];
  assign backward_word = slot[0] ? 4'((backward_top - 5'(cycle)) >> 1) : 4'd15 - 4'((backward_top - 5'(cycle)) >> 1);
  assign half_mask     = kind_q ? {{30{1'b1}}, 30'd0} : {30'd0, {30{1'b1}}};

  always_comb begin
    window_enable     = forward_write | backward_read | saved_read | saved_write | handoff_store;
    window_write      = forward_write | saved_write | handoff_store;
    window_address    = '0;
    window_write_data = '0;
    window_write_mask = '0;
    if (forward_write) begin
      window_address    = {2'b00, forward_word};
      window_write_data = {4'd0, alpha_stored, alpha_even};
      window_write_mask = {4'd0, {60{1'b1}}};
    end else if (backward_read) begin
      window_address = {2'b00, backward_word};
    end else if (saved_read) begin
      window_address = 6'(slot + 6'sd16 - 6'(LANE));
    end else if (saved_write) begin
      window_address    = 6'(slot + 6'sd13 - 6'(LANE));
      window_write_data = {4'd0, beta_stored, beta_stored};
      window_write_mask = {4'd0, half_mask};
    end else if (handoff_store) begin
      window_address    = 6'd40;
      window_write_data = {4'd0, handoff_hold, handoff_hold};
      window_write_mask = {4'd0, half_mask};
    end
  end

  sram_1p_64x64 window_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (window_enable),
    .write      (window_write),
    .address    (window_address),
    .write_data (window_write_data),
    .write_mask (window_write_mask),
    .read_data  (window_read_data)
  );

  // Take the macro's output in the cycle after each read. The output holds
  // until the next read, so this gives the same words as a load on every
  // cycle, and holds while the lane is idle.
  logic        window_returned;
  logic        window_returned_next;
  logic [59:0] window_read_next;
  logic        readback_enable;
  logic        readback_clk;

  assign readback_enable = window_returned;

  clock_gate readback_gate (.clk (lane_clk), .enable (readback_enable), .scan_en (scan_en), .gated_clk (readback_clk));

  assign window_returned_next = window_enable & ~window_write;
  assign window_read_next     = window_read_data[59:0];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_returned <= 1'b0;
    end else begin
      window_returned <= window_returned_next;
    end
  end

  always_ff @(posedge readback_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read <= '0;
    end else begin
      window_read <= window_read_next;
    end
  end

  // Follow the extrinsic word and position of each output bit
  logic [7:0] window_first_word;
  logic [2:0] window_first_position;
  logic [7:0] top_word;
  logic [2:0] top_position;
  logic [7:0] output_word;
  logic [2:0] output_position;
  logic [7:0] window_first_word_next;
  logic [2:0] window_first_position_next;
  logic [7:0] output_word_next;
  logic [2:0] output_position_next;

  always_comb begin
    if (short_slot) begin
      top_word     = window_first_word + ((window_first_position >= 3'd3) ? 8'd3 : 8'd2);
      top_position = (window_first_position >= 3'd3) ? window_first_position - 3'd3 : window_first_position + 3'd3;
    end else begin
      top_word     = window_first_word + ((window_first_position >= 3'd5) ? 8'd6 : 8'd5);
      top_position = (window_first_position >= 3'd5) ? window_first_position - 3'd5 : window_first_position + 3'd1;
    end
  end

  always_comb begin
    window_first_word_next     = window_first_word;
    window_first_position_next = window_first_position;
    output_word_next           = output_word;
    output_position_next       = output_position;
    if (start_q) begin
      window_first_word_next     = 8'(OUTPUT_WORD_FIRST);
      window_first_position_next = 3'(OUTPUT_POSITION_FIRST);
    end else if (beta_load) begin
      output_word_next           = top_word;
      output_position_next       = top_position;
      window_first_word_next     = window_first_word + ((window_first_position >= 3'd4) ? 8'd6 : 8'd5);
      window_first_position_next = (window_first_position >= 3'd4) ? window_first_position - 3'd4 : window_first_position + 3'd2;
    end else if (backward_step) begin
      output_word_next     = (output_position == 3'd0) ? output_word - 8'd1 : output_word;
      output_position_next = (output_position == 3'd0) ? 3'd5 : output_position - 3'd1;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_first_word     <= '0;
      window_first_position <= '0;
      output_word           <= '0;
      output_position       <= '0;
    end else begin
      window_first_word     <= window_first_word_next;
      window_first_position <= window_first_position_next;
      output_word           <= output_word_next;
      output_position       <= output_position_next;
    end
  end

  // Output LLR
  logic [10:0] output_bit;

  // Send a zero tag between output steps, so that the tag pipeline holds
  // while the lane is idle
  assign output_bit = 11'({slot - 6'sd1, backward_bit}) + 11'(BIT_OFFSET);
  assign output_tag = output_step ? '{
    app:       kind_q,
    bit_index: output_bit,
    word:      output_word,
    position:  output_position,
    flush:     (output_position == 3'd0) | (backward_bit == 5'd0)
  } : '0;

  llr_unit #(
    .TAG_WIDTH (OUTPUT_TAG_WIDTH)
  ) output_llr (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .kind         (kind_q),
    .first_pass   (first_pass_q),
    .isi          (isi_q),
    .valid        (output_step),
    .alpha        (backward_bit[0] ? window_read[59:30] : window_read[29:0]),
    .beta         (beta),
    .branch_input (backward_input),
    .apriori      (backward_apriori),
    .tag          (output_tag),
    .out_valid    (out_valid),
    .out_value    (out_value),
    .out_tag      (out_tag)
  );

  assign app_write       = out_tag.app;
  assign app_write_bit   = out_tag.bit_index;
  assign app_write_value = {{2{out_value[5]}}, out_value};

  // Finish at a fixed cycle so that both lanes report together. The last
  // extrinsic writes have always left by then.
  assign finish = running & (slot == SLOT_DRAIN) & (cycle == FINISH_CYCLE);

  logic done_next;

  assign done_next = finish;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= done_next;
    end
  end

  // Schedule checks
  logic [2:0] window_accesses;
  logic       branch_expected;

  assign window_accesses = 3'(forward_write) + 3'(backward_read) + 3'(saved_read) + 3'(saved_write) + 3'(handoff_store);
  assign branch_expected = running & (((slot == SLOT_FIRST) & (cycle >= 6'd27)) | forward_step);

  // Hold the checks until a clock edge has seen the reset. A reset that is
  // low from time zero has no falling edge, so in simulation the registers
  // take their reset values only at that clock edge. The edge must be one of
  // the lane clock, which the registers behind the lane gate see.
  logic reset_seen = 1'b0;

  always @(posedge lane_clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      window_one_access: assert (window_accesses <= 3'd1);
      drained_at_finish: assert (!finish || (x_idle && !out_valid));
      branch_on_time: assert (!running || branch_valid == branch_expected);
      samples_on_time: assert (sample_valid == (token_delay[3].valid && !token_delay[3].odd && !token_delay[3].outside));
      posterior_on_time: assert (!app_read_valid || token_delay[3].valid);
    end
  end

  // Gates closed only while their registers hold. The registers behind the
  // sample, alpha, handoff, readback, entry, current, pending and request
  // gates load on every edge of their clocks, so for them the check is that
  // no load is due.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !lane_enable && !scan_en |->
    !(sample_valid | (forward_step & ~forward_index[0]) | handoff_send | window_returned | buffer.write |
      port.move | port.prefill_move | port.push | port.issue_write) &&
    {running_next, slot_next, cycle_next, pair_next, soft_position_next, sample_read_next, sample_word_next,
     app_read_next, app_read_bit_next, token_delay_next, posterior_next, side_delay_next,
     backward_input_next, backward_apriori_next, handoff_valid_next,
     handoff_hold_next, window_returned_next, window_first_word_next,
     window_first_position_next, output_word_next, output_position_next, done_next,
     port.next_word_next, port.word_arrived_next, port.prefill_pending_next,
     port.extrinsic_delay_next, port.reads_owed_next, port.read_word_next, port.collected_value_next,
     port.collected_mask_next, port.pending_valid_next, port.request_fresh_next,
     port.x_request_next, port.x_write_next, port.x_word_next,
     regen.window_next, regen.valid_0_next, regen.samples_0_next, regen.outside_0_next,
     regen.correlate_0_next, regen.rebuilt_0_next, regen.weighted_next, regen.valid_1_next,
     regen.samples_1_next, regen.outside_1_next, regen.scaled_1_i_next, regen.scaled_1_q_next,
     regen.term_real_1_next, regen.term_imag_1_next, regen.term_energy_1_next, regen.corr_real_next,
     regen.corr_imag_next, regen.energy_next, regen.out_valid_next, regen.out_samples_next,
     filter.taps_next, filter.valid_0_next, filter.derotated_0_real_next, filter.derotated_0_imag_next,
     filter.apriori_0_next, filter.valid_1_next, filter.correlation_next, filter.apriori_1_next,
     filter.out_valid_next, filter.out_branch_next, filter.out_apriori_next,
     forward.metric_next,
     backward.metric_next,
     output_llr.valid_1_next, output_llr.tag_1_next, output_llr.branch_1_next, output_llr.apriori_1_next,
     output_llr.zero_low_next, output_llr.zero_high_next, output_llr.one_low_next, output_llr.one_high_next,
     output_llr.valid_2_next, output_llr.tag_2_next, output_llr.apriori_2_next, output_llr.llr_next,
     output_llr.out_valid_next, output_llr.out_tag_next, output_llr.out_value_next}
    == {running, slot, cycle, pair, soft_position, sample_read, sample_word, app_read, app_read_bit,
        token_delay, posterior, side_delay, backward_input, backward_apriori,
        handoff_valid, handoff_hold, window_returned, window_first_word,
        window_first_position, output_word, output_position, done,
        port.next_word, port.word_arrived, port.prefill_pending, port.extrinsic_delay,
        port.reads_owed, port.read_word, port.collected_value, port.collected_mask,
        port.pending_valid, port.request_fresh, port.x_request, port.x_write, port.x_word,
        regen.window, regen.valid_0, regen.samples_0, regen.outside_0, regen.correlate_0, regen.rebuilt_0,
        regen.weighted, regen.valid_1, regen.samples_1, regen.outside_1, regen.scaled_1_i, regen.scaled_1_q,
        regen.term_real_1, regen.term_imag_1, regen.term_energy_1, regen.corr_real, regen.corr_imag,
        regen.energy, regen.out_valid, regen.out_samples,
        filter.taps, filter.valid_0, filter.derotated_0_real, filter.derotated_0_imag, filter.apriori_0,
        filter.valid_1, filter.correlation, filter.apriori_1, filter.out_valid, filter.out_branch,
        filter.out_apriori,
        forward.metric,
        backward.metric,
        output_llr.valid_1, output_llr.tag_1, output_llr.branch_1, output_llr.apriori_1, output_llr.zero_low,
        output_llr.zero_high, output_llr.one_low, output_llr.one_high, output_llr.valid_2, output_llr.tag_2,
        output_llr.apriori_2, output_llr.llr, output_llr.out_valid, output_llr.out_tag, output_llr.out_value})
    else $error("lane_gate closed while its registers load");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !sample_enable && !scan_en |-> !sample_valid) else $error("sample_gate closed while its registers load");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !alpha_enable && !scan_en |-> !(forward_step & ~forward_index[0])) else $error("alpha_gate closed while its registers load");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !readback_enable && !scan_en |-> !window_returned) else $error("readback_gate closed while its registers load");

  if (LANE == 1) begin : sender_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !sender.handoff_enable && !scan_en |-> !handoff_send) else $error("handoff_gate closed while its registers load");
  end

endmodule
