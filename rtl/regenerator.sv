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
  typedef logic signed [15:0] scaled_t;

  // Capture the pair and shift its soft value in
  logic             valid_0;
  logic [31:0]      samples_0;
  logic             outside_0;
  logic             odd_0;
  logic             correlate_0;
  logic [3:0][3:0]  window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0     <= 1'b0;
      samples_0   <= '0;
      outside_0   <= 1'b0;
      odd_0       <= 1'b0;
      correlate_0 <= 1'b0;
      window      <= '0;
    end else begin
      valid_0     <= step;
      if (step) begin
        samples_0   <= samples;
        outside_0   <= outside;
        odd_0       <= odd;
        correlate_0 <= correlate;
        window      <= {rail_soft, window[3:1]};
      end
    end
  end

  // Rebuild the pair from the rail values of bits p - 1 to p + 2
  logic signed [6:0] v_before, v_centre, v_after, v_next;
  logic signed [6:0] centre_even, side_even, centre_odd, side_odd;

  assign v_before    = 7'(signed'(window[0]));
  assign v_centre    = 7'(signed'(window[1]));
  assign v_after     = 7'(signed'(window[2]));
  assign v_next      = 7'(signed'(window[3]));
  assign centre_even = 7'sd5 * v_centre;
  assign side_even   = 7'sd2 * (v_before + v_after);
  assign centre_odd  = 7'sd4 * v_centre + v_next;
  assign side_odd    = v_before + 7'sd4 * v_after;

  logic                   valid_1;
  logic [31:0]            samples_1;
  logic                   outside_1;
  logic                   correlate_1;
  rebuilt_t [1:0][1:0]    rebuilt_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1     <= 1'b0;
      samples_1   <= '0;
      outside_1   <= 1'b0;
      correlate_1 <= 1'b0;
      rebuilt_1   <= '0;
    end else begin
      valid_1     <= valid_0;
      samples_1   <= samples_0;
      outside_1   <= outside_0;
      correlate_1 <= correlate_0 & valid_0;
      rebuilt_1[0][0] <= odd_0 ? side_even : centre_even;
      rebuilt_1[0][1] <= odd_0 ? centre_even : side_even;
      rebuilt_1[1][0] <= odd_0 ? side_odd : centre_odd;
      rebuilt_1[1][1] <= odd_0 ? centre_odd : side_odd;
    end
  end

  // Scale by the other gain and form the correlation terms
  logic signed [7:0] gain_real, gain_imag;
  assign gain_real = signed'(gain_other[7:0]);
  assign gain_imag = signed'(gain_other[15:8]);

  sample_t  [1:0] sample_i, sample_q;
  rebuilt_t [1:0] rebuilt_i, rebuilt_q;
  scaled_t  [1:0] scaled_i, scaled_q;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      sample_i[k]  = signed'(samples_1[16 * k +: 8]);
      sample_q[k]  = signed'(samples_1[16 * k + 8 +: 8]);
      rebuilt_i[k] = rebuilt_1[k][0];
      rebuilt_q[k] = rebuilt_1[k][1];
      scaled_i[k]  = 16'(gain_real * rebuilt_i[k]) - 16'(gain_imag * rebuilt_q[k]);
      scaled_q[k]  = 16'(gain_real * rebuilt_q[k]) + 16'(gain_imag * rebuilt_i[k]);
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

  logic                    valid_2;
  logic [31:0]             samples_2;
  logic                    outside_2;
  logic                    correlate_2;
  scaled_t [1:0]           scaled_2_i, scaled_2_q;
  logic signed [16:0]      term_real_2, term_imag_2;
  logic        [13:0]      term_energy_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2       <= 1'b0;
      samples_2     <= '0;
      outside_2     <= 1'b0;
      correlate_2   <= 1'b0;
      scaled_2_i    <= '0;
      scaled_2_q    <= '0;
      term_real_2   <= '0;
      term_imag_2   <= '0;
      term_energy_2 <= '0;
    end else begin
      valid_2       <= valid_1;
      samples_2     <= samples_1;
      outside_2     <= outside_1;
      correlate_2   <= correlate_1;
      scaled_2_i    <= scaled_i;
      scaled_2_q    <= scaled_q;
      term_real_2   <= term_real;
      term_imag_2   <= term_imag;
      term_energy_2 <= term_energy;
    end
  end

  // Accumulate the lane's correlation sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_real <= '0;
      corr_imag <= '0;
      energy    <= '0;
    end else if (clear) begin
      corr_real <= '0;
      corr_imag <= '0;
      energy    <= '0;
    end else if (correlate_2) begin
      corr_real <= corr_real + 26'(term_real_2);
      corr_imag <= corr_imag + 26'(term_imag_2);
      energy    <= energy + 23'(term_energy_2);
    end
  end

  // Subtract the rebuilt signal, zero outside the frame
  function automatic logic [8:0] clean(input logic signed [7:0] sample, input logic signed [15:0] scaled);
    logic signed [10:0] difference;
    difference = 11'(sample) - 11'(scaled >>> 6);
    if (difference > 11'sd255) begin
      return 9'd255;
    end else if (difference < -11'sd255) begin
      return -9'sd255;
    end else begin
      return 9'(difference);
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_samples <= '0;
    end else begin
      out_valid <= valid_2;
      for (int k = 0; k < 2; k++) begin
        if (outside_2) begin
          out_samples[k] <= '0;
        end else begin
          out_samples[k][8:0]  <= clean(signed'(samples_2[16 * k +: 8]), scaled_2_i[k]);
          out_samples[k][17:9] <= clean(signed'(samples_2[16 * k + 8 +: 8]), scaled_2_q[k]);
        end
      end
    end
  end

endmodule
