// Window buffer of branch inputs

module branch_buffer (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [12:0] write_data,
  input  logic [4:0]  read_address,
  output logic [12:0] read_data
);

  logic [31:0][12:0] entries;
  logic [31:0][12:0] entries_next;

  // Gate each entry with its own write
  for (genvar entry = 0; entry < 32; entry++) begin : gen_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [12:0] entry_value;
    logic [12:0] entry_value_next;

    assign entry_enable = write && write_address == 5'(entry);

    clock_gate entry_gate (.clk (lane_clk), .enable (entry_enable), .scan_en (scan_en), .gated_clk (entry_clk));

    assign entry_value_next = write_data;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= entry_value_next;
      end
    end

    assign entries[entry]      = entry_value;
    assign entries_next[entry] = entry_value_next;
  end

  assign read_data = entries[read_address];

  // Hold the checks until a clock edge has seen the reset. A reset that is
  // low from time zero has no falling edge, so in simulation the registers
  // take their reset values only at that clock edge.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  for (genvar entry = 0; entry < 32; entry++) begin : gen_entry_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !gen_entry[entry].entry_enable && !scan_en |-> !(write && write_address == 5'(entry))) else $error("entry_gate closed while its registers load");
  end

endmodule
