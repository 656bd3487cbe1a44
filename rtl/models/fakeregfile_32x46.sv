// behavioural model of the kit's 32x46 two-port macro; the kit's model has no power pins and ORs writes
module fakeregfile_32x46 (
    output logic [45:0] rdata_out,
    input  logic [4:0]  raddr_in,
    input  logic        ren_in,
    input  logic [45:0] wdata_in,
    input  logic [4:0]  waddr_in,
    input  logic        wen_in,
    input  logic [45:0] wmask_in,
    input  logic        rclk,
    input  logic        wclk
);

    logic [45:0] mem [0:31];

    always_ff @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end

    // a read in the cycle of a write to the same row returns the old row
    always_ff @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

endmodule
