// Extrinsic store shared by the two lanes

module extrinsic_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      x_request,
  input  logic [1:0]      x_write,
  input  logic [1:0][7:0] x_word,
  input  logic [1:0][63:0] x_write_data,
  input  logic [1:0][63:0] x_write_mask,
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

  // Drive the macro from the lane that has the port
  logic       enable;
  logic       write;
  logic [7:0] address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;

  assign enable     = x_ready[1] ? x_request[1] : x_request[0];
  assign write      = x_ready[1] ? x_write[1] : x_write[0];
  assign address    = x_ready[1] ? x_word[1] : x_word[0];
  assign write_data = x_ready[1] ? x_write_data[1] : x_write_data[0];
  assign write_mask = x_ready[1] ? x_write_mask[1] : x_write_mask[0];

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

  // Capture every read in the macro's read register and flag its lane. Bits
  // 63:60 hold no field and are never written.
  logic [1:0]  read_issued;
  logic [59:0] read_register;
  logic [59:0] read_register_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued   <= '0;
      x_read_valid  <= '0;
    end else begin
      read_issued   <= x_ready & x_request & ~x_write;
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
