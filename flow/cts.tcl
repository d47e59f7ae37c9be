# Clock tree and timing repair

source flow/backend.tcl

load_corners 5_detail_place
set_timing_conditions
hook wire_estimates
set block [ord::get_db_block]

# Buffer the ports that switch. Clock ports get their trees instead, and
# constant ports are left out.
estimate_parasitics -placement
buffer_ports -buffer_cell sg13g2_buf_4
detailed_placement

# Take the SRAM clock pins off the group clocks. The tree builder would
# balance them with the registers, and they must lead them instead.
set sram_clocks {}
foreach iterm [sram_clock_iterms] {
  dict set sram_clocks [iterm_name $iterm] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "clocks: [dict size $sram_clocks] SRAM clock pins taken off the tree"

# Build the trees. The sink clusters keep to the cells' fanout limit of 8,
# and to 100 um across, because a lone register far from its cluster
# otherwise gets a leaf wire of 300 um and more, and a clock edge over the
# slew limit.
set max_fanout 8
set cluster_diameter 100
clock_tree_synthesis -sink_clustering_size $max_fanout -sink_clustering_max_diameter $cluster_diameter \
  {*}[hook tree_options]
report_cts -out_file $report_dir/cts_tree.rpt
set_tree_timing
estimate_parasitics -placement
report_clock_trees cts_registers

# Give each group's SRAM clock pins a tree of their own, hung on the
# multiplexer output, so that they can lead the registers
set sram_root_buffer sg13g2_buf_8
set buffer_master [[ord::get_db] findMaster $sram_root_buffer]
set group_of_net {}
foreach {group root} $clock_roots {
  dict set group_of_net [[[$block findInst $root] findITerm X] getNet] $group
}
set sram_groups {}
foreach iterm [sram_clock_iterms] {
  set group [dict get $group_of_net [$block findNet [dict get $sram_clocks [iterm_name $iterm]]]]
  if {![dict exists $sram_groups $group]} {
    set mux [$block findInst [dict get $clock_roots $group]]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_root_$group]
    set net [odb::dbNet_create $block sram_clock_$group]
    lassign [$mux getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$mux findITerm X] getNet]
    [$buffer findITerm X] connect $net
    dict set sram_groups $group $net
  }
  $iterm connect [dict get $sram_groups $group]
}
connect_supplies
detailed_placement
clock_tree_synthesis -clk_nets [lmap net [dict values $sram_groups] {$net getName}] \
  -sink_clustering_size $max_fanout -sink_clustering_max_diameter $cluster_diameter {*}[hook tree_options]

# Move each SRAM clock leaf into the channel in front of its pins, beyond the
# read-register fence. The tree builder leaves some leaves in the next
# channel over, and their wire then runs round the macro's end (1.1 mm to
# the frame store's outer macros, and the worst clock pin slew of the die).
set leaf_offset [expr {$macro_halo + $read_register_depth + 5.0}]
set moved_leaves {}
foreach iterm [sram_clock_iterms] {
  set driver [sram_clock_driver $iterm]
  set leaf [$driver getInst]
  if {[dict exists $moved_leaves [$leaf getName]] || [string match sram_clock_root_* [$leaf getName]]} {
    continue
  }
  set macro [$iterm getInst]
  set pin_box [$iterm getBBox]
  set macro_box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set y [expr {[$macro_box yMin] - [dbu $leaf_offset]}]
  } else {
    set y [expr {[$macro_box yMax] + [dbu $leaf_offset]}]
  }
  set x [$pin_box xCenter]
  lassign [$leaf getLocation] old_x old_y
  $leaf setLocation $x $y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]
  dict set moved_leaves [$leaf getName] $distance
  puts [format "clocks: SRAM leaf %s moved %.1f um to the channel of %s" [$leaf getName] $distance [iterm_name $iterm]]
}
detailed_placement
estimate_parasitics -placement

tune_clock_trees cts

# Keep the hand-made clock cells through the repairs
foreach group [dict keys $sram_groups] {
  set_dont_touch sram_clock_root_$group
}
detailed_placement

# Repair setup and hold at both corners
set_tree_timing
set_hold_margins
estimate_parasitics -placement
report_clock_trees cts_tree
report_corner_timing cts_tree
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_placement.rpt
estimate_parasitics -placement

# Report with the constraints alone
clear_hold_margins
check_supply cts
check_timing_setup cts
report_clock_trees cts
report_corner_timing cts
report_cell_area cts
save_stage 6_cts
