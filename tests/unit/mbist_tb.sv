// ==========================================================================
// mbist_tb.sv : March C- engine on the eleven macro wrappers
// ==========================================================================

`timescale 1ns/1ps

module mbist_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.625 clk = ~clk;

    // ======================================================================
    // Engine
    // ======================================================================

    reg         start = 1'b0;
    reg  [10:0] mask = 11'h7FF;
    reg         inject = 1'b0;
    wire        busy;
    wire        done;
    wire        fail;
    wire [10:0] fail_mask;
    wire        bist_active;
    wire [10:0] bist_ce;
    wire        bist_we;
    wire [10:0] bist_addr;
    wire        bist_data;
    wire [10:0] bist_flip;
    wire        bist_expect;
    wire [10:0] bist_mismatch;

    mbist u_mbist (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .mask          (mask),
        .inject        (inject),
        .busy          (busy),
        .done          (done),
        .fail          (fail),
        .fail_mask     (fail_mask),
        .bist_active   (bist_active),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_flip     (bist_flip),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch)
    );

    // ======================================================================
    // Wrappers, functional ports driven by the bench
    // ======================================================================

    reg  [10:0]  func_ce = 11'd0;
    reg          func_we = 1'b0;
    reg  [10:0]  func_addr = 11'd0;
    reg  [127:0] func_wdata = 128'd0;
    wire [127:0] func_rdata [0:10];

    genvar n;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_ebuf
            mem_ebuf u_ebuf (
                .clk           (clk),
                .test_mode     (1'b0),
                .ce            (func_ce[n]),
                .we            (func_we),
                .row           (func_addr[7:0]),
                .wdata         (func_wdata[63:0]),
                .rdata         (func_rdata[n][63:0]),
                .bist_active   (bist_active),
                .bist_ce       (bist_ce[n]),
                .bist_we       (bist_we),
                .bist_row      (bist_addr[7:0]),
                .bist_data     (bist_data),
                .bist_flip     (bist_flip[n]),
                .bist_expect   (bist_expect),
                .bist_mismatch (bist_mismatch[n])
            );
            assign func_rdata[n][127:64] = 64'd0;
        end

        for (n = 0; n < 4; n = n + 1) begin : g_rbank
            mem_rbank u_rbank (
                .clk           (clk),
                .test_mode     (1'b0),
                .re            (func_ce[5+n] & ~func_we),
                .rrow          (func_addr[6:0]),
                .rdata         (func_rdata[5+n][63:0]),
                .we            (func_ce[5+n] & func_we),
                .wrow          (func_addr[6:0]),
                .wdata         (func_wdata[63:0]),
                .wmask         ({64{1'b1}}),
                .bist_active   (bist_active),
                .bist_ce       (bist_ce[5+n]),
                .bist_we       (bist_we),
                .bist_row      (bist_addr[6:0]),
                .bist_data     (bist_data),
                .bist_flip     (bist_flip[5+n]),
                .bist_expect   (bist_expect),
                .bist_mismatch (bist_mismatch[5+n])
            );
            assign func_rdata[5+n][127:64] = 64'd0;
        end

        for (n = 0; n < 2; n = n + 1) begin : g_obuf
            mem_obuf u_obuf (
                .clk           (clk),
                .test_mode     (1'b0),
                .ce            (func_ce[9+n]),
                .we            (func_we),
                .row           (func_addr[7:0]),
                .wdata         (func_wdata),
                .rdata         (func_rdata[9+n]),
                .bist_active   (bist_active),
                .bist_ce       (bist_ce[9+n]),
                .bist_we       (bist_we),
                .bist_row      (bist_addr[7:0]),
                .bist_data     (bist_data),
                .bist_flip     (bist_flip[9+n]),
                .bist_expect   (bist_expect),
                .bist_mismatch (bist_mismatch[9+n])
            );
        end
    endgenerate

    mem_boys u_boys_table (
        .clk           (clk),
        .test_mode     (1'b0),
        .ce            (func_ce[4]),
        .we            (func_we),
        .addr          (func_addr),
        .wdata         (func_wdata[38:0]),
        .rdata         (func_rdata[4][38:0]),
        .bist_active   (bist_active),
        .bist_ce       (bist_ce[4]),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_flip     (bist_flip[4]),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[4])
    );

    assign func_rdata[4][127:39] = 89'd0;

    // ======================================================================
    // Helpers
    // ======================================================================

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    function [127:0] row_width_mask(input integer index);
        begin
            if (index == 4)
                row_width_mask = {89'd0, {39{1'b1}}};
            else if (index >= 9)
                row_width_mask = {128{1'b1}};
            else
                row_width_mask = {64'd0, {64{1'b1}}};
        end
    endfunction

    task write_row(input integer index, input [10:0] addr, input [127:0] data);
        begin
            @(negedge clk);
            func_ce = 11'd1 << index;
            func_we = 1'b1;
            func_addr = addr;
            func_wdata = data;
            @(negedge clk);
            func_ce = 11'd0;
            func_we = 1'b0;
        end
    endtask

    task read_row(input integer index, input [10:0] addr, output [127:0] data);
        begin
            @(negedge clk);
            func_ce = 11'd1 << index;
            func_we = 1'b0;
            func_addr = addr;
            @(negedge clk);
            func_ce = 11'd0;
            data = func_rdata[index];
        end
    endtask

    task run_bist(input [10:0] run_mask, input run_inject, output integer cycles);
        integer first;
        begin
            @(negedge clk);
            mask = run_mask;
            inject = run_inject;
            start = 1'b1;
            first = cycle;
            @(negedge clk);
            start = 1'b0;
            if (!busy) begin
                $error("busy not raised after start");
                errors = errors + 1;
            end
            while (!done)
                @(negedge clk);
            cycles = cycle - first;
            if (busy) begin
                $error("busy still high with done");
                errors = errors + 1;
            end
        end
    endtask

    task expect_result(input [10:0] expected, input [8*24-1:0] name, input integer cycles);
        begin
            $display("%0s: mask %03x inject %0d, %0d cycles, fail %0d, failing %03x", name, mask, inject, cycles, fail, fail_mask);
            if (fail_mask !== expected || fail !== (expected != 11'd0)) begin
                $error("%0s: failing macros %03x, expected %03x", name, fail_mask, expected);
                errors = errors + 1;
            end
        end
    endtask

    // macro clock pulses only in cycles with an access
    integer gated_edges = 0;
    integer access_cycles = 0;

    always @(posedge g_rbank[1].u_rbank.read_clk)
        if (rst_n)
            gated_edges <= gated_edges + 1;

    always @(posedge clk)
        if (rst_n && g_rbank[1].u_rbank.macro_re)
            access_cycles <= access_cycles + 1;

    // ======================================================================
    // Sequence
    // ======================================================================

    integer cycles;
    integer index;
    reg [127:0] data;
    reg [127:0] pattern;

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // functional path and untouched macros
        pattern = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
        for (index = 0; index < 11; index = index + 1)
            write_row(index, 11'd3, pattern);
        for (index = 0; index < 11; index = index + 1) begin
            read_row(index, 11'd3, data);
            if (data !== (pattern & row_width_mask(index))) begin
                $error("functional read of macro %0d: %032x", index, data);
                errors = errors + 1;
            end
        end

        run_bist(11'h6FD, 1'b0, cycles);
        expect_result(11'h000, "partial mask", cycles);
        for (index = 0; index < 11; index = index + 1) begin
            read_row(index, 11'd3, data);
            if (index == 1 || index == 8) begin
                if (data !== (pattern & row_width_mask(index))) begin
                    $error("unselected macro %0d changed: %032x", index, data);
                    errors = errors + 1;
                end
            end else if (data !== 128'd0) begin
                $error("selected macro %0d not left at zero: %032x", index, data);
                errors = errors + 1;
            end
        end

        // every macro passes
        run_bist(11'h7FF, 1'b0, cycles);
        expect_result(11'h000, "all macros", cycles);
        $display("FIGURE bist_cycles_all %0d", cycles);
        if (cycles > 25000) begin
            $error("full run took %0d cycles", cycles);
            errors = errors + 1;
        end

        // injected fault lands on the lowest selected macro
        run_bist(11'h7FF, 1'b1, cycles);
        expect_result(11'h001, "inject, all", cycles);
        run_bist(11'h7F0, 1'b1, cycles);
        expect_result(11'h010, "inject, from Boys table", cycles);
        run_bist(11'h1E0, 1'b1, cycles);
        expect_result(11'h020, "inject, R banks", cycles);
        run_bist(11'h600, 1'b1, cycles);
        expect_result(11'h200, "inject, output buffer", cycles);
        $display("FIGURE bist_cycles_without_table %0d", cycles);

        // stored bit upset after the first element is seen by the next read
        fork
            run_bist(11'h7FF, 1'b0, cycles);
            begin
                repeat (1500) @(negedge clk);
                g_rbank[2].u_rbank.u_macro.storage[100][40] = 1'b1;
                g_obuf[1].u_obuf.u_macro.storage[7][127] = 1'b1;
            end
        join
        expect_result(11'h480, "stored bit upsets", cycles);

        // clean run again after the faults
        run_bist(11'h7FF, 1'b0, cycles);
        expect_result(11'h000, "clean after faults", cycles);

        $display("R bank 1 read clock: %0d edges, %0d read cycles", gated_edges, access_cycles);
        if (gated_edges != access_cycles || access_cycles == 0) begin
            $error("gated clock edges differ from accesses");
            errors = errors + 1;
        end

        if (errors == 0)
            $display("UNIT PASS");
        else
            $error("UNIT FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #1000000;
        $error("timeout");
        $finish;
    end

endmodule
