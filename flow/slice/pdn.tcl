# cpd_slice power grid: M1 and M2 rails, M5 and M6 straps, M6 straps as the block's supply pins
source flow/common/kit.tcl
source flow/slice/geometry.tcl

proc strap_options {strap} {
    return [list -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]]
}

load_stage cpd_slice $::env(STAGE_DIR)/2_1_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins
# The SRAM's VDD and VSS run as M4 bars across the whole macro. The core grid's M5 straps pass over it, and
# each crossing gets a via.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::kit_macros \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply reaches every cell and macro pin
check_supplies [ord::get_db_block]

save_stage 2_2_pdn
