// ==========================================================================
// boys_tb.sv : unit testbench for boys and the SEC-DED codec
// ==========================================================================

module boys_tb;

    localparam int MAX_CASES = 1024;
    localparam int TIMEOUT   = 400;

    // ======================================================================
    // Vectors
    // ======================================================================

    logic [31:0]  count_mem   [0:0];
    logic [38:0]  table_image [0:2047];
    logic [359:0] records     [0:MAX_CASES-1];
    logic [415:0] expects     [0:MAX_CASES-1];
    logic [135:0] error_list  [0:MAX_CASES-1];

    string        folder;
    int           case_total;

    // ======================================================================
    // Device under test and table memory
    // ======================================================================

    logic         clk;
    logic         rst_n;
    logic         start;
    logic [359:0] rec;
    wire          done;
    wire          tbl_ce;
    wire          tbl_we;
    wire  [10:0]  tbl_addr;
    wire  [38:0]  tbl_wdata;
    logic [38:0]  tbl_rdata;
    logic         load_we;
    logic [10:0]  load_addr;
    logic [38:0]  load_data;
    wire          ecc_corrected;
    wire          ecc_uncorrectable;
    wire          g_we;
    wire  [3:0]   g_index;
    wire  [31:0]  g_data;
    wire  [31:0]  pq_x;
    wire  [31:0]  pq_y;
    wire  [31:0]  pq_z;
    wire  [3:0]   l_total;

    initial clk = 1'b0;

    always #5 clk = ~clk;

    boys dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .start             (start),
        .rec               (rec),
        .done              (done),
        .tbl_ce            (tbl_ce),
        .tbl_we            (tbl_we),
        .tbl_addr          (tbl_addr),
        .tbl_wdata         (tbl_wdata),
        .tbl_rdata         (tbl_rdata),
        .load_we           (load_we),
        .load_addr         (load_addr),
        .load_data         (load_data),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .g_we              (g_we),
        .g_index           (g_index),
        .g_data            (g_data),
        .pq_x              (pq_x),
        .pq_y              (pq_y),
        .pq_z              (pq_z),
        .l_total           (l_total)
    );

    // read data appears the cycle after the access and holds until the next
    logic [38:0] table_mem [0:2047];

    always @(posedge clk) begin
        if (tbl_ce & tbl_we)
            table_mem[tbl_addr] <= tbl_wdata;
        if (tbl_ce & ~tbl_we)
            tbl_rdata <= table_mem[tbl_addr];
    end

    // stand-alone codec for the exhaustive error patterns
    logic [31:0] codec_data;
    wire  [38:0] codec_code;
    logic [38:0] codec_word;
    wire  [31:0] codec_out;
    wire         codec_corrected;
    wire         codec_uncorrectable;

    secded_enc encoder (
        .data (codec_data),
        .code (codec_code)
    );

    secded_dec decoder (
        .code          (codec_word),
        .data          (codec_out),
        .corrected     (codec_corrected),
        .uncorrectable (codec_uncorrectable)
    );

    // ======================================================================
    // Checks
    // ======================================================================

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %s", message);
    endtask

    task automatic check_codec();
        logic [31:0] pattern;
        int          trial;
        int          first;
        int          second;
        for (trial = 0; trial < 40; trial++) begin
            pattern = (trial == 0) ? 32'h0 : (trial == 1) ? 32'hFFFFFFFF : $urandom();
            codec_data = pattern;
            #1;
            if (trial == 0 && codec_code !== 39'h0)
                fail("the all-zero word is not a code word");
            codec_word = codec_code;
            #1;
            if (codec_out !== pattern || codec_corrected || codec_uncorrectable)
                fail($sformatf("codec clean word %08h", pattern));
            for (first = 0; first < 39; first++) begin
                codec_word = codec_code ^ (39'd1 << first);
                #1;
                if (codec_out !== pattern || !codec_corrected || codec_uncorrectable)
                    fail($sformatf("codec single error, word %08h bit %0d", pattern, first));
                for (second = first + 1; second < 39; second++) begin
                    codec_word = codec_code ^ (39'd1 << first) ^ (39'd1 << second);
                    #1;
                    if (codec_out !== codec_word[31:0] || codec_corrected || !codec_uncorrectable)
                        fail($sformatf("codec double error, word %08h bits %0d %0d", pattern, first, second));
                end
            end
        end
    endtask

    // per case monitor state
    int          current;
    logic [8:0]  seen;
    int          corrected_count;
    int          uncorrectable_count;
    time         last_write;

    always @(posedge clk) begin
        if (rst_n & ecc_corrected)
            corrected_count <= corrected_count + 1;
        if (rst_n & ecc_uncorrectable)
            uncorrectable_count <= uncorrectable_count + 1;
    end

    // every G write against the model
    always @(posedge clk) begin
        logic [31:0] expected;
        if (rst_n & g_we) begin
            expected = expects[current][g_index * 32 +: 32];
            if (g_index > expects[current][387:384])
                fail($sformatf("case %0d: G index %0d above L", current, g_index));
            else if (seen[g_index])
                fail($sformatf("case %0d: G_%0d written twice", current, g_index));
            else if (g_data !== expected)
                fail($sformatf("case %0d: G_%0d = %08h, model %08h", current, g_index, g_data, expected));
            seen[g_index] <= 1'b1;
            last_write    <= $time;
        end
    end

    // inputs change at falling edges only
    task automatic write_table(input logic [10:0] address, input logic [38:0] code);
        load_we   = 1'b1;
        load_addr = address;
        load_data = code;
        @(negedge clk);
        load_we   = 1'b0;
    endtask

    // error word: count, corrected, uncorrectable, then address and code twice
    function automatic logic [10:0] error_address(input logic [135:0] word, input int slot);
        return word[96 - 56 * slot +: 11];
    endfunction

    function automatic logic [38:0] error_code(input logic [135:0] word, input int slot);
        return word[56 - 56 * slot +: 39];
    endfunction

    task automatic run_case(input int index, input bit back_to_back);
        logic [415:0] expect_word;
        logic [135:0] error_word;
        int           total;
        time          began;
        int           waited;
        int           slot;
        expect_word = expects[index];
        error_word  = error_list[index];
        total       = int'(expect_word[387:384]);

        // raw code words with errors, written while idle
        for (slot = 0; slot < error_word[135:128]; slot++)
            write_table(error_address(error_word, slot), error_code(error_word, slot));

        current             = index;
        seen                = '0;
        corrected_count     = 0;
        uncorrectable_count = 0;
        if (!back_to_back)
            repeat (2) @(negedge clk);
        rec    = records[index];
        start  = 1'b1;
        @(negedge clk);
        start  = 1'b0;
        began  = $time - 5;
        waited = 0;
        while (done !== 1'b1 && waited < TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        if (done !== 1'b1) begin
            fail($sformatf("case %0d: no done", index));
            return;
        end

        // results held at done
        if (seen != (9'h1FF >> (8 - total)))
            fail($sformatf("case %0d: G writes %b for L = %0d", index, seen, total));
        if (last_write != $time - 5)
            fail($sformatf("case %0d: done not one cycle after the last G write", index));
        if (l_total !== total[3:0])
            fail($sformatf("case %0d: l_total %0d, expected %0d", index, l_total, total));
        if ({pq_x, pq_y, pq_z} !== expect_word[383:288])
            fail($sformatf("case %0d: PQ %08h %08h %08h", index, pq_x, pq_y, pq_z));
        if (corrected_count != int'(error_word[127:120]) || uncorrectable_count != int'(error_word[119:112]))
            fail($sformatf("case %0d: %0d corrected and %0d uncorrectable reads, expected %0d and %0d",
                           index, corrected_count, uncorrectable_count, error_word[127:120], error_word[119:112]));
        if (index < 6)
            $display("CYCLES %s L=%0d %0d", expect_word[388] ? "asymptotic" : "taylor", total,
                     ($time + 5 - began) / 10);
        @(negedge clk);

        // restore the words with errors
        for (slot = 0; slot < error_word[135:128]; slot++)
            write_table(error_address(error_word, slot), table_image[error_address(error_word, slot)]);
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================

    initial begin
        int index;
        if (!$value$plusargs("vectors=%s", folder))
            $fatal(1, "no +vectors=FOLDER given; write one with tests/unit/gen_boys.py");
        $readmemh({folder, "/count.hex"}, count_mem);
        case_total = count_mem[0];
        if (case_total > MAX_CASES)
            $fatal(1, "too many cases");
        $readmemh({folder, "/table.hex"}, table_image);
        $readmemh({folder, "/records.hex"}, records, 0, case_total - 1);
        $readmemh({folder, "/expect.hex"}, expects, 0, case_total - 1);
        $readmemh({folder, "/errors.hex"}, error_list, 0, case_total - 1);

        rst_n     = 1'b0;
        start     = 1'b0;
        rec       = '0;
        load_we   = 1'b0;
        load_addr = '0;
        load_data = '0;
        check_codec();
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // table load through the load port
        for (index = 0; index < 2048; index++)
            write_table(index[10:0], table_image[index]);
        @(negedge clk);

        for (index = 0; index < case_total; index++)
            run_case(index, index >= 60 && error_list[index][135:128] == 0 && index[0]);

        $display("boys: %0d cases, %0d errors", case_total, errors);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $error("UNIT FAIL");
        $finish;
    end

endmodule
