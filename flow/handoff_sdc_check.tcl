# Hand-off constraints read back on the final netlist

source flow/common.tcl

set handoff_dir $::env(HANDOFF_DIR)

read_libraries
read_db $layout_dir/9_final.odb

# Read each written mode into a mode of its own, failing on any query that
# matches nothing
set paths [lsort [glob -nocomplain $handoff_dir/*.sdc]]
if {[llength $paths] == 0} {
  flow_fail "no constraints in $handoff_dir"
}
set ::clock_tree_built 1
foreach path $paths {
  set_mode [file rootname [file tail $path]]
  read_checked_sdc $path
}
puts "handoff: [llength $paths] modes read back on the final netlist, every query matched"
