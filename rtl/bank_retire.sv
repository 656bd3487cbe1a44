module bank_retire #(
    parameter int ENTRIES = 32
) (
    input  logic               clk,
    input  logic               reset,
    input  logic [ENTRIES-1:0] retire_ready,
    input  logic               need_hit,
    input  logic               arrive_valid,
    input  logic [ENTRIES-1:0] equal,
    output logic [4:0]         pick_entry,
    output logic               fire_valid,
    output logic [4:0]         fire_entry,
    output logic [ENTRIES-1:0] fire,
    output logic               xcred_valid,
    output logic [4:0]         xcred_entry
);

    logic               pick_valid;
    logic [ENTRIES-1:0] picked;
    logic [ENTRIES-1:0] candidate;
    logic               candidate_any;
    logic [4:0]         candidate_entry;
    logic [4:0]         last_pick;
    logic [ENTRIES-1:0] first;
    logic               same_line;

    function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
        logic [ENTRIES-1:0] below;

        below = request << 1;
        for (int step = 1; step < ENTRIES; step = step * 2)
            below = below | (below << step);
        return request & ~below;
    endfunction

    // one pick a cycle in round robin, skipping entries already in the pipeline
    always_comb begin
        logic [ENTRIES-1:0] upper;
        logic [ENTRIES-1:0] pool;

        for (int i = 0; i < ENTRIES; i++) begin
            candidate[i] = retire_ready[i] && !fire[i] && !picked[i];
            upper[i] = candidate[i] && 5'(i) > last_pick;
        end
        candidate_any = |candidate;
        pool = (|upper) ? upper : candidate;
        first = lowest(pool);

        candidate_entry = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (first[i])
                candidate_entry = candidate_entry | 5'(i);
        end
    end

    assign same_line = arrive_valid && |(equal & picked);

    // a pick is dropped when a read still takes its line or a request to it arrives.
    // sent rises at the edge that moves the last beat, so a write-back retires exactly 3 edges later.
    always_ff @(posedge clk) begin
        if (reset) begin
            pick_valid <= 1'b0;
            picked <= '0;
            fire_valid <= 1'b0;
            fire <= '0;
        end
        else begin
            pick_valid <= candidate_any;
            picked <= first;
            fire_valid <= pick_valid && !need_hit && !same_line;
            fire <= picked & {ENTRIES{!need_hit && !same_line}};
        end
    end

    always_ff @(posedge clk) begin
        pick_entry <= candidate_entry;
        fire_entry <= pick_entry;
    end

    always_ff @(posedge clk) begin
        if (reset)
            last_pick <= '0;
        else if (pick_valid)
            last_pick <= pick_entry;
    end

    // credit loaded at the retiring edge
    always_ff @(posedge clk) begin
        if (reset) begin
            xcred_valid <= 1'b0;
            xcred_entry <= '0;
        end
        else begin
            xcred_valid <= fire_valid;
            xcred_entry <= fire_entry;
        end
    end

endmodule
