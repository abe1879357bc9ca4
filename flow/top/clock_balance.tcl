# Balancing of the top's clock trees by measurement, sourced by the clock-tree stage
#
# The tree builder balanced the top's registers among themselves to 110 to 150 ps at SS, and the
# slices' clock pins to 70 ps (u_slice_0, 1, 6 and 7 against 2 to 5): it repairs long clock wires
# after balancing, and it counts each slice's clk pin with the insertion of the slice's views that
# the top is placed with, not the routed slice's. Here each clock's tree is walked from its port,
# every sink gets its arrival at each corner (a slice's clock pin the routed slice's mean insertion
# on top, from its views), and every branch whose sinks come earlier than its siblings' gets delay
# buffers at its input. A branch's arrival is the mean of its children's, so that the means of the
# top's registers and of each slice's registers come together at SS and at FF. Nothing is removed:
# delay is only added.

namespace eval clock_balance {
    # Delay buffers: the RVT one slows down about twice from FF to SS, the SLVT one 1.65 times, so
    # a mix of the two meets a branch's lag at both corners.
    variable masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
    variable corners {slow fast}
    # Lags below these are left alone, in seconds
    variable tolerance 3e-12
    variable index 0
    # Parasitics that each measurement estimates anew: placement in the clock-tree stage, none where
    # extracted or routed ones are loaded
    variable parasitics placement
    # Branches balanced below the point where the two trees part: all, or the slices' tree only
    variable scope all
}

proc clock_balance::insertion {clock corner} {
    set file [open $::env(SLICE_FINAL_VIEWS)/cpd_slice_$corner.insertion]
    set found ""
    foreach line [split [read $file] "\n"] {
        if {[lindex $line 0] eq $clock} {
            set found [lindex $line 1]
        }
    }
    close $file
    if {$found eq ""} {
        error "the slice's views give no insertion delay of $clock at $corner"
    }
    return [expr {$found * 1e-12}]
}

# Mean of early and late arrival of a clock at a pin at one corner, in seconds
proc clock_balance::arrival {pin clock corner} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        error "no $clock arrival at $pin at $corner"
    }
    dict get $times $clock $corner
}

# A node passes the clock on: a buffer, an inverter or a clock gate. Everything else on a clock net
# is a sink.
proc clock_balance::is_node {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    regexp {^(BUF|INV|ICG|CKINV)} [$master getName]
}

# The first of the named pins that the cell has: its clock input or its clock output
proc clock_balance::first_pin {inst names} {
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "none of the pins $names on [$inst getName]"
}

proc clock_balance::clock_input {inst} {
    first_pin $inst {A CLK}
}

proc clock_balance::clock_output {inst} {
    first_pin $inst {Y GCLK}
}

proc clock_balance::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads of a clock net that take the clock: node inputs, register clock pins and slice clock pins
proc clock_balance::loads {net clock} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_node $inst]} {
            if {$iterm eq [clock_input $inst]} {
                lappend found $iterm
            }
        } elseif {[[$inst getMaster] isBlock]} {
            if {$pin eq $clock} {
                lappend found $iterm
            }
        } elseif {$pin eq "CLK"} {
            lappend found $iterm
        }
    }
    return $found
}

# Arrival below a load pin at each corner, a dict corner -> seconds: a sink's own (a slice's with its
# insertion); a leaf buffer's, which drives sinks only, the mean of its sinks, as they are not balanced
# one by one; any other node's that of its latest child, which the others are brought up to. Fills
# the array arrival(pin) for every load below, and sink(pin) for every sink.
proc clock_balance::arrival_below {iterm clock} {
    variable corners
    upvar #0 ::clock_balance::arrival arrival
    set inst [$iterm getInst]
    set result {}
    if {[is_node $inst]} {
        set net [[clock_output $inst] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set children {}
        set leaf 1
        set sums {}
        foreach load [loads $net $clock] {
            set below [arrival_below $load $clock]
            if {$below eq ""} {
                continue
            }
            lappend children $below
            if {[is_node [$load getInst]]} {
                set leaf 0
            }
            set below_sums $::clock_balance::sums([pin_name $load])
            foreach key [dict keys $below_sums] {
                dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) \
                    + [dict get $below_sums $key]}]
            }
        }
        if {[llength $children] == 0} {
            return ""
        }
        foreach corner $corners {
            set times [lmap below $children {dict get $below $corner}]
            if {$leaf} {
                dict set result $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            } else {
                dict set result $corner [::tcl::mathfunc::max {*}$times]
            }
        }
        set ::clock_balance::leaf([pin_name $iterm]) $leaf
        set ::clock_balance::sums([pin_name $iterm]) $sums
    } else {
        set name [pin_name $iterm]
        foreach corner $corners {
            set time [arrival $name $clock $corner]
            if {[[$inst getMaster] isBlock]} {
                set time [expr {$time + [insertion $clock $corner]}]
            }
            dict set result $corner $time
        }
        set ::clock_balance::sink($name) $result
        set ::clock_balance::sums($name) [dict merge $result {count 1}]
    }
    set arrival([pin_name $iterm]) $result
    return $result
}

