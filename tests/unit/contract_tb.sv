// ==========================================================================
// contract_tb.sv : unit testbench for contract_ctl, xbar and out_buf
// ==========================================================================

module contract_tb;

    localparam int MAX_QUARTETS = 128;
    localparam int E_ROWS       = 168;
    localparam int R_ROWS       = 48;
    localparam int MAX_BEATS    = 16384;
    localparam int MEASURED     = 4;
    localparam int HELD         = 2;
    localparam int HOLD_REFUSED = 500;
    localparam int TIMEOUT      = 2000000;

    // ======================================================================
    // Vectors
    // ======================================================================

    logic [31:0]  count_word [0:0];
    logic [47:0]  index      [0:MAX_QUARTETS-1];
    logic [63:0]  bra_rows   [0:MAX_QUARTETS*E_ROWS-1];
    logic [63:0]  ket_rows   [0:MAX_QUARTETS*E_ROWS-1];
    logic [63:0]  rzero_rows [0:MAX_QUARTETS*2*R_ROWS-1];
    logic [127:0] beat_words [0:MAX_BEATS-1];

    string        folder;
    int           quartet_total;
    int           beat_total;
    bit           loaded;

    function automatic logic [7:0] shell_code(int quartet);
        return index[quartet][47:40];
    endfunction

    function automatic int first_beat(int quartet);
        return int'(index[quartet][39:16]);
    endfunction

    function automatic int beat_count(int quartet);
        return int'(index[quartet][15:0]);
    endfunction

    initial begin
        loaded = 1'b0;
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no +vectors=FOLDER given; write one with tests/unit/gen_contract.py");
        end
        $readmemh({folder, "/count.hex"}, count_word);
        quartet_total = int'(count_word[0]);
        if (quartet_total < 1 || quartet_total > MAX_QUARTETS) begin
            $fatal(1, "quartet count %0d out of range", quartet_total);
        end
        $readmemh({folder, "/index.hex"}, index, 0, quartet_total - 1);
        $readmemh({folder, "/bra.hex"}, bra_rows, 0, quartet_total * E_ROWS - 1);
        $readmemh({folder, "/ket.hex"}, ket_rows, 0, quartet_total * E_ROWS - 1);
        $readmemh({folder, "/rzero.hex"}, rzero_rows, 0, quartet_total * 2 * R_ROWS - 1);
        beat_total = first_beat(quartet_total - 1) + beat_count(quartet_total - 1);
        if (beat_total > MAX_BEATS) begin
            $fatal(1, "beat count %0d out of range", beat_total);
        end
        $readmemh({folder, "/beats.hex"}, beat_words, 0, beat_total - 1);
        loaded = 1'b1;
    end

    // ======================================================================
    // Clock and reset
    // ======================================================================

    logic clk;
    logic rst_n;
    int   cycle;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    initial begin
        rst_n = 1'b0;
        cycle = 0;
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ======================================================================
    // One harness for each lane count
    // ======================================================================

    bit finished [1:3];
    int errors   [1:3];
    int s3_cycles [1:3][0:MEASURED-1];

    for (genvar lanes = 1; lanes <= 3; lanes++) begin : g_harness

        localparam int WORDS = (lanes == 3) ? 3 : 2;

        // sequencer and neighbour units, driven by the bench
        logic         start;
        logic [7:0]   shells;
        logic         done;
        logic         s2_active;
        logic         s2_half;
        logic         s3_active;
        logic         s3_set;
        logic         ps_e_we;
        logic [1:0]   ps_e_buf;
        logic [7:0]   ps_e_row;
        logic [63:0]  ps_e_wdata;
        logic [1:0]   hr_re;
        logic [13:0]  hr_rrow;
        logic [127:0] hr_rdata;
        logic [1:0]   hr_we;
        logic [13:0]  hr_wrow;
        logic [127:0] hr_wdata;
        logic [127:0] hr_wmask;

        // contraction to crossbar
        logic         ct_e_re;
        logic         ct_e_side;
        logic [7:0]   ct_e_row;
        logic         ct_e_half;
        logic         ct_e_negate;
        logic [1:0]   ct_r_re;
        logic [13:0]  ct_r_row;
        logic [WORDS-1:0] ct_lane_bank;
        logic [WORDS-1:0] ct_lane_half;
        logic         ct_k_re;
        logic [7:0]   ct_k_row;
        logic         ct_k_half;
        logic         ct_k_negate;
        logic [31:0]  ct_e_word;
        logic [31:0]  ct_k_word;
        logic [32*WORDS-1:0] ct_lane_word;
        logic [1:0]   ct_w_we;
        logic [13:0]  ct_w_row;
        logic [1:0]   ct_w_half;
        logic [63:0]  ct_w_word;

        // results
        logic         res_valid;
        logic [31:0]  res_data;
        logic         res_last;
        logic         res_ready;
        logic         iout_valid;
        logic         iout_last;
        logic [127:0] iout_data;
        logic         iout_ready;
        logic         empty;

        // memory ports
        logic [3:0]   eb_ce;
        logic [3:0]   eb_we;
        logic [31:0]  eb_row;
        logic [255:0] eb_wdata;
        logic [255:0] eb_rdata;
        logic [3:0]   rb_re;
        logic [27:0]  rb_rrow;
        logic [255:0] rb_rdata;
        logic [3:0]   rb_we;
        logic [27:0]  rb_wrow;
        logic [255:0] rb_wdata;
        logic [255:0] rb_wmask;
        logic [1:0]   ob_ce;
        logic [1:0]   ob_we;
        logic [15:0]  ob_row;
        logic [255:0] ob_wdata;
        logic [255:0] ob_rdata;

        contract_ctl #(
            .LANES (lanes)
        ) u_contract (
            .clk          (clk),
            .rst_n        (rst_n),
            .start        (start),
            .shells       (shells),
            .done         (done),
            .ct_e_re      (ct_e_re),
            .ct_e_side    (ct_e_side),
            .ct_e_row     (ct_e_row),
            .ct_e_half    (ct_e_half),
            .ct_e_negate  (ct_e_negate),
            .ct_r_re      (ct_r_re),
            .ct_r_row     (ct_r_row),
            .ct_lane_bank (ct_lane_bank),
            .ct_lane_half (ct_lane_half),
            .ct_k_re      (ct_k_re),
            .ct_k_row     (ct_k_row),
            .ct_k_half    (ct_k_half),
            .ct_k_negate  (ct_k_negate),
            .ct_e_word    (ct_e_word),
            .ct_k_word    (ct_k_word),
            .ct_lane_word (ct_lane_word),
            .ct_w_we      (ct_w_we),
            .ct_w_row     (ct_w_row),
            .ct_w_half    (ct_w_half),
            .ct_w_word    (ct_w_word),
            .res_valid    (res_valid),
            .res_data     (res_data),
            .res_last     (res_last),
            .res_ready    (res_ready)
        );

        xbar #(
            .LANES (lanes)
        ) u_xbar (
            .clk          (clk),
            .rst_n        (rst_n),
            .s2_active    (s2_active),
            .s2_half      (s2_half),
            .s3_active    (s3_active),
            .s3_set       (s3_set),
            .ps_e_we      (ps_e_we),
            .ps_e_buf     (ps_e_buf),
            .ps_e_row     (ps_e_row),
            .ps_e_wdata   (ps_e_wdata),
            .hr_re        (hr_re),
            .hr_rrow      (hr_rrow),
            .hr_rdata     (hr_rdata),
            .hr_we        (hr_we),
            .hr_wrow      (hr_wrow),
            .hr_wdata     (hr_wdata),
            .hr_wmask     (hr_wmask),
            .ct_e_re      (ct_e_re),
            .ct_e_side    (ct_e_side),
            .ct_e_row     (ct_e_row),
            .ct_e_half    (ct_e_half),
            .ct_e_negate  (ct_e_negate),
            .ct_r_re      (ct_r_re),
            .ct_r_row     (ct_r_row),
            .ct_lane_bank (ct_lane_bank),
            .ct_lane_half (ct_lane_half),
            .ct_k_re      (ct_k_re),
            .ct_k_row     (ct_k_row),
            .ct_k_half    (ct_k_half),
            .ct_k_negate  (ct_k_negate),
            .ct_e_word    (ct_e_word),
            .ct_k_word    (ct_k_word),
            .ct_lane_word (ct_lane_word),
            .ct_w_we      (ct_w_we),
            .ct_w_row     (ct_w_row),
            .ct_w_half    (ct_w_half),
            .ct_w_word    (ct_w_word),
            .eb_ce        (eb_ce),
            .eb_we        (eb_we),
            .eb_row       (eb_row),
            .eb_wdata     (eb_wdata),
            .eb_rdata     (eb_rdata),
            .rb_re        (rb_re),
            .rb_rrow      (rb_rrow),
            .rb_rdata     (rb_rdata),
            .rb_we        (rb_we),
            .rb_wrow      (rb_wrow),
            .rb_wdata     (rb_wdata),
            .rb_wmask     (rb_wmask)
        );

        out_buf u_out_buf (
            .clk        (clk),
            .rst_n      (rst_n),
            .res_valid  (res_valid),
            .res_data   (res_data),
            .res_last   (res_last),
            .res_ready  (res_ready),
            .iout_valid (iout_valid),
            .iout_last  (iout_last),
            .iout_data  (iout_data),
            .iout_ready (iout_ready),
            .ob_ce      (ob_ce),
            .ob_we      (ob_we),
            .ob_row     (ob_row),
            .ob_wdata   (ob_wdata),
            .ob_rdata   (ob_rdata),
            .empty      (empty)
        );

        // ==================================================================
        // Behavioural memories
        // ==================================================================

        // Read data appears the cycle after an access and holds until the
        // next one; a single-port write returns the row as it was.
        logic [63:0]  ebuf  [0:3][0:255];
        logic [63:0]  rbank [0:3][0:127];
        logic [127:0] obuf  [0:1][0:255];

        initial begin
            for (int n = 0; n < 4; n++) begin
                for (int row = 0; row < 256; row++) begin
                    ebuf[n][row] = {$urandom(), $urandom()};
                end
                for (int row = 0; row < 128; row++) begin
                    rbank[n][row] = {$urandom(), $urandom()};
                end
            end
            for (int n = 0; n < 2; n++) begin
                for (int row = 0; row < 256; row++) begin
                    obuf[n][row] = {$urandom(), $urandom(), $urandom(), $urandom()};
                end
            end
            eb_rdata = {8{$urandom()}};
            rb_rdata = {8{$urandom()}};
            ob_rdata = {8{$urandom()}};
        end

        always @(posedge clk) begin
            for (int n = 0; n < 4; n++) begin
                if (eb_ce[n]) begin
                    eb_rdata[64*n +: 64] <= ebuf[n][eb_row[8*n +: 8]];
                    if (eb_we[n]) begin
                        ebuf[n][eb_row[8*n +: 8]] <= eb_wdata[64*n +: 64];
                    end
                end
                if (rb_re[n]) begin
                    rb_rdata[64*n +: 64] <= rbank[n][rb_rrow[7*n +: 7]];
                end
                if (rb_we[n]) begin
                    rbank[n][rb_wrow[7*n +: 7]] <= (rbank[n][rb_wrow[7*n +: 7]] & ~rb_wmask[64*n +: 64])
                                                 | (rb_wdata[64*n +: 64] & rb_wmask[64*n +: 64]);
                end
            end
            for (int n = 0; n < 2; n++) begin
                if (ob_ce[n]) begin
                    ob_rdata[128*n +: 128] <= obuf[n][ob_row[8*n +: 8]];
                    if (ob_we[n]) begin
                        obuf[n][ob_row[8*n +: 8]] <= ob_wdata[128*n +: 128];
                    end
                end
            end
        end

        // ==================================================================
        // Stage S1 and S2 stand-ins: load E set and R half through the ports
        // ==================================================================

        task automatic load_quartet(input int quartet);
            int set;
            set = quartet % 2;

            for (int row = 0; row < E_ROWS; row++) begin
                for (int side = 0; side < 2; side++) begin
                    @(negedge clk);
                    while ($urandom_range(0, 7) == 0) begin
                        ps_e_we = 1'b0;
                        @(negedge clk);
                    end
                    ps_e_we    = 1'b1;
                    ps_e_buf   = 2'(2 * set + side);
                    ps_e_row   = 8'(row);
                    ps_e_wdata = (side == 1) ? ket_rows[quartet*E_ROWS + row] : bra_rows[quartet*E_ROWS + row];
                end
            end
            @(negedge clk);
            ps_e_we = 1'b0;

            // R^(0) rows, then filler over the rows of the build and of the
            // W buffers. The build's port takes rows below 96 only, so the
            // rows above are written into the model directly.
            for (int row = 96; row < 128; row++) begin
                rbank[2 * set][row]     = {$urandom(), $urandom()};
                rbank[2 * set + 1][row] = {$urandom(), $urandom()};
            end
            s2_active = 1'b1;
            s2_half   = 1'(set);
            for (int row = 0; row < 96; row++) begin
                @(negedge clk);
                hr_we    = 2'b11;
                hr_wrow  = {7'(row), 7'(row)};
                hr_wmask = {128{1'b1}};
                if (row < R_ROWS) begin
                    hr_wdata = {rzero_rows[quartet*2*R_ROWS + R_ROWS + row], rzero_rows[quartet*2*R_ROWS + row]};
                end else begin
                    hr_wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
                end
            end
            @(negedge clk);
            hr_we = 2'b00;

            // read back a few R^(0) rows on the build's own port
            for (int probe = 0; probe < 4; probe++) begin
                int row;
                row     = $urandom_range(0, R_ROWS - 1);
                hr_re   = 2'b11;
                hr_rrow = {7'(row), 7'(row)};
                @(negedge clk);
                hr_re = 2'b00;
                if (hr_rdata !== {rzero_rows[quartet*2*R_ROWS + R_ROWS + row], rzero_rows[quartet*2*R_ROWS + row]}) begin
                    errors[lanes]++;
                    $error("lanes %0d quartet %0d: R row %0d read back wrong", lanes, quartet, row);
                end
                hr_rrow = 14'($urandom());
                @(negedge clk);
            end
            s2_active = 1'b0;
        endtask

        // ==================================================================
        // S3 of one quartet
        // ==================================================================

        bit sink_hold;
        int current_quartet;

        task automatic contract_quartet(input int quartet);
            int begun;
            @(negedge clk);
            if (quartet == quartet_total - HELD) begin
                sink_hold = 1'b1;
            end
            current_quartet = quartet;
            s3_active = 1'b1;
            s3_set    = 1'(quartet % 2);
            start     = 1'b1;
            shells    = shell_code(quartet);
            begun     = cycle;
            @(negedge clk);
            start  = 1'b0;
            shells = 8'($urandom());
            while (!done) begin
                @(negedge clk);
                if (cycle - begun > 100000) begin
                    $fatal(1, "lanes %0d quartet %0d: no done", lanes, quartet);
                end
            end
            if (quartet < MEASURED) begin
                s3_cycles[lanes][quartet] = cycle - begun;
            end
            s3_active = 1'b0;
        endtask

        // ==================================================================
        // W buffers: a group's words all written before step 2 reads them
        // ==================================================================

        // A W buffer starts a new epoch with its first write after a read.
        // Every S3 read of a W row must find all words of the epoch's group
        // written, counted once each by bank, row and half, or by row and
        // half with three lanes, where every word has a row of its own and
        // may go to both banks.
        int w_quartet;
        bit w_seen    [0:1][0:511];
        int w_words   [0:1];
        int w_epoch   [0:1];
        bit w_reading [0:1];

        function automatic int w_buffer_of(int row);
            if (lanes == 3) begin
                return (row < 84) ? 0 : 1;
            end
            return (row < 72) ? 0 : 1;
        endfunction

        function automatic int group_words(int quartet, int group);
            logic [7:0] code;
            int shell [0:3];
            int top;
            int pairs;
            int members;
            code = shell_code(quartet);
            for (int position = 0; position < 4; position++) begin
                shell[position] = (code[2*position +: 2] == 2'd3) ? 2 : int'(code[2*position +: 2]);
            end
            top     = shell[0] + shell[1];
            pairs   = ((shell[2] + 1) * (shell[2] + 2) / 2) * ((shell[3] + 1) * (shell[3] + 2) / 2);
            members = (pairs - 2 * group > 2) ? 2 : pairs - 2 * group;
            return members * (top + 1) * (top + 2) * (top + 3) / 6;
        endfunction

        always @(posedge clk) begin
            if (rst_n && s3_active) begin
                if (start) begin
                    w_quartet = current_quartet;
                    for (int buffer = 0; buffer < 2; buffer++) begin
                        w_words[buffer]   = 0;
                        w_epoch[buffer]   = -1;
                        w_reading[buffer] = 1'b1;
                    end
                end
                for (int side = 0; side < 2; side++) begin
                    int bank;
                    int row;
                    int buffer;
                    int key;
                    int expected;
                    bank = 2 * int'(s3_set) + side;
                    row  = int'(rb_wrow[7*bank +: 7]);
                    if (rb_we[bank] && row >= 48) begin
                        buffer = w_buffer_of(row);
                        key    = 2 * row + (rb_wmask[64*bank] ? 0 : 1) + ((lanes == 3) ? 0 : 256 * side);
                        if (w_reading[buffer]) begin
                            for (int index = 0; index < 512; index++) begin
                                w_seen[buffer][index] = 1'b0;
                            end
                            w_words[buffer]   = 0;
                            w_epoch[buffer]   = w_epoch[buffer] + 1;
                            w_reading[buffer] = 1'b0;
                        end
                        if (!w_seen[buffer][key]) begin
                            w_seen[buffer][key] = 1'b1;
                            w_words[buffer]     = w_words[buffer] + 1;
                        end
                    end
                    row = int'(rb_rrow[7*bank +: 7]);
                    if (rb_re[bank] && row >= 48) begin
                        buffer   = w_buffer_of(row);
                        expected = (w_epoch[buffer] < 0) ? 1 : group_words(w_quartet, buffer + 2 * w_epoch[buffer]);
                        w_reading[buffer] = 1'b1;
                        if (w_words[buffer] < expected) begin
                            errors[lanes]++;
                            if (errors[lanes] <= 10) begin
                                $error("lanes %0d quartet %0d: W row %0d of buffer %0d read with %0d of %0d words written",
                                       lanes, w_quartet, row, buffer, w_words[buffer], expected);
                            end
                        end
                    end
                end
            end
        end

        initial begin : sequence_quartets
            start      = 1'b0;
            shells     = 8'd0;
            s2_active  = 1'b0;
            s2_half    = 1'b0;
            s3_active  = 1'b0;
            s3_set     = 1'b0;
            ps_e_we    = 1'b0;
            ps_e_buf   = 2'd0;
            ps_e_row   = 8'd0;
            ps_e_wdata = 64'd0;
            hr_re      = 2'b00;
            hr_rrow    = 14'd0;
            hr_we      = 2'b00;
            hr_wrow    = 14'd0;
            hr_wdata   = 128'd0;
            hr_wmask   = 128'd0;
            finished[lanes] = 1'b0;
            errors[lanes]   = 0;
            wait (loaded && rst_n);

            // loading starts in the first cycle after reset
            load_quartet(0);
            for (int quartet = 0; quartet < quartet_total; quartet++) begin
                fork
                    contract_quartet(quartet);
                    if (quartet + 1 < quartet_total) begin
                        load_quartet(quartet + 1);
                    end
                join
            end
        end

        // ==================================================================
        // Sink with back-pressure
        // ==================================================================

        int stall_left;
        int refused_run;
        int ring_peak;
        int beats_seen;
        int quartet_seen;
        int beat_in_quartet;

        // For the last quartets the sink drains the ring and then stops
        // until the contraction has been refused for a while, so that their
        // results alone fill the ring.
        bit sink_stopped;

        initial begin : drive_sink
            iout_ready   = 1'b1;
            stall_left   = 0;
            refused_run  = 0;
            sink_hold    = 1'b0;
            sink_stopped = 1'b0;
            forever begin
                @(negedge clk);
                refused_run = (res_valid && !res_ready) ? refused_run + 1 : 0;
                if (sink_hold && !sink_stopped && u_out_buf.used_rows == 10'd0) begin
                    sink_stopped = 1'b1;
                end
                if (sink_stopped && refused_run >= HOLD_REFUSED) begin
                    sink_hold    = 1'b0;
                    sink_stopped = 1'b0;
                end
                if (sink_stopped) begin
                    iout_ready = 1'b0;
                end else if (sink_hold) begin
                    iout_ready = 1'b1;
                end else if (quartet_seen < MEASURED) begin
                    iout_ready = 1'b1;
                end else if (stall_left > 0) begin
                    stall_left--;
                    iout_ready = 1'b0;
                end else if ($urandom_range(0, 3000) == 0) begin
                    stall_left = $urandom_range(200, 3000);
                    iout_ready = 1'b0;
                end else begin
                    iout_ready = ($urandom_range(0, 3) != 0);
                end
            end
        end

        initial begin
            beats_seen      = 0;
            quartet_seen    = 0;
            beat_in_quartet = 0;
            ring_peak       = 0;
        end

        always @(posedge clk) begin
            if (int'(u_out_buf.used_rows) > ring_peak) begin
                ring_peak <= int'(u_out_buf.used_rows);
            end
        end

        always @(posedge clk) begin
            if (!rst_n) begin
                if (cycle > 0 && (iout_valid !== 1'b0 || res_ready !== 1'b0)) begin
                    errors[lanes]++;
                    $error("lanes %0d: iout_valid or res_ready high in reset", lanes);
                end
            end else if (iout_valid && iout_ready) begin
                if (beats_seen >= beat_total) begin
                    errors[lanes]++;
                    $error("lanes %0d: beat past the end", lanes);
                end else begin
                    bit expect_last;
                    expect_last = (beat_in_quartet == beat_count(quartet_seen) - 1);
                    if (iout_data !== beat_words[beats_seen] || iout_last !== expect_last) begin
                        errors[lanes]++;
                        if (errors[lanes] <= 10) begin
                            $error("lanes %0d quartet %0d beat %0d: %h last %b, expected %h last %b",
                                   lanes, quartet_seen, beat_in_quartet, iout_data, iout_last,
                                   beat_words[beats_seen], expect_last);
                        end
                    end
                    beats_seen <= beats_seen + 1;
                    if (expect_last) begin
                        quartet_seen    <= quartet_seen + 1;
                        beat_in_quartet <= 0;
                    end else begin
                        beat_in_quartet <= beat_in_quartet + 1;
                    end
                end
            end
        end

        // every beat delivered and the buffer empty
        initial begin : wait_end
            wait (loaded && rst_n);
            wait (beats_seen == beat_total && quartet_seen == quartet_total);
            repeat (10) @(posedge clk);
            if (!empty || iout_valid) begin
                errors[lanes]++;
                $error("lanes %0d: out_buf not empty at the end", lanes);
            end
            if (ring_peak != 512) begin
                errors[lanes]++;
                $error("lanes %0d: the ring never filled, peak %0d rows", lanes, ring_peak);
            end
            finished[lanes] = 1'b1;
        end
    end

    // ======================================================================
    // Summary
    // ======================================================================

    initial begin
        string name [0:MEASURED-1];
        int    total_errors;
        name[0] = "(ss|ss)";
        name[1] = "(ps|ps)";
        name[2] = "(pp|pp)";
        name[3] = "(dd|dd)";
        fork
            wait (finished[1] && finished[2] && finished[3]);
            begin
                repeat (TIMEOUT) @(posedge clk);
                $fatal(1, "timeout at cycle %0d", cycle);
            end
        join_any
        total_errors = 0;
        for (int lanes = 1; lanes <= 3; lanes++) begin
            for (int quartet = 0; quartet < MEASURED; quartet++) begin
                $display("S3 cycles, %0d lanes, %s: %0d", lanes, name[quartet], s3_cycles[lanes][quartet]);
            end
            total_errors += errors[lanes];
        end
        $display("%0d quartets, %0d beats, in each of three harnesses, %0d cycles",
                 quartet_total, beat_total, cycle);
        if (total_errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $error("UNIT FAIL, %0d errors", total_errors);
        end
        $finish;
    end

endmodule
