// ==========================================================================
// pair_setup_tb.sv : pair setup against the model's E rows and record
// ==========================================================================

`timescale 1ns / 1ps

module pair_setup_tb;

    localparam MAX_QUARTETS = 64;
    localparam MAX_ROWS     = 8192;
    localparam TIMEOUT      = 5000;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          start = 1'b0;
    reg          set = 1'b0;
    reg  [767:0] desc = 768'd0;
    wire         desc_release;
    wire         done;
    wire         e_we;
    wire [1:0]   e_buf;
    wire [7:0]   e_row;
    wire [63:0]  e_wdata;
    wire [359:0] rec;

    always #0.625 clk = ~clk;

    pair_setup u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .set          (set),
        .desc         (desc),
        .desc_release (desc_release),
        .done         (done),
        .e_we         (e_we),
        .e_buf        (e_buf),
        .e_row        (e_row),
        .e_wdata      (e_wdata),
        .rec          (rec)
    );

    // ======================================================================
    // Vectors
    // ======================================================================

    reg  [31:0]  count_mem [0:0];
    reg  [767:0] desc_mem  [0:MAX_QUARTETS-1];
    reg  [359:0] rec_mem   [0:MAX_QUARTETS-1];
    reg  [31:0]  size_mem  [0:MAX_QUARTETS-1];
    reg  [63:0]  row_mem   [0:MAX_ROWS-1];
    string       folder;
    integer      quartets;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/unit/pair_setup";
        end
        $readmemh({folder, "/pair_count.hex"}, count_mem);
        $readmemh({folder, "/pair_desc.hex"}, desc_mem);
        $readmemh({folder, "/pair_rec.hex"}, rec_mem);
        $readmemh({folder, "/pair_sizes.hex"}, size_mem);
        $readmemh({folder, "/pair_rows.hex"}, row_mem);
        quartets = count_mem[0];
    end

    // ======================================================================
    // Row checker
    // ======================================================================

    integer errors = 0;
    integer row_base [0:1];
    integer row_next [0:1];
    integer row_total [0:1];
    reg     checking = 1'b0;
    reg     ignoring = 1'b0;
    reg     set_now = 1'b0;

    reg     in_reset = 1'b1;

    always @(posedge clk) begin
        in_reset <= !rst_n;
        if (in_reset && !rst_n && (e_we || done || desc_release)) begin
            $error("output pulse during reset");
            errors = errors + 1;
        end
        if (rst_n && e_we && !ignoring) begin
            if (!checking) begin
                $error("row write outside a quartet: buf %0d row %0d", e_buf, e_row);
                errors = errors + 1;
            end else if (e_buf[1] != set_now) begin
                $error("row written to set %0d, expected %0d", e_buf[1], set_now);
                errors = errors + 1;
            end else if (row_next[e_buf[0]] >= row_total[e_buf[0]]) begin
                $error("extra row on side %0d: row %0d", e_buf[0], e_row);
                errors = errors + 1;
            end else begin
                if (e_row != row_next[e_buf[0]][7:0]) begin
                    $error("side %0d row %0d written, expected row %0d", e_buf[0], e_row, row_next[e_buf[0]]);
                    errors = errors + 1;
                end
                if (e_wdata !== row_mem[row_base[e_buf[0]] + row_next[e_buf[0]]]) begin
                    $error("side %0d row %0d: %016x, expected %016x", e_buf[0], e_row, e_wdata,
                           row_mem[row_base[e_buf[0]] + row_next[e_buf[0]]]);
                    errors = errors + 1;
                end
                row_next[e_buf[0]] = row_next[e_buf[0]] + 1;
            end
        end
    end

    // ======================================================================
    // Quartet runs
    // ======================================================================

    function automatic string shell_letter(input [1:0] shell);
        case (shell)
            2'd0:    shell_letter = "s";
            2'd1:    shell_letter = "p";
            default: shell_letter = "d";
        endcase
    endfunction

    function automatic string shell_name(input [7:0] shells);
        shell_name = {"(", shell_letter(shells[1:0]), shell_letter(shells[3:2]), "|",
                      shell_letter(shells[5:4]), shell_letter(shells[7:6]), ")"};
    endfunction

    function automatic integer bra_rows(input integer index);
        bra_rows = {16'd0, size_mem[index][31:16]};
    endfunction

    function automatic integer ket_rows(input integer index);
        ket_rows = {16'd0, size_mem[index][15:0]};
    endfunction

    integer cycles;
    integer releases;
    integer rows_seen;
    reg [767:0] scramble;

    task automatic run_quartet(input integer index, input integer base, input bit scramble_after_release);
        begin
            @(negedge clk);
            desc               = desc_mem[index];
            set                = ($urandom_range(0, 1) == 1);
            set_now            = set;
            row_base[0]        = base;
            row_base[1]        = base + bra_rows(index);
            row_total[0]       = bra_rows(index);
            row_total[1]       = ket_rows(index);
            row_next[0]        = 0;
            row_next[1]        = 0;
            checking           = 1'b1;
            start              = 1'b1;
            @(negedge clk);
            start    = 1'b0;
            cycles   = 1;
            releases = 0;
            while (!done && cycles < TIMEOUT) begin
                if (desc_release) begin
                    releases = releases + 1;
                    if (scramble_after_release) begin
                        scramble = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                    $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                    $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                        desc = scramble;
                    end
                end
                @(negedge clk);
                cycles = cycles + 1;
            end
            if (!done) begin
                $error("quartet %0d %s: no done after %0d cycles", index, shell_name(desc_mem[index][519:512]), cycles);
                errors = errors + 1;
            end
            if (releases != 1) begin
                $error("quartet %0d: %0d desc_release pulses before done", index, releases);
                errors = errors + 1;
            end
            if (row_next[0] != row_total[0] || row_next[1] != row_total[1]) begin
                $error("quartet %0d: rows %0d and %0d, expected %0d and %0d", index,
                       row_next[0], row_next[1], row_total[0], row_total[1]);
                errors = errors + 1;
            end
            if (rec !== rec_mem[index]) begin
                $error("quartet %0d: record %090x, expected %090x", index, rec, rec_mem[index]);
                errors = errors + 1;
            end
            $display("quartet %0d %s: %0d cycles from start to done", index,
                     shell_name(desc_mem[index][519:512]), cycles);
        end
    endtask

    integer index;
    integer base;
    integer gap;

    initial begin
        #0.1;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // quartets back to back, each desc scrambled after its release
        base = 0;
        for (index = 0; index < quartets; index = index + 1) begin
            run_quartet(index, base, 1'b1);
            @(negedge clk);
            if (rec !== rec_mem[index]) begin
                $error("quartet %0d: record not held after done", index);
                errors = errors + 1;
            end
            base = base + bra_rows(index) + ket_rows(index);
            for (gap = $urandom_range(0, 2); gap > 0; gap = gap - 1) begin
                @(negedge clk);
            end
        end
        checking = 1'b0;

        // reset in the middle of a (dd|dd) quartet, start in the first cycle after it
        @(negedge clk);
        desc     = desc_mem[2];
        ignoring = 1'b1;
        start    = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (900) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        ignoring = 1'b0;
        rst_n    = 1'b1;
        base = bra_rows(0) + ket_rows(0) + bra_rows(1) + ket_rows(1);
        run_quartet(2, base, 1'b0);

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
