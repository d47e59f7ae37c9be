# Flow checks on a broken design

source flow/common.tcl

# Break the saved grid stage as $env(CASE) says, then run the check that must catch it
set case $::env(CASE)
puts "flow check case: $case"
load_stage 3_pdn
set block [ord::get_db_block]
set macros [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]]
set first [lindex $macros 0]
set broken_sdc $layout_dir/check_test/$case.sdc
file mkdir [file dirname $broken_sdc]

switch $case {
  none {
    read_checked_sdc $constraints_func
    check_timing_setup check_test
    check_macros
    check_supply check_test -floorplanning
  }
  sdc_unmatched {
    set handle [open $broken_sdc w]
    puts $handle "source [file normalize $constraints_func]"
    puts $handle "set_false_path -from \[get_ports no_such_port\]"
    close $handle
    read_checked_sdc $broken_sdc
  }
  sdc_unconstrained {
    set handle [open $broken_sdc w]
    puts $handle "create_clock -name core_clk -period 7.14 \[get_ports core_clk\]"
    close $handle
    read_checked_sdc $broken_sdc
    check_timing_setup check_test
  }
  sdc_reset_unbounded {
    # Lift the bound on the reset input, which leaves its synchronizer input open
    set handle [open $broken_sdc w]
    puts $handle "source [file normalize $constraints_func]"
    puts $handle "set_false_path -from \[get_ports core_rst_n\]"
    close $handle
    read_checked_sdc $broken_sdc
    check_timing_setup check_test
  }
  macro_rotated {
    $first setPlacementStatus PLACED
    $first setOrient R180
    check_macros
  }
  macro_overlap {
    lassign [[lindex $macros 1] getLocation] x y
    $first setPlacementStatus PLACED
    $first setLocation $x $y
    check_macros
  }
  macro_off_grid {
    lassign [$first getLocation] x y
    $first setPlacementStatus PLACED
    $first setLocation [expr {$x + 1}] $y
    check_macros
  }
  macro_outside {
    $first setPlacementStatus PLACED
    $first setLocation 0 0
    check_macros
  }
  supply_pin_loose {
    [[lindex [$block getInsts] 0] findITerm VDD] disconnect
    check_supply check_test -floorplanning
  }
  supply_grid_cut {
    # Remove the straps and vias over one macro, which cut its supply pins off
    set box [$first getBBox]
    set removed 0
    foreach net $supply_nets {
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire xMin] >= [$box xMin]
              && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            odb::dbSBox_destroy $wire
            incr removed
          }
        }
      }
    }
    puts "removed $removed grid shapes over [$first getName]"
    check_supply check_test -floorplanning
  }
  default {
    flow_fail "unknown case $case"
  }
}
puts "flow check case $case: no fault found"
