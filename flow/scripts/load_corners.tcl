# Libraries at the slow and fast corners
source flow/settings.tcl
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $thread_count
suppress_message STA 1212

# Collect the fast views
source flow/scripts/fast_libs.tcl

# Read the kit in place
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
# The fakeram views are typical only; the SDC derates them by 10%
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}
