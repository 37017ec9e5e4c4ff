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
    error "wbl_lane.sdc: unknown mode $sdc_mode (func, shift or merged)"
}
set functional [expr {$sdc_mode ne "shift"}]
set scanning [expr {$sdc_mode ne "func"}]

# CLOCKS
if {$functional} {
    create_clock -name core_clk -period 941.176 [get_ports core_clk]
    create_clock -name rx_clk -period 1999.6 [get_ports rx_clk]
    create_clock -name ptx_clk -period 2000.0 [get_ports ptx_clk]
    set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
    set_clock_uncertainty -setup 60.0 [get_clocks {rx_clk ptx_clk}]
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
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: every root mux passes scan_clk, clock gates are open and flops take their scan input
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # The root muxes never pass scan_clk and a functional clock at once, so paths between them are not real
    set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk rx_clk ptx_clk}]
}

# DRIVERS AND LOADS
if {![info exists ::env(WBL_SDC_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT GROUPS
set resets [get_ports {core_rst_n rx_rst_n ptx_rst_n}]
set phy_inputs [get_ports {rx_data[*] rx_valid}]
set phy_outputs [get_ports {ptx_data[*] ptx_valid}]
set bus_inputs [get_ports {txb_in_* rxb_in_*}]
set bus_outputs [get_ports {txb_out_* rxb_out_*}]

# CORE_CLK: CHAIN BUSES
if {$functional} {
    set core_outside [at_mean_arrival core_clk]
    set_input_delay {*}$core_outside -max 300.0 $bus_inputs
    set_input_delay {*}$core_outside -min -20.0 $bus_inputs
    set_output_delay {*}$core_outside -max 663.0 $bus_outputs
    set_output_delay {*}$core_outside -min 0.0 $bus_outputs
}

# RX_CLK: PHY RECEIVE
if {$functional} {
    set rx_outside [at_mean_arrival rx_clk]
    set_input_delay {*}$rx_outside -max 750.0 $phy_inputs
    set_input_delay {*}$rx_outside -min 0.0 $phy_inputs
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

# The merged mode adds these to the functional budgets, so that repair sees the shift paths through the PHY and
# bus ports as well
if {$scanning} {
    set_input_delay {*}$scan_outside -add_delay -max 4000.0 $phy_inputs
    set_input_delay {*}$scan_outside -add_delay -min 0.0 $phy_inputs
    set_input_delay {*}$scan_outside -add_delay -max 4000.0 $bus_inputs
    set_input_delay {*}$scan_outside -add_delay -min -20.0 $bus_inputs
    set_output_delay {*}$scan_outside -add_delay -max 4000.0 [concat $phy_outputs $bus_outputs]
    set_output_delay {*}$scan_outside -add_delay -min 0.0 [concat $phy_outputs $bus_outputs]
}

# ASYNCHRONOUS INPUTS
# Each reset is asserted asynchronously and released through a two-flop synchronizer. The bound keeps the pin
# to first stage path within a lane's reach, and the release is never timed for hold.
# Every reset is held released through a scan load, since the tester asserts one only between loads, so shift
# mode holds them by case analysis and times no path from them.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 $resets
} else {
    set_max_delay -ignore_clock_latency 500.0 -from $resets

    # A view keeps the removal check of each reset pin, so that the top sees a hold check there and cuts it itself
    if {![info exists ::env(WBL_SDC_VIEW)]} {
        set_false_path -hold -from $resets
    }
}

# lane_id is a strap that the top ties off, and it reaches all three domains, so it is bounded instead of clocked
set_max_delay -ignore_clock_latency 941.176 -from [get_ports lane_id*]
set_false_path -hold -from [get_ports lane_id*]

# CROSSINGS
if {$functional} {
    # The data pins of the wbl_sync first stages, found by name since the wrapper is flattened. The reset
    # synchronizers are left out, because their first stage takes the reset pin and not data.
    set first_stages {}
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        if {[string match *sync.stage1*/D $name] && ![string match *reset_sync* $name]} {
            lappend first_stages $pin
        }
    }
    if {![llength $first_stages]} {
        error "wbl_lane.sdc: no synchronizer first stage found, so the crossings would go unbounded"
    }

    # Gray pointers, handshake bits and quasi-static settings enter a two-flop synchronizer. Each is bounded at
    # 700 ps from its launch flop with the clock latencies left out, which keeps a pointer bus within one
    # capture cycle of its neighbours, and no hold check applies across the crossing.
    set_max_delay -ignore_clock_latency 700.0 -to $first_stages
    set_false_path -hold -from [get_clocks {core_clk rx_clk ptx_clk}] -to $first_stages

    # Held words (buffer entries, status values, counter snapshots and the counter select) are read only after
    # a synchronized qualifier, two or more capture cycles after they settle, so every other path between two
    # clocks is bounded at one period of the capturing clock.
    foreach {launch capture period} {
        rx_clk core_clk 941.176
        ptx_clk core_clk 941.176
        core_clk rx_clk 1999.6
        core_clk ptx_clk 2000.0
    } {
        set_max_delay -ignore_clock_latency $period -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
