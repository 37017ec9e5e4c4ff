source /opt/signoff/sdc.tcl

# MODE
# func and shift are signed off. The flow may ask for merged, which keeps scan_mode and scan_en free so that
# repair sees functional and shift paths in one session. WBL_SDC_VIEW leaves out the port drivers, which
# write_timing_model would otherwise count into every arc of a view.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(WBL_SDC_MODE)]} {
    set sdc_mode $::env(WBL_SDC_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift merged}} {
    error "wbl_top.sdc: unknown mode $sdc_mode (func, shift or merged)"
}
set functional [expr {$sdc_mode ne "shift"}]
set scanning [expr {$sdc_mode ne "func"}]

# CLOCKS
# cfg_clk is core_clk divided by two outside the block, rising on core_clk's even edges, so both are timed together.
if {$functional} {
    create_clock -name core_clk -period 941.176 [get_ports core_clk]
    create_clock -name cfg_clk -period 1882.353 -waveform {0 941.176} [get_ports cfg_clk]
    for {set lane 0} {$lane < 8} {incr lane} {
        create_clock -name rx_clk_$lane -period 1999.6 [get_ports "rx_clk\[$lane\]"]
    }

    # Where the lanes are timed by their views, the receive inputs count from these, as under RX_CLK below
    set lane_views [expr {[llength [get_libs -quiet wbl_lane_*]] > 0}]
    if {$lane_views} {
        for {set lane 0} {$lane < 8} {incr lane} {
            create_clock -name rx_clk_${lane}_phy -period 1999.6
        }
    }
    create_clock -name ptx_clk -period 2000.0 [get_ports ptx_clk]
    set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
    set_clock_uncertainty -setup 56.47 [get_clocks cfg_clk]
    set_clock_uncertainty -setup 60.0 [get_clocks {rx_clk_* ptx_clk}]
}
if {$scanning} {
    create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 8.0 [all_clocks]

# CLOCK PATH SLEW
# Sign-off holds clock pins to 60 ps at the typical corner. The SDC is read at every corner, and slews at the slow
# corner are about 1.5 times the typical ones, so the limit here is 90 ps.
set_max_transition -clock_path 90.0 [all_clocks]

# MODE PINS
if {$sdc_mode eq "func"} {
    # Functional mode: every root mux passes its functional clock, and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]

    # Scan inputs are read only while scan_en is 1, so they are held here too, and shift mode times them
    set_case_analysis 0 [get_ports scan_in*]

    # The lane views have arcs on scan_clk beside the functional clocks, so the idle scan clock is held
    set_case_analysis 0 [get_ports scan_clk]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: every root mux passes scan_clk, clock gates are open and flops take their scan input
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]

    # The lane views have arcs on the functional clocks beside scan_clk, so the functional clocks, which no
    # register sees in this mode, are held
    set_case_analysis 0 [get_ports {core_clk cfg_clk rx_clk[*] ptx_clk}]
} else {
    # The root muxes never pass scan_clk and a functional clock at once, so paths between them are not real
    set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
        -group [get_clocks {core_clk cfg_clk rx_clk_* ptx_clk}]
}

