# Fill, final reports, DEF and netlist

source flow/backend.tcl

load_corners 8_1_eco
set_tree_timing

# Fill the rows with filler cells alone, because the kit's decap cells break
# its Metal1 rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
connect_supplies
check_placement -verbose -report_file_name $report_dir/finish_placement.rpt
check_supply finish

# Check the routed layout afresh, with the fill in place
drt::check_drc -output_file $report_dir/finish_drc.rpt
puts "drc: finish [count_drc $report_dir/finish_drc.rpt] violations found by the checker"
set antennas [check_antennas -report_file $report_dir/finish_antennas.rpt]
puts "antenna: finish $antennas nets over the limit"

# Write the results before extraction, which drops the router's patches
save_stage 9_final
write_def $layout_dir/final.def
write_verilog -remove_cells $fill_cells $layout_dir/final.v
puts "final: $layout_dir/final.def and $layout_dir/final.v written"

read_extracted finish
check_timing_setup finish
report_clock_trees finish
report_corner_timing finish
report_cell_area finish
