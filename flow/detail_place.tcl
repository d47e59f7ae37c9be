# Detailed placement

source flow/common.tcl

load_stage 4_1_scan_stitch
set_timing_conditions
set block [ord::get_db_block]

# Buffer the high-fanout nets (resets, scan enable) before legalizing. The
# functional mode holds scan_en constant, and a constant net is left unbuffered,
# so its case analysis is lifted for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement

# Repair setup on the legal placement, then legalize the new cells
estimate_parasitics -placement
puts [format "repair: setup WNS %.3f ns, TNS %.3f ns before timing repair" [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_timing -setup -setup_margin $setup_repair_margin
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/detail_place_placement.rpt

check_supply detail_place
check_macros
check_timing_setup detail_place
report_timing_summary detail_place

# Area and cell counts
report_design_area
report_cell_usage > $report_dir/detail_place_cells.rpt
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set handle [open $report_dir/detail_place_area.rpt w]
puts $handle [format "cells %d" $cells]
puts $handle [format "cell area %.0f um2" $cell_area]
puts $handle [format "macro area %.0f um2" $macro_area]
puts $handle [format "core area %.0f um2" $core_area]
puts $handle [format "utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $handle
puts [format "placed: %d cells, %.0f um2 of cells, utilization %.1f%%" $cells $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

save_stage 5_detail_place
write_def $layout_dir/placed.def
