# Hand-off views read from the chip's side

source flow/settings.tcl

proc top_fail {message} {
  puts "top: FAIL $message"
  exit 1
}

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
if {$mode ni {func shift}} {
  top_fail "no top timing for mode $mode"
}
set view [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set work_dir $::env(HANDOFF_TOP_DIR)
set taps_path $::env(HANDOFF_TAPS)
set flat_timing $::env(HANDOFF_FLAT_TIMING)
set model [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : "$handoff_dir/${design_top}_$view.lib"}]
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
file mkdir $work_dir
foreach path [list $model $handoff_dir/$design_top.lef $handoff_dir/final.v $handoff_dir/$mode.sdc $taps_path \
    $flat_timing] {
  if {![file isfile $path]} {
    top_fail "$path is missing"
  }
}

# Write a top that carries every block port to a top port of the same name
set handle [open $handoff_dir/final.v]
set netlist [read $handle 200000]
close $handle
if {![regexp -indices "module\\s+$design_top\\s*\\(" $netlist header]} {
  top_fail "final.v has no module $design_top"
}
set body [string range $netlist [lindex $header 0] end]
set declarations {}
set connections {}
foreach {all direction range names} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);} \
    [string range $body 0 [string first "wire " $body]]] {
  foreach name [split $names ,] {
    set name [string trim $name]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
}
set top_netlist $work_dir/chip_top.v
set handle [open $top_netlist w]
puts $handle "module chip_top ([join [lmap connection $connections {string trim [lindex [split $connection (] 1] )}] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $design_top u_block (\n[join $connections ",\n"]);"
puts $handle "endmodule"
close $handle
puts "top: [llength $connections] ports of $design_top carried to chip_top in $top_netlist"

# Read the hand-off abstract and this corner's model alone
read_lef $tech_lef
read_lef $cell_lef
read_lef $handoff_dir/$design_top.lef
read_liberty $platform_dir/lib/$cell_lib.lib
read_liberty $model
read_verilog $top_netlist
link_design chip_top
puts "top: $model read at corner $corner in mode $mode"

# Place the block in a larger die
set block_x 160.0
set block_y 180.0
set die_width 2800.0
set die_height 2000.0
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 20 20 [expr {$die_width - 20}] \
  [expr {$die_height - 20}]] -site $site_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance [$block findInst u_block]
$instance setOrigin [expr {round($block_x * $dbu)}] [expr {round($block_y * $dbu)}]
$instance setPlacementStatus FIRM
puts "top: u_block placed at ($block_x, $block_y) in a die of $die_width by $die_height um"

# Connect the supplies
foreach {supply type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $supply]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect

# Read the taps, one list of layer, x and y per supply
set handle [open $taps_path]
set taps {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^sources\.(\w+)\s*=\s*(.*)$} $line -> supply list]} {
    set points [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $list]
    dict set taps $supply [lmap {all layer x y} $points {list $layer $x $y}]
  }
}
close $handle
if {[lsort [dict keys $taps]] ne {VDD VSS}} {
  top_fail "$taps_path gives taps of [dict keys $taps], not VDD and VSS"
}

# Find the block pin shape under each tap
set tech [ord::get_db_tech]
set top_layer [$tech findLayer TopMetal2]
set strap_layer [$tech findLayer TopMetal1]
set master [$instance getMaster]
proc pin_box {master supply layer x y} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL" || $mterm eq ""} {
    return {}
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]
          && [$box yMin] <= $y && $y <= [$box yMax]} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return {}
}

# Draw a TopMetal2 rail from the south to the north edge over each tap column,
# as wide as the strap under it, with a via stack at every tap
set via [$tech findVia TopVia2]
if {$via eq "NULL" || $via eq ""} {
  set via {}
  foreach tech_via [$tech getVias] {
    if {[[$tech_via getBottomLayer] getName] eq "TopMetal1" && [[$tech_via getTopLayer] getName] eq "TopMetal2"} {
      set via $tech_via
      break
    }
  }
}
if {$via eq ""} {
  top_fail "no via from TopMetal1 to TopMetal2 in the technology"
}
set rails 0
set vias 0
dict for {supply points} $taps {
  set net [$block findNet $supply]
  set wire [odb::dbSWire_create $net ROUTED]
  set columns {}
  foreach point $points {
    lassign $point layer x y
    if {$layer ne "TopMetal1"} {
      top_fail "$supply tap at ($x, $y) is on $layer, not TopMetal1"
    }
    set local_x [expr {round($x * $dbu)}]
    set local_y [expr {round($y * $dbu)}]
    set box [pin_box $master $supply $strap_layer $local_x $local_y]
    if {$box eq {}} {
      top_fail "$supply tap at ($x, $y) lies on no $supply pin shape of the abstract"
    }
    set chip_x [expr {$local_x + round($block_x * $dbu)}]
    set chip_y [expr {$local_y + round($block_y * $dbu)}]
    set half [expr {min(([lindex $box 2] - [lindex $box 0]) / 2, 5 * $dbu)}]
    if {![dict exists $columns $chip_x]} {
      dict set columns $chip_x 1
      odb::dbSBox_create $wire $top_layer [expr {$chip_x - $half}] [expr {20 * $dbu}] [expr {$chip_x + $half}] \
        [expr {round(($die_height - 20) * $dbu)}] STRIPE
      incr rails
    }
    odb::dbSBox_create $wire $via $chip_x $chip_y STRIPE
    incr vias
  }
}
puts "top: $rails TopMetal2 rails and $vias vias to TopMetal1 over the taps of $taps_path"

