// ==========================================================================
// fakeregfile_128x64.v : simulation model, 128x64 1R1W register file
// ==========================================================================

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] storage [0:127];

    // read port
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= storage[raddr_in];
    end

    // write port, a mask bit of one writes that bit
    always @(posedge wclk) begin
        if (wen_in)
            storage[waddr_in] <= (storage[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
