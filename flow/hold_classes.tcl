# Hold cells by class

source flow/common.tcl

proc hold_fail {message} {
  puts "HOLD FAIL: $message"
  exit 1
}

set layout_path $::env(HOLD_LAYOUT)
set table_path $::env(HOLD_TABLE)
set summary_path $::env(HOLD_SUMMARY)
set area_report [expr {[info exists ::env(HOLD_AREA_REPORT)] ? $::env(HOLD_AREA_REPORT) : ""}]
set hold_pattern {^hold[0-9]+$}
set hold_area_bar 0.10

# Read the views and the layout
if {![file isfile $layout_path] || [file size $layout_path] == 0} {
  hold_fail "cannot read the design: no layout $layout_path"
}
set status [catch {
  if {[file extension $layout_path] eq ".def"} {
    read_views
    read_def $layout_path
  } else {
    read_libraries
    read_db $layout_path
  }
} message]
if {$status} {
  hold_fail "cannot read the design $layout_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  hold_fail "cannot read the design: no block in $layout_path"
}
puts "hold classes: read $layout_path, [llength [$block getInsts]] instances"

# Sort the masters once
set master_kinds {}
proc master_kind {master} {
  set name [$master getName]
  if {[dict exists $::master_kinds $name]} {
    return [dict get $::master_kinds $name]
  }
  set kind logic
  if {[$master isBlock]} {
    set kind macro
  } else {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] == 0} {
      set kind unknown
    } elseif {[get_property $cell is_clock_gate]} {
      set kind clock_gate
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } elseif {[get_property $cell is_sequential]} {
      set kind register
    } elseif {[$master findMTerm A0] ne "NULL" && [$master findMTerm A1] ne "NULL" && [$master findMTerm S] ne "NULL"} {
      set kind mux
    }
  }
  dict set ::master_kinds $name $kind
  return $kind
}

# Scan group and clock tree of a clock pin: the test clock that reaches it in
# test mode, back through buffers, inverters, clock gates and the group
# multiplexers, and the first multiplexer on the way
set clock_of_net {}
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {"" ""}
  }
  set start $net
  if {[dict exists $::clock_of_net $start]} {
    return [dict get $::clock_of_net $start]
  }
  set group ""
  set tree ""
  for {set depth 0} {$depth < 100} {incr depth} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      regexp {^test_clk([0-9]+)$} [$object getName] -> group
      break
    }
    if {$kind ne "inst"} {
      break
    }
    set inst [$object getInst]
    switch [master_kind [$inst getMaster]] {
      buffer - inverter { set pin A }
      clock_gate { set pin CLK }
      mux {
        set pin A1
        if {$tree eq ""} {
          set tree [regsub {^u_clock_(.*)\.mux$} [plain_name [$inst getName]] {\1}]
        }
      }
      default { break }
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  dict set ::clock_of_net $start [list $group $tree]
  return [list $group $tree]
}

