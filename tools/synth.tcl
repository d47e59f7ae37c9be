# Synthesis script for gatesyn

set top $::env(SYNTH_TOP)
set rtl_files $::env(SYNTH_RTL)
set sdc_file $::env(SYNTH_SDC)
set netlist $::env(SYNTH_NETLIST)
set stages $::env(SYNTH_STAGES)
set reports $::env(SYNTH_REPORTS)
set threads $::env(SYNTH_THREADS)
set liberty_files $::env(SYNTH_LIBERTY)
set lef_files $::env(SYNTH_LEF)

set_thread_count $threads

# Read the slow corner, standard cells first for the units
foreach library $liberty_files {
  read_liberty $library
}

# Read the wires and cell sizes of the process
read_lef {*}$lef_files

# Bar clock gates, latches, delay, scan, tri-state and physical cells
# The clock_gate and clock_mux wrappers instantiate their cells, which stay.
# Scan flip-flops and lockup latches are placed by the layout flow.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8
  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
}

# Keep every register under its RTL name and polarity
# The sign-off comparison with the RTL pairs registers by name, and would
# lose those that are constant or equal to another from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Elaborate and constrain
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Hold the instantiated clock gates and clock multiplexers
set kept_cells [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2"]
puts "synth: holding [llength $kept_cells] clock gate and clock multiplexer cells"
if {[llength $kept_cells]} {
  set_dont_touch $kept_cells
}

# Aim 5% beyond the constraints' late derate, as room for what placement and
# the clock tree take from register-to-register paths
set_layout_estimate -figures {derate 0.05}

# Build
puts "synth: building $top with $threads threads"
synthesize -stages $stages

# Write the netlist
write_netlist $netlist
puts "synth: wrote $netlist"

# Report timing and cell usage
file mkdir $reports
report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 10 > $reports/checks.txt
report_cell_usage -flat > $reports/cells.txt
report_check_types > $reports/electrical.txt

# Count cells with and without buffers and ties
set counts {all 0 standard 0 logic 0 macro 0}
set areas {all 0.0 standard 0.0 logic 0.0 macro 0.0}
foreach cell [get_cells *] {
  set kinds all
  if {[get_property $cell is_macro]} {
    lappend kinds macro
  } else {
    lappend kinds standard
    set name [get_property $cell ref_name]
    if {![get_property $cell is_buffer] && ![string match sg13g2_tie* $name]} {
      lappend kinds logic
    }
  }
  foreach kind $kinds {
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [get_property $cell area]}]
  }
}

# Take the worst slack of the layout estimate and of ideal clocks
set estimate_text [read [set channel [open $reports/estimate.txt]]]
close $channel
set estimated {}
foreach {match slack} [regexp -all -inline {slack (-?[0-9.]+)} $estimate_text] {
  lappend estimated $slack
}
set estimated [expr {[llength $estimated] ? [tcl::mathfunc::min {*}$estimated] : "none"}]
set ideal [worst_slack -max]

# Write the summary
set rows {
  all "all instances"
  standard "standard cells"
  logic "standard cells without buffers and ties"
  macro "macros"
}
set summary [open $reports/summary.txt w]
puts $summary [format "%-42s %8s %14s" "" cells "area (um2)"]
foreach {kind label} $rows {
  puts $summary [format "%-42s %8d %14.1f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
puts $summary [format "%-42s %8d" registers [llength [all_registers -edge_triggered]]]
puts $summary [format "%-42s %8s ns" "worst setup slack, layout estimate" $estimated]
puts $summary [format "%-42s %8.3f ns" "worst setup slack, ideal clocks" $ideal]
close $summary
puts "synth: summary in $reports/summary.txt"
