// Window buffer of branch inputs

module branch_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [12:0] write_data,
  input  logic [4:0]  read_address,
  output logic [12:0] read_data
);

  logic [31:0][12:0] entries;
  logic [31:0][12:0] entries_next;

  always_comb begin
    entries_next = entries;
    if (write) begin
      entries_next[write_address] = write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
    end else begin
      entries <= entries_next;
    end
  end

  assign read_data = entries[read_address];

endmodule
