// Interference regenerator and gain correlator

module regenerator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [15:0]        gain_other,
  input  logic               step,
  input  logic [31:0]        samples,
  input  logic               outside,
  input  logic               odd,
  input  logic               correlate,
  input  logic [3:0]         rail_soft,
  output logic               out_valid,
  output logic [1:0][17:0]   out_samples,
  output logic signed [25:0] corr_real,
  output logic signed [25:0] corr_imag,
  output logic [22:0]        energy
);

  typedef logic signed [6:0]  rebuilt_t;
  typedef logic signed [7:0]  sample_t;
  typedef logic signed [8:0]  scaled_t;

  // Rail values of bits p - 1, p and p + 1, before the new one of p + 2
  logic [2:0][3:0] window;
  logic [2:0][3:0] window_next;

  always_comb begin
    window_next = window;
    if (step) begin
      window_next = {rail_soft, window[2:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window_next;
    end
  end

  // Rebuild the pair 2p, 2p + 1 with the pulse taps 2 5 2 and 1 4 4 1
  rebuilt_t v_before, v_centre, v_after, v_next;
  rebuilt_t centre_even, side_even, centre_odd, side_odd;

  assign v_before    = 7'(signed'(window[0]));
  assign v_centre    = 7'(signed'(window[1]));
  assign v_after     = 7'(signed'(window[2]));
  assign v_next      = 7'(signed'(rail_soft));
  assign centre_even = 7'sd5 * v_centre;
  assign side_even   = 7'sd2 * (v_before + v_after);
  assign centre_odd  = 7'sd4 * v_centre + v_next;
  assign side_odd    = v_before + 7'sd4 * v_after;

  logic                valid_0;
  logic [31:0]         samples_0;
  logic                outside_0;
  logic                correlate_0;
  rebuilt_t [1:0][1:0] rebuilt_0;
  logic                valid_0_next;
  logic [31:0]         samples_0_next;
  logic                outside_0_next;
  logic                correlate_0_next;
  rebuilt_t [1:0][1:0] rebuilt_0_next;

  // Move the pair's samples and rebuilt values only with a step
  always_comb begin
    valid_0_next     = step;
    correlate_0_next = correlate & step;
    samples_0_next   = samples_0;
    outside_0_next   = outside_0;
    rebuilt_0_next   = rebuilt_0;
    if (step) begin
      samples_0_next       = samples;
      outside_0_next       = outside;
      rebuilt_0_next[0][0] = odd ? side_even : centre_even;
      rebuilt_0_next[0][1] = odd ? centre_even : side_even;
      rebuilt_0_next[1][0] = odd ? side_odd : centre_odd;
      rebuilt_0_next[1][1] = odd ? centre_odd : side_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0     <= 1'b0;
      samples_0   <= '0;
      outside_0   <= 1'b0;
      correlate_0 <= 1'b0;
      rebuilt_0   <= '0;
    end else begin
      valid_0     <= valid_0_next;
      samples_0   <= samples_0_next;
      outside_0   <= outside_0_next;
      correlate_0 <= correlate_0_next;
      rebuilt_0   <= rebuilt_0_next;
    end
  end

  // Scale each new rail value by the other gain once, as g v for an even bit
  // and j g v for an odd one, and keep the four that reach the pair
  typedef logic signed [11:0] weighted_t;

  logic signed [7:0] gain_real, gain_imag;
  weighted_t         product_real, product_imag;
  weighted_t [1:0]   weighted_new;
  weighted_t [3:0][1:0] weighted;
  weighted_t [3:0][1:0] weighted_next;

  assign gain_real       = signed'(gain_other[7:0]);
  assign gain_imag       = signed'(gain_other[15:8]);
  assign product_real    = 12'(gain_real * signed'(rail_soft));
  assign product_imag    = 12'(gain_imag * signed'(rail_soft));
  assign weighted_new[0] = odd ? -product_imag : product_real;
  assign weighted_new[1] = odd ? product_real : product_imag;

  always_comb begin
    weighted_next = weighted;
    if (step) begin
      weighted_next = {weighted_new, weighted[3:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted <= '0;
    end else begin
      weighted <= weighted_next;
    end
  end

  // Rebuild the scaled pair with the pulse taps, each rail from its own parts
  typedef logic signed [15:0] scaled_full_t;

  scaled_full_t [1:0] scaled_even, scaled_odd;
  scaled_t      [1:0] scaled_i, scaled_q;

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      scaled_even[rail] = 16'(weighted[0][rail]) * 16'sd2 + 16'(weighted[1][rail]) * 16'sd5
                        + 16'(weighted[2][rail]) * 16'sd2;
      scaled_odd[rail]  = 16'(weighted[0][rail]) + 16'(weighted[1][rail]) * 16'sd4
                        + 16'(weighted[2][rail]) * 16'sd4 + 16'(weighted[3][rail]);
    end
    scaled_i[0] = 9'(scaled_even[0] >>> 6);
    scaled_q[0] = 9'(scaled_even[1] >>> 6);
    scaled_i[1] = 9'(scaled_odd[0] >>> 6);
    scaled_q[1] = 9'(scaled_odd[1] >>> 6);
  end

  // Form the correlation terms
  sample_t  [1:0] sample_i, sample_q;
  rebuilt_t [1:0] rebuilt_i, rebuilt_q;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      sample_i[k]  = signed'(samples_0[16 * k +: 8]);
      sample_q[k]  = signed'(samples_0[16 * k + 8 +: 8]);
      rebuilt_i[k] = rebuilt_0[k][0];
      rebuilt_q[k] = rebuilt_0[k][1];
    end
  end

  logic signed [16:0] term_real, term_imag;
  logic        [13:0] term_energy;
  assign term_real   = 17'(sample_i[0] * rebuilt_i[0]) + 17'(sample_q[0] * rebuilt_q[0])
                     + 17'(sample_i[1] * rebuilt_i[1]) + 17'(sample_q[1] * rebuilt_q[1]);
  assign term_imag   = 17'(sample_q[0] * rebuilt_i[0]) - 17'(sample_i[0] * rebuilt_q[0])
                     + 17'(sample_q[1] * rebuilt_i[1]) - 17'(sample_i[1] * rebuilt_q[1]);
  assign term_energy = 14'(rebuilt_i[0] * rebuilt_i[0]) + 14'(rebuilt_q[0] * rebuilt_q[0])
                     + 14'(rebuilt_i[1] * rebuilt_i[1]) + 14'(rebuilt_q[1] * rebuilt_q[1]);

  logic               valid_1;
  logic [31:0]        samples_1;
  logic               outside_1;
  scaled_t [1:0]      scaled_1_i, scaled_1_q;
  logic signed [16:0] term_real_1, term_imag_1;
  logic        [13:0] term_energy_1;
  logic               valid_1_next;
  logic [31:0]        samples_1_next;
  logic               outside_1_next;
  scaled_t [1:0]      scaled_1_i_next, scaled_1_q_next;
  logic signed [16:0] term_real_1_next, term_imag_1_next;
  logic        [13:0] term_energy_1_next;

  always_comb begin
    valid_1_next       = valid_0;
    samples_1_next     = samples_1;
    outside_1_next     = outside_1;
    scaled_1_i_next    = scaled_1_i;
    scaled_1_q_next    = scaled_1_q;
    term_real_1_next   = correlate_0 ? term_real : '0;
    term_imag_1_next   = correlate_0 ? term_imag : '0;
    term_energy_1_next = correlate_0 ? term_energy : '0;
    if (valid_0) begin
      samples_1_next  = samples_0;
      outside_1_next  = outside_0;
      scaled_1_i_next = scaled_i;
      scaled_1_q_next = scaled_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1       <= 1'b0;
      samples_1     <= '0;
      outside_1     <= 1'b0;
      scaled_1_i    <= '0;
      scaled_1_q    <= '0;
      term_real_1   <= '0;
      term_imag_1   <= '0;
      term_energy_1 <= '0;
    end else begin
      valid_1       <= valid_1_next;
      samples_1     <= samples_1_next;
      outside_1     <= outside_1_next;
      scaled_1_i    <= scaled_1_i_next;
      scaled_1_q    <= scaled_1_q_next;
      term_real_1   <= term_real_1_next;
      term_imag_1   <= term_imag_1_next;
      term_energy_1 <= term_energy_1_next;
    end
  end

  // Accumulate the lane's correlation sums, whose terms are zero outside its samples
  logic signed [25:0] corr_real_next;
  logic signed [25:0] corr_imag_next;
  logic [22:0]        energy_next;

  always_comb begin
    if (clear) begin
      corr_real_next = '0;
      corr_imag_next = '0;
      energy_next    = '0;
    end else begin
      corr_real_next = corr_real + 26'(term_real_1);
      corr_imag_next = corr_imag + 26'(term_imag_1);
      energy_next    = energy + 23'(term_energy_1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_real <= '0;
      corr_imag <= '0;
      energy    <= '0;
    end else begin
      corr_real <= corr_real_next;
      corr_imag <= corr_imag_next;
      energy    <= energy_next;
    end
  end

  // Subtract the rebuilt signal, zero outside the frame
  function automatic logic [8:0] clean(input sample_t sample, input scaled_t scaled);
    logic signed [9:0] difference;
    difference = 10'(sample) - 10'(scaled);
    if (difference > 10'sd255) begin
      return 9'd255;
    end else if (difference < -10'sd255) begin
      return -9'sd255;
    end else begin
      return 9'(difference);
    end
  endfunction

  logic             out_valid_next;
  logic [1:0][17:0] out_samples_next;

  always_comb begin
    out_valid_next   = valid_1;
    out_samples_next = out_samples;
    if (valid_1) begin
      for (int k = 0; k < 2; k++) begin
        if (outside_1) begin
          out_samples_next[k] = '0;
        end else begin
          out_samples_next[k][8:0]  = clean(signed'(samples_1[16 * k +: 8]), scaled_1_i[k]);
          out_samples_next[k][17:9] = clean(signed'(samples_1[16 * k + 8 +: 8]), scaled_1_q[k]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_samples <= '0;
    end else begin
      out_valid   <= out_valid_next;
      out_samples <= out_samples_next;
    end
  end

endmodule
