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
    output logic [4:0]              sent_entry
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
    logic       slot_zero;
    logic       slot_last;
    logic       slot_free;

    logic       inflight_valid;
    logic [2:0] inflight_kind;
    logic       inflight_beat;
    logic [4:0] inflight_entry;
    logic       inflight_last;

    beat_header_t out_header;
    beat_header_t skid_header [2];
    beat_header_t incoming_header;
    logic [1:0]   skid_count;
    logic [255:0] skid_data [2];
    logic [255:0] incoming_data;
    logic [255:0] line_data;
    logic [45:0]  header_data;

    // issue one beat when the buffer has room and, for a line read, the line sram is free.
    // room counts the beat in flight but not a pop in this cycle, because xdout_ready arrives late.
    logic room;
    logic issue;

    assign room = skid_count == 2'd0 || (skid_count == 2'd1 && !inflight_valid);
    assign issue = slot_valid && (slot_zero || !beat_valid) && room;
    assign slot_zero = slot_kind[2] && slot_kind[1];
    assign slot_last = slot_beat || slot_zero;
    assign slot_free = !slot_valid || (issue && slot_last);
    assign first_issue = issue && !slot_beat;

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
    logic               pick_blocked;
    logic               pick_advance;

    function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
        logic [ENTRIES-1:0] below;

        below = request << 1;
        for (int step = 1; step < ENTRIES; step = step * 2)
            below = below | (below << step);
        return request & ~below;
    endfunction

    // direction of each entry's reply, and the lane that refused the last beat
    logic [ENTRIES-1:0] reply_direction;
    logic               stalled_valid;
    logic               stalled_direction;

    always_ff @(posedge clk) begin
        if (arrive_valid)
            reply_direction[arrive_entry] <= arrive_direction;
    end

    always_ff @(posedge clk) begin
        if (reset)
            stalled_valid <= 1'b0;
        else
            stalled_valid <= xdout_valid && !xdout_ready;
        stalled_direction <= out_header.direction;
    end

    // round robin from the entry after the last one served, preferring the other direction while a lane refuses
    always_comb begin
        logic [ENTRIES-1:0] upper;
        logic [ENTRIES-1:0] other;
        logic [ENTRIES-1:0] pool;

        for (int i = 0; i < ENTRIES; i++)
            held[i] = pick_valid && pick_entry == 5'(i);
        eligible = work_request & ~held;
        for (int i = 0; i < ENTRIES; i++)
            other[i] = eligible[i] && (work_kind[i] == MEM_WRITE ? memory_direction : reply_direction[i]) != stalled_direction;
        pool = stalled_valid && |other ? other : eligible;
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
        pick_blocked = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (pick_entry == 5'(i)) begin
                pick_source = work_source[i];
                pick_kind = work_kind[i];
                pick_blocked = forward_read[i] && cancel_pending;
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
    assign pick_advance = !pick_valid || slow_load;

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

    // a forwarded read picked during a redirect is dropped and picked again later
    always_ff @(posedge clk) begin
        if (reset)
            slot_valid <= 1'b0;
        else if (fast_load)
            slot_valid <= hit;
        else if (slow_load)
            slot_valid <= !pick_blocked;
        else if (issue && slot_last)
            slot_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (fast_load) begin
            slot_entry <= arrive_entry;
            slot_source <= hit_source;
            slot_kind <= DATA_SHARED;
            slot_beat <= 1'b0;
        end
        else if (slow_load) begin
            slot_entry <= pick_entry;
            slot_source <= pick_source;
            slot_kind <= pick_kind;
            slot_beat <= 1'b0;
        end
        else if (issue) begin
            slot_beat <= 1'b1;
        end
    end

    // line sram, incoming beats first
    sram_line_64x256 u_line (
        .clk  (clk),
        .enable(beat_valid ? beat_write : issue && !slot_zero),
        .write(beat_valid),
        .addr (beat_valid ? {beat_entry, beat_number} : {slot_source, slot_beat}),
        .wdata(beat_data),
        .rdata(line_data)
    );

    // header sram, read beside every reply beat
    sram_hdr_32x46 u_header (
        .clk         (clk),
        .read_enable (issue && slot_kind != MEM_WRITE),
        .read_addr   (slot_entry),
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
        inflight_kind <= slot_kind;
        inflight_beat <= slot_beat;
        inflight_entry <= slot_entry;
        inflight_last <= slot_last;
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
    logic         pop;
    logic         advance;
    logic         load;
    logic         shift;
    logic         push;
    beat_header_t next_header;
    logic [255:0] next_data;

    assign pop = xdout_valid && xdout_ready;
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
    beat_header_t skid_first;
    beat_header_t skid_second;

    // Icarus cannot select a member of an array element in an assign
    assign skid_first = skid_header[0];
    assign skid_second = skid_header[1];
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
