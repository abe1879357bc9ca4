# ECO steps on a routed database, shared by both levels

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc elapsed {start name} {
    puts "$name took [expr {[clock seconds] - $start}] s"
}

# Extraction rewrites every wire and drops the router's patches, so it runs in a session that saves
# nothing, and the repair session reads its SPEF.
proc extract_spef {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}

# Master, location and orientation of every instance
proc instance_record {block} {
    set record {}
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# Pins of every signal net
proc net_pin_record {block} {
    set record {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set record [$net getName] [net_pins $net]
        }
    }
    return $record
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# The kit's Vt flavours share their layout, so a change of Vt alone keeps pins and wires.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

proc report_changes {out tag block record} {
    set added 0
    set resized 0
    set vt_swapped 0
    set present {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $record $name]} {
            incr added
            continue
        }
        set old [lindex [dict get $record $name] 0]
        set new [[$inst getMaster] getName]
        if {$old eq $new} {
            continue
        }
        if {[footprint $old] eq [footprint $new]} {
            incr vt_swapped
        } else {
            incr resized
        }
    }
    set removed [llength [lmap name [dict keys $record] {expr {[dict exists $present $name] ? [continue] : $name}}]]
    puts $out "${tag}_added $added"
    puts $out "${tag}_removed $removed"
    puts $out "${tag}_resized $resized"
    puts $out "${tag}_vt_swapped $vt_swapped"
    flush $out
    puts "$tag: $added added, $removed removed, $resized resized, $vt_swapped swapped in Vt"
}

# Legalize new and resized cells only: every cell that kept its footprint is locked meanwhile
proc legalize_changes {block record} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $record $name]} {
            continue
        }
        if {[footprint [lindex [dict get $record $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# Wires to redo: nets whose pins changed, or whose cells moved or changed footprint, and the nets of the
# router's last markers. Returns the counts of changed cells, rerouted nets and marker nets.
proc destroy_changed_wires {block record pin_record drc_file} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $record $name]} {
            dict set changed $name 1
            continue
        }
        lassign [dict get $record $name] master location orient
        if {[footprint $master] ne [footprint [[$inst getMaster] getName]] || $location ne [$inst getLocation]
                || $orient ne [$inst getOrient]} {
            dict set changed $name 1
        }
    }
    set reroute {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pin_record $name] || [dict get $pin_record $name] ne [net_pins $net]} {
            dict set reroute $name 1
            continue
        }
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} {
                dict set reroute $name 1
                break
            }
        }
    }
    set marker_nets 0
    set drc_in [open $drc_file]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $drc_in]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $reroute $name]} {
            dict set reroute $name 1
            incr marker_nets
        }
    }
    close $drc_in
    foreach name [dict keys $reroute] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [list [dict size $changed] [dict size $reroute] $marker_nets]
}

# The detailed router takes every net without wires along its guides
proc check_guides {block} {
    set unguided {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
                && [llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        error "[llength $unguided] nets without wires have no guides, such as [lindex $unguided 0]"
    }
}

proc count_markers {drc_file} {
    set markers 0
    set drc_in [open $drc_file]
    while {[gets $drc_in line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $drc_in
    return $markers
}

# Signal nets with wires whose global-route guides come within margin um of a marker of the router's
# report. Rerouting only the two nets of a short at a macro's pin face left it or moved it next door; with
# their neighbours the router has room to take other tracks.
proc marker_window_nets {block drc_file margin} {
    set drc_in [open $drc_file]
    set text [read $drc_in]
    close $drc_in
    set windows {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend windows [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
            [expr {$y1 + $margin}]] {ord::microns_to_dbu $value}]
    }
    if {[llength $windows] != [count_markers $drc_file]} {
        error "$drc_file: [count_markers $drc_file] markers but [llength $windows] boxes read"
    }
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    dict set names [$net getName] 1
                }
            }
        }
    }
    return [dict keys $names]
}
