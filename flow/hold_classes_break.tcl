# Broken copies of a layout for the hold class test

source flow/settings.tcl

set case $::env(BREAK_CASE)
set victim hold_probe

read_liberty $cell_lib_slow
foreach master $macro_masters {
  read_liberty [macro_view $master _$corner_slow.lib]
}
read_db $::env(BREAK_FROM)
set block [ord::get_db_block]

# Take the first hold cell as the one to break
set hold {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold $inst
  }
}
if {[llength $hold] == 0} {
  puts "BREAK FAIL: no hold cells to break"
  exit 1
}
set first [lindex $hold 0]
foreach iterm [$first getITerms] {
  if {[$iterm isOutputSignal]} {
    set output $iterm
  }
}

switch $case {
  renamed {
    # Rename every hold cell, as another naming of the repair would
    foreach inst $hold {
      $inst rename [regsub {^hold} [$inst getName] delay_]
    }
  }
  dangling {
    # Move the first hold cell's output onto a net of its own
    $output disconnect
    $output connect [odb::dbNet_create $block ${victim}_net]
  }
  dead_gate {
    # Let the first hold cell also drive a gate whose output goes nowhere
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2_1] $victim]
    [$gate findITerm A] connect [$output getNet]
  }
  default {
    puts "BREAK FAIL: unknown case $case"
    exit 1
  }
}
write_db $::env(BREAK_TO)
puts "break: $case written to $::env(BREAK_TO), first hold cell [$first getName]"
