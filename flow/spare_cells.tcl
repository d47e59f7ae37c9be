# Spare cells

set block [ord::get_db_block]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Measure the cluster rows
set cluster_width 0.0
foreach row $spare_rows {
  set width 0.0
  foreach {cell count} $row {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      flow_fail "no spare cell $cell"
    }
    set width [expr {$width + $count * [microns [$master getWidth]]}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_width [expr {ceil($cluster_width / $site_width - 1e-6) * $site_width}]
set cluster_height [expr {[llength $spare_rows] * $row_height}]

# Collect the rows, and the boxes that a cluster must keep out of: placement
# blockages of either kind, the read-register fences and the macros with halos
set rows {}
set row_orients {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]]]
  dict set row_orients [$box yMin] [$row getOrient]
  set row_area [expr {$row_area + [microns [$box dx]] * $row_height}]
}
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}

proc boxes_overlap {first second} {
  lassign $first x1 y1 x2 y2
  lassign $second u1 v1 u2 v2
  return [expr {$x1 < $u2 - 1e-3 && $u1 < $x2 - 1e-3 && $y1 < $v2 - 1e-3 && $v1 < $y2 - 1e-3}]
}

# Rows that hold a cluster from a given row upward, as spans of x
proc cluster_spans {rows first_index} {
  global cluster_height row_height
  lassign [lindex $rows $first_index] x1 y1 x2
  set spans [list [list $x1 $x2]]
  for {set level 1} {$level * $row_height < $cluster_height - 1e-3} {incr level} {
    set y [expr {$y1 + $level * $row_height}]
    set next {}
    foreach row $rows {
      lassign $row u1 v1 u2
      if {abs($v1 - $y) > 1e-3} {
        continue
      }
      foreach span $spans {
        lassign $span a b
        if {max($a, $u1) < min($b, $u2)} {
          lappend next [list [expr {max($a, $u1)}] [expr {min($b, $u2)}]]
        }
      }
    }
    set spans $next
  }
  return $spans
}

# Find the legal cluster origin nearest a grid point, within half a pitch of
# it in each direction, or return nothing
proc cluster_origin {grid_x grid_y taken} {
  global rows keep_out spare_pitch cluster_width cluster_height site_width
  set reach [expr {$spare_pitch / 2}]
  set best {}
  set best_distance 1e30
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_x1 y
    if {abs($y + $cluster_height / 2 - $grid_y) > $reach} {
      continue
    }
    foreach span [cluster_spans $rows $index] {
      lassign $span span_x1 span_x2
      set wanted [list [expr {$grid_x - $cluster_width / 2}]]
      foreach box [concat $keep_out $taken] {
        lappend wanted [expr {[lindex $box 0] - $cluster_width}] [lindex $box 2]
      }
      foreach x $wanted {
        set x [expr {$row_x1 + round(($x - $row_x1) / $site_width) * $site_width}]
        set x [expr {min(max($x, $span_x1), $span_x2 - $cluster_width)}]
        if {$x < $span_x1 - 1e-3} {
          continue
        }
        set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
        set dx [expr {abs($x + $cluster_width / 2 - $grid_x)}]
        set dy [expr {abs($y + $cluster_height / 2 - $grid_y)}]
        if {$dx > $reach || $dy > $reach || $dx + $dy >= $best_distance} {
          continue
        }
        set clear 1
        foreach other [concat $keep_out $taken] {
          if {[boxes_overlap $box $other]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $x $y]
          set best_distance [expr {$dx + $dy}]
        }
      }
    }
  }
  return $best
}