# DRIVERS AND LOADS
if {![info exists ::env(WBL_SDC_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file macros have only a typical view, so they carry twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT GROUPS
set resets [get_ports {core_rst_n cfg_rst_n rx_rst_n[*] ptx_rst_n}]
set flit_inputs [get_ports {tx_flit_valid tx_flit_data[*] rx_flit_ready}]
set flit_outputs [get_ports {tx_flit_ready rx_flit_valid rx_flit_data[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
                           s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                            s_axi_rdata[*] s_axi_rresp[*]}]
set phy_outputs [get_ports {ptx_data[*] ptx_valid[*]}]

# CORE_CLK: FLIT PORTS
if {$functional} {
    set core_outside [at_mean_arrival core_clk]
    set_input_delay {*}$core_outside -max 400.0 $flit_inputs
    set_input_delay {*}$core_outside -min 0.0 $flit_inputs
    set_output_delay {*}$core_outside -max 420.0 $flit_outputs
    set_output_delay {*}$core_outside -min 0.0 $flit_outputs
}

# CFG_CLK: AXI4-LITE
if {$functional} {
    set cfg_outside [at_mean_arrival cfg_clk]
    set_input_delay {*}$cfg_outside -max 1030.0 $axi_inputs
    set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
    set_output_delay {*}$cfg_outside -max 1030.0 $axi_outputs
    set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs
}

# RX_CLK: PHY RECEIVE
# The receive registers are all inside the lanes. Where the lanes are timed by their views, rx_clk_N reaches no
# register at the top, so at_mean_arrival would count from the ideal edge while each view's hold arcs carry the
# lane's own insertion, and every input would miss hold by about that much. The inputs then count from a virtual
# clock whose source latency is the mean arrival at the lane's registers: the tree's arrival at the lane pin plus
# the middle of the insertion range that the view gives. With several corners loaded, as in the flow, the largest
# is taken.
proc lane_view_insertion {pin} {
    set largest {}
    foreach lib [get_libs -quiet wbl_lane_*] {
        set path [get_property $lib filename]
        set handle [open $path]
        set text [read $handle]
        close $handle
        set start [string first "pin(\"$pin\")" $text]
        set times {}
        foreach type {min_clock_tree_path max_clock_tree_path} {
            if {$start < 0 || ![regexp -start $start "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" \
                    $text -> time]} {
                error "wbl_top.sdc: $path has no $type on pin $pin"
            }
            lappend times $time
        }
        set mean [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
        set largest [expr {$largest eq {} ? $mean : max($largest, $mean)}]
    }
    return $largest
}

# Arrival of a clock at a lane pin, the largest over the loaded corners; 0 before the tree
proc lane_pin_arrival {clock pin} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return 0.0
    }
    set clock_object [get_clocks $clock]
    if {![get_property $clock_object is_propagated]} {
        set_propagated_clock $clock_object
    }
    sta::worst_slack_cmd max
    set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $corners $clock]} {
        error "wbl_top.sdc: $clock does not reach [get_full_name $pin]"
    }
    set arrival 0.0
    dict for {corner time} [dict get $corners $clock] {
        set arrival [expr {max($arrival, [sta::time_sta_ui $time])}]
    }
    return $arrival
}

# Every latency is measured before any input delay is set, so that the timer updates once.
if {$functional && $lane_views} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [get_clocks {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 rx_clk_5 rx_clk_6 rx_clk_7}]
    }
    set lane_latency {}
    for {set lane 0} {$lane < 8} {incr lane} {
        set lane_clock_pin [get_pins "g_lane\[$lane\].u_lane/rx_clk"]
        lappend lane_latency [expr {[lane_pin_arrival rx_clk_$lane $lane_clock_pin] + [lane_view_insertion rx_clk]}]
    }
}
if {$functional} {
    for {set lane 0} {$lane < 8} {incr lane} {
        set lane_inputs [list "rx_valid\[$lane\]"]
        for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
            lappend lane_inputs "rx_data\[$bit\]"
        }
        set lane_inputs [get_ports $lane_inputs]
        if {$lane_views} {
            set_clock_latency -source [lindex $lane_latency $lane] [get_clocks rx_clk_${lane}_phy]
            set rx_outside [list -clock rx_clk_${lane}_phy]
        } else {
            set rx_outside [at_mean_arrival rx_clk_$lane]
        }
        set_input_delay {*}$rx_outside -max 750.0 $lane_inputs
        set_input_delay {*}$rx_outside -min 0.0 $lane_inputs
    }
}

# PTX_CLK: PHY TRANSMIT
if {$functional} {
    set ptx_outside [at_mean_arrival ptx_clk]
    set_output_delay {*}$ptx_outside -max 800.0 $phy_outputs
    set_output_delay {*}$ptx_outside -min 0.0 $phy_outputs
}

# SCAN_CLK: SHIFT
if {$scanning} {
    set scan_outside [at_mean_arrival scan_clk]
    set_input_delay {*}$scan_outside -max 4000.0 [get_ports scan_in*]
    set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$scan_outside -max 4000.0 [get_ports scan_out*]
    set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]
}
if {$sdc_mode eq "merged"} {
    set_input_delay {*}$scan_outside -max 4000.0 [get_ports scan_en]
    set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_en]

    # scan_mode is static while any clock runs, and the signed-off modes hold it by case analysis
    set_false_path -from [get_ports scan_mode]
}

# The merged mode adds these to the functional budgets, so that repair sees the shift paths through the
# functional ports as well
if {$scanning} {
    set shift_inputs [concat $flit_inputs $axi_inputs [get_ports {rx_valid[*] rx_data[*]}]]
    set shift_outputs [concat $flit_outputs $axi_outputs $phy_outputs]
    set_input_delay {*}$scan_outside -add_delay -max 4000.0 $shift_inputs
    set_input_delay {*}$scan_outside -add_delay -min 0.0 $shift_inputs
    set_output_delay {*}$scan_outside -add_delay -max 4000.0 $shift_outputs
    set_output_delay {*}$scan_outside -add_delay -min 0.0 $shift_outputs
}

# Each lane drives its scan outputs low while scan_mode is 0, which its Liberty view cannot show, so the lane
# pins are held at 0 here. The lane's func mode sets no output delay on them, so its check_setup fails unless
# they are constant.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_pins {g_lane[*].u_lane/scan_out[*]}]
}

# ASYNCHRONOUS INPUTS
# Each reset is asserted asynchronously and released through a two-flop synchronizer in the top or in a lane.
# The bound covers the north strip from the pin to the farthest lane's synchronizer, and the release is never
# timed for hold. The lane views keep the removal check of their reset pins, which is cut here with the top's own.
# Every reset is held released through a scan load, since the tester asserts one only between loads, so shift
# mode holds them by case analysis and times no path from them.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 $resets
} else {
    set_max_delay -ignore_clock_latency 1200.0 -from $resets
    set_false_path -hold -from $resets
}