# Lag of every load behind its latest sibling: a list of {iterm lag} with lag a dict corner -> seconds
# Where the slices' tree and the top's register tree part (mode root), a branch's arrival is the mean
# of its sinks, so that the mean of the top's registers meets the slices'. Elsewhere (mode inner) the
# lags below that point are given, and its own two branches are left alone (mode below).
proc clock_balance::lags {net clock {mode inner}} {
    variable corners
    variable tolerance
    variable split
    if {$mode eq "inner" && [info exists split($clock)] && $net eq $split($clock)} {
        set mode below
    }
    upvar #0 ::clock_balance::arrival arrival
    set result {}
    set children {}
    set top {}
    set own {}
    foreach load [loads $net $clock] {
        set name [pin_name $load]
        if {![info exists arrival($name)]} {
            continue
        }
        lappend children $load
        if {$mode eq "root"} {
            set sums $::clock_balance::sums($name)
            foreach corner $corners {
                dict set own $name $corner [expr {[dict get $sums $corner] / [dict get $sums count]}]
            }
        } else {
            dict set own $name $arrival($name)
        }
        foreach corner $corners {
            set time [dict get $own $name $corner]
            if {![dict exists $top $corner] || $time > [dict get $top $corner]} {
                dict set top $corner $time
            }
        }
    }
    foreach load $children {
        set name [pin_name $load]
        set lag {}
        set needed 0
        foreach corner $corners {
            dict set lag $corner [expr {[dict get $top $corner] - [dict get $own $name $corner]}]
            if {[dict get $lag $corner] > $tolerance} {
                set needed 1
            }
        }
        if {$needed && $mode ne "below"} {
            lappend result [list $load $lag]
        }
        set inst [$load getInst]
        if {$mode eq "below" && $::clock_balance::scope eq "slices"
                && (![string match clkslice_* [$inst getName]] || [string match clkslice_*_branch* [$inst getName]])} {
            continue
        }
        if {$mode ne "root" && [is_node $inst] && !$::clock_balance::leaf($name)} {
            lappend result {*}[lags [[clock_output $inst] getNet] $clock]
        }
    }
    return $result
}

proc clock_balance::measure {clock {mode below}} {
    variable corners
    array unset ::clock_balance::arrival
    array unset ::clock_balance::sink
    array unset ::clock_balance::leaf
    array unset ::clock_balance::sums
    variable parasitics
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    }
    sta::worst_slack_cmd max
    variable split
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    foreach load [loads $port_net $clock] {
        arrival_below $load $clock
    }
    if {$mode eq "root"} {
        return [lags $split($clock) $clock root]
    }
    return [lags $port_net $clock]
}

