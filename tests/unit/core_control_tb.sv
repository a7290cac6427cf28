// ==========================================================================
// core_control_tb.sv : datapath registers, sequencer and BIST control
// ==========================================================================

`timescale 1ns/1ps

module core_control_tb;

    reg core_clk = 1'b0;
    reg apb_clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.625 core_clk = ~core_clk;
    always #5.0 apb_clk = ~apb_clk;

    // ======================================================================
    // Units under test
    // ======================================================================

    reg          xreq = 1'b0;
    reg          xwrite = 1'b0;
    reg  [9:0]   xaddr = 10'd0;
    reg  [31:0]  xwdata = 32'd0;
    wire         xack;
    wire [31:0]  xrdata;
    wire         xerr;
    reg          stop_req = 1'b0;
    wire         stop_ack;

    wire         enable;
    wire         table_valid;
    wire         intake_open;
    wire         idle;
    wire         stop_requested;
    wire         quartet_done;
    reg          ecc_corrected = 1'b0;
    reg          ecc_uncorrectable = 1'b0;
    wire         load_we;
    wire [10:0]  load_addr;
    wire [38:0]  load_data;
    wire         bist_start;
    wire [10:0]  bist_mask;
    wire         bist_inject;
    wire         bist_busy;
    wire         bist_done;
    wire         bist_fail;
    wire [10:0]  bist_fail_mask;

    reg          desc_valid = 1'b0;
    reg          partial = 1'b0;
    reg          out_empty = 1'b1;
    wire         s1_start;
    wire         s1_set;
    reg          s1_done = 1'b0;
    reg  [359:0] s1_rec = 360'd0;
    wire         boys_start;
    wire [359:0] boys_rec;
    reg          boys_done = 1'b0;
    wire         hr_start;
    reg          hr_done = 1'b0;
    wire         s3_start;
    wire [7:0]   s3_shells;
    reg          s3_done = 1'b0;
    wire         s2_active;
    wire         s2_half;
    wire         s3_active;
    wire         s3_set;

    core_regs #(
        .CONTRACTION_LANES (2)
    ) u_core_regs (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .xreq              (xreq),
        .xwrite            (xwrite),
        .xaddr             (xaddr),
        .xwdata            (xwdata),
        .xack              (xack),
        .xrdata            (xrdata),
        .xerr              (xerr),
        .idle              (idle),
        .intake_open       (intake_open),
        .stop_requested    (stop_requested),
        .quartet_done      (quartet_done),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .enable            (enable),
        .table_valid       (table_valid),
        .load_we           (load_we),
        .load_addr         (load_addr),
        .load_data         (load_data),
        .bist_start        (bist_start),
        .bist_mask         (bist_mask),
        .bist_inject       (bist_inject),
        .bist_busy         (bist_busy),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .bist_fail_mask    (bist_fail_mask)
    );

    sequencer u_sequencer (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .enable         (enable),
        .table_valid    (table_valid),
        .bist_busy      (bist_busy),
        .stop_req       (stop_req),
        .stop_ack       (stop_ack),
        .intake_open    (intake_open),
        .idle           (idle),
        .stop_requested (stop_requested),
        .quartet_done   (quartet_done),
        .desc_valid     (desc_valid),
        .partial        (partial),
        .out_empty      (out_empty),
        .s1_start       (s1_start),
        .s1_set         (s1_set),
        .s1_done        (s1_done),
        .s1_rec         (s1_rec),
        .boys_start     (boys_start),
        .boys_rec       (boys_rec),
        .boys_done      (boys_done),
        .hr_start       (hr_start),
        .hr_done        (hr_done),
        .s3_start       (s3_start),
        .s3_shells      (s3_shells),
        .s3_done        (s3_done),
        .s2_active      (s2_active),
        .s2_half        (s2_half),
        .s3_active      (s3_active),
        .s3_set         (s3_set)
    );

    // the macros always compare clean here
    mbist u_mbist (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .start         (bist_start),
        .mask          (bist_mask),
        .inject        (bist_inject),
        .busy          (bist_busy),
        .done          (bist_done),
        .fail          (bist_fail),
        .fail_mask     (bist_fail_mask),
        .bist_active   (),
        .bist_ce       (),
        .bist_we       (),
        .bist_addr     (),
        .bist_data     (),
        .bist_flip     (),
        .bist_expect   (),
        .bist_mismatch (11'd0)
    );

    // reference encoder for the table write path
    reg  [31:0] encoder_data = 32'd0;
    wire [38:0] encoder_code;

    secded_enc u_reference_encoder (
        .data (encoder_data),
        .code (encoder_code)
    );

    // ======================================================================
    // Register access from the APB side
    // ======================================================================

    localparam [11:0] CONFIG      = 12'h100;
    localparam [11:0] CTRL        = 12'h104;
    localparam [11:0] STATUS      = 12'h108;
    localparam [11:0] TABLE_ADDR  = 12'h10C;
    localparam [11:0] TABLE_DATA  = 12'h110;
    localparam [11:0] TABLE_CHECK = 12'h114;
    localparam [11:0] ECC_STATUS  = 12'h118;
    localparam [11:0] QUARTETS    = 12'h11C;
    localparam [11:0] BIST_CTRL   = 12'h120;
    localparam [11:0] BIST_STATUS = 12'h124;

    integer errors = 0;

    reg [1:0] xack_sync = 2'b00;

    always @(posedge apb_clk)
        xack_sync <= {xack_sync[0], xack};

    reg [31:0] read_data;
    reg        read_err;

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

    task write_ok(input [11:0] offset, input [31:0] data);
        begin
            access(1'b1, offset, data);
            if (read_err) begin
                $error("write %03x = %08x refused", offset, data);
                errors = errors + 1;
            end
        end
    endtask

    task write_refused(input [11:0] offset, input [31:0] data);
        begin
            access(1'b1, offset, data);
            if (!read_err) begin
                $error("write %03x = %08x accepted, expected a refusal", offset, data);
                errors = errors + 1;
            end
        end
    endtask

    task read_expect(input [11:0] offset, input [31:0] mask, input [31:0] expected);
        begin
            access(1'b0, offset, 32'd0);
            if (read_err || ((read_data & mask) !== (expected & mask))) begin
                $error("read %03x = %08x err %0d, expected %08x under %08x", offset, read_data, read_err, expected, mask);
                errors = errors + 1;
            end
        end
    endtask

    // ======================================================================
    // Datapath stand-ins
    // ======================================================================

    // quartet source: beats while the intake is open, one descriptor held
    integer to_send = 0;
    integer sent = 0;
    integer stage_length = 150;

    initial begin
        forever begin
            @(negedge core_clk);
            if (to_send > 0 && !desc_valid && !partial && intake_open) begin
                partial = 1'b1;
                repeat (2) @(negedge core_clk);
                partial = 1'b0;
                desc_valid = 1'b1;
                to_send = to_send - 1;
                sent = sent + 1;
            end
        end
    end

    // S1: releases the descriptor early, record shells carry the quartet number
    integer s1_count = 0;
    reg     expected_s1_set = 1'b0;

    always @(posedge core_clk) begin
        if (s1_start) begin
            if (s1_set !== expected_s1_set) begin
                $error("S1 %0d on set %0d", s1_count, s1_set);
                errors = errors + 1;
            end
            expected_s1_set <= ~expected_s1_set;
            fork
                begin : s1_unit
                    integer number;
                    number = s1_count;
                    s1_count = s1_count + 1;
                    repeat (2) @(negedge core_clk);
                    desc_valid = 1'b0;
                    repeat (stage_length) @(negedge core_clk);
                    s1_rec = {number[7:0] + 8'h30, 320'd0, $urandom};
                    s1_done = 1'b1;
                    @(negedge core_clk);
                    s1_done = 1'b0;
                end
            join_none
        end
    end

    // S2: boys then the R build
    integer s2_count = 0;

    always @(posedge core_clk) begin
        if (boys_start) begin
            if (boys_rec[359:352] !== s2_count[7:0] + 8'h30 || s2_half !== s2_count[0]) begin
                $error("S2 %0d got record %02x on half %0d", s2_count, boys_rec[359:352], s2_half);
                errors = errors + 1;
            end
            s2_count = s2_count + 1;
            fork
                begin : boys_unit
                    repeat (stage_length) @(negedge core_clk);
                    boys_done = 1'b1;
                    @(negedge core_clk);
                    boys_done = 1'b0;
                end
            join_none
        end
        if (hr_start) begin
            fork
                begin : hermite_unit
                    repeat (stage_length / 2) @(negedge core_clk);
                    hr_done = 1'b1;
                    @(negedge core_clk);
                    hr_done = 1'b0;
                end
            join_none
        end
    end

    // S3: contraction, then the output ring drains
    integer s3_count = 0;

    always @(posedge core_clk) begin
        if (s3_start) begin
            if (s3_shells !== s3_count[7:0] + 8'h30 || s3_set !== s3_count[0]) begin
                $error("S3 %0d got shells %02x on set %0d", s3_count, s3_shells, s3_set);
                errors = errors + 1;
            end
            s3_count = s3_count + 1;
            fork
                begin : contract_unit
                    out_empty = 1'b0;
                    repeat (stage_length + 10 + 200 * (s3_count % 2)) @(negedge core_clk);
                    s3_done = 1'b1;
                    @(negedge core_clk);
                    s3_done = 1'b0;
                    repeat (6) @(negedge core_clk);
                    if (!s3_active)
                        out_empty = 1'b1;
                end
            join_none
        end
    end

    // the record stays in place for the whole of S2
    reg [7:0] s2_shells = 8'd0;

    always @(posedge core_clk) begin
        if (boys_start)
            s2_shells <= boys_rec[359:352];
        else if (s2_active && boys_rec[359:352] !== s2_shells) begin
            $error("record changed during S2: %02x, started with %02x", boys_rec[359:352], s2_shells);
            errors = errors + 1;
        end
    end

    // overlap seen: a record waiting for S2, an R half waiting for S3
    integer record_waits = 0;
    integer half_waits = 0;

    always @(posedge core_clk) begin
        if (s1_done && s2_active)
            record_waits <= record_waits + 1;
        if (hr_done && s3_active)
            half_waits <= half_waits + 1;
    end

    // hermite_r starts only after boys
    reg boys_finished = 1'b0;

    always @(posedge core_clk) begin
        if (boys_start)
            boys_finished <= 1'b0;
        else if (boys_done)
            boys_finished <= 1'b1;
        if (hr_start && !boys_finished) begin
            $error("hermite_r started before boys finished");
            errors = errors + 1;
        end
    end

    // table load port
    integer    loads = 0;
    reg [10:0] last_load_addr;
    reg [38:0] last_load_data;

    always @(posedge core_clk) begin
        if (load_we) begin
            loads <= loads + 1;
            last_load_addr <= load_addr;
            last_load_data <= load_data;
        end
    end

    // stop acknowledge only while stopped and idle
    always @(posedge core_clk) begin
        if (rst_n && stop_ack && (!idle || partial || desc_valid || s2_active || s3_active)) begin
            $error("stop_ack while the engine is busy");
            errors = errors + 1;
        end
    end

    task wait_idle;
        begin
            while (!(idle && to_send == 0))
                @(negedge core_clk);
            repeat (4) @(negedge core_clk);
        end
    endtask

    // ======================================================================
    // ECC clear race
    // ======================================================================

    integer access_cycle;
    integer event_cycle;
    integer core_cycle = 0;

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        if (u_core_regs.access && u_core_regs.sel_ecc_status && xwrite)
            access_cycle <= core_cycle;
        if (u_core_regs.corrected_event)
            event_cycle <= core_cycle;
    end

    task ecc_clear_trial(input integer offset, output integer race);
        begin
            // set the sticky bit first
            @(negedge core_clk);
            ecc_corrected = 1'b1;
            @(negedge core_clk);
            ecc_corrected = 1'b0;
            read_expect(ECC_STATUS, 32'h0000_0001, 32'h0000_0001);
            fork
                write_ok(ECC_STATUS, 32'h0000_FF01);
                begin
                    @(posedge xreq);
                    repeat (offset) @(negedge core_clk);
                    ecc_corrected = 1'b1;
                    @(negedge core_clk);
                    ecc_corrected = 1'b0;
                end
            join
            access(1'b0, ECC_STATUS, 32'd0);
            race = (event_cycle == access_cycle) ? 1 : 0;
            if (event_cycle >= access_cycle) begin
                if (read_data[0] !== 1'b1 || read_data[15:8] !== 8'd1) begin
                    $error("error %0d cycles after the clear lost: %08x", event_cycle - access_cycle, read_data);
                    errors = errors + 1;
                end
            end else if (read_data[0] !== 1'b0 || read_data[15:8] !== 8'd0) begin
                $error("error before the clear survived: %08x", read_data);
                errors = errors + 1;
            end
            write_ok(ECC_STATUS, 32'h0000_FF03);
        end
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================

    integer n;
    integer race;
    integer races;
    integer before_count;

    initial begin
        repeat (8) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (4) @(negedge core_clk);

        // reset values and decode
        read_expect(CONFIG, 32'hFFFF_FFFF, 32'h0000_0202);
        read_expect(CTRL, 32'hFFFF_FFFF, 32'h0000_0000);
        read_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_0001);
        read_expect(BIST_CTRL, 32'hFFFF_FFFF, 32'h07FF_0000);
        read_expect(BIST_STATUS, 32'hFFFF_FFFF, 32'h0000_0000);
        read_expect(QUARTETS, 32'hFFFF_FFFF, 32'h0000_0000);
        access(1'b0, 12'h128, 32'd0);
        if (!read_err) begin
            $error("unlisted address answered without error");
            errors = errors + 1;
        end
        write_refused(CONFIG, 32'd1);
        write_refused(STATUS, 32'd1);
        write_refused(QUARTETS, 32'd1);
        write_refused(BIST_STATUS, 32'd1);

        // table load, encoded and raw
        write_ok(TABLE_ADDR, 32'd5);
        for (n = 0; n < 3; n = n + 1) begin
            write_ok(TABLE_DATA, 32'h3F80_0000 + n);
            encoder_data = 32'h3F80_0000 + n;
            #1;
            if (last_load_addr !== 11'd5 + n || last_load_data !== encoder_code) begin
                $error("table write %0d: %03x %010x, expected %010x", n, last_load_addr, last_load_data, encoder_code);
                errors = errors + 1;
            end
        end
        read_expect(TABLE_ADDR, 32'hFFFF_FFFF, 32'd8);
        write_ok(TABLE_CHECK, 32'h0000_0155);
        read_expect(TABLE_CHECK, 32'hFFFF_FFFF, 32'h0000_0155);
        write_ok(TABLE_DATA, 32'hDEAD_BEEF);
        if (last_load_addr !== 11'd8 || last_load_data !== {7'h55, 32'hDEAD_BEEF}) begin
            $error("raw table write: %03x %010x", last_load_addr, last_load_data);
            errors = errors + 1;
        end
        write_ok(TABLE_CHECK, 32'h0000_0000);

        // traffic
        write_ok(CTRL, 32'd3);
        read_expect(STATUS, 32'h0000_003E, 32'h0000_001C);
        to_send = 6;
        while (sent < 2)
            @(negedge core_clk);
        write_refused(BIST_CTRL, 32'h07FF_0001);
        write_refused(TABLE_DATA, 32'h1234_5678);
        read_expect(STATUS, 32'h0000_0001, 32'h0000_0000);

        // clearing ENABLE mid-traffic is accepted and the held quartets finish
        write_ok(CTRL, 32'd2);
        write_refused(BIST_CTRL, 32'h07FF_0001);
        write_refused(TABLE_DATA, 32'h1234_5678);
        before_count = sent;
        while (!idle)
            @(negedge core_clk);
        repeat (4) @(negedge core_clk);
        read_expect(STATUS, 32'h0000_003F, 32'h0000_0005);
        read_expect(QUARTETS, 32'hFFFF_FFFF, before_count);
        if (s3_count != before_count) begin
            $error("%0d quartets finished of %0d taken", s3_count, before_count);
            errors = errors + 1;
        end
        write_ok(CTRL, 32'd3);
        wait_idle();
        read_expect(QUARTETS, 32'hFFFF_FFFF, 32'd6);
        $display("quartets: sent %0d, S1 %0d, S2 %0d, S3 %0d", sent, s1_count, s2_count, s3_count);
        $display("overlap: %0d records waited for S2, %0d R halves waited for S3", record_waits, half_waits);
        if (record_waits == 0 || half_waits == 0) begin
            $error("the stages did not overlap");
            errors = errors + 1;
        end

        // BIST start needs stopped and idle, and clears TABLE_VALID
        write_refused(BIST_CTRL, 32'h07FF_0001);
        write_ok(CTRL, 32'd2);
        write_ok(BIST_CTRL, 32'h07FF_0001);
        read_expect(CTRL, 32'hFFFF_FFFF, 32'h0000_0000);
        read_expect(STATUS, 32'h0000_0016, 32'h0000_0002);
        read_expect(BIST_STATUS, 32'h0000_0007, 32'h0000_0001);
        read_expect(BIST_CTRL, 32'hFFFF_FFFF, 32'h07FF_0000);

        // requests refused while BIST runs
        write_refused(BIST_CTRL, 32'h07FF_0001);
        write_refused(TABLE_DATA, 32'h1234_5678);
        write_refused(CTRL, 32'd1);
        write_refused(CTRL, 32'd2);
        write_refused(CTRL, 32'd3);
        write_ok(CTRL, 32'd0);
        write_ok(TABLE_ADDR, 32'd0);
        if (loads != 4) begin
            $error("%0d table writes reached the load port", loads);
            errors = errors + 1;
        end
        read_expect(CTRL, 32'hFFFF_FFFF, 32'h0000_0000);
        if (!bist_busy) begin
            $error("BIST finished before the refusal checks");
            errors = errors + 1;
        end
        while (bist_busy)
            @(negedge core_clk);
        read_expect(BIST_STATUS, 32'hFFFF_FFFF, 32'h0000_0002);

        // quartets wait for the table to be marked valid again
        write_ok(CTRL, 32'd1);
        to_send = 1;
        repeat (200) @(negedge core_clk);
        if (sent != 7 - 1 || intake_open) begin
            $error("quartet taken without TABLE_VALID");
            errors = errors + 1;
        end
        write_ok(CTRL, 32'd3);
        wait_idle();
        read_expect(QUARTETS, 32'hFFFF_FFFF, 32'd7);

        // ECC sticky bits, saturating count and the clear race
        ecc_uncorrectable = 1'b1;
        @(negedge core_clk);
        ecc_uncorrectable = 1'b0;
        ecc_corrected = 1'b1;
        repeat (300) @(negedge core_clk);
        ecc_corrected = 1'b0;
        read_expect(ECC_STATUS, 32'hFFFF_FFFF, 32'h0000_FF03);
        write_ok(ECC_STATUS, 32'h0000_0002);
        read_expect(ECC_STATUS, 32'hFFFF_FFFF, 32'h0000_FF01);
        write_ok(ECC_STATUS, 32'h0000_FF01);
        read_expect(ECC_STATUS, 32'hFFFF_FFFF, 32'h0000_0000);
        races = 0;
        for (n = 0; n < 8; n = n + 1) begin
            ecc_clear_trial(n, race);
            races = races + race;
        end
        if (races == 0) begin
            $error("no trial put an error in the cycle of the clear");
            errors = errors + 1;
        end

        // stop handshake with quartets in flight
        to_send = 3;
        while (sent < 9)
            @(negedge core_clk);
        stop_req = 1'b1;
        repeat (4) @(negedge core_clk);
        if (intake_open) begin
            $error("intake open with a stop requested");
            errors = errors + 1;
        end
        read_expect(STATUS, 32'h0000_0030, 32'h0000_0020);
        while (!stop_ack)
            @(negedge core_clk);
        if (s3_count != sent) begin
            $error("stop acknowledged with %0d of %0d quartets finished", s3_count, sent);
            errors = errors + 1;
        end
        stop_req = 1'b0;
        repeat (3) @(negedge core_clk);
        if (stop_ack) begin
            $error("stop_ack held after the request fell");
            errors = errors + 1;
        end
        wait_idle();
        read_expect(QUARTETS, 32'hFFFF_FFFF, 32'd10);

        // core reset with an access pending: it completes after the reset
        fork
            write_ok(TABLE_ADDR, 32'h0000_0123);
            begin
                @(posedge xreq);
                @(negedge core_clk);
                rst_n = 1'b0;
                repeat (20) @(negedge core_clk);
                rst_n = 1'b1;
            end
        join
        read_expect(TABLE_ADDR, 32'hFFFF_FFFF, 32'h0000_0123);
        read_expect(CTRL, 32'hFFFF_FFFF, 32'h0000_0000);
        read_expect(QUARTETS, 32'hFFFF_FFFF, 32'd0);

        $display("checked: %0d ECC race trials hit the clear cycle", races);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $error("UNIT FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #500000;
        $error("timeout");
        $finish;
    end

endmodule
