# cpd_slice scan flops: every DFFHQN becomes the SDFH of the same drive and Vt, its SE on scan_en
source flow/common/kit.tcl

load_stage cpd_slice $::env(STAGE_DIR)/2_2_pdn.odb

# scan_replace fails on this kit, so the swap is done in the database. SDFH has the same D, CLK and QN
# as DFFHQN and adds SE and SI. SI is held low by a tie until the chains are stitched after global
# placement. An open SI would be an unconstrained endpoint.
set block [ord::get_db_block]
set db [ord::get_db]

# SE joins the clock gates' test enable behind the port buffer, never the port net itself
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "scan: scan_en has no port buffer of its own"
}
set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_si_tie]
set scan_in_low [odb::dbNet_create $block scan_si_low]
[$tie findITerm L] connect $scan_in_low

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
        if {[string match DFF* $name]} { lappend kept $name }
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
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    if {$region ne "NULL"} { $region addInst $scan_flop }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_in_low
    incr swapped
}
global_connect
check_supplies $block
check_constraints

puts "scan: $swapped flops swapped to SDFH"
# Flops without a scan twin (the reset synchronizers' DFFASRHQN) stay as they are
foreach name [lsort -unique $kept] {
    puts "scan: not swapped: [llength [lsearch -all $kept $name]] x $name"
}
if {$swapped == 0} {
    error "scan: no flop was swapped"
}

save_stage 2_3_scan
