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
        source $::env(PLATFORM_DIR)/setRC.tcl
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

# Before the slice has a clock tree, write_timing_model still gives its clock pins a
# clock tree path (the bare clock net, about 0.8 ns at the slow corner) that the
# clock-to-output arcs do not contain. The top subtracts it from them under an ideal
# clock, which made bf_rsp_valid leave the slice 546 ps before the clock edge. Such a
# model keeps no clock tree path.
if {!$clock_tree_built} {
    set model_in [open $model]
    set lines [split [read $model_in] "\n"]
    close $model_in
    set kept {}
    set group {}
    set depth 0
    set dropped 0
    foreach line $lines {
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
    set model_out [open $model w]
    puts -nonewline $model_out [join $kept "\n"]
    close $model_out
    puts "note: $dropped clock tree paths taken out of the $corner model"
}
