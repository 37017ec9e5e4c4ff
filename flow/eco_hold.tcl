source [file join [file dirname [info script]] open.tcl]
source $flow_dir/icg_views.tcl
use_icg_views $result_dir/icg_views

set hold_margin 5.0
# The ECO's slew limit (eco.tcl), 20 ps inside sign-off's 320 ps
set slew_limit 300.0
set signoff_slew_limit 320.0
set setup_floor 5.0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set signoff_modes {func shift}
set corners {SS FF}

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# LANE REFERENCE
# Sign-off times the top with the lanes as views, so the port budgets count
# from the mean clock arrival at the top's own registers. Timed flat, the
# lanes hold three quarters of the block's core_clk registers and five sixths
# of its scan_clk registers, and their mean arrival stands before the top's:
# at FF by about 20 ps on core_clk, and by 17.1 ps on scan_clk on release
# 1.4's top (444.8 against 461.9 ps). Every input on the clock is therefore
# held against the lanes' mean arrival as well, which is the arrival at each
# lane's clock pin plus the lane's mean insertion: the flit inputs on core_clk
# in func, and in shift every input on scan_clk (the scan, receive, flit and
# register port inputs). Release 1.4's top, held so in shift only at its scan
# and receive inputs, read -14.0 ps of flat hold at FF from s_axi_wdata[23]
# into u_regs.w_data[23]_reg.
# The mean arrival at the lane's registers from its clock pin at a corner, as
# the lane's flow measured it on its final layout (lane_arrivals.tcl). The
# middle of the insertion range that the view gives stood 19.7 ps before it
# on scan_clk at FF in release 1.4 (137.5 against 157.2 ps), since scan_clk
# reaches registers over the three functional trees.
proc lane_insertion {corner clock} {
  set path $::env(LANE_DIR)/wbl_lane_$corner.arrivals
  if {![file exists $path]} {
    error "eco_hold.tcl: no lane register arrivals at $corner ($path)"
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]} {
      error "eco_hold.tcl: unparsed line in $path: $line"
    }
    if {[lindex $line 0] eq $clock} {
      return [lindex $line 1]
    }
  }
  error "eco_hold.tcl: $path gives no arrival on $clock"
}

proc lane_reference_margin {clock inputs} {
  set top_means [lindex [::clock_arrival::measure $clock] 2]
  set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == wbl_lane"] -filter "name == $clock"]
  if {![llength $lane_pins]} {
    error "eco_hold.tcl: no lane $clock pin"
  }
  set margin 0.0
  foreach corner $::corners {
    set arrivals {}
    foreach pin $lane_pins {
      set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      lappend arrivals [expr {1e12 * [dict get $corners $clock $corner]}]
    }
    set lane_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + [lane_insertion $corner $clock]}]
    set top_mean [expr {1e12 * [dict get $top_means $corner]}]
    puts [format "lane reference on %s at %s: lanes' registers %.1f ps, top's %.1f ps" $clock $corner $lane_mean $top_mean]
    set margin [expr {max($margin, $top_mean - $lane_mean)}]
  }
  if {![llength $inputs]} {
    error "eco_hold.tcl: no input to hold against the lanes' $clock"
  }
  if {$margin > 0} {
    set_input_delay {*}[at_mean_arrival $clock] -add_delay -min [expr {-$margin}] $inputs
  }
  puts [format "lane reference: %d inputs on %s held %.1f ps tighter" [llength $inputs] $clock $margin]
}

