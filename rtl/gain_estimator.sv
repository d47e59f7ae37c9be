// Gain estimator

module gain_estimator #(
  parameter int LANE_COUNT = organza_pkg::LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != IDLE;
    end
  end

  // Request bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= 1'b0;
      seeding <= 1'b0;
    end else if (state == IDLE) begin
      if (load_request) begin
        target <= 1'b0;
        seeding <= 1'b1;
      end else if (update_desired_request || update_interferer_request) begin
        target <= update_interferer_request;
        seeding <= 1'b0;
      end
    end else if (state == ISI_WRITE && !square_busy && seeding) begin
      target <= 1'b1;
    end
  end

  // Feed the lane sums one per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_quantity <= QUANTITY_ENERGY;
      feed_lane <= '0;
      sample <= '0;
    end else if (state == IDLE) begin
      feed_active <= update_desired_request || update_interferer_request;
      feed_quantity <= QUANTITY_ENERGY;
      feed_lane <= '0;
    end else if (feed_active) begin
      sample <= feed_value;
      if (feed_last)
        feed_active <= 1'b0;
      if (feed_lane == LANE_BITS'(LANE_COUNT - 1)) begin
        feed_lane <= '0;
        feed_quantity <= feed_quantity + 2'd1;
      end else begin
        feed_lane <= feed_lane + 1'b1;
      end
    end
  end

  // Add each sample one cycle after it was taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_active <= 1'b0;
      add_quantity <= QUANTITY_ENERGY;
      add_first <= 1'b0;
    end else begin
      add_active <= feed_active;
      add_quantity <= feed_quantity;
      add_first <= feed_lane == '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_total <= '0;
      real_total <= '0;
      imag_total <= '0;
    end else if (add_active) begin
      case (add_quantity)
        QUANTITY_ENERGY: energy_total <= add_sum[ENERGY_WIDTH-1:0];
        QUANTITY_REAL:   real_total <= add_sum;
        default:         imag_total <= add_sum;
      endcase
    end
  end

  // Restoring division of 64 |N| by D, one quotient bit a cycle. The first
  // step compares |N| / 2 with D, which is 64 |N| against 128 D, and a quotient
  // bit there saturates the result. The dividend's remaining bits are the low
  // bit of |N| and six zeros, shifted in after each step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part <= 1'b0;
      remainder <= '0;
      low_bit <= 1'b0;
      quotient <= '0;
      step <= '0;
      negative <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          part <= 1'b0;
        end
        LOAD, WRITE: begin
          remainder <= part_magnitude[TOTAL_WIDTH-1:1];
          low_bit <= part_magnitude[0];
          negative <= part_negative;
          step <= '0;
          if (state == WRITE)
            part <= 1'b1;
        end
        DIVIDE: begin
          remainder <= {kept, (step == 3'd0) && low_bit};
          quotient <= {quotient[6:0], fits};
          step <= step + 3'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // Squarer, one multiplier bit a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
      square_sum <= '0;
    end else if (state == SQUARE_REAL || (state == SQUARE_IMAG && !square_busy)) begin
      multiplicand <= {7'd0, square_magnitude};
      multiplier <= square_magnitude;
      if (state == SQUARE_REAL)
        square_sum <= '0;
    end else if (state == WRITE) begin
      multiplicand <= {7'd0, component_magnitude};
      multiplier <= component_magnitude;
      if (!part)
        square_sum <= '0;
    end else if (square_busy) begin
      if (multiplier[0])
        square_sum <= square_sum + {1'b0, multiplicand};
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end
  end

  // Gains and coefficients
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_desired <= 16'h0040;
      gain_interferer <= 16'h0040;
      isi_desired <= RESET_ISI;
      isi_interferer <= RESET_ISI;
    end else begin
      if (state == IDLE && load_request) begin
        gain_desired <= seeds[15:0];
        gain_interferer <= seeds[31:16];
      end
      if (state == WRITE) begin
        case ({target, part})
          2'b00: gain_desired[7:0] <= component;
          2'b01: gain_desired[15:8] <= component;
          2'b10: gain_interferer[7:0] <= component;
          default: gain_interferer[15:8] <= component;
        endcase
      end
      if (state == ISI_WRITE && !square_busy) begin
        if (target)
          isi_interferer <= isi_value;
        else
          isi_desired <= isi_value;
      end
    end
  end

  // Hold the checks until a clock edge has seen the reset. A reset that is
  // low from time zero has no falling edge, so in simulation the registers
  // take their reset values only at that clock edge.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // The real part's square ends within the imaginary division
  square_idle_at_write : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    state == WRITE |-> !square_busy);

endmodule
