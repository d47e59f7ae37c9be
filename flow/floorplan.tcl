# Floorplan

source flow/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design_top

# Measure the synthesized cells and the macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Size the die for the target utilization: solve (a h - 2 mx)(h - 2 my) = core area
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set a $die_aspect
set mx $core_margin_x
set my $core_margin_y
set p [expr {2*$mx + 2*$a*$my}]
set die_height [expr {($p + sqrt($p*$p - 4*$a*(4*$mx*$my - $core_needed))) / (2*$a)}]
set rows [expr {round(($die_height - 2*$my) / $row_height)}]
set sites [expr {round(($a*$die_height - 2*$mx) / $site_width)}]
set die_width [expr {$sites * $site_width + 2*$mx}]
set die_height [expr {$rows * $row_height + 2*$my}]
puts [format "outline: %.2f x %.2f um sized from %.0f%% utilization" $die_width $die_height [expr {100*$target_utilization}]]
if {[info exists fixed_die]} {
  lassign $fixed_die die_width die_height
  set rows [expr {($die_height - 2*$my) / $row_height}]
  set sites [expr {($die_width - 2*$mx) / $site_width}]
  if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
    error "outline: the fixed die $fixed_die is not on the rows and sites"
  }
  puts [format "outline: fixed die %.2f x %.2f um used" $die_width $die_height]
}
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$die_width - $mx}] [expr {$die_height - $my}]]

set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Record the outline
set handle [open $layout_dir/outline.json w]
puts $handle "{"
puts $handle "  \"netlist\": \"$::env(NETLIST)\","
puts $handle "  \"cells\": $cell_count,"
puts $handle [format "  \"cell_area_um2\": %.1f," $cell_area]
puts $handle [format "  \"macro_area_um2\": %.1f," $macro_area]
puts $handle [format "  \"die_um\": \[%.2f, %.2f\]," $die_width $die_height]
puts $handle [format "  \"core_um\": \[%.2f, %.2f, %.2f, %.2f\]," $core_x1 $core_y1 [expr {$core_x1 + $core_width}] [expr {$core_y1 + $core_height}]]
puts $handle [format "  \"utilization\": %.4f" $utilization]
puts $handle "}"
close $handle
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, %d cells of %.0f um2 and macros of %.0f um2 at %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_count $cell_area $macro_area [expr {100*$utilization}]]

