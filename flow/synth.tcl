yosys -import

set flow_dir [file dirname [info script]]
set level $::env(LEVEL)
set result_dir $::env(RESULT_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.cfg
file mkdir $result_dir

# LIBRARIES
set synth_libs [corner_libs SS]
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
# A trial depth is read from a copy of the package, so the source stays untouched.
set rtl_files $::env(RTL_FILES)
if {[info exists ::env(EB_DEPTH)] && $::env(EB_DEPTH) ne ""} {
  set package [lsearch -inline -glob $rtl_files */wbl_pkg.sv]
  set handle [open $package]
  set text [read $handle]
  close $handle
  regsub {(localparam\s+int\s+EB_DEPTH\s*=\s*)\d+} $text "\\1$::env(EB_DEPTH)" text
  set trial_package $result_dir/wbl_pkg_trial.sv
  set handle [open $trial_package w]
  puts -nonewline $handle $text
  close $handle
  set rtl_files [lreplace $rtl_files [lsearch $rtl_files $package] [lsearch $rtl_files $package] $trial_package]
}
set slang_args [list -D SYNTHESIS --ignore-assertions --top $level]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $level

# CLOCK GATES
techmap -map $flow_dir/clock_gate_map.v t:wbl_clock_gate
hierarchy -check -top $level

# GENERIC SYNTHESIS
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $level -flatten -run :fine {*}$synth_args
synth -top $level -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Registers are named after the wire they drive, so that equivalence finds them.
yosys rename -wire -suffix _reg t:\$_*DFF*_ t:\$_DFFSR*_
opt -purge

# FLIP-FLOPS
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [seq_lib SS [lindex $vt_flavours 0]] {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints $result_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/$abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $clock_period
splitnets
opt_clean -purge
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf {*}$buffer_cell

# REPORTS AND NETLIST
tee -o $result_dir/1_synth_check.txt check -mapped
tee -o $result_dir/1_synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0]
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $result_dir/1_synth.v

# A hardened block keeps its own localparams, which the blackbox carries onto
# each instance as parameters. They are dropped, since the block is built once.
set handle [open $result_dir/1_synth.v]
set netlist [read $handle]
close $handle
foreach module $hard_blocks {
  set pattern [string map [list MODULE $module] {(\n\s*MODULE) #\(([^()]|\([^()]*\))*\)}]
  regsub -all $pattern $netlist {\1} netlist
}
set handle [open $result_dir/1_synth.v w]
puts -nonewline $handle $netlist
close $handle

# Cell count per threshold flavour, read back from the netlist
set handle [open $result_dir/1_synth.v]
set netlist [read $handle]
close $handle
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach {match tag} [regexp -all -inline -line {^\s+\S+_ASAP7_75t_(L|R|SL)\s} $netlist] {
  dict incr counts $tag
  incr total
}
set flops [regexp -all -line {^\s+(DFF|SDF)\S+_ASAP7_75t_\S+\s} $netlist]
set macros [regexp -all -line {^\s+fakeregfile_128x64\s} $netlist]
set handle [open $result_dir/1_synth_cells.txt w]
puts $handle "level $level"
puts $handle "cells $total"
puts $handle "flops $flops"
puts $handle "macros $macros"
foreach tag {L R SL} {
  puts $handle [format "vt_%s %d %.1f%%" $tag [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / max($total, 1)}]]
}
close $handle
puts [exec cat $result_dir/1_synth_cells.txt]
if {[dict get $counts SL] > 0.28 * $total} {
  error "SLVT share is above 28% of the cells"
}
