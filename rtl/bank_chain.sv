module bank_chain #(
    parameter int ENTRIES = 32
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    arrive_valid,
    input  logic [ENTRIES-1:0]      arrive,
    input  logic [1:0]              arrive_kind,
    input  logic [ENTRIES-1:0]      match,
    input  logic                    linked,
    input  logic [4:0]              predecessor,
    input  logic [ENTRIES-1:0]      live,
    input  logic [ENTRIES-1:0]      read_shared,
    input  logic [ENTRIES-1:0]      read,
    input  logic [ENTRIES-1:0]      write_back,
    input  logic [ENTRIES-1:0]      upgrade,
    input  logic [ENTRIES-1:0]      determined,
    input  logic [ENTRIES-1:0]      cancelled,
    input  logic [ENTRIES-1:0]      closed,
    input  logic [ENTRIES-1:0]      sent,
    input  logic [ENTRIES-1:0]      line_ready,
    input  logic                    fire_valid,
    input  logic [4:0]              fire_entry,
    input  logic [4:0]              pick_entry,
    input  logic [1:0]              hold_valid,
    input  logic [1:0][4:0]         hold_source,
    output logic [ENTRIES-1:0]      has_predecessor,
    output logic [ENTRIES-1:0]      forward,
    output logic [ENTRIES-1:0][4:0] source,
    output logic [ENTRIES-1:0]      source_ready,
    output logic [ENTRIES-1:0]      redirected,
    output logic                    hit,
    output logic [4:0]              hit_source,
    output logic                    need_hit,
    output logic                    cancel_pending,
    output logic [ENTRIES-1:0]      pending
);

    logic [ENTRIES-1:0][4:0] predecessor_entry;
    logic [ENTRIES-1:0]      retiring_source;
    logic [ENTRIES-1:0]      offer_self;
    logic [ENTRIES-1:0]      offer_valid;
    logic [ENTRIES-1:0]      offer_ready;
    logic [ENTRIES-1:0][4:0] offer_entry;
    logic [ENTRIES-1:0]      first_pending;
    logic [ENTRIES-1:0]      redirect_match;
    logic [ENTRIES-1:0]      need;
    logic [ENTRIES-1:0]      source_line_ready;

    logic       redirect_active;
    logic [4:0] redirect_entry;
    logic [4:0] redirect_next;
    logic       payload_valid;
    logic [4:0] payload_entry;

    // line offered to a successor, by a write-back or UPGRADE that holds or may hold one
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            logic holder;
            logic offer_pass;

            retiring_source[i] = fire_valid && source[i] == fire_entry;
            holder = write_back[i] || upgrade[i];
            offer_self[i] = holder && !cancelled[i] && !closed[i];
            offer_pass = read_shared[i] || (holder && cancelled[i]);
            offer_valid[i] = offer_self[i] || (offer_pass && forward[i] && !retiring_source[i]);
            offer_entry[i] = offer_self[i] ? 5'(i) : source[i];
            offer_ready[i] = offer_self[i] ? line_ready[i] : source_ready[i];
        end
    end

    // forward search at arrival
    logic       selected_valid;
    logic       selected_ready;
    logic [4:0] selected_entry;

    always_comb begin
        selected_valid = 1'b0;
        selected_ready = 1'b0;
        selected_entry = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (match[i] && offer_valid[i]) begin
                selected_valid = 1'b1;
                selected_ready = selected_ready | offer_ready[i];
                selected_entry = selected_entry | offer_entry[i];
            end
        end
    end

    assign hit = arrive_valid && arrive_kind == 2'd0 && selected_ready && !cancel_pending;
    assign hit_source = selected_entry;

    // readiness of each entry's source line, one cycle late
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            source_line_ready[i] = 1'b0;
            for (int j = 0; j < ENTRIES; j++) begin
                if (source[i] == 5'(j))
                    source_line_ready[i] = line_ready[j];
            end
        end
    end

    function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
        logic [ENTRIES-1:0] below;

        below = request << 1;
        for (int step = 1; step < ENTRIES; step = step * 2)
            below = below | (below << step);
        return request & ~below;
    endfunction

    // redirect after a cancelled write-back or UPGRADE, and clear the sources of a granted UPGRADE
    always_comb begin
        for (int i = 0; i < ENTRIES; i++)
            pending[i] = live[i] && (cancelled[i] || closed[i]) && !redirected[i];
        cancel_pending = |pending;

        first_pending = lowest(pending);
        redirect_next = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (first_pending[i])
                redirect_next = redirect_next | 5'(i);
        end

        payload_valid = 1'b0;
        payload_entry = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (redirect_entry == 5'(i)) begin
                payload_valid = forward[i] && !retiring_source[i] && !closed[i];
                payload_entry = source[i];
            end
        end

        for (int i = 0; i < ENTRIES; i++)
            redirect_match[i] = redirect_active && forward[i] && source[i] == redirect_entry;
    end

    // an arrival during a pass may copy the old source, so the pass repeats until a cycle without one
    always_ff @(posedge clk) begin
        if (reset)
            redirect_active <= 1'b0;
        else if (!redirect_active)
            redirect_active <= cancel_pending;
        else if (!arrive_valid)
            redirect_active <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (!redirect_active)
            redirect_entry <= redirect_next;
    end

    // links
    always_ff @(posedge clk) begin
        if (reset) begin
            has_predecessor <= '0;
            forward <= '0;
            source_ready <= '0;
            redirected <= '0;
        end
        else begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (arrive[i]) begin
                    has_predecessor[i] <= linked;
                    forward[i] <= selected_valid;
                    source_ready[i] <= 1'b0;
                    redirected[i] <= 1'b0;
                end
                else begin
                    if (fire_valid && predecessor_entry[i] == fire_entry)
                        has_predecessor[i] <= 1'b0;
                    if (redirect_match[i])
                        forward[i] <= payload_valid;
                    else if (retiring_source[i])
                        forward[i] <= 1'b0;
                    source_ready[i] <= forward[i] && source_line_ready[i];
                    if (redirect_active && !arrive_valid && redirect_entry == 5'(i))
                        redirected[i] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (arrive[i]) begin
                predecessor_entry[i] <= predecessor;
                source[i] <= selected_entry;
            end
            else if (redirect_match[i]) begin
                source[i] <= payload_entry;
            end
        end
    end

    // a line holder stays while a read may still take its line, and while a started reply reads its rows
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            logic reader;
            logic holder;

            reader = read[i] && !sent[i];
            holder = (write_back[i] || upgrade[i]) && (!determined[i] || (cancelled[i] && !redirected[i]));
            need[i] = live[i] && forward[i] && (reader || holder) && source[i] == pick_entry;
        end
        need_hit = |need || (hold_valid[0] && hold_source[0] == pick_entry) || (hold_valid[1] && hold_source[1] == pick_entry);
    end

endmodule
