// ==========================================================================
// qin_unpack_tb.sv : quartet framing, intake and release cases
// ==========================================================================

`timescale 1ns / 1ps

module qin_unpack_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          qin_valid = 1'b0;
    reg          qin_last = 1'b0;
    reg  [255:0] qin_data = 256'd0;
    wire         qin_ready;
    reg          intake_open = 1'b0;
    wire         desc_valid;
    wire [767:0] desc;
    reg          desc_release = 1'b0;
    wire         partial;

    always #0.625 clk = ~clk;

    qin_unpack u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .qin_valid    (qin_valid),
        .qin_last     (qin_last),
        .qin_data     (qin_data),
        .qin_ready    (qin_ready),
        .intake_open  (intake_open),
        .desc_valid   (desc_valid),
        .desc         (desc),
        .desc_release (desc_release),
        .partial      (partial)
    );

    integer errors = 0;

    // ======================================================================
    // Reference framing of the accepted beats
    // ======================================================================

    reg [767:0] expected [$];
    reg [767:0] building;
    integer     beats = 0;
    reg         skipping = 1'b0;
    integer     accepted = 0;
    integer     received = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            beats    = 0;
            skipping = 1'b0;
        end else if (qin_valid && qin_ready) begin
            accepted = accepted + 1;
            if (skipping) begin
                skipping = !qin_last;
            end else begin
                building[256 * beats +: 256] = qin_data;
                if (qin_last) begin
                    if (beats == 2) begin
                        expected.push_back(building);
                    end
                    beats = 0;
                end else if (beats == 2) begin
                    beats    = 0;
                    skipping = 1'b1;
                end else begin
                    beats = beats + 1;
                end
            end
        end
    end

    // ======================================================================
    // Port rules
    // ======================================================================

    reg was_reset = 1'b1;

    always @(posedge clk) begin
        was_reset <= !rst_n;
        if (!rst_n && was_reset && qin_ready) begin
            $error("qin_ready high during reset");
            errors = errors + 1;
        end
        if (rst_n && qin_ready && desc_valid) begin
            $error("qin_ready high while a descriptor is held");
            errors = errors + 1;
        end
        if (rst_n && qin_ready && !intake_open && !partial) begin
            $error("qin_ready high with the intake closed and no quartet started");
            errors = errors + 1;
        end
    end

    // ======================================================================
    // Descriptor consumer
    // ======================================================================

    integer release_delay_max = 3;
    integer delay;
    reg [767:0] first_seen;

    initial begin
        forever begin
            @(negedge clk);
            if (rst_n && desc_valid) begin
                if (expected.size() == 0) begin
                    $error("descriptor held that no framing rule allows");
                    errors = errors + 1;
                end else if (desc !== expected[0]) begin
                    $error("descriptor %0d differs from the accepted beats", received);
                    errors = errors + 1;
                    void'(expected.pop_front());
                end else begin
                    void'(expected.pop_front());
                end
                received   = received + 1;
                first_seen = desc;
                for (delay = $urandom_range(0, release_delay_max); delay > 0; delay = delay - 1) begin
                    @(negedge clk);
                    if (desc !== first_seen || !desc_valid) begin
                        $error("descriptor changed before its release");
                        errors = errors + 1;
                    end
                end
                desc_release = 1'b1;
                @(negedge clk);
                desc_release = 1'b0;
            end
        end
    end

    // ======================================================================
    // Source
    // ======================================================================

    integer stall_percent = 0;
    integer sequence_number = 0;

    task automatic send_beat(input bit last);
        begin
            while ($urandom_range(0, 99) < stall_percent) begin
                @(negedge clk);
            end
            qin_valid = 1'b1;
            qin_last  = last;
            qin_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, sequence_number};
            sequence_number = sequence_number + 1;
            @(posedge clk);
            while (!qin_ready) begin
                @(posedge clk);
            end
            @(negedge clk);
            qin_valid = 1'b0;
            qin_last  = 1'b0;
        end
    endtask

    task automatic send_quartet(input integer length, input integer last_at);
        integer index;
        begin
            for (index = 0; index < length; index = index + 1) begin
                send_beat(index == last_at);
            end
        end
    endtask

    task automatic expect_count(input integer wanted, input string name);
        begin
            repeat (8) @(negedge clk);
            if (received != wanted) begin
                $error("%s: %0d descriptors received, expected %0d", name, received, wanted);
                errors = errors + 1;
            end
        end
    endtask

    // ======================================================================
    // Cases
    // ======================================================================

    integer index;
    integer cycles;
    integer waited;
    integer snapshot;

    initial begin
        #0.1;
        repeat (3) @(negedge clk);
        rst_n       = 1'b1;
        intake_open = 1'b1;

        // normal quartet, beat offered in the first cycle after reset
        send_quartet(3, 2);
        expect_count(1, "normal");

        // last on the first and on the second beat
        send_quartet(1, 0);
        send_quartet(2, 1);
        send_quartet(3, 2);
        expect_count(2, "early last");

        // missing last: five beats, last on the fifth
        send_quartet(5, 4);
        send_quartet(3, 2);
        expect_count(3, "missing last");

        // missing last on the third beat, last arriving on the fourth
        send_quartet(4, 3);
        send_quartet(3, 2);
        expect_count(4, "late last");

        // intake closes after the first and after the second beat
        send_beat(1'b0);
        intake_open = 1'b0;
        send_beat(1'b0);
        send_beat(1'b1);
        expect_count(5, "intake closed after beat 1");
        intake_open = 1'b1;
        send_beat(1'b0);
        send_beat(1'b0);
        intake_open = 1'b0;
        send_beat(1'b1);
        expect_count(6, "intake closed after beat 2");

        // closed intake: the source offers a beat, nothing is taken
        snapshot = accepted;
        fork
            send_beat(1'b0);
            begin
                repeat (20) @(negedge clk);
                if (accepted != snapshot) begin
                    $error("beat taken with the intake closed (%0d accepted)", accepted);
                    errors = errors + 1;
                end
                intake_open = 1'b1;
            end
        join
        send_beat(1'b0);
        send_beat(1'b1);
        expect_count(7, "intake reopened");

        // discarding continues while the intake is closed
        send_beat(1'b0);
        send_beat(1'b0);
        send_beat(1'b0);
        intake_open = 1'b0;
        send_beat(1'b0);
        send_beat(1'b1);
        intake_open = 1'b1;
        send_quartet(3, 2);
        expect_count(8, "discard with the intake closed");

        // back to back with immediate release: three beats and a release a quartet
        release_delay_max = 0;
        cycles = 0;
        fork
            begin
                for (index = 0; index < 20; index = index + 1) begin
                    send_quartet(3, 2);
                end
            end
            begin
                while (received < 28) begin
                    @(negedge clk);
                    cycles = cycles + 1;
                end
            end
        join
        $display("20 quartets back to back in %0d cycles", cycles);
        if (cycles > 20 * 6) begin
            $error("back-to-back quartets too slow: %0d cycles", cycles);
            errors = errors + 1;
        end

        // long hold: nothing is taken until the release
        release_delay_max = 40;
        send_quartet(3, 2);
        send_quartet(3, 2);
        expect_count(30, "long hold");
        repeat (50) @(negedge clk);
        expect_count(30, "long hold");

        // reset in the middle of a quartet, the source finishes its beats
        release_delay_max = 3;
        send_beat(1'b0);
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        send_beat(1'b0);
        send_beat(1'b1);
        send_quartet(3, 2);
        expect_count(31, "reset mid-quartet");

        // random stalls and random framing
        stall_percent     = 30;
        release_delay_max = 5;
        for (index = 0; index < 200; index = index + 1) begin
            case ($urandom_range(0, 9))
                0:       send_quartet(1, 0);
                1:       send_quartet(2, 1);
                2:       send_quartet($urandom_range(4, 7), $urandom_range(3, 6));
                default: send_quartet(3, 2);
            endcase
            if ($urandom_range(0, 19) == 0) begin
                intake_open = 1'b0;
                repeat (5) @(negedge clk);
                intake_open = 1'b1;
            end
        end
        waited = 0;
        while (expected.size() != 0 && waited < 100) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (expected.size() != 0) begin
            $error("%0d descriptors never held", expected.size());
            errors = errors + 1;
        end

        $display("%0d beats accepted, %0d descriptors", accepted, received);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