# TIMING SESSION
# The SDC reads its mode once, so each signed-off mode is timed in a session
# of its own, started below with ECO_HOLD_TIMING set to the database, the SPEF
# and the report. Each corner has a session of its own too, as at sign-off:
# the SDC places each input port's reference on the register nearest the
# mean clock arrival at every corner loaded, and with both corners loaded
# that register is not the one nearest the mean at FF alone. Extraction
# rewrites the wires in memory and drops the detailed router's patches, so it
# runs only in these sessions, which write nothing but the SPEF and the
# report.
if {[info exists ::env(ECO_HOLD_TIMING)]} {
  lassign $::env(ECO_HOLD_TIMING) odb spef report
  set corners [list $::env(ECO_HOLD_CORNER)]
  read_physical
  read_corners $corners
  read_db $odb
  source $platform_dir/setRC.tcl
  if {![file exists $spef]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }
  # The SPEF is read again after the SDC, whose set_load is otherwise timed
  # wrongly.
  read_parasitics $spef
  read_constraints 1
  set_propagated_clock [all_clocks]
  read_parasitics $spef
  if {$level eq "wbl_top" && $::env(SIGNOFF_MODE) eq "func"} {
    lane_reference_margin core_clk [get_ports {tx_flit_valid tx_flit_data[*] rx_flit_ready}]
  } elseif {$level eq "wbl_top" && $::env(SIGNOFF_MODE) eq "shift"} {
    lane_reference_margin scan_clk [get_ports {scan_in* rx_valid[*] rx_data[*] tx_flit_valid tx_flit_data[*]
      rx_flit_ready s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
      s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
  }

  # A miss at an output port is mended ahead of the port's driver, so the
  # pin that takes the delay cell is the driver's input on the worst path.
  #
  # LANE LAUNCH MARGIN
  # A path launched in a lane is timed here from the view's clock-to-output
  # arc. On run top-r14 the worst of them (lane 7's rxb_out_data[241] into
  # entry_data[241]_reg, shift, FF) held +8.40 ps in this session and +0.02
  # ps in the flat check on sign-off's parasitics, and the same class stood
  # at the top of the flat check's list in func at FF (+3.60 ps). At the top
  # such a path is held 8 ps above the margin.
  set lane_launch_margin [expr {$level eq "wbl_top" ? 8.0 : 0.0}]
  set miss_paths [dict create]
  # A second session of each mode gives the setup slack of the miss paths'
  # data pins of every mode, listed in ECO_HOLD_SETUP_PINS.
  if {[info exists ::env(ECO_HOLD_SETUP_PINS)]} {
    set handle [open $::env(ECO_HOLD_SETUP_PINS)]
    set data_pins [read $handle]
    close $handle
    set handle [open $report w]
    foreach data_pin $data_pins {
      set found [sta::find_pin $data_pin]
      if {$found eq "NULL" || $found eq ""} {
        error "eco_hold.tcl: no pin $data_pin"
      }
      # A pin on no constrained path reads INF
      set slack [get_property $found slack_max]
      if {[string match -nocase *inf* $slack]} {
        set slack 1e9
      }
      puts $handle [list setup $data_pin $slack]
    }
    close $handle
    exit
  }
  set handle [open $report w]
  foreach corner $corners {
    set worst {}
    foreach delay {min max} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      lappend worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "n/a"}]
    }
    set misses {}
    foreach path [find_timing_paths -path_delay min -scenes $corner \
                    -slack_max [expr {$hold_margin + $lane_launch_margin}] -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$lane_launch_margin > 0} {
        set start [get_property $path startpoint]
        if {![$start is_top_level_port] && [get_property [get_cells -of_objects $start] ref_name] eq "wbl_lane"} {
          set slack [expr {$slack - $lane_launch_margin}]
        }
        if {$slack >= $hold_margin} {
          continue
        }
      }
      set endpoint [get_property $path endpoint]
      set points [get_property $path points]
      set load $endpoint
      if {[$endpoint is_top_level_port] && [llength $points] >= 3} {
        set load [get_property [lindex $points end-2] pin]
      }
      lappend misses [list [get_full_name $endpoint] [get_full_name $load] $slack]
      # The data pins of the path's last cells, nearest the endpoint first
      # (DELAY CELLS below). The first point is the startpoint (a register's
      # clock pin or a port). Reading a pin's clocks here searches again and
      # frees the path ends, which crashed the session.
      set data_pins {}
      foreach point [lreverse [lrange $points 1 end]] {
        set point_pin [get_property $point pin]
        if {[$point_pin is_top_level_port] || [get_property $point_pin direction] ne "input"} {
          continue
        }
        lappend data_pins [get_full_name $point_pin]
        if {[llength $data_pins] == 6} {
          break
        }
      }
      dict set miss_paths [get_full_name $load] $data_pins
    }
    puts $handle [list corner $corner {*}$worst [llength $misses]]
    foreach miss $misses {
      puts $handle [list miss $corner {*}$miss]
    }
  }
  dict for {load data_pins} $miss_paths {
    puts $handle [list path $load $data_pins]
  }
  # Pins above the slew limit at either corner, clock pins aside (the tree
  # has its own limit), read once in func
  if {$::env(SIGNOFF_MODE) eq "func"} {
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $slew_limit || [llength [get_property $pin clocks]]} {
        continue
      }
      puts $handle [list slew [get_full_name $pin] $slew]
    }
  }
  close $handle
  exit
}

