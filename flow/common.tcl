# Shared layout steps

source flow/settings.tcl
source flow/views.tcl

set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc load_stage {name} {
  read_libraries
  read_db $::layout_dir/$name.odb
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  puts "stage $name saved"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance name without its bus escapes
proc plain_name {name} {
  return [string map [list {\[} {[} {\]} {]}] $name]
}

# Driver of a net: an instance output, else an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none {}]
}

# Macros as named in the floorplan (F0, X, A3 ...), from the settings' queries
proc find_macro_groups {} {
  global macro_groups
  set taken {}
  set found {}
  foreach {group query} $macro_groups {
    lassign $query master pattern count
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]
          && ![dict exists $taken $name]} {
        lappend names $name
      }
    }
    set names [lsort -dictionary $names]
    if {[llength $names] != $count} {
      flow_fail "macro group $group ($master, $pattern) matches [llength $names] instances, not $count"
    }
    set index 0
    foreach name $names {
      set key [expr {$count == 1 ? $group : "$group$index"}]
      dict set found $key $name
      dict set taken $name $key
      incr index
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $taken [$inst getName]]} {
      flow_fail "macro [$inst getName] belongs to no group"
    }
  }
  return $found
}

# Fail on a macro that is rotated, off the grid, outside the core or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      puts "macro $name: orientation $orient, only R0 and MX keep the supply pins upright"
      incr faults
    }
    if {![$inst isPlaced]} {
      puts "macro $name: not placed"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "macro $name: origin ([microns $x], [microns $y]) off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name: outside the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "macro $name: overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    flow_fail "$faults macro faults"
  }
  puts "macro check: [expr {[llength $boxes] / 2}] macros legal"
}

# Fail on a supply pin off its net and on grid shapes or pins cut off from the grid
proc check_supply {stage args} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr loose
      }
    }
  }
  if {$loose > 0} {
    flow_fail "$loose supply pins unconnected"
  }
  foreach net $::supply_nets {
    if {[catch {check_power_grid -net $net {*}$args -error_file $::report_dir/${stage}_$net.rpt} message]} {
      flow_fail "power grid $net: $message"
    }
  }
  puts "supply: every supply pin on its net, grids of $::supply_nets connected"
}

# Read an SDC and fail on any query in its text that matches nothing. Queries
# made inside procs (helpers that probe the netlist) are not counted.
proc read_checked_sdc {path} {
  set ::unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [::checked_QUERY {*}$args]
      set caller [info frame -1]
      if {[llength $result] == 0 && "-quiet" ni $args && ![dict exists $caller proc]} {
        set where [expr {[dict exists $caller file] ? "[file tail [dict get $caller file]]:[dict get $caller line]"
                         : [file tail [info script]]}]
        lappend ::unmatched_queries "$where: QUERY $args"
      }
      return $result
    }]
  }
  set status [catch {read_sdc $path} message]
  foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  if {$status} {
    flow_fail "reading $path: $message"
  }
  if {[llength $::unmatched_queries] > 0} {
    foreach query $::unmatched_queries {
      puts "matches nothing: $query"
    }
    flow_fail "[llength $::unmatched_queries] constraints in $path match nothing"
  }
  puts "constraints $path read, every query matched"
}

# Timing at the slow corner with estimated wires
proc set_timing_conditions {} {
  global platform_dir signal_layers ocv_late ocv_early setup_uncertainty constraints_func
  read_checked_sdc $constraints_func
  set_timing_derate -late $ocv_late
  set_timing_derate -early $ocv_early
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  source $platform_dir/setRC.tcl
  set_routing_layers -signal [join $signal_layers -]
}

# Find the pin or port that a timing report names
proc timing_object {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] == 0} {
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# Fail on endpoints that no constraint reaches and on registers without a clock.
# check_setup also lists an endpoint reached only from an unclocked input, such
# as a reset pin that feeds a synchronizer, even where a set_max_delay bounds
# that path. Such an endpoint is kept when the timer finds a path with a finite
# required time to it, and is listed in the bounded report.
proc check_timing_setup {stage} {
  set path $::report_dir/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock > $path
  report_checks -unconstrained -path_delay max -group_path_count 1 -format end > $::report_dir/${stage}_unconstrained.rpt
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle

  # Sort the listed endpoints into bounded and open ones
  set section ""
  set gaps {}
  set bounded {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string match " *" $line]} {
      set section $line
      if {![string match "*unconstrained endpoint*" $line]} {
        lappend gaps $line
      }
      continue
    }
    set name [string trim $line]
    if {![string match "*unconstrained endpoint*" $section]} {
      lappend gaps $line
      continue
    }
    set object [timing_object $name]
    set slack 1e30
    if {[llength $object] == 1} {
      foreach end [find_timing_paths -to $object -path_delay max] {
        set slack [expr {min($slack, [$end slack])}]
      }
    }
    if {$slack < 1e20} {
      lappend bounded [format "%s slack %.3f ns" $name [expr {$slack * 1e9}]]
    } else {
      lappend gaps "  $name"
    }
  }

  set handle [open $::report_dir/${stage}_bounded_endpoints.rpt w]
  puts $handle [join $bounded "\n"]
  close $handle
  if {[llength $gaps] > 0} {
    puts [join $gaps "\n"]
    flow_fail "timing setup has gaps, see $path"
  }
  if {[llength $bounded] > 0} {
    puts "timing setup: [llength $bounded] endpoints bounded only by a path delay, such as [lindex $bounded 0]"
  }
  puts "timing setup: every endpoint constrained and clocked"
}

proc report_timing_summary {stage} {
  global report_path_count
  estimate_parasitics -placement
  set prefix $::report_dir/$stage
  report_checks -path_delay max -group_path_count $report_path_count -format end > ${prefix}_worst_ends.rpt
  report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap fanout} -digits 3 > ${prefix}_worst_paths.rpt
  report_checks -path_delay min -group_path_count $report_path_count -format end > ${prefix}_hold_ends.rpt
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set handle [open ${prefix}_summary.rpt w]
  puts $handle [format "setup worst slack %.3f ns" $worst]
  puts $handle [format "setup total negative slack %.3f ns" $total]
  puts $handle [format "hold worst slack %.3f ns (ideal clocks)" $hold]
  close $handle
  puts [format "%s timing: WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $worst $total $hold]
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    flow_fail "no port matches $patterns"
  }
  return $names
}

# Pin regions: test pins between the macro columns, clock and reset at the centre
proc constrain_pins {} {
  global west_pins east_pins south_centre_pins south_pins south_centre_span
  set block [ord::get_db_block]
  set centre [microns [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]]
  set middle_x1 [microns [[$block getCoreArea] xMin]]
  set middle_x2 [microns [[$block getCoreArea] xMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[microns [$box xMax]] < $centre} {
        set middle_x1 [expr {max($middle_x1, [microns [$box xMax]])}]
      } else {
        set middle_x2 [expr {min($middle_x2, [microns [$box xMin]])}]
      }
    }
  }
  set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
  set_io_pin_constraint -pin_names [port_names $east_pins] -region right:*
  set_io_pin_constraint -pin_names [port_names $south_centre_pins] \
    -region [format "bottom:%.2f-%.2f" [expr {$centre - $south_centre_span / 2}] [expr {$centre + $south_centre_span / 2}]]
  set_io_pin_constraint -pin_names [port_names $south_pins] \
    -region [format "bottom:%.2f-%.2f" [expr {$middle_x1 + 20}] [expr {$middle_x2 - 20}]]
}
