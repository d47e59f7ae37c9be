# Back-end steps shared by the clock tree, routing and finishing stages

source flow/common.tcl

# Hooks of the layout program, where tools/ has them
if {[file exists tools/layout_hooks.tcl]} {
  source tools/layout_hooks.tcl
}
proc hook {name args} {
  if {[info procs ::hook_$name] ne ""} {
    return [::hook_$name {*}$args]
  }
  return {}
}

# Corners: setup at the slow one, hold at both
set corner_fast fast_1p32V_m40C
set macro_corner_fast fast_1p32V_m55C
set cell_lib_fast $platform_dir/lib/sg13g2_stdcell_$corner_fast.lib
set timing_corners {slow fast}
set corner_libraries [list slow *_$corner_slow fast *_fast_1p32V_*]

# Clock trees, one a group multiplexer
set clock_roots {
  group0 u_clock_group0.mux
  group1 u_clock_group1.mux
  group2 u_clock_group2.mux
  group3 u_clock_group3.mux
  sample u_clock_sample.mux
}
set macro_clock_pins {A_CLK B_CLK}

proc load_corners {name} {
  global cell_lib_slow cell_lib_fast corner_slow macro_corner_fast macro_masters
  define_corners {*}$::timing_corners
  read_liberty -corner slow $cell_lib_slow
  read_liberty -corner fast $cell_lib_fast
  foreach master $macro_masters {
    read_liberty -corner slow [macro_view $master _$corner_slow.lib]
    read_liberty -corner fast [macro_view $master _$macro_corner_fast.lib]
  }
  read_db $::layout_dir/$name.odb
  # Make the functional mode the first, so that the test modes join it
  set_mode func
  puts "stage $name loaded with corners $::timing_corners"
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
}

# Timing with the built tree: the constraints are read again, so that the port
# budgets count from the tree's mean arrivals. The test modes join the
# functional one, each at both corners, so that the repairs cover all three.
set test_modes {capture shift}
set timing_scenes {slow fast}
proc set_tree_timing {} {
  global test_modes timing_scenes
  set ::clock_tree_built 1
  set_timing_conditions
  hook wire_estimates
  foreach mode $test_modes {
    set_mode $mode
    if {"${mode}_slow" ni $timing_scenes} {
      foreach corner $::timing_corners {
        set libraries [lmap library [get_libs [dict get $::corner_libraries $corner]] {get_name $library}]
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
        lappend timing_scenes ${mode}_$corner
      }
    }
    read_checked_sdc [file join [file dirname $::constraints_func] $mode.sdc]
    source $::platform_dir/setRC.tcl
    hook wire_estimates
    set_mode func
  }
}

# Hold margins of the repairs. SRAM inputs keep a larger one, as extra hold
# uncertainty at their clock pins on top of the constraints' 0.05 ns, because
# the kit's SRAM hold checks have been seen to need it.
set hold_margin 0.03
set sram_hold_margin 0.1
proc set_hold_margins {} {
  set pins [lmap iterm [sram_clock_iterms] {sta_pin $iterm}]
  foreach mode [concat func $::test_modes] {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin}] $pins
  }
  set_mode func
}

proc clear_hold_margins {} {
  set pins [lmap iterm [sram_clock_iterms] {sta_pin $iterm}]
  foreach mode [concat func $::test_modes] {
    set_mode $mode
    unset_clock_uncertainty -hold $pins
  }
  set_mode func
}

proc sram_clock_iterms {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $::macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

proc sram_clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  flow_fail "clocks: no driver on the clock net of [iterm_name $iterm]"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} [iterm_name $iterm]]]
}

# Sinks and nets of a clock tree, from a multiplexer output through buffers,
# inverters and clock gates: a dict of clock pin iterms and their depth, and
# a list of each net with its depth and inversion
proc tree_sinks {root} {
  set net [[[[ord::get_db_block] findInst $root] findITerm X] getNet]
  set sinks {}
  set nets {}
  set queue [list $net 0 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net depth parity]
    lappend nets $net $depth $parity
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master] && $pin in {A CLK}} {
        set inverted [expr {[string match sg13g2_inv* $master] ? !$parity : $parity}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet] [expr {$depth + 1}] $inverted
          }
        }
      } else {
        dict set sinks $iterm $depth
      }
    }
  }
  return [list $sinks $nets]
}

