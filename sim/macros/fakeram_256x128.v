// ==========================================================================
// fakeram_256x128.v : simulation model, 256x128 single-port SRAM
// ==========================================================================

module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] storage [0:255];

    // read returns the row as it was before a write in the same cycle
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= storage[addr_in];
            if (we_in)
                storage[addr_in] <= wd_in;
        end
    end

endmodule
