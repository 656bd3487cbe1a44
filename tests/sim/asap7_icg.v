// the kit's liberty gives its clock gates no function, so they get this model,
// renamed once for every size and Vt
module asap7_icg (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable;

    // latch open while the clock is low
    always @*
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;

endmodule