# Rising clock arrival at a pin, early and late, in ns at one corner, counted
# from the clock's own rising edge, since the test clocks rise 5 ns apart
proc clock_arrival {pin corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      set edge [clock_edge $clock $corner]
      return [list [expr {$early - $edge}] [expr {$late - $edge}]]
    }
  }
  return {}
}

# Rising edge of a clock, from the mode of a scene such as capture_slow
set clock_edges {}
proc clock_edge {clock scene} {
  if {![dict exists $::clock_edges $clock]} {
    set mode [expr {[string match *_* $scene] ? [lindex [split $scene _] 0] : "func"}]
    set_mode $mode
    set found [sta::find_clock $clock]
    if {$found eq "NULL"} {
      set_mode func
      flow_fail "no clock $clock in mode $mode"
    }
    # The waveform comes in seconds
    dict set ::clock_edges $clock [expr {[lindex [$found waveform] 0] * 1e9}]
    set_mode func
  }
  return [dict get $::clock_edges $clock]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return nan
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean, least and most clock arrival (midway between early and late) at the
# registers of each tree, and the SRAM clock pins' lead on the registers
# around them. Returns a dict of the group means at the slow corner.
proc report_clock_trees {stage} {
  global clock_roots timing_corners
  set handle [open $::report_dir/${stage}_clocks.rpt w]
  set means {}
  set group_of {}
  set slew_worst 0.0
  set slew_pin ""
  foreach {group root} $clock_roots {
    lassign [tree_sinks $root] sinks nets
    set depth_max 0
    dict for {iterm depth} $sinks {
      dict set group_of [iterm_name $iterm] $group
      set depth_max [expr {max($depth_max, $depth)}]
    }
    foreach corner $timing_corners {
      set registers {}
      set macros {}
      dict for {iterm depth} $sinks {
        set arrival [clock_arrival [sta_pin $iterm] $corner]
        if {[llength $arrival] != 2} {
          continue
        }
        set value [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend macros $value
        } else {
          lappend registers $value
        }
      }
      if {$corner eq "slow"} {
        dict for {iterm depth} $sinks {
          set slew [get_property [sta_pin $iterm] slew_max_rise]
          if {$slew > $slew_worst} {
            set slew_worst $slew
            set slew_pin [iterm_name $iterm]
          }
        }
      }
      set sorted [lsort -real $registers]
      set line [format "%-7s %-5s registers %5d  macros %2d  levels %2d  mean %.3f  least %.3f  most %.3f  range %.3f ns" \
        $group $corner [llength $registers] [llength $macros] $depth_max [mean $registers] \
        [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
      puts $handle $line
      puts "clocks: $line"
      dict set means $group $corner [mean $registers]
    }
  }
  set spread {}
  foreach corner $timing_corners {
    set values {}
    foreach group {group0 group1 group2 group3} {
      lappend values [dict get $means $group $corner]
    }
    set values [lsort -real $values]
    set line [format "group balance %s: spread of the four means %.3f ns" $corner [expr {[lindex $values end] - [lindex $values 0]}]]
    puts $handle $line
    puts "clocks: $line"
  }
  set line [format "clock pin slew at most %.3f ns at the slow corner, at %s" $slew_worst $slew_pin]
  puts $handle $line
  puts "clocks: $line"
  file delete $::report_dir/${stage}_clock_skew.rpt
  foreach corner $timing_corners {
    report_clock_skew -scenes $corner -digits 3 >> $::report_dir/${stage}_clock_skew.rpt
    report_clock_latency -scenes $corner -digits 3 >> $::report_dir/${stage}_clock_skew.rpt
  }

  # SRAM clock lead on the registers that feed and read each macro
  foreach iterm [sram_clock_iterms] {
    if {[$iterm getNet] eq "NULL"} {
      puts $handle "[iterm_name $iterm] unconnected"
      puts "clocks: [iterm_name $iterm] unconnected"
      continue
    }
    set around [sram_neighbours [$iterm getInst]]
    set values {}
    foreach pin $around {
      set arrival [clock_arrival $pin slow]
      if {[llength $arrival] == 2} {
        lappend values [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
      }
    }
    set arrival [clock_arrival [sta_pin $iterm] slow]
    set pin_mid [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
    set line [format "sram %-60s pin %.3f  registers %3d mean %.3f  lead %.3f ns" [iterm_name $iterm] $pin_mid \
      [llength $values] [mean $values] [expr {[mean $values] - $pin_mid}]]
    puts $handle $line
  }
  close $handle
  return $means
}

# Clock pins of the registers that launch a macro's inputs or capture its outputs
proc sram_neighbours {inst} {
  set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set found {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $start is_register_clock] && ![[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
      dict set found [get_full_name $start] $start
    }
  }
  foreach end [get_fanout -from $outputs -flat -endpoints_only] {
    set other [$end instance]
    if {[[[sta::sta_to_db_inst $other] getMaster] isBlock]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $other -filter "is_register_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# Worst slack and total negative slack of setup and hold at each corner
proc report_corner_timing {stage} {
  set handle [open $::report_dir/${stage}_summary.rpt w]
  set summary {}
  foreach corner $::timing_scenes {
    foreach {kind delay} {setup max hold min} {
      set worst 1e30
      set total 0.0
      set ends [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
      foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        set total [expr {$total + $slack}]
      }
      set worst_ends [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1]
      foreach end $worst_ends {
        set worst [expr {min($worst, [$end slack] * 1e9)}]
      }
      set line [format "%s %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $kind $corner $worst $total [llength $ends]]
      puts $handle $line
      puts "timing: $stage $line"
      dict set summary $kind $corner [list $worst $total [llength $ends]]
    }
    report_checks -scenes $corner -path_delay max -group_path_count $::report_path_count -format end \
      > $::report_dir/${stage}_${corner}_setup_ends.rpt
    report_checks -scenes $corner -path_delay min -group_path_count $::report_path_count -format end \
      > $::report_dir/${stage}_${corner}_hold_ends.rpt
    report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
      > $::report_dir/${stage}_${corner}_setup_paths.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 \
      > $::report_dir/${stage}_${corner}_hold_paths.rpt
  }
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $::report_dir/${stage}_limits.rpt
  close $handle
  return $summary
}

# Cell count and area, without fill and macros, and the hold cells' share
proc report_cell_area {stage} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]]} {
      set fill_area [expr {$fill_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set handle [open $::report_dir/${stage}_area.rpt w]
  puts $handle [format "cells %d" $cells]
  puts $handle [format "cell area %.0f um2" $cell_area]
  puts $handle [format "hold cells %d, %.0f um2, %.2f %% of the cell area" $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}]]
  puts $handle [format "fill area %.0f um2" $fill_area]
  close $handle
  puts [format "area: %s %d cells, %.0f um2, hold cells %d (%.2f%% of the area)" $stage $cells $cell_area $hold_cells \
    [expr {100 * $hold_area / $cell_area}]]
}

# Gcells over the adjusted capacity in the global route's congestion report
proc report_overflow {stage} {
  set path $::report_dir/global_route_congestion.rpt
  set edges 0
  set tracks 0
  set worst 0
  if {[file exists $path]} {
    set handle [open $path]
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $handle]] {
      incr edges
      incr tracks [expr {$usage - $capacity}]
      set worst [expr {max($worst, $usage - $capacity)}]
    }
    close $handle
  }
  set line [format "overflow %d tracks on %d gcell edges, worst %d" $tracks $edges $worst]
  set handle [open $::report_dir/${stage}_overflow.rpt w]
  puts $handle $line
  close $handle
  puts "route: $stage $line"
  return [list $tracks $edges $worst]
}

proc mid_arrival {pin {scene slow}} {
  set arrival [clock_arrival $pin $scene]
  if {[llength $arrival] != 2} {
    flow_fail "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
}

# Mean register arrival of each group and its SRAMs' lead on the registers
# around them, at the slow corner
proc measure_groups {} {
  set found {}
  foreach {group root} $::clock_roots {
    if {$group eq "sample"} {
      continue
    }
    set registers {}
    set pins {}
    dict for {iterm depth} [lindex [tree_sinks $root] 0] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      } else {
        lappend registers [mid_arrival [sta_pin $iterm]]
      }
    }
    set lead ""
    if {[llength $pins] > 0} {
      if {![dict exists $::sram_neighbour_cache $group]} {
        set around {}
        foreach macro [lsort -unique [lmap iterm $pins {$iterm getInst}]] {
          lappend around {*}[sram_neighbours $macro]
        }
        dict set ::sram_neighbour_cache $group $around
      }
      set around [mean [lmap pin [dict get $::sram_neighbour_cache $group] {mid_arrival $pin}]]
      set lead [expr {$around - [mean [lmap iterm $pins {mid_arrival [sta_pin $iterm]}]]}]
    }
    dict set found $group [list [mean $registers] $lead]
  }
  return $found
}
set sram_neighbour_cache {}

# Mean register arrival behind each multiplexer, the sample clock's too, in
# capture mode at the slow corner, where the test clocks drive them
proc measure_test_groups {} {
  set found {}
  foreach {group root} $::clock_roots {
    set registers {}
    dict for {iterm depth} [lindex [tree_sinks $root] 0] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend registers [mid_arrival [sta_pin $iterm] capture_slow]
      }
    }
    dict set found $group [mean $registers]
  }
  return $found
}

# Put delay cells ahead of the given load pins until their clock arrives the
# amount later. Delays at the slow corner are about 0.13 ns (buf_2), 0.23
# (dlygate4sd1), 0.31 (dlygate4sd2) and 0.60 ns (dlygate4sd3) in these trees.
set clock_delay_index 0
proc delay_clock {pins amount {scene slow}} {
  set probe [lindex $pins 0]
  set start [mid_arrival $probe $scene]
  while 1 {
    set remaining [expr {$amount - ([mid_arrival $probe $scene] - $start)}]
    if {$remaining < 0.07} {
      break
    }
    set cell sg13g2_buf_2
    foreach {master delay} {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.31 sg13g2_dlygate4sd1_1 0.23} {
      if {$delay <= $remaining + 0.05} {
        set cell $master
        break
      }
    }
    set name clock_delay_[incr ::clock_delay_index]
    while {[[ord::get_db_block] findInst $name] ne "NULL"} {
      set name clock_delay_[incr ::clock_delay_index]
    }
    # Lift the loads' dont_touch for the insertion
    set kept [lmap pin $pins {
      set load [sta::sta_to_db_inst [$pin instance]]
      if {![$load isDoNotTouch]} continue
      $load setDoNotTouch 0
      set load
    }]
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net]
    foreach load $kept {
      $load setDoNotTouch 1
    }
    set_dont_touch $inst
    if {$::parasitics ne "extracted"} {
      estimate_parasitics -$::parasitics
    }
  }
  return [expr {[mid_arrival $probe $scene] - $start}]
}

