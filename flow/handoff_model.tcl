# Hand-off timing model at one corner and mode

source flow/backend.tcl

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
if {$mode ni {func capture shift}} {
  flow_fail "no mode named $mode"
}

# Load this corner alone. With both corners loaded, the fast model takes its
# clocks' minimum periods from the slow corner.
if {$corner eq "slow"} {
  set cell_lib $cell_lib_slow
  set macro_suffix _$corner_slow.lib
} elseif {$corner eq "fast"} {
  set cell_lib $cell_lib_fast
  set macro_suffix _$macro_corner_fast.lib
} else {
  flow_fail "no corner named $corner"
}
define_corners $corner
read_liberty -corner $corner $cell_lib
foreach master $macro_masters {
  read_liberty -corner $corner [macro_view $master $macro_suffix]
}
read_db $layout_dir/9_final.odb
set_mode $mode
puts "handoff: $design_top loaded with corner $corner and mode $mode alone"

# Read the mode's constraints without their input driving cell, because the
# top times its own drivers into the block's ports
set constraints_func [file join [file dirname $constraints_func] $mode.sdc]
set ::clock_tree_built 1
set driving_cells_left_out 0
rename ::set_driving_cell ::constraints_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::driving_cells_left_out
}
set_timing_conditions
rename ::set_driving_cell {}
rename ::constraints_set_driving_cell ::set_driving_cell
puts "handoff: $driving_cells_left_out set_driving_cell commands left out"

# Time the extracted routes of this corner, as the finish stage does
read_spef -corner $corner $handoff_dir/${design_top}_$corner.spef

# Write the model, named by its corner alone in the functional mode
set view [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set model $handoff_dir/${design_top}_$view.lib
write_timing_model -corner $corner -library_name ${design_top}_$view -cell_name $design_top $model
puts "handoff: timing model of corner $corner in mode $mode in $model"
