// ==========================================================================
// aon_tb.sv : always-on part with a stand-in datapath
// ==========================================================================

`timescale 1ns/1ps

module aon_tb;

    // ======================================================================
    // Clocks and ports
    // ======================================================================

    reg core_clk = 1'b0;
    reg row_clk  = 1'b0;
    reg apb_clk  = 1'b0;

    always #0.625 core_clk = ~core_clk;
    always #0.5   row_clk  = ~row_clk;
    always #5     apb_clk  = ~apb_clk;

    reg          core_rst_n  = 1'b0;
    reg          row_rst_n   = 1'b0;
    reg          apb_rst_n   = 1'b0;
    reg  [511:0] row_in_data = 512'd0;
    reg  [31:0]  row_in_side = 32'd0;
    wire [511:0] row_out_data;
    wire [31:0]  row_out_side;
    reg          qin_valid   = 1'b0;
    reg          qin_last    = 1'b0;
    reg  [255:0] qin_data    = 256'd0;
    wire         qin_ready;
    wire         iout_valid;
    wire         iout_last;
    wire [127:0] iout_data;
    reg          iout_ready  = 1'b1;
    reg  [11:0]  paddr       = 12'd0;
    reg          psel        = 1'b0;
    reg          penable     = 1'b0;
    reg          pwrite      = 1'b0;
    reg  [31:0]  pwdata      = 32'd0;
    wire [31:0]  prdata;
    wire         pready;
    wire         pslverr;
    reg          pwr_req     = 1'b0;
    wire         pwr_ack;
    reg          test_mode   = 1'b0;
    reg          scan_en     = 1'b0;
    reg  [10:0]  scan_in     = 11'd0;
    wire [10:0]  scan_out;

    eri_engine dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .row_clk      (row_clk),
        .row_rst_n    (row_rst_n),
        .apb_clk      (apb_clk),
        .apb_rst_n    (apb_rst_n),
        .row_in_data  (row_in_data),
        .row_in_side  (row_in_side),
        .row_out_data (row_out_data),
        .row_out_side (row_out_side),
        .qin_valid    (qin_valid),
        .qin_last     (qin_last),
        .qin_data     (qin_data),
        .qin_ready    (qin_ready),
        .iout_valid   (iout_valid),
        .iout_last    (iout_last),
        .iout_data    (iout_data),
        .iout_ready   (iout_ready),
        .apb_paddr    (paddr),
        .apb_psel     (psel),
        .apb_penable  (penable),
        .apb_pwrite   (pwrite),
        .apb_pwdata   (pwdata),
        .apb_prdata   (prdata),
        .apb_pready   (pready),
        .apb_pslverr  (pslverr),
        .pwr_req      (pwr_req),
        .pwr_ack      (pwr_ack),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ======================================================================
    // Observed internals
    // ======================================================================

    localparam [1:0] OFF         = 2'd0;
    localparam [1:0] POWERING_UP = 2'd1;
    localparam [1:0] ON          = 2'd2;
    localparam [1:0] STOPPING    = 2'd3;

    // stand-in register offsets
    localparam [11:0] CTRL    = 12'h104;
    localparam [11:0] CONFIG  = 12'h100;
    localparam [11:0] DELAY   = 12'h1F0;
    localparam [11:0] DRAIN   = 12'h1F4;
    localparam [11:0] RELEASE = 12'h1F8;

    wire [1:0]   state         = dut.u_aon.pwr_state;
    wire         clamp_n       = dut.u_aon.clamp_n;
    wire         clamp_engaged = dut.u_aon.clamp_engaged;
    wire         reset_hold    = dut.u_aon.reset_hold;
    wire         eri_rst_raw_n = dut.u_aon.eri_rst_raw_n;
    wire         apb_rst_sync  = dut.u_aon.apb_rst_sync_n;
    wire         xreq          = dut.u_aon.xreq;
    wire         stop_req      = dut.u_aon.stop_req;
    wire         raw_stop_ack  = dut.u_eri.stop_ack;
    wire         standin_rst_n = dut.u_eri.rst_n;

    // ======================================================================
    // Bookkeeping
    // ======================================================================

    integer errors = 0;

    task automatic fail(input string check, input string message);
        errors = errors + 1;
        $error("[%s] %s", check, message);
    endtask

    integer apb_edge = 0;

    always @(posedge apb_clk)
        apb_edge <= apb_edge + 1;

    // watchdog
    initial begin
        #3000000;
        fail("watchdog", "bench did not finish");
        $finish;
    end

    // ======================================================================
    // APB master
    // ======================================================================

    reg apb_abort = 1'b0;

    // The bench drives 1 ns after a rising edge and samples at the falling
    // edge. apb_xfer starts the setup phase in the cycle that begins at the
    // current rising edge, and returns at the edge that ends the transfer.
    task automatic apb_xfer(input bit write, input [11:0] addr, input [31:0] wdata,
                            output [31:0] rdata, output bit err, output integer waits);
        psel    <= #1 1'b1;
        penable <= #1 1'b0;
        pwrite  <= #1 write;
        paddr   <= #1 addr;
        pwdata  <= #1 wdata;
        @(posedge apb_clk);
        penable <= #1 1'b1;
        waits = 0;
        @(negedge apb_clk);
        while (!pready && !apb_abort && waits < 2000) begin
            waits = waits + 1;
            @(negedge apb_clk);
        end
        rdata = prdata;
        err   = pslverr;
        if (waits >= 2000)
            fail("apb", $sformatf("no pready for 0x%03h", addr));
        @(posedge apb_clk);
        psel    <= #1 1'b0;
        penable <= #1 1'b0;
    endtask

    task automatic apb_read(input [11:0] addr, output [31:0] rdata, output bit err, output integer waits);
        @(posedge apb_clk);
        apb_xfer(1'b0, addr, 32'd0, rdata, err, waits);
    endtask

    task automatic apb_write(input [11:0] addr, input [31:0] wdata, output bit err, output integer waits);
        reg [31:0] unused;
        @(posedge apb_clk);
        apb_xfer(1'b1, addr, wdata, unused, err, waits);
    endtask

    // plain register access that must succeed
    task automatic reg_write(input string check, input [11:0] addr, input [31:0] wdata);
        bit     err;
        integer waits;
        apb_write(addr, wdata, err, waits);
        if (err)
            fail(check, $sformatf("write 0x%03h gave pslverr", addr));
    endtask

    task automatic reg_read(input string check, input [11:0] addr, input [31:0] expected);
        bit        err;
        integer    waits;
        reg [31:0] rdata;
        apb_read(addr, rdata, err, waits);
        if (err || rdata !== expected)
            fail(check, $sformatf("read 0x%03h gave %h err %0d, expected %h", addr, rdata, err, expected));
    endtask

    // ======================================================================
    // Monitor: clamps
    // ======================================================================

    wire [173:0] clamped_now = {scan_out[7:0], dut.u_aon.stop_ack, dut.u_aon.xerr, dut.u_aon.xrdata,
                                dut.u_aon.xack, iout_data, iout_last, iout_valid, qin_ready};
    wire [173:0] raw_now     = {dut.u_eri.scan_out, dut.u_eri.stop_ack, dut.u_eri.xerr, dut.u_eri.xrdata,
                                dut.u_eri.xack, dut.u_eri.iout_data, dut.u_eri.iout_last,
                                dut.u_eri.iout_valid, dut.u_eri.qin_ready};

    integer engaged_samples  = 0;
    integer released_samples = 0;

    always @(negedge core_clk) begin
        if (apb_rst_sync === 1'b1 || clamp_n !== 1'bx) begin
            if (clamp_n !== (~clamp_engaged | test_mode))
                fail("test_mode", $sformatf("clamp_n %b with engaged %b and test_mode %b", clamp_n, clamp_engaged, test_mode));
            if (clamp_n === 1'b0) begin
                engaged_samples = engaged_samples + 1;
                if (clamped_now !== 174'd0)
                    fail("clamp_zero", $sformatf("clamped outputs %h while engaged", clamped_now));
            end else if (clamp_n === 1'b1) begin
                released_samples = released_samples + 1;
                if (clamped_now !== raw_now)
                    fail("clamp_zero", "clamped outputs differ from the datapath while released");
            end
            if (scan_out[10:8] !== 3'b000)
                fail("clamp_zero", "always-on scan outputs not low");
        end
    end

    // ======================================================================
    // Monitor: every clamp release follows a complete power-up
    // ======================================================================

    integer     pu_hold_cycles = 0;
    integer     pu_free_cycles = 0;
    integer     releases       = 0;
    reg  [1:0]  last_state     = OFF;
    reg         last_engaged   = 1'b1;

    always @(negedge apb_clk) begin
        if (apb_rst_sync === 1'b1 || state !== 2'bxx) begin
            if (state == POWERING_UP && last_state != POWERING_UP) begin
                pu_hold_cycles = 0;
                pu_free_cycles = 0;
            end
            if (state == POWERING_UP) begin
                if (reset_hold)
                    pu_hold_cycles = pu_hold_cycles + 1;
                else
                    pu_free_cycles = pu_free_cycles + 1;
            end
            if (last_engaged === 1'b1 && clamp_engaged === 1'b0) begin
                releases = releases + 1;
                if (last_state != POWERING_UP || pu_hold_cycles != 4 || pu_free_cycles != 2)
                    fail("full_power_up", $sformatf("clamps released after %0d held and %0d free cycles of power-up",
                                                   pu_hold_cycles, pu_free_cycles));
            end
            if (!clamp_engaged && reset_hold)
                fail("powerup", "clamps released while the datapath reset is held");
            if (!clamp_engaged && !pwr_ack)
                fail("powerup", "clamps released without pwr_ack");
            last_state   = state;
            last_engaged = clamp_engaged;
        end
    end

    // pready low while the synchronized APB reset is asserted
    always @(negedge apb_clk) begin
        if (apb_rst_sync === 1'b0 && pready !== 1'b0)
            fail("apb_reset_on", "pready high during the APB reset");
    end

    // ======================================================================
    // Monitor: row bus
    // ======================================================================

    // Reference: the raw reset passes two flops, and each bit two stages.
    // Inputs change at the falling edge, and the model advances to the
    // next rising edge with them.
    reg  [543:0] row_expect1 = 544'd0;
    reg  [543:0] row_expect2 = 544'd0;
    reg          row_rst_s1  = 1'b0;
    reg          row_rst_s2  = 1'b0;
    integer      row_edges   = 0;
    integer      row_checked = 0;

    always @(negedge row_clk) begin
        row_edges = row_edges + 1;
        if (row_edges > 3) begin
            row_checked = row_checked + 1;
            if ({row_out_side, row_out_data} !== row_expect2)
                fail("row", $sformatf("row output %h, expected %h", {row_out_side, row_out_data}, row_expect2));
        end
        row_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                       $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        row_in_side = $urandom;
        if (!row_rst_s2) begin
            row_expect2 = 544'd0;
            row_expect1 = 544'd0;
        end else begin
            row_expect2 = row_expect1;
            row_expect1 = {row_in_side, row_in_data};
        end
        row_rst_s2 = row_rst_s1;
        row_rst_s1 = row_rst_n;
    end

    // ======================================================================
    // Monitor: requests while not ON
    // ======================================================================

    integer xreq_rises = 0;
    reg     last_xreq  = 1'b0;

    always @(negedge apb_clk) begin
        if (xreq === 1'b1 && last_xreq === 1'b0)
            xreq_rises = xreq_rises + 1;
        last_xreq = xreq;
    end

    // ======================================================================
    // Sequences
    // ======================================================================

    // Observes a power-up started by pwr_req at this edge. Positions are
    // counted in apb_clk edges after the one that drives pwr_req.
    task automatic power_up(input string check);
        integer n;
        integer hold_end;
        integer release_at;
        integer ack_at;
        hold_end   = -1;
        release_at = -1;
        ack_at     = -1;
        pwr_req <= #1 1'b1;
        for (n = 0; n < 16; n = n + 1) begin
            @(negedge apb_clk);
            if (eri_rst_raw_n && hold_end < 0)
                hold_end = n;
            if (!clamp_engaged && release_at < 0)
                release_at = n;
            if (pwr_ack && ack_at < 0)
                ack_at = n;
            @(posedge apb_clk);
        end
        if (hold_end != 5 || release_at != 7 || ack_at != 7)
            fail(check, $sformatf("reset released at %0d, clamps at %0d, pwr_ack at %0d; expected 5, 7, 7",
                                  hold_end, release_at, ack_at));
        if (state != ON)
            fail(check, "not ON after power-up");
    endtask

    // Waits for OFF and checks the order at the end of a power-down.
    integer engaged_edge;
    integer ack_fall_edge;

    task automatic wait_off(input string check, input integer limit);
        integer n;
        engaged_edge  = -1;
        ack_fall_edge = -1;
        for (n = 0; n < limit && state != OFF; n = n + 1) begin
            @(negedge apb_clk);
            if (clamp_engaged && engaged_edge < 0)
                engaged_edge = apb_edge;
            if (!pwr_ack && ack_fall_edge < 0)
                ack_fall_edge = apb_edge;
        end
        if (state != OFF)
            fail(check, "power-down did not end");
        if (ack_fall_edge != engaged_edge + 1)
            fail(check, $sformatf("clamps engaged at edge %0d, pwr_ack fell at %0d", engaged_edge, ack_fall_edge));
        if (!reset_hold)
            fail(check, "datapath reset not held in OFF");
    endtask

    // time of the latest rising edge of the stand-in's stop_ack
    realtime stop_ack_rise = 0;

    always @(posedge raw_stop_ack)
        stop_ack_rise = $realtime;

    realtime stop_req_rise = 0;

    always @(posedge stop_req)
        stop_req_rise = $realtime;

    realtime clamp_engage_time = 0;

    always @(posedge clamp_engaged)
        clamp_engage_time = $realtime;

    // A power-down may end only on an acknowledge raised after its own
    // stop request. An APB reset may end it without one.
    integer stop_req_rises = 0;
    reg     fresh_ack      = 1'b0;

    always @(posedge stop_req) begin
        stop_req_rises = stop_req_rises + 1;
        fresh_ack      = 1'b0;
    end

    always @(posedge raw_stop_ack) begin
        if (stop_req)
            fresh_ack = 1'b1;
    end

    always @(posedge clamp_engaged) begin
        if (apb_rst_sync === 1'b1 && !fresh_ack)
            fail("bounce", "clamps engaged without a fresh stop acknowledge");
    end

    // ======================================================================
    // Test
    // ======================================================================

    reg [31:0] rdata;
    bit        err;
    integer    waits;
    integer    n;
    integer    rises_before;
    realtime   complete_time;
    realtime   first_ack_rise;
    integer    remaining;

    initial begin
        // ------------------------------------------------------------------
        // reset, domain off
        // ------------------------------------------------------------------
        repeat (8) @(posedge apb_clk);
        core_rst_n <= #1 1'b1;
        row_rst_n  <= #1.6 1'b1;
        apb_rst_n  <= #1 1'b1;
        repeat (4) @(posedge apb_clk);

        if (state != OFF || !clamp_engaged || !reset_hold || pwr_ack)
            fail("powerup", "not OFF after the first APB reset with pwr_req low");
        reg_read("status", 12'h000, 32'h4552_4931);
        reg_read("status", 12'h004, 32'h0000_000C);

        // ------------------------------------------------------------------
        // clamps in OFF and in test mode
        // ------------------------------------------------------------------
        @(negedge core_clk);
        if (raw_now !== {174{1'b1}})
            fail("clamp_zero", "stand-in does not drive ones while off");
        if (clamped_now !== 174'd0 || {iout_valid, iout_last, qin_ready, iout_data, scan_out} !== 0)
            fail("clamp_zero", "outputs not zero while the clamps are engaged");

        @(posedge apb_clk);
        test_mode <= #1 1'b1;
        repeat (2) @(posedge apb_clk);
        @(negedge core_clk);
        if (clamp_n !== 1'b1 || iout_data !== {128{1'b1}} || scan_out[7:0] !== 8'hFF || !iout_valid || !qin_ready)
            fail("test_mode", "clamps not released in test mode");
        reg_read("test_mode", 12'h004, 32'h0000_000C);
        @(posedge apb_clk);
        test_mode <= #1 1'b0;
        repeat (2) @(posedge apb_clk);
        @(negedge core_clk);
        if (clamped_now !== 174'd0)
            fail("test_mode", "clamps not engaged again after test mode");

        // ------------------------------------------------------------------
        // decode errors and datapath accesses while OFF
        // ------------------------------------------------------------------
        rises_before = xreq_rises;
        apb_read(CTRL, rdata, err, waits);
        if (!err || waits != 0)
            fail("not_on", $sformatf("datapath read while OFF: err %0d after %0d waits", err, waits));
        apb_write(CTRL, 32'h1111_2222, err, waits);
        if (!err || waits != 0)
            fail("not_on", $sformatf("datapath write while OFF: err %0d after %0d waits", err, waits));

        apb_write(12'h000, 32'd1, err, waits);
        if (!err || waits != 0)
            fail("decode", "write to ID accepted");
        apb_write(12'h004, 32'd1, err, waits);
        if (!err || waits != 0)
            fail("decode", "write to PWR_STATUS accepted");
        apb_read(12'h008, rdata, err, waits);
        if (!err || waits != 0)
            fail("decode", "read of 0x008 accepted");
        apb_read(12'h200, rdata, err, waits);
        if (!err || waits != 0)
            fail("decode", "read of 0x200 accepted");
        apb_read(12'h002, rdata, err, waits);
        if (!err || waits != 0)
            fail("decode", "unaligned read accepted");

        // ------------------------------------------------------------------
        // pwr_req withdrawn during POWERING_UP
        // ------------------------------------------------------------------
        releases = 0;
        @(posedge apb_clk);
        pwr_req <= #1 1'b1;
        repeat (2) @(posedge apb_clk);
        pwr_req <= #1 1'b0;
        repeat (2) @(posedge apb_clk);
        @(negedge apb_clk);
        if (state != OFF || !reset_hold || eri_rst_raw_n !== 1'b0)
            fail("powerup_abort", "no return to OFF while the reset was held");

        // after the datapath reset was released
        @(posedge apb_clk);
        pwr_req <= #1 1'b1;
        repeat (5) @(posedge apb_clk);
        pwr_req <= #1 1'b0;
        @(negedge apb_clk);
        if (state != POWERING_UP || eri_rst_raw_n !== 1'b1)
            fail("powerup_abort", "test setup: datapath reset not yet released");
        @(posedge apb_clk);
        @(negedge apb_clk);
        if (state != OFF || !reset_hold || !clamp_engaged || pwr_ack)
            fail("powerup_abort", "no return to OFF after the datapath reset was released");
        repeat (8) @(posedge apb_clk);
        if (releases != 0)
            fail("powerup_abort", "clamps released by an abandoned power-up");

        // ------------------------------------------------------------------
        // power-up
        // ------------------------------------------------------------------
        @(posedge apb_clk);
        power_up("powerup");
        if (xreq_rises != rises_before)
            fail("not_on", "a request reached the datapath while OFF");
        reg_read("status", 12'h004, 32'h0000_0032);

        // forwarded accesses
        reg_write("forward", CTRL, 32'hCAFE_0001);
        apb_read(CTRL, rdata, err, waits);
        if (err || rdata !== 32'hCAFE_0001)
            fail("forward", $sformatf("CTRL read back %h err %0d", rdata, err));
        $display("forwarded read: %0d wait cycles, %0d cycles in all", waits, waits + 2);
        apb_write(CONFIG, 32'd0, err, waits);
        if (!err)
            fail("forward", "datapath error not passed on");
        apb_read(12'h102, rdata, err, waits);
        if (!err || waits != 0)
            fail("decode", "unaligned datapath read accepted");

        // datapath reset input
        @(posedge apb_clk);
        core_rst_n <= #1 1'b0;
        repeat (2) @(posedge apb_clk);
        if (eri_rst_raw_n !== 1'b0)
            fail("core_reset", "core_rst_n does not reach the datapath");
        core_rst_n <= #1 1'b1;
        repeat (4) @(posedge apb_clk);
        reg_write("forward", CTRL, 32'hCAFE_0001);

        // ------------------------------------------------------------------
        // power-down waits for the stop acknowledge
        // ------------------------------------------------------------------
        reg_write("powerdown", DRAIN, 32'd400);
        @(posedge apb_clk);
        pwr_req <= #1 1'b0;
        @(posedge apb_clk);
        @(negedge apb_clk);
        if (state != STOPPING || !stop_req)
            fail("powerdown", "no stop request after pwr_req fell");

        // datapath access while STOPPING
        rises_before = xreq_rises;
        apb_read(CTRL, rdata, err, waits);
        if (!err || waits != 0)
            fail("not_on", "datapath read while STOPPING not refused at once");
        if (xreq_rises != rises_before)
            fail("not_on", "a request reached the datapath while STOPPING");
        reg_read("status", 12'h004, 32'h0000_0023);

        wait_off("powerdown", 200);
        if (clamp_engage_time < stop_ack_rise + 20.0 || stop_ack_rise < stop_req_rise + 490.0)
            fail("powerdown", $sformatf("clamps at %0t, stop_ack at %0t, stop_req at %0t",
                                        clamp_engage_time, stop_ack_rise, stop_req_rise));
        @(negedge core_clk);
        if (clamped_now !== 174'd0)
            fail("clamp_zero", "outputs not zero after power-down");

        // ------------------------------------------------------------------
        // datapath access while POWERING_UP
        // ------------------------------------------------------------------
        @(posedge apb_clk);
        pwr_req <= #1 1'b1;
        rises_before = xreq_rises;
        apb_read(CTRL, rdata, err, waits);
        if (!err || waits != 0)
            fail("not_on", "datapath read while POWERING_UP not refused at once");
        if (xreq_rises != rises_before)
            fail("not_on", "a request reached the datapath while POWERING_UP");
        repeat (8) @(posedge apb_clk);
        if (state != ON)
            fail("powerup", "not ON after the second power-up");

        // ------------------------------------------------------------------
        // a forwarded access delays the clamps
        // ------------------------------------------------------------------
        reg_write("outstanding", CTRL, 32'h5A5A_0003);
        reg_write("outstanding", DELAY, 32'd300);
        complete_time = 0;
        fork
            begin
                apb_read(CTRL, rdata, err, waits);
                complete_time = $realtime;
                if (err || rdata !== 32'h5A5A_0003)
                    fail("outstanding", $sformatf("read during power-down gave %h err %0d", rdata, err));
            end
            begin
                repeat (4) @(posedge apb_clk);
                pwr_req <= #1 1'b0;
                wait_off("outstanding", 400);
            end
        join
        if (stop_ack_rise > complete_time - 100.0)
            fail("outstanding", "stop_ack did not come well before the access ended");
        if (clamp_engage_time < complete_time)
            fail("outstanding", $sformatf("clamps engaged at %0t, before the access ended at %0t",
                                          clamp_engage_time, complete_time));

        // ------------------------------------------------------------------
        // pwr_req rises again at the acknowledge, then falls
        // ------------------------------------------------------------------
        @(posedge apb_clk);
        power_up("powerup");
        reg_write("bounce", DRAIN, 32'd30);
        reg_write("bounce", RELEASE, 32'd16);

        rises_before = stop_req_rises;
        @(posedge apb_clk);
        pwr_req <= #1 1'b0;
        @(posedge raw_stop_ack);
        first_ack_rise = $realtime;
        @(posedge apb_clk);
        pwr_req <= #1 1'b1;
        @(posedge apb_clk);
        pwr_req <= #1 1'b0;
        wait_off("bounce", 400);
        if (stop_req_rises != rises_before + 2)
            fail("bounce", "stop request not withdrawn and raised again");
        if (!(stop_ack_rise > stop_req_rise && stop_req_rise > first_ack_rise && clamp_engage_time > stop_ack_rise))
            fail("bounce", $sformatf("clamps at %0t, fresh stop_ack at %0t, second stop_req at %0t",
                                     clamp_engage_time, stop_ack_rise, stop_req_rise));

        // pwr_req rises one cycle before the acknowledge, which crosses the withdrawal
        @(posedge apb_clk);
        power_up("powerup");
        reg_write("bounce", DRAIN, 32'd30);
        reg_write("bounce", RELEASE, 32'd16);
        rises_before = stop_req_rises;
        @(posedge apb_clk);
        pwr_req <= #1 1'b0;
        remaining = 99;
        while (remaining > 9 || remaining < 2) begin
            @(posedge apb_clk);
            remaining = dut.u_eri.drain_cycles - dut.u_eri.stop_count;
            if (!dut.u_eri.stop_sync)
                remaining = 99;
        end
        pwr_req <= #1 1'b1;
        first_ack_rise = $realtime;
        @(posedge apb_clk);
        pwr_req <= #1 1'b0;
        wait_off("bounce", 400);
        if (stop_req_rises != rises_before + 2)
            fail("bounce", "in flight: stop request not withdrawn and raised again");
        if (!(stop_ack_rise > stop_req_rise && stop_req_rise > first_ack_rise && clamp_engage_time > stop_ack_rise))
            fail("bounce", $sformatf("in flight: clamps at %0t, fresh stop_ack at %0t, second stop_req at %0t",
                                     clamp_engage_time, stop_ack_rise, stop_req_rise));

        // ------------------------------------------------------------------
        // APB reset while ON, in the middle of a forwarded access
        // ------------------------------------------------------------------
        @(posedge apb_clk);
        power_up("powerup");
        reg_write("apb_reset_on", CTRL, 32'hCAFE_0004);
        reg_write("apb_reset_on", DELAY, 32'd60);

        fork
            begin
                apb_read(CONFIG, rdata, err, waits);
            end
            begin
                repeat (3) @(posedge apb_clk);
                apb_abort <= #1 1'b1;
                apb_rst_n <= #1 1'b0;
            end
        join
        repeat (4) @(posedge apb_clk);
        apb_abort <= #1 1'b0;
        apb_rst_n <= #1 1'b1;
        apb_xfer(1'b0, CTRL, 32'd0, rdata, err, waits);
        if (err || rdata !== 32'hCAFE_0004)
            fail("apb_reset_on", $sformatf("first access after the reset gave %h err %0d", rdata, err));
        if (standin_rst_n !== 1'b1)
            fail("apb_reset_on", "datapath was reset by the APB reset");

        // the same with a short answer, and an always-on read first
        reg_write("apb_reset_on", DELAY, 32'd2);
        fork
            begin
                apb_read(CONFIG, rdata, err, waits);
            end
            begin
                repeat (2) @(posedge apb_clk);
                apb_abort <= #1 1'b1;
                apb_rst_n <= #1 1'b0;
            end
        join
        repeat (3) @(posedge apb_clk);
        apb_abort <= #1 1'b0;
        apb_rst_n <= #1 1'b1;
        apb_xfer(1'b0, 12'h000, 32'd0, rdata, err, waits);
        if (err || rdata !== 32'h4552_4931)
            fail("apb_reset_on", $sformatf("first always-on read after the reset gave %h err %0d", rdata, err));
        reg_read("apb_reset_on", CTRL, 32'hCAFE_0004);
        if (state != ON || !pwr_ack || clamp_engaged || reset_hold || standin_rst_n !== 1'b1)
            fail("apb_reset_on", "APB reset disturbed the running domain");
        reg_read("apb_reset_on", 12'h004, 32'h0000_0032);

        // ------------------------------------------------------------------
        // APB reset while OFF or POWERING_UP with pwr_req high
        // ------------------------------------------------------------------
        @(posedge apb_clk);
        pwr_req <= #1 1'b0;
        wait_off("powerdown", 400);

        // pwr_req and apb_rst_n change together
        releases = 0;
        @(posedge apb_clk);
        pwr_req   <= #1 1'b1;
        apb_rst_n <= #1 1'b0;
        repeat (3) @(posedge apb_clk);
        apb_rst_n <= #1 1'b1;
        repeat (20) @(posedge apb_clk);
        if (state != ON || releases != 1)
            fail("apb_reset_up", "no single full power-up after a reset in OFF");

        // reset while the datapath reset is still held
        @(posedge apb_clk);
        pwr_req <= #1 1'b0;
        wait_off("powerdown", 400);
        releases = 0;
        @(posedge apb_clk);
        pwr_req <= #1 1'b1;
        @(posedge apb_clk);
        apb_rst_n <= #1 1'b0;
        repeat (3) @(posedge apb_clk);
        @(negedge apb_clk);
        if (state != OFF || !reset_hold)
            fail("apb_reset_up", "reset during the reset hold did not return to OFF");
        @(posedge apb_clk);
        apb_rst_n <= #1 1'b1;
        repeat (20) @(posedge apb_clk);
        if (state != ON || releases != 1)
            fail("apb_reset_up", "no single full power-up after a reset during the reset hold");

        // reset after the datapath reset was released, before the clamps
        @(posedge apb_clk);
        pwr_req <= #1 1'b0;
        wait_off("powerdown", 400);
        releases = 0;
        // The synchronized reset acts three edges after the pin, at the
        // edge that would otherwise release the clamps.
        @(posedge apb_clk);
        pwr_req <= #1 1'b1;
        repeat (4) @(posedge apb_clk);
        apb_rst_n <= #1 1'b0;
        @(posedge apb_clk);
        @(negedge apb_clk);
        if (state != POWERING_UP || eri_rst_raw_n !== 1'b1)
            fail("apb_reset_up", "test setup: datapath reset not yet released in POWERING_UP");
        repeat (2) @(posedge apb_clk);
        @(negedge apb_clk);
        if (state != OFF || !reset_hold || !clamp_engaged)
            fail("apb_reset_up", "datapath reset not held again by the APB reset");
        @(posedge apb_clk);
        apb_rst_n <= #1 1'b1;
        repeat (20) @(posedge apb_clk);
        if (state != ON || releases != 1)
            fail("apb_reset_up", "no single full power-up after a reset before the clamps released");

        // ------------------------------------------------------------------
        // row bus reset
        // ------------------------------------------------------------------
        @(posedge row_clk);
        row_rst_n <= #0.1 1'b0;
        for (n = 1; n <= 8; n = n + 1) begin
            @(posedge row_clk);
            #0.1;
            if ((n < 3) == ({row_out_side, row_out_data} === 544'd0))
                fail("row", $sformatf("row output at edge %0d after reset: zero is %0d", n,
                                      {row_out_side, row_out_data} === 544'd0));
        end
        @(posedge row_clk);
        row_rst_n <= #0.1 1'b1;
        for (n = 1; n <= 8; n = n + 1) begin
            @(posedge row_clk);
            #0.1;
            if ((n < 4) != ({row_out_side, row_out_data} === 544'd0))
                fail("row", $sformatf("row output at edge %0d after release: zero is %0d", n,
                                      {row_out_side, row_out_data} === 544'd0));
        end

        // ------------------------------------------------------------------
        // end
        // ------------------------------------------------------------------
        repeat (10) @(posedge apb_clk);
        if (engaged_samples < 1000 || released_samples < 1000 || row_checked < 4000)
            fail("bench", $sformatf("too few samples: %0d engaged, %0d released, %0d row",
                                    engaged_samples, released_samples, row_checked));
        $display("samples: %0d engaged, %0d released, %0d row edges", engaged_samples, released_samples, row_checked);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL: %0d errors", errors);
        $finish;
    end

endmodule
