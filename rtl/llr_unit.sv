// Output LLR and its soft value

module llr_unit #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 kind,
  input  logic                 first_pass,
  input  logic [3:0]           isi,
  input  logic                 valid,
  input  logic [29:0]          alpha,
  input  logic [3:0][9:0]      beta,
  input  logic [6:0]           branch_input,
  input  logic [5:0]           apriori,
  input  logic [TAG_WIDTH-1:0] tag,
  output logic                 out_valid,
  output logic [5:0]           out_value,
  output logic [TAG_WIDTH-1:0] out_tag
);

  typedef logic signed [11:0] sum_t;

  function automatic sum_t maximum(input sum_t x, input sum_t y);
    return (x < y) ? y : x;
  endfunction

  // Form the candidates of each bit value without the branch input, which
  // is added last. A(0) and B(0) are zero.
  logic [9:0] beta_1, beta_2, beta_3;
  sum_t       a1, a2, a3, b1, b2, b3, c;

  assign beta_1 = beta[1] - beta[0];
  assign beta_2 = beta[2] - beta[0];
  assign beta_3 = beta[3] - beta[0];
  assign a1     = 12'(signed'(alpha[9:0]));
  assign a2     = 12'(signed'(alpha[19:10]));
  assign a3     = 12'(signed'(alpha[29:20]));
  assign b1     = 12'(signed'(beta_1));
  assign b2     = 12'(signed'(beta_2));
  assign b3     = 12'(signed'(beta_3));
  assign c      = 12'(isi);

  // Keep the better of each pair of candidates
  logic                 valid_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [6:0]           branch_1;
  logic [5:0]           apriori_1;
  sum_t                 zero_low, zero_high, one_low, one_high;
  logic                 valid_1_next;
  logic [TAG_WIDTH-1:0] tag_1_next;
  logic [6:0]           branch_1_next;
  logic [5:0]           apriori_1_next;
  sum_t                 zero_low_next, zero_high_next, one_low_next, one_high_next;

  // Move the values only with a valid bit, so that they hold between
  // outputs. The tag moves on every cycle and is zero between outputs.
  always_comb begin
    valid_1_next   = valid;
    tag_1_next     = tag;
    branch_1_next  = branch_1;
    apriori_1_next = apriori_1;
    zero_low_next  = zero_low;
    zero_high_next = zero_high;
    one_low_next   = one_low;
    one_high_next  = one_high;
    if (valid) begin
      branch_1_next  = branch_input;
      apriori_1_next = apriori;
      zero_low_next  = maximum(c, a1 - c);
      zero_high_next = maximum(a2 + b1 + c, a3 + b1 - c);
      one_low_next   = maximum(b2 - c, a1 + b2 + c);
      one_high_next  = maximum(a2 + b3 - c, a3 + b3 + c);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      tag_1     <= '0;
      branch_1  <= '0;
      apriori_1 <= '0;
      zero_low  <= '0;
      zero_high <= '0;
      one_low   <= '0;
      one_high  <= '0;
    end else begin
      valid_1   <= valid_1_next;
      tag_1     <= tag_1_next;
      branch_1  <= branch_1_next;
      apriori_1 <= apriori_1_next;
      zero_low  <= zero_low_next;
      zero_high <= zero_high_next;
      one_low   <= one_low_next;
      one_high  <= one_high_next;
    end
  end

  // The LLR is 2u plus the difference of the two best candidates
  logic                 valid_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic [5:0]           apriori_2;
  logic signed [12:0]   llr;
  logic                 valid_2_next;
  logic [TAG_WIDTH-1:0] tag_2_next;
  logic [5:0]           apriori_2_next;
  logic signed [12:0]   llr_next;

  always_comb begin
    valid_2_next   = valid_1;
    tag_2_next     = tag_1;
    apriori_2_next = apriori_2;
    llr_next       = llr;
    if (valid_1) begin
      apriori_2_next = apriori_1;
      llr_next       = 13'(maximum(zero_low, zero_high)) - 13'(maximum(one_low, one_high))
                     + 13'(signed'({branch_1, 1'b0}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2   <= 1'b0;
      tag_2     <= '0;
      apriori_2 <= '0;
      llr       <= '0;
    end else begin
      valid_2   <= valid_2_next;
      tag_2     <= tag_2_next;
      apriori_2 <= apriori_2_next;
      llr       <= llr_next;
    end
  end

  // Quantize the LLR for the store of its kind
  logic signed [12:0] extrinsic_full;
  logic signed [10:0] soft_full;
  logic signed [11:0] extrinsic_shifted;
  logic [5:0]         soft_value;
  logic [5:0]         extrinsic_value;

  assign extrinsic_full    = llr - 13'(signed'({apriori_2, 1'b0}));
  assign extrinsic_shifted = 12'(extrinsic_full >>> 1);

  always_comb begin
    if (first_pass) begin
      soft_full = 11'(llr >>> organza_pkg::SHIFT_INTERFERER_SOFT_FIRST);
    end else begin
      soft_full = 11'(llr >>> organza_pkg::SHIFT_INTERFERER_SOFT);
    end
    if (soft_full > 11'sd7) begin
      soft_value = 6'd7;
    end else if (soft_full < -11'sd7) begin
      soft_value = -6'sd7;
    end else begin
      soft_value = 6'(soft_full);
    end
    if (extrinsic_shifted > 12'sd31) begin
      extrinsic_value = 6'd31;
    end else if (extrinsic_shifted < -12'sd31) begin
      extrinsic_value = -6'sd31;
    end else begin
      extrinsic_value = 6'(extrinsic_shifted);
    end
  end

  logic                 out_valid_next;
  logic [TAG_WIDTH-1:0] out_tag_next;
  logic [5:0]           out_value_next;

  always_comb begin
    out_valid_next = valid_2;
    out_tag_next   = tag_2;
    out_value_next = out_value;
    if (valid_2) begin
      out_value_next = kind ? extrinsic_value : soft_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag   <= '0;
      out_value <= '0;
    end else begin
      out_valid <= out_valid_next;
      out_tag   <= out_tag_next;
      out_value <= out_value_next;
    end
  end

endmodule