# Useful skew for the registers that setup repair leaves within the margin of
# a miss: each capture clock is delayed by the shortfall and the margin, and
# by at least a buffer's 0.1 ns, where the register's own paths onward keep
# the margin after it. The hold repair that follows mends the paths into it.
proc skew_late_endpoints {stage margin} {
  set delayed 0
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    set inst [[$end pin] instance]
    set name [get_full_name $inst]
    set clock_pins [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1 || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      puts "skew: $stage $name left, no single register clock pin"
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    set need [expr {max($margin - $slack, 0.1)}]
    set room 1e30
    foreach onward [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1] {
      set room [expr {min($room, [$onward slack] * 1e9)}]
    }
    if {$room - $need < $margin} {
      puts [format "skew: %s %s left at %.3f ns, its paths onward have %.3f ns" $stage $name $slack $room]
      continue
    }
    set moved [delay_clock $clock_pins $need]
    puts [format "skew: %s %s clock %.3f ns later for %.3f ns of setup, %.3f ns onward" \
      $stage $name $moved $slack $room]
    if {$moved > 0.0} {
      incr delayed
    }
  }
  puts "skew: $stage $delayed of [llength $ends] late registers delayed"
}

# Bring each group's SRAM lead into its window and the group means together.
# Delay cells go at three places of a group's clock: between the multiplexer
# and the registers' tree, ahead of the SRAMs' tree, and ahead of the
# multiplexer's functional input, which moves both and leaves the test clock
# alone.
proc lead_text {lead} {
  return [expr {$lead eq "" ? "none" : [format "%.3f ns" $lead]}]
}

