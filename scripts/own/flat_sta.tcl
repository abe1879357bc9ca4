# Flat timing of cpd_top with its eight slices in OpenSTA, one corner a session
source $::env(PROJECT_DIR)/flow/common/kit.tcl

# The kit's list of silenced Liberty messages is written for OpenROAD, which has suppress_message
if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
}

set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# Netlists and parasitics
read_kit_libs $corner
read_verilog $::env(FLAT_TOP_V)
read_verilog $::env(FLAT_SLICE_V)
link_design cpd_top

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cpd_slice" *] { get_full_name $cell }]]
puts "RESULT slices [llength $slices]"

# One SPEF for both levels, in which each net that crosses a slice's edge is a single network. Read
# per level, such a net keeps only one level's part and loses the other's wire.
read_spef $::env(FLAT_SPEF)

# With a built tree the constraints count port budgets from the propagated mean arrival
if {$::env(FLAT_CLOCK_TREE) eq "1"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCK_TREE) eq "1"} {
    set_propagated_clock [all_clocks]
}

# OpenSTA times a port load that is set after the parasitics wrongly until they are read again
read_spef $::env(FLAT_SPEF)

# Every driver with a load must have its parasitics, and every load must be in its driver's network,
# including a net that crosses a slice's edge. The tree's dummy loads (clkload*) drive nothing and
# carry none.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set annotation [read [set stream [open $reports/annotation.rpt]]]
close $stream
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    error "unreadable annotation report"
}
set unannotated 0
foreach name [split $listed \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$driver eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
        incr unannotated
    }
}
puts "RESULT unannotated $unannotated"
puts "RESULT unloaded [expr {$count - $unannotated}]"
puts "RESULT partial $partial"

# Setup and hold
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold.rpt
puts "RESULT setup_wns [worst_slack -max]"
puts "RESULT setup_tns [total_negative_slack -max]"
puts "RESULT hold_wns [worst_slack -min]"
puts "RESULT hold_tns [total_negative_slack -min]"

# Clock arrival at every register clock pin, marked where the register meets a data port of either
# level. Clocks, resets and scan ports carry no port budget, so they mark nothing.
if {$::env(FLAT_CLOCK_TREE) eq "1"} {
    set boundary [concat [get_ports *] [get_pins [lmap slice $slices { string cat $slice /* }]]]
    set inputs {}
    set outputs {}
    foreach pin $boundary {
        if {[regexp {(^|/)(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*|scan_out.*|slice_id.*)$} [get_full_name $pin]]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set at_ports {}
    foreach cell [get_fanout -flat -endpoints_only -only_cells -from $inputs] {
        dict set at_ports [get_full_name $cell] 1
    }
    foreach cell [get_fanin -flat -startpoints_only -only_cells -to $outputs] {
        dict set at_ports [get_full_name $cell] 1
    }
    set stream [open $reports/arrivals.tsv w]
    set registers 0
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            set port [dict exists $at_ports $cell]
            puts $stream "$clock_name\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]\t$port"
            incr registers
        }
    }
    close $stream
    puts "RESULT arrivals $registers"
    puts "RESULT port_registers [dict size $at_ports]"
}
puts "RESULT done 1"
