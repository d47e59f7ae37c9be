// Sample crossing FIFO

module sample_fifo (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        write_clear,
  input  logic        write_enable,
  input  logic [19:0] write_data,
  output logic [4:0]  write_count,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_clear,
  input  logic        read_ready,
  output logic        read_valid,
  output logic [19:0] read_data
);

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_seen;
  logic [4:0]  write_gray_seen;
  logic [19:0] storage [16];

  // Write side
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (write_clear) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= to_gray(write_pointer + 5'd1);
    end
  end

  // Hold the checks until a clock edge has seen the reset. A reset that is
  // low from time zero has no falling edge, so in simulation the registers
  // take their reset values only at that clock edge.
  logic reset_seen = 1'b0;
  logic sample_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge sample_clk) begin
    if (!sample_rst_n)
      sample_reset_seen <= 1'b1;
  end

  // Gate each entry's clock with its write strobe
  for (genvar entry = 0; entry < 16; entry++) begin : gen_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [19:0] entry_value;
    logic [19:0] entry_value_next;

    assign entry_enable = write_enable && write_pointer[3:0] == entry;

    clock_gate entry_gate (
      .clk       (sample_clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    assign entry_value_next = write_data;

    // No reset: the core side can still load an entry for a few edges after
    // a sample reset, and only the pointers say which entries hold beats
    always_ff @(posedge entry_clk) begin
      entry_value <= entry_value_next;
    end

    assign storage[entry] = entry_value;

    assert property (@(posedge sample_clk) disable iff (!sample_rst_n || !sample_reset_seen)
      !entry_enable && !scan_en |-> !(write_enable && write_pointer[3:0] == entry))
      else $error("entry_gate closed while its registers load");
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : gen_read_sync
    sync_cell read_sync (
      .clk      (sample_clk),
      .rst_n    (sample_rst_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );
  end

  assign write_count = write_pointer - to_binary(read_gray_seen);

  // Read side
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : gen_write_sync
    sync_cell write_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );
  end

  // Compare with the write pointer one edge after its synchronizer. A sample
  // reset clears the pointer and the restart flag together, and the extra
  // edge lets the flag stop the reads before the cleared pointer is seen,
  // even when the flag's synchronizer resolves one edge late.
  logic [4:0] write_gray_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_held <= 5'd0;
    end else begin
      write_gray_held <= write_gray_seen;
    end
  end

  logic empty;
  logic pop;
  assign empty = read_gray == write_gray_held;
  assign pop = !empty && (!read_valid || read_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      read_valid <= 1'b0;
    end else if (read_clear) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      read_valid <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
        read_gray <= to_gray(read_pointer + 5'd1);
      end
      read_valid <= pop || (read_valid && !read_ready);
    end
  end

  // Output register, clocked only on a pop
  logic        read_data_enable;
  logic        read_data_clk;
  logic [19:0] read_data_next;

  assign read_data_enable = pop;

  clock_gate read_data_gate (
    .clk       (clk),
    .enable    (read_data_enable),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_comb begin
    read_data_next = read_data;
    if (!read_clear && pop)
      read_data_next = storage[read_pointer[3:0]];
  end

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 20'd0;
    end else begin
      read_data <= read_data_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !read_data_enable && !scan_en |-> read_data_next == read_data)
    else $error("read_data_gate closed while its registers load");

endmodule
