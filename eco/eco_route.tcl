# Spare binding and routing of the changed nets

source eco/eco_common.tcl

set block [load_frozen]

set changes {}
foreach row [read_csv_rows $eco_dir/changed_nets.csv] {
  lassign $row name change
  dict set changes $name $change
}

# Connect the bound spare pins. A pin leaves its tie or old net, and a net
# that is not in the database is created.
set created 0
set connected 0
foreach row [read_csv_rows $eco_dir/connections.csv] {
  lassign $row inst pin name
  set iterm [find_iterm_checked $block $inst $pin]
  set net [find_net $block $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    incr created
  }
  $iterm disconnect
  $iterm connect $net
  incr connected
}
puts "eco: $connected pins connected, $created nets created"

# Write the netlist at binding, before any routing
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $eco_dir/patched.v

# Free the changed nets. A tapped net keeps its wire and gains a branch;
# a new or rerouted net is routed anew.
set free {}
set tapped {}
set kept {}
dict for {name change} $changes {
  set net [find_net $block $name]
  if {$net eq "NULL"} {
    eco_fail "changed net $name is not in the design"
  }
  dict set free [$net getName] 1
  if {$change eq "tapped"} {
    if {[$net getWire] eq "NULL"} {
      eco_fail "tapped net $name has no wire"
    }
    lappend tapped $net
    dict set kept [$net getName] [wire_shapes $net]
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $free] nets free"

# Hold every other net as special wiring, clocks included, so that the
# router can neither move nor reroute it
puts "eco: [hold_other_nets $block $free] nets held"

# Route the free nets on Metal2 to Metal4, the tapped ones first so that they
# give way last. Antennas are cured by wire alone, since no cell may be added.
set_routing_layers -signal Metal2-Metal4
global_route -verbose
set first [lmap net $tapped {$net getName}]
set route_seed [expr {[info exists ::env(ECO_ROUTE_SEED)] ? $::env(ECO_ROUTE_SEED) : 0}]
detailed_route -no_timing -bridge_antennas -output_drc $eco_dir/route_drc.rpt -verbose 1 \
  -bottom_routing_layer Metal2 -top_routing_layer Metal4 -first_nets $first -or_seed $route_seed
set report [open $eco_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: router left $violations violations"

# Check that every tapped net still holds each of its old shapes. A metal
# patch that only gave a short wire its minimum area may go where the branch
# now lengthens that wire.
set moved 0
set patches 0
foreach net $tapped {
  set after [wire_shapes $net]
  foreach shape [dict get $kept [$net getName]] {
    if {[shape_covered $shape $after]} {
      continue
    }
    if {[merged_patch $shape $after]} {
      puts "eco: tapped net [$net getName] merged a patch into its branch: $shape"
      incr patches
      continue
    }
    puts "eco: tapped net [$net getName] lost a shape: $shape"
    incr moved
  }
}
puts "eco: [llength $tapped] tapped nets kept their wires, $patches patches merged, $moved shapes lost"

# Write the free nets' routes alone
release_held_nets $block $free
write_def $eco_dir/routed.def
if {$violations} {
  eco_fail "$violations routing violations"
}
if {$moved} {
  eco_fail "$moved shapes of tapped nets moved"
}
