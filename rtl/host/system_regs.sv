// ============================================================================
// system_regs.sv  Region 0x00 identity, status and framing counters
// ============================================================================

module system_regs #(
    parameter logic [31:0] IDENTITY = 32'h4742_4831,
    parameter logic [31:0] VERSION  = 32'h0001_0000
) (
    input  logic        clk,
    input  logic        rst_n,

    // register port
    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [23:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_done,
    output logic [7:0]  reg_status,
    output logic [31:0] reg_read_data,

    // status, asynchronous to mem
    input  logic        pll_a_lock,
    input  logic        pll_b_lock,
    input  logic        rst_solve_n,
    input  logic        rst_sample_n,

    // framing events, one mem cycle each
    input  logic        link_up,
    input  logic        count_bad_crc,
    input  logic        count_timeout,
    input  logic        count_discard,
    input  logic        count_retry,
    input  logic        count_cable_pull,

    output logic [23:0] frame_timeout,
    output logic [1:0]  domain_reset
);

    localparam logic [7:0] STATUS_OK          = 8'h00;
    localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;
    localparam logic [7:0] STATUS_READ_ONLY   = 8'h03;

    localparam logic [23:0] TIMEOUT_DEFAULT = 24'd131072;
    localparam logic [23:0] TIMEOUT_MINIMUM = 24'd64;

    // ------------------------------------------------------------------------
    // Status synchronizers
    // ------------------------------------------------------------------------
    logic [3:0] status_sync;

    sync_bit #(.WIDTH(4)) status_inputs (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({~rst_sample_n, ~rst_solve_n, pll_b_lock, pll_a_lock}),
        .q     (status_sync)
    );

    // ------------------------------------------------------------------------
    // Framing counters
    // ------------------------------------------------------------------------
    logic [31:0] bad_crc_count;
    logic [31:0] timeout_count;
    logic [31:0] discard_count;
    logic [31:0] retry_count;
    logic [31:0] cable_pull_count;
    logic        clear_counters;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_crc_count    <= '0;
            timeout_count    <= '0;
            discard_count    <= '0;
            retry_count      <= '0;
            cable_pull_count <= '0;
        end else if (clear_counters) begin
            bad_crc_count    <= '0;
            timeout_count    <= '0;
            discard_count    <= '0;
            retry_count      <= '0;
            cable_pull_count <= '0;
        end else begin
            if (count_bad_crc)    bad_crc_count    <= bad_crc_count + 1'b1;
            if (count_timeout)    timeout_count    <= timeout_count + 1'b1;
            if (count_discard)    discard_count    <= discard_count + 1'b1;
            if (count_retry)      retry_count      <= retry_count + 1'b1;
            if (count_cable_pull) cable_pull_count <= cable_pull_count + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    logic [31:0] scratch;
    logic        mapped;
    logic        writable;
    logic [31:0] read_value;

    always_comb begin
        mapped     = 1'b1;
        writable   = 1'b0;
        read_value = '0;
        case (reg_address)
            24'h00_0000: read_value = IDENTITY;
            24'h00_0004: read_value = VERSION;
            24'h00_0008: read_value = {27'd0, link_up, status_sync};
            24'h00_000C: begin read_value = scratch;                writable = 1'b1; end
            24'h00_0010: begin read_value = {8'd0, frame_timeout};  writable = 1'b1; end
            24'h00_0014: begin read_value = {30'd0, domain_reset};  writable = 1'b1; end
            24'h00_0018: writable = 1'b1;
            24'h00_0020: read_value = bad_crc_count;
            24'h00_0024: read_value = timeout_count;
            24'h00_0028: read_value = discard_count;
            24'h00_002C: read_value = retry_count;
            24'h00_0030: read_value = cable_pull_count;
            default:     mapped = 1'b0;
        endcase
    end

    assign clear_counters = reg_request & reg_write & (reg_address == 24'h00_0018) & reg_write_data[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch       <= '0;
            frame_timeout <= TIMEOUT_DEFAULT;
            domain_reset  <= '0;
            reg_done      <= 1'b0;
            reg_status    <= STATUS_OK;
            reg_read_data <= '0;
        end else begin
            reg_done <= reg_request;

            if (reg_request) begin
                reg_read_data <= '0;
                if (!mapped) begin
                    reg_status <= STATUS_BAD_ADDRESS;
                end else if (reg_write && !writable) begin
                    reg_status <= STATUS_READ_ONLY;
                end else begin
                    reg_status <= STATUS_OK;
                    if (!reg_write) reg_read_data <= read_value;
                end

                if (reg_write) begin
                    case (reg_address)
                        24'h00_000C: scratch <= reg_write_data;
                        24'h00_0010: frame_timeout <= (reg_write_data[23:0] < TIMEOUT_MINIMUM)
                                                      ? TIMEOUT_MINIMUM : reg_write_data[23:0];
                        24'h00_0014: domain_reset <= reg_write_data[1:0];
                        default: ;
                    endcase
                end
            end
        end
    end

endmodule
