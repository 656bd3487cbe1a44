module bank_gate (
    input  logic clk,
    input  logic bank_rst,
    input  logic xwake,
    input  logic scan_en,
    input  logic busy,
    output logic gated_clk,
    output logic bank_idle
);

    // one more edge after the last activity loads the idle flag
    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (bank_rst || xwake || busy || !bank_idle),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (bank_rst)
            bank_idle <= 1'b1;
        else
            bank_idle <= !busy;
    end

endmodule
