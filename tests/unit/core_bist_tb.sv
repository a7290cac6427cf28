// ==========================================================================
// core_bist_tb.sv : BIST through the datapath registers of eri_core
// ==========================================================================

`timescale 1ns/1ps

module core_bist_tb;

    reg core_clk = 1'b0;
    reg apb_clk = 1'b0;
    reg rst_raw_n = 1'b0;

    always #0.625 core_clk = ~core_clk;
    always #5.0 apb_clk = ~apb_clk;

    // ======================================================================
    // Datapath
    // ======================================================================

    reg         xreq = 1'b0;
    reg         xwrite = 1'b0;
    reg  [9:0]  xaddr = 10'd0;
    reg  [31:0] xwdata = 32'd0;
    wire        xack;
    wire [31:0] xrdata;
    wire        xerr;
    wire        stop_ack;
    wire        qin_ready;
    wire        iout_valid;
    wire        iout_last;
    wire [127:0] iout_data;
    wire [7:0]  scan_out;

    eri_core #(
        .CONTRACTION_LANES (2)
    ) u_eri (
        .core_clk      (core_clk),
        .eri_rst_raw_n (rst_raw_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .qin_valid     (1'b0),
        .qin_last      (1'b0),
        .qin_data      (256'd0),
        .qin_ready     (qin_ready),
        .iout_valid    (iout_valid),
        .iout_last     (iout_last),
        .iout_data     (iout_data),
        .iout_ready    (1'b1),
        .xreq          (xreq),
        .xwrite        (xwrite),
        .xaddr         (xaddr),
        .xwdata        (xwdata),
        .xack          (xack),
        .xrdata        (xrdata),
        .xerr          (xerr),
        .stop_req      (1'b0),
        .stop_ack      (stop_ack)
    );

    // ======================================================================
    // Register access from the APB side
    // ======================================================================

    localparam [11:0] CTRL        = 12'h104;
    localparam [11:0] STATUS      = 12'h108;
    localparam [11:0] BIST_CTRL   = 12'h120;
    localparam [11:0] BIST_STATUS = 12'h124;

    integer errors = 0;

    reg [1:0]  xack_sync = 2'b00;
    reg [31:0] read_data;
    reg        read_err;

    always @(posedge apb_clk)
        xack_sync <= {xack_sync[0], xack};

    task access(input write, input [11:0] offset, input [31:0] data);
        begin
            @(posedge apb_clk);
            xwrite <= write;
            xaddr  <= offset[11:2];
            xwdata <= data;
            @(posedge apb_clk);
            xreq <= 1'b1;
            while (!xack_sync[1])
                @(posedge apb_clk);
            read_data = xrdata;
            read_err  = xerr;
            xreq <= 1'b0;
            while (xack_sync[1])
                @(posedge apb_clk);
        end
    endtask

    // start, wait for done, return the failing macros
    task run_bist(input [10:0] mask, input inject, output [10:0] failing);
        begin
            access(1'b1, BIST_CTRL, {inject, 4'd0, mask, 15'd0, 1'b1});
            if (read_err) begin
                $error("BIST start refused");
                errors = errors + 1;
            end
            read_data = 32'd1;
            while (read_data[0] || !read_data[1])
                access(1'b0, BIST_STATUS, 32'd0);
            failing = read_data[26:16];
            if (read_data[2] !== (failing != 11'd0)) begin
                $error("fail bit %0d with failing macros %03x", read_data[2], failing);
                errors = errors + 1;
            end
        end
    endtask

    // bit 0 of row 0 of each macro, by BIST index
    function [10:0] row0_bit0(input dummy);
        begin
            row0_bit0[0]  = u_eri.u_ebuf0.u_macro.storage[0][0];
            row0_bit0[1]  = u_eri.u_ebuf1.u_macro.storage[0][0];
            row0_bit0[2]  = u_eri.u_ebuf2.u_macro.storage[0][0];
            row0_bit0[3]  = u_eri.u_ebuf3.u_macro.storage[0][0];
            row0_bit0[4]  = u_eri.u_boys_table.u_macro.storage[0][0];
            row0_bit0[5]  = u_eri.u_rbank0.u_macro.storage[0][0];
            row0_bit0[6]  = u_eri.u_rbank1.u_macro.storage[0][0];
            row0_bit0[7]  = u_eri.u_rbank2.u_macro.storage[0][0];
            row0_bit0[8]  = u_eri.u_rbank3.u_macro.storage[0][0];
            row0_bit0[9]  = u_eri.u_obuf0.u_macro.storage[0][0];
            row0_bit0[10] = u_eri.u_obuf1.u_macro.storage[0][0];
        end
    endfunction

    // ======================================================================
    // Sequence
    // ======================================================================

    integer    index;
    reg [10:0] failing;
    reg [10:0] stored;

    initial begin
        // the reset synchronizer reads unknown until the raw reset has
        // passed both of its flip-flops, which would trip every assertion
        force u_eri.rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        release u_eri.rst_n;
        repeat (4) @(negedge core_clk);
        rst_raw_n = 1'b1;
        repeat (8) @(negedge core_clk);

        // every macro passes
        run_bist(11'h7FF, 1'b0, failing);
        if (failing !== 11'd0) begin
            $error("clean run failed on %03x", failing);
            errors = errors + 1;
        end
        stored = row0_bit0(1'b0);
        if (stored !== 11'd0) begin
            $error("macros not left at zero: %03x", stored);
            errors = errors + 1;
        end

        // each index reaches its own instance
        for (index = 0; index < 11; index = index + 1) begin
            run_bist(11'd1 << index, 1'b1, failing);
            stored = row0_bit0(1'b0);
            $display("inject on index %0d: failing %03x, row 0 bit 0 set in %03x", index, failing, stored);
            if (failing !== (11'd1 << index) || stored !== (11'd1 << index)) begin
                $error("index %0d: failing %03x, stored %03x", index, failing, stored);
                errors = errors + 1;
            end
            run_bist(11'd1 << index, 1'b0, failing);
        end

        // BIST left the table marked invalid and the intake closed
        access(1'b0, STATUS, 32'd0);
        if (read_data[2] !== 1'b0 || read_data[4] !== 1'b0 || qin_ready !== 1'b0) begin
            $error("STATUS %08x after BIST", read_data);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("UNIT PASS");
        else
            $error("UNIT FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #400000;
        $error("timeout");
        $finish;
    end

endmodule