# Runs a timing session for each signed-off mode and corner and returns
# {mode {corner {hold setup count}}}, {load {corner slack}} and {pin slew}.
proc time_modes {odb step} {
  global flow_dir result_dir signoff_modes
  set spef $result_dir/5_3_eco_hold_$step.spef
  file delete $spef
  set summary [dict create]
  set misses [dict create]
  set slews [dict create]
  set ::miss_paths [dict create]
  set ::setup_budgets [dict create]
  foreach mode $signoff_modes {
    foreach corner $::corners {
      set report $result_dir/5_3_eco_hold_${step}_${mode}_$corner.txt
      set log $result_dir/5_3_eco_hold_${step}_${mode}_$corner.log
      set ::env(ECO_HOLD_TIMING) [list $odb $spef $report]
      set ::env(ECO_HOLD_CORNER) $corner
      set ::env(SIGNOFF_MODE) $mode
      if {[catch {exec openroad -no_init -exit $flow_dir/eco_hold.tcl >& $log}]} {
        puts [exec tail -20 $log]
        error "eco_hold.tcl: the $step timing session in mode $mode at $corner failed, see $log"
      }
      set handle [open $report]
      while {[gets $handle line] >= 0} {
        if {[lindex $line 0] eq "corner"} {
          lassign $line - corner hold setup count
          dict set summary $mode $corner [list $hold $setup $count]
        } elseif {[lindex $line 0] eq "slew"} {
          lassign $line - pin slew
          if {![dict exists $slews $pin] || $slew > [dict get $slews $pin]} {
            dict set slews $pin $slew
          }
        } elseif {[lindex $line 0] eq "path"} {
          lassign $line - load data_pins
          if {![dict exists $::miss_paths $load]} {
            dict set ::miss_paths $load $data_pins
          }
        } else {
          lassign $line - corner endpoint load slack
          if {![dict exists $misses $load $corner] || $slack < [dict get $misses $load $corner]} {
            dict set misses $load $corner $slack
          }
        }
      }
      close $handle
    }
  }
  # Setup of every miss path's data pins in every mode, at SS, where setup
  # binds
  set data_pins {}
  dict for {load pins} $::miss_paths {
    lappend data_pins {*}$pins
  }
  set data_pins [lsort -unique $data_pins]
  if {[llength $data_pins]} {
    set pin_file $result_dir/5_3_eco_hold_${step}_pins.txt
    set handle [open $pin_file w]
    puts $handle $data_pins
    close $handle
    set ::env(ECO_HOLD_SETUP_PINS) $pin_file
    foreach mode $signoff_modes {
      set report $result_dir/5_3_eco_hold_${step}_${mode}_setup.txt
      set log $result_dir/5_3_eco_hold_${step}_${mode}_setup.log
      set ::env(ECO_HOLD_TIMING) [list $odb $spef $report]
      set ::env(ECO_HOLD_CORNER) SS
      set ::env(SIGNOFF_MODE) $mode
      if {[catch {exec openroad -no_init -exit $flow_dir/eco_hold.tcl >& $log}]} {
        puts [exec tail -20 $log]
        error "eco_hold.tcl: the $step setup session in mode $mode failed, see $log"
      }
      set handle [open $report]
      set count 0
      while {[gets $handle line] >= 0} {
        lassign $line word data_pin slack
        if {$word ne "setup" || ![string is double -strict $slack]} {
          error "eco_hold.tcl: unparsed line in $report: $line"
        }
        incr count
        if {![dict exists $::setup_budgets $data_pin] || $slack < [dict get $::setup_budgets $data_pin]} {
          dict set ::setup_budgets $data_pin $slack
        }
      }
      close $handle
      if {$count != [llength $data_pins]} {
        error "eco_hold.tcl: $report gives $count of [llength $data_pins] pins"
      }
    }
    unset ::env(ECO_HOLD_SETUP_PINS)
  }
  unset ::env(ECO_HOLD_TIMING) ::env(ECO_HOLD_CORNER)
  return [list $summary $misses $slews]
}

