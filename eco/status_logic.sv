// Status field logic on spare cells

module status_logic (
  // Pass sequencer
  input  logic       decoder_done_q,
  input  logic [9:0] decoder_unsatisfied,
  input  logic [1:0] pass_index,
  input  logic       output_start,
  input  logic [2:0] first_satisfied,
  output logic [2:0] first_satisfied_next,

  // Output unit
  input  logic       capture,
  input  logic [2:0] captured_first_satisfied,
  output logic [2:0] captured_first_satisfied_next,
  input  logic [9:0] captured_unsatisfied,
  input  logic       word0_load_n,
  input  logic       word1_load_n,
  input  logic [3:0] stream_next,
  output logic [3:0] stream_next_patched
);

  // Load the pass number once, at the first pass end with no unsatisfied check.
  // The load needs the register at zero, so the hold path may be an OR.
  logic       first_satisfied_load;
  logic [2:0] pass_number;

  assign first_satisfied_load = decoder_done_q && decoder_unsatisfied == 10'd0 && first_satisfied == 3'd0;
  assign pass_number = 3'(pass_index) + 3'd1;
  assign first_satisfied_next = output_start ? 3'd0 : first_satisfied | (first_satisfied_load ? pass_number : 3'd0);

  // Capture with the other status fields
  assign captured_first_satisfied_next = capture ? first_satisfied : captured_first_satisfied;

  // Add the fields to status words 0 and 1 where the output unit loads them.
  // The frozen netlist decodes both loads, active low.
  logic       parity_satisfied;
  logic [3:0] field_bit;
  logic [3:0] stream_or_n;

  assign parity_satisfied = captured_unsatisfied == 10'd0;
  assign field_bit[3] = !word0_load_n && parity_satisfied;
  assign field_bit[2:0] = {3{!word1_load_n}} & captured_first_satisfied;

  // OR each field bit into its stream register's frozen next state. The
  // stream handshake already makes that input late, so it passes one NOR and
  // one inverter, placed beside the register.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_stream
    sg13g2_nor2_1 field_or_n (
      .A (stream_next[bit_index]),
      .B (field_bit[bit_index]),
      .Y (stream_or_n[bit_index])
    );

    sg13g2_inv_1 field_or (
      .A (stream_or_n[bit_index]),
      .Y (stream_next_patched[bit_index])
    );
  end

endmodule
