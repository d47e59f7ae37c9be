# Test clocks and scan budget, shared by capture and shift

set constraints_dir [file dirname [info script]]

# Test clocks
# The group clocks rise 5 ns apart, so no two scan groups switch on one edge.
foreach group {0 1 2 3} {
  set rise [expr {5.0 * $group}]
  create_clock -name test_clk$group -period 20.0 -waveform [list $rise [expr {$rise + 10.0}]] [get_ports test_clk$group]
}

# Reset bound of one core period, as in function
set core_period 6.25

source [file join $constraints_dir common.tcl]

# Sample stream, on the sample side's test clock
set_port_budget test_clk0 10.0 [get_ports s_axis_*]

# Result stream, on the output unit's group clock
set_port_budget test_clk3 10.0 [get_ports m_axis_*]

# Scan chains, each end on the clock of the group it lies in
foreach port [get_ports {scan_in* scan_out*}] {
  set_port_budget [port_clock $port test_clk0] 10.0 $port
}
