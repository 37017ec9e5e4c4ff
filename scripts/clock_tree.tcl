set mode $::env(MODE)
set corner $::env(CORNER)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
suppress_msg 1212

proc fail {message} {
  puts "CLOCK TREE CHECK FAILED: $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    fail "no $what ([expr {$path eq "" ? "unset" : $path}])"
  }
}

proc env_or_empty {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# LIBRARIES
# The platform's lists of Liberty files, read in place, and the sequential
# views' copies whose clock gates pass the clock with the scan enable held
# (flow/icg_views.tcl)
source [file join [file dirname [info script]] .. flow icg_views.tcl]
set icg_view_dir [file join [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}] icg_views]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach tag {L R SL} {
  foreach pattern [list AO_${tag}VT_${corner}_nldm_211120.lib.gz INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz \
                     OA_${tag}VT_${corner}_nldm_211120.lib.gz SIMPLE_${tag}VT_${corner}_nldm_211120.lib.gz \
                     SEQ_${tag}VT_${corner}_nldm_220123.lib] {
    need_file $lib_dir/asap7sc7p5t_$pattern "Liberty file"
    read_liberty [icg_view $lib_dir/asap7sc7p5t_$pattern $icg_view_dir]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# FLAT DESIGN
# Both levels' final netlists, linked at the top, with each lane's parasitics read under its own instance
if {[env_or_empty NETLIST] ne ""} {
  foreach netlist $::env(NETLIST) {
    read_verilog $netlist
  }
  link_design wbl_top
  read_sdc $::env(SDC)
} else {
  set lane_netlist [env_or_empty LANE_NETLIST]
  set top_netlist [env_or_empty TOP_NETLIST]
  set lane_spef [env_or_empty LANE_SPEF]
  set top_spef [env_or_empty TOP_SPEF]
  need_file $lane_netlist "routed lane netlist"
  need_file $top_netlist "routed top netlist"
  need_file $lane_spef "lane parasitics at $corner"
  need_file $top_spef "top parasitics at $corner"
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design wbl_top
  # The SDC places each input's reference on the register nearest the mean
  # clock arrival, so the parasitics are read before it, and again after it,
  # whose set_load is otherwise timed wrongly.
  proc read_parasitics {} {
    global top_spef lane_spef
    read_spef $top_spef
    for {set lane 0} {$lane < 8} {incr lane} {
      read_spef -path "g_lane\[$lane\].u_lane" $lane_spef
    }
  }
  read_parasitics
  read_sdc constraints/wbl_top.sdc
  read_parasitics
}
set_propagated_clock [all_clocks]

# LANE CROSSINGS
# The top's SDC times the lanes by their views and so carries none of the
# lanes' own crossing exceptions. The lane's bounds are set again on each lane's
# flat copy, or its Gray pointers and held words would be timed as synchronous
# paths between unrelated periods.
if {$mode ne "shift" && [env_or_empty NETLIST] eq ""} {
  set first_stages {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[string match g_lane*sync.stage1*/D $name] && ![string match *reset_sync* $name]} {
      lappend first_stages $pin
    }
  }
  if {![llength $first_stages]} {
    fail "no synchronizer first stage found in the lanes"
  }
  set_max_delay -ignore_clock_latency 700.0 -to $first_stages
  set_false_path -hold -to $first_stages
  for {set lane 0} {$lane < 8} {incr lane} {
    foreach {launch capture period} [list rx_clk_$lane core_clk 941.176 ptx_clk core_clk 941.176 \
                                       core_clk rx_clk_$lane 1999.6 core_clk ptx_clk 2000.0] {
      set_max_delay -ignore_clock_latency $period -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
  puts [format "lane crossings: %d first stages bounded at 700 ps, clock pairs bounded at the capture period" \
    [llength $first_stages]]
}

# SINK LATENCIES
# Each register clock pin's latest arrival, from the clock's edge at its port
proc latencies {pins} {
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival < -1e20 || $arrival > 1e20} {
      continue
    }
    lappend found $arrival
  }
  return $found
}

proc clock_sinks {clock} {
  return [all_registers -clock $clock -clock_pins]
}

set failures 0
proc judge {name values latency_limit skew_limit} {
  global corner mode failures
  if {![llength $values]} {
    puts [format "%-22s %5s %4s no register reaches this clock" $name $mode $corner]
    incr failures
    return
  }
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  set skew [expr {$longest - $shortest}]
  set verdict INFO
  if {$latency_limit ne ""} {
    set verdict PASS
    if {$longest > $latency_limit || $skew > $skew_limit} {
      set verdict FAIL
      incr failures
    }
  }
  puts [format "%-22s %5s %4s %6d sinks  latency %6.1f to %6.1f ps  skew %5.1f ps  %s" \
    $name $mode $corner [llength $values] $shortest $longest $skew $verdict]
}

# CLOCKS
# The specification's limits: core_clk and ptx_clk 595 ps of insertion with 100 ps of skew, the registers of the
# flit outputs among them, cfg_clk's mean within 100 ps of core_clk's, and each lane's rx_clk 350 ps with 80 ps.
if {$mode eq "func"} {
  set core_sinks [clock_sinks core_clk]
  set core [latencies $core_sinks]
  judge core_clk $core 595.0 100.0

  set core_names [lmap pin $core_sinks {get_full_name $pin}]
  set flit_registers {}
  foreach pin [get_fanin -to [get_ports {tx_flit_ready rx_flit_valid rx_flit_data[*]}] -startpoints_only -flat] {
    if {[get_full_name $pin] in $core_names} {
      lappend flit_registers $pin
    }
  }
  judge "core_clk flit outputs" [latencies $flit_registers] 595.0 100.0

  set cfg [latencies [clock_sinks cfg_clk]]
  judge cfg_clk $cfg "" ""
  if {[llength $core] && [llength $cfg]} {
    set core_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$core]] / [llength $core]}]
    set cfg_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$cfg]] / [llength $cfg]}]
    set offset [expr {abs($cfg_mean - $core_mean)}]
    set verdict [expr {$offset <= 100.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-22s %5s %4s mean %6.1f ps against core_clk's %6.1f ps, %5.1f ps apart  %s" \
      "cfg_clk to core_clk" $mode $corner $cfg_mean $core_mean $offset $verdict]
  }

  for {set lane 0} {$lane < 8} {incr lane} {
    judge rx_clk_$lane [latencies [clock_sinks rx_clk_$lane]] 350.0 80.0
  }
  judge ptx_clk [latencies [clock_sinks ptx_clk]] 595.0 100.0
} else {
  judge scan_clk [latencies [clock_sinks scan_clk]] "" ""
}

# FLAT TIMING
foreach {side name} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  set slack_ps [expr {$slack * 1e12}]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-22s %5s %4s worst %s slack %8.1f ps  %s" "flat timing" $mode $corner $name $slack_ps $verdict]
}

# WORST FLAT PATHS
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -format end
  report_checks -path_delay $side -digits 1
}

if {$failures} {
  fail "$failures figure(s) out of limits in $mode at $corner"
}
puts "CLOCK TREE CHECK PASSED: $mode at $corner"
