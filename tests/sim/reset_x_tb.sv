`timescale 1ns/1ps

module reset_x_tb;

    localparam int RESET_CYCLES = 320;
    localparam int CHECK_CYCLES = 256;
    localparam int CONTROLS = 11;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5555 clk = !clk;

    // empty slots with rsv on every fourth; the fields that a valid bit
    // qualifies are unknown, so that no control output can depend on them
    logic [79:0]  cw_in_req;
    logic [79:0]  ccw_in_req;
    logic [22:0]  cw_in_dhdr;
    logic [22:0]  ccw_in_dhdr;
    logic [1:0]   slot = 2'd0;

    always @(posedge clk)
        slot <= slot + 2'd1;

    assign cw_in_req = {1'b0, 62'bx, slot == 2'd0, 16'bx};
    assign ccw_in_req = {1'b0, 62'bx, slot == 2'd2, 16'bx};
    assign cw_in_dhdr = {1'b0, 22'bx};
    assign ccw_in_dhdr = {1'b0, 22'bx};

    wire [9:0]   scan_out;
    wire         pwr_idle;
    wire [79:0]  cw_out_req;
    wire [23:0]  cw_out_rsp;
    wire [255:0] cw_out_data;
    wire [22:0]  cw_out_dhdr;
    wire [79:0]  ccw_out_req;
    wire [23:0]  ccw_out_rsp;
    wire [255:0] ccw_out_data;
    wire [22:0]  ccw_out_dhdr;
    wire [5:0]   cw_out_claim;
    wire [5:0]   ccw_out_claim;

    porlock_ha dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .stop_id          (5'd7),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (10'bx),
        .scan_out         (scan_out),
        .pwr_idle         (pwr_idle),
        .ring_cw_in_req   (cw_in_req),
        .ring_cw_in_rsp   (24'd0),
        .ring_cw_in_rsp_claim (6'd0),
        .ring_cw_out_rsp_claim(cw_out_claim),
        .ring_cw_in_data  (256'bx),
        .ring_cw_in_dhdr  (cw_in_dhdr),
        .ring_cw_out_req  (cw_out_req),
        .ring_cw_out_rsp  (cw_out_rsp),
        .ring_cw_out_data (cw_out_data),
        .ring_cw_out_dhdr (cw_out_dhdr),
        .ring_ccw_in_req  (ccw_in_req),
        .ring_ccw_in_rsp  (24'd0),
        .ring_ccw_in_rsp_claim (6'd0),
        .ring_ccw_out_rsp_claim(ccw_out_claim),
        .ring_ccw_in_data (256'bx),
        .ring_ccw_in_dhdr (ccw_in_dhdr),
        .ring_ccw_out_req (ccw_out_req),
        .ring_ccw_out_rsp (ccw_out_rsp),
        .ring_ccw_out_data(ccw_out_data),
        .ring_ccw_out_dhdr(ccw_out_dhdr)
    );

    // control outputs
    string              names [CONTROLS];
    logic [CONTROLS-1:0] unknown;
    int                 first_seen [CONTROLS];
    int                 cycles_unknown [CONTROLS];

    initial begin
        names[0] = "pwr_idle";
        names[1] = "ring_cw_out_req[79] (valid)";
        names[2] = "ring_cw_out_req[16] (rsv)";
        names[3] = "ring_cw_out_rsp[23:0]";
        names[4] = "ring_cw_out_dhdr[22] (valid)";
        names[5] = "ring_ccw_out_req[79] (valid)";
        names[6] = "ring_ccw_out_req[16] (rsv)";
        names[7] = "ring_ccw_out_rsp[23:0]";
        names[8] = "ring_ccw_out_dhdr[22] (valid)";
        names[9] = "ring_cw_out_rsp_claim[5:0]";
        names[10] = "ring_ccw_out_rsp_claim[5:0]";
    end

    assign unknown[0] = $isunknown(pwr_idle);
    assign unknown[1] = $isunknown(cw_out_req[79]);
    assign unknown[2] = $isunknown(cw_out_req[16]);
    assign unknown[3] = $isunknown(cw_out_rsp);
    assign unknown[4] = $isunknown(cw_out_dhdr[22]);
    assign unknown[5] = $isunknown(ccw_out_req[79]);
    assign unknown[6] = $isunknown(ccw_out_req[16]);
    assign unknown[7] = $isunknown(ccw_out_rsp);
    assign unknown[8] = $isunknown(ccw_out_dhdr[22]);
    assign unknown[9] = $isunknown(cw_out_claim);
    assign unknown[10] = $isunknown(ccw_out_claim);

    int cycle;
    int failed;
    int scan_out_unknown;

    initial begin
        for (int i = 0; i < CONTROLS; i++) begin
            first_seen[i] = -1;
            cycles_unknown[i] = 0;
        end
        scan_out_unknown = 0;

        // the specification's minimum reset length
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1 rst_n = 1'b1;

        // from the first edge with rst_n high, sampled on each falling edge
        for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge clk);
            for (int i = 0; i < CONTROLS; i++) begin
                if (unknown[i]) begin
                    if (first_seen[i] < 0)
                        first_seen[i] = cycle;
                    cycles_unknown[i]++;
                end
            end
            if ($isunknown(scan_out))
                scan_out_unknown++;
        end

        failed = 0;
        for (int i = 0; i < CONTROLS; i++) begin
            if (cycles_unknown[i] == 0) begin
                $display("%-32s known in all %0d cycles", names[i], CHECK_CYCLES);
            end else begin
                $display("%-32s FAIL, unknown in %0d cycles from cycle %0d", names[i], cycles_unknown[i], first_seen[i]);
                failed++;
            end
        end
        $display("%-32s unknown in %0d of %0d cycles, not counted", "scan_out[9:0]", scan_out_unknown, CHECK_CYCLES);
        $display("at the end pwr_idle %b, scan_out %b", pwr_idle, scan_out);

        if (failed != 0)
            $display("reset x check: FAIL");
        else
            $display("reset x check: PASS");
        $finish;
    end

endmodule
