// Single-port 64x64 SRAM, equivalence view

module sram_1p_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // Hold the macro idle while the scan chains shift
  logic enable_gated;
  logic write_gated;
  logic read_gated;
  assign enable_gated = enable & ~scan_en;
  assign write_gated = enable_gated & write;
  assign read_gated = enable_gated & ~write;

  // Show the macro its address, data and mask only when it uses them
  logic [5:0]  address_used;
  logic [63:0] data_used;
  logic [63:0] mask_used;
  assign address_used = enable_gated ? address : '0;
  assign data_used = write_gated ? (write_data & write_mask) : '0;
  assign mask_used = write_gated ? write_mask : '0;

  logic [63:0] macro_data;

  RM_IHPSG13_1P_64x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (enable_gated),
    .A_WEN       (write_gated),
    .A_REN       (read_gated),
    .A_ADDR      (address_used),
    .A_DIN       (data_used),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (mask_used),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Keep the last read word between reads, as the macro's output does
  logic        read_late;
  logic [63:0] read_held;

  always_ff @(posedge clk) begin
    read_late <= read_gated;
    if (read_late) begin
      read_held <= macro_data;
    end
  end

  assign read_data = read_late ? macro_data : read_held;

endmodule
