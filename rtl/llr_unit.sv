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
      valid_1   <= valid;
      tag_1     <= tag;
      branch_1  <= branch_input;
      apriori_1 <= apriori;
      zero_low  <= maximum(c, a1 - c);
      zero_high <= maximum(a2 + b1 + c, a3 + b1 - c);
      one_low   <= maximum(b2 - c, a1 + b2 + c);
      one_high  <= maximum(a2 + b3 - c, a3 + b3 + c);
    end
  end

  // The LLR is 2u plus the difference of the two best candidates
  logic                 valid_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic [5:0]           apriori_2;
  logic signed [12:0]   llr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2   <= 1'b0;
      tag_2     <= '0;
      apriori_2 <= '0;
      llr       <= '0;
    end else begin
      valid_2   <= valid_1;
      tag_2     <= tag_1;
      apriori_2 <= apriori_1;
      llr       <= 13'(maximum(zero_low, zero_high)) - 13'(maximum(one_low, one_high))
                 + 13'(signed'({branch_1, 1'b0}));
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag   <= '0;
      out_value <= '0;
    end else begin
      out_valid <= valid_2;
      out_tag   <= tag_2;
      out_value <= kind ? extrinsic_value : soft_value;
    end
  end

endmodule