# Lay tracks on the cells' grid, which the core origin shares
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Stack the macros of a column from the north edge. Channels share the height
# that the macros, halos and minimum channels leave by their weights, less a
# row a macro for putting each macro on a row.
proc stack_column {column x_of names} {
  global macro_halo channel_min channel_weights core_y1 core_height row_height
  set block [ord::get_db_block]
  set fixed [expr {2*$macro_halo}]
  set weights {}
  for {set index 0} {$index < [llength $column]} {incr index} {
    set item [lindex $column $index]
    if {$item eq "channel"} {
      set name "[lindex $column [expr {$index - 2}]]/[lindex $column [expr {$index + 1}]]"
      set weight [expr {[dict exists $channel_weights $name] ? [dict get $channel_weights $name] : 1.0}]
      lappend weights $weight
      set fixed [expr {$fixed + $channel_min}]
    } elseif {$item eq "back"} {
      set fixed [expr {$fixed + 2*$macro_halo}]
    } elseif {$item ni {R0 MX}} {
      set master [[$block findInst [dict get $names $item]] getMaster]
      set fixed [expr {$fixed + [microns [$master getHeight]] + $row_height}]
    }
  }
  set spare [expr {$core_height - $fixed}]
  if {$spare < 0} {
    flow_fail "column [lindex $column 0]: macros need [format %.1f $fixed] um of [format %.1f $core_height]"
  }
  set share [expr {$spare / [tcl::mathop::+ {*}$weights]}]
  set top [expr {$core_y1 + $core_height - $macro_halo}]
  set placed {}
  set channel_index 0
  for {set index 0} {$index < [llength $column]} {incr index} {
    set item [lindex $column $index]
    if {$item eq "channel"} {
      set channel [expr {$channel_min + $share * [lindex $weights $channel_index]}]
      puts [format "channel %s/%s: %.1f um or a row more" [lindex $column [expr {$index - 2}]] \
        [lindex $column [expr {$index + 1}]] $channel]
      set top [expr {$top - $channel}]
      incr channel_index
    } elseif {$item eq "back"} {
      set top [expr {$top - 2*$macro_halo}]
    } else {
      set orient [lindex $column [incr index]]
      set inst [$block findInst [dict get $names $item]]
      set master [$inst getMaster]
      set height [microns [$master getHeight]]
      set width [microns [$master getWidth]]
      set x [{*}$x_of $width]
      set y [expr {$core_y1 + floor(($top - $height - $core_y1) / $row_height) * $row_height}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      dict set placed $item [list $x $y [expr {$x + $width}] [expr {$y + $height}] $orient]
      set top $y
    }
  }
  return $placed
}

proc west_x {width} {
  global core_x1 west_strip site_width
  return [expr {$core_x1 + ceil($west_strip / $site_width) * $site_width}]
}

proc east_x {width} {
  global core_x1 core_width east_strip site_width
  return [expr {$core_x1 + floor(($core_width - $east_strip - $width) / $site_width) * $site_width}]
}

set names [find_macro_groups]
set west [stack_column $west_column west_x $names]
set east [stack_column $east_column east_x $names]
check_macros

# Keep rows away from the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep logic out of the channel mouths, on the side that faces the middle
proc block_mouths {placed side} {
  global mouth_depth macro_halo channel_min
  set block [ord::get_db_block]
  set keys [dict keys $placed]
  set count 0
  for {set index 0} {$index < [llength $keys] - 1} {incr index} {
    lassign [dict get $placed [lindex $keys $index]] x1 y1 x2 y2
    lassign [dict get $placed [lindex $keys [expr {$index + 1}]]] below_x1 below_y1 below_x2 below_y2
    if {$y1 - $below_y2 < $channel_min} {
      continue
    }
    if {$side eq "east"} {
      set mouth_x1 [expr {$x2 - $mouth_depth}]
      set mouth_x2 [expr {$x2 + $macro_halo}]
    } else {
      set mouth_x1 [expr {$x1 - $macro_halo}]
      set mouth_x2 [expr {$x1 + $mouth_depth}]
    }
    set blockage [odb::dbBlockage_create $block [dbu $mouth_x1] [dbu [expr {$below_y2 + $macro_halo}]] \
      [dbu $mouth_x2] [dbu [expr {$y1 - $macro_halo}]]]
    $blockage setSoft
    incr count
  }
  puts "channel mouths blocked: $count on the $side side of a column"
}
block_mouths $west east
block_mouths $east west

# Keep logic off a strip thinner than a channel between a column's end macro
# and the core edge, because the macro cuts it off from the unit it serves
proc block_column_ends {placed} {
  global macro_halo channel_min core_y1 core_height row_height
  set block [ord::get_db_block]
  set north [lindex [dict keys $placed] 0]
  set south [lindex [dict keys $placed] end]
  lassign [dict get $placed $north] x1 y1 x2 y2
  set strips [list $north [list $x1 [expr {$y2 + $macro_halo}] $x2 [expr {$core_y1 + $core_height}]]]
  lassign [dict get $placed $south] x1 y1 x2 y2
  lappend strips $south [list $x1 $core_y1 $x2 [expr {$y1 - $macro_halo}]]
  foreach {key strip} $strips {
    lassign $strip strip_x1 strip_y1 strip_x2 strip_y2
    set height [expr {$strip_y2 - $strip_y1}]
    if {$height >= $row_height && $height < $channel_min} {
      odb::dbBlockage_create $block [dbu $strip_x1] [dbu $strip_y1] [dbu $strip_x2] [dbu $strip_y2]
      puts [format "column end blocked: %.1f um behind %s" $height $key]
    }
  }
}
block_column_ends $west
block_column_ends $east

# Place the pins: sample side west, results east, clock, reset and test south
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Fail on a port left unplaced
set placed_ports 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      incr placed_ports
      break
    }
  }
}
if {$placed_ports != [llength [$block getBTerms]]} {
  flow_fail "$placed_ports of [llength [$block getBTerms]] ports placed"
}

save_stage 1_floorplan
write_def $layout_dir/1_floorplan.def
