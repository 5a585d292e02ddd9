# Fill and final views
# The touch-up ECO's last database (touchup2.odb, its second pass) is the routed one with the threshold-voltage
# steps' masters and the touch-up edits, written by sessions that extract nothing, so that it keeps the router's
# patch shapes (vt_swap.tcl).
source flow/scripts/load.tcl
read_db $out/touchup2.odb

# Fill the rows with decap first, then fillers
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final database, DEF and netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# The router's patches must reach the DEF that the GDS is streamed from
set patches [exec grep -c { RECT (} $out/final.def]
puts "finish: $patches wire patches in final.def"
if {$patches < 1000} {
    error "finish: final.def has only $patches wire patches; the router's patches were lost"
}
