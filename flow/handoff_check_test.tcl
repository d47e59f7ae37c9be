# Hand-off check on broken folders

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh flow/handoff_check_test.tcl FOLDER TOP WORK"
  exit 2
}
lassign $argv folder top work
set folder [file normalize $folder]
set files [list $top.lef ${top}_slow.lib ${top}_fast.lib ${top}_shift_slow.lib ${top}_shift_fast.lib \
  ${top}_slow.spef ${top}_fast.spef func.sdc capture.sdc shift.sdc final.gds final.v chains.txt]

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  file delete $path
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Break one view of a linked copy of the folder
proc break_case {case dir} {
  global folder top
  switch $case {
    intact {}
    lef_port {
      set lef [read_text $folder/$top.lef]
      if {![regsub {\n  PIN m_axis_tdata\[5\]\n.*?\n  END m_axis_tdata\[5\]\n} $lef "\n" lef]} {
        error "no pin m_axis_tdata\[5\] to take out"
      }
      write_text $dir/$top.lef $lef
    }
    lef_supply {
      set lef [read_text $folder/$top.lef]
      if {![regsub {(\n  PIN VDD\n.*?)LAYER TopMetal1 ;(.*?\n  END VDD\n)} $lef {\1LAYER Metal5 ;\2} lef]} {
        error "no VDD shape on TopMetal1 to move"
      }
      write_text $dir/$top.lef $lef
    }
    empty_sdc {
      write_text $dir/capture.sdc ""
    }
    fast_as_slow {
      file delete $dir/${top}_fast.lib
      file link -symbolic $dir/${top}_fast.lib $folder/${top}_slow.lib
    }
    fast_period {
      set pattern {(pin\("core_clk"\).*?timing_type : minimum_period.*?values\(")([0-9.]+)"}
      regexp $pattern [read_text $folder/${top}_slow.lib] -> head slow_period
      if {![regsub $pattern [read_text $folder/${top}_fast.lib] "\\1$slow_period\"" fast]} {
        error "no minimum period of core_clk in the fast model"
      }
      write_text $dir/${top}_fast.lib $fast
    }
    no_chains {
      file delete $dir/chains.txt
    }
    shift_scan_arc {
      set model [read_text $folder/${top}_shift_slow.lib]
      set start [string first {pin("scan_out[0]")} $model]
      set end [string first {pin("} $model [expr {$start + 1}]]
      if {$end < 0} {
        set end [string length $model]
      }
      set pin [string range $model $start [expr {$end - 1}]]
      set moved [regsub -all {related_pin : "test_clk[0-3]"} $pin {related_pin : "core_clk"} pin]
      if {$start < 0 || $moved == 0} {
        error "no test clock arc at scan_out\[0\] in the shift model"
      }
      write_text $dir/${top}_shift_slow.lib [string replace $model $start [expr {$end - 1}] $pin]
    }
    package_intact {}
    package_changed {
      write_text $dir/chains.rst "[read_text $folder/chains.rst]\nA line added after the manifest.\n"
    }
    package_unlisted {
      write_text $dir/notes.txt "A file that the manifest does not list.\n"
    }
    package_no_manifest {
      file delete $dir/MANIFEST.sha256
    }
    package_no_peak {
      unlink_signoff $dir
      file delete $dir/signoff/${top}_peak.report.json
      rewrite_manifest $dir
    }
    package_summary_no_peak {
      unlink_signoff $dir
      set summary [read_text $folder/signoff/summary.rst]
      if {![regsub -all -line "^${top}_peak .*\n" $summary "" summary]} {
        error "no row of ${top}_peak in summary.rst"
      }
      write_text $dir/signoff/summary.rst $summary
      rewrite_manifest $dir
    }
  }
}

# Replace the linked signoff folder by a folder of links, so that one file can go
proc unlink_signoff {dir} {
  global folder
  file delete $dir/signoff
  file mkdir $dir/signoff
  foreach path [glob -directory $folder/signoff *] {
    file link -symbolic $dir/signoff/[file tail $path] $path
  }
}

# Write the manifest again for the files left, so that only the package's own
# rules can stop the folder
proc rewrite_manifest {dir} {
  global folder
  set lines {}
  foreach line [split [string trimright [read_text $folder/MANIFEST.sha256] "\n"] "\n"] {
    set name [string range $line 66 end]
    if {[file isfile $dir/$name]} {
      lappend lines "[lindex [exec sha256sum $dir/$name] 0]  $name"
    }
  }
  file delete $dir/MANIFEST.sha256
  write_text $dir/MANIFEST.sha256 "[join $lines "\n"]\n"
}

# Link the whole package, work folders aside
proc link_package {dir} {
  global folder
  foreach path [glob -directory $folder *] {
    if {[file tail $path] ni {check_test package_test top_work}} {
      file link -symbolic $dir/[file tail $path] $path
    }
  }
}

set wrong 0
foreach {case expected} {
  intact pass
  lef_port fail
  lef_supply fail
  empty_sdc fail
  fast_as_slow fail
  fast_period fail
  no_chains fail
  shift_scan_arc fail
  package_intact pass
  package_changed fail
  package_unlisted fail
  package_no_manifest fail
  package_no_peak fail
  package_summary_no_peak fail
} {
  set dir $work/$case
  file delete -force $dir
  file mkdir $dir
  set mode {}
  if {[string match package_* $case]} {
    link_package $dir
    set mode --package
  } else {
    foreach name $files {
      file link -symbolic $dir/$name $folder/$name
    }
  }
  break_case $case $dir
  set status [catch {exec tclsh flow/handoff_check.tcl $dir $top {*}$mode 2>@1} output]
  set outcome [expr {$status ? "fail" : "pass"}]
  set faults [lsearch -all -inline [split $output "\n"] "*FAULT*"]
  set reason [expr {[llength $faults] ? [lindex $faults 0] : [lindex [split $output "\n"] end]}]
  if {$outcome ne $expected} {
    puts "handoff check test: $case should $expected but did $outcome: $reason"
    incr wrong
  } else {
    puts "handoff check test: $case ${outcome}ed as it should: $reason"
  }
}
if {$wrong > 0} {
  puts "handoff check test: FAILED, $wrong cases"
  exit 1
}
puts "handoff check test: passed, the check stopped every broken folder"
