module bank_entry #(
    parameter int ENTRIES = 32
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic [ENTRIES-1:0]      arrive,
    input  logic [1:0]              arrive_kind,
    input  logic                    beat_valid,
    input  logic [4:0]              beat_entry,
    input  logic                    beat_number,
    input  logic [1:0]              beat_kind,
    input  logic [ENTRIES-1:0]      determined,
    input  logic [ENTRIES-1:0]      owner_named,
    input  logic [ENTRIES-1:0][1:0] requester_code,
    input  logic [ENTRIES-1:0]      has_predecessor,
    input  logic [ENTRIES-1:0]      forward,
    input  logic [ENTRIES-1:0][4:0] source,
    input  logic [ENTRIES-1:0]      source_ready,
    input  logic [ENTRIES-1:0]      redirected,
    input  logic                    slot_valid,
    input  logic [4:0]              slot_entry,
    input  logic                    first_issue,
    input  logic                    sent_valid,
    input  logic [4:0]              sent_entry,
    input  logic [ENTRIES-1:0]      fire,
    output logic [ENTRIES-1:0]      live,
    output logic [ENTRIES-1:0]      read_shared,
    output logic [ENTRIES-1:0]      read,
    output logic [ENTRIES-1:0]      write_back,
    output logic [ENTRIES-1:0]      upgrade,
    output logic [ENTRIES-1:0]      cancelled,
    output logic [ENTRIES-1:0]      closed,
    output logic [ENTRIES-1:0]      line_ready,
    output logic [ENTRIES-1:0]      sent,
    output logic [ENTRIES-1:0]      want,
    output logic [ENTRIES-1:0][2:0] work_kind,
    output logic [ENTRIES-1:0][4:0] work_source,
    output logic [ENTRIES-1:0]      retire_ready,
    output logic                    beat_write,
    output logic                    stray,
    output logic                    protocol_error
);

    localparam logic [2:0] MEM_WRITE = 3'd3;
    localparam logic [2:0] DATA_SHARED = 3'd4;
    localparam logic [2:0] DATA_OWN = 3'd5;
    localparam logic [2:0] COMPLETE = 3'd6;
    localparam logic [2:0] RETRY = 3'd7;

    localparam logic [1:0] MEM_DATA = 2'd0;
    localparam logic [1:0] OWNER_DATA = 2'd1;
    localparam logic [1:0] WB_DATA = 2'd2;

    logic [1:0]              kind [ENTRIES];
    logic [ENTRIES-1:0]      started;
    logic [ENTRIES-1:0]      retried;
    logic [ENTRIES-1:0]      memory_upgrade;

    // memory beats of a read, writer beats of a write-back
    logic [1:0]              line_beats [ENTRIES];
    logic [1:0]              owner_beats [ENTRIES];

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (arrive[i])
                kind[i] <= arrive_kind;
        end
    end

    // incoming beat check
    logic beat_live;
    logic beat_read;
    logic beat_write_back;
    logic beat_cancelled;
    logic beat_owner_held;
    logic beat_expected;
    logic beat_accept;

    always_comb begin
        beat_live = 1'b0;
        beat_read = 1'b0;
        beat_write_back = 1'b0;
        beat_cancelled = 1'b0;
        beat_owner_held = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (beat_entry == 5'(i)) begin
                beat_live = live[i];
                beat_read = read[i];
                beat_write_back = write_back[i];
                beat_cancelled = cancelled[i];
                beat_owner_held = owner_beats[i][beat_number];
            end
        end
    end

    always_comb begin
        case (beat_kind)
            MEM_DATA:
                beat_expected = beat_read;
            OWNER_DATA:
                beat_expected = !beat_cancelled && !beat_write_back;
            WB_DATA:
                beat_expected = beat_write_back && !beat_cancelled;
            default:
                beat_expected = 1'b0;
        endcase
    end

    // an owner beat replaces a memory beat, never the reverse
    assign beat_accept = beat_valid && beat_live && beat_expected;
    assign beat_write = beat_accept && !(beat_kind == MEM_DATA && beat_owner_held);
    assign stray = beat_valid && !beat_live;

    // a writer that answered other than OWNER must not have sent beats
    logic [ENTRIES-1:0] cancel_after_beats;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++)
            cancel_after_beats[i] = fire[i] && write_back[i] && cancelled[i] && |line_beats[i];
    end

    assign protocol_error = (beat_valid && beat_live && !beat_expected) || |cancel_after_beats;

    // entry state
    always_ff @(posedge clk) begin
        if (reset) begin
            live <= '0;
            started <= '0;
            retried <= '0;
            sent <= '0;
            for (int i = 0; i < ENTRIES; i++) begin
                line_beats[i] <= '0;
                owner_beats[i] <= '0;
            end
        end
        else begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (arrive[i]) begin
                    live[i] <= 1'b1;
                    line_beats[i] <= '0;
                    owner_beats[i] <= '0;
                    started[i] <= 1'b0;
                    retried[i] <= 1'b0;
                    sent[i] <= 1'b0;
                end
                else begin
                    if (fire[i])
                        live[i] <= 1'b0;
                    if (beat_accept && beat_entry == 5'(i)) begin
                        if (beat_kind == OWNER_DATA)
                            owner_beats[i][beat_number] <= 1'b1;
                        else
                            line_beats[i][beat_number] <= 1'b1;
                    end
                    if (first_issue && slot_entry == 5'(i))
                        started[i] <= 1'b1;
                    if (sent_valid && sent_entry == 5'(i)) begin
                        if (memory_upgrade[i] && !retried[i]) begin
                            retried[i] <= 1'b1;
                            started[i] <= 1'b0;
                        end
                        else begin
                            sent[i] <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    // outcome and work
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            logic released;
            logic own_data;
            logic ready;
            logic finished;

            read_shared[i] = kind[i] == 2'd0;
            read[i] = !kind[i][1];
            upgrade[i] = kind[i] == 2'd2;
            write_back[i] = kind[i] == 2'd3;
            closed[i] = upgrade[i] && determined[i] && requester_code[i] == 2'd1;
            memory_upgrade[i] = upgrade[i] && determined[i] && requester_code[i] != 2'd1 && owner_named[i];
            cancelled[i] = determined[i] && ((write_back[i] && requester_code[i] != 2'd2) || (upgrade[i] && requester_code[i] != 2'd1 && !owner_named[i]));
            line_ready[i] = live[i] && ((write_back[i] && !cancelled[i] && &line_beats[i]) || (memory_upgrade[i] && &owner_beats[i]));

            released = !has_predecessor[i] && determined[i];
            own_data = owner_named[i] ? &owner_beats[i] : &line_beats[i];

            // a buffered RD_OWN grants a write, so it also waits for its own trains
            if (read[i]) begin
                ready = forward[i] ? source_ready[i] && (read_shared[i] || determined[i]) : released && own_data;
                work_kind[i] = read_shared[i] ? DATA_SHARED : DATA_OWN;
            end
            else if (closed[i]) begin
                ready = released && (!owner_named[i] || &owner_beats[i]);
                work_kind[i] = owner_named[i] ? DATA_OWN : COMPLETE;
            end
            else if (upgrade[i] && !retried[i]) begin
                ready = released;
                work_kind[i] = RETRY;
            end
            else if (upgrade[i]) begin
                ready = released && &owner_beats[i];
                work_kind[i] = MEM_WRITE;
            end
            else begin
                ready = released && !cancelled[i] && &line_beats[i];
                work_kind[i] = MEM_WRITE;
            end

            work_source[i] = read[i] && forward[i] ? source[i] : 5'(i);
            want[i] = live[i] && !started[i] && !(slot_valid && slot_entry == 5'(i)) && ready;

            if (write_back[i] && cancelled[i])
                finished = redirected[i];
            else if (cancelled[i] || closed[i])
                finished = sent[i] && redirected[i];
            else
                finished = sent[i];
            retire_ready[i] = live[i] && released && (!read[i] || &line_beats[i]) && (!owner_named[i] || &owner_beats[i]) && finished;
        end
    end

endmodule
