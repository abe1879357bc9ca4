# Holds a placed cpd_slice database and the flow's slice settings to the floorplan and scan targets.
# Run from the project root: CHECK_ODB=build/cpd_slice/3_3_place_dp.odb openroad -no_init -exit scripts/check_floorplan.tcl

source flow/slice/geometry.tcl

# Targets
set target_width 76.032
set x_grid 1.728
set y_grid 8.64
set target_utilization 54.0
# The placed database has neither the clock tree nor the hold buffers yet (about two points by the plan's
# growth factors), and it carries one tie cell per unstitched SI pin (about one point).
set utilization_tolerance 4.0
set min_halo 1.0
set min_channel 38.0
set max_strip_height 14.0
set south_spread 0.8
set target_signal_layer M5
set target_supply_layer M6
set side_patterns {
    bottom {bf_req_* bf_rsp_*}
    top {dist_* sts_* clk rst_n ring_clk ring_rst_n scan_en scan_in* scan_out* slice_id*}
    left {ring_in_*}
    right {ring_out_*}
}
set side_layers {bottom M5 top M5 left M4 right M4}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc on_grid {value grid} {
    set steps [expr {$value / $grid}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL no database: set CHECK_ODB to a placed cpd_slice database"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne "cpd_slice"} {
    fail "database holds [$block getName], not cpd_slice"
}

# Flow settings
if {$slice_width != $target_width} {
    fail "settings: slice_width is $slice_width, the plan's width is $target_width"
}
if {![on_grid $slice_height $y_grid]} {
    fail "settings: slice_height $slice_height is no multiple of $y_grid"
}
if {$macro_halo < $min_halo} {
    fail "settings: macro_halo $macro_halo is under $min_halo"
}
if {$max_signal_layer ne $target_signal_layer || $supply_pin_layer ne $target_supply_layer} {
    fail "settings: signals up to $max_signal_layer and supply pins on $supply_pin_layer, targets $target_signal_layer and $target_supply_layer"
}
if {$strip_height > $max_strip_height} {
    fail "settings: south strip of $strip_height um is over $max_strip_height"
}

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {[um [$die xMin]] != 0 || [um [$die yMin]] != 0 || $width != $slice_width || $height != $slice_height} {
    fail "outline: ${width} x ${height} um at ([um [$die xMin]], [um [$die yMin]]), settings say $slice_width x $slice_height"
} elseif {![on_grid $width $x_grid] || ![on_grid $height $y_grid]} {
    fail "outline: $width x $height um is off the $x_grid x $y_grid um grid"
} else {
    pass "outline $width x $height um on the $x_grid x $y_grid um grid"
}

# Macros: weight tables and schedule slots 0 and 1 MY flush west, slots 2 and 3 R0 flush east, all above
# the south strip. The read channel is the narrowest gap from a west macro to the east edge or to an east
# macro beside it.
set expected {
    fakeram7_64x256 {{u_wt_0.u_ram MY west} {u_wt_1.u_ram MY west}}
    fakeram_256x64 {{u_sched_0.u_ram MY west} {u_sched_1.u_ram MY west}
                    {u_sched_2.u_ram R0 east} {u_sched_3.u_ram R0 east}}
}
set macros {}
set core_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    } else {
        lappend core_cells $inst
    }
}
set west_boxes {}
set east_boxes {}
dict for {master rules} $expected {
    set found [expr {[dict exists $macros $master] ? [dict get $macros $master] : {}}]
    if {[llength $found] != [llength $rules]} {
        fail "macros: [llength $found] of $master, expected [llength $rules]"
        continue
    }
    foreach rule $rules {
        lassign $rule name orient side
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            fail "macros: no $master named $name"
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fail "macros: $name is [$inst getOrient], expected $orient"
        }
        if {$side eq "west" && [um [$box xMin]] != 0} {
            fail "macros: $name is not flush with the west edge"
        }
        if {$side eq "east" && [um [$box xMax]] != $width} {
            fail "macros: $name is not flush with the east edge"
        }
        if {[um [$box yMin]] < $strip_height} {
            fail "macros: $name reaches into the south strip"
        }
        set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {$side eq "west"} { lappend west_boxes $corners } else { lappend east_boxes $corners }
    }
}
set channel $width
foreach west $west_boxes {
    lassign $west - wy0 wx1 wy1
    set gap [expr {$width - $wx1}]
    foreach east $east_boxes {
        lassign $east ex0 ey0 - ey1
        if {$ey0 < $wy1 && $ey1 > $wy0} {
            set gap [expr {min($gap, $ex0 - $wx1)}]
        }
    }
    set channel [expr {min($channel, $gap)}]
}
if {$channel < $min_channel} {
    fail [format "macros: read channel of %.3f um is under %.1f" $channel $min_channel]
}
if {![llength $failures]} {
    pass [format "macros: tables and slots 0 and 1 MY at the west edge, slots 2 and 3 R0 at the east edge, channel %.3f um" $channel]
}

# Keep-outs: no row and no cell within the halo of a macro
set halo_dbu [ord::microns_to_dbu $macro_halo]
set keepouts {}
dict for {master insts} $macros {
    foreach inst $insts {
        set box [$inst getBBox]
        lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
            [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
}
proc inside_keepout {box keepouts} {
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return $name
        }
    }
    return ""
}
set intruders {}
foreach row [$block getRows] {
    set name [inside_keepout [$row getBBox] $keepouts]
    if {$name ne ""} { dict lappend intruders $name "row [$row getName]" }
}
foreach inst $core_cells {
    set name [inside_keepout [$inst getBBox] $keepouts]
    if {$name ne ""} { dict lappend intruders $name [$inst getName] }
}
dict for {name found} $intruders {
    fail "keep-out: [llength $found] rows and cells within the halo of $name, such as [lindex $found 0]"
}
if {![dict size $intruders]} {
    pass "keep-out: no row or cell within $macro_halo um of a macro"
}

