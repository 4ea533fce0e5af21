`verilator_config
// ============================================================================
// probes.vlt  Lane ports read by the testbench for time alignment
// ============================================================================

public_flat_rd -module "solver_lane" -var "clk"
public_flat_rd -module "solver_lane" -var "record_valid"
public_flat_rd -module "solver_lane" -var "record_ready"
public_flat_rd -module "solver_lane" -var "record_data"
public_flat_rd -module "solver_lane" -var "output_valid"
public_flat_rd -module "solver_lane" -var "output_window"
public_flat_rd -module "solver_lane" -var "output_value"
public_flat_rd -module "solver_lane" -var "LANE"
public_flat_rw -module "EHXPLLL" -var "force_unlock"
public_flat_rd -module "EHXPLLL" -var "locked"
