# cpd_slice timing model of one corner, for the top
#
# Each corner is written in a fresh session. With several corners loaded, every model
# gets the slow corner's clock-to-output, which hides hold misses at the top.
source flow/common/kit.tcl

set corner $::env(CORNER)
set views $::env(SLICE_VIEWS)
read_kit_libs $corner
read_db $::env(SLICE_DB)

# Constraints without set_driving_cell
# write_timing_model folds the clock port's driving cell into every arc (about 25 ps), so
# the top would read the slice's hold that much better than flat timing does.
set sdc_in [open constraints/cpd_slice.func.sdc]
set kept {}
foreach line [split [read $sdc_in] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
close $sdc_in
set sdc_copy $views/cpd_slice_$corner.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
# Parasitics and clocks
# The slice's own derates stay in. The top derates the model's delay arcs once more,
# which costs about 5% of the slice's clock-to-output, but the setup and hold values
# keep the slice's OCV, which the top could not add to them.
proc load_parasitics {} {
    if {$::env(SLICE_SPEF) ne ""} {
        read_spef $::env(SLICE_SPEF)
    } else {
        puts "note: the slice is not routed yet, so its wires are estimated from placement"
        source_wire_rc cpd_slice
        estimate_parasitics -placement
    }
}

# With a built tree the port budgets count from the registers' mean clock arrival, which
# needs the wires while the constraints are read. The port loads that the constraints set
# are annotated only when the parasitics are read again after them.
set clock_tree_built $::env(CLOCK_TREE_BUILT)
if {$clock_tree_built} {
    load_parasitics
}
read_strict_sdc $sdc_copy
load_parasitics
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set model $views/cpd_slice_$corner.lib
write_timing_model -library_name cpd_slice_$corner -cell_name cpd_slice $model

# Insertion delay from each clock pin to the registers' mean arrival, for the top's tree
set insertion [open $views/cpd_slice_$corner.insertion w]
foreach clock {clk ring_clk} {
    puts $insertion [format "%s %.2f" $clock [mean_clock_arrival $clock]]
}
close $insertion

proc read_lines {path} {
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    return $lines
}

proc write_lines {path lines} {
    set stream [open $path w]
    puts -nonewline $stream [join $lines "\n"]
    close $stream
}

# Early clock-to-output in the fast view
# write_timing_model gives one clock-to-output arc a pin, from the late path. The top checks hold with the
# fast view, so there each arc is moved to the pin's early arrival, or the top would read the slice's outputs
# up to 70 ps later than they can come. The fast view serves hold, and setup at FF keeps a wide margin.
proc port_arrival {port side transition} {
    set best ""
    set paths [[lindex [[sta::get_port_pin [get_ports $port]] vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$best eq "" || ($side eq "min" ? $time < $best : $time > $best)} {
            set best $time
        }
    }
    $paths finish
    return $best
}

if {$corner eq "fast"} {
    sta::worst_slack_cmd min
    set shift [dict create]
    foreach port [get_ports -quiet * -filter "direction == output"] {
        set name [get_full_name $port]
        foreach transition {rise fall} {
            set early [port_arrival $name min $transition]
            set late [port_arrival $name max $transition]
            if {$early ne "" && $late ne ""} {
                dict set shift $name $transition [sta::time_sta_ui [expr {$early - $late}]]
            }
        }
    }
    set pin ""
    set kind ""
    set table ""
    set moved 0
    set result {}
    foreach line [read_lines $model] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set kind ""
            set table ""
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> kind]} {
            set table ""
        } elseif {$kind eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
            set table $transition
        } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
            if {[dict exists $shift $pin $table]} {
                set delta [dict get $shift $pin $table]
                set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $delta}]}] ", "]
                set line $head$values$tail
                incr moved
            }
            set table ""
        }
        lappend result $line
    }
    if {$moved == 0} {
        error "no clock-to-output arc of the fast model was moved to its early arrival"
    }
    write_lines $model $result
    puts "note: $moved clock-to-output tables of the fast model moved to the early arrival"
}

# Before the slice has a clock tree, write_timing_model still gives its clock pins a
# clock tree path (the bare clock net, about 0.8 ns at the slow corner) that the
# clock-to-output arcs do not contain. The top subtracts it from them under an ideal
# clock, which made bf_rsp_valid leave the slice 546 ps before the clock edge. Such a
# model keeps no clock tree path.
if {!$clock_tree_built} {
    set kept {}
    set group {}
    set depth 0
    set dropped 0
    foreach line [read_lines $model] {
        if {$depth == 0 && [regexp {^\s*timing\(\) \{\s*$} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {$depth > 0} {
            lappend group $line
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            if {$depth == 0} {
                if {[regexp {timing_type : (min|max)_clock_tree_path;} [join $group "\n"]]} {
                    incr dropped
                } else {
                    lappend kept {*}$group
                }
            }
            continue
        }
        lappend kept $line
    }
    if {$dropped == 0} {
        error "the model of $corner has no clock tree path to take out"
    }
    write_lines $model $kept
    puts "note: $dropped clock tree paths taken out of the $corner model"
}
