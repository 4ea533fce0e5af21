# ============================================================================
# synth.tcl  Yosys synthesis of the device top level
# ============================================================================

yosys -import

set top     $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set output  $::env(SYNTH_JSON)
set cells   [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

read_slang -v $cells {*}$sources --top $top
synth_ecp5 -nowidelut -top $top -json $output
tee -o [file rootname $output].stat.txt stat
