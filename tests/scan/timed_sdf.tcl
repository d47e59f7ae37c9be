# Routed delays of one corner

source flow/backend.tcl

set corner $::env(SDF_CORNER)
set spef $::env(SDF_SPEF)
set sdf $::env(SDF_FILE)

# Load this corner alone, as the hand-off timing model does
if {$corner eq "slow"} {
  set cell_lib $cell_lib_slow
  set macro_suffix _$corner_slow.lib
} elseif {$corner eq "fast"} {
  set cell_lib $cell_lib_fast
  set macro_suffix _$macro_corner_fast.lib
} else {
  flow_fail "no corner named $corner"
}
if {![file exists $spef]} {
  flow_fail "no parasitics $spef"
}
define_corners $corner
read_liberty -corner $corner $cell_lib
foreach master $macro_masters {
  read_liberty -corner $corner [macro_view $master $macro_suffix]
}
read_db $layout_dir/9_final.odb
puts "sdf: $design_top loaded with corner $corner alone, [llength [get_cells *]] instances"

# Read no constraints. Case analysis of a mode would leave the arcs of the
# other modes without delays, and the testbench drives the ports with ideal
# edges, as an unconstrained port is timed.
read_spef -corner $corner $spef
puts "sdf: parasitics $spef read"

# Write the delays and the Liberty timing checks
write_sdf -corner $corner -divider . -digits 4 -no_timestamp $sdf
puts "sdf: $sdf written"
