# Timing of the changed layout on its extracted parasitics

source flow/backend.tcl
source eco/eco_common.tcl

load_corners 9_final
set block [ord::get_db_block]
set_tree_timing

# Read each corner's parasitics, extracted from the final DEF as sign-off
# extracts them, into every mode's scene of that corner
foreach corner $timing_corners {
  set path $::env(ECO_PARASITICS)/${design_top}_$corner.spef
  foreach scene $timing_scenes {
    if {$scene eq $corner || [string match *_$corner $scene]} {
      read_spef -corner $scene $path
    }
  }
}
puts "parasitics: read from $::env(ECO_PARASITICS)"
report_corner_timing eco

# Worst paths through the bound spares, in each mode and corner
set spares {}
foreach row [read_csv_rows $eco_dir/binding.csv] {
  set inst [lindex $row 2]
  set master [[[find_inst_checked $block $inst] getMaster] getName]
  set output [expr {[string match *mux2* $master] ? "X" : ([string match *sdfrbpq* $master] ? "Q" : "Y")}]
  lappend spares [get_pins $inst/$output]
}
foreach scene $timing_scenes {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -through $spares -group_path_count 1]
    foreach path $paths {
      puts [format "eco: new logic %s %s: slack %.3f ns, to %s" $kind $scene [expr {[$path slack] * 1e9}] \
        [get_full_name [$path pin]]]
    }
    report_checks -scenes $scene -path_delay $delay -through $spares -fields {slew cap fanout} -digits 3 \
      > $report_dir/eco_${scene}_${kind}_new_logic.rpt
  }
}
