module sram_hdr_32x46 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [4:0]  read_addr,
    output logic [45:0] rdata,
    input  logic        write_enable,
    input  logic [4:0]  write_addr,
    input  logic [45:0] wdata
);

    fakeregfile_32x46 u_macro (
        .rclk     (clk),
        .wclk     (clk),
        .ren_in   (read_enable),
        .raddr_in (read_addr),
        .rdata_out(rdata),
        .wen_in   (write_enable),
        .waddr_in (write_addr),
        .wdata_in (wdata),
        .wmask_in ({46{1'b1}})
    );

endmodule