proc print_slacks {step summary} {
  puts [format "%-8s %-6s %-6s %10s %10s %8s" $step mode corner hold_wns setup_wns "<margin"]
  dict for {mode corner_values} $summary {
    dict for {corner values} $corner_values {
      lassign $values hold setup count
      puts [format "%-8s %-6s %-6s %10s %10s %8d" $step $mode $corner [format_slack $hold] [format_slack $setup] $count]
    }
  }
}

proc format_slack {slack} {
  if {[string is double -strict $slack]} {
    return [format %.2f $slack]
  }
  return $slack
}

# ROUNDS
# The step runs up to three times (ECO_HOLD_ROUND 1 to 3, mk/flow.mk). The
# cells are sized on the routed parasitics of the nets they join, and the
# rerouted nets around them read differently once extracted: release 1.1's
# top ended its first round at -2.52 ps of hold at FF in func
# (u_tx_path.u_ingress.beat_data[5]_reg/D). A round that ends with hold under
# 0 writes its database and leaves the pins to the next; a closed round
# leaves a marker, and the later rounds then end at once. Nets are split for
# slew in the first round only. A later round whose detailed route leaves
# markers writes nothing: the database of the round before stands, with the
# misses that its timing gave, and the rounds end. In release 1.5 the top's
# second round put 119 delay cells beside the flit inputs and the register
# port, and its route ended with 176 markers, 74 of them shorts against
# net8405 along the row at y 74.7 um.
set round [expr {[info exists ::env(ECO_HOLD_ROUND)] ? $::env(ECO_HOLD_ROUND) : 1}]
set closed_marker $result_dir/5_3_eco_hold.closed
set ended_marker $result_dir/5_3_eco_hold.ended
if {$round == 1} {
  file delete $closed_marker $ended_marker
} elseif {[file exists $closed_marker]} {
  puts "ECO hold: closed in an earlier round, round $round not needed"
  exit
} elseif {[file exists $ended_marker]} {
  puts "ECO hold: an earlier round's route left markers, round $round not run"
  exit
}
set step_before [expr {$round == 1 ? "before" : "before_r$round"}]
set step_after [expr {$round == 1 ? "after" : "after_r$round"}]

# BEFORE
lassign [time_modes $result_dir/5_3_eco.odb $step_before] summary_before misses slews_before
print_slacks before $summary_before
# Slews are split in the first round only; the later ones mend hold.
if {$round > 1} {
  set slews_before [dict create]
}
dict for {pin slew} $slews_before {
  puts [format "ECO slew: %s at %.1f ps" $pin $slew]
}
if {[dict size $misses] == 0 && [dict size $slews_before] == 0} {
  puts "ECO hold: no endpoint under $hold_margin ps of hold in [join $signoff_modes { or }] and no pin above\
    $slew_limit ps, 5_3_eco.odb left unchanged"
  close [open $closed_marker w]
  exit
}
puts "ECO hold: [dict size $misses] pins to delay, [dict size $slews_before] pins above $slew_limit ps"

# SESSION
# Merged mode holds the functional and the shift clocks at once. Hold is
# judged in the timing sessions, and this one only measures what a delay cell
# adds and what setup it leaves.
set ::env(SIGNOFF_MODE) merged
read_physical
read_corners $corners
read_db $result_dir/5_3_eco.odb
set block [ord::get_db_block]
set_layers
read_parasitics $result_dir/5_3_eco_hold_$step_before.spef
read_constraints 1
set_propagated_clock [all_clocks]
read_parasitics $result_dir/5_3_eco_hold_$step_before.spef

# FILL
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set filled 1
    break
  }
}
if {$filled} {
  remove_fillers
}

# GLOBAL ROUTE
set global_route_args {}
if {[file exists $flow_dir/groute_$level.tcl]} {
  source $flow_dir/groute_$level.tcl
}
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 2
global_route -start_incremental

