// ============================================================================
// tb_lean_bus.sv  Bus banks, gain and operand forms against references
// ============================================================================

`timescale 1ns/1ps

module tb_lean_bus;

    localparam int GROUPS  = 4;
    localparam int LATENCY = 2;

    logic               clk = 1'b0;
    logic [GROUPS:0]    write = '0;
    logic [3:0]         write_address [GROUPS + 1] = '{default: '0};
    logic signed [35:0] write_data    [GROUPS + 1] = '{default: '0};
    logic [2:0]         bank = '0;
    logic [3:0]         address = '0;
    logic               scaled = 1'b0;
    logic               verbatim = 1'b0;
    logic [2:0]         gain = '0;
    logic [16:0]        fraction = '0;
    logic signed [17:0] rounded, floor, low;

    always #5 clk = ~clk;

    lean_bus #(.GROUPS(GROUPS)) dut (.*);

    // A line is a write (0, bank, address, word) or a read (1, bank,
    // address, scaled, verbatim, gain, fraction, rounded, floor, low).
    typedef struct {
        logic [2:0]  bank;
        logic [3:0]  address;
        logic        scaled, verbatim;
        logic [2:0]  gain;
        logic [16:0] fraction;
        logic [17:0] rounded, floor, low;
    } read_t;

    read_t reads [$];
    int    errors  = 0;
    int    checked = 0;

    initial begin
        string       path;
        int          file, kind;
        logic [35:0] word;
        read_t       r;
        if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors= given");
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "cannot open %s", path);

        // every write first, one bank a cycle
        while ($fscanf(file, "%d", kind) == 1) begin
            if (kind == 0) begin
                if ($fscanf(file, "%h %h %h\n", r.bank, r.address, word) != 3) $fatal(1, "short write");
                @(negedge clk);
                write                  = '0;
                write[r.bank]          = 1'b1;
                write_address[r.bank]  = r.address;
                write_data[r.bank]     = word;
            end else begin
                if ($fscanf(file, "%h %h %h %h %h %h %h %h %h\n", r.bank, r.address, r.scaled, r.verbatim,
                            r.gain, r.fraction, r.rounded, r.floor, r.low) != 9) $fatal(1, "short read");
                reads.push_back(r);
            end
        end
        $fclose(file);
        @(negedge clk);
        write = '0;
        if (reads.size() == 0) $fatal(1, "no reads in %s", path);

        // one read a cycle
        for (int k = 0; k < reads.size() + LATENCY; k++) begin
            if (k >= LATENCY) begin
                read_t e;
                e = reads[k - LATENCY];
                checked++;
                if (rounded !== e.rounded || floor !== e.floor || low !== e.low) begin
                    errors++;
                    if (errors <= 10)
                        $display("ERROR read %0d: %h %h %h, expected %h %h %h", k - LATENCY, rounded, floor, low,
                                 e.rounded, e.floor, e.low);
                end
            end
            if (k < reads.size()) begin
                bank     = reads[k].bank;
                address  = reads[k].address;
                scaled   = reads[k].scaled;
                verbatim = reads[k].verbatim;
                gain     = reads[k].gain;
                fraction = reads[k].fraction;
            end
            @(negedge clk);
        end

        $display("CHECKS %0d ERRORS %0d", checked, errors);
        if (errors == 0) $display("PASS tb_lean_bus");
        else             $display("FAIL tb_lean_bus");
        $finish;
    end

endmodule
