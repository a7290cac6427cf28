// ==========================================================================
// fakeram7_2048x39.v : simulation model, 2048x39 single-port SRAM
// ==========================================================================

module fakeram7_2048x39 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [10:0] addr_in,
    input  wire [38:0] wd_in,
    output reg  [38:0] rd_out
);

    reg [38:0] storage [0:2047];

    // read returns the row as it was before a write in the same cycle
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= storage[addr_in];
            if (we_in)
                storage[addr_in] <= wd_in;
        end
    end

endmodule
