# Hand-off folder check

if {[llength $argv] ni {2 3} || ([llength $argv] == 3 && [lindex $argv 2] ne "--package")} {
  puts stderr "usage: tclsh flow/handoff_check.tcl FOLDER TOP ?--package?"
  exit 2
}
lassign $argv folder top package
set corners {slow fast}
set mode_clocks {
  func {core_clk sample_clk}
  capture {test_clk0 test_clk1 test_clk2 test_clk3}
  shift {test_clk0 test_clk1 test_clk2 test_clk3}
}
set probe_output m_axis_tvalid
set probe_clock core_clk
set scan_arcs {scan_in {setup_rising hold_rising} scan_out {rising_edge}}

set faults 0
proc fault {message} {
  puts "handoff check: FAULT $message"
  incr ::faults
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Text of the brace group that follows the first "{" from start
proc group_text {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set i $open} {$i < [string length $text]} {incr i} {
    set char [string index $text $i]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [string range $text [expr {$open + 1}] [expr {$i - 1}]]
      }
    }
  }
  return ""
}

# Check the package's own files and every line of its manifest
proc check_package {folder top} {
  # Runs are named after the main configuration, which is the ECO's in the
  # package of a metal-only change
  set base $top
  set shifts [glob -nocomplain -tails -directory $folder/signoff *_shift.report.json]
  if {[llength $shifts] == 1} {
    set base [string range [lindex $shifts 0] 0 end-[string length _shift.report.json]]
  }
  set runs [list $base ${base}_shift ${base}_peak]
  set required [list README.txt chains.rst signoff/summary.rst doc/specification.rst top/ports_slow.tsv \
    top/ports_fast.tsv top/ports_shift_slow.tsv top/ports_shift_fast.tsv top/ports_capture_slow.tsv \
    top/ports_capture_fast.tsv]
  foreach run $runs {
    lappend required signoff/$run.report.json
  }
  foreach name $required {
    if {![file isfile $folder/$name] || [file size $folder/$name] == 0} {
      fault "package file $name is missing or empty"
    }
  }

  # Check the summary gives each run's verdict and power
  if {[file isfile $folder/signoff/summary.rst]} {
    set summary [read_text $folder/signoff/summary.rst]
    foreach run $runs {
      set wanted [expr {$run eq $base ? "(PASS|OPEN)" : "(PARTIAL)"}]
      if {![regexp -line "^$run +$wanted +\\d+ +\\d+\$" $summary -> verdict]} {
        fault "summary.rst gives no verdict $wanted for $run"
        set verdict none
      }
      if {![regexp -line "^$run +(\\d+\\.\\d+) +(\\d+\\.\\d+) +(\\d+\\.\\d+)\$" $summary -> power drop millivolts]} {
        fault "summary.rst gives no power and drop for $run"
      } else {
        puts "handoff check: summary.rst $run $verdict, $power mW, worst drop $drop % ($millivolts mV)"
      }
    }
  }

  set manifest $folder/MANIFEST.sha256
  if {![file isfile $manifest]} {
    fault "MANIFEST.sha256 is missing"
    return
  }
  set listed {}
  set newest 0
  foreach line [split [string trimright [read_text $manifest] "\n"] "\n"] {
    if {![regexp {^([0-9a-f]{64})  (\S.*)$} $line -> digest name]} {
      fault "MANIFEST.sha256 has an unreadable line: $line"
      continue
    }
    dict set listed $name 1
    if {![file isfile $folder/$name]} {
      fault "$name is listed in the manifest but missing"
      continue
    }
    set newest [expr {max($newest, [file mtime $folder/$name])}]
    if {[lindex [exec sha256sum $folder/$name] 0] ne $digest} {
      fault "$name does not match its SHA-256 in the manifest"
    }
  }
  if {$newest > [file mtime $manifest]} {
    fault "MANIFEST.sha256 is older than a file it lists"
  }

  # Every file of the package is listed, bookkeeping and work folders aside
  set pending [list $folder]
  set unlisted {}
  while {[llength $pending]} {
    set pending [lassign $pending dir]
    foreach path [lsort [glob -nocomplain -directory $dir *]] {
      set name [string range $path [string length $folder/] end]
      if {[file isdirectory $path]} {
        if {$name ni {check_test package_test top_test top_work}} {
          lappend pending $path
        }
      } elseif {[file extension $path] ni {.log .stamp .new} && $name ne "MANIFEST.sha256"
                && ![dict exists $listed $name]} {
        lappend unlisted $name
      }
    }
  }
  if {[llength $unlisted]} {
    fault "files not in the manifest: [lrange $unlisted 0 9]"
  }
  puts "handoff check: MANIFEST.sha256 lists [dict size $listed] files, every hash matched"
  if {![regexp -line {^IR reports: } [read_text $folder/README.txt]]} {
    fault "README.txt does not say whether the IR reports were built"
  }
}

