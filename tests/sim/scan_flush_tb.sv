`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_BANK
    localparam int CHAINS = 2;
`else
    localparam int CHAINS = 10;
`endif
    localparam int CHECKED_BITS = 512;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // shift mode, 10 ns
    always #5 clk = !clk;

`ifdef SCAN_BANK
    ha_bank dut (
        .clk           (clk),
        .bank_rst      (1'b0),
        .xwake         (1'b0),
        .xreq_valid    (1'b0),
        .xreq_entry    (5'd0),
        .xreq_kind     (2'd0),
        .xreq_line     (40'd0),
        .xreq_source   (5'd0),
        .xreq_tag      (8'd0),
        .xreq_dir      (1'b0),
        .xrsp_cw_valid (1'b0),
        .xrsp_cw_entry (5'd0),
        .xrsp_cw_codes (24'd0),
        .xrsp_ccw_valid(1'b0),
        .xrsp_ccw_entry(5'd0),
        .xrsp_ccw_codes(24'd0),
        .xdin_valid    (1'b0),
        .xdin_entry    (5'd0),
        .xdin_beat     (1'b0),
        .xdin_kind     (2'd0),
        .xdin_data     (256'd0),
        .xdout_ready   (1'b0),
        .cfg_stop_id   (5'd0),
        .cfg_mem_stop  (5'd0),
        .cfg_mem_dir   (1'b0),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    porlock_ha dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .stop_id         (5'd0),
        .scan_en         (1'b1),
        .scan_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .ring_cw_in_req  (80'd0),
        .ring_cw_in_rsp  (24'd0),
        .ring_cw_in_data (256'd0),
        .ring_cw_in_dhdr (23'd0),
        .ring_ccw_in_req (80'd0),
        .ring_ccw_in_rsp (24'd0),
        .ring_ccw_in_data(256'd0),
        .ring_ccw_in_dhdr(23'd0)
    );
`endif

    // counts taken from the netlist by the make recipe
    int scan_flops;
    int plain_flops;
    int max_cycles;

    // pattern and length of each chain, with the streams in and out kept flat
    // (chain c from c * max_cycles)
    logic [31:0] lfsr [CHAINS];
    int          length [CHAINS];
    logic        shifted [];
    logic        observed [];

    function automatic logic [31:0] lfsr_step(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    // a chain of length n shows after n + k shifts the bit shifted in at k,
    // inverted once per flop because SDFH has only QN
    function automatic bit pattern_at(int chain, int candidate);
        int base;
        base = chain * max_cycles;
        for (int k = 0; k < CHECKED_BITS; k++) begin
            if (observed[base + candidate + k] !== (shifted[base + k] ^ (candidate % 2 == 1)))
                return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic bit all_found();
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] == 0)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    int cycle;
    int total;
    int failed;

    initial begin
        if (!$value$plusargs("scan_flops=%d", scan_flops) || !$value$plusargs("plain_flops=%d", plain_flops) || scan_flops < CHAINS) begin
            $display("scan flush: FAIL, +scan_flops (at least one flop a chain) and +plain_flops must be given");
            $finish;
        end
        max_cycles = scan_flops + CHECKED_BITS + 16;
        shifted = new[CHAINS * max_cycles];
        observed = new[CHAINS * max_cycles];

        for (int c = 0; c < CHAINS; c++) begin
            lfsr[c] = 32'h1234_5678 + 32'(c) * 32'h0101_0101;
            length[c] = 0;
        end

        // the chain's length is the shortest at which the pattern's first
        // CHECKED_BITS bits come out
        cycle = 0;
        while (cycle < max_cycles - 1 && !all_found()) begin
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = lfsr[c][0];
                shifted[c * max_cycles + cycle] = lfsr[c][0];
                lfsr[c] = lfsr_step(lfsr[c]);
            end
            @(posedge clk);
            @(negedge clk);
            cycle++;

            for (int c = 0; c < CHAINS; c++) begin
                observed[c * max_cycles + cycle] = scan_out[c];
                if (length[c] == 0 && cycle >= CHECKED_BITS && pattern_at(c, cycle - CHECKED_BITS + 1))
                    length[c] = cycle - CHECKED_BITS + 1;
            end
        end

        // verdict per chain
        total = 0;
        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] == 0) begin
                $display("chain %0d: FAIL, the pattern did not come out within %0d shifts", c, cycle);
                failed++;
            end else begin
                $display("chain %0d: pass, length %0d, %0d bits compared", c, length[c], CHECKED_BITS);
            end
            total += length[c];
        end

        // every flop must sit on one of the chains
        $display("scan flops %0d in the netlist, %0d on the chains, %0d flops without scan", scan_flops, total, plain_flops);
        if (total != scan_flops || plain_flops != 0)
            failed++;

        $display("shift cycles %0d", cycle);
        if (failed != 0)
            $display("scan flush: FAIL");
        else
            $display("scan flush: PASS");
        $finish;
    end

endmodule
