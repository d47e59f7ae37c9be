// Lane rotation network

module rotator #(
  parameter int LANES = 16,
  parameter int WIDTH = 8,
  parameter bit INVERSE = 1'b0
) (
  input  logic [LANES*WIDTH-1:0]   data_in,
  input  logic [$clog2(LANES)-1:0] amount,
  output logic [LANES*WIDTH-1:0]   data_out
);

  localparam int LEVELS = $clog2(LANES);

  logic [LEVELS:0][LANES*WIDTH-1:0] level;

  assign level[0] = data_in;

  // Rotate by one power of two per level. Output lane k takes input lane
  // k + amount, or k - amount for the inverse network.
  for (genvar b = 0; b < LEVELS; b++) begin : g_level
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      localparam int SOURCE = INVERSE ? (k - (1 << b) + LANES) % LANES : (k + (1 << b)) % LANES;
      assign level[b+1][k*WIDTH +: WIDTH] = amount[b] ? level[b][SOURCE*WIDTH +: WIDTH] : level[b][k*WIDTH +: WIDTH];
    end
  end

  assign data_out = level[LEVELS];

endmodule
