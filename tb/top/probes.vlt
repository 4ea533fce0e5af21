`verilator_config
// ============================================================================
// probes.vlt  Lane ports and step phase read by the testbench
// ============================================================================

public_flat_rd -module "solver_lane" -var "clk"
public_flat_rd -module "solver_lane" -var "record_valid"
public_flat_rd -module "solver_lane" -var "record_ready"
public_flat_rd -module "solver_lane" -var "record_data"
public_flat_rd -module "solver_lane" -var "output_valid"
public_flat_rd -module "solver_lane" -var "output_window"
public_flat_rd -module "solver_lane" -var "output_value"
public_flat_rd -module "solver_lane" -var "source_valid"
public_flat_rd -module "solver_lane" -var "source_window"
public_flat_rd -module "solver_lane" -var "start_delay"
public_flat_rd -module "step_timing" -var "solve_phase"
public_flat_rd -module "step_timing" -var "solve_aligned"
public_flat_rd -module "solver_lane" -var "LANE"
public_flat_rw -module "EHXPLLL" -var "force_unlock"
public_flat_rw -module "EHXPLLL" -var "hold_lock"
public_flat_rw -module "EHXPLLL" -var "skew_ps"
public_flat_rd -module "EHXPLLL" -var "locked"
public_flat_rd -module "grassbird_top" -var "rst_mem_n"
public_flat_rd -module "monitor_unit" -var "SNAPSHOT_PHASE"
public_flat_rd -module "capture_record" -var "writing"
public_flat_rw -module "capture_record" -var "accepted_units"
public_flat_rw -module "capture_record" -var "written_units"
public_flat_rw -module "quantity_snapshot" -var "commit"
public_flat_rd -module "quantity_snapshot" -var "clk"
public_flat_rd -module "quantity_snapshot" -var "solve_phase"
public_flat_rd -module "quantity_snapshot" -var "solve_aligned"
public_flat_rd -module "quantity_snapshot" -var "SNAPSHOT_PHASE"
public_flat_rd -module "quantity_snapshot" -var "quantity_valid"
public_flat_rd -module "quantity_snapshot" -var "quantity_index"
public_flat_rd -module "quantity_snapshot" -var "quantity_value"
public_flat_rd -module "quantity_snapshot" -var "quantity_commit"
public_flat_rd -module "quantity_snapshot" -var "read_enable"
public_flat_rd -module "quantity_snapshot" -var "read_lane"
public_flat_rd -module "quantity_snapshot" -var "read_index"
public_flat_rd -module "quantity_snapshot" -var "read_value"
public_flat_rd -module "monitor_unit" -var "clk"
public_flat_rd -module "monitor_unit" -var "solve_phase"
public_flat_rd -module "monitor_unit" -var "gates_off"
