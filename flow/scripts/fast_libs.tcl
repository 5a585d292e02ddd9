# The fast corner's cell views, by threshold voltage
set fast_libs {}
foreach tag $vt_tags {
    set vt [string map {R RVT L LVT S SLVT} $tag]
    foreach group {AO OA SIMPLE} {
        lappend fast_libs $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
    }
    lappend fast_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
