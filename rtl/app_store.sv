// A-posteriori LLR store

module app_store #(
  parameter int LANES = organza_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   decoder_read,
  input  logic [6:0]             decoder_read_address,
  output logic [127:0]           decoder_read_data,
  input  logic                   decoder_write,
  input  logic [6:0]             decoder_write_address,
  input  logic [127:0]           decoder_write_data,
  input  logic [LANES-1:0]       app_read,
  input  logic [LANES-1:0][10:0] app_read_bit,
  output logic [LANES-1:0]       app_read_valid,
  output logic [LANES-1:0][7:0]  app_read_value,
  input  logic [LANES-1:0]       app_write,
  input  logic [LANES-1:0][10:0] app_write_bit,
  input  logic [LANES-1:0][7:0]  app_write_value,
  input  logic                   word_read,
  input  logic [6:0]             word_address,
  output logic                   word_valid,
  output logic [127:0]           word_data
);

  localparam int MACROS = 4;

  // Bit n lies in macro n[4:3], at address {n[10:7], n[2:0]}, in byte n[6:5]
  function automatic logic [6:0] bit_address(input logic [10:0] bit_index);
    return {bit_index[10:7], bit_index[2:0]};
  endfunction

  function automatic logic same_word(input logic [10:0] left, input logic [10:0] right);
    return {left[10:7], left[4:0]} == {right[10:7], right[4:0]};
  endfunction

  // Register the lane read requests. The lanes sit in lower scan groups, and
  // capture leaves a path from one group to the next 5 ns, so no lane
  // register reaches a macro pin or the meeting check below directly.
  logic [LANES-1:0]       read_request;
  logic [LANES-1:0][10:0] read_request_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= '0;
      read_request_bit <= '0;
    end else begin
      read_request <= app_read;
      read_request_bit <= app_read_bit;
    end
  end

  // Register the lane write requests
  logic [LANES-1:0]       request_valid;
  logic [LANES-1:0][10:0] request_bit;
  logic [LANES-1:0][7:0]  request_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
      request_bit <= '0;
      request_value <= '0;
    end else begin
      request_valid <= app_write;
      request_bit <= app_write_bit;
      request_value <= app_write_value;
    end
  end

  // Held lane writes. A write that meets a read of its own word in the same
  // cycle waits one cycle in the hold register, and later writes of that lane
  // queue behind it until the lane leaves a gap. The read wants other bytes of
  // the word. The lanes work some 700 bits apart, several block columns from
  // each other, so a lane can only meet its own read; the port checks below
  // catch any other meeting.
  logic [LANES-1:0]       held_valid;
  logic [LANES-1:0][10:0] held_bit;
  logic [LANES-1:0][7:0]  held_value;
  logic [LANES-1:0]       lane_write;
  logic [LANES-1:0][10:0] lane_write_bit;
  logic [LANES-1:0][7:0]  lane_write_value;
  logic [LANES-1:0]       meets_read;
  logic [LANES-1:0]       write_issue;

  // Compare the waiting write with the read that reaches the macro with it
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write[lane] = held_valid[lane] | request_valid[lane];
      lane_write_bit[lane] = held_valid[lane] ? held_bit[lane] : request_bit[lane];
      lane_write_value[lane] = held_valid[lane] ? held_value[lane] : request_value[lane];
      meets_read[lane] = read_request[lane] && same_word(read_request_bit[lane], lane_write_bit[lane]);
      write_issue[lane] = lane_write[lane] && !meets_read[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (held_valid[lane]) begin
          held_valid[lane] <= meets_read[lane] || request_valid[lane];
        end else begin
          held_valid[lane] <= meets_read[lane] && request_valid[lane];
        end
      end
    end
  end

  // Load every request. A waiting write never has a request behind it, so
  // the meeting check stays out of the load enable.
  logic [LANES-1:0][10:0] held_bit_next;
  logic [LANES-1:0][7:0]  held_value_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_held
    logic held_enable;
    logic held_clk;

    assign held_enable = request_valid[lane];

    clock_gate held_gate (
      .clk       (clk),
      .enable    (held_enable),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    assign held_bit_next[lane] = request_bit[lane];
    assign held_value_next[lane] = request_value[lane];

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_bit[lane] <= '0;
        held_value[lane] <= '0;
      end else begin
        held_bit[lane] <= held_bit_next[lane];
        held_value[lane] <= held_value_next[lane];
      end
    end
  end

  // Macro ports. The pass sequencer never lets the decoder, the lanes and the
  // output unit use the store at once, so each port takes an AND-OR of its
  // requests. Only the write enables wait for the meeting check.
  logic [MACROS-1:0]       read_enable;
  logic [MACROS-1:0][6:0]  read_address;
  logic [MACROS-1:0][31:0] macro_data;
  logic [MACROS-1:0]       write_enable;
  logic [MACROS-1:0][6:0]  write_address;
  logic [MACROS-1:0][31:0] write_data;
  logic [MACROS-1:0][31:0] write_mask;
  logic [MACROS-1:0][LANES-1:0] lane_read_select;
  logic [MACROS-1:0][LANES-1:0] lane_write_select;

  always_comb begin
    for (int i = 0; i < MACROS; i++) begin
      read_enable[i] = decoder_read | word_read;
      read_address[i] = ({7{decoder_read}} & decoder_read_address) | ({7{word_read}} & word_address);
      write_enable[i] = decoder_write;
      write_address[i] = {7{decoder_write}} & decoder_write_address;
      write_mask[i] = {32{decoder_write}};
      for (int b = 0; b < 4; b++) begin
        write_data[i][8*b +: 8] = {8{decoder_write}} & decoder_write_data[8*(i + 4*b) +: 8];
      end

      for (int lane = 0; lane < LANES; lane++) begin
        lane_read_select[i][lane] = read_request[lane] && (read_request_bit[lane][4:3] == 2'(i));
        lane_write_select[i][lane] = lane_write[lane] && (lane_write_bit[lane][4:3] == 2'(i));

        read_enable[i] = read_enable[i] | lane_read_select[i][lane];
        read_address[i] = read_address[i] | ({7{lane_read_select[i][lane]}} & bit_address(read_request_bit[lane]));

        write_enable[i] = write_enable[i] | (lane_write_select[i][lane] & !meets_read[lane]);
        write_address[i] = write_address[i] | ({7{lane_write_select[i][lane]}} & bit_address(lane_write_bit[lane]));
        write_data[i] = write_data[i] | ({32{lane_write_select[i][lane]}} & {4{lane_write_value[lane]}});
        write_mask[i] = write_mask[i]
                      | ({32{lane_write_select[i][lane]}} & (32'hff << {lane_write_bit[lane][6:5], 3'b000}));
      end
    end
  end

  for (genvar i = 0; i < MACROS; i++) begin : g_macro
    sram_2p_256x32 macro (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[i]),
      .read_address  ({1'b0, read_address[i]}),
      .read_data     (macro_data[i]),
      .write_enable  (write_enable[i]),
      .write_address ({1'b0, write_address[i]}),
      .write_data    (write_data[i]),
      .write_mask    (write_mask[i])
    );
  end

  // Read registers, clocked only in the cycle after an access of their macro
  logic [MACROS-1:0]       read_late;
  logic [MACROS-1:0][31:0] read_data;
  logic [MACROS-1:0][31:0] read_data_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_late <= '0;
    end else begin
      read_late <= read_enable;
    end
  end

  for (genvar i = 0; i < MACROS; i++) begin : g_read
    logic read_data_enable;
    logic read_data_clk;

    assign read_data_enable = read_late[i];

    clock_gate read_data_gate (
      .clk       (clk),
      .enable    (read_data_enable),
      .scan_en   (scan_en),
      .gated_clk (read_data_clk)
    );

    assign read_data_next[i] = macro_data[i];

    always_ff @(posedge read_data_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data[i] <= '0;
      end else begin
        read_data[i] <= read_data_next[i];
      end
    end
  end

  // Word entry m sits in macro m mod 4, byte m div 4
  logic [127:0] word;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      word[8*m +: 8] = read_data[m % 4][8*(m / 4) +: 8];
    end
  end

  assign decoder_read_data = word;
  assign word_data = word;

  // Return strobes and byte selects
  logic                  word_requested;
  logic [LANES-1:0]      lane_requested;
  logic [LANES-1:0][3:0] lane_select_request;
  logic [LANES-1:0][3:0] lane_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_requested <= 1'b0;
      word_valid <= 1'b0;
      lane_requested <= '0;
      app_read_valid <= '0;
      lane_select_request <= '0;
      lane_select <= '0;
    end else begin
      word_requested <= word_read;
      word_valid <= word_requested;
      lane_requested <= read_request;
      app_read_valid <= lane_requested;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_select_request[lane] <= read_request_bit[lane][6:3];
      end
      lane_select <= lane_select_request;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      app_read_value[lane] = word[8*lane_select[lane] +: 8];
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

  // No macro port takes two requests in one cycle. A lane write counts from
  // the cycle it drives the port's address, whether or not it waits.
  for (genvar i = 0; i < MACROS; i++) begin : g_port_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      $onehot0({decoder_read, word_read, lane_read_select[i]}));

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      $onehot0({decoder_write, lane_write_select[i]}));

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(read_enable[i] && write_enable[i] && (read_address[i] == write_address[i])))
      else $error("a read and a write met on one address of a-posteriori macro %0d", i);
  end

  // No closed gate hides a load. The read and held registers load on every
  // edge of their gated clocks, so no load may be due while a gate is closed.
  for (genvar i = 0; i < MACROS; i++) begin : g_read_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !g_read[i].read_data_enable && !scan_en |-> !read_late[i])
      else $error("read_data_gate closed while its registers load");
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_held_gate_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !g_held[lane].held_enable && !scan_en |-> !request_valid[lane])
      else $error("held_gate closed while its registers load");
  end

  // A held write must leave before the lane sends another
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(held_valid[lane] && !write_issue[lane] && request_valid[lane]));
  end

  // Lane writes land a cycle or two after the lane sends them. Every one must
  // have landed before the decoder or the output unit touches the store.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !((|lane_write) && (decoder_read || decoder_write || word_read)));

endmodule
