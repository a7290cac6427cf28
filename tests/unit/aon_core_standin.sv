// ==========================================================================
// aon_core_standin.sv : behavioural switched datapath for the aon bench
// ==========================================================================

// While its reset is asserted the stand-in drives ones on every output, in
// place of the unknown outputs of an unpowered domain, so that a clamp that
// lets anything through is seen.

module eri_core #(
    parameter CONTRACTION_LANES = 2
) (
    input  wire         core_clk,
    input  wire         eri_rst_raw_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         qin_valid,
    input  wire         qin_last,
    input  wire [255:0] qin_data,
    output wire         qin_ready,
    output wire         iout_valid,
    output wire         iout_last,
    output wire [127:0] iout_data,
    input  wire         iout_ready,
    input  wire         xreq,
    input  wire         xwrite,
    input  wire [9:0]   xaddr,
    input  wire [31:0]  xwdata,
    output wire         xack,
    output wire [31:0]  xrdata,
    output wire         xerr,
    input  wire         stop_req,
    output wire         stop_ack
);

    // word addresses
    localparam [9:0] ADDR_CONFIG  = 10'h040;
    localparam [9:0] ADDR_CTRL    = 10'h041;
    localparam [9:0] ADDR_DELAY   = 10'h07C;
    localparam [9:0] ADDR_DRAIN   = 10'h07D;
    localparam [9:0] ADDR_RELEASE = 10'h07E;

    wire clk = core_clk;
    wire rst_n;

    reset_sync u_rst_sync (
        .clk       (clk),
        .rst_raw_n (eri_rst_raw_n),
        .rst_n     (rst_n)
    );

    // ======================================================================
    // Registers
    // ======================================================================

    reg [31:0] ctrl;
    reg [15:0] ack_delay;
    reg [15:0] drain_cycles;
    reg [15:0] release_cycles;

    // ======================================================================
    // Forwarded accesses
    // ======================================================================

    wire xreq_sync;
    reg  xreq_seen;

    sync_2ff u_xreq_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xreq),
        .q     (xreq_sync)
    );

    localparam [1:0] X_IDLE = 2'd0;
    localparam [1:0] X_BUSY = 2'd1;
    localparam [1:0] X_ACK  = 2'd2;

    reg [1:0]  xstate;
    reg [15:0] xcount;
    reg        held_write;
    reg [9:0]  held_addr;
    reg [31:0] held_wdata;
    reg        ack_q;
    reg [31:0] rdata_q;
    reg        err_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            xreq_seen      <= 1'b0;
            xstate         <= X_IDLE;
            xcount         <= 16'd0;
            ack_q          <= 1'b0;
            rdata_q        <= 32'd0;
            err_q          <= 1'b0;
            ctrl           <= 32'd0;
            ack_delay      <= 16'd2;
            drain_cycles   <= 16'd8;
            release_cycles <= 16'd0;
        end else begin
            xreq_seen <= xreq_sync;
            case (xstate)
                X_IDLE: begin
                    if (xreq_sync && !xreq_seen) begin
                        held_write <= xwrite;
                        held_addr  <= xaddr;
                        held_wdata <= xwdata;
                        xcount     <= 16'd0;
                        xstate     <= X_BUSY;
                    end
                end
                X_BUSY: begin
                    if (!xreq_sync) begin
                        // request withdrawn by an APB reset
                        xstate <= X_IDLE;
                    end else if (xcount >= ack_delay) begin
                        err_q        <= 1'b0;
                        rdata_q      <= 32'd0;
                        case (held_addr)
                            ADDR_CONFIG: begin
                                if (held_write)
                                    err_q <= 1'b1;
                                else
                                    rdata_q <= 32'h0000_0202;
                            end
                            ADDR_CTRL: begin
                                if (held_write)
                                    ctrl <= held_wdata;
                                else
                                    rdata_q <= ctrl;
                            end
                            ADDR_DELAY: begin
                                if (held_write)
                                    ack_delay <= held_wdata[15:0];
                                else
                                    rdata_q <= {16'd0, ack_delay};
                            end
                            ADDR_DRAIN: begin
                                if (held_write)
                                    drain_cycles <= held_wdata[15:0];
                                else
                                    rdata_q <= {16'd0, drain_cycles};
                            end
                            ADDR_RELEASE: begin
                                if (held_write)
                                    release_cycles <= held_wdata[15:0];
                                else
                                    rdata_q <= {16'd0, release_cycles};
                            end
                            default: begin
                                err_q <= 1'b1;
                            end
                        endcase
                        ack_q  <= 1'b1;
                        xstate <= X_ACK;
                    end else begin
                        xcount <= xcount + 16'd1;
                    end
                end
                default: begin
                    if (!xreq_sync) begin
                        ack_q  <= 1'b0;
                        xstate <= X_IDLE;
                    end
                end
            endcase
        end
    end

    // ======================================================================
    // Stop handshake
    // ======================================================================

    wire       stop_sync;
    reg        stop_ack_q;
    reg [15:0] stop_count;

    sync_2ff u_stop_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (stop_req),
        .q     (stop_sync)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            stop_ack_q <= 1'b0;
            stop_count <= 16'd0;
        end else if (stop_sync != stop_ack_q) begin
            if (stop_count >= (stop_sync ? drain_cycles : release_cycles)) begin
                stop_ack_q <= stop_sync;
                stop_count <= 16'd0;
            end else begin
                stop_count <= stop_count + 16'd1;
            end
        end else begin
            stop_count <= 16'd0;
        end
    end

    // ======================================================================
    // Streams and scan, a running pattern
    // ======================================================================

    reg [31:0] pattern;

    always @(posedge clk) begin
        if (!rst_n)
            pattern <= 32'h1357_9BDF;
        else
            pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
    end

    wire intake_open = !stop_sync;

    // ======================================================================
    // Outputs, all ones in reset
    // ======================================================================

    assign qin_ready  = rst_n ? (intake_open & pattern[2]) : 1'b1;
    assign iout_valid = rst_n ? (intake_open & pattern[0]) : 1'b1;
    assign iout_last  = rst_n ? (intake_open & pattern[1]) : 1'b1;
    assign iout_data  = rst_n ? {pattern, ~pattern, pattern ^ 32'hA5A5_5A5A, pattern + 32'd1} : {128{1'b1}};
    assign xack       = rst_n ? ack_q : 1'b1;
    assign xrdata     = rst_n ? rdata_q : 32'hFFFF_FFFF;
    assign xerr       = rst_n ? err_q : 1'b1;
    assign stop_ack   = rst_n ? stop_ack_q : 1'b1;
    assign scan_out   = rst_n ? (scan_in ^ pattern[7:0]) : 8'hFF;

endmodule
