# Final database, netlist and checks of the changed layout

source flow/backend.tcl
source eco/eco_common.tcl

# Read the spliced layout with its timing views
define_corners {*}$timing_corners
read_liberty -corner slow $cell_lib_slow
read_liberty -corner fast $cell_lib_fast
foreach master $macro_masters {
  read_liberty -corner slow [macro_view $master _$corner_slow.lib]
  read_liberty -corner fast [macro_view $master _$macro_corner_fast.lib]
}
read_lefs
read_def $eco_dir/spliced.def
set block [ord::get_db_block]

# Check the routed layout afresh, fill cells in place, and the antennas
drt::check_drc -output_file $report_dir/eco_drc.rpt
puts "drc: eco [count_drc $report_dir/eco_drc.rpt] violations found by the checker"
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
puts "antenna: eco $antennas nets over the limit"

# Write the database, DEF and netlist
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
save_stage 9_final
write_def $layout_dir/final.def
write_verilog -remove_cells $fill_cells $layout_dir/final.v
puts "final: $layout_dir/final.def and $layout_dir/final.v written"
