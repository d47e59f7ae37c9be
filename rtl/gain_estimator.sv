// Gain estimator

module gain_estimator #(
  parameter int LANE_COUNT = organza_pkg::LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        load_seeds,
  input  logic [31:0]                 seeds,
  input  logic                        update_desired,
  input  logic                        update_interferer,

  input  logic [LANE_COUNT-1:0][25:0] corr_real,
  input  logic [LANE_COUNT-1:0][25:0] corr_imag,
  input  logic [LANE_COUNT-1:0][22:0] energy,

  output logic [15:0]                 gain_desired,
  output logic [15:0]                 gain_interferer,
  output logic [3:0]                  isi_desired,
  output logic [3:0]                  isi_interferer,
  output logic                        busy
);

  localparam int LANE_BITS = (LANE_COUNT > 1) ? $clog2(LANE_COUNT) : 1;
  localparam int TOTAL_WIDTH = 26 + LANE_BITS;
  localparam int ENERGY_WIDTH = 23 + LANE_BITS;
  localparam int REMAINDER_WIDTH = TOTAL_WIDTH - 1;

  // Coefficient of the reset gain, 64 + 0j
  localparam logic [3:0] RESET_ISI = 4'((21 * 64 * 64) >> (organza_pkg::SCALE_MATCHED + 4));

  localparam logic [1:0] QUANTITY_ENERGY = 2'd0;
  localparam logic [1:0] QUANTITY_REAL = 2'd1;
  localparam logic [1:0] QUANTITY_IMAG = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    SUM,
    LOAD,
    DIVIDE,
    WRITE,
    SQUARE_REAL,
    SQUARE_IMAG,
    ISI_WRITE
  } state_t;

  state_t state;
  state_t state_next;

  // Register the requests
  logic load_request;
  logic update_desired_request;
  logic update_interferer_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      update_desired_request <= 1'b0;
      update_interferer_request <= 1'b0;
    end else begin
      load_request <= load_seeds;
      update_desired_request <= update_desired;
      update_interferer_request <= update_interferer;
    end
  end

  // Work registers
  logic                          target;
  logic                          seeding;
  logic                          part;
  logic [1:0]                    feed_quantity;
  logic [LANE_BITS-1:0]          feed_lane;
  logic                          feed_active;
  logic [1:0]                    add_quantity;
  logic                          add_first;
  logic                          add_active;
  logic [TOTAL_WIDTH-1:0]        sample;
  logic [ENERGY_WIDTH-1:0]       energy_total;
  logic [TOTAL_WIDTH-1:0]        real_total;
  logic [TOTAL_WIDTH-1:0]        imag_total;
  logic [REMAINDER_WIDTH-1:0]    remainder;
  logic                          low_bit;
  logic [7:0]                    quotient;
  logic [2:0]                    step;
  logic                          negative;
  logic [14:0]                   multiplicand;
  logic [7:0]                    multiplier;
  logic [15:0]                   square_sum;

  // Select one lane's sum for the sample register
  logic [TOTAL_WIDTH-1:0] feed_value;

  always_comb begin
    case (feed_quantity)
      QUANTITY_ENERGY: feed_value = TOTAL_WIDTH'(energy[feed_lane]);
      QUANTITY_REAL:   feed_value = TOTAL_WIDTH'($signed(corr_real[feed_lane]));
      default:         feed_value = TOTAL_WIDTH'($signed(corr_imag[feed_lane]));
    endcase
  end

  // Accumulate the registered sample
  logic [TOTAL_WIDTH-1:0] add_base;
  logic [TOTAL_WIDTH-1:0] add_sum;

  always_comb begin
    case (add_quantity)
      QUANTITY_ENERGY: add_base = TOTAL_WIDTH'(energy_total);
      QUANTITY_REAL:   add_base = real_total;
      default:         add_base = imag_total;
    endcase
    if (add_first)
      add_base = '0;
  end

  assign add_sum = add_base + sample;

  logic feed_last;
  assign feed_last = (feed_quantity == QUANTITY_IMAG) && (feed_lane == LANE_BITS'(LANE_COUNT - 1));

  // Divider operands
  logic [TOTAL_WIDTH-1:0]     part_total;
  logic                       part_negative;
  logic [TOTAL_WIDTH-1:0]     part_magnitude;
  logic [REMAINDER_WIDTH:0]   difference;
  logic                       fits;
  logic [REMAINDER_WIDTH-2:0] kept;
  logic                       energy_enough;

  assign part_total = (state == WRITE) ? imag_total : real_total;
  assign part_negative = part_total[TOTAL_WIDTH-1];
  assign part_magnitude = part_negative ? -part_total : part_total;
  assign difference = {1'b0, remainder} - (REMAINDER_WIDTH + 1)'(energy_total);
  assign fits = !difference[REMAINDER_WIDTH];
  assign kept = fits ? difference[REMAINDER_WIDTH-2:0] : remainder[REMAINDER_WIDTH-2:0];
  assign energy_enough = energy_total >= ENERGY_WIDTH'(organza_pkg::ENERGY_MIN);

  // Saturate and sign the quotient
  logic [7:0] quotient_limited;
  logic [7:0] component;

  assign quotient_limited = quotient[7] ? 8'd127 : quotient;
  assign component = negative ? -quotient_limited : quotient_limited;

  // Square each part as it is written
  logic [7:0] component_magnitude;

  assign component_magnitude = quotient_limited;

  // Magnitudes for the squarer
  logic [15:0] target_gain;
  logic [7:0]  square_source;
  logic [7:0]  square_magnitude;
  logic        square_busy;

  assign target_gain = target ? gain_interferer : gain_desired;
  assign square_source = (state == SQUARE_REAL) ? target_gain[7:0] : target_gain[15:8];
  assign square_magnitude = square_source[7] ? -square_source : square_source;
  assign square_busy = |multiplier;

  // Coefficient from the sum of squares
  logic [6:0] isi_scaled;
  logic [3:0] isi_value;

  assign isi_scaled = 7'(({4'd0, square_sum} * 20'd21) >> (organza_pkg::SCALE_MATCHED + 4));
  assign isi_value = (isi_scaled > 7'd15) ? 4'd15 : isi_scaled[3:0];

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (load_request)
          state_next = SQUARE_REAL;
        else if (update_desired_request || update_interferer_request)
          state_next = SUM;
      end
      SUM: begin
        if (feed_active && feed_quantity == QUANTITY_IMAG && feed_lane == '0)
          state_next = LOAD;
      end
      LOAD: begin
        if (!energy_enough)
          state_next = IDLE;
        else
          state_next = DIVIDE;
      end
      DIVIDE: begin
        if (step == 3'd7)
          state_next = WRITE;
      end
      WRITE: begin
        if (part)
          state_next = ISI_WRITE;
        else
          state_next = DIVIDE;
      end
      SQUARE_REAL: begin
        state_next = SQUARE_IMAG;
      end
      SQUARE_IMAG: begin
        if (!square_busy)
          state_next = ISI_WRITE;
      end
      ISI_WRITE: begin
        if (square_busy)
          state_next = ISI_WRITE;
        else if (seeding && !target)
          state_next = SQUARE_REAL;
        else
          state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Hold the work gate open through the reset. A reset that is low from
  // power-up has no falling edge in simulation, so the gated registers would
  // take their reset values only at a work clock edge.
  logic reset_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  // Work clock, running while a request waits, the estimator is busy or the
  // last sum is added. Only the registers that decide the enable stay on the
  // free clock.
  logic work_enable;
  logic work_clk;

  assign work_enable = load_request || update_desired_request || update_interferer_request || busy || add_active || reset_open;

  clock_gate work_gate (
    .clk       (clk),
    .enable    (work_enable),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  // Next state of the work registers
  logic                       target_next;
  logic                       seeding_next;
  logic                       feed_active_next;
  logic [1:0]                 feed_quantity_next;
  logic [LANE_BITS-1:0]       feed_lane_next;
  logic [TOTAL_WIDTH-1:0]     sample_next;
  logic [1:0]                 add_quantity_next;
  logic                       add_first_next;
  logic [ENERGY_WIDTH-1:0]    energy_total_next;
  logic [TOTAL_WIDTH-1:0]     real_total_next;
  logic [TOTAL_WIDTH-1:0]     imag_total_next;
  logic                       part_next;
  logic [REMAINDER_WIDTH-1:0] remainder_next;
  logic                       low_bit_next;
  logic [7:0]                 quotient_next;
  logic [2:0]                 step_next;
  logic                       negative_next;
  logic [14:0]                multiplicand_next;
  logic [7:0]                 multiplier_next;
  logic [15:0]                square_sum_next;
  logic [15:0]                gain_desired_next;
  logic [15:0]                gain_interferer_next;
  logic [3:0]                 isi_desired_next;
  logic [3:0]                 isi_interferer_next;


  // Request bookkeeping
  always_comb begin
    target_next = target;
    seeding_next = seeding;
    if (state == IDLE) begin
      if (load_request) begin
        target_next = 1'b0;
        seeding_next = 1'b1;
      end else if (update_desired_request || update_interferer_request) begin
        target_next = update_interferer_request;
        seeding_next = 1'b0;
      end
    end else if (state == ISI_WRITE && !square_busy && seeding) begin
      target_next = 1'b1;
    end
  end

  // Feed the lane sums one per cycle. The feed registers load in the idle
  // state only with an update request, so they hold while the clock is off.
  always_comb begin
    feed_active_next = feed_active;
    feed_quantity_next = feed_quantity;
    feed_lane_next = feed_lane;
    sample_next = sample;
    if (state == IDLE) begin
      if (update_desired_request || update_interferer_request) begin
        feed_active_next = 1'b1;
        feed_quantity_next = QUANTITY_ENERGY;
        feed_lane_next = '0;
      end
    end else if (feed_active) begin
      sample_next = feed_value;
      if (feed_last)
        feed_active_next = 1'b0;
      if (feed_lane == LANE_BITS'(LANE_COUNT - 1)) begin
        feed_lane_next = '0;
        feed_quantity_next = feed_quantity + 2'd1;
      end else begin
        feed_lane_next = feed_lane + 1'b1;
      end
    end
  end

  // Add each sample one cycle after it was taken
  always_comb begin
    add_quantity_next = feed_quantity;
    add_first_next = feed_lane == '0;
    energy_total_next = energy_total;
    real_total_next = real_total;
    imag_total_next = imag_total;
    if (add_active) begin
      case (add_quantity)
        QUANTITY_ENERGY: energy_total_next = add_sum[ENERGY_WIDTH-1:0];
        QUANTITY_REAL:   real_total_next = add_sum;
        default:         imag_total_next = add_sum;
      endcase
    end
  end

  // Restoring division of 64 |N| by D, one quotient bit a cycle. The first
  // step compares |N| / 2 with D, which is 64 |N| against 128 D, and a quotient
  // bit there saturates the result. The dividend's remaining bits are the low
  // bit of |N| and six zeros, shifted in after each step. The part flag clears
  // at LOAD rather than in the idle state, so it holds while the clock is off.
  always_comb begin
    part_next = part;
    remainder_next = remainder;
    low_bit_next = low_bit;
    quotient_next = quotient;
    step_next = step;
    negative_next = negative;
    case (state)
      LOAD, WRITE: begin
        remainder_next = part_magnitude[TOTAL_WIDTH-1:1];
        low_bit_next = part_magnitude[0];
        negative_next = part_negative;
        step_next = '0;
        part_next = state == WRITE;
      end
      DIVIDE: begin
        remainder_next = {kept, (step == 3'd0) && low_bit};
        quotient_next = {quotient[6:0], fits};
        step_next = step + 3'd1;
      end
      default: begin
      end
    endcase
  end

  // Squarer, one multiplier bit a cycle
  always_comb begin
    multiplicand_next = multiplicand;
    multiplier_next = multiplier;
    square_sum_next = square_sum;
    if (state == SQUARE_REAL || (state == SQUARE_IMAG && !square_busy)) begin
      multiplicand_next = {7'd0, square_magnitude};
      multiplier_next = square_magnitude;
      if (state == SQUARE_REAL)
        square_sum_next = '0;
    end else if (state == WRITE) begin
      multiplicand_next = {7'd0, component_magnitude};
      multiplier_next = component_magnitude;
      if (!part)
        square_sum_next = '0;
    end else if (square_busy) begin
      if (multiplier[0])
        square_sum_next = square_sum + {1'b0, multiplicand};
      multiplicand_next = multiplicand << 1;
      multiplier_next = multiplier >> 1;
    end
  end

  // Gains and coefficients
  always_comb begin
    gain_desired_next = gain_desired;
    gain_interferer_next = gain_interferer;
    isi_desired_next = isi_desired;
    isi_interferer_next = isi_interferer;
    if (state == IDLE && load_request) begin
      gain_desired_next = seeds[15:0];
      gain_interferer_next = seeds[31:16];
    end
    if (state == WRITE) begin
      case ({target, part})
        2'b00: gain_desired_next[7:0] = component;
        2'b01: gain_desired_next[15:8] = component;
        2'b10: gain_interferer_next[7:0] = component;
        default: gain_interferer_next[15:8] = component;
      endcase
    end
    if (state == ISI_WRITE && !square_busy) begin
      if (target)
        isi_interferer_next = isi_value;
      else
        isi_desired_next = isi_value;
    end
  end

  // Work registers. add_first resets to 1, the value it takes from the
  // reset state of the feed, so the closed gate holds it.
  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      target <= 1'b0;
      seeding <= 1'b0;
      feed_active <= 1'b0;
      feed_quantity <= QUANTITY_ENERGY;
      feed_lane <= '0;
      sample <= '0;
      add_quantity <= QUANTITY_ENERGY;
      add_first <= 1'b1;
      energy_total <= '0;
      real_total <= '0;
      imag_total <= '0;
      part <= 1'b0;
      remainder <= '0;
      low_bit <= 1'b0;
      quotient <= '0;
      step <= '0;
      negative <= 1'b0;
      multiplicand <= '0;
      multiplier <= '0;
      square_sum <= '0;
      gain_desired <= 16'h0040;
      gain_interferer <= 16'h0040;
      isi_desired <= RESET_ISI;
      isi_interferer <= RESET_ISI;
    end else begin
      state <= state_next;
      target <= target_next;
      seeding <= seeding_next;
      feed_active <= feed_active_next;
      feed_quantity <= feed_quantity_next;
      feed_lane <= feed_lane_next;
      sample <= sample_next;
      add_quantity <= add_quantity_next;
      add_first <= add_first_next;
      energy_total <= energy_total_next;
      real_total <= real_total_next;
      imag_total <= imag_total_next;
      part <= part_next;
      remainder <= remainder_next;
      low_bit <= low_bit_next;
      quotient <= quotient_next;
      step <= step_next;
      negative <= negative_next;
      multiplicand <= multiplicand_next;
      multiplier <= multiplier_next;
      square_sum <= square_sum_next;
      gain_desired <= gain_desired_next;
      gain_interferer <= gain_interferer_next;
      isi_desired <= isi_desired_next;
      isi_interferer <= isi_interferer_next;
    end
  end

  // Control on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      add_active <= 1'b0;
    end else begin
      busy <= state_next != IDLE;
      add_active <= feed_active;
    end
  end

  // Hold the checks until two clock edges have seen the reset. A reset that
  // is low from time zero has no falling edge, so in simulation the registers
  // take their reset values only at a clock edge, and the gated ones only at
  // the second, once reset_open has opened their gates.
  logic reset_early = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_early <= 1'b1;
      reset_seen <= reset_early;
    end
  end

  // The real part's square ends within the imaginary division
  square_idle_at_write : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    state == WRITE |-> !square_busy);

  // The closed work gate hides no load
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !work_enable && !scan_en |-> {state_next, target_next, seeding_next, feed_active_next, feed_quantity_next,
                                  feed_lane_next, sample_next, add_quantity_next, add_first_next,
                                  energy_total_next, real_total_next, imag_total_next, part_next,
                                  remainder_next, low_bit_next, quotient_next, step_next, negative_next,
                                  multiplicand_next, multiplier_next, square_sum_next, gain_desired_next,
                                  gain_interferer_next, isi_desired_next, isi_interferer_next}
                              == {state, target, seeding, feed_active, feed_quantity, feed_lane, sample,
                                  add_quantity, add_first, energy_total, real_total, imag_total, part,
                                  remainder, low_bit, quotient, step, negative, multiplicand, multiplier,
                                  square_sum, gain_desired, gain_interferer, isi_desired, isi_interferer})
    else $error("work_gate closed while its registers load");

endmodule