proc clock_iterm {inst} {
  foreach pin {CLK GATE_N GATE A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc register_clock {inst} {
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} {
    return {"" ""}
  }
  return [clock_source $iterm]
}

proc register_group {inst} {
  return [lindex [register_clock $inst] 0]
}

proc is_lockup {inst} {
  return [string match scan_lockup_* [$inst getName]]
}

# Register behind a scan data pin, back through buffers and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      return [list port [$object getName]]
    }
    if {$kind ne "inst"} {
      return [list none ""]
    }
    set inst [$object getInst]
    if {[master_kind [$inst getMaster]] ni {buffer inverter}} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# Class of one endpoint: {class detail}, or {"" reason} when it has none
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    set port [get_full_name $pin]
    if {[get_property $pin direction] eq "output"} {
      return [list port $port]
    }
    return [list "" "port $port is no output"]
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return [list "" "no layout pin for [get_full_name $pin]"]
  }
  set inst [$iterm getInst]
  set name [plain_name [$inst getName]]
  set pin_name [[$iterm getMTerm] getName]
  set kind [master_kind [$inst getMaster]]
  set bare [regsub {\[[0-9]+\]$} $pin_name ""]
  if {$kind eq "macro"} {
    if {![$iterm isInputSignal]} {
      return [list "" "$name/$pin_name is no macro input"]
    }
    return [list sram [regsub {^[AB]_} $bare ""]]
  }
  if {$kind eq "clock_gate" && $pin_name in {GATE SCE}} {
    return [list other "clock gate $pin_name"]
  }
  if {$kind ne "register"} {
    return [list "" "$name/$pin_name ([[$inst getMaster] getName]) is no register, macro or port"]
  }
  set latch [dict exists $::latch_names $name]
  switch -- $pin_name {
    RESET_B - SET_B - SCE {
      return [list other "$pin_name of a [expr {$latch ? "latch" : "flop"}]"]
    }
    SCD {
      set group [register_group $inst]
      lassign [scan_source $iterm] kind source
      if {$kind eq "port"} {
        return [list shift_group "from $source"]
      }
      if {$kind ne "inst"} {
        return [list "" "scan data of $name has no register behind it"]
      }
      if {[is_lockup $source]} {
        return [list shift_lockup "after [$source getName]"]
      }
      set source_group [register_group $source]
      if {$group eq "" || $source_group eq ""} {
        return [list "" "no scan group for $name or [plain_name [$source getName]]"]
      }
      if {$source_group ne $group} {
        return [list shift_cross "group $source_group to $group"]
      }
      return [list shift_group "group $group"]
    }
    D {
      if {$latch} {
        if {[is_lockup $inst]} {
          return [list shift_lockup "into $name"]
        }
        return [list other "D of a latch"]
      }
      return [data_class $pin $inst]
    }
  }
  return [list "" "$name/$pin_name: no class for this pin of a register"]
}

# Data endpoints by the groups of the registers that launch into them. The
# detail names the clock trees, as the sample tree shares group 0.
proc data_class {pin inst} {
  lassign [register_clock $inst] group tree
  if {$group eq ""} {
    return [list "" "no scan group for [plain_name [$inst getName]]"]
  }
  set groups {}
  set trees {}
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    if {[get_property $start is_port]} {
      continue
    }
    set start_inst [[sta::sta_to_db_pin $start] getInst]
    lassign [register_clock $start_inst] start_group start_tree
    if {$start_group eq ""} {
      return [list "" "no scan group for [get_full_name $start], which launches into [plain_name [$inst getName]]"]
    }
    dict set groups $start_group 1
    dict set trees $start_tree 1
  }
  set from "[join [lsort [dict keys $trees]] ,] to $tree"
  set others [lsearch -all -inline -not -exact [dict keys $groups] $group]
  if {[llength $others] > 0} {
    return [list data_other "groups [join [lsort $others] ,] to $group, trees $from"]
  }
  if {[dict size $groups] == 0} {
    return [list other "D fed from input ports only"]
  }
  return [list data_same "group $group, trees $from"]
}

# Latches, by the timer's view of the registers
set latch_names {}
foreach cell [all_registers -level_sensitive -cells] {
  dict set latch_names [plain_name [get_full_name $cell]] 1
}

# Standard-cell area without fill, decap and taps, as the hold area check counts it
set cell_area 0.0
set hold_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {_(fill|decap)_} "[$master getName]_"]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_pattern [$inst getName]]} {
    lappend hold_insts $inst $area
  }
}
set hold_count [expr {[llength $hold_insts] / 2}]
puts "hold classes: $hold_count cells named like $hold_pattern"

# Compare the count with the flow's own area report
set reported ""
if {$area_report ne ""} {
  if {![file isfile $area_report]} {
    hold_fail "no area report $area_report"
  }
  set handle [open $area_report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^hold cells ([0-9]+),} $text -> reported]} {
    hold_fail "no line 'hold cells N,' in $area_report"
  }
}
if {$hold_count == 0} {
  set counted [expr {$reported eq "" ? "" : ", where $area_report counts $reported"}]
  hold_fail "no hold cells named like $hold_pattern in $layout_path$counted"
}
if {$reported ne ""} {
  if {$reported != $hold_count} {
    hold_fail "$area_report counts $reported hold cells, the design has $hold_count named like $hold_pattern"
  }
  puts "hold classes: count agrees with $area_report"
}

