module bank_data #(
    parameter int ENTRIES = 32
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    beat_valid,
    input  logic [4:0]              beat_entry,
    input  logic                    beat_number,
    input  logic [255:0]            beat_data,
    input  logic                    beat_write,
    input  logic                    arrive_valid,
    input  logic [4:0]              arrive_entry,
    input  logic [1:0]              arrive_kind,
    input  logic [4:0]              arrive_source,
    input  logic [7:0]              arrive_tag,
    input  logic                    arrive_direction,
    input  logic                    hit,
    input  logic [4:0]              hit_source,
    input  logic [ENTRIES-1:0]      want,
    input  logic [ENTRIES-1:0][2:0] work_kind,
    input  logic [ENTRIES-1:0][4:0] work_source,
    input  logic [ENTRIES-1:0]      forward_read,
    input  logic                    cancel_pending,
    input  logic [ENTRIES-1:0]      redirect_pending,
    input  logic [4:0]              memory_stop,
    input  logic                    memory_direction,
    output logic                    xdout_valid,
    output logic [4:0]              xdout_dest,
    output logic [7:0]              xdout_tag,
    output logic [2:0]              xdout_kind,
    output logic                    xdout_beat,
    output logic                    xdout_dir,
    output logic [255:0]            xdout_data,
    input  logic                    xdout_ready,
    output logic                    slot_valid,
    output logic [4:0]              slot_entry,
    output logic                    first_issue,
    output logic                    sent_valid,
    output logic [4:0]              sent_entry,
    output logic [1:0]              hold_valid,
    output logic [1:0][4:0]         hold_source
);

    localparam logic [2:0] MEM_WRITE = 3'd3;
    localparam logic [2:0] DATA_SHARED = 3'd4;

    typedef struct packed {
        logic [4:0] dest;
        logic [7:0] tag;
        logic [2:0] kind;
        logic       beat;
        logic       direction;
        logic [4:0] entry;
        logic       last;
    } beat_header_t;

    logic [4:0] slot_source;
    logic [2:0] slot_kind;
    logic       slot_beat;
    logic       slot_direction;
    logic       slot_forwarded;
    logic       slot_zero;
    logic       slot_last;
    logic       slot_free;

    // a started reply whose lane is full waits here, so that the slot can serve the other lane
    logic       park_valid;
    logic [4:0] park_entry;
    logic [4:0] park_source;
    logic [2:0] park_kind;
    logic       park_direction;

    logic       inflight_valid;
    logic [2:0] inflight_kind;
    logic       inflight_beat;
    logic [4:0] inflight_entry;
    logic       inflight_last;
    logic       inflight_direction;

    beat_header_t out_header;
    beat_header_t skid_header [2];
    beat_header_t incoming_header;
    logic [1:0]   skid_count;
    logic [255:0] skid_data [2];
    logic [255:0] incoming_data;
    logic [255:0] line_data;
    logic [45:0]  header_data;

    // slow path, picked a cycle before it loads the slot
    logic [ENTRIES-1:0] work_request;
    logic [ENTRIES-1:0] held;
    logic [ENTRIES-1:0] eligible;
    logic [ENTRIES-1:0] pick;
    logic [4:0]         next_entry;
    logic [4:0]         last_pick;
    logic               pick_valid;
    logic [4:0]         pick_entry;
    logic [4:0]         pick_source;
    logic [2:0]         pick_kind;
    logic               pick_direction;
    logic               pick_forwarded;
    logic               pick_blocked;
    logic               pick_advance;

    // beats of each direction waiting in the skid and in the read in flight, and whether any is
    // held in the output register as well
    logic         pop;
    logic [1:0]   skid_direction;
    logic [2:0]   waiting [2];
    logic [1:0]   lane_idle;
    beat_header_t skid_first;
    beat_header_t skid_second;

    assign pop = xdout_valid && xdout_ready;

    // Icarus cannot select a member of an array element in an assign
    assign skid_first = skid_header[0];
    assign skid_second = skid_header[1];
    assign skid_direction = {skid_second.direction, skid_first.direction};

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            waiting[d] = 3'(inflight_valid && inflight_direction == d[0]);
            for (int k = 0; k < 2; k++)
                waiting[d] = waiting[d] + 3'(2'(k) < skid_count && skid_direction[k] == d[0]);
            lane_idle[d] = waiting[d] == 3'd0 && !(xdout_valid && out_header.direction == d[0]);
        end
    end

    // issue one beat when the buffer keeps a place for it and, for a line read, the line sram is free.
    // a direction may hold two of the three places, so a lane that refuses leaves one to the other.
    // A beat that the lane takes in this cycle counts as gone, so each decision is made for both
    // outcomes of the pop and xdout_ready picks one late.
    logic room;
    logic park_issue;
    logic slot_issue;
    logic slot_behind;
    logic slot_held;
    logic park_load;
    logic slot_return;
    logic issue;

    logic [1:0] room_if;
    logic [1:0] park_issue_if;
    logic [1:0] slot_issue_if;
    logic [1:0] park_load_if;
    logic [1:0] slot_return_if;
    logic [1:0] slot_free_if;
    logic [1:0] pick_refused_if;

    assign slot_zero = slot_kind[2] && slot_kind[1];
    assign slot_last = slot_beat || slot_zero;
    assign slot_behind = park_valid && park_direction == slot_direction;
    assign slot_held = slot_forwarded && !slot_beat && redirect_pending[slot_source];

    assign room = room_if[pop];
    assign park_issue = park_issue_if[pop];
    assign slot_issue = slot_issue_if[pop];
    assign issue = park_issue || slot_issue;
    assign park_load = park_load_if[pop];
    assign slot_return = slot_return_if[pop];
    assign slot_free = slot_free_if[pop];
    assign first_issue = slot_issue && !slot_beat;

    // what the issued beat reads
    logic [4:0] issue_entry;
    logic [4:0] issue_source;
    logic [2:0] issue_kind;
    logic       issue_beat;
    logic       issue_last;
    logic       issue_direction;
    logic       issue_zero;

    assign issue_entry = park_issue ? park_entry : slot_entry;
    assign issue_source = park_issue ? park_source : slot_source;
    assign issue_kind = park_issue ? park_kind : slot_kind;
    assign issue_beat = park_issue || slot_beat;
    assign issue_last = park_issue || slot_last;
    assign issue_direction = park_issue ? park_direction : slot_direction;
    assign issue_zero = !park_issue && slot_zero;

    // a reply that has read its first beat keeps the rows of its line until it reads its last
    assign hold_valid = {park_valid, slot_valid && slot_beat};
    assign hold_source = {park_source, slot_source};

    function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
        logic [ENTRIES-1:0] below;

        below = request << 1;
        for (int step = 1; step < ENTRIES; step = step * 2)
            below = below | (below << step);
        return request & ~below;
    endfunction

    // direction of each entry's reply, and the lanes that refused their last beat offered
    logic [ENTRIES-1:0] reply_direction;
    logic [1:0]         refused;

    always_ff @(posedge clk) begin
        if (arrive_valid)
            reply_direction[arrive_entry] <= arrive_direction;
    end

    always_ff @(posedge clk) begin
        if (reset)
            refused <= '0;
        else if (xdout_valid)
            refused[out_header.direction] <= !xdout_ready;
    end

    // a direction is held back while its lane refused the last beat offered and beats of it still wait
    logic [1:0] held_back;

    assign held_back = refused & ~lane_idle;

    // round robin from the entry after the last one served, preferring the directions whose lane takes beats
    logic [ENTRIES-1:0] work_direction;
    logic [ENTRIES-1:0] other_work;

    always_comb begin
        logic [ENTRIES-1:0] upper;
        logic [ENTRIES-1:0] other;
        logic [ENTRIES-1:0] pool;

        for (int i = 0; i < ENTRIES; i++) begin
            held[i] = pick_valid && pick_entry == 5'(i);
            work_direction[i] = work_kind[i] == MEM_WRITE ? memory_direction : reply_direction[i];
        end
        eligible = work_request & ~held;
        for (int i = 0; i < ENTRIES; i++)
            other[i] = eligible[i] && !held_back[work_direction[i]];
        other_work = other;
        pool = |other ? other : eligible;
        for (int i = 0; i < ENTRIES; i++)
            upper[i] = pool[i] && 5'(i) > last_pick;
        pick = lowest((|upper) ? upper : pool);

        next_entry = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (pick[i])
                next_entry = next_entry | 5'(i);
        end

        pick_source = '0;
        pick_kind = '0;
        pick_direction = 1'b0;
        pick_forwarded = 1'b0;
        pick_blocked = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (pick_entry == 5'(i)) begin
                pick_source = work_source[i];
                pick_kind = work_kind[i];
                pick_direction = work_direction[i];
                pick_forwarded = forward_read[i];
                pick_blocked = (forward_read[i] && cancel_pending) || !want[i];
            end
        end
    end

    // an arriving RD_SHARED has the first claim on a free slot
    logic arrival_read;
    logic fast_load;
    logic slow_load;

    assign arrival_read = arrive_valid && arrive_kind == 2'd0;
    assign fast_load = arrival_read && slot_free;
    assign slow_load = slot_free && !arrival_read && pick_valid;

    // a pick that waits behind an unstarted reply of its own full direction gives way to work of the
    // other direction
    logic       pick_refused;
    logic [1:0] pick_advance_if;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            logic       held_out;
            logic [1:0] open;

            held_out = xdout_valid && p == 0;
            for (int d = 0; d < 2; d++)
                open[d] = waiting[d] + 3'(held_out && out_header.direction == d[0]) <= 3'd1;
            room_if[p] = 3'(held_out) + 3'(skid_count) + 3'(inflight_valid) <= 3'd2;
            park_issue_if[p] = park_valid && open[park_direction] && !beat_valid && room_if[p];
            slot_issue_if[p] = slot_valid && (slot_zero || !beat_valid) && room_if[p] && open[slot_direction]
                && !slot_behind && !slot_held && !park_issue_if[p];
            park_load_if[p] = slot_valid && slot_beat && !open[slot_direction] && !park_valid;
            slot_return_if[p] = slot_valid && !slot_beat && !slot_issue_if[p]
                && ((!open[slot_direction] && pick_valid && pick_direction != slot_direction) || slot_held);
            slot_free_if[p] = !slot_valid || (slot_issue_if[p] && slot_last) || park_load_if[p] || slot_return_if[p];
            pick_refused_if[p] = pick_valid && !open[pick_direction] && slot_valid && !slot_beat
                && slot_direction == pick_direction && |other_work;
            pick_advance_if[p] = !pick_valid || (slot_free_if[p] && !arrival_read) || pick_refused_if[p];
        end
    end

    assign pick_refused = pick_refused_if[pop];
    assign pick_advance = pick_advance_if[pop];

    always_ff @(posedge clk) begin
        if (reset)
            work_request <= '0;
        else
            work_request <= want & ~(held & {ENTRIES{slow_load}});
    end

    always_ff @(posedge clk) begin
        if (reset)
            pick_valid <= 1'b0;
        else if (pick_advance)
            pick_valid <= |eligible;
    end

    always_ff @(posedge clk) begin
        if (pick_advance)
            pick_entry <= next_entry;
    end

    always_ff @(posedge clk) begin
        if (reset)
            last_pick <= '0;
        else if (first_issue)
            last_pick <= slot_entry;
    end

    // a pick whose entry no longer wants, or a forwarded read picked during a redirect, is dropped
    // and picked again later
    always_ff @(posedge clk) begin
        if (reset)
            slot_valid <= 1'b0;
        else if (fast_load)
            slot_valid <= hit;
        else if (slow_load)
            slot_valid <= !pick_blocked;
        else if (slot_free)
            slot_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (fast_load) begin
            slot_entry <= arrive_entry;
            slot_source <= hit_source;
            slot_kind <= DATA_SHARED;
            slot_beat <= 1'b0;
            slot_direction <= arrive_direction;
            slot_forwarded <= 1'b1;
        end
        else if (slow_load) begin
            slot_entry <= pick_entry;
            slot_source <= pick_source;
            slot_kind <= pick_kind;
            slot_beat <= 1'b0;
            slot_direction <= pick_direction;
            slot_forwarded <= pick_forwarded;
        end
        else if (slot_issue) begin
            slot_beat <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            park_valid <= 1'b0;
        else if (park_load)
            park_valid <= 1'b1;
        else if (park_issue)
            park_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (park_load) begin
            park_entry <= slot_entry;
            park_source <= slot_source;
            park_kind <= slot_kind;
            park_direction <= slot_direction;
        end
    end

    // line sram, incoming beats first
    sram_line_64x256 u_line (
        .clk  (clk),
        .enable(beat_valid ? beat_write : issue && !issue_zero),
        .write(beat_valid),
        .addr (beat_valid ? {beat_entry, beat_number} : {issue_source, issue_beat}),
        .wdata(beat_data),
        .rdata(line_data)
    );

    // header sram, read beside every reply beat
    sram_hdr_32x46 u_header (
        .clk         (clk),
        .read_enable (issue && issue_kind != MEM_WRITE),
        .read_addr   (issue_entry),
        .rdata       (header_data),
        .write_enable(arrive_valid),
        .write_addr  (arrive_entry),
        .wdata       ({32'd0, arrive_direction, arrive_tag, arrive_source})
    );

    always_ff @(posedge clk) begin
        if (reset)
            inflight_valid <= 1'b0;
        else
            inflight_valid <= issue;
    end

    always_ff @(posedge clk) begin
        inflight_kind <= issue_kind;
        inflight_beat <= issue_beat;
        inflight_entry <= issue_entry;
        inflight_last <= issue_last;
        inflight_direction <= issue_direction;
    end

    // read data is used in the cycle after the read only
    always_comb begin
        logic memory_write;

        memory_write = inflight_kind == MEM_WRITE;
        incoming_header.dest = memory_write ? memory_stop : header_data[4:0];
        incoming_header.tag = memory_write ? {3'd0, inflight_entry} : header_data[12:5];
        incoming_header.kind = inflight_kind;
        incoming_header.beat = inflight_beat;
        incoming_header.direction = memory_write ? memory_direction : header_data[13];
        incoming_header.entry = inflight_entry;
        incoming_header.last = inflight_last;
        incoming_data = inflight_kind[2] && inflight_kind[1] ? '0 : line_data;
    end

    // output register and a two-place skid, ready only enables the output register
    logic         advance;
    logic         load;
    logic         shift;
    logic         push;
    beat_header_t next_header;
    logic [255:0] next_data;

    assign advance = !xdout_valid || pop;
    assign load = advance && (skid_count != 2'd0 || inflight_valid);
    assign shift = advance && skid_count != 2'd0;
    assign push = inflight_valid && !(advance && skid_count == 2'd0);
    assign next_header = skid_count != 2'd0 ? skid_header[0] : incoming_header;
    assign next_data = skid_count != 2'd0 ? skid_data[0] : incoming_data;

    // a beat the lane did not take makes way for the oldest buffered beat of the other direction.
    // a held beat for a busy lane would otherwise block the other lane's free slots.
    logic         other_first;
    logic         other_second;
    logic         swap;
    beat_header_t other_header;
    logic [255:0] other_data;

    assign other_first = skid_count != 2'd0 && skid_first.direction != out_header.direction;
    assign other_second = skid_count == 2'd2 && !other_first && skid_second.direction != out_header.direction;
    assign other_header = other_first ? skid_header[0] : skid_header[1];
    assign other_data = other_first ? skid_data[0] : skid_data[1];
    assign swap = !advance && (other_first || other_second);

    always_ff @(posedge clk) begin
        if (reset) begin
            xdout_valid <= 1'b0;
            skid_count <= '0;
            out_header <= '0;
        end
        else begin
            xdout_valid <= !advance || load;
            skid_count <= skid_count - 2'(shift) + 2'(push);
            if (load)
                out_header <= next_header;
            else if (swap)
                out_header <= other_header;
        end
    end

    always_ff @(posedge clk) begin
        if (load)
            xdout_data <= next_data;
        else if (swap)
            xdout_data <= other_data;
        if (shift) begin
            skid_header[0] <= skid_count == 2'd2 || !push ? skid_header[1] : incoming_header;
            skid_data[0] <= skid_count == 2'd2 || !push ? skid_data[1] : incoming_data;
        end
        else if (push && skid_count == 2'd0) begin
            skid_header[0] <= incoming_header;
            skid_data[0] <= incoming_data;
        end
        if (push && skid_count == (shift ? 2'd2 : 2'd1)) begin
            skid_header[1] <= incoming_header;
            skid_data[1] <= incoming_data;
        end
        if (swap) begin
            skid_header[0] <= out_header;
            skid_data[0] <= xdout_data;
        end
        if (swap && other_second) begin
            skid_header[1] <= skid_header[0];
            skid_data[1] <= skid_data[0];
        end
    end

    assign xdout_dest = out_header.dest;
    assign xdout_tag = out_header.tag;
    assign xdout_kind = out_header.kind;
    assign xdout_beat = out_header.beat;
    assign xdout_dir = out_header.direction;
    assign sent_valid = pop && out_header.last;
    assign sent_entry = out_header.entry;

endmodule
