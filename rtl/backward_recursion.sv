// Backward trellis recursion

module backward_recursion (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            load,
  input  logic [3:0][9:0] load_metric,
  input  logic            step,
  input  logic [3:0][9:0] branch,
  output logic [3:0][9:0] metric
);

  // Branch index is 2 x_n + x_(n-2)
  function automatic logic [9:0] survivor(input logic [9:0] keep, input logic [9:0] other);
    logic [9:0] difference;
    difference = keep - other;
    return difference[9] ? other : keep;
  endfunction

  // Add, compare and select for the four states 2 x_(n-1) + x_(n-2)
  logic [3:0][9:0] next;
  assign next[0] = survivor(branch[0] + metric[0], branch[2] + metric[2]);
  assign next[1] = survivor(branch[1] + metric[0], branch[3] + metric[2]);
  assign next[2] = survivor(branch[0] + metric[1], branch[2] + metric[3]);
  assign next[3] = survivor(branch[1] + metric[1], branch[3] + metric[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (load) begin
      metric <= load_metric;
    end else if (step) begin
      metric <= next;
    end
  end

endmodule