# BUFFER SWAPS AT BLOCK PINS
# A lane's receive pins stand over the three rows below it, which the port
# and hold buffers of its 65 inputs fill where the pins are: in a trial at
# commit ffef9bf, 157 delay cells placed at those pins were legalized beside
# the lane, and the detailed route ended on 74 shorts against it. The chain
# from each receive port is a hold buffer, the port buffer (BUFx2) and a hold
# buffer, each with one load, so the port buffer is swapped first for the
# smallest delay cell of at least its width that lifts the pin to the margin
# (HB2xp67 has the same footprint). The chain's other cells are already the
# largest delay cells. Returns the hold gained at the pin.
proc swap_upstream_buffer {pin load needed} {
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 4 && $net ne ""} {incr depth} {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
      return 0.0
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return 0.0
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[string match BUFx2_ASAP7_75t_* $master]} {
      set start [get_property $pin slack_min]
      foreach cell {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        set gain [expr {[get_property $pin slack_min] - $start}]
        if {[get_property $pin slack_max] < $::setup_floor} {
          error "eco_hold.tcl: $cell for [get_full_name $inst] leaves [format %.1f [get_property $pin slack_max]] ps of setup at $load"
        }
        if {$gain >= $needed} {
          break
        }
      }
      lappend ::swapped [get_full_name $inst]
      puts [format "ECO hold: %s (%s to %s) for %s, %.2f ps needed, %.2f ps added" [get_full_name $inst] $master $cell \
        $load $needed $gain]
      return $gain
    }
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0.0
    }
    set net [get_nets -quiet -of_objects [lindex $inputs 0]]
  }
  return 0.0
}

# DELAY CELLS
# Each pin gets the smallest delay cell that lifts it to the margin in every
# mode and corner, and a second one in series if the largest falls short. A
# cell that would take setup at the pin below the floor stops the stage.
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set added {}
set swapped {}
set delay_cell_needed [dict create]
dict for {load corner_slacks} $misses {
  set needed [expr {$hold_margin - [tcl::mathfunc::min {*}[dict values $corner_slacks]]}]
  set pin [sta::find_pin $load]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco_hold.tcl: no pin $load"
  }
  # A pin of a lane or a register file gets its cell beside the pin; the
  # block's origin can lie 57 um from it (run top-r12's detailed route
  # stalled on cells placed there). A cell's pin takes the cell's origin.
  set db_pin [sta::sta_to_db_pin $pin]
  if {$level eq "wbl_top" && [[[$db_pin getInst] getMaster] isBlock]} {
    set gain [swap_upstream_buffer $pin $load $needed]
    if {$gain >= $needed} {
      continue
    }
    set needed [expr {$needed - $gain}]
    lassign [$db_pin getAvgXY] found x y
    if {!$found} {
      error "eco_hold.tcl: pin $load has no shape"
    }
    set cell_pin $pin
    set cell_load $load
  } else {
    # SETUP IN EVERY MODE
    # This session is in merged mode, whose setup can differ from a signed-off
    # mode's. In the lane's first ECO of release 1.2, a delay cell for a shift
    # miss at FF on rxb_out_data[9]_reg/D (1.1 ps needed) left +7 ps in this
    # session but -13.2 ps in func at SS, on a path from rxb_in_phase through
    # another input of the same AO21. The timing sessions give each data pin
    # of a miss path its worst setup over the modes, and the cell goes on the
    # pin nearest the endpoint that has room for it, measured at the endpoint.
    set cell_load $load
    set candidates [list $load]
    if {[dict exists $::miss_paths $load]} {
      foreach data_pin [dict get $::miss_paths $load] {
        if {$data_pin ni $candidates} {
          lappend candidates $data_pin
        }
      }
    }
    set room [expr {$setup_floor + max(60.0, 2.5 * $needed)}]
    foreach candidate $candidates {
      if {![dict exists $::setup_budgets $candidate] || [dict get $::setup_budgets $candidate] >= $room} {
        set cell_load $candidate
        break
      }
    }
    set cell_pin [sta::find_pin $cell_load]
    if {$cell_pin eq "NULL" || $cell_pin eq ""} {
      error "eco_hold.tcl: no pin $cell_load"
    }
    lassign [[[sta::sta_to_db_pin $cell_pin] getInst] getLocation] x y
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set budget [expr {[dict exists $::setup_budgets $cell_load] ? [dict get $::setup_budgets $cell_load] : ""}]
  set gained 0.0
  for {set stage 0} {$stage < 3 && $gained < $needed} {incr stage} {
    set start [get_property $pin slack_min]
    set setup_start [get_property $cell_pin slack_max]
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $cell_pin -location $location \
      -buffer_name eco_hold -net_name eco_hold_net]
    foreach cell $delay_cells {
      replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
      set step_gain [expr {[get_property $pin slack_min] - $start}]
      if {[get_property $cell_pin slack_max] < $setup_floor} {
        error "eco_hold.tcl: $cell on $cell_load leaves [format %.1f [get_property $cell_pin slack_max]] ps of setup"
      }
      if {$budget ne ""} {
        set loss [expr {$setup_start - [get_property $cell_pin slack_max]}]
        if {$budget - $loss < $setup_floor} {
          error "eco_hold.tcl: $cell on $cell_load leaves [format %.1f [expr {$budget - $loss}]] ps of setup in the\
            worst signed-off mode"
        }
      }
      if {$gained + $step_gain >= $needed} {
        break
      }
    }
    set gained [expr {$gained + $step_gain}]
    if {$budget ne ""} {
      set budget [expr {$budget - ($setup_start - [get_property $cell_pin slack_max])}]
    }
    set name [get_full_name $buffer]
    lappend added $name
    dict set delay_cell_needed $name $needed
    puts [format "ECO hold: %s (%s) on %s for %s, %.2f ps needed, %.2f ps added" $name $cell $cell_load $load $needed \
      $step_gain]
  }
}

