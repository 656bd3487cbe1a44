module seq_order #(
    parameter int ENTRIES = 32
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic [4:0]              stop,

    input  logic [62:0]             cw_request,
    input  logic [62:0]             ccw_request,
    input  logic                    hash_sel,
    input  logic                    snoop_room,
    input  logic                    config_busy,
    input  logic                    quiet_hold,

    input  logic [3:0]              credit_valid,
    input  logic [3:0][4:0]         credit_entry,

    output logic                    take_cw,
    output logic                    take_ccw,
    output logic                    bounce_cw,
    output logic                    bounce_ccw,
    output logic                    order_valid,
    output logic                    config_valid,
    output logic                    config_write,
    output logic                    order_lane,
    output logic [1:0]              order_bank,
    output logic [4:0]              order_entry,
    output logic [1:0]              order_kind,
    output logic [39:0]             order_line,
    output logic [4:0]              order_source,
    output logic [7:0]              order_tag,
    output logic                    order_dir,
    output logic [5:0]              entry_limit,
    output logic                    all_free,
    output logic [3:0]              nearly_full
);

    function automatic logic [1:0] bank_hash(input logic [39:0] line, input logic fold);
        logic [1:0] folded;
        folded = '0;
        for (int i = 0; i < 20; i++) begin
            folded = folded ^ line[2*i +: 2];
        end
        return fold ? folded : line[1:0];
    endfunction

    logic [3:0][ENTRIES-1:0] free;
    logic [ENTRIES-1:0]      limit_mask;
    logic [3:0][ENTRIES-1:0] lowest;
    logic [3:0][4:0]         lowest_index;
    logic [3:0]              any_free;
    logic [3:0]              two_usable;
    logic [3:0]              credit_usable;
    logic [3:0]              bank_ready;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            limit_mask[e] = 6'(e) < entry_limit;
        end
    end

    // lowest free entry per bank, which is also the lowest below the limit
    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [ENTRIES-1:0] first;
        logic [4:0]         index;

        always_comb begin
            logic below;
            below = 1'b0;
            for (int e = 0; e < ENTRIES; e++) begin
                first[e] = free[b][e] && !below;
                below = below || free[b][e];
            end
        end

        // index by a tree of halves, which keeps it shallow for the limit compare
        always_comb begin
            logic [31:0]      found;
            logic [31:0][4:0] position;
            found = 32'(free[b]);
            position = '0;
            for (int level = 0; level < 5; level++) begin
                for (int node = 0; node < 16; node++) begin
                    if (node < (16 >> level)) begin
                        position[node] = found[2*node] ? position[2*node] : (position[2*node+1] | (5'd1 << level));
                        found[node] = found[2*node] || found[2*node+1];
                    end
                end
            end
            index = position[0];
        end

        assign lowest[b] = first;
        assign lowest_index[b] = index;
        assign any_free[b] = |free[b];
        assign two_usable[b] = |(free[b] & ~first & limit_mask);
        assign credit_usable[b] = credit_valid[b] && 6'(credit_entry[b]) < entry_limit;
    end

    // candidates in both lanes
    logic [1:0][62:0] lane_request;
    logic [1:0]       candidate;
    logic [1:0]       is_request;
    logic [1:0]       eligible;
    logic [1:0][1:0]  lane_bank;
    logic [1:0][5:0]  new_limit;
    logic [1:0]       limit_write;
    logic [1:0][3:0]  limit_ready;
    logic             priority_ccw;

    assign lane_request = {ccw_request, cw_request};

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic        valid;
        logic [3:0]  kind;
        logic [4:0]  dest;
        logic [39:0] line;

        assign {valid, kind, dest} = lane_request[lane][62:53];
        assign line = lane_request[lane][39:0];
        assign candidate[lane] = valid && dest == stop && kind >= 4'd1 && kind <= 4'd6;
        assign is_request[lane] = kind <= 4'd4;
        assign lane_bank[lane] = bank_hash(line, hash_sel);
        assign eligible[lane] = candidate[lane] && (is_request[lane] ? bank_ready[lane_bank[lane]] && snoop_room && !quiet_hold : !config_busy);

        // ENTRY_LIMIT write and the readiness it leaves, decoded ahead of the choice
        assign new_limit[lane] = line[13:8];
        assign limit_write[lane] = kind == 4'd5 && line[7:0] == 8'd5 && new_limit[lane] >= 6'd1 && new_limit[lane] <= 6'(ENTRIES);
        for (genvar b = 0; b < 4; b++) begin : g_ready
            assign limit_ready[lane][b] = (any_free[b] && 6'(lowest_index[b]) < new_limit[lane]) || (credit_valid[b] && 6'(credit_entry[b]) < new_limit[lane]);
        end
    end

    // the lane that lost the last choice between two candidates wins the next
    assign take_cw = eligible[0] && !(priority_ccw && eligible[1]);
    assign take_ccw = eligible[1] && !(!priority_ccw && eligible[0]);
    assign bounce_cw = candidate[0] && !take_cw;
    assign bounce_ccw = candidate[1] && !take_ccw;

    always_ff @(posedge clk) begin
        if (rst) begin
            priority_ccw <= 1'b0;
        end else if (candidate == 2'b11 && (take_cw || take_ccw)) begin
            priority_ccw <= take_cw;
        end
    end

    // ordered request
    logic [3:0]  selected_kind;
    logic [52:0] selected_fields;
    logic [5:0]  distance;

    assign order_lane = take_ccw;
    assign selected_kind = take_ccw ? ccw_request[61:58] : cw_request[61:58];
    assign selected_fields = take_ccw ? ccw_request[52:0] : cw_request[52:0];
    assign order_valid = (take_cw && is_request[0]) || (take_ccw && is_request[1]);
    assign config_valid = (take_cw && !is_request[0]) || (take_ccw && !is_request[1]);
    assign config_write = selected_kind == 4'd5;
    assign order_bank = take_ccw ? lane_bank[1] : lane_bank[0];
    assign order_entry = lowest_index[order_bank];
    assign order_kind = 2'(selected_kind - 4'd1);
    assign order_source = selected_fields[52:48];
    assign order_tag = selected_fields[47:40];
    assign order_line = selected_fields[39:0];

    // reply direction of the requester
    assign distance = (order_source >= stop) ? 6'(order_source) - 6'(stop) : 6'(order_source) + 6'd24 - 6'(stop);
    assign order_dir = distance >= 6'd12;

    // free vectors, with a ready bit per bank kept equal to |(free & limit_mask)
    logic [3:0] allocate;
    logic       limit_taken;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            allocate[b] = (take_cw && is_request[0] && lane_bank[0] == 2'(b)) || (take_ccw && is_request[1] && lane_bank[1] == 2'(b));
        end
    end

    assign limit_taken = (take_cw && limit_write[0]) || (take_ccw && limit_write[1]);

    always_ff @(posedge clk) begin
        if (rst) begin
            free <= '1;
            bank_ready <= '1;
            entry_limit <= 6'(ENTRIES);
        end else begin
            for (int b = 0; b < 4; b++) begin
                free[b] <= (free[b] & ~({ENTRIES{allocate[b]}} & lowest[b])) | ({ENTRIES{credit_valid[b]}} & (ENTRIES'(1) << credit_entry[b]));
            end
            if (limit_taken) begin
                bank_ready <= take_ccw ? limit_ready[1] : limit_ready[0];
                entry_limit <= take_ccw ? new_limit[1] : new_limit[0];
            end else begin
                bank_ready <= credit_usable | (allocate & two_usable) | (~allocate & bank_ready);
            end
        end
    end

    assign all_free = &free;

    // banks with few usable entries left, whose beats the data-slot arbitration serves first
    localparam int FEW_FREE = 8;

    always_ff @(posedge clk) begin
        if (rst) begin
            nearly_full <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                logic [ENTRIES-1:0] bank_free;
                logic [5:0]         usable;
                // copied out because Icarus cannot select a bit of a packed row chosen by a variable
                bank_free = free[b];
                usable = '0;
                for (int e = 0; e < ENTRIES; e++)
                    usable = usable + 6'(bank_free[e] && limit_mask[e]);
                nearly_full[b] <= usable <= 6'(FEW_FREE);
            end
        end
    end

endmodule
