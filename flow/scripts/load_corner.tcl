# Libraries at one corner
source flow/settings.tcl
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $thread_count
suppress_message STA 1212

# Cell views of the corner, by threshold voltage
set corner $::env(ECO_CORNER)
if {$corner eq "SS"} {
    set corner_libs $slow_libs
} elseif {$corner eq "FF"} {
    source flow/scripts/fast_libs.tcl
    set corner_libs $fast_libs
} elseif {$corner eq "TT"} {
    set corner_libs {}
    foreach tag $vt_tags {
        set vt [string map {R RVT L LVT S SLVT} $tag]
        foreach group {AO OA SIMPLE} {
            lappend corner_libs $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
        }
        lappend corner_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
        lappend corner_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    }
} else {
    error "load_corner: ECO_CORNER must be SS, TT or FF, not '$corner'"
}

# Read the kit in place
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# The fakeram views are typical only; the SDC derates them by 10%
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
