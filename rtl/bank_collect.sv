module bank_collect #(
    parameter int ENTRIES = 32
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic [ENTRIES-1:0]      arrive,
    input  logic [4:0]              arrive_source,
    input  logic                    arrive_direction,
    input  logic [4:0]              stop_id,
    input  logic                    cw_valid,
    input  logic [4:0]              cw_entry,
    input  logic [23:0]             cw_codes,
    input  logic                    ccw_valid,
    input  logic [4:0]              ccw_entry,
    input  logic [23:0]             ccw_codes,
    input  logic [ENTRIES-1:0]      live,
    input  logic [ENTRIES-1:0]      write_back,
    output logic [ENTRIES-1:0]      determined,
    output logic [ENTRIES-1:0]      owner_named,
    output logic [ENTRIES-1:0][1:0] requester_code,
    output logic                    stray,
    output logic                    protocol_error
);

    localparam logic [1:0] OWNER = 2'd2;

    logic [ENTRIES-1:0]      cw_done;
    logic [ENTRIES-1:0]      ccw_done;
    logic [ENTRIES-1:0][3:0] field_index;
    logic [ENTRIES-1:0]      field_ccw;

    // requester field from the home stop
    logic [5:0] difference;
    logic [4:0] distance;
    logic [3:0] field;

    assign difference = {1'b0, arrive_source} - {1'b0, stop_id};
    assign distance = difference[5] ? difference[4:0] + 5'd24 : difference[4:0];
    assign field = arrive_direction ? 4'(5'd23 - distance) : distance[3:0];

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (arrive[i]) begin
                field_index[i] <= field;
                field_ccw[i] <= arrive_direction;
            end
        end
    end

    // train reduction, index 0 cw and 1 ccw
    logic [1:0]       train_valid;
    logic [1:0][4:0]  train_entry;
    logic [1:0][23:0] train_codes;
    logic [1:0]       train_live;
    logic [1:0]       train_named;
    logic [1:0]       train_any;
    logic [1:0]       train_two;
    logic [1:0]       train_bad;
    logic [1:0]       train_held;
    logic [1:0]       train_write_back;
    logic [1:0]       train_requester;
    logic [1:0][1:0]  train_code;

    assign train_valid = {ccw_valid, cw_valid};
    assign train_entry = {ccw_entry, cw_entry};
    assign train_codes = {ccw_codes, cw_codes};

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            logic       entry_write_back;
            logic [3:0] entry_field;
            logic       entry_ccw;
            logic [1:0] entry_code;
            logic [23:0] codes;
            logic [1:0] code;

            train_live[d] = 1'b0;
            train_held[d] = 1'b0;
            entry_write_back = 1'b0;
            entry_field = '0;
            entry_ccw = 1'b0;
            entry_code = '0;
            for (int i = 0; i < ENTRIES; i++) begin
                if (train_entry[d] == 5'(i)) begin
                    train_live[d] = live[i];
                    train_held[d] = owner_named[i];
                    entry_write_back = write_back[i];
                    entry_field = field_index[i];
                    entry_ccw = field_ccw[i];
                    entry_code = requester_code[i];
                end
            end

            // the writer's own owner code counts toward two owners
            train_held[d] = train_held[d] || (entry_write_back && entry_code == OWNER);
            train_write_back[d] = entry_write_back;
            train_requester[d] = entry_ccw == d[0];

            train_named[d] = 1'b0;
            train_any[d] = 1'b0;
            train_two[d] = 1'b0;
            train_bad[d] = 1'b0;
            train_code[d] = '0;
            codes = train_codes[d];
            for (int k = 0; k < 12; k++) begin
                code = codes[2*k +: 2];
                if (code == OWNER) begin
                    train_two[d] = train_two[d] || train_any[d];
                    train_any[d] = 1'b1;
                    if (!(entry_write_back && train_requester[d] && entry_field == 4'(k)))
                        train_named[d] = 1'b1;
                end
                if (code == 2'd3)
                    train_bad[d] = 1'b1;
                if (entry_field == 4'(k) && code != 2'd3)
                    train_code[d] = code;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            cw_done <= '0;
            ccw_done <= '0;
            owner_named <= '0;
            requester_code <= '0;
        end
        else begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (arrive[i]) begin
                    cw_done[i] <= 1'b0;
                    ccw_done[i] <= 1'b0;
                    owner_named[i] <= 1'b0;
                    requester_code[i] <= '0;
                end
                else begin
                    if (cw_valid && cw_entry == 5'(i))
                        cw_done[i] <= 1'b1;
                    if (ccw_valid && ccw_entry == 5'(i))
                        ccw_done[i] <= 1'b1;
                    for (int d = 0; d < 2; d++) begin
                        if (train_valid[d] && train_entry[d] == 5'(i)) begin
                            if (train_named[d] && !train_write_back[d])
                                owner_named[i] <= 1'b1;
                            if (train_requester[d])
                                requester_code[i] <= train_code[d];
                        end
                    end
                end
            end
        end
    end

    assign determined = cw_done & ccw_done;

    // errors. only the writer may answer a write-back's snoop with OWNER.
    logic [1:0] train_error;
    logic       both_owners;

    assign train_error = train_valid & train_live & (train_bad | train_two | (train_any & train_held) | (train_named & train_write_back));
    assign both_owners = &train_valid && cw_entry == ccw_entry && train_live[0] && &train_any;
    assign stray = |(train_valid & ~train_live);
    assign protocol_error = |train_error || both_owners;

endmodule
