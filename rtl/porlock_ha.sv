module porlock_ha (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [4:0]   stop_id,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [9:0]   scan_in,
    output logic [9:0]   scan_out,
    output logic         pwr_idle,

    input  logic [79:0]  ring_cw_in_req,
    input  logic [23:0]  ring_cw_in_rsp,
    input  logic [5:0]   ring_cw_in_rsp_claim,
    input  logic [255:0] ring_cw_in_data,
    input  logic [22:0]  ring_cw_in_dhdr,
    output logic [79:0]  ring_cw_out_req,
    output logic [23:0]  ring_cw_out_rsp,
    output logic [5:0]   ring_cw_out_rsp_claim,
    output logic [255:0] ring_cw_out_data,
    output logic [22:0]  ring_cw_out_dhdr,
    input  logic [79:0]  ring_ccw_in_req,
    input  logic [23:0]  ring_ccw_in_rsp,
    input  logic [5:0]   ring_ccw_in_rsp_claim,
    input  logic [255:0] ring_ccw_in_data,
    input  logic [22:0]  ring_ccw_in_dhdr,
    output logic [79:0]  ring_ccw_out_req,
    output logic [23:0]  ring_ccw_out_rsp,
    output logic [5:0]   ring_ccw_out_rsp_claim,
    output logic [255:0] ring_ccw_out_data,
    output logic [22:0]  ring_ccw_out_dhdr
);

    // must match the default of ha_bank
    localparam int ENTRIES = 32;

    // reset
    logic       rst;
    logic [3:0] bank_rst;

    reset_ctl u_rst (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_mode(scan_mode),
        .spine_rst(rst),
        .bank_rst (bank_rst)
    );

    // bank interface
    logic [3:0]        xwake;
    logic [3:0]        xreq_valid;
    logic [4:0]        xreq_entry;
    logic [1:0]        xreq_kind;
    logic [39:0]       xreq_line;
    logic [4:0]        xreq_source;
    logic [7:0]        xreq_tag;
    logic              xreq_dir;
    logic [3:0]        xrsp_cw_valid;
    logic [4:0]        xrsp_cw_entry;
    logic [23:0]       xrsp_cw_codes;
    logic [3:0]        xrsp_ccw_valid;
    logic [4:0]        xrsp_ccw_entry;
    logic [23:0]       xrsp_ccw_codes;
    logic [3:0]        xdin_valid;
    logic [3:0][4:0]   xdin_entry;
    logic [3:0]        xdin_beat;
    logic [3:0][1:0]   xdin_kind;
    logic [3:0][255:0] xdin_data;
    logic [3:0]        xdout_valid;
    logic [3:0][4:0]   xdout_dest;
    logic [3:0][7:0]   xdout_tag;
    logic [3:0][7:0]   home_tag;
    logic [3:0][2:0]   xdout_kind;
    logic [3:0]        xdout_beat;
    logic [3:0]        xdout_dir;
    logic [3:0][255:0] xdout_data;
    logic [3:0]        xdout_ready;
    logic [3:0]        xcred_valid;
    logic [3:0][4:0]   xcred_entry;
    logic [3:0][1:0]   cfg_error;
    logic [3:0]        bank_idle;

    // a bank does not know its own number, so memory writes get it here
    for (genvar b = 0; b < 4; b++) begin : g_home_tag
        assign home_tag[b] = xdout_kind[b] == 3'd3 ? {1'b0, 2'(b), xdout_tag[b][4:0]} : xdout_tag[b];
    end

    logic [4:0]        cfg_stop_id;
    logic [4:0]        cfg_mem_stop;
    logic              cfg_mem_dir;

    // tracker banks
    ha_bank u_bank0 (
        .clk           (clk),
        .bank_rst      (bank_rst[0]),
        .xwake         (xwake[0]),
        .xreq_valid    (xreq_valid[0]),
        .xreq_entry    (xreq_entry),
        .xreq_kind     (xreq_kind),
        .xreq_line     (xreq_line),
        .xreq_source   (xreq_source),
        .xreq_tag      (xreq_tag),
        .xreq_dir      (xreq_dir),
        .xrsp_cw_valid (xrsp_cw_valid[0]),
        .xrsp_cw_entry (xrsp_cw_entry),
        .xrsp_cw_codes (xrsp_cw_codes),
        .xrsp_ccw_valid(xrsp_ccw_valid[0]),
        .xrsp_ccw_entry(xrsp_ccw_entry),
        .xrsp_ccw_codes(xrsp_ccw_codes),
        .xdin_valid    (xdin_valid[0]),
        .xdin_entry    (xdin_entry[0]),
        .xdin_beat     (xdin_beat[0]),
        .xdin_kind     (xdin_kind[0]),
        .xdin_data     (xdin_data[0]),
        .xdout_valid   (xdout_valid[0]),
        .xdout_dest    (xdout_dest[0]),
        .xdout_tag     (xdout_tag[0]),
        .xdout_kind    (xdout_kind[0]),
        .xdout_beat    (xdout_beat[0]),
        .xdout_dir     (xdout_dir[0]),
        .xdout_data    (xdout_data[0]),
        .xdout_ready   (xdout_ready[0]),
        .xcred_valid   (xcred_valid[0]),
        .xcred_entry   (xcred_entry[0]),
        .cfg_stop_id   (cfg_stop_id),
        .cfg_mem_stop  (cfg_mem_stop),
        .cfg_mem_dir   (cfg_mem_dir),
        .cfg_error     (cfg_error[0]),
        .bank_idle     (bank_idle[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0])
    );

    ha_bank u_bank1 (
        .clk           (clk),
        .bank_rst      (bank_rst[1]),
        .xwake         (xwake[1]),
        .xreq_valid    (xreq_valid[1]),
        .xreq_entry    (xreq_entry),
        .xreq_kind     (xreq_kind),
        .xreq_line     (xreq_line),
        .xreq_source   (xreq_source),
        .xreq_tag      (xreq_tag),
        .xreq_dir      (xreq_dir),
        .xrsp_cw_valid (xrsp_cw_valid[1]),
        .xrsp_cw_entry (xrsp_cw_entry),
        .xrsp_cw_codes (xrsp_cw_codes),
        .xrsp_ccw_valid(xrsp_ccw_valid[1]),
        .xrsp_ccw_entry(xrsp_ccw_entry),
        .xrsp_ccw_codes(xrsp_ccw_codes),
        .xdin_valid    (xdin_valid[1]),
        .xdin_entry    (xdin_entry[1]),
        .xdin_beat     (xdin_beat[1]),
        .xdin_kind     (xdin_kind[1]),
        .xdin_data     (xdin_data[1]),
        .xdout_valid   (xdout_valid[1]),
        .xdout_dest    (xdout_dest[1]),
        .xdout_tag     (xdout_tag[1]),
        .xdout_kind    (xdout_kind[1]),
        .xdout_beat    (xdout_beat[1]),
        .xdout_dir     (xdout_dir[1]),
        .xdout_data    (xdout_data[1]),
        .xdout_ready   (xdout_ready[1]),
        .xcred_valid   (xcred_valid[1]),
        .xcred_entry   (xcred_entry[1]),
        .cfg_stop_id   (cfg_stop_id),
        .cfg_mem_stop  (cfg_mem_stop),
        .cfg_mem_dir   (cfg_mem_dir),
        .cfg_error     (cfg_error[1]),
        .bank_idle     (bank_idle[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2])
    );

    ha_bank u_bank2 (
        .clk           (clk),
        .bank_rst      (bank_rst[2]),
        .xwake         (xwake[2]),
        .xreq_valid    (xreq_valid[2]),
        .xreq_entry    (xreq_entry),
        .xreq_kind     (xreq_kind),
        .xreq_line     (xreq_line),
        .xreq_source   (xreq_source),
        .xreq_tag      (xreq_tag),
        .xreq_dir      (xreq_dir),
        .xrsp_cw_valid (xrsp_cw_valid[2]),
        .xrsp_cw_entry (xrsp_cw_entry),
        .xrsp_cw_codes (xrsp_cw_codes),
        .xrsp_ccw_valid(xrsp_ccw_valid[2]),
        .xrsp_ccw_entry(xrsp_ccw_entry),
        .xrsp_ccw_codes(xrsp_ccw_codes),
        .xdin_valid    (xdin_valid[2]),
        .xdin_entry    (xdin_entry[2]),
        .xdin_beat     (xdin_beat[2]),
        .xdin_kind     (xdin_kind[2]),
        .xdin_data     (xdin_data[2]),
        .xdout_valid   (xdout_valid[2]),
        .xdout_dest    (xdout_dest[2]),
        .xdout_tag     (xdout_tag[2]),
        .xdout_kind    (xdout_kind[2]),
        .xdout_beat    (xdout_beat[2]),
        .xdout_dir     (xdout_dir[2]),
        .xdout_data    (xdout_data[2]),
        .xdout_ready   (xdout_ready[2]),
        .xcred_valid   (xcred_valid[2]),
        .xcred_entry   (xcred_entry[2]),
        .cfg_stop_id   (cfg_stop_id),
        .cfg_mem_stop  (cfg_mem_stop),
        .cfg_mem_dir   (cfg_mem_dir),
        .cfg_error     (cfg_error[2]),
        .bank_idle     (bank_idle[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4])
    );

    ha_bank u_bank3 (
        .clk           (clk),
        .bank_rst      (bank_rst[3]),
        .xwake         (xwake[3]),
        .xreq_valid    (xreq_valid[3]),
        .xreq_entry    (xreq_entry),
        .xreq_kind     (xreq_kind),
        .xreq_line     (xreq_line),
        .xreq_source   (xreq_source),
        .xreq_tag      (xreq_tag),
        .xreq_dir      (xreq_dir),
        .xrsp_cw_valid (xrsp_cw_valid[3]),
        .xrsp_cw_entry (xrsp_cw_entry),
        .xrsp_cw_codes (xrsp_cw_codes),
        .xrsp_ccw_valid(xrsp_ccw_valid[3]),
        .xrsp_ccw_entry(xrsp_ccw_entry),
        .xrsp_ccw_codes(xrsp_ccw_codes),
        .xdin_valid    (xdin_valid[3]),
        .xdin_entry    (xdin_entry[3]),
        .xdin_beat     (xdin_beat[3]),
        .xdin_kind     (xdin_kind[3]),
        .xdin_data     (xdin_data[3]),
        .xdout_valid   (xdout_valid[3]),
        .xdout_dest    (xdout_dest[3]),
        .xdout_tag     (xdout_tag[3]),
        .xdout_kind    (xdout_kind[3]),
        .xdout_beat    (xdout_beat[3]),
        .xdout_dir     (xdout_dir[3]),
        .xdout_data    (xdout_data[3]),
        .xdout_ready   (xdout_ready[3]),
        .xcred_valid   (xcred_valid[3]),
        .xcred_entry   (xcred_entry[3]),
        .cfg_stop_id   (cfg_stop_id),
        .cfg_mem_stop  (cfg_mem_stop),
        .cfg_mem_dir   (cfg_mem_dir),
        .cfg_error     (cfg_error[3]),
        .bank_idle     (bank_idle[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6])
    );

    // spine chains are stitched after placement
    logic unused_scan_in;

    assign unused_scan_in = ^scan_in[9:8];
    assign scan_out[9:8] = 2'b00;

    // configuration
    logic [4:0]  stop;
    logic        config_busy;
    logic        quiet_hold;
    logic        quiet_apply;
    logic        trains_done;
    logic [5:0]  r_cw;
    logic [5:0]  r_ccw;
    logic        hash_sel;
    logic [5:0]  entry_limit;
    logic [7:0]  idle_delay;
    logic [5:0]  claim_limit;
    logic        response_cw;
    logic        response_ccw;
    logic [77:0] response_payload;
    logic [3:0]  stray_error;
    logic [3:0]  protocol_error;

    // sequencer
    logic [62:0] cw_request;
    logic [62:0] ccw_request;
    logic        take_cw;
    logic        take_ccw;
    logic        bounce_cw;
    logic        bounce_ccw;
    logic        order_valid;
    logic        config_valid;
    logic        config_write;
    logic        order_lane;
    logic [1:0]  order_bank;
    logic [4:0]  order_entry;
    logic [1:0]  order_kind;
    logic [39:0] order_line;
    logic [4:0]  order_source;
    logic [7:0]  order_tag;
    logic        order_dir;
    logic        all_free;
    logic [3:0]  nearly_full;
    logic [3:0]  credit_valid;
    logic [3:0][4:0] credit_entry;

    // snoops and trains
    logic        cw_snoop_valid;
    logic [77:0] cw_snoop_payload;
    logic [1:0]  cw_snoop_bank;
    logic [4:0]  cw_snoop_entry;
    logic        cw_snoop_sent;
    logic        cw_return_held;
    logic        cw_snoop_ready;
    logic        cw_room;
    logic        cw_empty;
    logic        ccw_snoop_valid;
    logic [77:0] ccw_snoop_payload;
    logic [1:0]  ccw_snoop_bank;
    logic [4:0]  ccw_snoop_entry;
    logic        ccw_snoop_sent;
    logic        ccw_return_held;
    logic        ccw_snoop_ready;
    logic        ccw_room;
    logic        ccw_empty;
    logic        cw_config_sent;
    logic        ccw_config_sent;
    logic        cw_train_valid;
    logic [1:0]  cw_train_bank;
    logic [4:0]  cw_train_entry;
    logic        ccw_train_valid;
    logic [1:0]  ccw_train_bank;
    logic [4:0]  ccw_train_entry;
    logic [23:0] cw_rsp;
    logic [23:0] ccw_rsp;
    logic [5:0]  cw_slot_claim;
    logic        cw_claim_update;
    logic [5:0]  cw_claim_next;
    logic [5:0]  ccw_slot_claim;
    logic        ccw_claim_update;
    logic [5:0]  ccw_claim_next;
    logic        cw_slots_held;
    logic        ccw_slots_held;

    // beats
    logic [3:0]   cw_beat_want;
    logic [4:0]   cw_beat_entry;
    logic         cw_beat_number;
    logic [1:0]   cw_beat_kind;
    logic [255:0] cw_west_data;
    logic [255:0] cw_east_data;
    logic [3:0]   cw_next_want;
    logic [3:0]   cw_next_take;
    logic         cw_first_free;
    logic         cw_second_free;
    logic [3:0]   cw_grant;
    logic [3:0]   ccw_beat_want;
    logic [4:0]   ccw_beat_entry;
    logic         ccw_beat_number;
    logic [1:0]   ccw_beat_kind;
    logic [255:0] ccw_west_data;
    logic [255:0] ccw_east_data;
    logic [3:0]   ccw_next_want;
    logic [3:0]   ccw_next_take;
    logic         ccw_first_free;
    logic         ccw_second_free;
    logic [3:0]   ccw_grant;
    logic         transfer_pending;

    assign stray_error = {cfg_error[3][0], cfg_error[2][0], cfg_error[1][0], cfg_error[0][0]};
    assign protocol_error = {cfg_error[3][1], cfg_error[2][1], cfg_error[1][1], cfg_error[0][1]};
    assign cfg_stop_id = stop;

    cfg_decode #(
        .ENTRIES(ENTRIES)
    ) u_cfg (
        .clk             (clk),
        .rst             (rst),
        .stop_id         (stop_id),
        .stop            (stop),
        .order_valid     (order_valid),
        .bounce_cw       (bounce_cw),
        .bounce_ccw      (bounce_ccw),
        .config_valid    (config_valid),
        .config_write    (config_write),
        .config_lane     (order_lane),
        .config_source   (order_source),
        .config_tag      (order_tag),
        .config_line     (order_line),
        .all_free        (all_free),
        .queue_empty_cw  (cw_empty),
        .queue_empty_ccw (ccw_empty),
        .snoop_sent_cw   (cw_snoop_sent),
        .snoop_sent_ccw  (ccw_snoop_sent),
        .stray_error     (stray_error),
        .protocol_error  (protocol_error),
        .response_cw     (response_cw),
        .response_ccw    (response_ccw),
        .response_payload(response_payload),
        .response_sent   (cw_config_sent || ccw_config_sent),
        .busy            (config_busy),
        .quiet_hold      (quiet_hold),
        .quiet_apply     (quiet_apply),
        .trains_done     (trains_done),
        .mem_stop        (cfg_mem_stop),
        .mem_dir         (cfg_mem_dir),
        .r_cw            (r_cw),
        .r_ccw           (r_ccw),
        .hash_sel        (hash_sel),
        .entry_limit     (entry_limit),
        .idle_delay      (idle_delay),
        .claim_limit     (claim_limit)
    );

    // ring lanes
    ring_lane #(
        .DIRECTION(1'b0)
    ) u_lane_cw (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .stop          (stop),
        .in_req        (ring_cw_in_req),
        .in_rsp        (ring_cw_in_rsp),
        .in_claim      (ring_cw_in_rsp_claim),
        .in_data       (ring_cw_in_data),
        .in_dhdr       (ring_cw_in_dhdr),
        .out_req       (ring_cw_out_req),
        .out_rsp       (ring_cw_out_rsp),
        .out_claim     (ring_cw_out_rsp_claim),
        .out_data      (ring_cw_out_data),
        .out_dhdr      (ring_cw_out_dhdr),
        .request       (cw_request),
        .take          (take_cw),
        .snoop_valid   (cw_snoop_ready),
        .snoop_payload (cw_snoop_payload),
        .snoop_sent    (cw_snoop_sent),
        .config_valid  (response_cw),
        .config_payload(response_payload),
        .config_sent   (cw_config_sent),
        .rsp           (cw_rsp),
        .train_read    (ccw_train_valid),
        .claim         (cw_slot_claim),
        .claim_update  (cw_claim_update),
        .claim_next    (cw_claim_next),
        .beat_want     (cw_beat_want),
        .beat_entry    (cw_beat_entry),
        .beat_number   (cw_beat_number),
        .beat_kind     (cw_beat_kind),
        .west_data     (cw_west_data),
        .east_data     (cw_east_data),
        .next_want     (cw_next_want),
        .next_take     (cw_next_take),
        .first_free    (cw_first_free),
        .second_free   (cw_second_free),
        .bank_kind     (xdout_kind),
        .bank_dest     (xdout_dest),
        .bank_tag      (home_tag),
        .bank_beat     (xdout_beat),
        .bank_data     (xdout_data),
        .bank_grant    (cw_grant)
    );

    ring_lane #(
        .DIRECTION(1'b1)
    ) u_lane_ccw (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .stop          (stop),
        .in_req        (ring_ccw_in_req),
        .in_rsp        (ring_ccw_in_rsp),
        .in_claim      (ring_ccw_in_rsp_claim),
        .in_data       (ring_ccw_in_data),
        .in_dhdr       (ring_ccw_in_dhdr),
        .out_req       (ring_ccw_out_req),
        .out_rsp       (ring_ccw_out_rsp),
        .out_claim     (ring_ccw_out_rsp_claim),
        .out_data      (ring_ccw_out_data),
        .out_dhdr      (ring_ccw_out_dhdr),
        .request       (ccw_request),
        .take          (take_ccw),
        .snoop_valid   (ccw_snoop_ready),
        .snoop_payload (ccw_snoop_payload),
        .snoop_sent    (ccw_snoop_sent),
        .config_valid  (response_ccw),
        .config_payload(response_payload),
        .config_sent   (ccw_config_sent),
        .rsp           (ccw_rsp),
        .train_read    (cw_train_valid),
        .claim         (ccw_slot_claim),
        .claim_update  (ccw_claim_update),
        .claim_next    (ccw_claim_next),
        .beat_want     (ccw_beat_want),
        .beat_entry    (ccw_beat_entry),
        .beat_number   (ccw_beat_number),
        .beat_kind     (ccw_beat_kind),
        .west_data     (ccw_west_data),
        .east_data     (ccw_east_data),
        .next_want     (ccw_next_want),
        .next_take     (ccw_next_take),
        .first_free    (ccw_first_free),
        .second_free   (ccw_second_free),
        .bank_kind     (xdout_kind),
        .bank_dest     (xdout_dest),
        .bank_tag      (home_tag),
        .bank_beat     (xdout_beat),
        .bank_data     (xdout_data),
        .bank_grant    (ccw_grant)
    );

    // ordering
    seq_order #(
        .ENTRIES(ENTRIES)
    ) u_seq (
        .clk         (clk),
        .rst         (rst),
        .stop        (stop),
        .cw_request  (cw_request),
        .ccw_request (ccw_request),
        .hash_sel    (hash_sel),
        .snoop_room  (cw_room && ccw_room),
        .config_busy (config_busy),
        .quiet_hold  (quiet_hold),
        .credit_valid(credit_valid),
        .credit_entry(credit_entry),
        .take_cw     (take_cw),
        .take_ccw    (take_ccw),
        .bounce_cw   (bounce_cw),
        .bounce_ccw  (bounce_ccw),
        .order_valid (order_valid),
        .config_valid(config_valid),
        .config_write(config_write),
        .order_lane  (order_lane),
        .order_bank  (order_bank),
        .order_entry (order_entry),
        .order_kind  (order_kind),
        .order_line  (order_line),
        .order_source(order_source),
        .order_tag   (order_tag),
        .order_dir   (order_dir),
        .entry_limit (entry_limit),
        .all_free    (all_free),
        .nearly_full (nearly_full)
    );

    // snoop injection
    snoop_queue #(
        .DIRECTION   (1'b0)
    ) u_snq_cw (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .stop        (stop),
        .push        (order_valid),
        .stage_valid (xreq_valid),
        .stage_kind  (xreq_kind),
        .stage_entry (xreq_entry),
        .stage_line  (xreq_line),
        .stage_source(xreq_source),
        .stage_tag   (xreq_tag),
        .pop         (cw_snoop_sent),
        .valid       (cw_snoop_valid),
        .payload     (cw_snoop_payload),
        .head_bank   (cw_snoop_bank),
        .head_entry  (cw_snoop_entry),
        .room        (cw_room),
        .empty       (cw_empty)
    );

    snoop_queue #(
        .DIRECTION   (1'b1)
    ) u_snq_ccw (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .stop        (stop),
        .push        (order_valid),
        .stage_valid (xreq_valid),
        .stage_kind  (xreq_kind),
        .stage_entry (xreq_entry),
        .stage_line  (xreq_line),
        .stage_source(xreq_source),
        .stage_tag   (xreq_tag),
        .pop         (ccw_snoop_sent),
        .valid       (ccw_snoop_valid),
        .payload     (ccw_snoop_payload),
        .head_bank   (ccw_snoop_bank),
        .head_entry  (ccw_snoop_entry),
        .room        (ccw_room),
        .empty       (ccw_empty)
    );

    // response trains and the claims of their return slots, which lie in the other lane
    rsp_assoc u_rsa_cw (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .stop        (stop),
        .delay       (r_cw),
        .clear       (quiet_apply),
        .claim_limit (claim_limit),
        .waiting     (cw_snoop_valid),
        .return_held (cw_return_held),
        .send        (cw_snoop_sent),
        .send_bank   (cw_snoop_bank),
        .send_entry  (cw_snoop_entry),
        .train_valid (cw_train_valid),
        .train_bank  (cw_train_bank),
        .train_entry (cw_train_entry),
        .slot_claim  (ccw_slot_claim),
        .claim_update(ccw_claim_update),
        .claim_next  (ccw_claim_next),
        .holding     (ccw_slots_held)
    );

    rsp_assoc u_rsa_ccw (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .stop        (stop),
        .delay       (r_ccw),
        .clear       (quiet_apply),
        .claim_limit (claim_limit),
        .waiting     (ccw_snoop_valid),
        .return_held (ccw_return_held),
        .send        (ccw_snoop_sent),
        .send_bank   (ccw_snoop_bank),
        .send_entry  (ccw_snoop_entry),
        .train_valid (ccw_train_valid),
        .train_bank  (ccw_train_bank),
        .train_entry (ccw_train_entry),
        .slot_claim  (cw_slot_claim),
        .claim_update(cw_claim_update),
        .claim_next  (cw_claim_next),
        .holding     (cw_slots_held)
    );

    // a snoop leaves only in a cycle whose return slot is held
    assign cw_snoop_ready = cw_snoop_valid && cw_return_held;
    assign ccw_snoop_ready = ccw_snoop_valid && ccw_return_held;

    // crossbar
    xbar_ctl u_xbar (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .order_valid    (order_valid),
        .order_bank     (order_bank),
        .order_entry    (order_entry),
        .order_kind     (order_kind),
        .order_line     (order_line),
        .order_source   (order_source),
        .order_tag      (order_tag),
        .order_dir      (order_dir),
        .cw_train_valid (cw_train_valid),
        .cw_train_bank  (cw_train_bank),
        .cw_train_entry (cw_train_entry),
        .cw_train_codes (ccw_rsp),
        .ccw_train_valid(ccw_train_valid),
        .ccw_train_bank (ccw_train_bank),
        .ccw_train_entry(ccw_train_entry),
        .ccw_train_codes(cw_rsp),
        .cw_beat_want   (cw_beat_want),
        .cw_beat_entry  (cw_beat_entry),
        .cw_beat_number (cw_beat_number),
        .cw_beat_kind   (cw_beat_kind),
        .cw_west_data   (cw_west_data),
        .cw_east_data   (cw_east_data),
        .cw_next_want   (cw_next_want),
        .cw_next_take   (cw_next_take),
        .ccw_beat_want  (ccw_beat_want),
        .ccw_beat_entry (ccw_beat_entry),
        .ccw_beat_number(ccw_beat_number),
        .ccw_beat_kind  (ccw_beat_kind),
        .ccw_west_data  (ccw_west_data),
        .ccw_east_data  (ccw_east_data),
        .ccw_next_want  (ccw_next_want),
        .ccw_next_take  (ccw_next_take),
        .cw_first_free  (cw_first_free),
        .cw_second_free (cw_second_free),
        .ccw_first_free (ccw_first_free),
        .ccw_second_free(ccw_second_free),
        .xdout_valid    (xdout_valid),
        .xdout_dir      (xdout_dir),
        .nearly_full    (nearly_full),
        .cw_grant       (cw_grant),
        .ccw_grant      (ccw_grant),
        .xdout_ready    (xdout_ready),
        .xcred_valid    (xcred_valid),
        .xcred_entry    (xcred_entry),
        .credit_valid   (credit_valid),
        .credit_entry   (credit_entry),
        .xwake          (xwake),
        .xreq_valid     (xreq_valid),
        .xreq_entry     (xreq_entry),
        .xreq_kind      (xreq_kind),
        .xreq_line      (xreq_line),
        .xreq_source    (xreq_source),
        .xreq_tag       (xreq_tag),
        .xreq_dir       (xreq_dir),
        .xrsp_cw_valid  (xrsp_cw_valid),
        .xrsp_cw_entry  (xrsp_cw_entry),
        .xrsp_cw_codes  (xrsp_cw_codes),
        .xrsp_ccw_valid (xrsp_ccw_valid),
        .xrsp_ccw_entry (xrsp_ccw_entry),
        .xrsp_ccw_codes (xrsp_ccw_codes),
        .xdin_valid     (xdin_valid),
        .xdin_entry     (xdin_entry),
        .xdin_beat      (xdin_beat),
        .xdin_kind      (xdin_kind),
        .xdin_data      (xdin_data),
        .busy           (transfer_pending)
    );

    // idle status
    idle_monitor u_idle (
        .clk             (clk),
        .rst             (rst),
        .idle_delay      (idle_delay),
        .order_taken     (take_cw || take_ccw),
        .beat_taken      (|cw_beat_want || |ccw_beat_want),
        .bank_idle       (bank_idle),
        .transfer_pending(transfer_pending),
        .queues_empty    (cw_empty && ccw_empty),
        .trains_done     (trains_done),
        .config_busy     (config_busy),
        .slots_held      (cw_slots_held || ccw_slots_held),
        .pwr_idle        (pwr_idle)
    );

endmodule