set sram_clock_lead 0.65
set sram_lead_tolerance 0.07
set group_balance_tolerance 0.06
set parasitics placement
proc tune_clock_trees {stage} {
  global sram_clock_lead sram_lead_tolerance group_balance_tolerance clock_roots
  set block [ord::get_db_block]
  dict for {group figures} [measure_groups] {
    lassign $figures registers lead
    puts [format "clocks: %s %s registers %.3f ns, SRAM lead %s before tuning" $stage $group $registers [lead_text $lead]]
  }

  # Registers later where the SRAMs lead too little
  dict for {group figures} [measure_groups] {
    lassign $figures registers lead
    if {$lead ne "" && $lead < $sram_clock_lead - $sram_lead_tolerance} {
      set root [[$block findInst [dict get $clock_roots $group]] findITerm X]
      set loads {}
      foreach iterm [[$root getNet] getITerms] {
        if {![$iterm isOutputSignal] && ![string match sram_clock_root_* [[$iterm getInst] getName]]} {
          lappend loads [sta_pin $iterm]
        }
      }
      delay_clock $loads [expr {$sram_clock_lead - $lead}]
    }
  }

  # SRAMs later where they lead too much
  dict for {group figures} [measure_groups] {
    lassign $figures registers lead
    if {$lead ne "" && $lead > $sram_clock_lead + $sram_lead_tolerance} {
      set buffer [$block findInst sram_clock_root_$group]
      delay_clock [list [sta_pin [$buffer findITerm A]]] [expr {$lead - $sram_clock_lead}]
    }
  }

  # Earlier groups later, up to the latest
  set figures [measure_groups]
  set latest [tcl::mathfunc::max {*}[lmap {group entry} $figures {lindex $entry 0}]]
  dict for {group entry} $figures {
    set gap [expr {$latest - [lindex $entry 0]}]
    if {$gap > $group_balance_tolerance} {
      delay_clock [get_pins [dict get $clock_roots $group]/A0] $gap
    }
  }

  set means {}
  dict for {group figures} [measure_groups] {
    lassign $figures registers lead
    lappend means $registers
    puts [format "clocks: %s %s registers %.3f ns, SRAM lead %s" $stage $group $registers [lead_text $lead]]
  }
  puts [format "clocks: %s group means within %.3f ns" $stage \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

  # Earlier test clocks later, up to the latest, at the multiplexers' test
  # inputs. Each test clock enters from its own port, so without this the
  # staggered capture edges lose up to 0.4 ns of their 5 ns between groups,
  # and the sample registers of group 0 run 0.7 ns ahead of its core ones.
  set figures [measure_test_groups]
  set latest [tcl::mathfunc::max {*}[dict values $figures]]
  dict for {group mean} $figures {
    set gap [expr {$latest - $mean}]
    if {$gap > $group_balance_tolerance} {
      delay_clock [get_pins [dict get $clock_roots $group]/A1] $gap capture_slow
    }
  }
  set figures [measure_test_groups]
  set means [dict values $figures]
  dict for {group mean} $figures {
    puts [format "clocks: %s capture %s registers %.3f ns" $stage $group $mean]
  }
  puts [format "clocks: %s capture means within %.3f ns" $stage \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}

# Violations in a report of the router's checker
proc count_drc {path} {
  if {![file exists $path]} {
    flow_fail "no DRC report $path"
  }
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Extract the routed wires and give each corner its own capacitance, in every
# mode's scene
# Cut resistances of the technology LEF, in ohms a cut
proc lef_cut_resistances {} {
  set handle [open $::tech_lef]
  set lines [split [read $handle] \n]
  close $handle
  set cuts {}
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  if {[dict size $cuts] == 0} {
    flow_fail "no cut resistance in $::tech_lef"
  }
  return $cuts
}

# Extract with the technology LEF's cut resistances, as the hand-off
# extraction and sign-off do. The platform's RC settings, which the wire
# estimates keep, give Via1 to TopVia2 a tenth of them, and the routed clock
# trees then read up to 0.14 ns early against sign-off.
proc read_extracted {stage} {
  set tech [ord::get_db_tech]
  set estimated {}
  dict for {name ohms} [lef_cut_resistances] {
    set layer [$tech findLayer $name]
    dict set estimated $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  dict for {name ohms} $estimated {
    [$tech findLayer $name] setResistance $ohms
  }
  set path $::layout_dir/$stage.spef
  write_spef $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path
  if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text unit value scale_unit]} {
    flow_fail "no capacitance unit in the parasitics of $stage"
  }
  foreach {corner scale} $::corner_capacitance {
    set scaled $::layout_dir/${stage}_$corner.spef
    set handle [open $scaled w]
    puts -nonewline $handle [string map [list $unit "*C_UNIT [expr {$value * $scale}] $scale_unit"] $text]
    close $handle
    foreach scene $::timing_scenes {
      if {$scene eq $corner || [string match *_$corner $scene]} {
        read_spef -corner $scene $scaled
      }
    }
  }
  puts "parasitics: $stage extracted, capacitance scaled by $::corner_capacitance"
}
