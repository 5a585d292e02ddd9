# Flow settings that break the floorplan and scan targets
source flow/settings.tcl
set core_utilization 0.60
set keepout_fraction 0.20
set scan_chain_count 15
set max_routing_layer M8
