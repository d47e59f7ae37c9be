# Power grid

source flow/common.tcl

load_stage 2_scan
set block [ord::get_db_block]

# Join the supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the taps: five pairs of wide straps, each centred on a regular
# strap of its own net, which it replaces
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_width [expr {[microns [$core xMax]] - $core_x1}]
set die [$block getDieArea]
set die_height [microns [$die yMax]]
set strap_offset [expr {$top_strap_pitch / 4}]
set tap_step [expr {round($core_width / $taps_per_edge / $top_strap_pitch)}]
set first_tap [expr {round(($core_width / $taps_per_edge / 2 - $strap_offset) / $top_strap_pitch)}]
set vdd_taps {}
set vss_taps {}
for {set index 0} {$index < $taps_per_edge} {incr index} {
  set strap [expr {$first_tap + $index * $tap_step}]
  lappend vdd_taps [expr {$core_x1 + $strap_offset + $strap * $top_strap_pitch}]
  lappend vss_taps [expr {$core_x1 + $strap_offset + ($strap + 0.5) * $top_strap_pitch}]
}

# Core grid: rails, Metal5 straps east to west, TopMetal1 straps north to south.
# Offsets place the straps' centre lines. The wide straps are laid first,
# because a strap laid over an earlier one of its layer is dropped.
# The Metal5 straps run mid-row, because one over a rail of the other net
# would cut that rail off from the stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set site_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set metal5_centre [expr {(round($metal5_strap_pitch / 4 / $site_height) + 0.5) * $site_height}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset $metal5_centre
add_pdn_stripe -grid core -layer TopMetal1 -width $tap_strap_width -pitch [expr {$tap_step * $top_strap_pitch}] \
  -offset [expr {[lindex $vdd_taps 0] - $core_x1}] \
  -spacing [expr {$top_strap_pitch / 2 - $tap_strap_width}] -number_of_straps $taps_per_edge -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $strap_offset -extend_to_boundary

# Cut the rail stacks to a few columns, so that wide straps close no routing tracks
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_cut_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grids: Metal5 straps close enough to cross every Metal4 supply pin
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

check_supply pdn -floorplanning

# Record the taps, where the chip's TopMetal2 rails feed the wide straps
set handle [open $layout_dir/power_taps.toml w]
puts $handle "# Supply taps on TopMetal1, written by flow/pdn.tcl"
foreach net $supply_nets {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"
          && abs([microns [$wire getDX]] - $tap_strap_width) < 0.01} {
        lappend centres [format %.2f [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]]
      }
    }
  }
  set centres [lsort -real -unique $centres]
  if {[llength $centres] != $taps_per_edge} {
    flow_fail "$net has [llength $centres] wide straps, not $taps_per_edge"
  }
  set points {}
  foreach x $centres {
    lappend points [format {["TopMetal1", %.2f, %.2f]} $x $tap_inset]
    lappend points [format {["TopMetal1", %.2f, %.2f]} $x [expr {$die_height - $tap_inset}]]
  }
  puts $handle "sources.$net = \[[join $points {, }]\]"
  puts "taps: $net at x = $centres, $tap_inset um inside the north and south edges"
}
close $handle

save_stage 3_pdn
