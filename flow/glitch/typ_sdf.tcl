# Routed delays at the typical corner

source flow/backend.tcl

set spef $::env(GLITCH_SPEF)
set sdf $::env(GLITCH_SDF)
set corner typ
set typ_suffix _typ_1p20V_25C.lib

# Load the power check's corner alone, with its own parasitics
if {![file exists $spef]} {
  flow_fail "no parasitics $spef"
}
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell$typ_suffix
foreach master $macro_masters {
  read_liberty -corner $corner [macro_view $master $typ_suffix]
}
read_db $layout_dir/9_final.odb
puts "sdf: $design_top loaded with corner $corner alone, [llength [get_cells *]] instances"

# Read no constraints, as the timed scan simulation does
read_spef -corner $corner $spef
puts "sdf: parasitics $spef read"

write_sdf -corner $corner -divider . -digits 4 -no_timestamp $sdf
puts "sdf: $sdf written"
