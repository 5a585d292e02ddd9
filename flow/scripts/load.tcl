# Libraries and checkpoint
source flow/settings.tcl
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $thread_count
suppress_message STA 1212

# Read the kit in place
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
