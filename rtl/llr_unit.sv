// Output LLR and its soft value

module llr_unit #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 kind,
  input  logic                 first_pass,
  input  logic                 valid,
  input  logic [29:0]          alpha,
  input  logic [3:0][9:0]      beta,
  input  logic [3:0][7:0]      branch,
  input  logic [5:0]           apriori,
  input  logic [TAG_WIDTH-1:0] tag,
  output logic                 out_valid,
  output logic [5:0]           out_value,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Capture the normalized metrics of both sides
  logic                 valid_0;
  logic [TAG_WIDTH-1:0] tag_0;
  logic [3:1][9:0]      alpha_0;
  logic [3:1][9:0]      beta_0;
  logic [3:0][7:0]      branch_0;
  logic [5:0]           apriori_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0   <= 1'b0;
      tag_0     <= '0;
      alpha_0   <= '0;
      beta_0    <= '0;
      branch_0  <= '0;
      apriori_0 <= '0;
    end else begin
      valid_0   <= valid;
      tag_0     <= tag;
      alpha_0   <= alpha;
      beta_0[1] <= beta[1] - beta[0];
      beta_0[2] <= beta[2] - beta[0];
      beta_0[3] <= beta[3] - beta[0];
      branch_0  <= branch;
      apriori_0 <= apriori;
    end
  end

  // Sum the eight transitions, state 0 of each side being zero
  logic signed [11:0] a1, a2, a3, b1, b2, b3;
  logic signed [11:0] g00, g01, g10, g11;
  assign a1  = 12'(signed'(alpha_0[1]));
  assign a2  = 12'(signed'(alpha_0[2]));
  assign a3  = 12'(signed'(alpha_0[3]));
  assign b1  = 12'(signed'(beta_0[1]));
  assign b2  = 12'(signed'(beta_0[2]));
  assign b3  = 12'(signed'(beta_0[3]));
  assign g00 = 12'(signed'(branch_0[0]));
  assign g01 = 12'(signed'(branch_0[1]));
  assign g10 = 12'(signed'(branch_0[2]));
  assign g11 = 12'(signed'(branch_0[3]));

  logic                     valid_1;
  logic [TAG_WIDTH-1:0]     tag_1;
  logic [5:0]               apriori_1;
  typedef logic signed [11:0] sum_t;
  sum_t [7:0]               sum_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1   <= 1'b0;
      tag_1     <= '0;
      apriori_1 <= '0;
      sum_1     <= '0;
    end else begin
      valid_1   <= valid_0;
      tag_1     <= tag_0;
      apriori_1 <= apriori_0;
      sum_1[0]  <= g00;
      sum_1[1]  <= a1 + g01;
      sum_1[2]  <= a2 + g00 + b1;
      sum_1[3]  <= a3 + g01 + b1;
      sum_1[4]  <= g10 + b2;
      sum_1[5]  <= a1 + g11 + b2;
      sum_1[6]  <= a2 + g10 + b3;
      sum_1[7]  <= a3 + g11 + b3;
    end
  end

  // Take the best transition for each value of the bit
  function automatic logic signed [11:0] maximum(input logic signed [11:0] x, input logic signed [11:0] y);
    return (x < y) ? y : x;
  endfunction

  logic                 valid_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic [5:0]           apriori_2;
  logic signed [11:0]   best_zero;
  logic signed [11:0]   best_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2   <= 1'b0;
      tag_2     <= '0;
      apriori_2 <= '0;
      best_zero <= '0;
      best_one  <= '0;
    end else begin
      valid_2   <= valid_1;
      tag_2     <= tag_1;
      apriori_2 <= apriori_1;
      best_zero <= maximum(maximum(sum_1[0], sum_1[1]), maximum(sum_1[2], sum_1[3]));
      best_one  <= maximum(maximum(sum_1[4], sum_1[5]), maximum(sum_1[6], sum_1[7]));
    end
  end

  // Quantize the LLR for the store of its kind
  logic signed [12:0] llr;
  logic signed [12:0] extrinsic_full;
  logic signed [10:0] soft_full;
  logic signed [11:0] extrinsic_shifted;
  logic [5:0]         soft_value;
  logic [5:0]         extrinsic_value;

  assign llr               = 13'(best_zero) - 13'(best_one);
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
