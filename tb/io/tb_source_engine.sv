// ============================================================================
// tb_source_engine.sv  Source engine against a list of parameters
// ============================================================================

`timescale 1ns / 1ps

module tb_source_engine;

    localparam int LANES   = 6;
    localparam int WINDOWS = 24;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        param_write = 1'b0;
    logic [4:0]  param_source = '0;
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

    // parameters: 24 sources by 7 fields
    logic [31:0] parameters [24 * 7];
    string       parameter_file;
    int          errors = 0;
    int          late = 0;
    int          requested [LANES];
    int          answered [LANES];

    task automatic read_field(input int source, input int field, output logic [31:0] data);
        @(posedge clk);
        read_request <= 1'b1;
        param_source <= 5'(source);
        param_field  <= 3'(field);
        @(posedge clk);
        read_request <= 1'b0;
        while (!read_done) @(posedge clk);
        data = read_data;
    endtask

    task automatic write_field(input int source, input int field, input logic [31:0] data);
        @(posedge clk);
        param_write  <= 1'b1;
        param_source <= 5'(source);
        param_field  <= 3'(field);
        param_data   <= data;
        @(posedge clk);
        param_write  <= 1'b0;
    endtask

    // answers are printed for the checker
    int asked_at [LANES];
    int held_writes = 0;

    always @(posedge clk) if (dut.host_step_write && dut.tag_valid[14]) held_writes++;
    bit printing = 1'b1;
    int now = 0;
    int longest_wait = 0;

    always @(posedge clk) begin
        now++;
        for (int lane = 0; lane < LANES; lane++) begin
            if (source_request[lane]) asked_at[lane] = now;
            if (source_valid[lane] && printing) begin
                if (now - asked_at[lane] > longest_wait) longest_wait = now - asked_at[lane];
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
        for (int source = 0; source < 24; source++)
            for (int field = 0; field < 7; field++)
                write_field(source, field, parameters[source * 7 + field]);
        @(posedge clk);
        restart <= '1;
        @(posedge clk);
        restart <= '0;
        repeat (300) @(posedge clk);

        // Every 90 cycles the lanes ask with a skew of 0 to 4 cycles. Every
        // third window all six ask together in cycle 4, and in the window
        // after it lane 5, which the engine serves last, asks again 86
        // cycles later, the shortest gap that token pops in solve phases 0
        // to 4 allow.
        for (int window = 0; window < WINDOWS; window++) begin
            for (int cycle = 0; cycle < 90; cycle++) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    case (window % 3)
                        2:       source_request[lane] <= (cycle == 4);
                        0:       source_request[lane] <= ((LANES - 1 - lane) % 5 == cycle);
                        default: source_request[lane] <= ((lane + window) % 5 == cycle);
                    endcase
                end
                @(posedge clk);
            end
        end
        repeat (40) @(posedge clk);

        for (int lane = 0; lane < LANES; lane++)
            if (answered[lane] != WINDOWS) begin
                $display("lane %0d answered %0d of %0d", lane, answered[lane], WINDOWS);
                errors++;
            end
        $display("longest wait from request to source_valid %0d cycles", longest_wait);

        // After a reset the block RAM still holds the old low words, which
        // must read as zero and enter the sources as zero until written.
        printing = 1'b0;
        repeat (40) @(posedge clk);
        rst_n <= 1'b0;
        repeat (2) @(posedge clk);
        rst_n <= 1'b1;
        wait (ready);
        for (int source = 0; source < 24; source++) begin
            logic [31:0] low;
            read_field(source, 1, low);
            if (low !== 32'd0) begin
                $display("OFFSET_LO of source %0d reads %h after reset", source, low);
                errors++;
            end
            read_field(source, 3, low);
            if (low !== 32'd0) begin
                $display("AMPL_LO of source %0d reads %h after reset", source, low);
                errors++;
            end
            write_field(source, 0, (source % 2 == 0) ? 32'd1 : 32'd2);
            write_field(source, 6, 32'h0400_0000);
        end
        write_field(5, 3, 32'h1234_5678);
        begin
            logic [31:0] low;
            read_field(5, 3, low);
            if (low !== 32'h1234_5678) begin
                $display("AMPL_LO of source 5 reads %h after a write", low);
                errors++;
            end
        end
        write_field(5, 3, 32'd0);
        @(posedge clk) restart <= '1;
        @(posedge clk) restart <= '0;
        repeat (300) @(posedge clk);
        source_request <= '1;
        @(posedge clk) source_request <= '0;
        repeat (4) @(posedge clk);
        begin
            logic [31:0] phase;
            // PHASE moves on when the lane's shift job has run
            repeat (60) @(posedge clk);
            read_field(3, 5, phase);
            if (phase !== 32'h0400_0000) begin
                $display("PHASE of source 3 reads %h after one window from an unwritten PHASE", phase);
                errors++;
            end
        end
        $display("%0d PHASE or FREQUENCY writes met a write-back", held_writes);
        if (held_writes == 0) begin
            $display("no held write was seen");
            errors++;
        end
        for (int lane = 0; lane < LANES; lane++)
            for (int source = 0; source < 4; source++)
                if (source_start[lane][source] !== 36'd0 || source_change[lane][source] !== 36'd0) begin
                    $display("lane %0d source %0d gives %h %h with unwritten low words", lane, source,
                             source_start[lane][source], source_change[lane][source]);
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
