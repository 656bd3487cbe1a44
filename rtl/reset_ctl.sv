module reset_ctl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_mode,
    output logic       spine_rst,
    output logic [3:0] bank_rst
);

    logic       rst_n_sync;
    logic       spine_rst_q;
    logic [3:0] bank_rst_q;

    sync_2ff u_sync (
        .clk(clk),
        .d  (rst_n),
        .q  (rst_n_sync)
    );

    always_ff @(posedge clk) begin
        spine_rst_q <= !rst_n_sync;
        bank_rst_q <= {4{!rst_n_sync}};
    end

    // scan test drives the reset from the pin
    assign spine_rst = scan_mode ? !rst_n : spine_rst_q;
    assign bank_rst = scan_mode ? {4{!rst_n}} : bank_rst_q;

endmodule
