# ============================================================================
# reset_crossing.tcl  Elaborated netlist for the reset assertion check
# ============================================================================

yosys -import

set top        $::env(RESET_TOP)
set sources    $::env(RESET_SOURCES)
set parameters $::env(RESET_PARAMETERS)
set output     $::env(RESET_JSON)
set cells      [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# Front end of synth.tcl, with every register and memory port kept as a cell
read_slang -v $cells {*}$sources --top $top {*}$parameters
hierarchy -top $top
yosys proc
flatten
opt_clean
write_json $output
