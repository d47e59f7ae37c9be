// Forward trellis recursion

module forward_recursion (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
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

  // Add, compare and select for the four states 2 x_n + x_(n-1)
  logic [3:0][9:0] next;
  assign next[0] = survivor(metric[0] + branch[0], metric[1] + branch[1]);
  assign next[1] = survivor(metric[2] + branch[0], metric[3] + branch[1]);
  assign next[2] = survivor(metric[0] + branch[2], metric[1] + branch[3]);
  assign next[3] = survivor(metric[2] + branch[2], metric[3] + branch[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (clear) begin
      metric <= '0;
    end else if (step) begin
      metric <= next;
    end
  end

endmodule
