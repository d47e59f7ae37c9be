# Hand-off abstract and constraints

source flow/backend.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

load_corners 9_final

# Write the abstract with every layer in use closed over the die. The
# TopMetal1 straps stay supply pins.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
puts "handoff: abstract $handoff_dir/$design_top.lef written"

# Write each mode's constraints as the flow reads them on the final netlist
set_tree_timing
foreach mode [concat func $test_modes] {
  write_sdc -mode $mode $handoff_dir/$mode.sdc
  puts "handoff: constraints of mode $mode in $handoff_dir/$mode.sdc"
}
