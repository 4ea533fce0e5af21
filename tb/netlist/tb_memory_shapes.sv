// ============================================================================
// tb_memory_shapes.sv  Synthesized block RAM shapes against their RTL
// ============================================================================

`timescale 1ns/1ps

module tb_memory_shapes;

    localparam int CYCLES = 200000;

    logic clk = 1'b0, clk_read = 1'b0;

    always #5 clk = ~clk;
    always #7 clk_read = ~clk_read;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    logic        write_18, read_18;
    logic [9:0]  write_address_18, read_address_18;
    logic [17:0] write_data_18;
    logic [3:0]  write_bytes_36;
    logic [8:0]  write_address_36, read_address_36;
    logic [35:0] write_data_36;
    logic        write_9;
    logic [10:0] write_address_9, read_address_9;
    logic [8:0]  write_data_9;
    logic        write_6;
    logic [11:0] write_address_6, read_address_6;
    logic [5:0]  write_data_6;
    logic        write_cleared, read_cleared, clear;
    logic [6:0]  write_address_cleared, read_address_cleared;
    logic [35:0] write_data_cleared;
    logic [9:0]  rom_address;

    // Addresses stay in a few words for half of the run, so reads meet
    // recent writes and, on the same edge, the write itself.
    logic [13:0] reach;

    function automatic logic [35:0] random36();
        return {4'($urandom), $urandom};
    endfunction

    always @(negedge clk) begin
        write_18              <= 1'($urandom);
        read_18               <= 1'($urandom);
        write_address_18      <= 10'($urandom & reach);
        read_address_18       <= 10'($urandom & reach);
        write_data_18         <= 18'($urandom);
        write_bytes_36        <= 4'($urandom);
        write_address_36      <= 9'($urandom & reach);
        read_address_36       <= 9'($urandom & reach);
        write_data_36         <= random36();
        write_9               <= 1'($urandom);
        write_address_9       <= 11'($urandom & reach);
        read_address_9        <= 11'($urandom & reach);
        write_data_9          <= 9'($urandom);
        write_6               <= 1'($urandom);
        write_address_6       <= 12'($urandom & reach);
        read_address_6        <= 12'($urandom & reach);
        write_data_6          <= 6'($urandom);
        write_cleared         <= 1'($urandom);
        read_cleared          <= 1'($urandom);
        clear                 <= ($urandom % 4) == 0;
        write_address_cleared <= 7'($urandom & reach);
        read_address_cleared  <= 7'($urandom & reach);
        write_data_cleared    <= random36();
        rom_address           <= 10'($urandom);
    end

    // ------------------------------------------------------------------------
    // RTL and netlist
    // ------------------------------------------------------------------------
    logic [17:0] rtl_18, gates_18, rtl_rom, gates_rom;
    logic [35:0] rtl_36, gates_36, rtl_cleared, gates_cleared;
    logic [8:0]  rtl_9, gates_9;
    logic [5:0]  rtl_6, gates_6;

    memory_shapes rtl (
        .read_data_18 (rtl_18), .read_data_36 (rtl_36), .read_data_9 (rtl_9), .read_data_6 (rtl_6),
        .read_data_cleared (rtl_cleared), .rom_data (rtl_rom), .*);

    memory_shapes_netlist gates (
        .read_data_18 (gates_18), .read_data_36 (gates_36), .read_data_9 (gates_9), .read_data_6 (gates_6),
        .read_data_cleared (gates_cleared), .rom_data (gates_rom), .*);

    // ------------------------------------------------------------------------
    // Comparison after every edge
    // ------------------------------------------------------------------------
    int compared = 0, mismatches = 0;

    task automatic compare(string name, logic [35:0] expected, logic [35:0] got);
        compared++;
        if (expected !== got) begin
            mismatches++;
            if (mismatches <= 10)
                $display("MISMATCH %s at %0t: RTL %h netlist %h", name, $time, expected, got);
        end
    endtask

    always @(posedge clk or posedge clk_read) begin
        #1;
        if (compared > 0 || $time > 20) begin
            compare("18-bit", 36'(rtl_18), 36'(gates_18));
            compare("36-bit", rtl_36, gates_36);
            compare("9-bit", 36'(rtl_9), 36'(gates_9));
            compare("6-bit", 36'(rtl_6), 36'(gates_6));
            compare("cleared", rtl_cleared, gates_cleared);
            compare("rom", 36'(rtl_rom), 36'(gates_rom));
        end
    end

    initial begin
        reach = 14'h0007;
        repeat (CYCLES / 2) @(posedge clk);
        reach = 14'h3FFF;
        repeat (CYCLES / 2) @(posedge clk);
        $display("%s memory shapes: %0d compares, %0d mismatches", mismatches == 0 ? "PASS" : "FAIL", compared,
                 mismatches);
        if (mismatches > 0) $fatal(1, "netlist memories differ from their RTL");
        $finish;
    end

endmodule
