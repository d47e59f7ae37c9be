# Functional mode

set constraints_dir [file dirname [info script]]

# Select the functional clocks at every clock_mux
set_case_analysis 0 [get_ports test_mode]

# Keep the scan multiplexers and clock gates in function
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name core_clk -period 7.14 [get_ports core_clk]

# Sample clock
create_clock -name sample_clk -period 20.0 [get_ports sample_clk]

source [file join $constraints_dir common.tcl]

# Sample stream
set_port_budget sample_clk 9.0 [get_ports s_axis_*]

# Result stream
set_port_budget core_clk 2.5 [get_ports m_axis_*]

# Crossing FIFO and reset handshake
# Every path between the sample and core clocks is a synchronized crossing
# (Gray pointers, FIFO words held until their pointer is seen, reset request
# and acknowledge). Bound each from its launching clock pin to one core
# period, so that pointer bits reach the first synchronizer stage within one
# sampling edge of each other, and drop hold, which has no meaning between
# unrelated clocks.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# Scan chains
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [port_clock $port ""]
  if {$clock eq ""} {
    continue
  }

  # Time the stitched chain end against its clock, then release it
  set_port_budget $clock 0.0 $port

  # A stitched chain end carries data only in the test modes. With scan_en
  # low no register samples scan_in, and scan_out follows a register that
  # nothing reads in this mode.
  if {[get_property $port direction] eq "input"} {
    set_false_path -from $port
  } else {
    set_false_path -to $port
  }
}
