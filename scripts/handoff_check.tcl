source [file join [file dirname [info script]] .. flow platform.tcl]

set corner $::env(CORNER)
set design $::env(DESIGN)

proc fail {message} {
  puts "HANDOFF CHECK FAILED: $message"
  exit 1
}

# Runs one command with its messages caught, and fails on an error or on a
# warning that the pattern given does not allow
proc quietly {what command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    fail "$what: $message"
  }
  foreach line [regexp -all -inline -nocase -line {^.*warning.*$} $log] {
    if {$allowed eq {} || ![regexp $allowed $line]} {
      fail "$what: $line"
    }
  }
}

proc sdc_lines {path} {
  set handle [open $path]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {$line ne "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

# DESIGN
# The netlists as the hand-off gives them, the lanes by their views or by
# their own netlist
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
set lane_lib [expr {[info exists ::env(LANE_LIB)] ? $::env(LANE_LIB) : ""}]
if {$lane_lib ne ""} {
  read_liberty $lane_lib
}
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    fail "no netlist $netlist"
  }
  read_verilog $netlist
}
# Fillers and taps have no Liberty and stand as black boxes.
quietly "linking $design" {link_design $design} {module (FILLER|TAPCELL)\S* not found}
puts "$design links from [join $::env(NETLISTS) {, }]"
if {$design eq "wbl_top" && $lane_lib eq "" && ![llength [get_cells -quiet {g_lane[0].u_lane/*}]]} {
  fail "the lanes of $design have no netlist"
}

# VIEWS
# Read after the link, so that a lane view does not stand in for the lane's netlist
if {[info exists ::env(VIEWS)]} {
  foreach view $::env(VIEWS) {
    quietly "reading $view" {read_liberty $view}
  }
}

# SDC READ BACK
# The SDC must read without a message and write out again line for line.
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
  if {![file exists $sdc]} {
    fail "no SDC $sdc"
  }
  quietly "reading $sdc" {read_sdc $sdc}
  set copy [file rootname $::env(COPY_DIR)/[file tail $sdc]].readback.sdc
  write_sdc -no_timestamp -digits 6 $copy
  set written [sdc_lines $sdc]
  set read [sdc_lines $copy]
  if {[llength $written] != [llength $read]} {
    fail "$sdc has [llength $written] lines and writes back as [llength $read]"
  }
  foreach first $written second $read {
    if {$first ne $second} {
      fail "$sdc writes back otherwise: '$first' became '$second'"
    }
  }
  puts "$sdc reads back cleanly: [llength $written] lines, [llength [all_clocks]] clocks"
}
puts "HANDOFF CHECK PASSED: $design at $corner"