# SLEW SPLITS
# A net that still reaches a pin above the slew limit after the ECO's flavour
# swaps (its driver is already the fastest flavour, or its hold is too thin)
# is split: a buffer of the driver's kind, or a BUFx8 behind a gate, takes the
# half of the loads farthest from the driver, placed at their centre. Release
# 1.1's lane had one such net (place536, a BUFx10 in SLVT with 64 loads),
# whose far pins sign-off read at 325.3 ps at FF against 320 ps.
#
# A net with a load more than chain_reach from its driver is too long for
# that: the top's reset, scan_mode and scan_en nets run along the lanes' pin
# row, and in release 1.1's third attempt a half split left one buffer 380 um
# from its driver (wire7119 at x 553.8 um, eco_slew13185 at 175.3 um), whose
# input sign-off read at 748.9 ps at SS. Such a net becomes a chain: on each
# side of the anchor (first the driver, then each chain buffer), the loads
# beyond the reach go to a BUFx8 placed chain_reach from the anchor toward
# the nearest of them (vertical first, then along the row), which becomes
# the next anchor. The lane's split net spans 48 um, so it keeps the half
# split.
set chain_reach 120.0
set chain_cell BUFx8_ASAP7_75t_SL

proc manhattan_um {x0 y0 x1 y1} {
  return [expr {[ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
}

# Returns the chain buffers that it inserted on the net.
proc chain_split {net_name driver loads} {
  global chain_reach chain_cell
  set reach [ord::microns_to_dbu $chain_reach]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found anchor_x anchor_y
  set buffers {}
  set queue [list [list $anchor_x $anchor_y $loads]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item anchor_x anchor_y anchor_loads
    set west {}
    set east {}
    foreach load $anchor_loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$distance <= $reach} {
        continue
      }
      if {$x < $anchor_x} {
        lappend west [list $load $distance $x $y]
      } else {
        lappend east [list $load $distance $x $y]
      }
    }
    foreach side [list $west $east] {
      if {![llength $side]} {
        continue
      }
      lassign [lindex [lsort -integer -index 1 $side] 0] - - near_x near_y
      set step_y [expr {min(abs($near_y - $anchor_y), $reach)}]
      set step_x [expr {min(abs($near_x - $anchor_x), $reach - $step_y)}]
      set x [expr {$near_x < $anchor_x ? $anchor_x - $step_x : $anchor_x + $step_x}]
      set y [expr {$near_y < $anchor_y ? $anchor_y - $step_y : $anchor_y + $step_y}]
      set side_loads [lmap entry $side {lindex $entry 0}]
      set buffer [insert_buffer -buffer_cell $chain_cell -load_pins $side_loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_slew -net_name eco_slew_net]
      lappend buffers [get_full_name $buffer]
      puts [format "ECO slew: %s (%s) at %.1f %.1f um takes %d loads of %s" [get_full_name $buffer] $chain_cell \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $side_loads] $net_name]
      lappend queue [list $x $y $side_loads]
    }
  }
  return $buffers
}

