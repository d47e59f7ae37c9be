# Hand-off parasitics

source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set rules $platform_dir/rcx_patterns.rules

# Read the final layout from its DEF
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [macro_view $master .lef]
}
read_def $::env(LAYOUT_DIR)/final.def

# Extract with the rules and the cut resistances of the technology LEF. This
# is the extraction that sign-off times with. The layout program's own
# extraction gives a median of a sixth of its wire resistance on this layout.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
set raw $handoff_dir/${design_top}_nominal.spef
write_spef $raw
puts "extraction: $design_top extracted with $rules"

# Give each corner its own capacitance
set handle [open $raw]
set text [read $handle]
close $handle
file delete $raw
if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text unit value scale_unit]} {
  puts "extraction: FAIL no capacitance unit in the extracted parasitics"
  exit 1
}
foreach {corner scale} $corner_capacitance {
  set path $handoff_dir/${design_top}_$corner.spef
  set handle [open $path w]
  puts -nonewline $handle [string map [list $unit "*C_UNIT [expr {$value * $scale}] $scale_unit"] $text]
  close $handle
  puts "extraction: parasitics of corner $corner in $path, capacitance scaled by $scale"
}
