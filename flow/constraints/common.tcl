# Shared constraints of every mode

# Apply the clock margins
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

# Load the mean-arrival helper
source /opt/signoff/sdc.tcl

# Set a budget on the inputs and outputs among ports, from the mean arrival
# of the clock at its registers, measured once for each clock
set port_references {}
proc set_port_budget {clock budget ports} {
  global port_references
  if {![dict exists $port_references $clock]} {
    dict set port_references $clock [at_mean_arrival $clock]
  }
  set reference [dict get $port_references $clock]
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0.0 $outputs
  }
}

# Return the clock of the registers that a port reaches, or fallback while
# it reaches none (scan ports before the chains are stitched)
proc port_clock {port fallback} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  set clocks {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    error "[get_full_name $port] reaches registers of several clocks: $clocks"
  }
  if {[llength $clocks] == 0} {
    return $fallback
  }
  return [lindex $clocks 0]
}

# Asynchronous resets
# Both resets are asserted asynchronously and released through synchronizers
# (bypassed in the test modes), so no clock times them. Bound their spread to
# one core period and drop removal, which has no launching clock to refer to.
set reset_inputs [get_ports {core_rst_n sample_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
