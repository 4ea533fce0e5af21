// ============================================================================
// tb_host_bridge.sv  Host bridge smoke test through the FIFO pins
// ============================================================================

`timescale 1ns/1ps

module tb_host_bridge;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    logic usb_clk   = 1'b0;
    logic clk_mem   = 1'b0;
    logic clk_solve = 1'b0;
    logic usb_run   = 1'b1;

    always #8.333 if (usb_run) usb_clk = ~usb_clk;
    always #5.0   clk_mem = ~clk_mem;
    always #5.556 clk_solve = ~clk_solve;

    logic board_rst_n   = 1'b0;
    logic solve_force_n = 1'b1;
    logic rst_usb_n;
    logic rst_mem_n;
    logic rst_solve_n;

    reset_sync usb_reset   (.clk(usb_clk),   .arst_n(board_rst_n),                 .rst_n(rst_usb_n));
    reset_sync mem_reset   (.clk(clk_mem),   .arst_n(board_rst_n),                 .rst_n(rst_mem_n));
    reset_sync solve_reset (.clk(clk_solve), .arst_n(board_rst_n & solve_force_n), .rst_n(rst_solve_n));

    // ========================================================================
    // Device under test
    // ========================================================================
    wire  [7:0] usb_data;
    logic [7:0] usb_data_out;
    logic       usb_data_oe;

    assign usb_data = usb_data_oe ? usb_data_out : 8'bz;
    logic       usb_rxf_n;
    logic       usb_txe_n;
    logic       usb_rd_n;
    logic       usb_wr_n;
    logic       usb_oe_n;
    logic       usb_siwu_n;

    logic        mem_reg_request;
    logic        mem_reg_write;
    logic [23:0] mem_reg_address;
    logic [31:0] mem_reg_write_data;
    logic        mem_reg_done;
    logic [7:0]  mem_reg_status;
    logic [31:0] mem_reg_read_data;

    logic        solve_reg_request;
    logic        solve_reg_write;
    logic [7:0]  solve_reg_region;
    logic [23:0] solve_reg_address;
    logic [31:0] solve_reg_write_data;
    logic        solve_reg_done;
    logic [7:0]  solve_reg_status;
    logic [31:0] solve_reg_read_data;

    logic        link_up;
    logic [1:0]  domain_reset;

    host_bridge dut (
        .usb_clk              (usb_clk),
        .usb_data_in          (usb_data),
        .usb_data_out         (usb_data_out),
        .usb_data_oe          (usb_data_oe),
        .usb_rxf_n            (usb_rxf_n),
        .usb_txe_n            (usb_txe_n),
        .usb_rd_n             (usb_rd_n),
        .usb_wr_n             (usb_wr_n),
        .usb_oe_n             (usb_oe_n),
        .usb_siwu_n           (usb_siwu_n),
        .rst_usb_n            (rst_usb_n),
        .clk_mem              (clk_mem),
        .rst_mem_n            (rst_mem_n),
        .mem_reg_request      (mem_reg_request),
        .mem_reg_write        (mem_reg_write),
        .mem_reg_address      (mem_reg_address),
        .mem_reg_write_data   (mem_reg_write_data),
        .mem_reg_done         (mem_reg_done),
        .mem_reg_status       (mem_reg_status),
        .mem_reg_read_data    (mem_reg_read_data),
        .clk_solve            (clk_solve),
        .rst_solve_n          (rst_solve_n),
        .solve_reg_request    (solve_reg_request),
        .solve_reg_write      (solve_reg_write),
        .solve_reg_region     (solve_reg_region),
        .solve_reg_address    (solve_reg_address),
        .solve_reg_write_data (solve_reg_write_data),
        .solve_reg_done       (solve_reg_done),
        .solve_reg_status     (solve_reg_status),
        .solve_reg_read_data  (solve_reg_read_data),
        .pll_a_lock           (1'b1),
        .pll_b_lock           (1'b1),
        .rst_sample_n         (1'b1),
        .link_up              (link_up),
        .domain_reset         (domain_reset)
    );

    // ========================================================================
    // Solve units: lanes 0 to 4 answer, lane 5 never does
    // ========================================================================
    logic [6:0]       unit_request;
    logic             unit_write;
    logic [23:0]      unit_address;
    logic [31:0]      unit_write_data;
    logic [6:0]       unit_done;
    logic [6:0][7:0]  unit_status;
    logic [6:0][31:0] unit_read_data;
    logic [31:0]      unit_value [7] = '{default: '0};

    solve_region_decoder regions (
        .clk             (clk_solve),
        .rst_n           (rst_solve_n),
        .host_request    (solve_reg_request),
        .host_write      (solve_reg_write),
        .host_region     (solve_reg_region),
        .host_address    (solve_reg_address),
        .host_write_data (solve_reg_write_data),
        .host_done       (solve_reg_done),
        .host_status     (solve_reg_status),
        .host_read_data  (solve_reg_read_data),
        .unit_request    (unit_request),
        .unit_write      (unit_write),
        .unit_address    (unit_address),
        .unit_write_data (unit_write_data),
        .unit_done       (unit_done),
        .unit_status     (unit_status),
        .unit_read_data  (unit_read_data)
    );

    always_ff @(posedge clk_solve) begin
        for (int u = 0; u < 7; u++) begin
            unit_done[u] <= unit_request[u] && u != 5;
            unit_status[u] <= 8'h00;
            if (unit_request[u]) begin
                if (unit_write) unit_value[u] <= unit_write_data ^ {8'd0, unit_address};
                unit_read_data[u] <= unit_value[u];
            end
        end
    end

    // ========================================================================
    // Mem unit (DAC region), counts its writes
    // ========================================================================
    int          mem_writes = 0;
    logic [31:0] mem_value  = '0;

    always_ff @(posedge clk_mem) begin
        mem_reg_done <= mem_reg_request;
        mem_reg_status <= 8'h00;
        if (mem_reg_request) begin
            if (mem_reg_write) begin
                mem_value  <= mem_reg_write_data;
                mem_writes <= mem_writes + 1;
            end
            mem_reg_read_data <= mem_value;
        end
    end

    // ========================================================================
    // Bridge chip
    // ========================================================================
    byte unsigned to_device [$];
    byte unsigned to_host   [$];
    logic         host_stall = 1'b0;

    logic         rxf_n = 1'b1;
    byte unsigned head  = 8'h00;

    assign usb_data  = !usb_oe_n ? head : 8'bz;
    assign usb_rxf_n = rxf_n;
    assign usb_txe_n = host_stall;

    // flags and read data change shortly after the edge, as at the chip
    always @(posedge usb_clk) begin
        if (board_rst_n && !usb_rd_n && !usb_rxf_n) void'(to_device.pop_front());
        if (board_rst_n && !usb_wr_n && !usb_txe_n) to_host.push_back(usb_data);
        #1;
        rxf_n = (to_device.size() == 0);
        head  = (to_device.size() != 0) ? to_device[0] : 8'h00;
    end

    // ========================================================================
    // Host side
    // ========================================================================
    int errors = 0;

    function automatic logic [15:0] crc16(input logic [15:0] crc, input byte unsigned value);
        crc ^= {value, 8'h00};
        for (int i = 0; i < 8; i++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
        return crc;
    endfunction

    task automatic send(input byte unsigned seq, input logic [15:0] command,
                        input logic [31:0] address, input logic [31:0] data,
                        input bit corrupt = 0, input int cut = 0);
        byte unsigned frame [$];
        logic [15:0]  crc = 16'hFFFF;
        frame = '{seq, command[15:8], command[7:0],
                  address[31:24], address[23:16], address[15:8], address[7:0]};
        if (command[15]) frame = {frame, data[31:24], data[23:16], data[15:8], data[7:0]};
        foreach (frame[i]) crc = crc16(crc, frame[i]);
        if (corrupt) crc ^= 16'h0001;
        frame = {8'hA5, frame, crc[15:8], crc[7:0]};
        if (cut != 0) frame = frame[0:cut-1];
        foreach (frame[i]) to_device.push_back(frame[i]);
    endtask

    task automatic receive(input byte unsigned seq, input byte unsigned status,
                           input int body, input logic [31:0] data, input string label);
        byte unsigned reply [$];
        logic [15:0]  crc = 16'hFFFF;
        int           wait_cycles = 0;
        while (to_host.size() < 5 + body && wait_cycles < 20000) begin
            @(posedge clk_mem);
            wait_cycles++;
        end
        if (to_host.size() < 5 + body) begin
            $display("FAIL %s: no reply (%0d bytes)", label, to_host.size());
            errors++;
            to_host.delete();
            return;
        end
        for (int i = 0; i < 5 + body; i++) reply.push_back(to_host.pop_front());
        for (int i = 1; i < 5 + body; i++) crc = crc16(crc, reply[i]);
        if (reply[0] != 8'h5A || reply[1] != seq || reply[2] != status || crc != 16'h0000
            || (body == 4 && {reply[3], reply[4], reply[5], reply[6]} != data)) begin
            $display("FAIL %s: reply %p", label, reply);
            errors++;
        end else begin
            $display("pass %s", label);
        end
    endtask

    task automatic expect_silence(input string label);
        repeat (3000) @(posedge clk_mem);
        if (to_host.size() != 0) begin
            $display("FAIL %s: unexpected reply %p", label, to_host);
            errors++;
            to_host.delete();
        end else begin
            $display("pass %s", label);
        end
    endtask

    task automatic check(input bit condition, input string label);
        if (!condition) begin
            $display("FAIL %s", label);
            errors++;
        end else begin
            $display("pass %s", label);
        end
    endtask

    localparam logic [15:0] READ  = 16'h0000;
    localparam logic [15:0] WRITE = 16'h8000;
    localparam logic [15:0] BLOCK = 16'h1003;
    localparam logic [15:0] OPEN  = 16'h2000;

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        logic [15:0] check_value = 16'hFFFF;
        string digits = "123456789";
        int writes_before;

        foreach (digits[i]) check_value = crc16(check_value, digits[i]);
        check(check_value == 16'h29B1, "CRC check value 0x29B1");

        repeat (10) @(posedge clk_mem);
        board_rst_n = 1'b1;
        wait (link_up);
        repeat (20) @(posedge clk_mem);

        // session and system registers
        send(8'd0, OPEN, 32'h0, 32'h0);
        receive(8'd0, 8'h00, 4, 32'h4742_4831, "OPEN_SESSION returns the identity");
        send(8'd1, READ, 32'h0000_0000, 32'h0);
        receive(8'd1, 8'h00, 4, 32'h4742_4831, "READ identity");
        send(8'd2, WRITE, 32'h0000_000C, 32'hDEAD_BEEF);
        receive(8'd2, 8'h00, 0, 32'h0, "WRITE scratch");
        send(8'd3, READ, 32'h0000_000C, 32'h0);
        receive(8'd3, 8'h00, 4, 32'hDEAD_BEEF, "READ scratch");
        send(8'd4, WRITE, 32'h0000_0000, 32'h1);
        receive(8'd4, 8'h03, 0, 32'h0, "WRITE identity is READ_ONLY");

        // retry of a write
        send(8'd5, WRITE, 32'h3000_0010, 32'h1234_5678);
        receive(8'd5, 8'h00, 0, 32'h0, "WRITE DAC register");
        send(8'd5, WRITE, 32'h3000_0010, 32'h1234_5678);
        receive(8'd5, 8'h00, 0, 32'h0, "retried WRITE gets the saved reply");
        check(mem_writes == 1, "retried WRITE executed once");
        send(8'd6, WRITE, 32'h3000_0010, 32'h1234_5679);
        receive(8'd6, 8'h00, 0, 32'h0, "same address, new sequence number");
        check(mem_writes == 2, "new WRITE executed");

        // refused requests
        send(8'd7, READ, 32'h0000_0002, 32'h0);
        receive(8'd7, 8'h02, 0, 32'h0, "unaligned address is BAD_ADDRESS");
        send(8'd8, READ, 32'h2000_0000, 32'h0);
        receive(8'd8, 8'h02, 0, 32'h0, "capture region is BAD_ADDRESS");
        send(8'd9, READ, 32'h4000_0000, 32'h0);
        receive(8'd9, 8'h02, 0, 32'h0, "monitor region is BAD_ADDRESS");
        send(8'd10, BLOCK, 32'h2000_0000, 32'h0);
        receive(8'd10, 8'h02, 0, 32'h0, "BLOCK_READ is BAD_ADDRESS");
        send(8'd11, 16'h0001, 32'h0, 32'h0);
        receive(8'd11, 8'h01, 0, 32'h0, "reserved bits are BAD_COMMAND");
        send(8'd12, READ, 32'h0000_0040, 32'h0);
        receive(8'd12, 8'h02, 0, 32'h0, "unmapped system offset is BAD_ADDRESS");

        // solve domain
        send(8'd13, WRITE, 32'h1200_0100, 32'hA5A5_0000);
        receive(8'd13, 8'h00, 0, 32'h0, "WRITE lane 2");
        send(8'd14, READ, 32'h1200_0100, 32'h0);
        receive(8'd14, 8'h00, 4, 32'hA5A5_0100, "READ lane 2");
        send(8'd15, READ, 32'h1800_0000, 32'h0);
        receive(8'd15, 8'h00, 4, 32'h0, "READ scenario");
        send(8'd16, READ, 32'h1500_0000, 32'h0);
        receive(8'd16, 8'h08, 0, 32'h0, "silent lane 5 gives TIMEOUT");
        solve_force_n = 1'b0;
        repeat (10) @(posedge clk_mem);
        send(8'd17, READ, 32'h1200_0100, 32'h0);
        receive(8'd17, 8'h07, 0, 32'h0, "solve in reset gives IN_RESET");
        solve_force_n = 1'b1;
        repeat (30) @(posedge clk_mem);
        send(8'd18, READ, 32'h1200_0100, 32'h0);
        receive(8'd18, 8'h00, 4, 32'hA5A5_0100, "solve access after its reset");

        // framing errors
        send(8'd19, READ, 32'h0, 32'h0, 1);
        expect_silence("bad CRC dropped");
        to_device.push_back(8'h00);
        to_device.push_back(8'h5A);
        send(8'd20, READ, 32'h0000_0020, 32'h0);
        receive(8'd20, 8'h00, 4, 32'h1, "BAD_CRC counter");
        send(8'd21, READ, 32'h0000_0028, 32'h0);
        receive(8'd21, 8'h00, 4, 32'h2, "DISCARDED counter");
        send(8'd22, WRITE, 32'h0000_0010, 32'd10);
        receive(8'd22, 8'h00, 0, 32'h0, "FRAME_TIMEOUT write");
        send(8'd23, READ, 32'h0000_0010, 32'h0);
        receive(8'd23, 8'h00, 4, 32'd64, "FRAME_TIMEOUT clamps to 64");
        send(8'd24, READ, 32'h0, 32'h0, 0, 6);
        repeat (200) @(posedge clk_mem);
        send(8'd25, READ, 32'h0000_0024, 32'h0);
        receive(8'd25, 8'h00, 4, 32'h1, "partial frame timed out and counted");

        // cable pull with the write's reply held in the device
        writes_before = mem_writes;
        host_stall = 1'b1;
        send(8'd26, WRITE, 32'h3000_0014, 32'h0000_0042);
        repeat (400) @(posedge clk_mem);
        check(mem_writes == writes_before + 1, "WRITE executed before the pull");
        usb_run = 1'b0;
        repeat (200) @(posedge clk_mem);
        check(!link_up, "link down after the usb clock stops");
        host_stall = 1'b0;
        to_device.delete();
        to_host.delete();
        usb_run = 1'b1;
        wait (link_up);
        repeat (20) @(posedge clk_mem);
        send(8'd26, WRITE, 32'h3000_0014, 32'h0000_0042);
        receive(8'd26, 8'h00, 0, 32'h0, "retry after the pull gets the saved reply");
        check(mem_writes == writes_before + 1, "WRITE not executed again after the pull");
        send(8'd27, READ, 32'h0000_0030, 32'h0);
        receive(8'd27, 8'h00, 4, 32'h1, "CABLE_PULLS counter");
        send(8'd28, READ, 32'h0000_002C, 32'h0);
        receive(8'd28, 8'h00, 4, 32'h2, "RETRIES counter");

        // a new session clears the saved state
        send(8'd0, OPEN, 32'h0, 32'h0);
        receive(8'd0, 8'h00, 4, 32'h4742_4831, "second OPEN_SESSION");
        send(8'd28, READ, 32'h0000_002C, 32'h0);
        receive(8'd28, 8'h00, 4, 32'h2, "same frame after OPEN_SESSION");
        send(8'd29, READ, 32'h0000_002C, 32'h0);
        receive(8'd29, 8'h00, 4, 32'h2, "same frame after OPEN_SESSION was executed, not retried");

        if (errors == 0) $display("PASS tb_host_bridge");
        else             $display("FAIL tb_host_bridge: %0d errors", errors);
        $finish;
    end

    initial begin
        #3ms;
        $display("FAIL tb_host_bridge: time limit");
        $finish;
    end

endmodule
