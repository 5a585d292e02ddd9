# Parasitics and timing model at one corner
source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set_thread_count $::env(VIEWS_THREADS)
suppress_message STA 1212

# Pick the cell views of this corner alone
# Several corners in one session give the fast model the slow clock-to-output.
source flow/scripts/views_libs.tcl

# Read the kit and the routed database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
puts "views: $corner: [llength [[ord::get_db_block] getInsts]] instances read from $::env(VIEWS_DB)"

# Extract the routed parasitics
# The kit has one rule set, so every corner gets the same RC.
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/mimas_wdf_$corner.spef
puts "views: $corner: parasitics written in [expr {[clock seconds] - $start}] s"
if {$corner eq "TT"} {
    exit
}
read_spef $views/mimas_wdf_$corner.spef

# Read the functional constraints without input drivers or output loads
# write_timing_model adds a driving cell on the clock port to every arc, and counts an output load twice.
set ::clock_tree_built 1
read_sdc $work/constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $work/timing_model_$corner.sdc

# Write the model
set start [clock seconds]
write_timing_model -library_name mimas_wdf_$corner -cell_name mimas_wdf $views/mimas_wdf_$corner.lib
puts "views: $corner: timing model written in [expr {[clock seconds] - $start}] s"