# Take the group whose flops are nearest, by a vote of the closest ones
proc region_group {x y} {
  global flops spare_group_vote
  set distances {}
  foreach flop $flops {
    lassign $flop name inst group flop_x flop_y
    lappend distances [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $group]
  }
  set votes {}
  foreach entry [lrange [lsort -real -index 0 $distances] 0 [expr {$spare_group_vote - 1}]] {
    dict incr votes [lindex $entry 1]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# Place the clusters on the grid, centred on the core. Each is fixed where it
# lands, so that detailed placement moves the cells placed there out of its
# way rather than the spares.
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set columns [expr {int([microns [$core dx]] / $spare_pitch)}]
set lines [expr {int([microns [$core dy]] / $spare_pitch)}]
set grid_x1 [expr {$core_x1 + ([microns [$core dx]] - ($columns - 1) * $spare_pitch) / 2}]
set grid_y1 [expr {$core_y1 + ([microns [$core dy]] - ($lines - 1) * $spare_pitch) / 2}]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set taken {}
set spares {}
set spare_area 0.0
set cluster 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set grid_x [expr {$grid_x1 + $column * $spare_pitch}]
    set grid_y [expr {$grid_y1 + $line * $spare_pitch}]
    set origin [cluster_origin $grid_x $grid_y $taken]
    if {$origin eq ""} {
      continue
    }
    lassign $origin x y
    lappend taken [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]

    # Add the cells row by row, and their ties
    set prefix "spare_$cluster"
    set low [new_net "${prefix}_low"]
    set high [new_net "${prefix}_high"]
    set inputs {}
    set level 0
    foreach row $spare_rows {
      set cell_x $x
      set cell_y [expr {$y + $level * $row_height}]
      set orient [dict get $row_orients [dbu $cell_y]]
      foreach {cell count} $row {
        regsub {^sg13g2_} $cell "" kind
        regsub {_[0-9]+$} $kind "" kind
        for {set index 0} {$index < $count} {incr index} {
          set inst [add_cell $cell "${prefix}_${kind}_$index" $cell_x $cell_y]
          $inst setOrient $orient
          $inst setLocation [dbu $cell_x] [dbu $cell_y]
          $inst setPlacementStatus FIRM
          set cell_x [expr {$cell_x + [microns [[$inst getMaster] getWidth]]}]
          set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * $row_height}]
          lappend spares $inst
          switch -glob $cell {
            sg13g2_tielo { [$inst findITerm L_LO] connect $low }
            sg13g2_tiehi { [$inst findITerm L_HI] connect $high }
            default { lappend inputs $inst }
          }
        }
      }
      incr level
    }

    # Tie the inputs. The flop's reset is held off: it takes no part in the
    # reset tree until a change wires it up, and it shifts like any other flop.
    set group [region_group [expr {$x + $cluster_width / 2}] [expr {$y + $cluster_height / 2}]]
    foreach inst $inputs {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect [dict get $group_clock $group] }
          RESET_B { $iterm connect $high }
          SCE { $iterm connect $enable_net }
          SCD { }
          default { $iterm connect $low }
        }
      }
      if {[$inst findITerm SCD] ne "NULL"} {
        set output [$inst findITerm Q]
        $output connect [new_net "[$inst getName]_q"]
        set centre [centre $inst]
        lappend flops [list [$inst getName] $inst $group {*}$centre [dict get $group_mux $group]]
        puts [format "spare: %s at (%.2f, %.2f) joins scan group %d" [$inst getName] {*}$centre $group]
      }
    }
    foreach net [list $low $high] {
      $net setDoNotTouch 1
    }
    incr cluster
  }
}

# Keep the repairs off the spare gates and ties. The flops stay open to the
# tree builder, which has to hang them on their group's tree.
foreach inst $spares {
  if {[$inst findITerm SCD] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
if {$cluster == 0} {
  flow_fail "no spare cluster found room on the grid"
}
puts [format "spare cells: %d clusters of %d cells on a %.0f um grid, %d cells of %.1f um2, %.2f%% of %.0f um2 of rows" \
  $cluster [expr {[llength $spares] / $cluster}] $spare_pitch [llength $spares] $spare_area \
  [expr {100 * $spare_area / $row_area}] $row_area]
