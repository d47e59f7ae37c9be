# Spare pin access

source flow/backend.tcl
source eco/eco_common.tcl

set block [load_frozen]
set clusters $::env(ECO_CLUSTERS)

# Clock group of each spare flop and of the pass sequencer, from the trees,
# since a register that joins another group's chain is timed against a test
# clock 5 ns away in the test modes
set groups {}
foreach {group root} $clock_roots {
  lassign [tree_sinks $root] sinks nets
  dict for {iterm depth} $sinks {
    set name [[$iterm getInst] getName]
    if {[string match spare_*_sdfrbpq_* $name] || [string match u_sequencer.state* $name]
        || [string match u_output.sending_status* $name]} {
      lappend groups "group $name $group"
    }
  }
}

# Pair the free input and output pins of each probed cluster on probe nets,
# and free the cluster's tie nets, which the change reroutes
set free {}
set probes {}
foreach cluster $clusters {
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match "spare_${cluster}_*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SCE SCD Q L_HI L_LO}} {
        continue
      }
      lappend pins $iterm
    }
  }
  foreach tie [list spare_${cluster}_low spare_${cluster}_high] {
    set net [$block findNet $tie]
    if {$net ne "NULL"} {
      dict set free $tie 1
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach {first second} $pins {
    if {$second eq ""} {
      set second [lindex $pins 0]
    }
    set net [odb::dbNet_create $block "probe_[llength $probes]"]
    foreach iterm [list $first $second] {
      $iterm disconnect
      $iterm connect $net
    }
    dict set free [$net getName] 1
    lappend probes [list $net $first $second]
  }
}
puts "access: [llength $probes] probe nets over clusters $clusters"

# Note the nets whose wires pass within reach of each probed pin, before
# they are held: a tapped net must not enter a pin under its own wire, where
# the router redraws the wire to reach it
set reach 1500
set boxes {}
foreach probe $probes {
  foreach iterm [lrange $probe 1 2] {
    set box [$iterm getBBox]
    lappend boxes [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
set near {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match probe_* [$net getName]]} {
    continue
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ni {Metal1 Metal2 Metal3} && ![string match via:Via1* $layer] && ![string match via:Via2* $layer] && ![string match via:Via3* $layer]} {
      continue
    }
    foreach box $boxes {
      lassign $box pin u1 v1 u2 v2
      if {$x2 > $u1 && $x1 < $u2 && $y2 > $v1 && $y1 < $v2} {
        dict set near "$pin [$net getName]" 1
      }
    }
  }
}
puts "access: held [hold_other_nets $block $free] nets"

# Route, and drop each pin that the router finds shut in, until it routes
set_routing_layers -signal Metal2-Metal4
set shut {}
for {set round 1} {$round <= 60} {incr round} {
  global_route
  if {![catch {detailed_route -no_timing -skip_antennas -verbose 0 -bottom_routing_layer Metal2 -top_routing_layer Metal4} message]} {
    break
  }
  # The router names the first pin in its log, which this session writes
  flush stdout
  set log [open $::env(ECO_LOG)]
  set text [read $log]
  close $log
  if {![regexp {.*No access point for (\S+)/(\S+) } $text -> inst pin]} {
    eco_fail "probe route stopped: $message"
  }
  puts "access: round $round, $inst/$pin shut in"
  lappend shut "$inst/$pin"
  set iterm [find_iterm_checked $block $inst $pin]
  $iterm disconnect
}
set report [open $eco_dir/spare_access.txt w]
foreach probe $probes {
  foreach iterm [lrange $probe 1 2] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts $report "$name [expr {$name in $shut ? "shut" : "open"}]"
  }
}
foreach line $groups {
  puts $report $line
}
dict for {entry _} $near {
  puts $report "near $entry"
}
close $report
puts "access: [llength $shut] pins shut in, report $eco_dir/spare_access.txt"
