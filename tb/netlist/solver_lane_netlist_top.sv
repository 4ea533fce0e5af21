// ============================================================================
// solver_lane_netlist_top.sv  Lane ports around the synthesized lane
// ============================================================================
// Synthesis flattens each unpacked array port with element 0 in the top bits.

module solver_lane #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [23:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_done,
    output logic [7:0]  reg_status,
    output logic [31:0] reg_read_data,

    input  logic        record_valid,
    input  logic [17:0] record_data,
    output logic        record_ready,

    output logic        source_request,
    output logic [15:0] source_window,
    input  logic        source_valid,
    input  logic [6:0]  start_delay,
    input  logic [35:0] source_start  [4],
    input  logic [35:0] source_change [4],

    output logic        output_valid,
    output logic [15:0] output_window,
    output logic [17:0] output_value  [4],

    output logic        quantity_valid,
    output logic [5:0]  quantity_index,
    output logic [35:0] quantity_value,
    output logic        quantity_commit,

    output logic        lane_running,
    output logic        lane_fault
);

    logic [71:0] output_flat;

    for (genvar k = 0; k < 4; k++) begin : outputs
        assign output_value[k] = output_flat[18 * (3 - k) +: 18];
    end

    solver_lane_netlist gates (
        .clk             (clk),
        .rst             (rst),
        .reg_request     (reg_request),
        .reg_write       (reg_write),
        .reg_address     (reg_address),
        .reg_write_data  (reg_write_data),
        .reg_done        (reg_done),
        .reg_status      (reg_status),
        .reg_read_data   (reg_read_data),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .record_ready    (record_ready),
        .source_request  (source_request),
        .source_window   (source_window),
        .source_valid    (source_valid),
        .start_delay     (start_delay),
        .source_start    ({source_start[0], source_start[1], source_start[2], source_start[3]}),
        .source_change   ({source_change[0], source_change[1], source_change[2], source_change[3]}),
        .output_valid    (output_valid),
        .output_window   (output_window),
        .output_value    (output_flat),
        .quantity_valid  (quantity_valid),
        .quantity_index  (quantity_index),
        .quantity_value  (quantity_value),
        .quantity_commit (quantity_commit),
        .lane_running    (lane_running),
        .lane_fault      (lane_fault)
    );

endmodule
