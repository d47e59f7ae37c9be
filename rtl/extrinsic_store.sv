// Extrinsic store shared by the two lanes

module extrinsic_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      x_request,
  input  logic [1:0]      x_write,
  input  logic [1:0][7:0] x_word,
  input  logic [1:0][35:0] x_write_value,
  input  logic [1:0][11:0] x_write_mask,
  output logic [1:0]      x_ready,
  output logic [1:0]      x_read_valid,
  output logic [63:0]     x_read_data
);

  // Give the port to lane 0 and lane 1 on alternate cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_ready <= 2'b01;
    end else begin
      x_ready <= {x_ready[0], x_ready[1]};
    end
  end

  // Register the request of the lane that has the port, as a whole, and
  // drive the macro from that register in the next cycle. Lane 0 sits in a
  // lower scan group, and capture leaves a path from one group to the next
  // 5 ns, so no lane register reaches a macro pin directly.
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_word;
  logic [35:0] port_value;
  logic [11:0] port_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
      port_word   <= '0;
      port_value  <= '0;
      port_mask   <= '0;
    end else begin
      port_enable <= x_ready[1] ? x_request[1] : x_request[0];
      port_write  <= x_ready[1] ? x_write[1] : x_write[0];
      port_word   <= x_ready[1] ? x_word[1] : x_word[0];
      port_value  <= x_ready[1] ? x_write_value[1] : x_write_value[0];
      port_mask   <= x_ready[1] ? x_write_mask[1] : x_write_mask[0];
    end
  end

  // Place each bit's value in both of its fields, the 6-bit extrinsic LLR
  // and the 4-bit soft value, and enable the fields that the mask names
  logic       enable;
  logic       write;
  logic [7:0] address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;

  always_comb begin
    write_data = '0;
    write_mask = '0;
    for (int q = 0; q < 6; q++) begin
      write_data[10 * q +: 6]     = port_value[6 * q +: 6];
      write_data[10 * q + 6 +: 4] = port_value[6 * q +: 4];
      write_mask[10 * q +: 6]     = {6{port_mask[q]}};
      write_mask[10 * q + 6 +: 4] = {4{port_mask[6 + q]}};
    end
  end

  assign enable  = port_enable;
  assign write   = port_write;
  assign address = port_word;

  sram_1p_256x64 macro (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (read_data)
  );

  // Capture every read in the macro's read register and flag its lane. The
  // port alternates, so the registered request belongs to the lane that does
  // not have the port now. Bits 63:60 hold no field and are never written.
  logic [1:0]  read_issued;
  logic [59:0] read_register;
  logic [59:0] read_register_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued   <= '0;
      x_read_valid  <= '0;
    end else begin
      read_issued   <= {x_ready[0], x_ready[1]} & {2{port_enable & ~port_write}};
      x_read_valid  <= read_issued;
    end
  end

  // Clock the read register only in the cycle after a read
  logic read_register_enable;
  logic read_register_clk;

  assign read_register_enable = |read_issued;

  clock_gate read_register_gate (
    .clk       (clk),
    .enable    (read_register_enable),
    .scan_en   (scan_en),
    .gated_clk (read_register_clk)
  );

  assign read_register_next = read_data[59:0];

  always_ff @(posedge read_register_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_register <= '0;
    end else begin
      read_register <= read_register_next;
    end
  end

  assign x_read_data = {4'd0, read_register};

  // Hold the checks until a clock edge has seen the reset. A reset that is
  // low from time zero has no falling edge, so in simulation the registers
  // take their reset values only at that clock edge.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // The read register loads on every edge of its gated clock, so no read
  // may return while the gate is closed
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !read_register_enable && !scan_en |-> !(|read_issued))
    else $error("read_register_gate closed while its registers load");

endmodule
