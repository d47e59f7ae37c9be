// Test clock monitor of the clock multiplexers

module test_clock_monitor (
  input logic clk,
  input logic test_clk,
  input logic test_mode
);

  longint unsigned test_edges = 0;
  longint unsigned output_edges = 0;

  // Count the rising edges of the test clock input and of the output in test mode
  always @(posedge test_clk) begin
    if (test_mode) begin
      test_edges <= test_edges + 1;
    end
  end

  always @(posedge clk) begin
    if (test_mode) begin
      output_edges <= output_edges + 1;
    end
  end

  final begin
    $display("test clock: %m gave %0d of %0d edges in test mode", output_edges, test_edges);
  end

endmodule

bind clock_mux test_clock_monitor test_clock_monitor (
  .clk       (clk),
  .test_clk  (test_clk),
  .test_mode (test_mode)
);
