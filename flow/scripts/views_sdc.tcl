# Plain constraints of one mode
source flow/settings.tcl
source flow/scripts/fast_libs.tcl
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set_thread_count $::env(VIEWS_THREADS)
suppress_message STA 1212

# Read the kit at SS and FF and the final database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners SS FF
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner SS $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner FF $lib
}
read_db $::env(VIEWS_DB)

# Annotate both corners
# The port budgets refer to the register nearest the mean clock arrival at both corners.
foreach corner {SS FF} {
    read_spef -corner $corner $views/mimas_wdf_$corner.spef
}

# Read the mode on the built tree and write it back as plain SDC
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/mimas_wdf_$mode.sdc
puts "views: $mode constraints written"