# Check every tap is covered by a rail of its own net and no other
dict for {supply points} $taps {
  foreach point $points {
    lassign $point layer x y
    set chip_x [expr {round(($x + $block_x) * $dbu)}]
    set chip_y [expr {round(($y + $block_y) * $dbu)}]
    set nets {}
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $top_layer} {
            continue
          }
          if {[$sbox xMin] <= $chip_x && $chip_x <= [$sbox xMax] && [$sbox yMin] <= $chip_y && $chip_y <= [$sbox yMax]} {
            lappend nets $net_name
          }
        }
      }
    }
    if {$nets ne [list $supply]} {
      top_fail "$supply tap at ($x, $y) is under TopMetal2 rails of {$nets}"
    }
  }
}
puts "top: every tap lies under a rail of its own supply and on its pin shape"
write_def $work_dir/chip_top_$view.def

# Clocks, case analysis and port budgets of the mode. The functional budgets
# are the specification's, in groups of ports. In shift, every port has the
# 10 ns budget on the test clock that the hand-off SDC gives it.
if {$mode eq "func"} {
  set clocks {core_clk {6.25 {0 3.125}} sample_clk {20.0 {0 10.0}}}
  set case_values {test_mode 0 scan_en 0}
  set budgets {
    sample_clk 9.0 {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tready}
    core_clk 2.5 {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready}
  }
} else {
  set clocks {}
  foreach group {0 1 2 3} {
    dict set clocks test_clk$group [list 20.0 [list [expr {5.0 * $group}] [expr {5.0 * $group + 10.0}]]]
  }
  set case_values {test_mode 1 scan_en 1}
  set port_clocks {}
  set handle [open $handoff_dir/$mode.sdc]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{(\w+)\}\].* -max .*\[get_ports \{([^\}]+)\}\]$} \
        $line -> direction clock port]} {
      dict lappend port_clocks $clock $port
    }
  }
  close $handle
  set budgets {}
  dict for {clock ports} $port_clocks {
    if {![dict exists $clocks $clock]} {
      top_fail "$handoff_dir/$mode.sdc budgets ports on $clock, which is no test clock"
    }
    lappend budgets $clock 10.0 [lsort -unique $ports]
  }
  foreach pattern {scan_in* scan_out*} {
    set named [concat {*}[lmap {clock budget ports} $budgets {lsearch -all -inline -glob $ports $pattern}]]
    if {[llength $named] != 8} {
      top_fail "$handoff_dir/$mode.sdc budgets [llength $named] ports $pattern, not 8"
    }
  }
}

# Read the reference arrivals of the block's port budgets from the flat timing
set references {}
set handle [open $flat_timing]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "reference"} {
    dict set references [lindex $fields 1] [lindex $fields 3]
  }
}
close $handle
foreach {clock budget patterns} $budgets {
  if {![dict exists $references $clock]} {
    top_fail "$flat_timing gives no reference arrival of $clock"
  }
}

# Time the ports with the block's budgets
# The block refers each budget to the mean clock arrival at its registers,
# which the top sees as the block's insertion delay, so each budget is moved
# by that arrival.
dict for {clock shape} $clocks {
  lassign $shape period waveform
  create_clock -name $clock -period $period -waveform $waveform [get_ports $clock]
}
set_clock_uncertainty -setup 0.21 [all_clocks]
# Propagate the clocks, so that the model's clock tree arcs add the block's
# insertion delay as the flat timing does
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
dict for {port value} $case_values {
  set_case_analysis $value [get_ports $port]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]
set_timing_derate -early $ocv_early -cell_delay
set_timing_derate -late $ocv_late -cell_delay
set_timing_derate -early $ocv_early -net_delay
set_timing_derate -late $ocv_late -net_delay

# Derate the reference arrival as the flat timing derates the reference pin's
# clock path, which the flat timing gives without derate. The chip's register
# is late for input setup and output hold, and early for input hold and
# output setup.
foreach {clock budget patterns} $budgets {
  set reference [dict get $references $clock]
  set late [expr {$reference * $ocv_late}]
  set early [expr {$reference * $ocv_early}]
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $inputs
    set_input_delay -clock $clock -min $early $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$budget - $early}] $outputs
    set_output_delay -clock $clock -min [expr {-$late}] $outputs
  }
  puts [format "top: %s budget %.1f ns on %d ports, reference arrival %.6f ns, %.6f late and %.6f early" $clock \
    $budget [expr {[llength $inputs] + [llength $outputs]}] $reference $late $early]
}

# Write the worst slack of each port and check
set out $work_dir/ports_$view.tsv
set handle [open $out w]
set count 0
foreach {clock budget patterns} $budgets {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach {kind delay} {setup max hold min} {
      if {$direction eq "input"} {
        set path [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        set check "input $kind"
      } else {
        set path [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        set check "output $kind"
      }
      if {[llength $path] == 0} {
        top_fail "no $kind path at port $name"
      }
      puts $handle [format "%s\t%s\t%.6f" $name $check [get_property [lindex $path 0] slack]]
      incr count
    }
  }
}
close $handle
puts "top: $count port slacks at corner $corner in mode $mode in $out"
