# Both corners in one session: the kit's cells and the slice's view of each corner from the given folder
proc read_corner_libs {views} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners slow fast
    foreach corner {slow fast} {
        set code [dict get {slow SS fast FF} $corner]
        foreach vt $::env(VT_LIST) {
            foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                              OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                              SEQ_${vt}_${code}_nldm_220123.lib] {
                read_liberty -corner $corner $::kit_lib_dir/asap7sc7p5t_$name
            }
        }
        read_liberty -corner $corner $views/cpd_slice_$corner.lib
    }
}
