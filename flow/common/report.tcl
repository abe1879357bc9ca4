# Stage summary: instance counts, Vt mix and the worst setup path with its logic depth

proc report_instances {block} {
    set counts [dict create macro 0 tap 0 tie 0 logic 0 RVT 0 LVT 0 SLVT 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macro
            continue
        }
        if {[string match TAPCELL* $name]} {
            dict incr counts tap
        } elseif {[string match TIE* $name]} {
            dict incr counts tie
        } else {
            dict incr counts logic
        }
        switch -glob $name {
            *_ASAP7_75t_SL { dict incr counts SLVT }
            *_ASAP7_75t_L { dict incr counts LVT }
            *_ASAP7_75t_R { dict incr counts RVT }
        }
    }
    set cells [expr {[dict get $counts tap] + [dict get $counts tie] + [dict get $counts logic]}]
    puts [format "instances: %d placed (%d macros, %d taps and end caps, %d ties, %d other cells)" \
        [expr {$cells + [dict get $counts macro]}] [dict get $counts macro] [dict get $counts tap] \
        [dict get $counts tie] [dict get $counts logic]]
    puts [format "Vt of %d cells: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
        [expr {100.0 * [dict get $counts RVT] / $cells}] [expr {100.0 * [dict get $counts LVT] / $cells}] \
        [expr {100.0 * [dict get $counts SLVT] / $cells}]]
}

proc report_worst_path {} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "report_worst_path: no constrained path"
    }
    set cells {}
    foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst ne "" && [lsearch -exact $cells [get_full_name $inst]] < 0} {
            lappend cells [get_full_name $inst]
        }
    }
    puts [format "worst path: slack %.1f ps from %s to %s, %d cells deep" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [expr {[llength $cells] - 2}]]
}
