// Layered min-sum LDPC decoder

module ldpc_decoder #(
  // Row group at each position of each block row. Any permutation per block
  // row gives the same result. This one leaves no scoreboard stall at write
  // delays of up to 22 cycles.
  parameter logic [0:3][0:7][2:0] ROW_GROUP_ORDER = {
    3'd7, 3'd5, 3'd1, 3'd6, 3'd0, 3'd2, 3'd4, 3'd3,
    3'd6, 3'd5, 3'd1, 3'd2, 3'd7, 3'd3, 3'd0, 3'd4,
    3'd1, 3'd5, 3'd0, 3'd7, 3'd4, 3'd2, 3'd3, 3'd6,
    3'd1, 3'd2, 3'd4, 3'd0, 3'd7, 3'd6, 3'd3, 3'd5
  },
  parameter int ITERATIONS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         first_iteration_zero,
  input  logic         last_pass,
  output logic         done,
  output logic [9:0]   unsatisfied,
  output logic         decoder_read,
  output logic [6:0]   decoder_read_address,
  input  logic [127:0] decoder_read_data,
  output logic         decoder_write,
  output logic [6:0]   decoder_write_address,
  output logic [127:0] decoder_write_data
);

  localparam int ROWS = 16;
  localparam bit LAST_ITERATION = 1'(ITERATIONS - 1);
  localparam int WORDS = 96;

  // Cycles from a word's read to its write-back, both counted where the
  // address is presented to the macro
  localparam int WRITE_DELAY = 13;

  // Block column and shift of each nonzero circulant, in column order
  localparam logic [0:3][0:7][3:0] COLUMN = {
    4'd0, 4'd1, 4'd2, 4'd3, 4'd5, 4'd6, 4'd7, 4'd8,
    4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd8, 4'd9,
    4'd0, 4'd1, 4'd2, 4'd4, 4'd6, 4'd7, 4'd9, 4'd10,
    4'd0, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd10, 4'd11
  };

  localparam logic [0:3][0:7][6:0] SHIFT = {
    7'd93, 7'd14, 7'd54, 7'd9, 7'd22, 7'd111, 7'd107, 7'd0,
    7'd17, 7'd61, 7'd23, 7'd108, 7'd15, 7'd31, 7'd0, 7'd0,
    7'd57, 7'd15, 7'd101, 7'd12, 7'd56, 7'd11, 7'd0, 7'd0,
    7'd34, 7'd74, 7'd107, 7'd36, 7'd30, 7'd78, 7'd0, 7'd0
  };

  function automatic logic [6:0] word_address(input logic [1:0] row, input logic [2:0] group, input logic [2:0] index);
    logic [2:0] offset;
    offset = group + SHIFT[row][index][2:0];
    return {COLUMN[row][index][3:0], offset};
  endfunction

  // The lane rotation (g + s) div 8, as the shift's lane plus the carry
  // out of its lowest three bits
  function automatic logic [3:0] rotation(input logic [1:0] row, input logic [2:0] group, input logic [2:0] index);
    logic carry;
    carry = (4'(group) + 4'(SHIFT[row][index][2:0])) > 4'd7;
    return SHIFT[row][index][6:3] + 4'(carry);
  endfunction

  // Words of each row group, by {block row, position}
  typedef logic [0:31][WORDS-1:0] mask_table_t;

  function automatic mask_table_t mask_table();
    mask_table_t table_value;
    table_value = '0;
    for (int step = 0; step < 256; step++) begin
      table_value[step / 8][word_address(2'(step / 64), ROW_GROUP_ORDER[step / 64][(step / 8) % 8], 3'(step % 8))] = 1'b1;
    end
    return table_value;
  endfunction

  localparam mask_table_t GROUP_WORDS = mask_table();

  function automatic logic [4:0] ones(input logic [ROWS-1:0] bits);
    logic [4:0] count;
    count = '0;
    for (int k = 0; k < ROWS; k++) begin
      count = count + 5'(bits[k]);
    end
    return count;
  endfunction

  // Run control
  logic running;
  logic zero_first;
  logic count_last;
  logic finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      zero_first <= 1'b0;
      count_last <= 1'b0;
    end else if (start && !running) begin
      running <= 1'b1;
      zero_first <= first_iteration_zero;
      count_last <= last_pass;
    end else if (finished) begin
      running <= 1'b0;
    end
  end

  // Datapath clock, stopped between runs
  logic datapath_clk;

  clock_gate datapath_gate (
    .clk       (clk),
    .enable    (running),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // Read sequence
  logic       read_busy;
  logic       read_iteration;
  logic [1:0] read_row;
  logic [2:0] read_position;
  logic [2:0] read_index;
  logic [2:0] read_group;
  logic       read_final;

  assign read_group = ROW_GROUP_ORDER[read_row][read_position];
  assign read_final = (read_iteration == LAST_ITERATION) && (read_row == 2'd3) && (read_position == 3'd7) && (read_index == 3'd7);

  // Hold a row group at its first read while any of its words awaits its
  // write-back, and never inside a group, because its minima must see all
  // eight circulants
  logic [WORDS-1:0] pending;
  logic [WORDS-1:0] group_mask;
  logic             hazard;
  logic             issue;

  assign hazard = |(group_mask & pending);
  assign issue = read_busy && ((read_index != 3'd0) || !hazard);

  // The last read of a group never waits, so the group's end needs no hazard
  logic group_end;

  assign group_end = read_busy && (read_index == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (start && !running) begin
      read_index <= '0;
    end else if (issue) begin
      read_index <= read_index + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_iteration <= 1'b0;
      read_row <= '0;
      read_position <= '0;
    end else if (start && !running) begin
      read_busy <= 1'b1;
      read_iteration <= 1'b0;
      read_row <= '0;
      read_position <= '0;
    end else if (group_end) begin
      read_position <= read_position + 3'd1;
      if (read_position == 3'd7) begin
        read_row <= read_row + 2'd1;
        if (read_row == 2'd3) begin
          read_iteration <= 1'b1;
        end
      end
      if (read_final) begin
        read_busy <= 1'b0;
      end
    end
  end

  // Look up the words of the next row group while the current one reads
  logic [4:0] next_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_mask <= '0;
      next_group <= '0;
    end else if (start && !running) begin
      group_mask <= GROUP_WORDS[0];
      next_group <= 5'd1;
    end else if (group_end) begin
      group_mask <= GROUP_WORDS[next_group];
      next_group <= next_group + 5'd1;
    end
  end

  // Read addresses
  logic       message_read;
  logic [7:0] message_read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_read <= 1'b0;
      decoder_read_address <= '0;
      message_read <= 1'b0;
      message_read_address <= '0;
    end else begin
      decoder_read <= issue;
      decoder_read_address <= word_address(read_row, read_group, read_index);
      message_read <= issue && !(zero_first && !read_iteration);
      message_read_address <= {read_row, read_group, read_index};
    end
  end

  // Read-side tags, one register per stage from the address register on
  logic [3:0] read_rotate;

  assign read_rotate = rotation(read_row, read_group, read_index);

  logic [0:11] valid;
  logic [0:2]  zero;
  logic [3:0]  rotate [0:2];
  logic [0:3]  first;
  logic [0:4]  last;
  logic [2:0]  index [0:3];
  logic [0:4]  count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      zero <= '0;
      rotate <= '{default: '0};
      first <= '0;
      last <= '0;
      index <= '{default: '0};
      count <= '0;
    end else begin
      valid <= {issue, valid[0:10]};
      zero <= {zero_first && !read_iteration, zero[0:1]};
      rotate <= '{read_rotate, rotate[0], rotate[1]};
      first <= {issue && (read_index == 3'd0), first[0:2]};
      last <= {group_end, last[0:3]};
      index <= '{read_index, index[0], index[1], index[2]};
      count <= {count_last && (read_iteration == LAST_ITERATION), count[0:3]};
    end
  end

  // Message store, zero in the first iteration of a run that starts afresh
  logic [95:0] message_macro_data;
  logic [95:0] message_old;
  logic        message_write;
  logic [7:0]  message_write_address;
  logic [95:0] message_write_data;

  for (genvar m = 0; m < 3; m++) begin : g_message_macro
    sram_2p_256x32 message_macro (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (message_read),
      .read_address  (message_read_address),
      .read_data     (message_macro_data[32*m +: 32]),
      .write_enable  (message_write),
      .write_address (message_write_address),
      .write_data    (message_write_data[32*m +: 32]),
      .write_mask    ({32{1'b1}})
    );
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      message_old <= '0;
    end else begin
      message_old <= message_macro_data;
    end
  end

  // Align each word's entries with the rows of the group
  logic [127:0] row_llr;

  rotator #(
    .LANES   (ROWS),
    .WIDTH   (8),
    .INVERSE (1'b0)
  ) read_rotator (
    .data_in  (decoder_read_data),
    .amount   (rotate[2]),
    .data_out (row_llr)
  );

  // Write sequence, following the reads through the same order
  logic       write_iteration;
  logic [1:0] write_row;
  logic [2:0] write_position;
  logic [2:0] write_index;
  logic [2:0] write_group;
  logic       write_final;

  assign write_group = ROW_GROUP_ORDER[write_row][write_position];
  assign write_final = (write_iteration == LAST_ITERATION) && (write_row == 2'd3) && (write_position == 3'd7) && (write_index == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_iteration <= 1'b0;
      write_row <= '0;
      write_position <= '0;
      write_index <= '0;
    end else if (start && !running) begin
      write_iteration <= 1'b0;
      write_row <= '0;
      write_position <= '0;
      write_index <= '0;
    end else if (valid[11]) begin
      write_index <= write_index + 3'd1;
      if (write_index == 3'd7) begin
        write_position <= write_position + 3'd1;
        if (write_position == 3'd7) begin
          write_row <= write_row + 2'd1;
          if (write_row == 2'd3) begin
            write_iteration <= 1'b1;
          end
        end
      end
    end
  end

  // Row units
  logic [ROWS-1:0] parity;
  logic [127:0]    row_llr_new;

  for (genvar k = 0; k < ROWS; k++) begin : g_row
    row_unit row (
      .clk          (datapath_clk),
      .rst_n        (rst_n),
      .llr          (row_llr[8*k +: 8]),
      .message_old  (zero[2] ? 6'd0 : message_old[6*k +: 6]),
      .first        (first[3]),
      .last         (last[3]),
      .index        (index[3]),
      .update_index (write_index),
      .parity       (parity[k]),
      .llr_new      (row_llr_new[8*k +: 8]),
      .message_new  (message_write_data[6*k +: 6])
    );
  end

  // Write addresses
  logic       write_valid;
  logic [6:0] write_address;
  logic [3:0] write_rotate;
  logic       write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_address <= '0;
      write_rotate <= '0;
      write_last <= 1'b0;
      message_write <= 1'b0;
      message_write_address <= '0;
    end else begin
      write_valid <= valid[11];
      write_address <= word_address(write_row, write_group, write_index);
      write_rotate <= rotation(write_row, write_group, write_index);
      write_last <= valid[11] && write_final;
      message_write <= valid[11];
      message_write_address <= {write_row, write_group, write_index};
    end
  end

  // Return each entry to its place in the word
  logic [127:0] word_llr_new;

  rotator #(
    .LANES   (ROWS),
    .WIDTH   (8),
    .INVERSE (1'b1)
  ) write_rotator (
    .data_in  (row_llr_new),
    .amount   (write_rotate),
    .data_out (word_llr_new)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_write_data <= '0;
    end else begin
      decoder_write_data <= word_llr_new;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_write <= 1'b0;
      decoder_write_address <= '0;
      finished <= 1'b0;
    end else begin
      decoder_write <= write_valid;
      decoder_write_address <= write_address;
      finished <= write_last;
    end
  end

  // Track the words between read and write-back. A word is released when its
  // write-back is loaded, so the next read reaches the macro one cycle after
  // the write.
  logic [WORDS-1:0] release_mask;

  always_comb begin
    release_mask = '0;
    release_mask[write_address] = write_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~release_mask) | ((issue && (read_index == 3'd0)) ? group_mask : '0);
    end
  end

  // Unsatisfied checks of the last iteration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsatisfied <= '0;
    end else if (start && !running) begin
      unsatisfied <= '0;
    end else if (last[4] && count[4]) begin
      unsatisfied <= unsatisfied + 10'(ones(parity));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finished;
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

  // A start while running is ignored, so the sequencer must never send one
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(start && running));

  // A run ends with every word written back and the pipeline empty
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) done |-> (pending == '0) && (valid == '0) && !write_valid && !decoder_write);

  // Every write-back goes to the word read WRITE_DELAY cycles earlier, and no
  // read of that word reaches the macro in between or in the same cycle
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    decoder_write |-> $past(decoder_read, WRITE_DELAY) && ($past(decoder_read_address, WRITE_DELAY) == decoder_write_address));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(decoder_write && decoder_read && (decoder_read_address == decoder_write_address)));

  for (genvar k = 1; k < WRITE_DELAY; k++) begin : g_no_stale_read
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      decoder_write |-> !($past(decoder_read, k) && ($past(decoder_read_address, k) == decoder_write_address)));
  end

endmodule
