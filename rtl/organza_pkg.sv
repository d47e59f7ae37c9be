// ORGANZA-ICR constants

package organza_pkg;

  localparam int LANES = 2;

  localparam int FRAME_BITS = 1536;
  localparam int FRAME_SAMPLES = 3072;
  localparam int FRAME_WORDS = 768;
  localparam int PAYLOAD_BITS = 1024;

  localparam int LANE1_FIRST_BIT = 784;
  localparam int LANE1_WARMUP_BIT = 752;
  localparam int WINDOW = 32;

  localparam int SCALE_MATCHED = 11;
  localparam int SHIFT_INTERFERER_SOFT_FIRST = 4;
  localparam int SHIFT_INTERFERER_SOFT = 2;
  localparam int SHIFT_DESIRED_SOFT = 2;
  localparam int ENERGY_MIN = 4096;

endpackage
