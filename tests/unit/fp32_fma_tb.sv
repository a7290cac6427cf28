// ==========================================================================
// fp32_fma_tb.sv : unit testbench for fp32_fma and fp32_seed
// ==========================================================================

module fp32_fma_tb;

    localparam int MAX_VECTORS = 500000;
    localparam int MAX_SEEDS   = 16384;
    localparam int LATENCY     = 4;
    localparam int RESET_AT    = 100000;

    // ======================================================================
    // Vectors
    // ======================================================================

    // a, b, c, t (byte), expected result
    logic [135:0] fma_vectors [0:MAX_VECTORS-1];
    logic [31:0]  fma_count   [0:0];

    // x, rsqrt (byte), expected seed
    logic [71:0]  seed_vectors [0:MAX_SEEDS-1];
    logic [31:0]  seed_count   [0:0];

    string        folder;
    int           vector_total;
    int           seed_total;

    // ======================================================================
    // Devices under test
    // ======================================================================

    logic        clk;
    logic        rst_n;
    logic        in_valid;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [2:0]  t;
    logic        out_valid;
    logic [31:0] result;

    fp32_fma u_fma (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .a         (a),
        .b         (b),
        .c         (c),
        .t         (t),
        .out_valid (out_valid),
        .result    (result)
    );

    logic [31:0] seed_x;
    logic        seed_rsqrt;
    logic [31:0] seed;

    fp32_seed u_seed (
        .x     (seed_x),
        .rsqrt (seed_rsqrt),
        .seed  (seed)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // ======================================================================
    // Reference pipeline
    // ======================================================================

    // Stage k holds what the device took k+1 rising edges ago.
    logic        expect_valid [0:LATENCY-1];
    int          expect_index [0:LATENCY-1];

    int          next_index;
    int          offered_index;
    int          checked;
    int          dropped;
    int          errors;
    int          reset_left;
    bit          reset_done;
    bit          pending;

    task automatic report_mismatch(input int index);
        logic [135:0] vector;
        vector = fma_vectors[index];
        errors++;
        if (errors <= 10) begin
            $error("vector %0d: a %h b %h c %h t %0d gave %h, expected %h",
                   index, vector[135:104], vector[103:72], vector[71:40], vector[39:32],
                   result, vector[31:0]);
        end
    endtask

    // Inputs change on the falling edge, so the values seen here are the
    // ones the device took on the rising edge just passed. A reset loses
    // stages 0 to 2 only, because the last one was compared already.
    task automatic advance_reference();
        if (!rst_n) begin
            for (int stage = 0; stage < LATENCY; stage++) begin
                if (expect_valid[stage] && stage < LATENCY - 1) begin
                    dropped++;
                end
                expect_valid[stage] = 1'b0;
            end
        end else begin
            for (int stage = LATENCY - 1; stage > 0; stage--) begin
                expect_valid[stage] = expect_valid[stage-1];
                expect_index[stage] = expect_index[stage-1];
            end
            expect_valid[0] = in_valid;
            expect_index[0] = offered_index;
        end
    endtask

    task automatic compare_output();
        if ($isunknown(out_valid) || out_valid !== expect_valid[LATENCY-1]) begin
            errors++;
            $error("out_valid %b, expected %b", out_valid, expect_valid[LATENCY-1]);
        end else if (out_valid) begin
            if (result !== fma_vectors[expect_index[LATENCY-1]][31:0]) begin
                report_mismatch(expect_index[LATENCY-1]);
            end
            checked++;
        end
    endtask

    // One reset of three cycles in mid-traffic, with an operation offered
    // in every cycle of it and in the first cycle after it.
    task automatic drive_inputs();
        bit offer;
        bit released;
        released = 1'b0;
        if (!reset_done && next_index == RESET_AT) begin
            rst_n      = 1'b0;
            reset_left = 3;
            reset_done = 1'b1;
        end else if (reset_left > 0) begin
            reset_left--;
            if (reset_left == 0) begin
                rst_n    = 1'b1;
                released = 1'b1;
            end
        end
        offer = (next_index < vector_total) && ($urandom_range(0, 15) != 0 || !rst_n || released);
        if (offer) begin
            a             = fma_vectors[next_index][135:104];
            b             = fma_vectors[next_index][103:72];
            c             = fma_vectors[next_index][71:40];
            t             = fma_vectors[next_index][34:32];
            in_valid      = 1'b1;

            // Callers leave c unknown when t = 0, which must not reach the result.
            if (t == 3'd0 && $urandom_range(0, 1) == 0) begin
                c = 'x;
            end
            offered_index = next_index;
            if (rst_n) begin
                next_index++;
            end
        end else begin
            a        = $urandom();
            b        = $urandom();
            c        = $urandom();
            t        = 3'($urandom());
            in_valid = 1'b0;
        end
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no +vectors=FOLDER given; write one with tests/unit/gen_fp32_fma.py");
        end
        $readmemh({folder, "/fma_count.hex"}, fma_count);
        $readmemh({folder, "/seed_count.hex"}, seed_count);
        vector_total = int'(fma_count[0]);
        seed_total   = int'(seed_count[0]);
        if (vector_total < 1 || vector_total > MAX_VECTORS || seed_total < 1 || seed_total > MAX_SEEDS) begin
            $fatal(1, "vector counts %0d and %0d out of range", vector_total, seed_total);
        end
        $readmemh({folder, "/fma_vectors.hex"}, fma_vectors, 0, vector_total - 1);
        $readmemh({folder, "/seed_vectors.hex"}, seed_vectors, 0, seed_total - 1);

        errors   = 0;
        rst_n    = 1'b0;
        in_valid = 1'b0;

        // seeds
        for (int index = 0; index < seed_total; index++) begin
            seed_x     = seed_vectors[index][71:40];
            seed_rsqrt = seed_vectors[index][32];
            #1;
            if (seed !== seed_vectors[index][31:0]) begin
                errors++;
                if (errors <= 10) begin
                    $error("seed %0d: x %h rsqrt %b gave %h, expected %h",
                           index, seed_x, seed_rsqrt, seed, seed_vectors[index][31:0]);
                end
            end
        end
        $display("fp32_seed: %0d seeds compared", seed_total);

        // fma, from a reset of three cycles with operations offered
        @(negedge clk);
        reset_left    = 3;
        reset_done    = 1'b0;
        next_index    = 0;
        offered_index = 0;
        checked       = 0;
        dropped       = 0;
        in_valid      = 1'b1;
        a             = 32'h3F800000;
        b             = 32'h3F800000;
        c             = 32'h3F800000;
        t             = 3'd1;
        for (int stage = 0; stage < LATENCY; stage++) begin
            expect_valid[stage] = 1'b0;
            expect_index[stage] = 0;
        end

        pending = 1'b1;
        while (pending) begin
            @(negedge clk);
            advance_reference();
            compare_output();
            pending = (next_index < vector_total);
            for (int stage = 0; stage < LATENCY; stage++) begin
                pending = pending | expect_valid[stage];
            end
            drive_inputs();
        end

        $display("fp32_fma: %0d of %0d vectors compared, %0d lost to the reset, %0d errors",
                 checked, vector_total, dropped, errors);
        if (checked + dropped != vector_total || dropped > LATENCY) begin
            errors++;
            $error("vectors unaccounted for");
        end
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $error("UNIT FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
