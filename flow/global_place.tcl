# Global placement

source flow/common.tcl

load_stage 3_pdn
set_timing_conditions
check_timing_setup global_place
check_macros

# Fence each macro's read registers into the channel in front of its pins
set block [ord::get_db_block]
set macro_names [find_macro_groups]
set register_names {}
foreach inst [$block getInsts] {
  set name [string map [list {\[} {[} {\]} {]}] [$inst getName]]
  if {[regexp {^(.*)\[([0-9]+)\](\$.*)?$} $name -> bus bit]} {
    dict lappend register_names $bus [list $bit $inst]
  }
}
foreach {key query} $read_registers {
  lassign $query bus first last
  set macro [$block findInst [dict get $macro_names $key]]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set y2 [expr {[$box yMin] - [dbu $macro_halo]}]
    set y1 [expr {$y2 - [dbu $read_register_depth]}]
  } else {
    set y1 [expr {[$box yMax] + [dbu $macro_halo]}]
    set y2 [expr {$y1 + [dbu $read_register_depth]}]
  }
  set region [odb::dbRegion_create $block "read_$key"]
  odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
  set group [odb::dbGroup_create $region "read_$key"]
  set members 0
  if {[dict exists $register_names $bus]} {
    foreach entry [dict get $register_names $bus] {
      lassign $entry bit inst
      if {$bit >= $first && $bit <= $last} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {$members == 0} {
    flow_fail "read registers of $key: no register of $bus\[$first:$last\]"
  }
  puts "read registers of $key: $members of $bus fenced into the channel"
}

# Macro output pin that drives a read register's D, through the buffers that
# synthesis may have put between them
proc read_source_pin {inst} {
  set iterm [$inst findITerm D]
  for {set level 0} {$level < 4} {incr level} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return {}
    }
    set driver {}
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set source [$driver getInst]
    if {[[$source getMaster] isBlock]} {
      return $driver
    }
    if {![regexp {_(buf|inv)_} [[$source getMaster] getName]]} {
      return {}
    }
    set iterm [$source findITerm A]
  }
  return {}
}

# Place once with the pins free, then fix every signal pin where the pin
# table puts it and place again. The table holds release 1.1's pins, so that
# the block keeps its abstract and drops into the chip's floorplan in place
# of release 1.1.
global_placement -skip_io -density $place_density
set placed 0
set handle [open $pin_places_file]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  lassign [split $line ,] port layer x y width height
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    flow_fail "pins: $port of $pin_places_file is no port of the design"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $handle
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  flow_fail "pins: $placed of $ports signal ports placed from $pin_places_file"
}
puts "pins: $placed signal ports placed as in $pin_places_file"
global_placement -timing_driven -routability_driven -density $place_density

# Move each read register across to its macro pin. The fence spans the whole
# macro, and a register left at the far end of the channel loses the read path
# (about 700 um of wire behind a 5.4 ns access). Detailed placement then
# legalizes them in the channel.
set moved 0
set far 0.0
foreach group [$block getGroups] {
  if {![string match read_* [$group getName]]} {
    continue
  }
  foreach inst [$group getInsts] {
    set pin [read_source_pin $inst]
    if {$pin eq ""} {
      continue
    }
    set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set target [expr {$pin_x - $width / 2}]
    set far [expr {max($far, abs([microns [expr {$target - $x}]]))}]
    $inst setLocation $target $y
    incr moved
  }
}
puts [format "read registers: %d moved to their macro pins, the farthest by %.1f um" $moved $far]

check_macros
report_timing_summary global_place
save_stage 4_global_place
write_def $layout_dir/4_global_place.def