# Spread of the sinks' arrival at each corner, for the log: earliest, mean and latest
proc clock_balance::spread {clock} {
    variable corners
    upvar #0 ::clock_balance::sink sink
    set line "$clock sinks:"
    foreach corner $corners {
        set times [lmap name [array names sink] {dict get $sink($name) $corner}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        append line [format " %s %.1f / %.1f / %.1f ps" $corner [expr {[::tcl::mathfunc::min {*}$times] * 1e12}] \
            [expr {$mean * 1e12}] [expr {[::tcl::mathfunc::max {*}$times] * 1e12}]]
    }
    return $line
}

# Mean arrival of the top's registers and of each slice's registers (its clock pin and insertion), in ps
proc clock_balance::group_means {clock} {
    variable corners
    upvar #0 ::clock_balance::sink sink
    set line "$clock means:"
    foreach corner $corners {
        set top {}
        set slices {}
        foreach name [array names sink] {
            if {[[[[ord::get_db_block] findInst [file dirname $name]] getMaster] isBlock]} {
                lappend slices [format %.1f [expr {[dict get $sink($name) $corner] * 1e12}]]
            } else {
                lappend top [dict get $sink($name) $corner]
            }
        }
        append line [format " %s top %.1f, slices %s;" $corner [expr {[tcl::mathop::+ {*}$top] / [llength $top] * 1e12}] \
            [join [lsort -real $slices] " "]]
    }
    return $line
}

# One delay buffer ahead of a load pin, beside it
proc clock_balance::add_buffer {iterm master clock} {
    variable index
    incr index
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -load_pins [list [pin_name $iterm]] -buffer_cell $master \
        -buffer_name clkdelay_${index}_$clock -net_name clkdelaynet_${index}_$clock -location [list $x $y]
}

# Counts of each master, at least 0, whose delay leaves the least error at the worse corner, never
# more than 3 ps over the lag at either corner: an overshoot would make the branch the latest, and
# every sibling would then be raised to it
proc clock_balance::counts {lag unit {overshoot 3e-12}} {
    variable masters
    variable corners
    set best ""
    lassign $masters first_master second_master
    for {set first 0} {$first <= 30} {incr first} {
        for {set second 0} {$second <= 30} {incr second} {
            set worst 0
            foreach corner $corners {
                set error [expr {[dict get $lag $corner] - $first * [dict get $unit $first_master $corner] \
                    - $second * [dict get $unit $second_master $corner]}]
                set worst [expr {$error < -$overshoot ? 1.0 : max($worst, abs($error))}]
            }
            if {$best eq "" || $worst < [lindex $best 0]} {
                set best [list $worst $first $second]
            }
        }
    }
    return [lrange $best 1 2]
}

proc clock_balance::format_lag {lag} {
    format "%.1f / %.1f ps" [expr {[dict get $lag slow] * 1e12}] [expr {[dict get $lag fast] * 1e12}]
}

# A node whose output net drives sinks only
proc clock_balance::is_leaf {iterm clock} {
    set inst [$iterm getInst]
    if {![is_node $inst]} {
        return 0
    }
    foreach load [loads [[clock_output $inst] getNet] $clock] {
        if {[is_node [$load getInst]]} {
            return 0
        }
    }
    return 1
}

# Balance one clock's tree. Each master's delay is measured in place ahead of the leaf buffer that lags
# most, as most delay goes ahead of leaves. Each round then fills every lag with the counts that the
# measured delays give, and measures again.
# Each master's delay, measured in place ahead of the two leaf buffers that lag most, since most delay
# goes ahead of leaves. Returns the lags measured after the probes.
proc clock_balance::measure_units {clock lags} {
    variable masters
    variable corners
    variable unit
    set block [ord::get_db_block]
    set leaves [lmap entry $lags {expr {[is_leaf [lindex $entry 0] $clock] ? $entry : [continue]}}]
    # With fewer than two lagging leaves, as where only the top's register tree lags as a whole, the
    # clock-tree stage's measurement stands, which it keeps in the database. A probe ahead of a leaf that
    # does not lag read 146.9 ps for a BUFx2_ASAP7_75t_R on the extracted wires (31.5 ps in that stage).
    if {[llength $leaves] < 2} {
        set unit {}
        foreach master $masters {
            foreach corner $corners {
                set property [odb::dbDoubleProperty_find $block clock_balance_${master}_$corner]
                if {$property eq "NULL"} {
                    error "balance $clock: too few lagging leaves to measure the delay buffers on, and no measurement of the clock-tree stage"
                }
                dict set unit $master $corner [$property getValue]
            }
            puts "balance $clock: $master delays [format_lag [dict get $unit $master]] (the clock-tree stage's)"
        }
        return $lags
    }
    set unit {}
    set probes {}
    foreach master $masters entry [lrange $leaves 0 1] {
        lassign $entry iterm lag
        set before {}
        foreach corner $corners {
            dict set before $corner [arrival [pin_name $iterm] $clock $corner]
        }
        lappend probes [list $master $iterm $before]
        add_buffer $iterm $master $clock
    }
    set lags [measure $clock]

    # The probe's buffer now drives the pin: its delay is what the pin's arrival gained
    foreach probe $probes {
        lassign $probe master iterm before
        foreach corner $corners {
            set delay [expr {[arrival [pin_name $iterm] $clock $corner] - [dict get $before $corner]}]
            if {$delay < 2e-12} {
                error "a delay buffer ahead of [pin_name $iterm] moved its arrival by [format %.1f [expr {$delay * 1e12}]] ps"
            }
            dict set unit $master $corner $delay
            variable parasitics
            if {$parasitics eq "placement"} {
                set property [odb::dbDoubleProperty_find $block clock_balance_${master}_$corner]
                if {$property eq "NULL"} {
                    odb::dbDoubleProperty_create $block clock_balance_${master}_$corner $delay
                }
            }
        }
        puts "balance $clock: $master delays [format_lag [dict get $unit $master]] (measured at [pin_name $iterm])"
    }

    return $lags
}

proc clock_balance::balance {clock} {
    variable masters
    variable corners
    set lags [measure $clock]
    puts "balance $clock: [spread $clock], [llength $lags] branches lag below the port"
    puts "balance $clock: [group_means $clock]"
    set lags [lsort -decreasing -command {apply {{a b} {
        expr {[dict get [lindex $a 1] slow] < [dict get [lindex $b 1] slow] ? -1 :
              [dict get [lindex $a 1] slow] > [dict get [lindex $b 1] slow] ? 1 : 0}}}} $lags]
    variable unit
    if {[info exists unit]} {
        # measured on the first clock
    } else {
        set lags [measure_units $clock $lags]
    }

    # Below the port first, each branch point's latest child the target; then the port's two branches,
    # the slices' tree and the top's register tree, on the means of their sinks. There the lag's ratio
    # from SS to FF need not lie between the buffers' ratios, and the counts with the least error at the
    # worse corner stand, whichever way.
    foreach {mode rounds overshoot} {below 6 3e-12 root 3 1.0} {
        for {set round 1} {$round <= $rounds} {incr round} {
            if {$mode eq "root" || $round > 1} {
                set lags [measure $clock $mode]
            }
            set added 0
            foreach entry $lags {
                lassign $entry iterm lag
                lassign [counts $lag $unit $overshoot] first second
                foreach master $masters count [list $first $second] {
                    for {set n 0} {$n < $count} {incr n} {
                        add_buffer $iterm $master $clock
                        incr added
                    }
                }
            }
            puts "balance $clock: $mode round $round added $added delay buffers for [llength $lags] lags"
            if {$added == 0} {
                break
            }
        }
    }
    measure $clock
    puts "balance $clock: [spread $clock]"
    puts "balance $clock: [group_means $clock]"
}

# Tree to the slices' clock pins
#
# The builder's tree reached the slices' clock pins over unequal wires: u_slice_0, 1, 6 and 7 came 20 to
# 26 ps after u_slice_2 to 5 at SS and 24 ps at FF, a lag of wire that delay buffers, which slow down 1.65
# to 2 times from FF to SS, cannot fill at both corners. The slices sit on one pitch along the strip, so
# a binary tree along them gives every pin the same wire and the same buffers: each node halfway between
# its two halves, a repeater every 45 um at most, and one buffer beside each pin.
# The router then took the equal spans on different layers, and with a repeater every 90 um the slices'
# registers ended 22 to 34 ps apart on the extracted wires. A span's wire delay grows with the square of
# its length, so the wire delay of a path of given length, and its spread over layers, halve with the span.
namespace eval clock_balance {
    variable tree_master BUFx12f_ASAP7_75t_SL
    variable repeater_span 45.0
}

proc clock_balance::new_buffer {name x y} {
    variable tree_master
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tree_master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# Wire from a driver's net at (x0, y0) to a load pin at (x1, y1), with repeaters evenly along it
proc clock_balance::span {name net x0 y0 iterm x1 y1} {
    variable repeater_span
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeaters [expr {int(ceil($length / $repeater_span)) - 1}]
    for {set k 1} {$k <= $repeaters} {incr k} {
        set fraction [expr {double($k) / ($repeaters + 1)}]
        set inst [new_buffer ${name}_r$k [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        [$inst findITerm A] connect $net
        set net [[$inst findITerm Y] getNet]
    }
    $iterm connect $net
}

# Tree over pins sorted by x, each {iterm x y}; returns {buffer x y} of its top buffer
proc clock_balance::pin_tree {name pins y} {
    if {[llength $pins] == 1} {
        lassign [lindex $pins 0] iterm x
        set inst [new_buffer ${name} $x $y]
        $iterm connect [[$inst findITerm Y] getNet]
        return [list $inst $x $y]
    }
    set half [expr {[llength $pins] / 2}]
    set left [pin_tree ${name}0 [lrange $pins 0 $half-1] $y]
    set right [pin_tree ${name}1 [lrange $pins $half end] $y]
    set x [expr {([lindex $left 1] + [lindex $right 1]) / 2.0}]
    set inst [new_buffer $name $x $y]
    set net [[$inst findITerm Y] getNet]
    foreach child [list $left $right] suffix {0 1} {
        lassign $child buffer cx cy
        span ${name}${suffix}w $net $x $y [$buffer findITerm A] $cx $cy
    }
    return [list $inst $x $y]
}

# Repeaters of the builder's long-wire repair (wire*) on a net, bypassed and removed. On ring_clk they
# stood between the port at the west edge and the register tree's root, so the branch from the trunk's
# end ran about 250 um past the root and back. The top's registers then came 12 ps early at SS and 12 ps
# late at FF against the slices, which no mix of delay buffers can correct.
proc clock_balance::drop_repeaters {net} {
    set dropped 1
    while {$dropped} {
        set dropped 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^wire\d+$} [$inst getName]] || ![is_node $inst]} {
                continue
            }
            set output [[clock_output $inst] getNet]
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $net
                }
            }
            puts "clock repeater [$inst getName] on [$net getName] removed"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set dropped 1
            break
        }
    }
}

