# cpd_top scan flops: every DFFHQN becomes the SDFH of the same drive and Vt, its SE on scan_en
source flow/common/kit.tcl

read_liberty $::env(SLICE_VIEWS)/cpd_slice_slow.lib
load_stage cpd_top $::env(STAGE_DIR)/2_2_pdn.odb

# The swap is the slice's, done in the database because scan_replace fails on this kit.
# SI is tied low until the chains are stitched after global placement, since an open SI
# would be an unconstrained endpoint.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_si_tie]
set scan_in_low [odb::dbNet_create $block scan_si_low]
[$tie findITerm L] connect $scan_in_low

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
        if {[string match DFF* $name]} {
            lappend kept $name
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set fence [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    if {$fence ne "NULL"} {
        $fence addInst $scan_flop
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_in_low
    incr swapped
}
global_connect

puts "scan: $swapped flops swapped to SDFH"
foreach name [lsort -unique $kept] {
    puts "scan: not swapped: [llength [lsearch -all $kept $name]] x $name"
}
if {$swapped == 0} {
    error "scan: no flop was swapped"
}
foreach fence [$block getGroups] {
    puts "scan: fence [$fence getName] holds [llength [$fence getInsts]] cells"
}

save_stage 2_3_scan
