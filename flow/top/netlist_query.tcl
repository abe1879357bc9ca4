# Registers found by connectivity, through buffers and inverters

proc signal_mterms {master io} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io} {
            lappend found $mterm
        }
    }
    return $found
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock]
          && [llength [signal_mterms $master INPUT]] == 1
          && [llength [signal_mterms $master OUTPUT]] == 1}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Registers that a net reaches, through at most three repeaters
proc registers_loading {net {depth 3}} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {$depth > 0 && [is_repeater $inst]} {
            lappend found {*}[registers_loading [output_net $inst] [expr {$depth - 1}]]
        }
    }
    return $found
}

# The register that drives a net, through at most three repeaters
proc register_driving {net {depth 3}} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            return [list $inst]
        } elseif {$depth > 0 && [is_repeater $inst]} {
            return [register_driving [input_net $inst] [expr {$depth - 1}]]
        }
    }
    return {}
}

proc registers_after_ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found {*}[registers_loading [$bterm getNet]]
        }
    }
    return [lsort -unique $found]
}

proc registers_before_ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found {*}[register_driving [$bterm getNet]]
        }
    }
    return [lsort -unique $found]
}

proc registers_before_pins {inst pattern} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            lappend found {*}[register_driving [$iterm getNet]]
        }
    }
    return [lsort -unique $found]
}

# Placed instances without taps, end caps, fill and decap: cells and macros
proc placed_instances {block} {
    set count 0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
            continue
        }
        if {[$inst isPlaced]} {
            incr count
        }
    }
    return $count
}
