# Arrival and required times of the frozen signals that the status logic uses

source flow/backend.tcl
source eco/eco_common.tcl

load_corners 9_final
set_tree_timing
foreach scene $timing_scenes {
  if {$scene eq "slow"} {
    read_spef -corner $scene $::env(ECO_PARASITICS)/${design_top}_slow.spef
  }
}
set block [ord::get_db_block]
set core_period [get_property [get_clocks core_clk] period]

# Latest arrival at a pin, in ns, at the slow corner of the functional mode
proc late_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -scene slow -digits 4 [get_pins $pin]}
  set worst ""
  foreach {- value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    eco_fail "no arrival at $pin: $text"
  }
  return $worst
}

proc early_clock {pin} {
  sta::with_output_to_variable text {report_arrival -scene slow -digits 4 [get_pins $pin]}
  if {![regexp {r ([0-9.]+):} $text -> value]} {
    eco_fail "no clock arrival at $pin: $text"
  }
  return $value
}

# Worst setup or recovery slack of the frozen paths through a pin, which a
# branch on its net slows down
proc worst_slack_through {pin} {
  set paths [find_timing_paths -scenes slow -path_delay max -through [get_pins $pin] -group_path_count 1]
  if {[llength $paths] == 0} {
    return 100.0
  }
  return [expr {[[lindex $paths 0] slack] * 1e9}]
}

set report [open $eco_dir/tap_timing.txt w]
set handle [open $::env(ECO_TAPS)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  lassign [split $line ,] port inst pin
  set name "[db_name $inst]/$pin"
  if {$pin eq "D"} {
    set paths [find_timing_paths -scenes slow -path_delay max -to [get_pins $name] -group_path_count 1]
    set path [lindex $paths 0]
    puts $report "arrival $port [format %.4f [expr {[$path data_arrival_time] * 1e9}]]"
    puts $report "required $port [format %.4f [expr {[$path data_required_time] * 1e9}]]"
  } else {
    set net [[find_iterm_checked $block $inst $pin] getNet]
    lassign [net_driver $net] kind driver
    if {$kind ne "inst"} {
      eco_fail "tap $port: net [$net getName] has no cell driver"
    }
    set driver_pin "[db_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
    puts $report "arrival $port [format %.4f [late_arrival $driver_pin]]"
    puts $report "slack [$net getName] [format %.4f [worst_slack_through $driver_pin]]"
  }
}
close $handle

# Spare flops: output arrival, and the required time of their D pins for a
# setup time of 0.4 ns
foreach inst [$block getInsts] {
  if {![string match spare_*_sdfrbpq_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set clock [early_clock $name/CLK]
  set required [expr {$clock + $core_period - $setup_uncertainty - 0.4}]
  puts $report "register $name [format %.4f [late_arrival $name/Q]] [format %.4f $required]"
}
# Core reset nets that a new register may join
set reset_nets {}
foreach inst [$block getInsts] {
  if {![string match u_sequencer.* [$inst getName]] && ![string match u_output.* [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm RESET_B]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set reset_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
dict for {name net} $reset_nets {
  lassign [net_driver $net] kind driver
  if {$kind eq "inst"} {
    puts $report "slack $name [format %.4f [worst_slack_through [db_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]]]"
  }
}
close $report
puts "taps: arrival and required times in $eco_dir/tap_timing.txt"
