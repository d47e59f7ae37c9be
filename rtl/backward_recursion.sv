// Backward trellis recursion

module backward_recursion (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            load,
  input  logic [3:0][9:0] load_metric,
  input  logic            step,
  input  logic [6:0]      branch_input,
  input  logic [3:0]      isi,
  output logic [3:0][9:0] metric
);

  // Branch metrics a_n u + a_n a_(n-2) c, indexed by 2 x_n + x_(n-2)
  logic [9:0] u;
  logic [9:0] c;
  logic [3:0][9:0] branch;

  assign u         = 10'(signed'(branch_input));
  assign c         = 10'(isi);
  assign branch[0] = u + c;
  assign branch[1] = u - c;
  assign branch[2] = -u - c;
  assign branch[3] = -u + c;

  // Compare the candidates x_n = 0 and x_n = 1 of each state by the sign of
  // their difference, whose branch part is 2u + 2c or 2u - 2c
  logic [9:0] twice_sum, twice_difference;
  logic [9:0] difference_02_plus, difference_02_minus, difference_13_plus, difference_13_minus;

  assign twice_sum           = {branch[0][8:0], 1'b0};
  assign twice_difference    = {branch[1][8:0], 1'b0};
  assign difference_02_plus  = metric[0] - metric[2] + twice_sum;
  assign difference_02_minus = metric[0] - metric[2] + twice_difference;
  assign difference_13_plus  = metric[1] - metric[3] + twice_sum;
  assign difference_13_minus = metric[1] - metric[3] + twice_difference;

  // Select the survivor of each state 2 x_(n-1) + x_(n-2)
  logic [3:0][9:0] next;

  assign next[0] = difference_02_plus[9] ? branch[2] + metric[2] : branch[0] + metric[0];
  assign next[1] = difference_02_minus[9] ? branch[3] + metric[2] : branch[1] + metric[0];
  assign next[2] = difference_13_plus[9] ? branch[2] + metric[3] : branch[0] + metric[1];
  assign next[3] = difference_13_minus[9] ? branch[3] + metric[3] : branch[1] + metric[1];

  logic [3:0][9:0] metric_next;

  always_comb begin
    metric_next = metric;
    if (load) begin
      metric_next = load_metric;
    end else if (step) begin
      metric_next = next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else begin
      metric <= metric_next;
    end
  end

endmodule