# Placement state and utilization (cells, taps and macros over the core)
set unplaced 0
set cell_area 0.0
foreach inst $core_cells {
    if {![$inst isPlaced]} { incr unplaced }
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
dict for {master insts} $macros {
    foreach inst $insts {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$unplaced} {
    fail "placement: $unplaced cells are not placed"
}
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is outside %.0f +- %.0f%%" $utilization $target_utilization $utilization_tolerance]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f +- %.0f%%" \
        $utilization $cell_area $macro_area $core_area $target_utilization $utilization_tolerance]
}

# Pins: each port on its side, on its layer, south pins spread over the width
set side_faults 0
set south_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        fail "pins: $name has [llength $bpins] pins"
        incr side_faults
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$type in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} {
            fail "pins: supply $name is on $layer, not $supply_pin_layer"
            incr side_faults
        }
        continue
    }
    set base [regsub {\[\d+\]$} $name {}]
    set side ""
    dict for {edge patterns} $side_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $base]} { set side $edge }
        }
    }
    if {$side eq ""} {
        fail "pins: $name belongs to no side"
        incr side_faults
        continue
    }
    set actual [expr {
        [$box yMin] == [$die yMin] ? "bottom" :
        [$box yMax] == [$die yMax] ? "top" :
        [$box xMin] == [$die xMin] ? "left" :
        [$box xMax] == [$die xMax] ? "right" : "inside"}]
    if {$actual ne $side || $layer ne [dict get $side_layers $side]} {
        incr side_faults
        if {$side_faults <= 5} { fail "pins: $name is on the $actual edge on $layer, expected $side on [dict get $side_layers $side]" }
    }
    if {$side eq "bottom"} { lappend south_x [um [$box xMin]] }
}
if {[llength $south_x]} {
    set spread [expr {([tcl::mathfunc::max {*}$south_x] - [tcl::mathfunc::min {*}$south_x]) / $width}]
    if {$spread < $south_spread} {
        fail [format "pins: south pins span %.0f%% of the width, under %.0f%%" [expr {100 * $spread}] [expr {100 * $south_spread}]]
        incr side_faults
    }
}
if {!$side_faults} {
    pass "pins: [llength $south_x] south, read port on M5 over [format %.0f [expr {100 * $spread}]]% of the width; every port on its side and layer"
}

# Routing layers
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$max_layer eq "NULL" || [$max_layer getName] ne $target_signal_layer} {
    fail "layers: the database routes signals up to [expr {$max_layer eq "NULL" ? "an unset layer" : [$max_layer getName]}], not $target_signal_layer"
} else {
    pass "layers: signals up to $target_signal_layer, supply pins on $supply_pin_layer"
}

# Scan: every flop but the reset synchronizers' is a scan flop whose SE comes from scan_en, through buffers
# only. Once SI pins are stitched, each chain must run from its scan_in to its scan_out.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc traces_to_port {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
set scan_flops {}
set plain_flops {}
set bad_enable 0
set stitched 0
foreach inst $core_cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
        set se_net [[$inst findITerm SE] getNet]
        if {$se_net eq "NULL" || ![traces_to_port $se_net scan_en]} { incr bad_enable }
        set si_net [[$inst findITerm SI] getNet]
        if {$si_net ne "NULL"} {
            set driver [driver_of $si_net]
            if {[llength [$si_net getBTerms]] || ($driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]])} {
                incr stitched
            }
        }
    } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        lappend plain_flops $inst
    }
}
if {![llength $scan_flops]} {
    fail "scan: no scan flops"
}
if {[llength $plain_flops]} {
    fail "scan: [llength $plain_flops] flops without scan, such as [[lindex $plain_flops 0] getName]"
}
if {$bad_enable} {
    fail "scan: $bad_enable scan flops whose SE does not come from scan_en"
}
if {$stitched == 0} {
    if {[llength $scan_flops] && ![llength $plain_flops] && !$bad_enable} {
        pass "scan: [llength $scan_flops] scan flops present, SE from scan_en; chains not stitched yet"
    }
} else {
    # Walk each chain from its scan_in port: through buffers and inverters to an SI pin, then on from the
    # flop's QN.
    set visited 0
    set chain_faults 0
    foreach port [lsort [lmap bterm [$block getBTerms] {expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
        set net [$block findNet $port]
        set length 0
        set out_port [string map {scan_in scan_out} $port]
        while {1} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                        set next [[$inst findITerm QN] getNet]
                        incr length
                        break
                    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                        set next [[$inst findITerm Y] getNet]
                    }
                }
            }
            if {[llength [lmap bterm [$net getBTerms] {expr {[$bterm getName] eq $out_port ? 1 : [continue]}}]]} break
            if {$next eq "" || $length > 100000} {
                fail "scan: chain $port stops after $length flops"
                incr chain_faults
                break
            }
            set net $next
        }
        incr visited $length
    }
    if {$visited != [llength $scan_flops]} {
        fail "scan: chains hold $visited of [llength $scan_flops] scan flops"
    } elseif {!$chain_faults} {
        pass "scan: every scan flop on a chain from scan_in to scan_out"
    }
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: all targets met"
