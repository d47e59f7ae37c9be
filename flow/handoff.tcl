# Hand-off abstract, constraints and parasitics

source flow/backend.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

load_corners 9_final

# Write the abstract ahead of extraction, which drops the router's patches.
# Every layer in use is closed over the die, and the TopMetal1 straps stay
# supply pins.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
puts "handoff: abstract $handoff_dir/$design_top.lef written"

# Write each mode's constraints as the flow reads them on the final netlist
set_tree_timing
foreach mode [concat func $test_modes] {
  write_sdc -mode $mode $handoff_dir/$mode.sdc
  puts "handoff: constraints of mode $mode in $handoff_dir/$mode.sdc"
}

# Extract into the hand-off folder rather than the layout folder, which stays
# as the finish stage left it
set layout_dir $handoff_dir
read_extracted $design_top
foreach {corner scale} $corner_capacitance {
  puts "handoff: parasitics of corner $corner in $handoff_dir/${design_top}_$corner.spef"
}
