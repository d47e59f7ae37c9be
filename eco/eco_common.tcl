# Shared steps of the metal-only change

source flow/settings.tcl
source flow/views.tcl

set eco_dir $::env(ECO_DIR)
set frozen_def $::env(FROZEN_DEF)
file mkdir $eco_dir
set_thread_count $thread_count

proc eco_fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

proc load_frozen {} {
  read_lefs
  read_def $::frozen_def
  return [ord::get_db_block]
}

proc find_inst_checked {block name} {
  set inst [find_inst $block $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc find_iterm_checked {block name pin} {
  set iterm [[find_inst_checked $block $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $name/$pin"
  }
  return $iterm
}

# Copy a net's routed wire into special wiring of its own, so that the router
# keeps off it, and drop the wire
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

# Hold every routed signal net but those given
proc hold_other_nets {block free} {
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]]} {
      continue
    }
    if {[hold_net $net]} {
      incr held
    }
  }
  return $held
}

# Drop the held wiring again, so that a written DEF holds only the free nets' routes
proc release_held_nets {block free} {
  foreach net [$block getNets] {
    if {![$net isSpecial] || [dict exists $free [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

# Shapes of a net's routed wire, as a list of via flag and box
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set result {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer "via:[$via getName]"
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend result [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $result
}

# Whether a shape is still drawn among others: a via in the same place, a
# wire covered end to end by wires of its layer that span its width
proc shape_covered {shape others} {
  lassign $shape layer x1 y1 x2 y2
  if {[string match via:* $layer]} {
    return [expr {[lsearch -exact $others $shape] >= 0}]
  }
  set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
  set spans {}
  foreach other $others {
    lassign $other other_layer u1 v1 u2 v2
    if {$other_layer ne $layer} {
      continue
    }
    if {$horizontal && $v1 <= $y1 && $v2 >= $y2 && $u2 > $x1 && $u1 < $x2} {
      lappend spans [list $u1 $u2]
    } elseif {!$horizontal && $u1 <= $x1 && $u2 >= $x2 && $v2 > $y1 && $v1 < $y2} {
      lappend spans [list $v1 $v2]
    }
  }
  set reach [expr {$horizontal ? $x1 : $y1}]
  set end [expr {$horizontal ? $x2 : $y2}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$from > $reach} {
      break
    }
    set reach [expr {max($reach, $to)}]
  }
  return [expr {$reach >= $end}]
}

# Names in the database keep the DEF's escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {block name} {
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc read_csv_rows {path} {
  set handle [open $path]
  set rows {}
  gets $handle
  while {[gets $handle line] >= 0} {
    if {$line ne ""} {
      lappend rows [split $line ,]
    }
  }
  close $handle
  return $rows
}

# A metal patch under 0.15 um2 that touches a wire of its layer which grew
proc merged_patch {shape others} {
  lassign $shape layer x1 y1 x2 y2
  if {[string match via:* $layer] || ($x2 - $x1) * ($y2 - $y1) > 150000} {
    return 0
  }
  foreach other $others {
    lassign $other other_layer u1 v1 u2 v2
    if {$other_layer eq $layer && $u1 <= $x2 && $u2 >= $x1 && $v1 <= $y2 && $v2 >= $y1
        && ($u2 - $u1) * ($v2 - $v1) > ($x2 - $x1) * ($y2 - $y1)} {
      return 1
    }
  }
  return 0
}
