# Kit views, stage databases and constraint reading shared by the stage scripts

set ::kit_lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set ::kit_lef_dir $::env(PLATFORM_DIR)/lef
set ::kit_macros {fakeram7_64x256 fakeram_256x64}

proc read_kit_lefs {} {
    read_lef $::kit_lef_dir/asap7_tech_1x_201209.lef
    foreach vt $::env(VT_LIST) {
        set tag [string map {VT {}} $vt]
        read_lef $::kit_lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $::kit_macros {
        read_lef $::kit_lef_dir/$macro.lef
    }
}

# Standard cells of every Vt in use at one corner (slow, fast or typical), then the SRAM views. The SRAMs
# have a typical view only, which the constraints derate.
proc read_kit_libs {corner} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    set code [dict get {slow SS fast FF typical TT} $corner]
    foreach vt $::env(VT_LIST) {
        read_liberty $::kit_lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
        read_liberty $::kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        read_liberty $::kit_lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
        read_liberty $::kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
        read_liberty $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    foreach macro $::kit_macros {
        read_liberty $::kit_lib_dir/$macro.lib
    }
}

# Object queries inside an SDC must match something. OpenSTA only warns about an empty match, so while the
# constraints are read every query without -quiet is made to stop the stage instead.
proc read_strict_sdc {path} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_sdc_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_sdc_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $path} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_sdc_$query ::$query
    }
    if {$failed} {
        error "constraints $path: $message"
    }
}

# Timing must be fully constrained before any repair acts on it: every register clocked, every port with a
# delay, every endpoint checked, no loop.
proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "constraints: check_setup is not clean"
    }
}

# Cells the resizer must not pick: the kit's weakest drives, and scan flops and clock gates, which only the
# scan stage and the RTL place.
set ::kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Sign-off holds scan_en by case analysis in each mode. The flow leaves it free, so that repair buffers
# its net like any other and the shift paths get timed. It arrives with the clock edge, which leaves its
# buffer tree most of a cycle, since no mode of sign-off times it.
# The crossings' bound from clk to ring_clk ignores clock latency, so under it the enable's way into the
# ring's registers counted from the mean clk arrival and had one cycle for the whole tree: -313 ps at the
# top's clock-tree stage once its tree reached 600 ps. That crossing is left out here.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
    if {[llength [get_clocks -quiet ring_clk]]} {
        set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
    }
}

proc load_stage {design odb} {
    read_kit_libs slow
    read_db $odb
    read_strict_sdc constraints/$design.func.sdc
    free_scan_enable
    source_wire_rc $design
    set_dont_use $::kit_dont_use
}

# Wire parasitics for estimates: the platform's, and where a level has its own fit to a routed
# extraction, that fit on top
proc source_wire_rc {design} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$design eq "cpd_slice"} {
        source flow/slice/wire_rc.tcl
    }
}

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
}

# Every supply pin of every instance is on its net, and each net reaches every placed pin through the grid.
# check_power_grid alone misses a pin with no net at all, and it needs cells on their rows, so it is run
# before global placement (taps and macros only) and after legalization.
proc check_supplies {block} {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins off VDD and VSS, such as [lindex $open 0]"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}
