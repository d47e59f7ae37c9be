# Layout figures for the project's own sign-off checks

source flow/settings.tcl

set def_path $::env(DUMP_DEF)
set out_path $::env(DUMP_OUT)
set sdc_path [expr {[info exists ::env(DUMP_SDC)] ? $::env(DUMP_SDC) : ""}]
set spef_path [expr {[info exists ::env(DUMP_SPEF)] ? $::env(DUMP_SPEF) : ""}]

proc dump_fail {message} {
  puts "DUMP FAIL: $message"
  exit 1
}

foreach path [list $def_path $sdc_path $spef_path] {
  if {$path ne "" && ![file isfile $path]} {
    dump_fail "no file $path"
  }
}

# Read the views and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [macro_view $master .lef]
}
read_liberty $cell_lib_slow
foreach master $macro_masters {
  read_liberty [macro_view $master _$corner_slow.lib]
}
read_def $def_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  dump_fail "no design in $def_path"
}
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::units}]
}

set out [open $out_path w]
puts $out "def\t[file normalize $def_path]"

# Write the outline and every instance with its area
foreach {key box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $key [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
set instance_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  puts $out [format "instance\t%s\t%s\t%s\t%s\t%.4f" [$inst getName] [$master getName] [$master getType] \
    [$inst getPlacementStatus] $area]
  incr instance_count
}
puts "dump: $instance_count instances of $def_path"

if {$sdc_path eq ""} {
  puts $out "end"
  close $out
  puts "dump: no constraints given, so no clock arrivals"
  exit 0
}

# Time the functional mode at the slow corner with propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]
if {$spef_path ne ""} {
  read_spef $spef_path
  puts $out "parasitics\tspef\t[file normalize $spef_path]"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts $out "parasitics\tplacement"
}

# Trace a clock pin back through buffers, inverters and clock gates to the
# clock multiplexer that feeds it. Returns {root depth}.
proc clock_root {iterm} {
  set depth 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list unconnected $depth]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return [list port $depth]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^u_clock_(group[0-3]|sample)\.mux$} $name -> root]} {
      return [list $root $depth]
    }
    set next ""
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL" || $next eq ""} {
      return [list "other:[[$inst getMaster] getName]" $depth]
    }
    set iterm $next
    incr depth
  }
}

# Give the rising-edge clock arrival at a pin, early and late, in ns
proc is_macro {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

proc clock_arrival {pin} {
  sta::with_output_to_variable text [list report_arrival $pin -digits 5]
  foreach line [split $text "\n"] {
    if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

# Registers and macro clock pins with their roots and arrivals
set macros {}
set register_count 0
set missing 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    dump_fail "no layout instance for [get_full_name $pin]"
  }
  lassign [clock_root $iterm] root depth
  set arrival [clock_arrival $pin]
  if {[llength $arrival] != 2} {
    incr missing
    set arrival {nan nan}
  }
  if {[is_macro $cell]} {
    dict set macros [get_full_name $cell] 1
    puts $out [format "macro_clock\t%s\t%s\t%d\t%s\t%s" [get_full_name $pin] $root $depth {*}$arrival]
  } else {
    puts $out [format "register\t%s\t%s\t%d\t%s\t%s" [get_full_name $pin] $root $depth {*}$arrival]
    incr register_count
  }
}
puts "dump: $register_count register clock pins and [dict size $macros] macros traced, $missing without a rising arrival"

# Registers around each macro: those that launch its inputs and those that
# capture its outputs
foreach name [dict keys $macros] {
  set cell [get_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set registers {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $start is_register_clock] && ![is_macro [$start instance]]} {
      dict set registers [get_full_name $start] launch
    }
  }
  foreach end [get_fanout -from $outputs -flat -endpoints_only] {
    set other [$end instance]
    if {[is_macro $other]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $other -filter "is_register_clock == 1"] {
      dict set registers [get_full_name $clock_pin] capture
    }
  }
  dict for {register role} $registers {
    puts $out "neighbour\t$name\t$register\t$role"
  }
}

puts $out "end"
close $out
puts "dump: written to $out_path"
