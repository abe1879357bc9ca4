# cpd_slice floorplan: outline, macros, rows and taps, pins
source flow/common/kit.tcl
source flow/common/macros.tcl
source flow/common/pins.tcl
source flow/slice/geometry.tcl

read_kit_lefs
read_kit_libs slow
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design cpd_slice
read_strict_sdc constraints/cpd_slice.func.sdc
check_constraints
free_scan_enable
set_dont_use $::kit_dont_use

# Outline
# Rows run the full width, so macros sit flush with the west and east edges.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $slice_width $slice_height] \
    -core_area [list 0 $row_inset $slice_width [expr {$slice_height - $row_inset}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros
# Weight tables stack at the west edge above the south strip, mirrored so that their pins face east. The
# schedule slots stand above them in two stacks, slots 0 and 1 mirrored at the west edge and slots 2 and 3
# in R0 at the east edge, all pins facing the middle. Beside the tables the whole east side stays free,
# because their 523 pins a face and every net between the north logic and the south strip share it.
set block [ord::get_db_block]
set weight_tables [macros_by_name $block fakeram7_64x256 {u_wt_(\d+)\.u_ram$} 2]
set schedule_slots [macros_by_name $block fakeram_256x64 {u_sched_(\d+)\.u_ram$} 4]

set y [expr {$strip_height + $macro_halo}]
foreach inst $weight_tables {
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY
    set y [next_macro_origin $inst $macro_gap]
}
set slots_y $y
foreach inst [lrange $schedule_slots 0 1] {
    place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY
    set y [next_macro_origin $inst $macro_gap]
}
set y $slots_y
foreach inst [lrange $schedule_slots 2 3] {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    place_macro -macro_name [$inst getName] -location [list [expr {$slice_width - $width}] $y] -orientation R0
    set y [next_macro_origin $inst $macro_gap]
}
foreach inst [concat $weight_tables $schedule_slots] {
    $inst setPlacementStatus FIRM
}

# Rows and taps
# The halo removes the rows next to each macro. What remains between stacked macros is narrower than a
# halo, so no row survives there.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# North and south pins share M5 with the supply straps, so they keep off the straps' tracks.
suppress_message PPL 70

# South: the read port's 301 pins spread over the whole width, weights west of the entry and the request,
# which sit under the schedule macros.
set south [concat \
    [port_bits bf_rsp_weight] [port_bits bf_rsp_valid] [port_bits bf_rsp_entry] \
    [port_bits bf_req_valid] [port_bits bf_req_slot] [port_bits bf_req_prb]]
place_edge_pins $south bottom M5 [strap_keepout $m5_strap $slice_width]

# North: weight beats over the unpacker, clock, resets, scan and slice_id in the middle, then strobe,
# status and descriptors.
set north [concat \
    [port_bits dist_wt_*] \
    [port_bits scan_in] [port_bits scan_en] [port_bits rst_n] [port_bits clk] \
    [port_bits ring_clk] [port_bits ring_rst_n] [port_bits slice_id] [port_bits scan_out] \
    [port_bits dist_sym_*] [port_bits sts_*] [port_bits dist_desc_*]]
place_edge_pins $north top M5 [strap_keepout $m5_strap $slice_width]

# West and east: the ring enters on the west and leaves on the east at the same height, above both macro
# stacks, so a hop to the neighbouring slice crosses the channel straight.
place_side_pins [concat [port_bits ring_in_valid] [port_bits ring_in_data]] left M4 $ring_pin_y
place_side_pins [concat [port_bits ring_out_valid] [port_bits ring_out_data]] right M4 $ring_pin_y

# Port buffers
# They sit on their pins, off the rows, until global placement places them.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus UNPLACED }
}

# South strip
# The read port's request and output registers, with the port buffers and the one gate or inverter between
# them and their pins, are fenced into the strip under the macros. Everything else stays out of it.
proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc fanout_insts {inst} {
    set loads {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads [$load getInst] }
        }
    }
    return $loads
}
set strip_cells {}
set unregistered {}
foreach bterm [$block getBTerms] {
    if {![string match bf_* [$bterm getName]]} continue
    set registers 0
    if {[$bterm getIoType] eq "INPUT"} {
        # Forward: port buffer, then a register or one gate in front of a register
        foreach buffer [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}] {
            lappend strip_cells $buffer
            foreach load [fanout_insts $buffer] {
                if {[is_register $load]} {
                    lappend strip_cells $load
                    incr registers
                    continue
                }
                foreach register [fanout_insts $load] {
                    if {[is_register $register]} {
                        lappend strip_cells $load $register
                        incr registers
                    }
                }
            }
        }
    } else {
        # Back through the port buffer and an inverter to the register
        set net [$bterm getNet]
        for {set depth 0} {$depth < 3 && !$registers} {incr depth} {
            set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[is_register $inst]} {
                lappend strip_cells $inst
                incr registers
            } elseif {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
                lappend strip_cells $inst
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
        }
    }
    if {!$registers} { lappend unregistered [$bterm getName] }
}
if {[llength $unregistered]} {
    error "south strip: no register found for [llength $unregistered] read-port pins, such as [lindex $unregistered 0]"
}
set strip_cells [lsort -unique $strip_cells]
set strip [odb::dbRegion_create $block south_strip]
odb::dbBox_create $strip 0 [ord::microns_to_dbu $row_inset] \
    [ord::microns_to_dbu $slice_width] [ord::microns_to_dbu $strip_height]
$strip setRegionType EXCLUSIVE
foreach inst $strip_cells {
    $strip addInst $inst
}
puts "south strip: [llength $strip_cells] cells fenced"

check_placed_pins $block
check_macros $block

save_stage 2_1_floorplan
