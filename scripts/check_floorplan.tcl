set level $::env(LEVEL)
set failures 0
set passes 0

proc judge {ok item text} {
    global failures passes
    if {$ok} {
        incr passes
        puts "PASS $item: $text"
    } else {
        incr failures
        puts "FAIL $item: $text"
    }
}

proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# READ
if {[string match *.def $::env(DATABASE)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $platform/asap7_tech_1x_201209.lef
    read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/fakeregfile_128x64.lef
    read_def $::env(DATABASE)
} else {
    read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# SETTINGS
source flow/$level.cfg
set targets [dict create \
    wbl_lane {utilization 58 layer M6 chains 3} \
    wbl_top {utilization 52 layer M7 chains 4}]
set wanted [dict get $targets $level]
set setting [format %.1f [expr {100.0 * ($level eq "wbl_lane" ? $core_utilization : $east_utilization)}]]
judge [expr {abs($setting - [dict get $wanted utilization]) < 0.5}] settings/utilization \
    "the flow starts at $setting%, the target is [dict get $wanted utilization]%"
judge [expr {$max_routing_layer eq [dict get $wanted layer]}] settings/top_layer \
    "the flow routes up to $max_routing_layer, the target is [dict get $wanted layer]"

# PIN SIDES
proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    set gaps [list \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

proc centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$level eq "wbl_lane"} {
    set sides {
        south {rx_clk rx_rst_n rx_valid rx_data* ptx_valid ptx_data*}
        north {core_clk core_rst_n ptx_clk ptx_rst_n scan_* lane_id*}
        east {txb_in_* rxb_out_*}
        west {txb_out_* rxb_in_*}
    }
} else {
    set sides {
        south {rx_clk* rx_rst_n* rx_valid* rx_data* ptx_clk ptx_rst_n ptx_valid* ptx_data* tx_flit_* rx_flit_*}
        north {core_clk core_rst_n cfg_clk cfg_rst_n s_axi_* scan_*}
    }
}
set misplaced {}
set unplaced {}
set at {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend unplaced $name
        continue
    }
    dict set at $name [centre $bterm]
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name] && [side_of $bterm] ne $side} { lappend misplaced "$name ([side_of $bterm], not $side)" }
        }
    }
}
judge [expr {![llength $unplaced]}] pins/placed "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
judge [expr {![llength $misplaced]}] pins/sides "[llength $misplaced] pins on the wrong edge [lrange $misplaced 0 4]"

# Bus bits leave a lane at the height where the neighbour's copy enters, so that hops are straight.
if {$level eq "wbl_lane"} {
    set uneven {}
    foreach {from to} {txb_in_ txb_out_ rxb_in_ rxb_out_} {
        dict for {name place} $at {
            if {![string match $from* $name]} continue
            set partner $to[string range $name [string length $from] end]
            if {![dict exists $at $partner] || abs([lindex $place 1] - [lindex [dict get $at $partner] 1]) > 1} {
                lappend uneven $name
            }
        }
    }
    judge [expr {![llength $uneven]}] pins/heights "[llength $uneven] bus bits whose partner on the far edge is missing or at another height [lrange $uneven 0 4]"
}

# INSTANCES
set cell_area 0.0
set cells {}
set macros {}
set lanes {}
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[$master getName] eq "wbl_lane"} {
        lappend lanes $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDF* [$master getName]]} { lappend scan_flops $inst }
    if {[string match DFF* [$master getName]] && ![string match DFFASR* [$master getName]]} { lappend plain_flops [$inst getName] }
}

