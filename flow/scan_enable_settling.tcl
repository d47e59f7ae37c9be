# Settling of scan_en and test_mode

source flow/settings.tcl
source flow/views.tcl
set_thread_count $thread_count

proc settle_fail {message} {
  puts "SETTLING FAIL: $message"
  exit 1
}

set def_path $::env(SETTLING_DEF)
set spef_path $::env(SETTLING_SPEF)
set table_path $::env(SETTLING_TABLE)
set constraints_path flow/constraints/common.tcl
if {[info exists ::env(SETTLING_CONSTRAINTS)]} {
  set constraints_path $::env(SETTLING_CONSTRAINTS)
}
set ports {scan_en test_mode}
if {[info exists ::env(SETTLING_PORTS)]} {
  set ports $::env(SETTLING_PORTS)
}
set liberty_copies ""
if {[info exists ::env(SETTLING_LIBERTY_COPIES)]} {
  set liberty_copies $::env(SETTLING_LIBERTY_COPIES)
}
foreach path [list $def_path $spef_path $constraints_path] {
  if {![file isfile $path]} {
    settle_fail "no file $path"
  }
}

set out [open $table_path w]
puts $out "layout\t[file normalize $def_path]"
puts $out "parasitics\t[file normalize $spef_path]"

# Read the views and the layout
read_lefs

# Take a Liberty file from the sign-off run's corrected copies where it made one
foreach path [read_libraries $liberty_copies] {
  puts $out "liberty\t$path"
}

read_def $def_path
if {[ord::get_db_block] eq "NULL"} {
  settle_fail "no design in $def_path"
}

# Read the sign-off run's slow-corner parasitics
read_spef $spef_path

# Apply the common derates, port drive and load
# Only these lines are taken, because the rest of the common constraints
# needs the modes' clocks. With no case analysis both ports stay free.
set applied 0
set stream [open $constraints_path]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {[regexp {^(set_timing_derate|set_driving_cell|set_load)\s} $line]} {
    eval $line
    puts $out "constraint\t$line"
    incr applied
  }
}
close $stream
puts "settling: $applied lines applied from $constraints_path"

# Launch each edge of each port from a clock of its own at time zero
# Only arrivals are read, so the period plays no part.
foreach port $ports {
  if {[llength [get_ports -quiet $port]] != 1} {
    settle_fail "no port $port"
  }
  foreach edge {rise fall} {
    create_clock -name settle_${port}_$edge -period 100.0
    set_input_delay 0.0 -$edge -clock settle_${port}_$edge -add_delay [get_ports $port]
  }
}

# Classify a reached pin by its cell and pin name
proc named_class {names lib_pin} {
  if {[dict exists $names $lib_pin]} {
    return [dict get $names $lib_pin]
  }
  return "other input"
}

proc pin_class {pin master lib_pin} {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return [expr {[string match *CLK $lib_pin] ? "SRAM clock" : "SRAM input"}]
  }
  switch -glob -- $master {
    sg13g2_sdf* {
      return [named_class {CLK "register clock" SCE "scan mux select" RESET_B "register reset" D "register data"
        SCD "register data"} $lib_pin]
    }
    sg13g2_slgcp* {
      return [named_class {SCE "clock gate test enable" GATE "clock gate enable" CLK "clock gate clock"} $lib_pin]
    }
    sg13g2_antenna* {
      return "antenna diode"
    }
    sg13g2_dlygate* {
      return "logic input"
    }
    sg13g2_dl* {
      return [named_class {GATE_N "latch enable" GATE "latch enable" D "latch data" RESET_B "latch reset"} $lib_pin]
    }
    sg13g2_mux2* {
      if {$lib_pin eq "S" && [regexp {^u_clock_\w+\.mux$} [get_full_name $cell]]} {
        return "clock mux select"
      }
    }
  }
  return "logic input"
}

# Parse the late arrival of each launching clock from report_arrival
proc late_arrivals {pin} {
  sta::with_output_to_variable text [list report_arrival $pin -digits 5]
  set found {}
  foreach line [split $text "\n"] {
    if {![string match "(settle_*" $line]} {
      continue
    }
    if {![regexp {^\((settle_\S+) \^\) r \S+:(\S+) f \S+:(\S+)$} $line -> clock rise fall]} {
      settle_fail "unparsed arrival at [get_full_name $pin]: $line"
    }
    dict set found $clock [list $rise $fall]
  }
  return $found
}

# Names of the drivers that the parasitics leave unannotated
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match Found* $line]} {
    dict set unannotated [string map {\\ {}} $line] 1
  }
}
puts "settling: [dict size $unannotated] drivers without parasitics in the layout"

# Endpoints and netlist cone of each port
foreach port $ports {
  set endpoints($port) {}
  foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only] {
    dict set endpoints($port) [get_full_name $pin] 1
  }
  set cone($port) {}
  foreach pin [get_fanout -from [get_ports $port] -flat] {
    dict set cone($port) [get_full_name $pin] 1
  }
}

# Write the latest arrival and the slew at every pin that an edge reaches
foreach port $ports {
  set timed($port) {}
}
set pin_rows 0
foreach pin [concat [get_pins -hierarchical *] [all_outputs]] {
  set arrivals [late_arrivals $pin]
  if {![dict size $arrivals]} {
    continue
  }
  set name [get_full_name $pin]
  set is_port [expr {[llength [get_ports -quiet $name]] > 0}]
  set direction [get_property $pin direction]
  dict for {clock values} $arrivals {
    regexp {^settle_(.+)_(rise|fall)$} $clock -> port edge
    dict set timed($port) $name 1
    if {$direction eq "output" && !$is_port} {
      if {[dict exists $unannotated $name]} {
        puts $out "unannotated\t$port\t$name"
      }
      continue
    }
    if {$is_port} {
      set master port
      set lib_pin $name
      set class "output port"
    } else {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set lib_pin [get_property $pin lib_pin_name]
      set class [pin_class $pin $master $lib_pin]
    }
    set endpoint [dict exists $endpoints($port) $name]
    lassign $values rise fall
    foreach transition {rise fall} arrival [list $rise $fall] {
      if {$arrival eq "---"} {
        continue
      }
      set slew [get_property $pin slew_max_$transition]
      puts $out [join [list pin $port $edge $name $master $lib_pin $class $endpoint $transition $arrival $slew] "\t"]
      incr pin_rows
    }
  }
}
puts "settling: $pin_rows pin arrivals written"

# Compare the timed pins with the netlist cone
foreach port $ports {
  if {[dict exists $unannotated $port]} {
    puts $out "unannotated\t$port\t$port"
  }
  set untimed [lmap name [dict keys $cone($port)] {
    if {[dict exists $timed($port) $name] || $name eq $port} continue
    set name
  }]
  set beyond [lmap name [dict keys $timed($port)] {
    if {[dict exists $cone($port) $name] || $name eq $port} continue
    set name
  }]
  puts $out [join [list cone $port [dict size $cone($port)] [dict size $timed($port)] [llength $untimed] \
    [llength $beyond] [lrange $untimed 0 4]] "\t"]
  puts "settling: $port reaches [dict size $cone($port)] pins in the netlist, [dict size $timed($port)] timed,\
    [dict size $endpoints($port)] endpoints"
}

puts $out "end"
close $out
puts "settling: table written to $table_path"
