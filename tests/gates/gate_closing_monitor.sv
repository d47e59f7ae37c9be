// Clock gate closing monitor

module gate_closing_monitor (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint unsigned edges = 0;
  longint unsigned closed_edges = 0;

  // Count the free clock's edges, and those with the gate closed
  always @(posedge clk) begin
    edges <= edges + 1;
    if (!enable && !scan_en) begin
      closed_edges <= closed_edges + 1;
    end
  end

  final begin
    $display("gate closing: %m closed on %0d of %0d edges", closed_edges, edges);
  end

endmodule

bind clock_gate gate_closing_monitor closing_monitor (
  .clk     (clk),
  .enable  (enable),
  .scan_en (scan_en)
);
