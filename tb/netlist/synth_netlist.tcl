# ============================================================================
# synth_netlist.tcl  Synthesized Verilog netlist for simulation
# ============================================================================

yosys -import

set top     $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set output  $::env(SYNTH_VERILOG)
set cells   [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# Same reading and mapping as the device flow
read_slang -v $cells {*}$sources --top $top
synth_ecp5 -nowidelut -top $top
tee -o [file rootname $output].stat.txt stat

yosys rename $top ${top}_netlist
write_verilog -noattr $output