# UTILIZATION
# Taps and placement buffers add area after the core is sized, and rounding to rows and tracks takes some away,
# so the placed figure may lie 4 points under and 8 points over the starting value.
if {$level eq "wbl_lane"} {
    set region_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used $cell_area
    set where "the lane core"
} else {
    set east [expr {[$core xMin]}]
    foreach lane $lanes { set east [expr {max($east, [[$lane getBBox] xMax])}] }
    set region_area [expr {[um [expr {[$core xMax] - $east}]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [concat $cells $macros] {
        set box [$inst getBBox]
        if {![$inst isPlaced] || [$box xMin] >= $east} { set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}] }
    }
    set where "the east region"
}
set percent [expr {100.0 * $used / $region_area}]
set target [dict get $wanted utilization]
judge [expr {$percent >= $target - 4 && $percent <= $target + 8}] utilization \
    [format "%.1f%% of %s (%.0f um2), within %d-4 and %d+8" $percent $where $region_area $target $target]

# MACROS
if {$level eq "wbl_top"} {
    judge [info exists macro_halo] settings/halo "flow/$level.cfg [expr {[info exists macro_halo] ? "keeps $macro_halo um around each macro" : "sets no macro_halo"}]"
    set halo [ord::microns_to_dbu [expr {[info exists macro_halo] ? $macro_halo : 0}]]
    set sideways {}
    set crowded {}
    foreach macro $macros {
        set box [$macro getBBox]
        set xs {}
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set pin [$iterm getBBox]
            lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2 - [$box xMin]}]
        }
        if {![llength $xs]} {
            lappend sideways [$macro getName]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set width [$box getDX]
        if {$mean < $width / 4} {
            set front [list [expr {[$box xMin] - [ord::microns_to_dbu 10]}] [$box xMin]]
        } elseif {$mean > 3 * $width / 4} {
            set front [list [$box xMax] [expr {[$box xMax] + [ord::microns_to_dbu 10]}]]
        } else {
            lappend sideways [$macro getName]
            continue
        }

        # The 10 um in front of the pin edge is a logic band, inside the core and free of other macros.
        lassign $front left right
        set blocked [expr {$left < [$core xMin] || $right > [$core xMax]}]
        foreach other [concat $macros $lanes] {
            if {$other eq $macro} continue
            set obox [$other getBBox]
            if {[$obox xMin] < $right && [$obox xMax] > $left && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} { set blocked 1 }
        }
        if {$blocked} { lappend crowded [$macro getName] }
    }
    judge [expr {![llength $sideways]}] macros/orientation "[llength $sideways] of [llength $macros] macros with their pin edge north or south [lrange $sideways 0 3]"
    judge [expr {![llength $crowded]}] macros/pin_band "[llength $crowded] macros without 10 um of logic in front of their pins [lrange $crowded 0 3]"

    # Halos hold no standard cell.
    set inside {}
    foreach inst $cells {
        set box [$inst getBBox]
        foreach macro $macros {
            set mbox [$macro getBBox]
            if {[$box xMin] < [$mbox xMax] + $halo && [$box xMax] > [$mbox xMin] - $halo
                && [$box yMin] < [$mbox yMax] + $halo && [$box yMax] > [$mbox yMin] - $halo} {
                lappend inside [$inst getName]
            }
        }
    }
    judge [expr {![llength $inside]}] macros/halo "[llength $inside] cells within the halo of a macro [lrange $inside 0 3]"

    # Lanes stand west to east in index order, unmirrored, on one row with 12 um channels between them. Their
    # origins snap to the 0.192 um pin grid, so a channel may be off by that much.
    set ordered [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $lanes]
    set faults {}
    set previous {}
    foreach lane $ordered {
        if {[$lane getOrient] ne "R0"} { lappend faults "[$lane getName] is [$lane getOrient]" }
        if {$previous ne ""} {
            set gap [um [expr {[[$lane getBBox] xMin] - [[$previous getBBox] xMax]}]]
            if {abs($gap - 12) > 0.2} { lappend faults "[format %.2f $gap] um between [$previous getName] and [$lane getName]" }
            if {[[$lane getBBox] yMin] != [[$previous getBBox] yMin]} { lappend faults "[$lane getName] is off the row" }
        }
        set previous $lane
    }
    set names [lmap lane $ordered { regsub -all {\D} [$lane getName] {} }]
    if {$names ne [lsort -integer $names]} { lappend faults "order $names" }
    judge [expr {[llength $lanes] == 8 && ![llength $faults]}] lanes "[llength $lanes] lanes [lrange $faults 0 3]"

    # The buses enter the east region from lane 7, so the first 10 um east of it hold no macro.
    set entry [expr {[[[lindex $ordered end] getBBox] xMax] + [ord::microns_to_dbu 10]}]
    set blocking [lmap macro $macros { if {[[$macro getBBox] xMin] >= $entry} continue; $macro getName }]
    judge [expr {![llength $blocking]}] macros/bus_entry "[llength $blocking] macros within 10 um of lane 7's east edge [lrange $blocking 0 3]"

    # Channels between lanes hold only buffers, inverters, hold delays and taps.
    set intruders {}
    foreach inst $cells {
        set box [$inst getBBox]
        set previous {}
        foreach lane $ordered {
            if {$previous ne "" && [$box xMin] >= [[$previous getBBox] xMax] && [$box xMax] <= [[$lane getBBox] xMin]
                && ![regexp {^(BUF|INV|HB|TAP|DECAP)} [[$inst getMaster] getName]]} {
                lappend intruders [$inst getName]
            }
            set previous $lane
        }
    }
    judge [expr {![llength $intruders]}] channels "[llength $intruders] logic cells in the channels [lrange $intruders 0 3]"

    # Each PHY lane's pins lie under the lane that serves it, so the PHY's pin order runs west to east.
    set strays {}
    dict for {name place} $at {
        if {[regexp {^(rx|ptx)_data\[(\d+)\]$} $name -> _ bit]} {
            set index [expr {$bit / 64}]
        } elseif {![regexp {^(rx_clk|rx_rst_n|rx_valid|ptx_valid)\[(\d+)\]$} $name -> _ index]} {
            continue
        }
        set box [[lindex $ordered $index] getBBox]
        if {[lindex $place 0] < [$box xMin] || [lindex $place 0] > [$box xMax]} { lappend strays $name }
    }
    judge [expr {[llength $ordered] == 8 && ![llength $strays]}] pins/phy_order "[llength $strays] PHY pins outside their lane's span [lrange $strays 0 4]"

    # Flit ports sit east of every PHY pin, and ptx_clk rises in the channel between lanes 3 and 4.
    set phy_east 0
    set flit_west inf
    dict for {name place} $at {
        if {[regexp {^(rx|ptx)_(data|valid)} $name]} { set phy_east [expr {max($phy_east, [lindex $place 0])}] }
        if {[regexp {^(tx|rx)_flit_} $name]} { set flit_west [expr {min($flit_west, [lindex $place 0])}] }
    }
    judge [expr {$flit_west > $phy_east}] pins/flit_east "flit ports from x [um $flit_west], PHY pins to x [um $phy_east]"
    if {[llength $ordered] == 8 && [dict exists $at ptx_clk]} {
        set x [lindex [dict get $at ptx_clk] 0]
        set west_edge [[[lindex $ordered 3] getBBox] xMax]
        set east_edge [[[lindex $ordered 4] getBBox] xMin]
        judge [expr {$x > $west_edge && $x < $east_edge}] pins/ptx_clk \
            "ptx_clk at x [um $x], the channel between lanes 3 and 4 runs from [um $west_edge] to [um $east_edge]"
    }
}

