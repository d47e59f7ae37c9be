# Slow-corner views

proc read_lefs {} {
  global tech_lef cell_lef macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef [macro_view $master .lef]
  }
}

# Read the Liberty files and return their paths. A file that has a copy in
# the folder copies (the sign-off run's corrected views) is read from there.
proc read_libraries {{copies ""}} {
  global cell_lib_slow macro_masters corner_slow
  set paths [list $cell_lib_slow]
  foreach master $macro_masters {
    lappend paths [macro_view $master _$corner_slow.lib]
  }
  set read {}
  foreach path $paths {
    set copy [file join $copies [string trimleft [file normalize $path] /]]
    if {$copies ne "" && [file isfile $copy]} {
      set path $copy
    }
    read_liberty $path
    lappend read $path
  }
  return $read
}

proc read_views {} {
  read_lefs
  read_libraries
}
