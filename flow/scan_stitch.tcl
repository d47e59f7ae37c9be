# Scan chain stitching

source flow/common.tcl

load_stage 4_global_place
set block [ord::get_db_block]
set scan_dir [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "[file dirname $layout_dir]/scan"}]
file mkdir $scan_dir

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Follow a net back through buffers, inverters, clock gates and clock
# multiplexers to the port that drives it. A multiplexer is followed on its
# A1 input, which test_mode selects.
proc trace_source {net} {
  set inverted 0
  set muxes {}
  for {set depth 0} {$depth < 100} {incr depth} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      return [list [$object getName] $inverted $muxes]
    }
    if {$kind eq "none"} {
      return [list "" $inverted $muxes "undriven net [$net getName]"]
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* - sg13g2_dlygate* { set pin A }
      sg13g2_inv_* { set pin A; set inverted [expr {!$inverted}] }
      sg13g2_mux2_* { set pin A1; lappend muxes $inst }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set pin CLK }
      default {
        return [list "" $inverted $muxes "[plain_name [$inst getName]] ($master)"]
      }
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return [list "" $inverted $muxes "[plain_name [$inst getName]]/$pin unconnected"]
    }
  }
  return [list "" $inverted $muxes "no port within 100 cells"]
}

# Count the input pins and output ports on a net
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc supply_net {type} {
  foreach name $::supply_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq $type} {
      return $net
    }
  }
  flow_fail "no $type net among $::supply_nets"
}

proc add_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    flow_fail "cannot create $name, the name is taken"
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      $iterm connect [supply_net $type]
    }
  }
  set core [$block getCoreArea]
  set x [expr {min(max([dbu $x], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([dbu $y], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    flow_fail "cannot create net $name, the name is taken"
  }
  return $net
}

# Check the test controls
set test_mode_port test_mode
set test_clocks {test_clk0 test_clk1 test_clk2 test_clk3}
foreach port [concat $scan_enable_port $test_mode_port $test_clocks] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_fail "no net on port $port"
  }
}

# Sort the scan flops into groups by the test clock that reaches them
set flops {}
set mux_flops {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [plain_name [$inst getName]]
  if {[string match sg13g2_*lgcp* $master_name] && [$inst findITerm SCE] ne "NULL"} {
    lassign [trace_source [[$inst findITerm SCE] getNet]] port inverted
    if {$port ne $scan_enable_port || $inverted} {
      flow_fail "clock gate $name takes its test enable from '$port', not $scan_enable_port"
    }
    incr gates
    continue
  }
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    if {[string match sg13g2_df* $master_name]} {
      flow_fail "flop $name ($master_name) is not a scan flop"
    }
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    flow_fail "scan flop $name has no clock"
  }
  lassign [trace_source $clock_net] port inverted muxes blocker
  set group [lsearch -exact $test_clocks $port]
  if {$group < 0 || $inverted} {
    set reason [expr {$port eq "" ? "stops at $blocker" : "reaches [expr {$inverted ? "inverted " : ""}]$port"}]
    flow_fail "clock of $name $reason in test mode, not a test clock"
  }
  if {[llength $muxes] == 0} {
    flow_fail "clock of $name reaches $port without a clock multiplexer"
  }
  set mux [lindex $muxes end]
  lassign [trace_source [[$mux findITerm S] getNet]] select_port select_inverted
  if {$select_port ne $test_mode_port || $select_inverted} {
    flow_fail "clock multiplexer [plain_name [$mux getName]] is selected by '$select_port', not $test_mode_port"
  }
  lassign [trace_source [[$inst findITerm SCE] getNet]] enable_port enable_inverted
  if {$enable_port ne $scan_enable_port || $enable_inverted} {
    flow_fail "scan flop $name takes its scan enable from '$enable_port', not $scan_enable_port"
  }
  lassign [centre $inst] x y
  lappend flops [list $name $inst $group $x $y [$mux getName]]
  dict lappend mux_flops $group [$mux getName]
}
if {[llength $flops] == 0} {
  flow_fail "no scan flop found"
}

