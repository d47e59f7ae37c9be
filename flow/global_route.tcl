# Global route, timing repair on the routes and antennas

source flow/backend.tcl

load_corners 6_cts
set_tree_timing
set block [ord::get_db_block]

# Keep room for the detailed router on the crowded lower layers
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion -congestion_report_file $report_dir/global_route_congestion.rpt
report_overflow global_route_first

# Tune the clock trees and repair timing on the routed wires, then route
# the changed nets again
set parasitics global_routing
estimate_parasitics -global_routing
report_corner_timing global_route_first
global_route -start_incremental
tune_clock_trees global_route
set_hold_margins
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
clear_hold_margins

# Repair antennas with diodes, keeping a margin to the ratio limits
set antenna_diode sg13g2_antennanp
set antenna_margin 20
repair_antennas $antenna_diode -ratio_margin $antenna_margin
connect_supplies
check_placement -verbose -report_file_name $report_dir/global_route_placement.rpt
set violations [check_antennas -report_file $report_dir/global_route_antennas.rpt]
puts "antenna: $violations nets over the limit after repair"

estimate_parasitics -global_routing
check_supply global_route
report_overflow global_route
report_clock_trees global_route
report_corner_timing global_route
report_cell_area global_route
save_stage 7_grt
