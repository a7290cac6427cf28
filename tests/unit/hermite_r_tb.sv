// ==========================================================================
// hermite_r_tb.sv : unit testbench for hermite_r
// ==========================================================================

`timescale 1ns / 1ps

module hermite_r_tb;

    localparam int MAX_CASES      = 1024;
    localparam int WORDS_PER_CASE = 211;
    localparam int TIMEOUT        = 2000;
    localparam int RESET_CASE     = 7;

    // cycles from start to done for L = 0 to 8
    localparam int BUILD_CYCLES [0:8] = '{1, 10, 20, 32, 53, 86, 134, 202, 294};

    // ======================================================================
    // Cases
    // ======================================================================

    logic [31:0] case_words [0:MAX_CASES*WORDS_PER_CASE-1];
    logic [31:0] case_count [0:0];
    string       folder;
    int          case_total;

    // ======================================================================
    // Device under test
    // ======================================================================

    logic         clk;
    logic         rst_n;
    logic         start;
    logic         half;
    logic [3:0]   l_total;
    logic [31:0]  pq_x;
    logic [31:0]  pq_y;
    logic [31:0]  pq_z;
    logic         g_we;
    logic [3:0]   g_index;
    logic [31:0]  g_data;
    logic         done;
    logic [1:0]   r_re;
    logic [13:0]  r_rrow;
    logic [127:0] r_rdata;
    logic [1:0]   r_we;
    logic [13:0]  r_wrow;
    logic [127:0] r_wdata;
    logic [127:0] r_wmask;

    hermite_r u_dut (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (start),
        .half    (half),
        .l_total (l_total),
        .pq_x    (pq_x),
        .pq_y    (pq_y),
        .pq_z    (pq_z),
        .g_we    (g_we),
        .g_index (g_index),
        .g_data  (g_data),
        .done    (done),
        .r_re    (r_re),
        .r_rrow  (r_rrow),
        .r_rdata (r_rdata),
        .r_we    (r_we),
        .r_wrow  (r_wrow),
        .r_wdata (r_wdata),
        .r_wmask (r_wmask)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // ======================================================================
    // R banks, 1R1W with the old row returned on a collision
    // ======================================================================

    logic [63:0] bank_rows  [0:3][0:127];
    logic [63:0] bank_read  [0:3];
    int          errors;
    int          bad_rows;

    assign r_rdata = {bank_read[2 * half + 1], bank_read[2 * half]};

    always @(posedge clk) begin
        for (int port = 0; port < 2; port++) begin
            int bank;
            int read_row;
            int write_row;
            bank      = 2 * half + port;
            read_row  = int'(r_rrow[7 * port +: 7]);
            write_row = int'(r_wrow[7 * port +: 7]);
            if (r_re[port]) begin
                if (read_row >= 96) begin
                    bad_rows <= bad_rows + 1;
                    $error("bank %0d read of row %0d", bank, read_row);
                end
                bank_read[bank] <= bank_rows[bank][read_row];
            end
            if (r_we[port]) begin
                if (write_row >= 96) begin
                    bad_rows <= bad_rows + 1;
                    $error("bank %0d write of row %0d", bank, write_row);
                end
                bank_rows[bank][write_row] <= (bank_rows[bank][write_row] & ~r_wmask[64 * port +: 64])
                                            | (r_wdata[64 * port +: 64] & r_wmask[64 * port +: 64]);
            end
        end
    end

    // ======================================================================
    // Cycle count and done
    // ======================================================================

    int cycle;
    int start_cycle;
    int done_cycle;
    int done_pulses;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (start)
            start_cycle <= cycle;
        if (done) begin
            done_cycle  <= cycle;
            done_pulses <= done_pulses + 1;
        end
    end

    // ======================================================================
    // Steps
    // ======================================================================

    int base;

    function automatic logic [31:0] word(int index);
        return case_words[base + index];
    endfunction

    // fill the half with junk so that an unwritten word never reads right
    task automatic scramble(int k);
        for (int bank = 2 * k; bank < 2 * k + 2; bank++)
            for (int row = 0; row < 128; row++)
                bank_rows[bank][row] = {$urandom, $urandom};
    endtask

    // Stimulus changes and checks happen on the falling edge, away from
    // the edge that the unit samples.
    task automatic load_g();
        for (int n = 0; n < 9; n++) begin
            @(negedge clk);
            g_we    = 1'b1;
            g_index = n[3:0];
            g_data  = word(4 + n);
        end
    endtask

    // start follows the last G write directly
    task automatic launch();
        @(negedge clk);
        g_we    = 1'b0;
        l_total = word(0)[3:0];
        half    = word(0)[4];
        pq_x    = word(1);
        pq_y    = word(2);
        pq_z    = word(3);
        start   = 1'b1;
        @(negedge clk);
        start   = 1'b0;
    endtask

    task automatic check_image(int number);
        int k;
        int L;
        int defined;
        int wrong;
        k       = int'(word(0)[4]);
        L       = int'(word(0)[3:0]);
        defined = 0;
        wrong   = 0;
        for (int i = 0; i < 192; i++) begin
            int          bank;
            int          row;
            int          slot;
            logic [31:0] seen;
            bank = i / 96;
            row  = (i % 96) / 2;
            slot = i % 2;
            seen = bank_rows[2 * k + bank][row][32 * slot +: 32];
            if (word(205 + i / 32)[i % 32]) begin
                defined++;
                if (seen !== word(13 + i)) begin
                    wrong++;
                    if (wrong <= 4)
                        $error("case %0d L=%0d half %0d: bank %0d row %0d half-row %0d is %08h, expected %08h",
                               number, L, k, 2 * k + bank, row, slot, seen, word(13 + i));
                end
            end
        end
        if (wrong != 0)
            errors++;
        if (done_cycle - start_cycle != BUILD_CYCLES[L]) begin
            errors++;
            $error("case %0d L=%0d: done after %0d cycles, expected %0d",
                   number, L, done_cycle - start_cycle, BUILD_CYCLES[L]);
        end
    endtask

    // the other half must be left alone
    logic [63:0] other_rows [0:1][0:127];

    task automatic keep_other(int k);
        for (int bank = 0; bank < 2; bank++)
            for (int row = 0; row < 128; row++)
                other_rows[bank][row] = bank_rows[2 * (1 - k) + bank][row];
    endtask

    task automatic check_other(int number, int k);
        for (int bank = 0; bank < 2; bank++)
            for (int row = 0; row < 128; row++)
                if (bank_rows[2 * (1 - k) + bank][row] !== other_rows[bank][row]) begin
                    errors++;
                    $error("case %0d: bank %0d row %0d of the other half changed", number, 2 * (1 - k) + bank, row);
                    return;
                end
    endtask

    task automatic wait_done(int number);
        int waited;
        waited = 0;
        while (done !== 1'b1 && waited < TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        if (done !== 1'b1) begin
            errors++;
            $error("case %0d: no done within %0d cycles", number, TIMEOUT);
        end
    endtask

    // ======================================================================
    // Run
    // ======================================================================

    int worst [0:8];

    initial begin
        rst_n       = 1'b0;
        start       = 1'b0;
        half        = 1'b0;
        l_total     = 4'd0;
        pq_x        = 32'd0;
        pq_y        = 32'd0;
        pq_z        = 32'd0;
        g_we        = 1'b0;
        g_index     = 4'd0;
        g_data      = 32'd0;
        errors      = 0;
        bad_rows    = 0;
        cycle       = 0;
        done_pulses = 0;
        for (int L = 0; L < 9; L++)
            worst[L] = 0;
        for (int bank = 0; bank < 4; bank++)
            bank_read[bank] = 64'd0;
        scramble(0);
        scramble(1);

        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no +vectors=FOLDER given");
        end
        $readmemh({folder, "/hermite_count.hex"}, case_count);
        case_total = case_count[0];
        $readmemh({folder, "/hermite_cases.hex"}, case_words, 0, case_total * WORDS_PER_CASE - 1);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        for (int number = 0; number < case_total; number++) begin
            int k;
            int L;
            int pulses;
            base = number * WORDS_PER_CASE;
            k    = int'(word(0)[4]);
            L    = int'(word(0)[3:0]);

            // a reset in the middle of a build, then the same case from the
            // first cycle after the reset ends
            if (number == RESET_CASE) begin
                scramble(k);
                load_g();
                launch();
                repeat (5 + 2 * L) @(negedge clk);
                rst_n = 1'b0;
                repeat (3) @(negedge clk);
                if (r_re !== 2'b00 || r_we !== 2'b00 || done !== 1'b0) begin
                    errors++;
                    $error("bank ports or done active during reset");
                end
                rst_n = 1'b1;
            end

            scramble(k);
            keep_other(k);
            load_g();
            pulses = done_pulses;
            launch();
            wait_done(number);

            // the unit must stay quiet after done
            repeat (12) begin
                @(negedge clk);
                if (r_re !== 2'b00 || r_we !== 2'b00 || done !== 1'b0) begin
                    errors++;
                    $error("case %0d: activity after done", number);
                end
            end
            if (done_pulses != pulses + 1) begin
                errors++;
                $error("case %0d: %0d done pulses", number, done_pulses - pulses);
            end

            check_image(number);
            check_other(number, k);
            if (done_cycle - start_cycle > worst[L])
                worst[L] = done_cycle - start_cycle;
        end

        for (int L = 0; L < 9; L++)
            $display("L=%0d build cycles %0d", L, worst[L]);
        if (errors == 0 && bad_rows == 0) begin
            $display("%0d cases", case_total);
            $display("UNIT PASS");
        end else begin
            $error("%0d failed checks, %0d accesses outside rows 0-95", errors, bad_rows);
        end
        $finish;
    end

endmodule
