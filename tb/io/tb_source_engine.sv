// ============================================================================
// tb_source_engine.sv  Source engine against a list of parameters
// ============================================================================

`timescale 1ns / 1ps

module tb_source_engine;

    localparam int LANES   = 3;
    localparam int WINDOWS = 24;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        param_write = 1'b0;
    logic [3:0]  param_source = '0;
    logic [2:0]  param_field = '0;
    logic [31:0] param_data = '0;
    logic        read_request = 1'b0;
    logic        read_done;
    logic [31:0] read_data;
    logic        ready;
    logic [LANES-1:0] restart = '0;
    logic [LANES-1:0] source_request = '0;
    logic [LANES-1:0] source_valid;
    logic [35:0] source_start  [LANES][4];
    logic [35:0] source_change [LANES][4];
    logic [LANES-1:0] source_late;
    logic [9:0]  table_address;
    logic [71:0] table_data;
    logic [71:0] unused_data;

    always #5.555 clk = ~clk;

    quarter_sine_rom rom (
        .clk(clk), .address_a(table_address), .data_a(table_data),
        .address_b(10'd0), .data_b(unused_data));

    source_engine #(.LANES(LANES)) dut (.*);

    // parameters: 12 sources by 7 fields
    logic [31:0] parameters [12 * 7];
    string       parameter_file;
    int          errors = 0;
    int          late = 0;
    int          requested [LANES];
    int          answered [LANES];

    task automatic write_field(input int source, input int field, input logic [31:0] data);
        @(posedge clk);
        param_write  <= 1'b1;
        param_source <= 4'(source);
        param_field  <= 3'(field);
        param_data   <= data;
        @(posedge clk);
        param_write  <= 1'b0;
    endtask

    // answers are printed for the checker
    always @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (source_valid[lane]) begin
                for (int source = 0; source < 4; source++)
                    $display("ANSWER %0d %0d %0d %h %h", lane, source, answered[lane],
                             source_start[lane][source], source_change[lane][source]);
                answered[lane]++;
            end
            if (source_late[lane]) late++;
        end
    end

    initial begin
        if (!$value$plusargs("parameters=%s", parameter_file)) begin
            $display("FAIL tb_source_engine: no +parameters file");
            $finish;
        end
        $readmemh(parameter_file, parameters);
        for (int lane = 0; lane < LANES; lane++) begin
            requested[lane] = 0;
            answered[lane] = 0;
        end

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        wait (ready);
        for (int source = 0; source < 12; source++)
            for (int field = 0; field < 7; field++)
                write_field(source, field, parameters[source * 7 + field]);
        @(posedge clk);
        restart <= '1;
        @(posedge clk);
        restart <= '0;
        repeat (200) @(posedge clk);

        // every 90 cycles, lanes ask with a skew of 0 to 3 cycles
        for (int window = 0; window < WINDOWS; window++) begin
            for (int cycle = 0; cycle < 90; cycle++) begin
                for (int lane = 0; lane < LANES; lane++)
                    source_request[lane] <= ((lane + window) % 4 == cycle);
                @(posedge clk);
            end
        end
        repeat (40) @(posedge clk);

        for (int lane = 0; lane < LANES; lane++)
            if (answered[lane] != WINDOWS) begin
                $display("lane %0d answered %0d of %0d", lane, answered[lane], WINDOWS);
                errors++;
            end
        if (late != 0) begin
            $display("%0d late answers", late);
            errors++;
        end
        $display("%s tb_source_engine", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
