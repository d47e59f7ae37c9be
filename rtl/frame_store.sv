// Frame store

module frame_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             fill_bank,
  input  logic             process_bank,
  input  logic             fill_write,
  input  logic [9:0]       fill_word,
  input  logic [63:0]      fill_data,
  input  logic [1:0]       sample_read,
  input  logic [1:0][9:0]  sample_word,
  output logic [1:0]       sample_valid,
  output logic [1:0][63:0] sample_data
);

  logic       fill_bank_held;
  logic       process_bank_held;
  logic [1:0] read_late;
  logic [5:0] read_any_late;
  logic [1:0][5:0] lane_hit;
  logic [1:0][5:0] lane_hit_late;
  logic [1:0][5:0] lane_select;
  logic [63:0] read_hold [6];

  // Take the bank signals into registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank_held <= 1'b0;
      process_bank_held <= 1'b0;
    end else begin
      fill_bank_held <= fill_bank;
      process_bank_held <= process_bank;
    end
  end

  // Hold the checks until a clock edge has seen the reset. A reset that is
  // low from time zero has no falling edge, so in simulation the registers
  // take their reset values only at that clock edge.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Macro m holds words 256 (m mod 3) to 256 (m mod 3) + 255 of bank m div 3
  for (genvar macro_index = 0; macro_index < 6; macro_index++) begin : gen_macro
    localparam logic       BANK = 1'(macro_index / 3);
    localparam logic [1:0] PART = 2'(macro_index % 3);

    logic       fill_hit;
    logic       enable;
    logic [7:0] address;
    logic [63:0] read_data;
    logic [63:0] read_value;
    logic       hold_enable;
    logic       hold_clk;
    logic [63:0] read_value_next;

    assign fill_hit = fill_write && fill_word[9:8] == PART && fill_bank_held == BANK;

    for (genvar lane = 0; lane < 2; lane++) begin : gen_lane_hit
      assign lane_hit[lane][macro_index] = sample_read[lane] && sample_word[lane][9:8] == PART
                                           && process_bank_held == BANK;
    end

    assign enable = fill_hit || lane_hit[0][macro_index] || lane_hit[1][macro_index];
    assign address = ({8{fill_hit}} & fill_word[7:0])
                   | ({8{lane_hit[0][macro_index]}} & sample_word[0][7:0])
                   | ({8{lane_hit[1][macro_index]}} & sample_word[1][7:0]);

    sram_1p_256x64 macro (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (fill_hit),
      .address    (address),
      .write_data (fill_data),
      .write_mask ({64{1'b1}}),
      .read_data  (read_data)
    );

    // Register the macro output, clocked only in the cycle after a read
    assign hold_enable = read_any_late[macro_index];

    clock_gate hold_gate (
      .clk       (clk),
      .enable    (hold_enable),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    assign read_value_next = read_data;

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_value <= 64'd0;
      end else begin
        read_value <= read_value_next;
      end
    end

    assign read_hold[macro_index] = read_value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_any_late[macro_index] <= 1'b0;
      end else begin
        read_any_late[macro_index] <= (lane_hit[0][macro_index] || lane_hit[1][macro_index]) && !fill_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(lane_hit[0][macro_index] && lane_hit[1][macro_index]));
        assert (!(fill_hit && (lane_hit[0][macro_index] || lane_hit[1][macro_index])));
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !hold_enable && !scan_en |-> !read_any_late[macro_index])
      else $error("hold_gate closed while its registers load");
  end

  // Follow each lane's request to its macro's read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_late <= 2'd0;
      sample_valid <= 2'd0;
      lane_hit_late <= '0;
      lane_select <= '0;
    end else begin
      read_late <= sample_read;
      sample_valid <= read_late;
      lane_hit_late <= lane_hit;
      lane_select <= lane_hit_late;
    end
  end

  // Select the read register of the lane's macro
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sample_data[lane] = 64'd0;
      for (int macro_index = 0; macro_index < 6; macro_index++) begin
        sample_data[lane] = sample_data[lane] | ({64{lane_select[lane][macro_index]}} & read_hold[macro_index]);
      end
    end
  end

endmodule
