module xbar_ctl (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,

    input  logic              order_valid,
    input  logic [1:0]        order_bank,
    input  logic [4:0]        order_entry,
    input  logic [1:0]        order_kind,
    input  logic [39:0]       order_line,
    input  logic [4:0]        order_source,
    input  logic [7:0]        order_tag,
    input  logic              order_dir,

    input  logic              cw_train_valid,
    input  logic [1:0]        cw_train_bank,
    input  logic [4:0]        cw_train_entry,
    input  logic [23:0]       cw_train_codes,
    input  logic              ccw_train_valid,
    input  logic [1:0]        ccw_train_bank,
    input  logic [4:0]        ccw_train_entry,
    input  logic [23:0]       ccw_train_codes,

    input  logic [3:0]        cw_beat_want,
    input  logic [4:0]        cw_beat_entry,
    input  logic              cw_beat_number,
    input  logic [1:0]        cw_beat_kind,
    input  logic [255:0]      cw_west_data,
    input  logic [255:0]      cw_east_data,
    input  logic [3:0]        cw_next_want,
    output logic [3:0]        cw_next_take,
    input  logic [3:0]        ccw_beat_want,
    input  logic [4:0]        ccw_beat_entry,
    input  logic              ccw_beat_number,
    input  logic [1:0]        ccw_beat_kind,
    input  logic [255:0]      ccw_west_data,
    input  logic [255:0]      ccw_east_data,
    input  logic [3:0]        ccw_next_want,
    output logic [3:0]        ccw_next_take,

    input  logic              cw_first_free,
    input  logic              cw_second_free,
    input  logic              ccw_first_free,
    input  logic              ccw_second_free,
    input  logic [3:0]        xdout_valid,
    input  logic [3:0]        xdout_dir,
    input  logic [3:0]        nearly_full,
    output logic [3:0]        cw_grant,
    output logic [3:0]        ccw_grant,
    output logic [3:0]        xdout_ready,

    input  logic [3:0]        xcred_valid,
    input  logic [3:0][4:0]   xcred_entry,
    output logic [3:0]        credit_valid,
    output logic [3:0][4:0]   credit_entry,

    output logic [3:0]        xwake,
    output logic [3:0]        xreq_valid,
    output logic [4:0]        xreq_entry,
    output logic [1:0]        xreq_kind,
    output logic [39:0]       xreq_line,
    output logic [4:0]        xreq_source,
    output logic [7:0]        xreq_tag,
    output logic              xreq_dir,
    output logic [3:0]        xrsp_cw_valid,
    output logic [4:0]        xrsp_cw_entry,
    output logic [23:0]       xrsp_cw_codes,
    output logic [3:0]        xrsp_ccw_valid,
    output logic [4:0]        xrsp_ccw_entry,
    output logic [23:0]       xrsp_ccw_codes,
    output logic [3:0]        xdin_valid,
    output logic [3:0][4:0]   xdin_entry,
    output logic [3:0]        xdin_beat,
    output logic [3:0][1:0]   xdin_kind,
    output logic [3:0][255:0] xdin_data,

    output logic              busy
);

    // credits go straight to the sequencer for the two-cycle credit return
    assign credit_valid = xcred_valid;
    assign credit_entry = xcred_entry;

    // data-slot insertion in three classes, nearly full banks of either tap, the lane's first tap and the rest,
    // each in turn.
    // the second tap also refills the slots whose beat it takes, so a slot free at both taps goes to the first.
    // ahead[o][b] says that bank o goes before bank b.
    function automatic logic [3:0][3:0] precedence(input logic [3:0] nearly_full, input logic [3:0] first_tap,
                                                   input logic [3:0] turn);
        logic [3:0][3:0] ahead;
        logic [3:0]      row;
        logic [1:0]      other;
        logic [1:0]      step;
        logic            rotation_first;

        // yosys read the wrapped index as a cast of the int sum and lost two grants, so the sums stay two bits wide
        ahead = '0;
        for (int b = 0; b < 4; b++) begin
            for (int distance = 1; distance < 4; distance++) begin
                other = b[1:0] + 2'(distance);
                rotation_first = 1'b0;
                for (int k = 1; k <= distance; k++) begin
                    step = b[1:0] + 2'(k);
                    rotation_first = rotation_first || turn[step];
                end
                // the row is copied out because Icarus cannot assign a bit of a packed row chosen by a variable
                row = ahead[other];
                if (nearly_full[other] != nearly_full[b])
                    row[b] = nearly_full[other];
                else if (!nearly_full[b] && first_tap[other] != first_tap[b])
                    row[b] = first_tap[other];
                else
                    row[b] = rotation_first;
                ahead[other] = row;
            end
        end
        return ahead;
    endfunction

    function automatic logic [3:0] arbitrate(input logic [3:0] wanted, input logic [3:0][3:0] ahead);
        logic [3:0] grant;

        for (int b = 0; b < 4; b++)
            grant[b] = wanted[b] && !(|(wanted & {ahead[3][b], ahead[2][b], ahead[1][b], ahead[0][b]}));
        return grant;
    endfunction

    // the cw lane meets the west banks (0, 2) first, the ccw lane the east banks (1, 3).
    // xdout_ready is taken from the grants here, ahead of the select loads of the lanes' tap muxes.
    localparam logic [3:0] CW_FIRST_TAP = 4'b0101;
    localparam logic [3:0] CCW_FIRST_TAP = 4'b1010;

    logic [3:0]      cw_open;
    logic [3:0]      ccw_open;
    logic [3:0]      cw_turn;
    logic [3:0]      ccw_turn;
    logic [3:0]      cw_turn_next;
    logic [3:0]      ccw_turn_next;
    logic [3:0][3:0] cw_ahead;
    logic [3:0][3:0] ccw_ahead;

    // banks that may fill the slot, from the lanes' registered free bits
    assign cw_open = {4{cw_first_free}} | ({4{cw_second_free}} & ~CW_FIRST_TAP);
    assign ccw_open = {4{ccw_first_free}} | ({4{ccw_second_free}} & ~CCW_FIRST_TAP);

    assign cw_grant = arbitrate(xdout_valid & ~xdout_dir & cw_open, cw_ahead);
    assign ccw_grant = arbitrate(xdout_valid & xdout_dir & ccw_open, ccw_ahead);

    // the order for the next cycle is registered, so that the grants see flops only. It is worked out
    // ahead for every bank that may be granted, and the grant only selects it, which keeps the
    // precedence logic off the path from xdout_valid to xdout_ready.
    function automatic logic [3:0][3:0] next_order(input logic [3:0] grant, input logic [3:0] nearly_full,
                                                   input logic [3:0] first_tap, input logic [3:0] turn);
        logic [3:0][3:0] order;

        order = |grant ? '0 : precedence(nearly_full, first_tap, turn);
        for (int g = 0; g < 4; g++) begin
            if (grant[g])
                order = order | precedence(nearly_full, first_tap, 4'(1 << ((g + 1) % 4)));
        end
        return order;
    endfunction

    assign cw_turn_next = |cw_grant ? {cw_grant[2:0], cw_grant[3]} : cw_turn;
    assign ccw_turn_next = |ccw_grant ? {ccw_grant[2:0], ccw_grant[3]} : ccw_turn;

    always_ff @(posedge clk) begin
        if (rst) begin
            cw_turn <= 4'b0001;
            ccw_turn <= 4'b0001;
            cw_ahead <= precedence('0, CW_FIRST_TAP, 4'b0001);
            ccw_ahead <= precedence('0, CCW_FIRST_TAP, 4'b0001);
        end else begin
            cw_turn <= cw_turn_next;
            ccw_turn <= ccw_turn_next;
            cw_ahead <= next_order(cw_grant, nearly_full, CW_FIRST_TAP, cw_turn);
            ccw_ahead <= next_order(ccw_grant, nearly_full, CCW_FIRST_TAP, ccw_turn);
        end
    end

    assign xdout_ready = cw_grant | ccw_grant;

    // one beat per bank per cycle, the loser of the last conflict wins the next.
    // the takes are decided for the beats at the lanes' input pins, where the lanes register their free bits.
    logic [3:0] beat_priority_ccw;
    logic [3:0] next_priority_ccw;
    logic [3:0] cw_beat_take;
    logic [3:0] ccw_beat_take;

    assign next_priority_ccw = beat_priority_ccw ^ (cw_beat_want & ccw_beat_want);
    assign cw_next_take = cw_next_want & (~ccw_next_want | ~next_priority_ccw);
    assign ccw_next_take = ccw_next_want & (~cw_next_want | next_priority_ccw);

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_priority_ccw <= '0;
            cw_beat_take <= '0;
            ccw_beat_take <= '0;
        end else begin
            beat_priority_ccw <= next_priority_ccw;
            cw_beat_take <= cw_next_take;
            ccw_beat_take <= ccw_next_take;
        end
    end

    // per-bank valid and wake
    logic [3:0] request_next;
    logic [3:0] cw_train_next;
    logic [3:0] ccw_train_next;
    logic [3:0] beat_next;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            request_next[b] = order_valid && order_bank == 2'(b);
            cw_train_next[b] = cw_train_valid && cw_train_bank == 2'(b);
            ccw_train_next[b] = ccw_train_valid && ccw_train_bank == 2'(b);
        end
    end

    assign beat_next = cw_beat_take | ccw_beat_take;

    always_ff @(posedge clk) begin
        if (rst) begin
            xwake <= '0;
            xreq_valid <= '0;
            xrsp_cw_valid <= '0;
            xrsp_ccw_valid <= '0;
            xdin_valid <= '0;
        end else begin
            xwake <= request_next | cw_train_next | ccw_train_next | beat_next;
            xreq_valid <= request_next;
            xrsp_cw_valid <= cw_train_next;
            xrsp_ccw_valid <= ccw_train_next;
            xdin_valid <= beat_next;
        end
    end

    assign busy = |xwake;

    // request fields, shared by the four banks
    logic request_clk;

    clock_gate u_request_gate (
        .clk        (clk),
        .enable     (order_valid),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
        xreq_entry <= order_entry;
        xreq_kind <= order_kind;
        xreq_line <= order_line;
        xreq_source <= order_source;
        xreq_tag <= order_tag;
        xreq_dir <= order_dir;
    end

    // the cw snoop's train comes back in the ccw lane
    logic cw_train_clk;
    logic ccw_train_clk;

    clock_gate u_cw_train_gate (
        .clk        (clk),
        .enable     (cw_train_valid),
        .test_enable(scan_en),
        .gated_clk  (cw_train_clk)
    );

    clock_gate u_ccw_train_gate (
        .clk        (clk),
        .enable     (ccw_train_valid),
        .test_enable(scan_en),
        .gated_clk  (ccw_train_clk)
    );

    always_ff @(posedge cw_train_clk) begin
        xrsp_cw_entry <= cw_train_entry;
        xrsp_cw_codes <= cw_train_codes;
    end

    always_ff @(posedge ccw_train_clk) begin
        xrsp_ccw_entry <= ccw_train_entry;
        xrsp_ccw_codes <= ccw_train_codes;
    end

    // beats, taken at the west tap for banks 0 and 2 and at the east tap for 1 and 3
    for (genvar b = 0; b < 4; b++) begin : g_beat
        logic         beat_clk;
        logic [255:0] cw_tap_data;
        logic [255:0] ccw_tap_data;
        logic [4:0]   entry_q;
        logic         beat_q;
        logic [1:0]   kind_q;
        logic [255:0] data_q;

        assign cw_tap_data = (b % 2 == 0) ? cw_west_data : cw_east_data;
        assign ccw_tap_data = (b % 2 == 0) ? ccw_west_data : ccw_east_data;

        clock_gate u_gate (
            .clk        (clk),
            .enable     (beat_next[b]),
            .test_enable(scan_en),
            .gated_clk  (beat_clk)
        );

        always_ff @(posedge beat_clk) begin
            entry_q <= ccw_beat_take[b] ? ccw_beat_entry : cw_beat_entry;
            beat_q <= ccw_beat_take[b] ? ccw_beat_number : cw_beat_number;
            kind_q <= ccw_beat_take[b] ? ccw_beat_kind : cw_beat_kind;
            data_q <= ccw_beat_take[b] ? ccw_tap_data : cw_tap_data;
        end

        assign xdin_entry[b] = entry_q;
        assign xdin_beat[b] = beat_q;
        assign xdin_kind[b] = kind_q;
        assign xdin_data[b] = data_q;
    end

endmodule
