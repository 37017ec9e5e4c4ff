source $flow_dir/supply.tcl
set failures {}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts -nonewline $setup_log
if {[regexp {\S} $setup_log]} {
  lappend failures "check_setup reports problems"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name is outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set edge [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax]
        && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
if {[catch {check_supplies 0} message]} {
  lappend failures $message
}

if {$failures ne {}} {
  foreach failure $failures {
    puts "GPL CHECK FAILED: $failure"
  }
  error "[llength $failures] placement check(s) failed"
}
puts "GPL CHECKS PASSED: [llength $macros] macros, supplies connected, every endpoint constrained"
