# CLOCK GATE VIEWS
# The kit's clock gates time CLK to GCLK under 'when : "(ENA) + (!ENA *
# SE)"'. With the scan enable held at 1 in shift, OpenSTA then passes no
# rising edge through a gate, and every register behind one goes untimed in
# that mode: 3,942 of the top's 6,949 scan_clk registers on release 1.4's
# final layout. Their clock arrivals then also drop out of the mean that
# places every input port's reference, which stood 7.6 ps late at FF against
# sign-off's. Sign-off reads the gates without the condition. A session that
# times a mode as sign-off does reads copies of the sequential views without
# it, written at run time to a folder of the build. The stages that time the
# merged mode leave the scan enable free, and the gates pass both edges there.

# The path of the copy of one Liberty file. The kit's clock gates are in its
# sequential views; every other file is returned as it is.
proc icg_view {lib dir} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set gates [regexp -all {\n\s*cell \(ICG} $text]
  if {!$gates} {
    error "icg_views.tcl: $lib has no clock gate"
  }
  set count [regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$count != $gates} {
    error "icg_views.tcl: $lib has $gates clock gates and $count conditional CLK to GCLK arcs"
  }
  file mkdir $dir
  set copy [file join $dir [file tail $lib]]
  # Sessions that run side by side each write their own file and rename it.
  set partial $copy.[pid]
  set handle [open $partial w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $partial $copy
  return $copy
}

# Makes corner_libs (platform.tcl) return the copies for the rest of the session
proc use_icg_views {dir} {
  if {[info commands kit_corner_libs] ne ""} {
    return
  }
  set ::icg_view_dir $dir
  rename corner_libs kit_corner_libs
  proc corner_libs {corner {flavours {}}} {
    return [lmap lib [kit_corner_libs $corner $flavours] {icg_view $lib $::icg_view_dir}]
  }
}
