# Detailed route

source flow/backend.tcl

# Route on eight threads
set_thread_count 8
load_corners 7_grt
set_tree_timing

detailed_route -output_drc $report_dir/detail_route_drc.rpt -verbose 1
set violations [count_drc $report_dir/detail_route_drc.rpt]
puts "drc: detail_route $violations violations left by the router"
set antennas [check_antennas -report_file $report_dir/detail_route_antennas.rpt]
puts "antenna: $antennas nets over the limit after routing"
report_wire_length -summary > $report_dir/detail_route_wires.rpt
save_stage 8_drt

# Time the extracted wires. The database is saved first, because
# extraction drops the router's patches.
read_extracted detail_route
report_clock_trees detail_route
report_corner_timing detail_route
report_cell_area detail_route
