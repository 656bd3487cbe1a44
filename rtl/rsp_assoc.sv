module rsp_assoc (
    input  logic       clk,
    input  logic       rst,
    input  logic       scan_en,
    input  logic [4:0] stop,
    input  logic [5:0] delay,
    input  logic       clear,
    input  logic [5:0] claim_limit,

    input  logic       waiting,
    output logic       return_held,
    input  logic       send,
    input  logic [1:0] send_bank,
    input  logic [4:0] send_entry,

    output logic       train_valid,
    output logic [1:0] train_bank,
    output logic [4:0] train_entry,

    input  logic [5:0] slot_claim,
    output logic       claim_update,
    output logic [5:0] claim_next,
    output logic       holding
);

    logic [5:0]       count;
    logic [5:0]       write_row;
    logic [63:0]      row_valid;
    logic [63:0][6:0] row_tag;
    logic             sent;
    logic [6:0]       sent_tag;

    // the table is written a cycle after the send, so a snoop sent in cycle n sits in row
    // count(n) + delay + 1 and is looked up when its train is in the other lane's input register
    assign write_row = count + delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
            sent <= 1'b0;
        end else begin
            count <= count + 6'd1;
            sent <= send;
        end
    end

    always_ff @(posedge clk) begin
        sent_tag <= {send_bank, send_entry};
    end

    // valid is written every cycle, so a row that no snoop filled never yields a train.
    // clear empties the table when a quiet write can change the delay.
    always_ff @(posedge clk) begin
        if (rst || clear) begin
            row_valid <= '0;
        end else begin
            row_valid[write_row] <= sent;
        end
    end

    for (genvar i = 0; i < 64; i++) begin : g_row
        logic       row_clk;
        logic [6:0] tag_q;

        clock_gate u_gate (
            .clk        (clk),
            .enable     (sent && write_row == 6'(i)),
            .test_enable(scan_en),
            .gated_clk  (row_clk)
        );

        always_ff @(posedge row_clk) begin
            tag_q <= sent_tag;
        end

        assign row_tag[i] = tag_q;
    end

    // lookup
    always_ff @(posedge clk) begin
        if (rst) begin
            train_valid <= 1'b0;
        end else begin
            train_valid <= row_valid[count];
        end
    end

    logic [6:0] read_tag;

    assign read_tag = row_tag[count];

    always_ff @(posedge clk) begin
        train_bank <= read_tag[6:5];
        train_entry <= read_tag[4:0];
    end

    // response slots of the other lane, numbered by their pass through the input register
    function automatic logic [5:0] modulo48(input logic [6:0] value);
        logic [5:0] result;
        if (value >= 7'd96) begin
            result = 6'(value - 7'd96);
        end else if (value >= 7'd48) begin
            result = 6'(value - 7'd48);
        end else begin
            result = 6'(value);
        end
        return result;
    endfunction

    logic [5:0] slot;
    logic [5:0] slot_following;
    logic [5:0] target;

    assign slot_following = rst ? 6'd0 : ((slot == 6'd47) ? 6'd0 : slot + 6'd1);

    // a snoop sent now has its train in the input register delay + 2 cycles later.
    // delay changes only with the slice quiet, so the target may lag it by a cycle.
    always_ff @(posedge clk) begin
        slot <= slot_following;
        target <= modulo48(7'(slot_following) + 7'(delay) + 7'd2);
    end

    // the first cycle after reset still holds a slot sampled in reset, which passes unchanged
    logic reset_previous;
    logic live;

    always_ff @(posedge clk) begin
        reset_previous <= rst;
    end

    assign live = !rst && !reset_previous;

    // active while a snoop waited in this cycle or one of the 47 before
    logic [5:0] since_waiting;
    logic       active;

    always_ff @(posedge clk) begin
        if (rst) begin
            since_waiting <= 6'd47;
        end else if (waiting) begin
            since_waiting <= '0;
        end else if (since_waiting != 6'd47) begin
            since_waiting <= since_waiting + 6'd1;
        end
    end

    assign active = waiting || since_waiting < 6'd47;

    // stuck after 96 cycles of waiting without a send, which is longer than the wait for a first slot
    logic [6:0] stall;
    logic       stuck;

    always_ff @(posedge clk) begin
        if (rst || !waiting || send) begin
            stall <= '0;
        end else if (stall != 7'd96) begin
            stall <= stall + 7'd1;
        end
    end

    assign stuck = stall == 7'd96;

    // claim decision for the slot in the input register
    logic [47:0]      held;
    logic [5:0]       held_count;
    logic [47:0][1:0] due;
    logic             held_here;
    logic [1:0]       due_here;
    logic             due_later;
    logic             free_here;
    logic             release_here;
    logic             keep_here;
    logic             take_here;

    assign held_here = held[slot];
    assign due_here = due[slot];
    assign due_later = due_here == 2'd2 || (due_here == 2'd1 && !train_valid);
    assign free_here = !held_here && (!slot_claim[5] || slot_claim[4:0] >= 5'd24 || slot_claim[4:0] == stop);
    // with delay 46 the return slot is the one passing now, and a send now keeps it
    assign release_here = held_here && !due_later && !(send && target == slot) && (!active || stuck || held_count > claim_limit);
    assign keep_here = held_here && !release_here;
    assign take_here = free_here && active && held_count < claim_limit;

    assign claim_update = live && (held_here || free_here);
    assign claim_next = (keep_here || take_here) ? {1'b1, stop} : 6'd0;

    // the slot state changes only while active, holding a slot or reading a train
    logic claim_clk;

    clock_gate u_claim_gate (
        .clk        (clk),
        .enable     (rst || active || held_count != 6'd0 || train_valid),
        .test_enable(scan_en),
        .gated_clk  (claim_clk)
    );

    always_ff @(posedge claim_clk) begin
        if (rst) begin
            held <= '0;
            held_count <= '0;
        end else if (live) begin
            held[slot] <= keep_here || take_here;
            held_count <= held_count + 6'(take_here) - 6'(release_here);
        end
    end

    // trains due per slot; with delay above 46 a slot can have two
    always_ff @(posedge claim_clk) begin
        for (int q = 0; q < 48; q++) begin
            if (rst) begin
                due[q] <= '0;
            end else begin
                due[q] <= due[q] + 2'(send && target == 6'(q)) - 2'(train_valid && slot == 6'(q) && due[q] != 2'd0);
            end
        end
    end

    // a home over its limit sends nothing, so that its excess slots have no train due and are released
    assign return_held = held[target] && held_count <= claim_limit;

    // the home holds a response slot of the other lane (DR-32: pwr_idle waits until none is held)
    assign holding = held_count != 6'd0;

endmodule
