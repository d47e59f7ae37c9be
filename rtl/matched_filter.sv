// Matched filter and branch input

module matched_filter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      gain_self,
  input  logic             valid,
  input  logic [1:0][17:0] samples,
  input  logic [1:0]       rotation,
  input  logic [5:0]       apriori,
  output logic             out_valid,
  output logic [6:0]       out_branch,
  output logic [5:0]       out_apriori
);

  typedef logic signed [8:0]  clean_t;
  typedef logic signed [13:0] filtered_t;

  // Hold the five older samples of the seven taps, per rail
  clean_t [1:0][4:0] taps;
  clean_t [1:0][4:0] taps_next;

  always_comb begin
    taps_next = taps;
    if (valid) begin
      for (int rail = 0; rail < 2; rail++) begin
        taps_next[rail][0] = taps[rail][2];
        taps_next[rail][1] = taps[rail][3];
        taps_next[rail][2] = taps[rail][4];
        taps_next[rail][3] = samples[0][9 * rail +: 9];
        taps_next[rail][4] = samples[1][9 * rail +: 9];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else begin
      taps <= taps_next;
    end
  end

  // Filter with the pulse 1 2 4 5 4 2 1
  filtered_t [1:0] filtered;

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      filtered[rail] = 14'(taps[rail][0])
                     + 14'(taps[rail][1]) * 14'sd2
                     + 14'(taps[rail][2]) * 14'sd4
                     + 14'(taps[rail][3]) * 14'sd5
                     + 14'(taps[rail][4]) * 14'sd4
                     + 14'(clean_t'(samples[0][9 * rail +: 9])) * 14'sd2
                     + 14'(clean_t'(samples[1][9 * rail +: 9]));
    end
  end

  // Derotate by j^-n
  filtered_t derotated_real, derotated_imag;

  always_comb begin
    case (rotation)
      2'd0: begin
        derotated_real = filtered[0];
        derotated_imag = filtered[1];
      end
      2'd1: begin
        derotated_real = filtered[1];
        derotated_imag = -filtered[0];
      end
      2'd2: begin
        derotated_real = -filtered[0];
        derotated_imag = -filtered[1];
      end
      default: begin
        derotated_real = -filtered[1];
        derotated_imag = filtered[0];
      end
    endcase
  end

  logic      valid_0;
  filtered_t derotated_0_real, derotated_0_imag;
  logic [5:0] apriori_0;
  logic      valid_0_next;
  filtered_t derotated_0_real_next, derotated_0_imag_next;
  logic [5:0] apriori_0_next;

  assign valid_0_next          = valid;
  assign derotated_0_real_next = derotated_real;
  assign derotated_0_imag_next = derotated_imag;
  assign apriori_0_next        = apriori;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0          <= 1'b0;
      derotated_0_real <= '0;
      derotated_0_imag <= '0;
      apriori_0        <= '0;
    end else begin
      valid_0          <= valid_0_next;
      derotated_0_real <= derotated_0_real_next;
      derotated_0_imag <= derotated_0_imag_next;
      apriori_0        <= apriori_0_next;
    end
  end

  // Weight with the detected gain
  logic signed [7:0] gain_real, gain_imag;
  assign gain_real = signed'(gain_self[7:0]);
  assign gain_imag = signed'(gain_self[15:8]);

  logic               valid_1;
  logic signed [22:0] correlation;
  logic [5:0]         apriori_1;
  logic               valid_1_next;
  logic signed [22:0] correlation_next;
  logic [5:0]         apriori_1_next;

  assign valid_1_next     = valid_0;
  assign correlation_next = 23'(gain_real * derotated_0_real) + 23'(gain_imag * derotated_0_imag);
  assign apriori_1_next   = apriori_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1     <= 1'b0;
      correlation <= '0;
      apriori_1   <= '0;
    end else begin
      valid_1     <= valid_1_next;
      correlation <= correlation_next;
      apriori_1   <= apriori_1_next;
    end
  end

  // Scale, saturate and add the a-priori term
  logic signed [13:0] scaled;
  logic signed [6:0]  metric;
  logic signed [8:0]  branch_full;

  assign scaled = 14'(correlation >>> organza_pkg::SCALE_MATCHED);

  always_comb begin
    if (scaled > 14'sd63) begin
      metric = 7'sd63;
    end else if (scaled < -14'sd63) begin
      metric = -7'sd63;
    end else begin
      metric = 7'(scaled);
    end
    branch_full = 9'(metric) + 9'(signed'(apriori_1));
  end

  logic       out_valid_next;
  logic [6:0] out_branch_next;
  logic [5:0] out_apriori_next;

  always_comb begin
    out_valid_next   = valid_1;
    out_apriori_next = apriori_1;
    if (branch_full > 9'sd63) begin
      out_branch_next = 7'd63;
    end else if (branch_full < -9'sd63) begin
      out_branch_next = 7'(-7'sd63);
    end else begin
      out_branch_next = 7'(branch_full);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_branch  <= '0;
      out_apriori <= '0;
    end else begin
      out_valid   <= out_valid_next;
      out_branch  <= out_branch_next;
      out_apriori <= out_apriori_next;
    end
  end

endmodule
