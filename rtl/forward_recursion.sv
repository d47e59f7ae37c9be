// Forward trellis recursion

module forward_recursion (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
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

  // Compare the two candidates of each state by the sign of their difference.
  // The branch terms of a pair differ by 2c or -2c whatever u is, so the
  // comparison starts from the metrics alone.
  logic [9:0] twice_c;
  logic [9:0] difference_01_plus, difference_23_plus, difference_01_minus, difference_23_minus;

  assign twice_c             = {c[8:0], 1'b0};
  assign difference_01_plus  = metric[0] - metric[1] + twice_c;
  assign difference_23_plus  = metric[2] - metric[3] + twice_c;
  assign difference_01_minus = metric[0] - metric[1] - twice_c;
  assign difference_23_minus = metric[2] - metric[3] - twice_c;

  // Select the survivor of each state 2 x_n + x_(n-1)
  logic [3:0][9:0] next;

  assign next[0] = difference_01_plus[9] ? metric[1] + branch[1] : metric[0] + branch[0];
  assign next[1] = difference_23_plus[9] ? metric[3] + branch[1] : metric[2] + branch[0];
  assign next[2] = difference_01_minus[9] ? metric[1] + branch[3] : metric[0] + branch[2];
  assign next[3] = difference_23_minus[9] ? metric[3] + branch[3] : metric[2] + branch[2];

  logic [3:0][9:0] metric_next;

  always_comb begin
    metric_next = metric;
    if (clear) begin
      metric_next = '0;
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