# Check every file is there and non-empty
set files [list $top.lef final.gds final.v chains.txt spare_cells.txt]
foreach corner $corners {
  lappend files ${top}_$corner.lib ${top}_shift_$corner.lib ${top}_$corner.spef
}
foreach mode [dict keys $mode_clocks] {
  lappend files $mode.sdc
}
foreach name $files {
  set path $folder/$name
  if {![file exists $path]} {
    fault "$name is missing"
  } elseif {[file size $path] == 0} {
    fault "$name is empty"
  } else {
    puts [format "handoff check: %-22s %12d bytes" $name [file size $path]]
  }
}
if {$faults > 0} {
  puts "handoff check: FAILED, $faults faults"
  exit 1
}

# List the ports of the netlist, one name a bit
set netlist [read_text $folder/final.v]
if {![regexp -indices "module\\s+$top\\s*\\(" $netlist header]} {
  fault "final.v has no module $top"
  set ports {}
} else {
  set body [string range $netlist [lindex $header 0] [string first endmodule $netlist [lindex $header 0]]]
  set ports {}
  set directions {}
  foreach {all direction range msb lsb names} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);} $body] {
    foreach name [split $names ,] {
      set name [string trim $name]
      if {$range eq ""} {
        lappend ports $name
        dict set directions $name $direction
        continue
      }
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend ports "$name\[$bit\]"
        dict set directions "$name\[$bit\]" $direction
      }
    }
  }
  if {[llength $ports] == 0} {
    fault "final.v declares no ports of $top"
  }
}
puts "handoff check: final.v has [llength $ports] port bits"

# Check the abstract has every port as a pin, and the supplies on TopMetal1
set lef [read_text $folder/$top.lef]
if {![regexp "MACRO\\s+$top\\s" $lef]} {
  fault "$top.lef has no macro $top"
}
regexp "SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)" $lef -> width height
set pins {}
foreach {all name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef] {
  dict set pins $name 1
}
set missing {}
foreach port $ports {
  if {![dict exists $pins $port]} {
    lappend missing $port
  }
}
if {[llength $missing] > 0} {
  fault "$top.lef lacks [llength $missing] ports: [lrange $missing 0 9]"
}
foreach {supply use} {VDD POWER VSS GROUND} {
  set start [string first "PIN $supply\n" $lef]
  set end [string first "END $supply\n" $lef $start]
  set pin [string range $lef $start $end]
  if {$start < 0 || ![regexp "USE $use" $pin] || ![regexp {LAYER TopMetal1} $pin]} {
    fault "$top.lef has no $supply pin of use $use on TopMetal1"
  } else {
    puts "handoff check: $top.lef $supply has [regexp -all {RECT} $pin] shapes on TopMetal1"
  }
  dict unset pins $supply
}
set extra {}
foreach name [dict keys $pins] {
  if {$name ni $ports} {
    lappend extra $name
  }
}
if {[llength $extra] > 0} {
  fault "$top.lef has pins that final.v lacks: [lrange $extra 0 9]"
}
puts [format "handoff check: %s.lef is %s by %s um with %d pins, %d obstruction shapes" $top \
  [expr {[info exists width] ? $width : "?"}] [expr {[info exists height] ? $height : "?"}] \
  [llength [regexp -all -inline -line {^\s*PIN\s} $lef]] \
  [regexp -all {RECT} [string range $lef [string first "\n  OBS" $lef] end]]]

