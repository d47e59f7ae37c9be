// Pass sequencer

module pass_sequencer #(
  parameter int LANE_COUNT = organza_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Frame banks
  output logic                  fill_bank,
  output logic                  fill_bank_free,
  output logic                  process_bank,
  input  logic                  frame_ready,
  input  logic [36:0]           frame_config,
  input  logic                  packet_dropped,

  // Detector lanes
  output logic                  lane_start,
  output logic                  lane_kind,
  output logic                  lane_first_pass,
  output logic                  lane_cancel,
  output logic [15:0]           lane_gain_self,
  output logic [15:0]           lane_gain_other,
  output logic [3:0]            lane_isi,
  input  logic [LANE_COUNT-1:0] lane_done,

  // Gain estimator
  output logic                  gain_load_seeds,
  output logic [31:0]           gain_seeds,
  output logic                  gain_update_desired,
  output logic                  gain_update_interferer,
  input  logic [15:0]           gain_desired,
  input  logic [15:0]           gain_interferer,
  input  logic [3:0]            isi_desired,
  input  logic [3:0]            isi_interferer,
  input  logic                  gain_busy,

  // Decoder
  output logic                  decoder_start,
  output logic                  decoder_first_iteration_zero,
  output logic                  decoder_last_pass,
  input  logic                  decoder_done,
  input  logic [9:0]            decoder_unsatisfied,

  // Output unit
  output logic                  output_start,
  output logic [15:0]           status_frame,
  output logic [2:0]            status_passes,
  output logic                  status_interferer,
  output logic [9:0]            status_unsatisfied,
  output logic [15:0]           status_dropped,
  output logic [15:0]           status_gain_desired,
  output logic [15:0]           status_gain_interferer,
  output logic [15:0]           status_cycles,
  output logic [2:0]            status_first_satisfied,
  input  logic                  payload_done,
  input  logic                  packet_done
);

  // Fields of a frame's configuration
  localparam int CONFIG_PASSES = 0;
  localparam int CONFIG_INTERFERER = 3;
  localparam int CONFIG_SEED_DESIRED = 4;
  localparam int CONFIG_SEED_INTERFERER = 20;
  localparam int CONFIG_FRESH = 36;

  typedef enum logic [2:0] {
    IDLE,
    DETECT_PREPARE,
    DETECT_RUN,
    DECODE_START,
    DECODE_RUN,
    FRAME_END
  } state_t;

  state_t state;

  // Register the status inputs
  logic                  frame_ready_q;
  logic                  frame_ready_seen;
  logic                  dropped_q;
  logic [LANE_COUNT-1:0] lane_done_q;
  logic                  gain_busy_q;
  logic                  decoder_done_q;
  logic                  payload_done_q;
  logic                  packet_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready_q <= 1'b0;
      frame_ready_seen <= 1'b0;
      dropped_q <= 1'b0;
      lane_done_q <= '0;
      gain_busy_q <= 1'b0;
      decoder_done_q <= 1'b0;
      payload_done_q <= 1'b0;
      packet_done_q <= 1'b0;
    end else begin
      frame_ready_q <= frame_ready;
      frame_ready_seen <= frame_ready_q;
      dropped_q <= packet_dropped;
      lane_done_q <= lane_done;
      gain_busy_q <= gain_busy;
      decoder_done_q <= decoder_done;
      payload_done_q <= payload_done;
      packet_done_q <= packet_done;
    end
  end

  logic frame_ready_rise;
  assign frame_ready_rise = frame_ready_q && !frame_ready_seen;

  // Drops since the last completed frame
  logic [15:0] dropped_count;
  logic [15:0] dropped_total;

  assign dropped_total = (dropped_q && dropped_count != 16'hFFFF) ? dropped_count + 16'd1 : dropped_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dropped_count <= '0;
    else if (frame_ready_rise && fill_bank_free)
      dropped_count <= {15'd0, dropped_q};
    else
      dropped_count <= dropped_total;
  end

  // Copy the configuration of each complete frame. frame_config is taken one
  // cycle after frame_ready_q rises, so the input unit must hold it for two
  // cycles after raising frame_ready. The copy stays until the next frame is
  // complete, and gives the seeds at the frame start.
  logic [36:0] pending_config;
  logic [15:0] pending_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_config <= '0;
      pending_dropped <= '0;
    end else if (frame_ready_rise && fill_bank_free) begin
      pending_config <= frame_config;
      pending_dropped <= dropped_count;
    end
  end

  // Frame bookkeeping
  logic [2:0]  passes;
  logic        interferer_enable;
  logic [15:0] frame_dropped;
  logic [1:0]  pass_index;
  logic        desired_stage;
  logic        last_pass;
  logic [15:0] frame_cycles;
  logic        counting;
  logic [15:0] frame_number;

  assign last_pass = pass_index == 2'(passes - 3'd1);

  // Gain estimator handshake
  logic gain_pending;
  logic gain_seen_busy;
  logic gain_idle;

  assign gain_idle = !gain_pending || (gain_seen_busy && !gain_busy_q);

  // Output unit handshake
  logic payload_pending;
  logic packet_pending;

  // Choose the next detection
  logic detect_kind;
  logic detect_cancel;
  logic detect_ready;

  assign detect_kind = desired_stage || !interferer_enable;
  assign detect_cancel = detect_kind ? interferer_enable : pass_index != 2'd0;
  assign detect_ready = gain_idle && !((detect_kind || detect_cancel) && payload_pending);

  // Lane completion
  logic [LANE_COUNT-1:0] lane_finished;
  logic                  detect_finished;

  assign detect_finished = &(lane_finished | lane_done_q);

  // Sequence the passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fill_bank <= 1'b0;
      process_bank <= 1'b1;
      fill_bank_free <= 1'b1;
      passes <= 3'd4;
      interferer_enable <= 1'b1;
      frame_dropped <= '0;
      pass_index <= '0;
      desired_stage <= 1'b0;
      frame_cycles <= '0;
      counting <= 1'b0;
      lane_start <= 1'b0;
      lane_kind <= 1'b0;
      lane_first_pass <= 1'b0;
      lane_cancel <= 1'b0;
      lane_gain_self <= '0;
      lane_gain_other <= '0;
      lane_isi <= '0;
      lane_finished <= '0;
      gain_load_seeds <= 1'b0;
      gain_update_desired <= 1'b0;
      gain_update_interferer <= 1'b0;
      gain_pending <= 1'b0;
      gain_seen_busy <= 1'b0;
      decoder_start <= 1'b0;
      decoder_last_pass <= 1'b0;
      output_start <= 1'b0;
      payload_pending <= 1'b0;
      packet_pending <= 1'b0;
      frame_number <= '0;
    end else begin
      lane_start <= 1'b0;
      gain_load_seeds <= 1'b0;
      gain_update_desired <= 1'b0;
      gain_update_interferer <= 1'b0;
      decoder_start <= 1'b0;
      output_start <= 1'b0;

      // Claim the filling bank once its frame is complete
      if (frame_ready_rise)
        fill_bank_free <= 1'b0;

      // Count the frame's cycles, saturating
      if (counting && frame_cycles != 16'hFFFF)
        frame_cycles <= frame_cycles + 16'd1;

      // Wait for each gain request to raise busy and drop it again
      if (gain_pending && gain_busy_q)
        gain_seen_busy <= 1'b1;
      if (gain_pending && gain_seen_busy && !gain_busy_q) begin
        gain_pending <= 1'b0;
        gain_seen_busy <= 1'b0;
      end

      // Number the frames from the output start on
      if (output_start)
        frame_number <= frame_number + 16'd1;

      // Track the output unit
      if (payload_done_q)
        payload_pending <= 1'b0;
      if (packet_done_q)
        packet_pending <= 1'b0;

      // Collect the lanes' done strobes
      lane_finished <= lane_finished | lane_done_q;

      case (state)
        IDLE: begin
          if (!fill_bank_free) begin
            fill_bank <= !fill_bank;
            process_bank <= fill_bank;
            fill_bank_free <= 1'b1;
            passes <= pending_config[CONFIG_PASSES +: 3];
            interferer_enable <= pending_config[CONFIG_INTERFERER];
            frame_dropped <= pending_dropped;
            pass_index <= '0;
            desired_stage <= 1'b0;
            frame_cycles <= '0;
            counting <= 1'b1;
            if (pending_config[CONFIG_FRESH]) begin
              gain_load_seeds <= 1'b1;
              gain_pending <= 1'b1;
            end
            state <= DETECT_PREPARE;
          end
        end

        DETECT_PREPARE: begin
          if (detect_ready) begin
            lane_start <= 1'b1;
            lane_kind <= detect_kind;
            lane_first_pass <= pass_index == 2'd0;
            lane_cancel <= detect_cancel;
            lane_gain_self <= detect_kind ? gain_desired : gain_interferer;
            lane_gain_other <= detect_kind ? gain_interferer : gain_desired;
            lane_isi <= detect_kind ? isi_desired : isi_interferer;
            lane_finished <= '0;
            state <= DETECT_RUN;
          end
        end

        DETECT_RUN: begin
          if (detect_finished) begin
            // Keep the gains through pass 1, whose interferer soft values still
            // carry the uncancelled desired signal
            if (lane_cancel && !lane_first_pass) begin
              gain_update_desired <= !lane_kind;
              gain_update_interferer <= lane_kind;
              gain_pending <= 1'b1;
            end
            if (lane_kind) begin
              state <= DECODE_START;
            end else begin
              desired_stage <= 1'b1;
              state <= DETECT_PREPARE;
            end
          end
        end

        // The decoder counts the unsatisfied checks of every pass, not
        // only the last, for the first satisfied pass
        DECODE_START: begin
          decoder_start <= 1'b1;
          decoder_last_pass <= 1'b1;
          state <= DECODE_RUN;
        end

        DECODE_RUN: begin
          if (decoder_done_q) begin
            if (last_pass) begin
              counting <= 1'b0;
              state <= FRAME_END;
            end else begin
              pass_index <= pass_index + 2'd1;
              desired_stage <= 1'b0;
              state <= DETECT_PREPARE;
            end
          end
        end

        FRAME_END: begin
          if (gain_idle && !packet_pending) begin
            output_start <= 1'b1;
            payload_pending <= 1'b1;
            packet_pending <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // First pass whose second iteration met every check. The output unit takes
  // it with output_start, and the register clears on that same edge, so a
  // status packet that waits on m_axis_tready still gets its own frame's pass.
  logic [2:0] first_satisfied;
  logic       first_satisfied_load;

  assign first_satisfied_load = decoder_done_q && decoder_unsatisfied == 10'd0 && first_satisfied == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_satisfied <= 3'd0;
    else if (output_start)
      first_satisfied <= 3'd0;
    else if (first_satisfied_load)
      first_satisfied <= 3'(pass_index) + 3'd1;
  end

  // Status of the finished frame. The output unit captures these in the cycle
  // of output_start, before a swap or a seed load can change them.
  assign status_frame = frame_number;
  assign status_passes = passes;
  assign status_interferer = interferer_enable;
  assign status_unsatisfied = decoder_unsatisfied;
  assign status_dropped = frame_dropped;
  assign status_gain_desired = gain_desired;
  assign status_gain_interferer = gain_interferer;
  assign status_cycles = frame_cycles;
  assign status_first_satisfied = first_satisfied;

  assign gain_seeds = {pending_config[CONFIG_SEED_INTERFERER +: 16], pending_config[CONFIG_SEED_DESIRED +: 16]};

  // Every decoder start runs both iterations of a pass, the first from zero messages
  assign decoder_first_iteration_zero = 1'b1;

  // Hold the checks until a clock edge has seen the reset. A reset that is
  // low from time zero has no falling edge, so in simulation the registers
  // take their reset values only at that clock edge.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Keep the payload read-out apart from the lanes and the decoder. The decoder
  // needs no check of its own because every pass runs a desired detection first.
  a_posteriori_turns : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (lane_start && (lane_kind || lane_cancel)) || decoder_start |-> !payload_pending);

  // Mark a frame's status as owed from the end of its last pass until
  // output_start, whatever the state. Only the assertion reads the flag, so
  // synthesis removes it, as it does reset_seen.
  logic status_owed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || output_start)
      status_owed <= 1'b0;
    else if (state == DECODE_RUN && decoder_done_q && last_pass)
      status_owed <= 1'b1;
  end

  // No pass ends between a frame's last pass and the edge at which the output
  // unit takes its status, so first_satisfied is never loaded by the next
  // frame before it has been captured
  status_before_next_pass : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    status_owed || output_start |-> !decoder_done_q)
    else $error("a pass ended before the output unit took the last frame's status");

endmodule
