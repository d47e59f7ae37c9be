# Functional mode

set constraints_dir [file dirname [info script]]

# Select the functional clocks at every clock_mux
set_case_analysis 0 [get_ports test_mode]

# Keep the scan multiplexers and clock gates in function
set_case_analysis 0 [get_ports scan_en]

# Core clock, 160 MHz speed grade
set core_period 6.25
create_clock -name core_clk -period $core_period [get_ports core_clk]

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
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# Scan chains
# A chain end carries data only in the test modes. With scan_en low no
# register samples scan_in, and scan_out follows a register that nothing reads
# in this mode, so a stitched end is timed as an asynchronous port: bounded to
# one core period, with no hold check. A false path would leave the first flop
# of each chain with no constraint at all. Unstitched ends reach no register.
foreach port [get_ports {scan_in* scan_out*}] {
  if {[port_clock $port ""] eq ""} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set_max_delay $core_period -ignore_clock_latency -from $port
    set_false_path -hold -from $port
  } else {
    set_max_delay $core_period -ignore_clock_latency -to $port
    set_false_path -hold -to $port
  }
}
