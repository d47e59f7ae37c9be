# Scan flip-flops

source flow/common.tcl

load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  flow_fail "no net on port $scan_enable_port"
}
set enable_net [$enable_port getNet]

# The twin has more pins than the flop, so the flop is replaced by a new
# instance of the same name that takes over its connections
proc swap_master {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set swapped [odb::dbInst_create $block $twin "${name}_scan_twin"]
  odb::dbInst_destroy $inst
  $swapped rename $name
  foreach {pin net} $connections {
    [$swapped findITerm $pin] connect $net
  }
  return $swapped
}

# Swap each flop for its twin. Until the chains are stitched, every scan
# flop shifts its own output back in, so no scan input floats.
set swapped {}
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "sg13g2_slgcp_1"} {
    incr gates
    continue
  }
  if {![dict exists $scan_twins $master_name]} {
    if {[string match sg13g2_df* $master_name]} {
      flow_fail "flop [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set inst [swap_master $inst $twin]
  set output [$inst findITerm Q]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $output connect $output_net
  }
  [$inst findITerm SCD] connect $output_net
  [$inst findITerm SCE] connect $enable_net
  dict incr swapped $master_name
}

set total 0
dict for {master count} $swapped {
  puts "scan: $count $master swapped for [dict get $scan_twins $master]"
  incr total $count
}
if {$total == 0} {
  flow_fail "no flop swapped"
}
puts "scan: $total flops swapped, $gates clock gates kept"

save_stage 2_scan