# Take each group's clock from the multiplexer that clocks most of its flops
set group_clock {}
set group_mux {}
foreach group [lsort -integer [dict keys $mux_flops]] {
  set counts {}
  foreach mux [dict get $mux_flops $group] {
    dict incr counts $mux
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set net [[[$block findInst $best] findITerm X] getNet]
  dict set group_clock $group $net
  dict set group_mux $group $best
  set members [llength [dict get $mux_flops $group]]
  puts "scan group $group: $members flops, clock [$net getName] from [plain_name $best]"
}

# Add the spare cells before the order is made, so that their flops are stitched
source flow/spare_cells.tcl

# Order each group along a serpentine through horizontal bands. The band
# count balances the passes across the group against the steps inside a
# band, and each group starts at the corner nearest the end of the last.
proc serpentine {members start_x start_y} {
  set xs [lmap member $members {lindex $member 3}]
  set ys [lmap member $members {lindex $member 4}]
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x2 - $x1, 1.0)}]
  set height [expr {max($y2 - $y1, 1.0)}]
  set bands [expr {max(1, round(sqrt([llength $members] * $height / (3.0 * $width))))}]
  set band_height [expr {$height / $bands}]
  set best {}
  set best_distance 1e30
  foreach from_top {0 1} {
    foreach first_leftward {0 1} {
      set keyed {}
      foreach member $members {
        lassign $member name inst group x y
        set band [expr {min($bands - 1, int(($y - $y1) / $band_height))}]
        if {$from_top} {
          set band [expr {$bands - 1 - $band}]
        }
        set key [expr {($band + $first_leftward) % 2 ? -$x : $x}]
        lappend keyed [list $band $key $member]
      }
      set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
      lassign [lindex $keyed 0 2] name inst group x y
      set distance [expr {abs($x - $start_x) + abs($y - $start_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [lmap entry $keyed {lindex $entry 2}]
      }
    }
  }
  return $best
}

# Start at the scan inputs
set chain_count 8
set start_x 0.0
set start_y 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    flow_fail "no port scan_in\[$chain\]"
  }
  set box [$bterm getBBox]
  set start_x [expr {$start_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]] / $chain_count}]
  set start_y [expr {$start_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]] / $chain_count}]
}

# Find the synchronizer stages by instance path
set first_stage_pattern {\.stage1(\$.*)?$}
set second_stage_pattern {\.stage2(\$.*)?$}
set second_stages {}
foreach flop $flops {
  set name [lindex $flop 0]
  if {[regexp $second_stage_pattern $name]} {
    regsub $second_stage_pattern $name "" base
    dict set second_stages $base $flop
  }
}
proc first_stage {name} {
  return [regexp $::first_stage_pattern $name]
}

# Order the groups and keep each synchronizer's second stage right behind
# its first, so that the first stage shifts into nothing else. Flops behind
# another multiplexer of the group (the sample side) come first, so that a
# lockup latch only ever takes data from its own clock's domain.
set order {}
set synchronizers 0
foreach group [lsort -integer [dict keys $mux_flops]] {
  set main_mux [dict get $group_mux $group]
  set muxes {}
  foreach mux [lsort -unique [dict get $mux_flops $group]] {
    if {$mux ne $main_mux} {
      lappend muxes $mux
    }
  }
  foreach mux [concat $muxes [list $main_mux]] {
    set members [lsearch -all -inline -exact -index 5 [lsearch -all -inline -exact -index 2 $flops $group] $mux]
    set sequence [serpentine $members $start_x $start_y]
    set followers {}
    foreach member $sequence {
      set name [lindex $member 0]
      if {[first_stage $name]} {
        regsub $first_stage_pattern $name "" base
        if {[dict exists $second_stages $base] && [lindex [dict get $second_stages $base] 5] eq $mux} {
          dict set followers [lindex [dict get $second_stages $base] 0] $name
        }
      }
    }
    foreach member $sequence {
      set name [lindex $member 0]
      if {[dict exists $followers $name]} {
        continue
      }
      lappend order $member
      if {[first_stage $name]} {
        incr synchronizers
        regsub $first_stage_pattern $name "" base
        if {[dict exists $second_stages $base] && [dict exists $followers [lindex [dict get $second_stages $base] 0]]} {
          lappend order [dict get $second_stages $base]
        }
      }
    }
    lassign [lindex $order end] name inst group start_x start_y
  }
}
if {[llength $order] != [llength $flops]} {
  flow_fail "ordered [llength $order] of [llength $flops] scan flops"
}
puts "scan order: [llength $order] flops, $synchronizers synchronizer first stages kept ahead of their second"

