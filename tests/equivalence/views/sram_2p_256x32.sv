// Two-port 256x32 SRAM, equivalence view

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask
);

  // Hold both ports idle while the scan chains shift
  logic read_gated;
  logic write_gated;
  assign read_gated = read_enable & ~scan_en;
  assign write_gated = write_enable & ~scan_en;

  // Show each port its address, data and mask only when it uses them
  logic [7:0]  read_address_used;
  logic [7:0]  write_address_used;
  logic [31:0] data_used;
  logic [31:0] mask_used;
  assign read_address_used = read_gated ? read_address : '0;
  assign write_address_used = write_gated ? write_address : '0;
  assign data_used = write_gated ? (write_data & write_mask) : '0;
  assign mask_used = write_gated ? write_mask : '0;

  logic [31:0] macro_data;

  // Port A reads and port B writes
  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (read_gated),
    .A_WEN       (1'b0),
    .A_REN       (read_gated),
    .A_ADDR      (read_address_used),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_gated),
    .B_WEN       (write_gated),
    .B_REN       (1'b0),
    .B_ADDR      (write_address_used),
    .B_DIN       (data_used),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (mask_used),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Keep the last read word between reads, as the macro's output does
  logic        read_late;
  logic [31:0] read_held;

  always_ff @(posedge clk) begin
    read_late <= read_gated;
    if (read_late) begin
      read_held <= macro_data;
    end
  end

  assign read_data = read_late ? macro_data : read_held;

endmodule