set split_nets {}
dict for {pin_name slew} $slews_before {
  set net [get_nets -quiet -of_objects [sta::find_pin $pin_name]]
  if {[llength $net] == 1 && [get_full_name $net] ni $split_nets} {
    lappend split_nets [get_full_name $net]
  }
}
foreach net_name $split_nets {
  set net [get_nets $net_name]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {$driver eq "" || [llength $loads] < 2} {
    puts "ECO slew: $net_name has no driving cell or a single load, left as it is"
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set distances {}
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    lappend distances [list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
  }
  set span [ord::dbu_to_microns [lindex [lsort -integer -decreasing -index 1 $distances] 0 1]]
  if {$span > $chain_reach} {
    puts [format "ECO slew: %s reaches %.1f um from its driver, chained" $net_name $span]
    lappend added {*}[chain_split $net_name $driver $loads]
    continue
  }
  set far [lrange [lsort -real -decreasing -index 1 $distances] 0 [expr {([llength $loads] + 1) / 2 - 1}]]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 3}]] / [llength $far]}]
  set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
  set cell [expr {[string match BUF* $driver_cell] ? $driver_cell : "BUFx8_ASAP7_75t_SL"}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap entry $far {lindex $entry 0}] \
    -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]] \
    -buffer_name eco_slew -net_name eco_slew_net]
  lappend added [get_full_name $buffer]
  puts [format "ECO slew: %s (%s) takes %d of the %d loads of %s" [get_full_name $buffer] $cell [llength $far] \
    [llength $loads] $net_name]
}

# PLACEMENT
# Only the delay cells and the swapped buffers move. Every other placed cell
# is locked while the placer runs and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added && [$inst getName] ni $swapped} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
# The top's hold and port buffers were legalized without padding (groute.tcl),
# and the delay cells join them.
if {$level eq "wbl_top"} {
  set unpadded {}
  foreach inst [$block getInsts] {
    if {[regexp {^(hold|port_buffer|eco_hold)} [$inst getName]]} {
      lappend unpadded [$inst getName]
    }
  }
  set_placement_padding -instances $unpadded -left 0 -right 0
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO ROUTE
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $added || $name in $swapped ||
      ([dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation])} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO hold: [llength $added] cells added, [llength $swapped] buffers swapped, [llength $nets] nets to route: [lmap net $nets {$net getName}]"

global_route -end_incremental -congestion_iterations 30 \
  -congestion_report_file $result_dir/5_3_eco_hold_congestion.rpt {*}$global_route_args

# NON-DEFAULT RULES
# Read back, a routed database shows the router spacing markers on the clock
# nets that carry the tree's non-default rule, although its own route ended
# without them (223 on run lane-r10). The router kept them through every
# iteration, even with those nets routed again, and the markers of the new
# wires beside them stayed too. The rule is therefore taken off the nets that
# keep their wires for this route and put back after it. The new wires are
# then held to the LEF's spacing from the clock wires, as sign-off's routing
# check holds every net.
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && $net ni $nets} {
    lappend ruled [list $net $rule]
    $net setNonDefaultRule NULL
  }
}