# Classify each hold cell by the endpoints it reaches. A cell whose endpoints
# fall in several classes takes the first of them in this order.
set class_order {sram shift_group shift_lockup shift_cross data_same data_other port other}
set class_titles {
  sram "SRAM input"
  shift_group "Scan shift within a group"
  shift_lockup "Scan shift at a lockup latch"
  shift_cross "Scan shift across groups"
  data_same "Data, same group"
  data_other "Data, other group"
  port "Output port"
  other "Other"
}
foreach class $class_order {
  dict set counts $class 0
  dict set areas $class 0.0
  dict set details $class {}
}
set mixed 0
set faults {}
set table [open $table_path w]
puts $table "cell\tmaster\tarea_um2\tclass\tdetail\tendpoint\tendpoints\tclasses"
foreach {inst area} $hold_insts {
  set name [$inst getName]
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    lappend faults "$name: output unconnected"
    continue
  }
  set loads [llength [[$output getNet] getBTerms]]
  foreach iterm [[$output getNet] getITerms] {
    incr loads [$iterm isInputSignal]
  }
  set ends [get_fanout -from [get_pins $name/[[$output getMTerm] getName]] -flat -endpoints_only]
  if {$loads == 0 || [llength $ends] == 0} {
    lappend faults "$name: feeds no endpoint"
    continue
  }
  set found {}
  set reasons {}
  foreach end $ends {
    lassign [endpoint_class $end] class detail
    if {$class eq ""} {
      lappend reasons $detail
    } else {
      dict lappend found $class [list $detail [get_full_name $end]]
    }
  }
  if {[llength $reasons] > 0} {
    lappend faults "$name: endpoint cannot be classified, [lindex $reasons 0]"
    continue
  }
  foreach class $class_order {
    if {[dict exists $found $class]} {
      break
    }
  }
  lassign [lindex [dict get $found $class] 0] detail endpoint
  if {[dict size $found] > 1} {
    incr mixed
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]
  dict lappend details $class $detail
  puts $table [format "%s\t%s\t%.2f\t%s\t%s\t%s\t%d\t%s" $name [[$inst getMaster] getName] $area $class $detail \
    $endpoint [llength $ends] [join [dict keys $found] ,]]
}
close $table
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "unclassified: $fault"
  }
  hold_fail "[llength $faults] of $hold_count hold cells not classified, first [lindex $faults 0]"
}

# Table of classes, on the log and in the summary
set summary [open $summary_path w]
proc say {text} {
  puts $text
  puts $::summary $text
}
say "hold classes: $layout_path"
set line [string repeat - 62]
say $line
say [format "%-30s %6s %10s %12s" Class Cells "Area um2" "Of cell area"]
say $line
set hold_area 0.0
foreach class $class_order {
  set area [dict get $areas $class]
  set hold_area [expr {$hold_area + $area}]
  say [format "%-30s %6d %10.1f %11.3f%%" [dict get $class_titles $class] [dict get $counts $class] $area \
    [expr {100 * $area / $cell_area}]]
}
say $line
set share [expr {$hold_area / $cell_area}]
say [format "%-30s %6d %10.1f %11.3f%%" Total $hold_count $hold_area [expr {100 * $share}]]
say $line

# Endpoints within each class
foreach class $class_order {
  set tally {}
  foreach detail [dict get $details $class] {
    dict incr tally $detail
  }
  if {[dict size $tally] > 0} {
    set parts [lmap {detail number} [lsort -stride 2 -index 1 -integer -decreasing $tally] {string cat "$detail: $number"}]
    say "hold classes: [dict get $class_titles $class], [join $parts {; }]"
  }
}
say [format "hold classes: standard cells %.0f um2 (fill, decap and taps left out)" $cell_area]
say [format "hold classes: hold cells %.2f%% of the standard-cell area, %s the %.0f%% bar" [expr {100 * $share}] \
  [expr {$share < $hold_area_bar ? "under" : "over"}] [expr {100 * $hold_area_bar}]]
say "hold classes: $mixed cells reach endpoints of more than one class and count in the first"
say "hold classes: every cell classified, table in $table_path"
close $summary
