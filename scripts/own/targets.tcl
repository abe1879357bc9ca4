# Figures of one level's database for the project's own targets, one FIGURE line each
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set design [$block getName]
puts "FIGURE design $design"

# Cells by kind and Vt
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used_area 0.0
set instances 0
set taps 0
set fill 0
set logic 0
set macros 0
set slices {}
array set by_vt {R 0 L 0 SL 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {$type eq "CORE_SPACER"} {
        incr fill
        continue
    }
    if {[$master getName] eq "cpd_slice"} {
        set box [$inst getBBox]
        lappend slices [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    incr instances
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    incr logic
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        incr by_vt($vt)
    } else {
        incr by_vt(other)
    }
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
puts "FIGURE instances $instances"
puts "FIGURE taps $taps"
puts "FIGURE macros $macros"
puts "FIGURE fill $fill"
puts "FIGURE logic_cells $logic"
foreach vt {R L SL other} {
    puts "FIGURE vt_$vt $by_vt($vt)"
}
puts "FIGURE core_area_um2 [format %.1f [expr {$core_area / $unit / $unit}]]"
puts "FIGURE used_area_um2 [format %.1f [expr {$used_area / $unit / $unit}]]"
foreach slice $slices {
    lassign $slice name x0 y0 x1 y1
    puts "FIGURE slice $name [expr {double($x0) / $unit}] [expr {double($y0) / $unit}] [expr {double($x1) / $unit}] [expr {double($y1) / $unit}]"
}

# Clock tree: the sinks that the clock port reaches directly or through its own port buffer
proc clock_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isClocked] || [$master isBlock] || [string match ICG* [$master getName]]} {
                incr sinks
            }
        }
    }
    return $sinks
}
foreach clock {clk ring_clk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FIGURE clock_port_missing $clock"
        continue
    }
    set net [$bterm getNet]
    set most [clock_sinks $net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|CLKBUF|HB)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set most [expr {max($most, [clock_sinks [$output getNet]])}]
                }
            }
        }
    }
    puts "FIGURE clock_port_sinks $clock $most"
}
puts "FIGURE done"
