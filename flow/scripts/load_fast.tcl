# Libraries at the fast corner alone, as sign-off times hold: one corner a session
source flow/settings.tcl
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $thread_count
suppress_message STA 1212
source flow/scripts/fast_libs.tcl

# Read the kit in place
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# The fakeram views are typical only; the SDC derates them by 10%
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty $lib
}