# Check each model has every port, and read one clock-to-output at each corner.
# Groups with an sdf_cond hold the early times, the others the late ones.
set clock_to_output {}
set minimum_period {}
foreach corner $corners {
  set name ${top}_$corner.lib
  set liberty [read_text $folder/$name]
  if {![regexp "cell\\s*\\(\\s*\"?$top\"?\\s*\\)" $liberty]} {
    fault "$name has no cell $top"
    continue
  }
  set lib_pins {}
  foreach {all pin} [regexp -all -inline {pin\s*\(\s*"?([^")]+)"?\s*\)} $liberty] {
    dict set lib_pins $pin 1
  }
  set missing {}
  foreach port $ports {
    if {![dict exists $lib_pins $port]} {
      lappend missing $port
    }
  }
  if {[llength $missing] > 0} {
    fault "$name lacks [llength $missing] ports: [lrange $missing 0 9]"
  }
  set start [string first "pin(\"$probe_output\")" $liberty]
  if {$start < 0} {
    fault "$name has no pin $probe_output"
    continue
  }
  set pin [group_text $liberty $start]
  set at 0
  while {[set at [string first "timing()" $pin $at]] >= 0} {
    set timing [group_text $pin $at]
    incr at [string length "timing()"]
    if {![regexp "related_pin\\s*:\\s*\"$probe_clock\"" $timing] || ![regexp {timing_type\s*:\s*rising_edge} $timing]} {
      continue
    }
    set side [expr {[regexp {sdf_cond} $timing] ? "early" : "late"}]
    foreach edge {rise fall} {
      set table_start [string first "cell_$edge" $timing]
      if {$table_start < 0 || ![regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} [group_text $timing $table_start] -> value]} {
        fault "$name: $probe_clock to $probe_output has no cell_$edge table ($side)"
        continue
      }
      dict set clock_to_output $corner $side $edge $value
    }
  }
  set start [string first "pin(\"$probe_clock\")" $liberty]
  set pin [expr {$start < 0 ? "" : [group_text $liberty $start]}]
  set at [string first "timing_type : minimum_period" $pin]
  if {$at < 0 || ![regexp {rise_constraint[^\{]*\{\s*values\s*\(\s*"\s*([-0-9.eE+]+)} [string range $pin $at end] -> period]} {
    fault "$name: no minimum period of $probe_clock"
  } else {
    dict set minimum_period $corner $period
    puts [format "handoff check: %s %s minimum period %.3f ns" $name $probe_clock $period]
  }
  if {![dict exists $clock_to_output $corner]} {
    fault "$name: no rising-edge arc from $probe_clock to $probe_output"
    continue
  }
  dict for {side edges} [dict get $clock_to_output $corner] {
    puts [format "handoff check: %s %s to %s %s: rise %.3f ns, fall %.3f ns (least slew and load)" $name \
      $probe_clock $probe_output $side [dict get $edges rise] [dict get $edges fall]]
  }
}

# Check each shift model has every port and times each scan port on a test clock
foreach corner $corners {
  set name ${top}_shift_$corner.lib
  set liberty [read_text $folder/$name]
  if {![regexp "cell\\s*\\(\\s*\"?$top\"?\\s*\\)" $liberty]} {
    fault "$name has no cell $top"
    continue
  }
  set missing {}
  set timed 0
  foreach port $ports {
    set start [string first "pin(\"$port\")" $liberty]
    if {$start < 0} {
      lappend missing $port
      continue
    }
    if {![regexp {^(scan_in|scan_out)\[} $port -> kind]} {
      continue
    }
    set pin [group_text $liberty $start]
    set found {}
    set at 0
    while {[set at [string first "timing()" $pin $at]] >= 0} {
      set timing [group_text $pin $at]
      incr at [string length "timing()"]
      if {[regexp {related_pin\s*:\s*"test_clk[0-3]"} $timing] && [regexp {timing_type\s*:\s*(\w+)} $timing -> type]} {
        lappend found $type
      }
    }
    foreach type [dict get $scan_arcs $kind] {
      if {$type ni $found} {
        fault "$name: $port has no $type arc on a test clock"
      }
    }
    incr timed
  }
  if {[llength $missing] > 0} {
    fault "$name lacks [llength $missing] ports: [lrange $missing 0 9]"
  }
  puts "handoff check: $name times $timed scan ports on the test clocks"
}

# A fast model as slow as the slow one was written with the slow corner loaded
if {[dict size $minimum_period] == 2 && [dict get $minimum_period slow] <= [dict get $minimum_period fast]} {
  fault "$probe_clock minimum period is [dict get $minimum_period slow] ns slow and [dict get $minimum_period fast] ns fast"
}
foreach side {late early} {
  foreach edge {rise fall} {
    if {![dict exists $clock_to_output slow $side $edge] || ![dict exists $clock_to_output fast $side $edge]} {
      fault "$probe_clock to $probe_output $side $edge is not in both models"
      continue
    }
    set slow [dict get $clock_to_output slow $side $edge]
    set fast [dict get $clock_to_output fast $side $edge]
    if {$slow <= $fast} {
      fault "$probe_clock to $probe_output $side $edge is $slow ns slow and $fast ns fast, not slower at slow"
    }
  }
}

# Check each parasitics file names the design, and count its nets
set units {}
foreach corner $corners {
  set name ${top}_$corner.spef
  set spef [read_text $folder/$name]
  if {![regexp "\\*DESIGN\\s+\"$top\"" $spef]} {
    fault "$name does not name design $top"
  }
  if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $spef -> value unit]} {
    fault "$name has no capacitance unit"
    continue
  }
  set nets [regexp -all -line {^\*D_NET\s} $spef]
  if {$nets == 0} {
    fault "$name has no nets"
  }
  dict set units $corner $value
  puts "handoff check: $name has $nets nets, capacitance unit $value $unit"
  unset spef
}
if {[dict size $units] == 2 && [dict get $units slow] <= [dict get $units fast]} {
  fault "the slow parasitics do not have the larger capacitance unit"
}

# Check each mode's constraints create its clocks
dict for {mode clocks} $mode_clocks {
  set sdc [read_text $folder/$mode.sdc]
  foreach clock $clocks {
    if {![regexp "create_clock\[^\n\]*-name $clock\\s" $sdc]} {
      fault "$mode.sdc creates no clock $clock"
    }
  }
  puts "handoff check: $mode.sdc has [regexp -all -line {^\S} $sdc] commands"
}

# Check the stream and the chain description
set handle [open $folder/final.gds rb]
binary scan [read $handle 4] H8 record
close $handle
if {$record ne "00060002"} {
  fault "final.gds does not begin with a GDSII header record"
}
if {![regexp -line "^design\\s+$top\$" [read_text $folder/chains.txt]]} {
  fault "chains.txt describes no design $top"
}

if {$package ne ""} {
  check_package $folder $top
}

if {$faults > 0} {
  puts "handoff check: FAILED, $faults faults"
  exit 1
}
puts "handoff check: passed, [llength $files] files in $folder"
