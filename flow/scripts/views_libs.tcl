# Cell views of one corner
switch $corner {
    SS {
        set corner_libs $slow_libs
    }
    FF {
        source flow/scripts/fast_libs.tcl
        set corner_libs $fast_libs
    }
    TT {
        set corner_libs {}
        foreach tag $vt_tags {
            set vt [string map {R RVT L LVT S SLVT} $tag]
            foreach group {AO OA SIMPLE} {
                lappend corner_libs $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
            }
            lappend corner_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
            lappend corner_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
        }
    }
    default {
        error "unknown corner $corner"
    }
}
