module ha_bank #(
    parameter int ENTRIES = 32
) (
    input  logic         clk,
    input  logic         bank_rst,
    input  logic         xwake,
    input  logic         xreq_valid,
    input  logic [4:0]   xreq_entry,
    input  logic [1:0]   xreq_kind,
    input  logic [39:0]  xreq_line,
    input  logic [4:0]   xreq_source,
    input  logic [7:0]   xreq_tag,
    input  logic         xreq_dir,
    input  logic         xrsp_cw_valid,
    input  logic [4:0]   xrsp_cw_entry,
    input  logic [23:0]  xrsp_cw_codes,
    input  logic         xrsp_ccw_valid,
    input  logic [4:0]   xrsp_ccw_entry,
    input  logic [23:0]  xrsp_ccw_codes,
    input  logic         xdin_valid,
    input  logic [4:0]   xdin_entry,
    input  logic         xdin_beat,
    input  logic [1:0]   xdin_kind,
    input  logic [255:0] xdin_data,
    output logic         xdout_valid,
    output logic [4:0]   xdout_dest,
    output logic [7:0]   xdout_tag,
    output logic [2:0]   xdout_kind,
    output logic         xdout_beat,
    output logic         xdout_dir,
    output logic [255:0] xdout_data,
    input  logic         xdout_ready,
    output logic         xcred_valid,
    output logic [4:0]   xcred_entry,
    input  logic [4:0]   cfg_stop_id,
    input  logic [4:0]   cfg_mem_stop,
    input  logic         cfg_mem_dir,
    output logic [1:0]   cfg_error,
    output logic         bank_idle,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out
);

    logic gated_clk;
    logic busy;

    // port registers
    logic         request_valid;
    logic [4:0]   request_entry;
    logic [1:0]   request_kind;
    logic [39:0]  request_line;
    logic [4:0]   request_source;
    logic [7:0]   request_tag;
    logic         request_direction;
    logic         cw_valid;
    logic [4:0]   cw_entry;
    logic [23:0]  cw_codes;
    logic         ccw_valid;
    logic [4:0]   ccw_entry;
    logic [23:0]  ccw_codes;
    logic         beat_valid;
    logic [4:0]   beat_entry;
    logic         beat_number;
    logic [1:0]   beat_kind;
    logic [255:0] beat_data;

    always_ff @(posedge gated_clk) begin
        if (bank_rst) begin
            request_valid <= 1'b0;
            cw_valid <= 1'b0;
            ccw_valid <= 1'b0;
            beat_valid <= 1'b0;
        end
        else begin
            request_valid <= xreq_valid;
            cw_valid <= xrsp_cw_valid;
            ccw_valid <= xrsp_ccw_valid;
            beat_valid <= xdin_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        request_entry <= xreq_entry;
        request_kind <= xreq_kind;
        request_line <= xreq_line;
        request_source <= xreq_source;
        request_tag <= xreq_tag;
        request_direction <= xreq_dir;
        cw_entry <= xrsp_cw_entry;
        cw_codes <= xrsp_cw_codes;
        ccw_entry <= xrsp_ccw_entry;
        ccw_codes <= xrsp_ccw_codes;
        beat_entry <= xdin_entry;
        beat_number <= xdin_beat;
        beat_kind <= xdin_kind;
        beat_data <= xdin_data;
    end

    logic [ENTRIES-1:0] arrive;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++)
            arrive[i] = request_valid && request_entry == 5'(i);
    end

    // unit wiring
    logic [ENTRIES-1:0]      live;
    logic [ENTRIES-1:0]      read_shared;
    logic [ENTRIES-1:0]      read;
    logic [ENTRIES-1:0]      write_back;
    logic [ENTRIES-1:0]      upgrade;
    logic [ENTRIES-1:0]      cancelled;
    logic [ENTRIES-1:0]      closed;
    logic [ENTRIES-1:0]      line_ready;
    logic [ENTRIES-1:0]      sent;
    logic [ENTRIES-1:0]      want;
    logic [ENTRIES-1:0][2:0] work_kind;
    logic [ENTRIES-1:0][4:0] work_source;
    logic [ENTRIES-1:0]      retire_ready;
    logic                    beat_write;
    logic                    beat_stray;
    logic                    beat_error;

    logic [ENTRIES-1:0]      equal;
    logic [ENTRIES-1:0]      match;
    logic                    linked;
    logic [4:0]              predecessor;

    logic [ENTRIES-1:0]      has_predecessor;
    logic [ENTRIES-1:0]      forward;
    logic [ENTRIES-1:0][4:0] source;
    logic [ENTRIES-1:0]      source_ready;
    logic [ENTRIES-1:0]      redirected;
    logic                    hit;
    logic [4:0]              hit_source;
    logic                    need_hit;
    logic                    cancel_pending;
    logic [ENTRIES-1:0]      redirect_pending;

    logic [ENTRIES-1:0]      determined;
    logic [ENTRIES-1:0]      owner_named;
    logic [ENTRIES-1:0][1:0] requester_code;
    logic                    train_stray;
    logic                    train_error;

    logic                    slot_valid;
    logic [4:0]              slot_entry;
    logic                    first_issue;
    logic                    sent_valid;
    logic [4:0]              sent_entry;

    logic [1:0]              hold_valid;
    logic [1:0][4:0]         hold_source;

    logic [4:0]              pick_entry;
    logic                    fire_valid;
    logic [4:0]              fire_entry;
    logic [ENTRIES-1:0]      fire;

    bank_gate u_gate (
        .clk      (clk),
        .bank_rst (bank_rst),
        .xwake    (xwake),
        .scan_en  (scan_en),
        .busy     (busy),
        .gated_clk(gated_clk),
        .bank_idle(bank_idle)
    );

    bank_cam #(.ENTRIES(ENTRIES)) u_cam (
        .clk         (gated_clk),
        .reset       (bank_rst),
        .arrive_valid(request_valid),
        .arrive      (arrive),
        .arrive_line (request_line),
        .live        (live),
        .fire        (fire),
        .equal       (equal),
        .match       (match),
        .linked      (linked),
        .predecessor (predecessor)
    );

    bank_chain #(.ENTRIES(ENTRIES)) u_chain (
        .clk            (gated_clk),
        .reset          (bank_rst),
        .arrive_valid   (request_valid),
        .arrive         (arrive),
        .arrive_kind    (request_kind),
        .match          (match),
        .linked         (linked),
        .predecessor    (predecessor),
        .live           (live),
        .read_shared    (read_shared),
        .read           (read),
        .write_back     (write_back),
        .upgrade        (upgrade),
        .determined     (determined),
        .cancelled      (cancelled),
        .closed         (closed),
        .sent           (sent),
        .line_ready     (line_ready),
        .fire_valid     (fire_valid),
        .fire_entry     (fire_entry),
        .pick_entry     (pick_entry),
        .hold_valid     (hold_valid),
        .hold_source    (hold_source),
        .has_predecessor(has_predecessor),
        .forward        (forward),
        .source         (source),
        .source_ready   (source_ready),
        .redirected     (redirected),
        .hit            (hit),
        .hit_source     (hit_source),
        .need_hit       (need_hit),
        .cancel_pending (cancel_pending),
        .pending        (redirect_pending)
    );

    bank_collect #(.ENTRIES(ENTRIES)) u_collect (
        .clk             (gated_clk),
        .reset           (bank_rst),
        .arrive          (arrive),
        .arrive_source   (request_source),
        .arrive_direction(request_direction),
        .stop_id         (cfg_stop_id),
        .cw_valid        (cw_valid),
        .cw_entry        (cw_entry),
        .cw_codes        (cw_codes),
        .ccw_valid       (ccw_valid),
        .ccw_entry       (ccw_entry),
        .ccw_codes       (ccw_codes),
        .live            (live),
        .write_back      (write_back),
        .determined      (determined),
        .owner_named     (owner_named),
        .requester_code  (requester_code),
        .stray           (train_stray),
        .protocol_error  (train_error)
    );

    bank_entry #(.ENTRIES(ENTRIES)) u_entry (
        .clk            (gated_clk),
        .reset          (bank_rst),
        .arrive         (arrive),
        .arrive_kind    (request_kind),
        .beat_valid     (beat_valid),
        .beat_entry     (beat_entry),
        .beat_number    (beat_number),
        .beat_kind      (beat_kind),
        .determined     (determined),
        .owner_named    (owner_named),
        .requester_code (requester_code),
        .has_predecessor(has_predecessor),
        .forward        (forward),
        .source         (source),
        .source_ready   (source_ready),
        .redirected     (redirected),
        .slot_valid     (slot_valid),
        .slot_entry     (slot_entry),
        .first_issue    (first_issue),
        .sent_valid     (sent_valid),
        .sent_entry     (sent_entry),
        .fire           (fire),
        .live           (live),
        .read_shared    (read_shared),
        .read           (read),
        .write_back     (write_back),
        .upgrade        (upgrade),
        .cancelled      (cancelled),
        .closed         (closed),
        .line_ready     (line_ready),
        .sent           (sent),
        .want           (want),
        .work_kind      (work_kind),
        .work_source    (work_source),
        .retire_ready   (retire_ready),
        .beat_write     (beat_write),
        .stray          (beat_stray),
        .protocol_error (beat_error)
    );

    bank_data #(.ENTRIES(ENTRIES)) u_data (
        .clk             (gated_clk),
        .reset           (bank_rst),
        .beat_valid      (beat_valid),
        .beat_entry      (beat_entry),
        .beat_number     (beat_number),
        .beat_data       (beat_data),
        .beat_write      (beat_write),
        .arrive_valid    (request_valid),
        .arrive_entry    (request_entry),
        .arrive_kind     (request_kind),
        .arrive_source   (request_source),
        .arrive_tag      (request_tag),
        .arrive_direction(request_direction),
        .hit             (hit),
        .hit_source      (hit_source),
        .want            (want),
        .work_kind       (work_kind),
        .work_source     (work_source),
        .forward_read    (forward & read),
        .cancel_pending  (cancel_pending),
        .redirect_pending(redirect_pending),
        .memory_stop     (cfg_mem_stop),
        .memory_direction(cfg_mem_dir),
        .xdout_valid     (xdout_valid),
        .xdout_dest      (xdout_dest),
        .xdout_tag       (xdout_tag),
        .xdout_kind      (xdout_kind),
        .xdout_beat      (xdout_beat),
        .xdout_dir       (xdout_dir),
        .xdout_data      (xdout_data),
        .xdout_ready     (xdout_ready),
        .slot_valid      (slot_valid),
        .slot_entry      (slot_entry),
        .first_issue     (first_issue),
        .sent_valid      (sent_valid),
        .sent_entry      (sent_entry),
        .hold_valid      (hold_valid),
        .hold_source     (hold_source)
    );

    bank_retire #(.ENTRIES(ENTRIES)) u_retire (
        .clk         (gated_clk),
        .reset       (bank_rst),
        .retire_ready(retire_ready),
        .need_hit    (need_hit),
        .arrive_valid(request_valid),
        .equal       (equal),
        .pick_entry  (pick_entry),
        .fire_valid  (fire_valid),
        .fire_entry  (fire_entry),
        .fire        (fire),
        .xcred_valid (xcred_valid),
        .xcred_entry (xcred_entry)
    );

    // error pulses
    always_ff @(posedge gated_clk) begin
        if (bank_rst)
            cfg_error <= '0;
        else
            cfg_error <= {train_error || beat_error, train_stray || beat_stray};
    end

    // pipeline stages hold only live entries
    assign busy = |live || request_valid || cw_valid || ccw_valid || beat_valid || xcred_valid || |cfg_error;

    // chains are stitched after placement
    assign scan_out = 2'b00;

endmodule
