# Synthesis
yosys -import
source flow/settings.tcl
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports

# Read cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL with its hierarchy
set slang_args [list --top mimas_wdf --keep-hierarchy --ignore-assertions]
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top mimas_wdf

# Map to generic gates by module
synth -top mimas_wdf -noabc
tee -o $reports/synth_modules.txt stat -top mimas_wdf

# Name every flop after its register, then flatten
splitnets
yosys rename -wire -suffix _reg t:*DFF*
flatten

# Optimize across units, and map the word-level muxes that operator sharing leaves
opt -full -purge
techmap
opt -fast -purge

# Gate enabled registers
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Map flops to the one size that has a scan twin
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set seq_lib [lsearch -inline $slow_libs *SEQ_RVT_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the core period
set abc_script [expr {[info exists ::env(ABC_SCRIPT)] ? $::env(ABC_SCRIPT) : "flow/scripts/abc.script"}]
set abc_libs {}
foreach lib $slow_libs {
    if {[string match *SEQ* $lib]} continue
    lappend abc_libs -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $pass_buffer 0]"
puts $constraints "set_load 3.9"
close $constraints
abc -script $abc_script {*}$abc_libs {*}$dont_use_args \
    -constr $out/abc.constr -D $clock_period_ps

# Tidy the netlist for place and route
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# Report and write
set stat_libs {}
foreach lib [concat $slow_libs $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
