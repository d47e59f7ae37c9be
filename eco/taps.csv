# Signals of the frozen netlist that the status logic reads or drives
# port, instance, pin; a D pin is broken, its net moving to the logic
decoder_done_q,u_sequencer.decoder_done_q$_DFF_PP0_,Q
decoder_unsatisfied[0],u_decoder.unsatisfied[0]$_DFFE_PP0P_,Q
decoder_unsatisfied[1],u_decoder.unsatisfied[1]$_DFFE_PP0P_,Q
decoder_unsatisfied[2],u_decoder.unsatisfied[2]$_DFFE_PP0P_,Q
decoder_unsatisfied[3],u_decoder.unsatisfied[3]$_DFFE_PP0P_,Q
decoder_unsatisfied[4],u_decoder.unsatisfied[4]$_DFFE_PP0P_,Q
decoder_unsatisfied[5],u_decoder.unsatisfied[5]$_DFFE_PP0P_,Q
decoder_unsatisfied[6],u_decoder.unsatisfied[6]$_DFFE_PP0P_,Q
decoder_unsatisfied[7],u_decoder.unsatisfied[7]$_DFFE_PP0P_,Q
decoder_unsatisfied[8],u_decoder.unsatisfied[8]$_DFFE_PP0P_,Q
decoder_unsatisfied[9],u_decoder.unsatisfied[9]$_DFFE_PP0P_,Q
pass_index[0],u_sequencer.pass_index[0]$_DFFE_PP0P_,Q
pass_index[1],u_sequencer.pass_index[1]$_DFFE_PP0P_,Q
output_start,u_sequencer.output_start$_DFF_PP0_,Q
capture,u_output.capture_gate.gate,GATE
captured_unsatisfied[0],u_output.status[20]$_DFF_PP0_,Q
captured_unsatisfied[1],u_output.status[21]$_DFF_PP0_,Q
captured_unsatisfied[2],u_output.status[22]$_DFF_PP0_,Q
captured_unsatisfied[3],u_output.status[23]$_DFF_PP0_,Q
captured_unsatisfied[4],u_output.status[24]$_DFF_PP0_,Q
captured_unsatisfied[5],u_output.status[25]$_DFF_PP0_,Q
captured_unsatisfied[6],u_output.status[26]$_DFF_PP0_,Q
captured_unsatisfied[7],u_output.status[27]$_DFF_PP0_,Q
captured_unsatisfied[8],u_output.status[28]$_DFF_PP0_,Q
captured_unsatisfied[9],u_output.status[29]$_DFF_PP0_,Q
word0_load_n,_40149_,Y
word1_load_n,_40166_,Y
stream_next[0],u_output.m_axis_tdata[16]$_DFFE_PP0P_,D
stream_next[1],u_output.m_axis_tdata[17]$_DFFE_PP0P_,D
stream_next[2],u_output.m_axis_tdata[18]$_DFFE_PP0P_,D
stream_next[3],u_output.m_axis_tdata[30]$_DFFE_PP0P_,D