# The slices' pins of one clock, taken off their nets, on a tree of their own fed from the clock's port
proc clock_balance::slice_tree {clock} {
    set block [ord::get_db_block]
    set pins {}
    set y ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm $clock]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        set box [$iterm getBBox]
        lappend pins [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
        set top [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]
        set y [expr {$y eq "" ? $top : max($y, $top)}]
    }
    if {[llength $pins] == 0} {
        error "no slice clock pins of $clock"
    }
    set pins [lsort -real -index 1 $pins]
    lassign [pin_tree clkslice_${clock}_ $pins $y] root x
    set port [$block findBTerm $clock]
    set box [[lindex [$port getBPins] 0] getBBox]
    set px [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    # The rest of the port's loads, the builder's register tree, branch off at the trunk's end, so that
    # both branches carry wire: ring_clk enters at the west edge, and a register tree fed there came 17 ps
    # after the slices at SS and 13 ps before them at FF, the slices' branch having 380 um more wire.
    # The builder's repeaters on the wire from the port to that tree's root go first, so that the branch
    # ends at the root (drop_repeaters).
    drop_repeaters [$port getNet]
    set others [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    span clkslice_${clock}_trunk [$port getNet] $px $py [$root findITerm A] $x $y
    variable split
    set split($clock) [[$root findITerm A] getNet]
    set index 0
    foreach iterm $others {
        $iterm disconnect
        set box [$iterm getBBox]
        span clkslice_${clock}_branch[incr index] $split($clock) $x $y $iterm \
            [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set count [llength [lmap inst [$block getInsts] {expr {[string match clkslice_${clock}_* [$inst getName]] ? 1 : [continue]}}]]
    puts "slice tree of $clock: [llength $pins] pins, $count buffers, root at [format %.1f $x] um"
}

# In a session that did not build the slices' tree: its root, where the register tree branches off
proc clock_balance::find_split {clock} {
    variable split
    set root [[ord::get_db_block] findInst clkslice_${clock}_]
    if {$root eq "NULL"} {
        error "no root clkslice_${clock}_ of the slices' $clock tree"
    }
    # Delay buffers that an earlier round put ahead of the root belong to the slices' branch
    set net [[$root findITerm A] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkdelay_* [[$driver getInst] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set split($clock) $net
}

# Registers far from their leaf
# The tree builder hung a few registers on a leaf buffer far away: u_passthru.out_data[125] at x 444 um on a
# leaf at x 327 um, with 117 ps of clock slew at TT. Each register further than limit (um) from its leaf
# buffer moves to the leaf of the same clock within the limit whose arrival at SS is nearest its old
# leaf's, so that its clock comes as before. Returns the moves.
proc clock_balance::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_balance::regroup_far_sinks {clock limit} {
    set block [ord::get_db_block]
    set leaves [lmap inst [$block getInsts] {
        expr {[regexp "^clkbuf_leaf_\\d+_${clock}\$" [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $leaves] == 0} {
        error "no leaf buffer of $clock"
    }
    set reach [ord::microns_to_dbu $limit]
    sta::worst_slack_cmd max
    set leaf_arrival [dict create]
    foreach leaf $leaves {
        dict set leaf_arrival $leaf [arrival [pin_name [clock_output $leaf]] $clock slow]
    }
    set moves {}
    foreach leaf $leaves {
        lassign [center $leaf] lx ly
        foreach iterm [loads [[clock_output $leaf] getNet] $clock] {
            set inst [$iterm getInst]
            if {[is_node $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [center $inst] sx sy
            if {abs($lx - $sx) + abs($ly - $sy) <= $reach} {
                continue
            }
            set best ""
            set best_gap ""
            foreach other $leaves {
                lassign [center $other] ox oy
                if {$other eq $leaf || abs($ox - $sx) + abs($oy - $sy) > $reach} {
                    continue
                }
                set gap [expr {abs([dict get $leaf_arrival $other] - [dict get $leaf_arrival $leaf])}]
                if {$best eq "" || $gap < $best_gap} {
                    set best $other
                    set best_gap $gap
                }
            }
            if {$best eq ""} {
                puts "clock sink [$inst getName] stays on [$leaf getName]: no leaf of $clock within $limit um"
                continue
            }
            $iterm disconnect
            $iterm connect [[clock_output $best] getNet]
            lappend moves "[$inst getName]: [$leaf getName] -> [$best getName],\
                [format %.1f [expr {$best_gap * 1e12}]] ps apart at SS"
        }
    }
    return $moves
}

# Registers far from every leaf
# The top's ring_clk registers hang on the tree's last buffers, which stand beside the ring node, and
# the placer pulled the ring output registers along the ring's way west: clkbuf_3_0__f_ring_clk at x 192
# um drove registers from x 80 to 170 um, and its wire gave them 68 to 124 ps of clock slew at TT. Here
# every buffer of the clock's tree that drives registers (the slices' tree and delay buffers aside) keeps
# the registers within limit (um); the others are grouped along x, no group wider than limit, and each
# group gets a buffer of the same master at its centre, fed from the net that feeds its old buffer. The
# balance that follows gives the new branch its delay. Returns the new buffers.
proc clock_balance::split_far_sinks {clock limit} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $limit]
    set drivers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        # Buffers and inverters only: a copy of a clock gate would have no enable
        if {![is_node $inst] || [string match ICG* [[$inst getMaster] getName]]
                || [string match clkslice_* $name] || [string match clkdelay* $name]} {
            continue
        }
        set output [clock_output $inst]
        if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        lappend drivers $inst
    }
    set added {}
    set index 0
    foreach driver $drivers {
        # The builder names each net after its clock, and clk is part of ring_clk's name
        set net [[clock_output $driver] getNet]
        set net_clock [expr {[string match *ring_clk* [$net getName]] ? "ring_clk" : "clk"}]
        if {$net_clock ne $clock} {
            continue
        }
        lassign [center $driver] dx dy
        set far {}
        foreach iterm [loads $net $clock] {
            set inst [$iterm getInst]
            if {[is_node $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [center $inst] sx sy
            if {abs($dx - $sx) + abs($dy - $sy) > $reach} {
                lappend far [list $iterm $sx $sy]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set groups {}
        set group {}
        foreach sink [lsort -integer -index 1 $far] {
            if {[llength $group] > 0 && [lindex $sink 1] - [lindex $group 0 1] > $reach} {
                lappend groups $group
                set group {}
            }
            lappend group $sink
        }
        lappend groups $group
        set feed [[clock_input $driver] getNet]
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
            set name clksplit_[incr index]_$clock
            set inst [odb::dbInst_create $block [$driver getMaster] $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [clock_output $inst] connect $output
            [clock_input $inst] connect $feed
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $output
            }
            lappend added "$name: [llength $group] registers of [$driver getName] at\
                [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]] um"
        }
    }
    return $added
}
