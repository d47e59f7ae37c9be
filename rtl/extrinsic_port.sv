// Lane port to the extrinsic store

module extrinsic_port (
  input  logic        clk,
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        read_enable,
  input  logic [7:0]  first_word,
  input  logic        kind,

  input  logic        read_due,
  input  logic        step,
  input  logic        move,
  input  logic [2:0]  position,
  output logic [3:0]  soft_value,
  output logic [5:0]  extrinsic_value,

  input  logic        out_valid,
  input  logic [5:0]  out_value,
  input  logic [7:0]  out_word,
  input  logic [2:0]  out_position,
  input  logic        out_flush,
  output logic        idle,

  output logic        x_request,
  output logic        x_write,
  output logic [7:0]  x_word,
  output logic [5:0][5:0] x_write_value,
  output logic [11:0] x_write_mask,
  input  logic        x_ready,
  input  logic        x_read_valid,
  input  logic [63:0] x_read_data
);

  // Read words: the next one and the current one
  logic [59:0] next_word;
  logic [59:0] current_word;
  logic        prefill_pending;
  logic        prefill_move;
  logic        word_arrived;
  logic [59:0] next_word_next;
  logic [59:0] current_word_next;
  logic        prefill_pending_next;
  logic        word_arrived_next;
  logic        current_enable;
  logic        current_clk;

  assign prefill_move = prefill_pending & word_arrived;

  // Move to the next word at the last position of a word or at the prefill
  assign current_enable = move | prefill_move;

  clock_gate current_gate (.clk (lane_clk), .enable (current_enable), .scan_en (scan_en), .gated_clk (current_clk));

  // Note each arrival, so that the prefill moves the first word on
  always_comb begin
    next_word_next       = next_word;
    word_arrived_next    = x_read_valid;
    prefill_pending_next = prefill_pending;
    if (x_read_valid) begin
      next_word_next = x_read_data[59:0];
    end
    if (start) begin
      prefill_pending_next = read_enable;
    end else if (prefill_move) begin
      prefill_pending_next = 1'b0;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word       <= '0;
      word_arrived    <= 1'b0;
      prefill_pending <= 1'b0;
    end else begin
      next_word       <= next_word_next;
      word_arrived    <= word_arrived_next;
      prefill_pending <= prefill_pending_next;
    end
  end

  assign current_word_next = next_word;

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_word <= '0;
    end else begin
      current_word <= current_word_next;
    end
  end

  // Pick the fields of one position; positions 6 and 7 never occur and read
  // as position 5, so that no read falls outside the word
  logic [5:0] word_extrinsic;
  logic [3:0] word_soft;

  always_comb begin
    case (position)
      3'd0: begin
        word_extrinsic = current_word[5:0];
        word_soft = current_word[9:6];
      end
      3'd1: begin
        word_extrinsic = current_word[15:10];
        word_soft = current_word[19:16];
      end
      3'd2: begin
        word_extrinsic = current_word[25:20];
        word_soft = current_word[29:26];
      end
      3'd3: begin
        word_extrinsic = current_word[35:30];
        word_soft = current_word[39:36];
      end
      3'd4: begin
        word_extrinsic = current_word[45:40];
        word_soft = current_word[49:46];
      end
      default: begin
        word_extrinsic = current_word[55:50];
        word_soft = current_word[59:56];
      end
    endcase
  end

  // Soft value of bit j, j mod 6 being the position, and the extrinsic LLR of
  // bit j - 3, which the last three steps passed
  logic [2:0][5:0] extrinsic_delay;
  logic [2:0][5:0] extrinsic_delay_next;

  always_comb begin
    extrinsic_delay_next = extrinsic_delay;
    if (step) begin
      extrinsic_delay_next = {extrinsic_delay[1:0], word_extrinsic};
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic_delay <= '0;
    end else begin
      extrinsic_delay <= extrinsic_delay_next;
    end
  end

  assign soft_value      = word_soft;
  assign extrinsic_value = extrinsic_delay[2];

  // Count the reads owed and their words
  logic [1:0] reads_owed;
  logic [7:0] read_word;
  logic       issue_read;
  logic       issue_write;
  logic [1:0] reads_owed_next;
  logic [7:0] read_word_next;

  always_comb begin
    read_word_next = read_word;
    if (start) begin
      reads_owed_next = read_enable ? 2'd2 : 2'd0;
      read_word_next  = first_word;
    end else begin
      reads_owed_next = reads_owed + 2'(read_due) - 2'(issue_read);
      if (issue_read) begin
        read_word_next = read_word + 8'd1;
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_owed <= '0;
      read_word  <= '0;
    end else begin
      reads_owed <= reads_owed_next;
      read_word  <= read_word_next;
    end
  end

  // Collect the outputs of one word
  logic [5:0][5:0] collected_value;
  logic [5:0]      collected_mask;
  logic [5:0][5:0] merged_value;
  logic [5:0]      merged_mask;
  logic [5:0][5:0] collected_value_next;
  logic [5:0]      collected_mask_next;

  always_comb begin
    merged_value = collected_value;
    merged_mask  = collected_mask;
    merged_value[out_position] = out_value;
    merged_mask[out_position]  = 1'b1;
  end

  always_comb begin
    collected_value_next = collected_value;
    collected_mask_next  = collected_mask;
    if (out_valid) begin
      collected_value_next = merged_value;
      collected_mask_next  = out_flush ? 6'd0 : merged_mask;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      collected_value <= '0;
      collected_mask  <= '0;
    end else begin
      collected_value <= collected_value_next;
      collected_mask  <= collected_mask_next;
    end
  end

  // Hold a finished word until the request register takes it. One word is
  // enough, because the writes and reads follow the schedule alone and the
  // unit test runs both phases of the store's port with and without reads.
  typedef struct packed {
    logic [7:0]      word;
    logic [5:0]      mask;
    logic [5:0][5:0] value;
  } pending_t;

  pending_t pending;
  logic     pending_valid;
  logic     push;
  pending_t pending_next;
  logic     pending_valid_next;
  logic     pending_enable;
  logic     pending_clk;

  assign push = out_valid & out_flush;

  // Take a finished word only when it is pushed
  assign pending_enable = push;

  clock_gate pending_gate (.clk (lane_clk), .enable (pending_enable), .scan_en (scan_en), .gated_clk (pending_clk));

  assign pending_next = '{word: out_word, mask: merged_mask, value: merged_value};

  always_comb begin
    pending_valid_next = pending_valid;
    if (push) begin
      pending_valid_next = 1'b1;
    end else if (issue_write) begin
      pending_valid_next = 1'b0;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_valid_next;
    end
  end

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Load the request register, reads first. The port is granted on every
  // other cycle, so a request is known taken one cycle after x_ready and is
  // never taken twice.
  logic            x_granted;
  logic            request_fresh;
  logic            request_free;
  logic [5:0][5:0] request_value;
  logic [5:0]      request_mask_extrinsic;
  logic [5:0]      request_mask_soft;

  // Follow the store's grant on the free clock, because it alternates while
  // the lane is idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_granted <= 1'b0;
    end else begin
      x_granted <= x_ready;
    end
  end

  assign request_free = ~x_request | (x_granted & ~request_fresh);
  assign issue_read   = request_free & (reads_owed != 2'd0);
  assign issue_write  = request_free & (reads_owed == 2'd0) & pending_valid;

  logic            request_fresh_next;
  logic            x_request_next;
  logic            x_write_next;
  logic [7:0]      x_word_next;
  logic [5:0][5:0] request_value_next;
  logic [5:0]      request_mask_extrinsic_next;
  logic [5:0]      request_mask_soft_next;
  logic            request_enable;
  logic            request_clk;

  // Load the write data and masks only with a write request
  assign request_enable = issue_write;

  clock_gate request_gate (.clk (lane_clk), .enable (request_enable), .scan_en (scan_en), .gated_clk (request_clk));

  always_comb begin
    request_fresh_next          = issue_read | issue_write;
    x_request_next              = x_request;
    x_write_next                = x_write;
    x_word_next                 = x_word;
    if (issue_read) begin
      x_request_next = 1'b1;
      x_write_next   = 1'b0;
      x_word_next    = read_word;
    end else if (issue_write) begin
      x_request_next              = 1'b1;
      x_write_next                = 1'b1;
      x_word_next                 = pending.word;
    end else if (request_free) begin
      x_request_next = 1'b0;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_fresh <= 1'b0;
      x_request     <= 1'b0;
      x_write       <= 1'b0;
      x_word        <= '0;
    end else begin
      request_fresh <= request_fresh_next;
      x_request     <= x_request_next;
      x_write       <= x_write_next;
      x_word        <= x_word_next;
    end
  end

  // A write request is never issued with a read, so these load on every
  // edge of the request clock
  assign request_value_next          = pending.value;
  assign request_mask_extrinsic_next = kind ? pending.mask : 6'd0;
  assign request_mask_soft_next      = kind ? 6'd0 : pending.mask;

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_value          <= '0;
      request_mask_extrinsic <= '0;
      request_mask_soft      <= '0;
    end else begin
      request_value          <= request_value_next;
      request_mask_extrinsic <= request_mask_extrinsic_next;
      request_mask_soft      <= request_mask_soft_next;
    end
  end

  // The store places each bit's value and mask in both fields
  assign x_write_value = request_value;
  assign x_write_mask  = {request_mask_soft, request_mask_extrinsic};

  assign idle = request_free & ~pending_valid & (collected_mask == 6'd0) & (reads_owed == 2'd0);

  // Hold the checks until a clock edge has seen the reset. A reset that is
  // low from time zero has no falling edge, so in simulation the registers
  // take their reset values only at that clock edge.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Neither the pending word nor the owed reads overflow, and the port alternates
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      port_alternates: assert (!(x_ready && x_granted));
      moves_after_prefill: assert (!(move && (prefill_pending || prefill_move)));
      pending_overflow: assert (!(push && pending_valid && !issue_write));
      reads_overflow: assert (!(read_due && !issue_read && reads_owed == 2'd3));
    end
  end

  // Gates closed only while their registers hold
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !current_enable && !scan_en |-> !(move | prefill_move)) else $error("current_gate closed while its registers load");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !pending_enable && !scan_en |-> !push) else $error("pending_gate closed while its registers load");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !request_enable && !scan_en |-> !issue_write) else $error("request_gate closed while its registers load");

endmodule
