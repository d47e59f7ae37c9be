// Input unit

module input_unit (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        core_reset_request_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fill_bank,
  input  logic        fill_bank_free,
  output logic        fill_write,
  output logic [9:0]  fill_word,
  output logic [63:0] fill_data,
  output logic        frame_ready,
  output logic [36:0] frame_config,
  output logic        packet_dropped
);

  localparam logic [11:0] SAMPLE_LAST = 12'd3071;
  localparam logic [11:0] SAMPLE_OVER = 12'd3072;
  localparam logic [11:0] CONFIG_LAST = 12'd2;
  localparam logic [9:0]  WORD_LAST = 10'd767;
  localparam logic [9:0]  WORD_OVER = 10'd768;

  logic        accept;
  logic        restart;
  logic        core_active_seen;
  logic        core_flushed_seen;
  logic        core_hold;
  logic        sample_running;
  logic        resumed;
  logic        resumed_next;
  logic [4:0]  write_count;
  logic        core_flushed;
  logic        core_normal;

  assign accept = s_axis_tvalid && s_axis_tready;

  // Sample side: see the core reset pin and the core's flush state
  sync_cell core_reset_sync (
    .clk      (sample_clk),
    .rst_n    (sample_rst_n),
    .data_in  (core_rst_n),
    .data_out (core_active_seen)
  );

  sync_cell flushed_sync (
    .clk      (sample_clk),
    .rst_n    (sample_rst_n),
    .data_in  (core_flushed),
    .data_out (core_flushed_seen)
  );

  // Consent to the core reset once tready is already low
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      core_hold <= 1'b1;
    end else begin
      core_hold <= !core_active_seen && !s_axis_tready;
    end
  end

  // Apply the core reset only while the pin is low and the sample side consents.
  // The consent stands while the sample side is in reset, where tready is low
  // anyway, and the pin alone releases the core reset.
  assign core_reset_request_n = test_mode ? core_rst_n : (core_rst_n || !core_hold);

  // Restart handshake: request a flush, wait for it, then wait for the core to resume
  assign resumed_next = core_active_seen && (resumed || (sample_running && !core_flushed_seen));

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      sample_running <= 1'b0;
      resumed <= 1'b0;
    end else if (!core_active_seen) begin
      sample_running <= 1'b0;
      resumed <= 1'b0;
    end else begin
      sample_running <= sample_running || core_flushed_seen;
      resumed <= resumed_next;
    end
  end

  assign restart = !resumed;

  // Register tready with room for the beat taken at this edge
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= resumed_next && (write_count + {4'd0, accept}) < 5'd16;
    end
  end

  // Parse packets: length, tuser and the verdict at tlast
  logic        expect_first;
  logic [11:0] beat_count;
  logic        packet_user;
  logic        packet_mixed;
  logic [11:0] beat_index;
  logic        beat_user;
  logic        beat_mixed;
  logic        beat_good;

  assign beat_index = expect_first ? 12'd0 : beat_count;
  assign beat_user = expect_first ? s_axis_tuser : packet_user;
  assign beat_mixed = !expect_first && (packet_mixed || s_axis_tuser != packet_user);
  assign beat_good = !beat_mixed && beat_index == (beat_user ? CONFIG_LAST : SAMPLE_LAST);

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      expect_first <= 1'b1;
      beat_count <= 12'd0;
      packet_user <= 1'b0;
      packet_mixed <= 1'b0;
    end else if (restart) begin
      expect_first <= 1'b1;
      beat_count <= 12'd0;
      packet_user <= 1'b0;
      packet_mixed <= 1'b0;
    end else if (accept) begin
      expect_first <= s_axis_tlast;
      beat_count <= beat_index == SAMPLE_OVER ? SAMPLE_OVER : beat_index + 12'd1;
      packet_user <= beat_user;
      packet_mixed <= beat_mixed;
    end
  end

  // Crossing FIFO
  logic        reading;
  logic        beat_valid;
  logic [19:0] beat;
  logic        beat_take;

  sample_fifo fifo (
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_rst_n),
    .write_clear  (restart),
    .write_enable (accept),
    .write_data   ({beat_good, s_axis_tlast, expect_first, s_axis_tuser, s_axis_tdata}),
    .write_count  (write_count),
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_clear   (!reading),
    .read_ready   (beat_take),
    .read_valid   (beat_valid),
    .read_data    (beat)
  );

  // Core side: follow the restart handshake
  logic sample_running_seen;
  logic flush;

  sync_cell running_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (sample_running),
    .data_out (sample_running_seen)
  );

  assign flush = core_normal && !sample_running_seen;
  assign reading = core_normal && sample_running_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_flushed <= 1'b0;
      core_normal <= 1'b0;
    end else if (core_normal) begin
      core_normal <= sample_running_seen;
    end else if (core_flushed) begin
      core_flushed <= !sample_running_seen;
      core_normal <= sample_running_seen;
    end else begin
      core_flushed <= 1'b1;
    end
  end

  // Take the bank signals into registers
  logic fill_bank_held;
  logic fill_bank_free_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank_held <= 1'b0;
      fill_bank_free_held <= 1'b0;
    end else begin
      fill_bank_held <= fill_bank;
      fill_bank_free_held <= fill_bank_free;
    end
  end

  // Pack beats into frame-store words
  logic [15:0] beat_data;
  logic        beat_is_user;
  logic        beat_is_first;
  logic        beat_is_last;
  logic        beat_is_good;
  logic        waiting;
  logic        handed_bank;
  logic        in_packet;
  logic [1:0]  slot;
  logic [1:0]  beat_slot;
  logic        sample_take;
  logic        frame_done;
  logic        config_done;
  logic        packet_bad;

  assign {beat_is_good, beat_is_last, beat_is_first, beat_is_user, beat_data} = beat;
  assign beat_take = beat_valid && reading && fill_bank_free_held && !waiting;
  assign beat_slot = beat_is_first ? 2'd0 : slot;
  assign sample_take = beat_take && !beat_is_user;

  // Each 16-bit slot of the word has its own clock, running only for the
  // sample it takes
  logic [3:0][15:0] fill_slot_next;

  for (genvar index = 0; index < 4; index++) begin : gen_slot
    logic fill_slot_enable;
    logic fill_slot_clk;

    assign fill_slot_enable = sample_take && beat_slot == 2'(index);

    clock_gate fill_slot_gate (
      .clk       (clk),
      .enable    (fill_slot_enable),
      .scan_en   (scan_en),
      .gated_clk (fill_slot_clk)
    );

    assign fill_slot_next[index] = beat_data;

    always_ff @(posedge fill_slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_data[16 * index +: 16] <= 16'd0;
      end else begin
        fill_data[16 * index +: 16] <= fill_slot_next[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      fill_write <= 1'b0;
      fill_word <= 10'd0;
    end else begin
      if (sample_take) begin
        slot <= beat_slot + 2'd1;
      end
      fill_write <= sample_take && beat_slot == 2'd3 && fill_word != WORD_OVER;
      if (beat_take && beat_is_first) begin
        fill_word <= 10'd0;
      end else if (fill_write) begin
        fill_word <= fill_word + 10'd1;
      end
    end
  end

  // Track the open packet for the drop count at a restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (flush) begin
      in_packet <= 1'b0;
    end else if (beat_take) begin
      in_packet <= !beat_is_last;
    end
  end

  // Collect configuration beats
  logic [3:0]  pending_mode;
  logic [15:0] pending_seed;
  logic [2:0]  config_passes;
  logic        config_interferer;
  logic [15:0] config_seed_desired;
  logic [15:0] config_seed_interferer;
  logic        config_new;

  assign frame_done = beat_take && beat_is_last && beat_is_good && !beat_is_user
                      && beat_slot == 2'd3 && fill_word == WORD_LAST;
  assign config_done = beat_take && beat_is_last && beat_is_good && beat_is_user
                       && pending_mode[2:0] != 3'd0 && pending_mode[2:0] <= 3'd4;
  assign packet_bad = beat_take && beat_is_last && !frame_done && !config_done;

  // Hold the configuration gates open through the reset. A reset that is low
  // from power-up has no falling edge in simulation, so the gated registers
  // would take their reset values only at a gated clock edge.
  logic reset_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  logic        pending_enable;
  logic        pending_clk;
  logic [3:0]  pending_mode_next;
  logic [15:0] pending_seed_next;

  assign pending_enable = (beat_take && beat_is_user) || reset_open;

  clock_gate pending_gate (
    .clk       (clk),
    .enable    (pending_enable),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_comb begin
    pending_mode_next = pending_mode;
    pending_seed_next = pending_seed;
    if (beat_take && beat_is_user && !beat_is_last) begin
      if (beat_is_first) begin
        pending_mode_next = beat_data[3:0];
      end else begin
        pending_seed_next = beat_data;
      end
    end
  end

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_mode <= 4'd0;
      pending_seed <= 16'd0;
    end else begin
      pending_mode <= pending_mode_next;
      pending_seed <= pending_seed_next;
    end
  end

  // Keep the current configuration; the next frame takes the new flag
  logic        config_enable;
  logic        config_clk;
  logic [2:0]  config_passes_next;
  logic        config_interferer_next;
  logic [15:0] config_seed_desired_next;
  logic [15:0] config_seed_interferer_next;
  logic        config_new_next;

  assign config_enable = (beat_take && beat_is_last) || reset_open;

  clock_gate config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_comb begin
    config_passes_next = config_passes;
    config_interferer_next = config_interferer;
    config_seed_desired_next = config_seed_desired;
    config_seed_interferer_next = config_seed_interferer;
    config_new_next = config_new;
    if (config_done) begin
      config_passes_next = pending_mode[2:0];
      config_interferer_next = pending_mode[3];
      config_seed_desired_next = pending_seed;
      config_seed_interferer_next = beat_data;
      config_new_next = 1'b1;
    end else if (frame_done) begin
      config_new_next = 1'b0;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_passes <= 3'd4;
      config_interferer <= 1'b1;
      config_seed_desired <= 16'h0040;
      config_seed_interferer <= 16'h0040;
      config_new <= 1'b1;
    end else begin
      config_passes <= config_passes_next;
      config_interferer <= config_interferer_next;
      config_seed_desired <= config_seed_desired_next;
      config_seed_interferer <= config_seed_interferer_next;
      config_new <= config_new_next;
    end
  end

  // Hand the frame over and wait for the banks to swap. The configuration
  // registers cannot change while the packer waits, so they serve as the
  // frame's copy until the sequencer has taken it.
  logic frame_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready <= 1'b0;
      frame_fresh <= 1'b0;
      waiting <= 1'b0;
      handed_bank <= 1'b0;
    end else begin
      frame_ready <= frame_done;
      if (frame_done) begin
        frame_fresh <= config_new;
        waiting <= 1'b1;
        handed_bank <= fill_bank_held;
      end else if (fill_bank_held != handed_bank) begin
        waiting <= 1'b0;
      end
    end
  end

  assign frame_config = {frame_fresh, config_seed_interferer, config_seed_desired,
                         config_interferer, config_passes};

  // Count a bad packet at its tlast, and the open packet at a restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_dropped <= 1'b0;
    end else begin
      packet_dropped <= packet_bad || (flush && (in_packet || beat_valid));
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

  // No closed gate hides a load. A fill slot loads on every edge of its
  // gated clock, so no sample may be due for it while its gate is closed.
  for (genvar index = 0; index < 4; index++) begin : gen_slot_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !gen_slot[index].fill_slot_enable && !scan_en |-> !(sample_take && beat_slot == 2'(index)))
      else $error("fill_slot_gate closed while its registers load");
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pending_enable && !scan_en |-> {pending_mode_next, pending_seed_next} == {pending_mode, pending_seed})
    else $error("pending_gate closed while its registers load");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !config_enable && !scan_en |-> {config_passes_next, config_interferer_next, config_seed_desired_next,
                                    config_seed_interferer_next, config_new_next}
                                   == {config_passes, config_interferer, config_seed_desired,
                                       config_seed_interferer, config_new})
    else $error("config_gate closed while its registers load");

endmodule
