# Clock tuning and timing repair on the extracted routes

source flow/backend.tcl

# Route on eight threads
set_thread_count 8
load_corners 8_drt
set_tree_timing
read_extracted eco_start
report_clock_trees eco_start
report_corner_timing eco_start

# Tune the clock trees and repair setup and hold against the extracted
# wires, then route the changed nets again
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
set parasitics extracted
global_route -start_incremental
tune_clock_trees eco
set_hold_margins
repair_timing -setup
skew_late_endpoints eco $skew_margin
repair_timing -hold -hold_margin $hold_margin
clear_hold_margins
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
puts "drc: eco [count_drc $report_dir/eco_drc.rpt] violations left by the router"
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
puts "antenna: eco $antennas nets over the limit"
check_placement -verbose -report_file_name $report_dir/eco_placement.rpt
save_stage 8_1_eco

read_extracted eco
report_clock_trees eco
report_corner_timing eco
report_cell_area eco
