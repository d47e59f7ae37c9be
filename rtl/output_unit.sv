// Output unit

module output_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [15:0]  status_frame,
  input  logic [2:0]   status_passes,
  input  logic         status_interferer,
  input  logic [9:0]   status_unsatisfied,
  input  logic [15:0]  status_dropped,
  input  logic [15:0]  status_gain_desired,
  input  logic [15:0]  status_gain_interferer,
  input  logic [15:0]  status_cycles,
  input  logic [2:0]   status_first_satisfied,
  output logic         word_read,
  output logic [6:0]   word_address,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic         payload_done,
  output logic         packet_done
);

  logic         busy;
  logic         capture;
  logic         capture_clk;
  logic [2:0]   column;
  logic         issuing;
  logic [2:0]   issue_index;
  logic [2:0]   return_index;
  logic         column_ready;
  logic         column_clk;
  logic [127:0] column_bits;
  logic [1:0]   send_index;
  logic         sending_status;
  logic         output_free;
  logic         load_payload;
  logic         load_status;
  logic [31:0]  status_word;
  logic [93:0]  status;

  assign capture = start && !busy;
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign load_payload = column_ready && output_free;
  assign load_status = sending_status && output_free;

  // Hold the issue and stream gates open through the reset. A reset that is
  // low from power-up has no falling edge in simulation, so the gated
  // registers would take their reset values only at a gated clock edge.
  logic reset_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  // Capture the status fields at the start
  logic         capture_enable;
  logic [93:0]  status_next;

  assign capture_enable = capture;

  clock_gate capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  assign status_next = {status_cycles, status_gain_interferer, status_gain_desired, status_dropped,
                        status_unsatisfied, status_interferer, status_passes, status_frame};

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 94'd0;
    end else begin
      status <= status_next;
    end
  end

  // First satisfied pass, taken with the other fields on the core clock
  logic [2:0] first_satisfied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_satisfied <= 3'd0;
    end else if (capture) begin
      first_satisfied <= status_first_satisfied;
    end
  end

  // Parity satisfied when the captured unsatisfied count is zero
  logic parity_satisfied;

  assign parity_satisfied = status[29:20] == 10'd0;

  // Read one block column, word 8c + j in cycle j
  logic       issue_enable;
  logic       issue_clk;
  logic [2:0] column_next;
  logic       issuing_next;
  logic [2:0] issue_index_next;
  logic       word_read_next;
  logic [6:0] word_address_next;

  assign issue_enable = start || busy || reset_open;

  clock_gate issue_gate (
    .clk       (clk),
    .enable    (issue_enable),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_comb begin
    column_next = column;
    issuing_next = issuing;
    issue_index_next = issue_index;
    if (capture) begin
      column_next = 3'd0;
      issuing_next = 1'b1;
    end else if (load_payload && send_index == 2'd3) begin
      column_next = column + 3'd1;
      issuing_next = column != 3'd7;
    end else if (issuing && issue_index == 3'd7) begin
      issuing_next = 1'b0;
    end
    word_read_next = issuing;
    word_address_next = {1'b0, column, issue_index};
    if (issuing)
      issue_index_next = issue_index + 3'd1;
  end

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 3'd0;
      issuing <= 1'b0;
      issue_index <= 3'd0;
      word_read <= 1'b0;
      word_address <= 7'd0;
    end else begin
      column <= column_next;
      issuing <= issuing_next;
      issue_index <= issue_index_next;
      word_read <= word_read_next;
      word_address <= word_address_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      if (capture) begin
        busy <= 1'b1;
      end
      if (packet_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Shift the sign bits in: after eight words, bit j + 8m is word j's LLR m
  logic         column_enable;
  logic [127:0] column_bits_next;

  assign column_enable = word_valid;

  clock_gate column_gate (
    .clk       (clk),
    .enable    (column_enable),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      column_bits_next[8 * m +: 8] = {word_data[8 * m + 7], column_bits[8 * m + 1 +: 7]};
    end
  end

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_bits <= 128'd0;
    end else begin
      column_bits <= column_bits_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_index <= 3'd0;
      column_ready <= 1'b0;
      send_index <= 2'd0;
      sending_status <= 1'b0;
    end else begin
      if (word_valid) begin
        return_index <= return_index + 3'd1;
      end
      if (word_valid && return_index == 3'd7) begin
        column_ready <= 1'b1;
      end else if (load_payload && send_index == 2'd3) begin
        column_ready <= 1'b0;
      end
      if (load_payload || load_status) begin
        send_index <= send_index + 2'd1;
      end
      if (load_payload && send_index == 2'd3 && column == 3'd7) begin
        sending_status <= 1'b1;
      end else if (load_status && send_index == 2'd3) begin
        sending_status <= 1'b0;
      end
    end
  end

  // Format the status words
  always_comb begin
    case (send_index)
      2'd0: status_word = {1'b0, parity_satisfied, status[29:0]};
      2'd1: status_word = {13'd0, first_satisfied, status[45:30]};
      2'd2: status_word = status[77:46];
      default: status_word = {16'd0, status[93:78]};
    endcase
  end

  // Stream data, clocked while a column or the status words wait to go out.
  // The enable leaves out m_axis_tready, an input port.
  logic        stream_enable;
  logic        stream_clk;
  logic [31:0] m_axis_tdata_next;
  logic        m_axis_tlast_next;
  logic        m_axis_tuser_next;

  assign stream_enable = column_ready || sending_status || reset_open;

  clock_gate stream_gate (
    .clk       (clk),
    .enable    (stream_enable),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  always_comb begin
    m_axis_tdata_next = m_axis_tdata;
    m_axis_tlast_next = m_axis_tlast;
    m_axis_tuser_next = m_axis_tuser;
    if (load_payload) begin
      m_axis_tdata_next = column_bits[32 * send_index +: 32];
      m_axis_tlast_next = send_index == 2'd3 && column == 3'd7;
      m_axis_tuser_next = 1'b0;
    end else if (load_status) begin
      m_axis_tdata_next = status_word;
      m_axis_tlast_next = send_index == 2'd3;
      m_axis_tuser_next = 1'b1;
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= 32'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else begin
      m_axis_tdata <= m_axis_tdata_next;
      m_axis_tlast <= m_axis_tlast_next;
      m_axis_tuser <= m_axis_tuser_next;
    end
  end

  // Stream strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      payload_done <= 1'b0;
      packet_done <= 1'b0;
    end else begin
      m_axis_tvalid <= load_payload || load_status || !output_free;
      payload_done <= m_axis_tvalid && m_axis_tready && m_axis_tlast && !m_axis_tuser;
      packet_done <= m_axis_tvalid && m_axis_tready && m_axis_tlast && m_axis_tuser;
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (!(start && busy));
  end

  // No closed gate hides a load. The status and column registers load on
  // every edge of their gated clocks, so no load may be due while their
  // gates are closed.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !capture_enable && !scan_en |-> !capture)
    else $error("capture_gate closed while its registers load");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !issue_enable && !scan_en |-> {column_next, issuing_next, issue_index_next, word_read_next, word_address_next}
                                  == {column, issuing, issue_index, word_read, word_address})
    else $error("issue_gate closed while its registers load");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !column_enable && !scan_en |-> !word_valid)
    else $error("column_gate closed while its registers load");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !stream_enable && !scan_en |-> {m_axis_tdata_next, m_axis_tlast_next, m_axis_tuser_next}
                                   == {m_axis_tdata, m_axis_tlast, m_axis_tuser})
    else $error("stream_gate closed while its registers load");

endmodule
