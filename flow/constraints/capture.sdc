# Capture mode

# Select the test clocks at every clock_mux and bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# Capture through the functional paths
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] test.tcl]