# Cut into chains of equal length. A chain that would end on a
# synchronizer's first stage ends on its last other flop instead.
set total [llength $order]
set short_length [expr {$total / $chain_count}]
set long_chains [expr {$total % $chain_count}]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$short_length + ($chain < $long_chains)}]
  set members [lrange $order $first [expr {$first + $length - 1}]]
  incr first $length
  if {[first_stage [lindex $members end 0]]} {
    set last [expr {$length - 1}]
    while {$last >= 0 && [first_stage [lindex $members $last 0]]} {
      incr last -1
    }
    if {$last < 0} {
      flow_fail "chain $chain holds only synchronizer first stages"
    }
    set moved [lindex $members $last]
    set members [linsert [lreplace $members $last $last] end $moved]
  }
  lappend chains $members
}

# Stitch each chain, with a lockup latch wherever it passes to a later group
set tie_master sg13g2_tiehi
set lockup_master sg13g2_dllrq_1
set output_master sg13g2_buf_1
set lockups {}
set wires {}
set chain 0
foreach members $chains {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "scan_in\[$chain\]"]
    $bterm connect $net
  } elseif {[llength [$net getITerms]] > 0} {
    flow_fail "scan_in\[$chain\] already drives [llength [$net getITerms]] pins"
  }
  set previous {}
  set wire 0.0
  foreach member $members {
    lassign $member name inst group x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 3]) + abs($y - [lindex $previous 4])}]
    }
    if {$previous ne "" && [lindex $previous 2] != $group} {
      lassign $previous previous_name previous_inst previous_group previous_x previous_y previous_mux
      if {$previous_mux ne [dict get $group_mux $previous_group]} {
        flow_fail "lockup latch of chain $chain would take data from $previous_name, off the clock of group $previous_group"
      }
      set mid_x [expr {($x + $previous_x) / 2}]
      set mid_y [expr {($y + $previous_y) / 2}]
      set latch_name "scan_lockup_${chain}_$previous_group"
      set latch [add_cell $lockup_master $latch_name $mid_x $mid_y]
      set tie [add_cell $tie_master "${latch_name}_tie" [expr {$mid_x + 6.0}] $mid_y]
      set tie_net [new_net "${latch_name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [dict get $group_clock $previous_group]
      [$latch findITerm D] connect $net
      set net [new_net "${latch_name}_q"]
      [$latch findITerm Q] connect $net
      lappend lockups [list $chain $latch_name $previous_group $group [lindex $previous 0]]
    }
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [new_net "[$inst getName]_scan_q"]
      $output connect $net
    }
    set previous $member
  }

  # Replace the tie on scan_out by a buffer from the last flop
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    flow_fail "no port scan_out\[$chain\]"
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net "scan_out\[$chain\]"]
    $bterm connect $port_net
  }
  if {[load_count $port_net] > 1} {
    flow_fail "the net of scan_out\[$chain\] also drives other pins"
  }
  set sink $port_net
  while {1} {
    lassign [net_driver $sink] kind driver
    if {$kind ne "inst"} {
      break
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|tie)} $driver_master]} {
      flow_fail "scan_out\[$chain\] is driven by [plain_name [$driver_inst getName]] ($driver_master), not a tie"
    }
    $driver disconnect
    if {$sink ne $port_net && [load_count $sink] == 0} {
      odb::dbNet_destroy $sink
    }
    if {[string match sg13g2_tie* $driver_master]} {
      odb::dbInst_destroy $driver_inst
      break
    }
    set sink [[$driver_inst findITerm A] getNet]
    odb::dbInst_destroy $driver_inst
    if {$sink eq "NULL" || [load_count $sink] > 0} {
      break
    }
  }
  lappend wires $wire
  lassign [lindex $members end] name inst group x y
  set buffer [add_cell $output_master "scan_out_driver_$chain" [expr {$x + 4.0}] $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  incr chain
}

