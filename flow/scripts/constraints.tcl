# Constraints and parasitics estimate
# Read the flow SDC and stop on any name that matches nothing.
utl::teeStringBegin
read_sdc flow/constraints/flow.sdc
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $sdc_messages]
if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] names match nothing: [join $unmatched {; }]"
}

# Estimate wires with the kit's layer values
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use
