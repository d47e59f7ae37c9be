# Global-route congestion map

source flow/common.tcl

load_stage 5_detail_place
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

# Keep room for the detailed router on the crowded lower layers
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
puts "congestion map written to $report_dir/congestion.rpt"