# SCAN CHAINS
# A chain runs from its scan input through scan flops, joined by buffers and inverters, to the flop that drives
# its scan output through the scan_mode gate. It stays on one clock tree and does not end on a synchronizer.
proc onward {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found flop [$iterm getInst]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend found net [$other getNet] }
            }
        }
    }
    return $found
}

proc feeding {net depth} {
    if {$net eq "NULL" || $depth > 8} { return {} }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} { return [list $inst] }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend found {*}[feeding [$input getNet] [expr {$depth + 1}]] }
        }
    }
    return $found
}

# The clock ports that reach a net through the clock tree, root muxes and gates, scan_clk aside.
proc clock_roots {net} {
    global roots
    if {[info exists roots($net)]} { return $roots($net) }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni {scan_clk scan_mode}} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} continue
            lappend found {*}[clock_roots [$input getNet]]
        }
    }
    set roots($net) [lsort -unique $found]
}

set chains 0
set chained {}
set broken {}
for {set index 0} {$index < [dict get $wanted chains]} {incr index} {
    set start [$block findBTerm "scan_in\[$index\]"]
    set end [$block findBTerm "scan_out\[$index\]"]
    if {$start eq "NULL" || $end eq "NULL" || [$start getNet] eq "NULL"} {
        lappend broken "chain $index has no scan ports"
        continue
    }
    set waiting [list [$start getNet]]
    set clocks {}
    set last {}
    set length 0
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach {kind object} [onward $net] {
            if {$kind eq "net"} {
                lappend waiting $object
            } elseif {![dict exists $chained [$object getName]]} {
                dict set chained [$object getName] $index
                dict set clocks [clock_roots [[$object findITerm CLK] getNet]] 1
                incr length
                set last $object
                foreach iterm [$object getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend waiting [$iterm getNet] }
                }
            }
        }
    }
    if {!$length} {
        lappend broken "scan_in\[$index\] reaches no scan flop"
    } elseif {$last ni [feeding [$end getNet] 0]} {
        lappend broken "chain $index ends on [$last getName], which does not drive scan_out\[$index\]"
    } elseif {[dict size $clocks] != 1} {
        lappend broken "chain $index runs on the clocks [join [dict keys $clocks] {, }]"
    } elseif {[string match *stage1* [$last getName]]} {
        lappend broken "chain $index ends on the synchronizer stage [$last getName]"
    } else {
        incr chains
        puts "chain $index: $length flops, ending on [$last getName]"
    }
}
judge [expr {$chains == [dict get $wanted chains] && ![llength $broken]}] scan/chains \
    "$chains of [dict get $wanted chains] chains traced [lrange $broken 0 3]"
judge [expr {[llength $scan_flops] > 0 && [dict size $chained] == [llength $scan_flops] && ![llength $plain_flops]}] scan/flops \
    "[dict size $chained] of [llength $scan_flops] scan flops on a chain, [llength $plain_flops] flops without scan [lrange $plain_flops 0 3]"

# ROUTING LAYERS
set top_layer [[ord::get_db_tech] findLayer [dict get $wanted layer]]
set highest [$top_layer getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest} { lappend above [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} { lappend above [$net getName] }
        }
    }
}
judge [expr {![llength $above]}] layers "[llength [lsort -unique $above]] pins or straps above [dict get $wanted layer] [lrange [lsort -unique $above] 0 3]"

puts "$passes passed, $failures failed"
if {$failures} { exit 1 }