# DETAILED ROUTE
# A pin without an access point (DRT-1231) on a net that was not touched can
# stop the router. The wires of the nets that it names are destroyed as well
# and the route runs again. The router's log is kept to count its markers by
# iteration.
#
# The router can also stop on a net whose global route guide misses one of
# its pins (DRT-0218). In release 1.5's first top ECO it stopped on _05415_,
# three pins within 1 um, once a delay cell for 0.43 ps on
# u_tx_path.u_striper.g_queue[7].u_queue.entry[89]_reg/SI joined it. A delay
# cell on such a net whose path held at least 0 ps before it (it was put
# there only for the margin) comes out again, the net is routed globally
# again, and the route runs again; any other stops the ECO.
proc drop_delay_cells_on {net} {
  global block added delay_cell_needed hold_margin
  set dropped {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $delay_cell_needed $name]} {
      continue
    }
    if {[dict get $delay_cell_needed $name] > $hold_margin} {
      error "eco_hold.tcl: the router stopped on [$net getName], whose delay cell $name mends a hold miss"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} {
      error "eco_hold.tcl: delay cell $name drives a port"
    }
    foreach load [$out_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $in_net
      }
    }
    foreach routed [list $in_net $out_net] {
      if {[$routed getWire] ne "NULL"} {
        odb::dbWire_destroy [$routed getWire]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    set added [lsearch -all -inline -not -exact $added $name]
    lappend dropped $name
  }
  return $dropped
}
set end_iteration [dict get {wbl_lane 64 wbl_top 20} $level]
set drc_report $result_dir/5_3_eco_hold_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -save_guide_updates -verbose 1 -droute_end_iter $end_iteration
  } message]
  set route_log [utl::teeStringEnd]
  set counts [lmap {- count} [regexp -all -inline {Number of violations = (\d+)} $route_log] {set count}]
  puts "ECO hold: router markers by iteration: $counts"
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![regexp {DRT-1231|DRT-0218} $route_log]} {
    error "eco_hold.tcl: detailed_route stopped ($message)"
  }
  if {[regexp {DRT-0218} $route_log]} {
    global_route -start_incremental
    set dropped {}
    foreach {- name} [regexp -all -inline -line {^\[ERROR DRT-0218\] Guide is not connected to design for net (\S+?)\.?$} \
                        $route_log] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_hold.tcl: DRT-0218 names no net of the design ($name)"
      }
      lappend dropped {*}[drop_delay_cells_on $net]
    }
    if {$dropped eq {}} {
      error "eco_hold.tcl: detailed_route stopped on DRT-0218 and no delay cell can come out ($message)"
    }
    global_route -end_incremental -congestion_iterations 30 {*}$global_route_args
    puts "ECO hold: DRT-0218, routing again without the delay cells $dropped"
    continue
  }
  set stuck {}
  foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $route_log] {
    foreach word [regexp -all -inline {[^\s,;()]+} $line] {
      if {[set iterm [$block findITerm $word]] ne "NULL"} {
        set net [$iterm getNet]
      } else {
        set net [$block findNet $word]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $stuck} {
        lappend stuck $net
      }
    }
  }
  if {$stuck eq {}} {
    error "eco_hold.tcl: detailed_route stopped on DRT-1231 and named no net"
  }
  foreach net $stuck {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO hold: DRT-1231, routing again with the wires of [lmap net $stuck {$net getName}]"
}
foreach pair $ruled {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  if {$round > 1} {
    puts "ECO hold: round $round's route left markers (see $drc_report); the database of round [expr {$round - 1}]\
      stands, and the rounds end"
    close [open $ended_marker w]
    exit
  }
  error "eco_hold.tcl: router markers are left, see $drc_report"
}

# FILL AND SUPPLIES
if {$filled} {
  set fill_cells {}
  foreach vt $vt_flavours {
    lappend fill_cells FILLERxp5_ASAP7_75t_[dict get $vt_tag $vt] FILLER_ASAP7_75t_[dict get $vt_tag $vt]
  }
  filler_placement $fill_cells
}
global_connect
check_placement -verbose
write_db $result_dir/5_3_eco_hold.odb

# AFTER
lassign [time_modes $result_dir/5_3_eco_hold.odb $step_after] summary_after - slews_after
# Sign-off judges every cell pin against the Liberty's 320 ps but sets no
# limit on a lane view's pins, which are listed only.
set judged_slews {}
dict for {pin slew} $slews_after {
  puts [format "ECO slew: %s at %.1f ps after the step" $pin $slew]
  set ref [get_property [get_cells -of_objects [sta::find_pin $pin]] ref_name]
  if {$ref ne "wbl_lane" && $slew > $signoff_slew_limit} {
    lappend judged_slews $pin
  }
}
print_slacks before $summary_before
print_slacks after $summary_after
set closed 1
dict for {mode corner_values} $summary_after {
  dict for {corner values} $corner_values {
    lassign $values hold setup
    if {![string is double -strict $hold] || ![string is double -strict $setup] || $setup < 0 ||
        ($hold < 0 && $round == 3)} {
      error "eco_hold.tcl: $mode at $corner ends with hold $hold ps and setup $setup ps in round $round"
    }
    if {$hold < 0} {
      set closed 0
    }
  }
}
if {[llength $judged_slews]} {
  error "eco_hold.tcl: [llength $judged_slews] cell pins above sign-off's $signoff_slew_limit ps after round $round:\
    [join $judged_slews]"
}
file rename -force $result_dir/5_3_eco_hold.odb $result_dir/5_3_eco.odb
if {$closed} {
  close [open $closed_marker w]
} else {
  puts "ECO hold: round $round ends with hold under 0, the next round takes its database"
}
