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

  // Run control, on the free clock because it decides the gate enables
  logic running;
  logic finished;
  logic zero_first;
  logic count_last;
  logic reset_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start && !running) begin
      running <= 1'b1;
    end else if (finished) begin
      running <= 1'b0;
    end
  end

  // Hold the control gate open through the reset. A reset that is low from
  // power-up has no falling edge in simulation, so the gated registers would
  // take their reset values only at a gated clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  // Sequence clock, stopped between runs, and datapath clock, stopped
  // outside them
  logic control_enable;
  logic control_clk;
  logic datapath_enable;
  logic datapath_clk;

  assign control_enable = start || running || reset_open;

  clock_gate control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  assign datapath_enable = running;

  clock_gate datapath_gate (
    .clk       (clk),
    .enable    (datapath_enable),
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

  // Read-side tags, one register per stage from the address register on
  logic [3:0] read_rotate;

  assign read_rotate = rotation(read_row, read_group, read_index);

  logic [4:0]  next_group;
  logic        message_read;
  logic [7:0]  message_read_address;
  logic [0:11] valid;
  logic [0:2]  zero;
  logic [3:0]  rotate [0:2];
  logic [0:3]  first;
  logic [0:4]  last;
  logic [2:0]  index [0:3];
  logic [0:4]  count;

  // Write sequence, following the reads through the same order
  logic       write_iteration;
  logic [1:0] write_row;
  logic [2:0] write_position;
  logic [2:0] write_index;
  logic [2:0] write_group;
  logic       write_final;

  assign write_group = ROW_GROUP_ORDER[write_row][write_position];
  assign write_final = (write_iteration == LAST_ITERATION) && (write_row == 2'd3) && (write_position == 3'd7) && (write_index == 3'd7);

  // Write addresses
  logic       write_valid;
  logic [6:0] write_address;
  logic [3:0] write_rotate;
  logic       write_last;
  logic       message_write;
  logic [7:0] message_write_address;

  // Track the words between read and write-back. A word is released when its
  // write-back is loaded, so the next read reaches the macro one cycle after
  // the write.
  logic [WORDS-1:0] release_mask;

  always_comb begin
    release_mask = '0;
    release_mask[write_address] = write_valid;
  end

  // Unsatisfied checks of the last iteration
  logic [ROWS-1:0] parity;

  // Next state of the sequence registers. The address registers load only
  // with a read or a write, so they hold from the reset state on.
  logic             zero_first_next;
  logic             count_last_next;
  logic [2:0]       read_index_next;
  logic             read_busy_next;
  logic             read_iteration_next;
  logic [1:0]       read_row_next;
  logic [2:0]       read_position_next;
  logic [WORDS-1:0] group_mask_next;
  logic [4:0]       next_group_next;
  logic             decoder_read_next;
  logic [6:0]       decoder_read_address_next;
  logic             message_read_next;
  logic [7:0]       message_read_address_next;
  logic [0:11]      valid_next;
  logic [0:2]       zero_next;
  logic [3:0]       rotate_next [0:2];
  logic [0:3]       first_next;
  logic [0:4]       last_next;
  logic [2:0]       index_next [0:3];
  logic [0:4]       count_next;
  logic             write_iteration_next;
  logic [1:0]       write_row_next;
  logic [2:0]       write_position_next;
  logic [2:0]       write_index_next;
  logic             write_valid_next;
  logic [6:0]       write_address_next;
  logic [3:0]       write_rotate_next;
  logic             write_last_next;
  logic             message_write_next;
  logic [7:0]       message_write_address_next;
  logic             decoder_write_next;
  logic [6:0]       decoder_write_address_next;
  logic [WORDS-1:0] pending_next;
  logic [9:0]       unsatisfied_next;

  // Start a run
  always_comb begin
    zero_first_next = zero_first;
    count_last_next = count_last;
    if (start && !running) begin
      zero_first_next = first_iteration_zero;
      count_last_next = last_pass;
    end
  end

  // Step through the reads
  always_comb begin
    read_index_next = read_index;
    if (start && !running) begin
      read_index_next = '0;
    end else if (issue) begin
      read_index_next = read_index + 3'd1;
    end
  end

  always_comb begin
    read_busy_next = read_busy;
    read_iteration_next = read_iteration;
    read_row_next = read_row;
    read_position_next = read_position;
    if (start && !running) begin
      read_busy_next = 1'b1;
      read_iteration_next = 1'b0;
      read_row_next = '0;
      read_position_next = '0;
    end else if (group_end) begin
      read_position_next = read_position + 3'd1;
      if (read_position == 3'd7) begin
        read_row_next = read_row + 2'd1;
        if (read_row == 2'd3) begin
          read_iteration_next = 1'b1;
        end
      end
      if (read_final) begin
        read_busy_next = 1'b0;
      end
    end
  end

  // Look up the words of the next row group while the current one reads
  always_comb begin
    group_mask_next = group_mask;
    next_group_next = next_group;
    if (start && !running) begin
      group_mask_next = GROUP_WORDS[0];
      next_group_next = 5'd1;
    end else if (group_end) begin
      group_mask_next = GROUP_WORDS[next_group];
      next_group_next = next_group + 5'd1;
    end
  end

  // Read addresses and the tags that follow each read
  always_comb begin
    decoder_read_next = issue;
    decoder_read_address_next = decoder_read_address;
    message_read_next = issue && !(zero_first && !read_iteration);
    message_read_address_next = message_read_address;
    rotate_next = '{rotate[0], rotate[0], rotate[1]};
    if (issue) begin
      decoder_read_address_next = word_address(read_row, read_group, read_index);
      message_read_address_next = {read_row, read_group, read_index};
      rotate_next[0] = read_rotate;
    end
    valid_next = {issue, valid[0:10]};
    zero_next = {zero_first && !read_iteration, zero[0:1]};
    first_next = {issue && (read_index == 3'd0), first[0:2]};
    last_next = {group_end, last[0:3]};
    index_next = '{read_index, index[0], index[1], index[2]};
    count_next = {count_last && (read_iteration == LAST_ITERATION), count[0:3]};
  end

  // Step through the writes
  always_comb begin
    write_iteration_next = write_iteration;
    write_row_next = write_row;
    write_position_next = write_position;
    write_index_next = write_index;
    if (start && !running) begin
      write_iteration_next = 1'b0;
      write_row_next = '0;
      write_position_next = '0;
      write_index_next = '0;
    end else if (valid[11]) begin
      write_index_next = write_index + 3'd1;
      if (write_index == 3'd7) begin
        write_position_next = write_position + 3'd1;
        if (write_position == 3'd7) begin
          write_row_next = write_row + 2'd1;
          if (write_row == 2'd3) begin
            write_iteration_next = 1'b1;
          end
        end
      end
    end
  end

  // Write addresses
  always_comb begin
    write_valid_next = valid[11];
    write_address_next = write_address;
    write_rotate_next = write_rotate;
    write_last_next = valid[11] && write_final;
    message_write_next = valid[11];
    message_write_address_next = message_write_address;
    if (valid[11]) begin
      write_address_next = word_address(write_row, write_group, write_index);
      write_rotate_next = rotation(write_row, write_group, write_index);
      message_write_address_next = {write_row, write_group, write_index};
    end
    decoder_write_next = write_valid;
    decoder_write_address_next = write_address;
  end

  // Words awaiting their write-back, and the unsatisfied checks
  always_comb begin
    pending_next = (pending & ~release_mask) | ((issue && (read_index == 3'd0)) ? group_mask : '0);
    unsatisfied_next = unsatisfied;
    if (start && !running) begin
      unsatisfied_next = '0;
    end else if (last[4] && count[4]) begin
      unsatisfied_next = unsatisfied + 10'(ones(parity));
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_first <= 1'b0;
      count_last <= 1'b0;
      read_index <= '0;
      read_busy <= 1'b0;
      read_iteration <= 1'b0;
      read_row <= '0;
      read_position <= '0;
      group_mask <= '0;
      next_group <= '0;
      decoder_read <= 1'b0;
      decoder_read_address <= '0;
      message_read <= 1'b0;
      message_read_address <= '0;
      valid <= '0;
      zero <= '0;
      rotate <= '{default: '0};
      first <= '0;
      last <= '0;
      index <= '{default: '0};
      count <= '0;
      write_iteration <= 1'b0;
      write_row <= '0;
      write_position <= '0;
      write_index <= '0;
      write_valid <= 1'b0;
      write_address <= '0;
      write_rotate <= '0;
      write_last <= 1'b0;
      message_write <= 1'b0;
      message_write_address <= '0;
      decoder_write <= 1'b0;
      decoder_write_address <= '0;
      pending <= '0;
      unsatisfied <= '0;
    end else begin
      zero_first <= zero_first_next;
      count_last <= count_last_next;
      read_index <= read_index_next;
      read_busy <= read_busy_next;
      read_iteration <= read_iteration_next;
      read_row <= read_row_next;
      read_position <= read_position_next;
      group_mask <= group_mask_next;
      next_group <= next_group_next;
      decoder_read <= decoder_read_next;
      decoder_read_address <= decoder_read_address_next;
      message_read <= message_read_next;
      message_read_address <= message_read_address_next;
      valid <= valid_next;
      zero <= zero_next;
      rotate <= rotate_next;
      first <= first_next;
      last <= last_next;
      index <= index_next;
      count <= count_next;
      write_iteration <= write_iteration_next;
      write_row <= write_row_next;
      write_position <= write_position_next;
      write_index <= write_index_next;
      write_valid <= write_valid_next;
      write_address <= write_address_next;
      write_rotate <= write_rotate_next;
      write_last <= write_last_next;
      message_write <= message_write_next;
      message_write_address <= message_write_address_next;
      decoder_write <= decoder_write_next;
      decoder_write_address <= decoder_write_address_next;
      pending <= pending_next;
      unsatisfied <= unsatisfied_next;
    end
  end

  // End of a run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
      done <= 1'b0;
    end else begin
      finished <= write_last;
      done <= finished;
    end
  end

  // Message store, zero in the first iteration of a run that starts afresh
  logic [95:0] message_macro_data;
  logic [95:0] message_old;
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

  // Row units, on the datapath clock
  logic [127:0] row_llr_new;

  for (genvar k = 0; k < ROWS; k++) begin : g_row
    row_unit row (
      .clk          (datapath_clk),
      .rst_n        (rst_n),
      .load         (running),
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

  // Datapath registers, loading on every edge of the datapath clock
  logic [95:0]  message_old_next;
  logic [127:0] decoder_write_data_next;

  assign message_old_next = message_macro_data;
  assign decoder_write_data_next = word_llr_new;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      message_old <= '0;
      decoder_write_data <= '0;
    end else begin
      message_old <= message_old_next;
      decoder_write_data <= decoder_write_data_next;
    end
  end

  // Hold the checks until two clock edges have seen the reset. A reset that
  // is low from time zero has no falling edge, so in simulation the registers
  // take their reset values only at a clock edge, and the gated ones only at
  // the second, once reset_open has opened their gates.
  logic reset_early = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_early <= 1'b1;
      reset_seen <= reset_early;
    end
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

  // No closed gate hides a load
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !control_enable && !scan_en |->
      {zero_first_next, count_last_next, read_index_next, read_busy_next, read_iteration_next, read_row_next,
       read_position_next, group_mask_next, next_group_next, decoder_read_next, decoder_read_address_next,
       message_read_next, message_read_address_next, valid_next, zero_next, rotate_next[0], rotate_next[1],
       rotate_next[2], first_next, last_next, index_next[0], index_next[1], index_next[2], index_next[3],
       count_next, write_iteration_next, write_row_next, write_position_next, write_index_next,
       write_valid_next, write_address_next, write_rotate_next, write_last_next, message_write_next,
       message_write_address_next, decoder_write_next, decoder_write_address_next, pending_next,
       unsatisfied_next}
      == {zero_first, count_last, read_index, read_busy, read_iteration, read_row, read_position, group_mask,
          next_group, decoder_read, decoder_read_address, message_read, message_read_address, valid, zero,
          rotate[0], rotate[1], rotate[2], first, last, index[0], index[1], index[2], index[3], count,
          write_iteration, write_row, write_position, write_index, write_valid, write_address, write_rotate,
          write_last, message_write, message_write_address, decoder_write, decoder_write_address, pending,
          unsatisfied})
    else $error("control_gate closed while its registers load");

  // The row units and the datapath registers load whenever running is high,
  // so the closed gate must never meet it. The row results load only at a
  // group end and must hold.
  for (genvar k = 0; k < ROWS; k++) begin : g_row_gate_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !datapath_enable && !scan_en |->
        {g_row[k].row.result_first_next, g_row[k].row.result_second_next, g_row[k].row.result_index_next,
         g_row[k].row.result_parity_next}
        == {g_row[k].row.result_first, g_row[k].row.result_second, g_row[k].row.result_index,
            g_row[k].row.result_parity})
      else $error("datapath_gate closed while its registers load");
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !datapath_enable && !scan_en |-> !running)
    else $error("datapath_gate closed while its registers load");

endmodule
