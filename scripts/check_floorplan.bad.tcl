# A broken copy of the placed slice, to show that scripts/check_floorplan.tcl fails on it:
# a weight table turned to R0, a read-port pin moved to the north edge, a cell inside a macro halo, a scan
# flop cut off scan_en and signal routing opened up to M6.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set table [$block findInst u_wt_1.u_ram]
$table setPlacementStatus PLACED
$table setOrient R0
$table setPlacementStatus FIRM

set pin [lindex [[$block findBTerm bf_rsp_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer $x [expr {$top - 192}] [expr {$x + 24}] $top

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set macro [[$block findInst u_sched_2.u_ram] getBBox]
        $inst setLocation [expr {[$macro xMin] - 1000}] [expr {([$macro yMin] + [$macro yMax]) / 2}]
        [$inst findITerm SE] disconnect
        break
    }
}

$block setMaxRoutingLayer 6

write_db $::env(BAD_ODB)
