# Global placement

source flow/common.tcl

load_stage 3_pdn
set_timing_conditions
check_timing_setup global_place
check_macros

# Place once with the pins free on their edges, then pin to the cells and place again
global_placement -skip_io -density $place_density
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_placement -timing_driven -routability_driven -density $place_density

check_macros
report_timing_summary global_place
save_stage 4_global_place
write_def $layout_dir/4_global_place.def
