// ORGANZA-ICR top

module organza_icr (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        test_clk0,
  input  logic        test_clk1,
  input  logic        test_clk2,
  input  logic        test_clk3
);

  localparam int LANES = organza_pkg::LANES;

  // Group clocks
  logic group0_clk;
  logic group1_clk;
  logic group2_clk;
  logic group3_clk;
  logic sample_side_clk;

  clock_mux u_clock_group0 (
    .functional_clk (core_clk),
    .test_clk       (test_clk0),
    .test_mode      (test_mode),
    .clk            (group0_clk)
  );

  clock_mux u_clock_group1 (
    .functional_clk (core_clk),
    .test_clk       (test_clk1),
    .test_mode      (test_mode),
    .clk            (group1_clk)
  );

  clock_mux u_clock_group2 (
    .functional_clk (core_clk),
    .test_clk       (test_clk2),
    .test_mode      (test_mode),
    .clk            (group2_clk)
  );

  clock_mux u_clock_group3 (
    .functional_clk (core_clk),
    .test_clk       (test_clk3),
    .test_mode      (test_mode),
    .clk            (group3_clk)
  );

  clock_mux u_clock_sample (
    .functional_clk (sample_clk),
    .test_clk       (test_clk0),
    .test_mode      (test_mode),
    .clk            (sample_side_clk)
  );

  // Resets
  logic sample_reset_n;
  logic core_reset_request_n;
  logic core_reset_n;

  reset_sync u_reset_sample (
    .clk       (sample_side_clk),
    .rst_n_in  (sample_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_reset_n)
  );

  reset_sync u_reset_core (
    .clk       (group0_clk),
    .rst_n_in  (core_reset_request_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // Frame banks
  logic        fill_write;
  logic [9:0]  fill_word;
  logic [63:0] fill_data;
  logic        fill_bank;
  logic        fill_bank_free;
  logic        process_bank;
  logic        frame_ready;
  logic [36:0] frame_config;
  logic        packet_dropped;

  // Lane traffic, one entry per lane
  logic [LANES-1:0]        sample_read;
  logic [LANES-1:0][9:0]   sample_word;
  logic [LANES-1:0]        sample_valid;
  logic [LANES-1:0][63:0]  sample_data;
  logic [LANES-1:0]        x_request;
  logic [LANES-1:0]        x_write;
  logic [LANES-1:0][7:0]   x_word;
  logic [LANES-1:0][35:0]  x_write_value;
  logic [LANES-1:0][11:0]  x_write_mask;
  logic [LANES-1:0]        x_ready;
  logic [LANES-1:0]        x_read_valid;
  logic [63:0]             x_read_data;
  logic [LANES-1:0]        app_read;
  logic [LANES-1:0][10:0]  app_read_bit;
  logic [LANES-1:0]        app_read_valid;
  logic [LANES-1:0][7:0]   app_read_value;
  logic [LANES-1:0]        app_write;
  logic [LANES-1:0][10:0]  app_write_bit;
  logic [LANES-1:0][7:0]   app_write_value;
  logic [LANES-1:0]        lane_done;
  logic [LANES-1:0][25:0]  corr_real;
  logic [LANES-1:0][25:0]  corr_imag;
  logic [LANES-1:0][22:0]  energy;
  logic                    handoff_valid;
  logic [29:0]             handoff_metric;

  // Detection control
  logic        lane_start;
  logic        lane_kind;
  logic        lane_first_pass;
  logic        lane_cancel;
  logic [15:0] lane_gain_self;
  logic [15:0] lane_gain_other;
  logic [3:0]  lane_isi;

  // Gains
  logic        gain_load_seeds;
  logic [31:0] gain_seeds;
  logic        gain_update_desired;
  logic        gain_update_interferer;
  logic [15:0] gain_desired;
  logic [15:0] gain_interferer;
  logic [3:0]  isi_desired;
  logic [3:0]  isi_interferer;
  logic        gain_busy;

  // Decoder and its store
  logic         decoder_start;
  logic         decoder_first_iteration_zero;
  logic         decoder_last_pass;
  logic         decoder_done;
  logic [9:0]   decoder_unsatisfied;
  logic         decoder_read;
  logic [6:0]   decoder_read_address;
  logic [127:0] decoder_read_data;
  logic         decoder_write;
  logic [6:0]   decoder_write_address;
  logic [127:0] decoder_write_data;

  // Output
  logic         word_read;
  logic [6:0]   word_address;
  logic         word_valid;
  logic [127:0] word_data;
  logic         output_start;
  logic [15:0]  status_frame;
  logic [2:0]   status_passes;
  logic         status_interferer;
  logic [9:0]   status_unsatisfied;
  logic [15:0]  status_dropped;
  logic [15:0]  status_gain_desired;
  logic [15:0]  status_gain_interferer;
  logic [15:0]  status_cycles;
  logic [2:0]   status_first_satisfied;
  logic         payload_done;
  logic         packet_done;

  // Group 0: input and frame store
  input_unit u_input (
    .sample_clk           (sample_side_clk),
    .sample_rst_n         (sample_reset_n),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .clk                  (group0_clk),
    .rst_n                (core_reset_n),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .core_reset_request_n (core_reset_request_n),
    .scan_en              (scan_en),
    .fill_write           (fill_write),
    .fill_word            (fill_word),
    .fill_data            (fill_data),
    .fill_bank            (fill_bank),
    .fill_bank_free       (fill_bank_free),
    .frame_ready          (frame_ready),
    .frame_config         (frame_config),
    .packet_dropped       (packet_dropped)
  );

  frame_store u_frame_store (
    .clk          (group0_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .fill_write   (fill_write),
    .fill_word    (fill_word),
    .fill_data    (fill_data),
    .fill_bank    (fill_bank),
    .process_bank (process_bank),
    .sample_read  (sample_read),
    .sample_word  (sample_word),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  // Group 1: lane 0
  detector_lane #(.LANE(0)) u_lane0 (
    .clk             (group1_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .start           (lane_start),
    .kind            (lane_kind),
    .first_pass      (lane_first_pass),
    .cancel          (lane_cancel),
    .gain_self       (lane_gain_self),
    .gain_other      (lane_gain_other),
    .isi             (lane_isi),
    .done            (lane_done[0]),
    .corr_real       (corr_real[0]),
    .corr_imag       (corr_imag[0]),
    .energy          (energy[0]),
    .sample_read     (sample_read[0]),
    .sample_word     (sample_word[0]),
    .sample_valid    (sample_valid[0]),
    .sample_data     (sample_data[0]),
    .x_request       (x_request[0]),
    .x_write         (x_write[0]),
    .x_word          (x_word[0]),
    .x_write_value   (x_write_value[0]),
    .x_write_mask    (x_write_mask[0]),
    .x_ready         (x_ready[0]),
    .x_read_valid    (x_read_valid[0]),
    .x_read_data     (x_read_data),
    .app_read        (app_read[0]),
    .app_read_bit    (app_read_bit[0]),
    .app_read_valid  (app_read_valid[0]),
    .app_read_value  (app_read_value[0]),
    .app_write       (app_write[0]),
    .app_write_bit   (app_write_bit[0]),
    .app_write_value (app_write_value[0]),
    .handoff_valid     (),
    .handoff_metric    (),
    .handoff_in_valid  (handoff_valid),
    .handoff_in_metric (handoff_metric)
  );

  // Group 2: lane 1 and the extrinsic store
  detector_lane #(.LANE(1)) u_lane1 (
    .clk             (group2_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .start           (lane_start),
    .kind            (lane_kind),
    .first_pass      (lane_first_pass),
    .cancel          (lane_cancel),
    .gain_self       (lane_gain_self),
    .gain_other      (lane_gain_other),
    .isi             (lane_isi),
    .done            (lane_done[1]),
    .corr_real       (corr_real[1]),
    .corr_imag       (corr_imag[1]),
    .energy          (energy[1]),
    .sample_read     (sample_read[1]),
    .sample_word     (sample_word[1]),
    .sample_valid    (sample_valid[1]),
    .sample_data     (sample_data[1]),
    .x_request       (x_request[1]),
    .x_write         (x_write[1]),
    .x_word          (x_word[1]),
    .x_write_value   (x_write_value[1]),
    .x_write_mask    (x_write_mask[1]),
    .x_ready         (x_ready[1]),
    .x_read_valid    (x_read_valid[1]),
    .x_read_data     (x_read_data),
    .app_read        (app_read[1]),
    .app_read_bit    (app_read_bit[1]),
    .app_read_valid  (app_read_valid[1]),
    .app_read_value  (app_read_value[1]),
    .app_write       (app_write[1]),
    .app_write_bit   (app_write_bit[1]),
    .app_write_value (app_write_value[1]),
    .handoff_valid     (handoff_valid),
    .handoff_metric    (handoff_metric),
    .handoff_in_valid  (1'b0),
    .handoff_in_metric (30'd0)
  );

  extrinsic_store u_extrinsic (
    .clk           (group2_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .x_request     (x_request),
    .x_write       (x_write),
    .x_word        (x_word),
    .x_write_value (x_write_value),
    .x_write_mask  (x_write_mask),
    .x_ready       (x_ready),
    .x_read_valid  (x_read_valid),
    .x_read_data   (x_read_data)
  );

  // Group 3: gains, decoder, sequencer and output
  gain_estimator #(.LANE_COUNT(LANES)) u_gain (
    .clk               (group3_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .load_seeds        (gain_load_seeds),
    .seeds             (gain_seeds),
    .update_desired    (gain_update_desired),
    .update_interferer (gain_update_interferer),
    .corr_real         (corr_real),
    .corr_imag         (corr_imag),
    .energy            (energy),
    .gain_desired      (gain_desired),
    .gain_interferer   (gain_interferer),
    .isi_desired       (isi_desired),
    .isi_interferer    (isi_interferer),
    .busy              (gain_busy)
  );

  ldpc_decoder u_decoder (
    .clk                   (group3_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .start                 (decoder_start),
    .first_iteration_zero  (decoder_first_iteration_zero),
    .last_pass             (decoder_last_pass),
    .done                  (decoder_done),
    .unsatisfied           (decoder_unsatisfied),
    .decoder_read          (decoder_read),
    .decoder_read_address  (decoder_read_address),
    .decoder_read_data     (decoder_read_data),
    .decoder_write         (decoder_write),
    .decoder_write_address (decoder_write_address),
    .decoder_write_data    (decoder_write_data)
  );

  app_store #(.LANES(LANES)) u_app (
    .clk                   (group3_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .decoder_read          (decoder_read),
    .decoder_read_address  (decoder_read_address),
    .decoder_read_data     (decoder_read_data),
    .decoder_write         (decoder_write),
    .decoder_write_address (decoder_write_address),
    .decoder_write_data    (decoder_write_data),
    .app_read              (app_read),
    .app_read_bit          (app_read_bit),
    .app_read_valid        (app_read_valid),
    .app_read_value        (app_read_value),
    .app_write             (app_write),
    .app_write_bit         (app_write_bit),
    .app_write_value       (app_write_value),
    .word_read             (word_read),
    .word_address          (word_address),
    .word_valid            (word_valid),
    .word_data             (word_data)
  );

  pass_sequencer #(.LANE_COUNT(LANES)) u_sequencer (
    .clk                          (group3_clk),
    .rst_n                        (core_reset_n),
    .fill_bank                    (fill_bank),
    .fill_bank_free               (fill_bank_free),
    .process_bank                 (process_bank),
    .frame_ready                  (frame_ready),
    .frame_config                 (frame_config),
    .packet_dropped               (packet_dropped),
    .lane_start                   (lane_start),
    .lane_kind                    (lane_kind),
    .lane_first_pass              (lane_first_pass),
    .lane_cancel                  (lane_cancel),
    .lane_gain_self               (lane_gain_self),
    .lane_gain_other              (lane_gain_other),
    .lane_isi                     (lane_isi),
    .lane_done                    (lane_done),
    .gain_load_seeds              (gain_load_seeds),
    .gain_seeds                   (gain_seeds),
    .gain_update_desired          (gain_update_desired),
    .gain_update_interferer       (gain_update_interferer),
    .gain_desired                 (gain_desired),
    .gain_interferer              (gain_interferer),
    .isi_desired                  (isi_desired),
    .isi_interferer               (isi_interferer),
    .gain_busy                    (gain_busy),
    .decoder_start                (decoder_start),
    .decoder_first_iteration_zero (decoder_first_iteration_zero),
    .decoder_last_pass            (decoder_last_pass),
    .decoder_done                 (decoder_done),
    .decoder_unsatisfied          (decoder_unsatisfied),
    .output_start                 (output_start),
    .status_frame                 (status_frame),
    .status_passes                (status_passes),
    .status_interferer            (status_interferer),
    .status_unsatisfied           (status_unsatisfied),
    .status_dropped               (status_dropped),
    .status_gain_desired          (status_gain_desired),
    .status_gain_interferer       (status_gain_interferer),
    .status_cycles                (status_cycles),
    .status_first_satisfied       (status_first_satisfied),
    .payload_done                 (payload_done),
    .packet_done                  (packet_done)
  );

  output_unit u_output (
    .clk                    (group3_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .start                  (output_start),
    .status_frame           (status_frame),
    .status_passes          (status_passes),
    .status_interferer      (status_interferer),
    .status_unsatisfied     (status_unsatisfied),
    .status_dropped         (status_dropped),
    .status_gain_desired    (status_gain_desired),
    .status_gain_interferer (status_gain_interferer),
    .status_cycles          (status_cycles),
    .status_first_satisfied (status_first_satisfied),
    .payload_done           (payload_done),
    .packet_done            (packet_done),
    .word_read              (word_read),
    .word_address           (word_address),
    .word_valid             (word_valid),
    .word_data              (word_data),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tready          (m_axis_tready),
    .m_axis_tlast           (m_axis_tlast),
    .m_axis_tuser           (m_axis_tuser)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
