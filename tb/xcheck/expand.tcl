# ============================================================================
# expand.tcl  Plain Verilog image for the four-state run
# ============================================================================

yosys -import

set sources $::env(XCHECK_SOURCES)
set build   $::env(XCHECK_BUILD)
set cells   [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# ----------------------------------------------------------------------------
# Elaborate and lower processes
# ----------------------------------------------------------------------------
read_slang $cells {*}$sources --top grassbird_top
yosys proc

# Icarus has no model of the bitwise multiplexer that slang emits for
# variable bit selects, so it is lowered to gates here. With an unknown
# select the gates give an unknown result, as the RTL would not.
bwmuxmap
opt_clean
write_verilog -noattr [file join $build image.v]

# ----------------------------------------------------------------------------
# Register list
# ----------------------------------------------------------------------------
# Synchronous resets become visible as reset ports only after opt_dff. The
# simulated image above is written before it, because opt_dff treats
# unknown bits as free to choose.
opt_dff -nodffe
write_json [file join $build image.json]