# Walk every chain back from its output and compare it with the order
set faults 0
set chain 0
foreach members $chains {
  set expected {}
  set previous_group ""
  foreach member $members {
    lassign $member name inst group
    if {$previous_group ne "" && $previous_group != $group} {
      lappend expected "scan_lockup_${chain}_$previous_group"
    }
    lappend expected $name
    set previous_group $group
  }
  set found {}
  set net [[[$block findInst "scan_out_driver_$chain"] findITerm A] getNet]
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      if {[$driver getName] ne "scan_in\[$chain\]"} {
        puts "chain $chain starts at port [$driver getName]"
        incr faults
      }
      break
    }
    if {$kind ne "inst" || [llength $found] > [llength $expected]} {
      puts "chain $chain is broken after [llength $found] cells"
      incr faults
      break
    }
    set inst [$driver getInst]
    set found [linsert $found 0 [plain_name [$inst getName]]]
    set pin [expr {[$inst findITerm SCD] ne "NULL" ? "SCD" : "D"}]
    set net [[$inst findITerm $pin] getNet]
  }
  if {$found ne $expected} {
    puts "chain $chain holds [llength $found] cells in the netlist against [llength $expected] in the order"
    incr faults
  }
  if {[first_stage [lindex $members end 0]]} {
    puts "chain $chain ends on the synchronizer stage [lindex $members end 0]"
    incr faults
  }
  incr chain
}
if {$faults > 0} {
  flow_fail "$faults faults in the stitched chains"
}

# Write the chain description
set lengths [lmap members $chains {llength $members}]
set path $scan_dir/chains.txt
set handle [open $path w]
puts $handle "# Scan chains of $design_top"
puts $handle "# Generated by flow/scan_stitch.tcl from $layout_dir/4_global_place.odb"
puts $handle ""
puts $handle "design $design_top"
puts $handle "chains $chain_count"
puts $handle "flops [llength $order]"
puts $handle "lockups [llength $lockups]"
puts $handle ""
puts $handle "# Test protocol"
puts $handle "protocol test_mode 1"
puts $handle "protocol scan_en shift 1 capture 0"
puts $handle "protocol period_ns 20"
foreach clock $test_clocks {
  set rise [expr {5 * [lsearch $test_clocks $clock]}]
  puts $handle "protocol clock $clock group [lsearch $test_clocks $clock] rise_ns $rise fall_ns [expr {$rise + 10}]"
}
puts $handle "protocol scan_in_apply_ns 19"
# Strobe each scan_out on its chain end's own clock: the test constraints
# budget the port from that clock, so one strobe for all groups would leave
# a group 3 chain end 4 ns from its edge
puts $handle "protocol scan_out_strobe_ns 19 after_end_group_rise"
puts $handle "protocol scan_en_change all_test_clocks_stopped_low"
puts $handle "protocol scan_en_settle_ns 20"
puts $handle "protocol restart test_clk0 test_clk1 test_clk2 test_clk3"
puts $handle ""
puts $handle "# Chains: flop CHAIN POSITION GROUP NAME counts positions from scan_in;"
puts $handle "# lockup CHAIN AFTER_POSITION FROM_GROUP TO_GROUP NAME"
set chain 0
foreach members $chains {
  puts $handle ""
  puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $members]"
  set position 0
  set previous_group ""
  foreach member $members {
    lassign $member name inst group
    if {$previous_group ne "" && $previous_group != $group} {
      puts $handle "lockup $chain $position $previous_group $group scan_lockup_${chain}_$previous_group"
    }
    incr position
    puts $handle "flop $chain $position $group $name"
    set previous_group $group
  }
  puts $handle "end $chain"
  incr chain
}
close $handle

# Write the stitched netlist and the database
write_verilog $scan_dir/${design_top}_scan.v
puts "scan chains: [join $lengths { }] flops, [llength $lockups] lockup latches, $gates clock gates on $scan_enable_port"
puts [format "scan wire: %.1f mm flop to flop, longest chain %.1f mm" \
  [expr {[tcl::mathop::+ {*}$wires] / 1000}] [expr {[tcl::mathfunc::max {*}$wires] / 1000}]]
foreach lockup $lockups {
  lassign $lockup chain latch from to after
  puts "scan lockup: chain $chain, $latch from group $from to $to, after [lindex $after 0]"
}
puts "scan description $path, netlist $scan_dir/${design_top}_scan.v"
save_stage 4_1_scan_stitch
write_def $layout_dir/4_1_scan_stitch.def
