// ============================================================================
// ecp5_cells.sv  Yosys ECP5 cell models, read in place
// ============================================================================
// The logic, carry, flip-flop and LUT RAM models come from the installed
// yosys share folder, found through +incdir. Its cells_sim.v is not read,
// because it declares DP16KD as a black box.

/* verilator lint_off DECLFILENAME */
`include "common_sim.vh"
`include "ccu2c_sim.vh"
