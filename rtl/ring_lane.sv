module ring_lane #(
    parameter bit DIRECTION = 1'b0
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,
    input  logic [4:0]        stop,

    input  logic [79:0]       in_req,
    input  logic [23:0]       in_rsp,
    input  logic [5:0]        in_claim,
    input  logic [255:0]      in_data,
    input  logic [22:0]       in_dhdr,
    output logic [79:0]       out_req,
    output logic [23:0]       out_rsp,
    output logic [5:0]        out_claim,
    output logic [255:0]      out_data,
    output logic [22:0]       out_dhdr,

    output logic [62:0]       request,
    input  logic              take,
    input  logic              snoop_valid,
    input  logic [77:0]       snoop_payload,
    output logic              snoop_sent,
    input  logic              config_valid,
    input  logic [77:0]       config_payload,
    output logic              config_sent,

    output logic [23:0]       rsp,
    input  logic              train_read,
    output logic [5:0]        claim,
    input  logic              claim_update,
    input  logic [5:0]        claim_next,

    output logic [3:0]        beat_want,
    output logic [4:0]        beat_entry,
    output logic              beat_number,
    output logic [1:0]        beat_kind,
    output logic [255:0]      west_data,
    output logic [255:0]      east_data,
    output logic [3:0]        next_want,
    input  logic [3:0]        next_take,
    output logic              first_free,
    output logic              second_free,

    input  logic [3:0][2:0]   bank_kind,
    input  logic [3:0][4:0]   bank_dest,
    input  logic [3:0][7:0]   bank_tag,
    input  logic [3:0]        bank_beat,
    input  logic [3:0][255:0] bank_data,
    input  logic [3:0]        bank_grant
);

    // the cw lane meets the west banks (0, 2) first, the ccw lane the east banks (1, 3)
    localparam logic [3:0] FIRST_TAP = DIRECTION ? 4'b1010 : 4'b0101;
    localparam int FIRST_LOW = DIRECTION ? 1 : 0;
    localparam int FIRST_HIGH = FIRST_LOW + 2;
    localparam int SECOND_LOW = DIRECTION ? 0 : 1;
    localparam int SECOND_HIGH = SECOND_LOW + 2;

    logic         req_valid;
    logic         req_rsv;
    logic [77:0]  req_payload;
    logic         beat_valid;
    logic [21:0]  beat_header;
    logic [255:0] beat_data;

    logic         out_req_valid;
    logic         out_req_rsv;
    logic [77:0]  out_req_payload;
    logic         out_beat_valid;
    logic [21:0]  out_beat_header;

    logic         in_req_clk;
    logic         in_data_clk;
    logic         out_req_clk;
    logic         out_data_clk;

    // input register
    clock_gate u_in_req_gate (
        .clk        (clk),
        .enable     (in_req[79]),
        .test_enable(scan_en),
        .gated_clk  (in_req_clk)
    );

    clock_gate u_in_data_gate (
        .clk        (clk),
        .enable     (in_dhdr[22]),
        .test_enable(scan_en),
        .gated_clk  (in_data_clk)
    );

    // every slot passes in reset too, so that other homes' traffic survives it
    always_ff @(posedge clk) begin
        req_valid <= in_req[79];
        req_rsv <= in_req[16];
        rsp <= in_rsp;
        claim <= in_claim;
        beat_valid <= in_dhdr[22];
    end

    // the first cycle after reset still holds a slot sampled in reset
    logic reset_previous;
    logic halted;

    always_ff @(posedge clk) begin
        reset_previous <= rst;
    end

    assign halted = rst || reset_previous;

    always_ff @(posedge in_req_clk) begin
        req_payload <= {in_req[78:17], in_req[15:0]};
    end

    always_ff @(posedge in_data_clk) begin
        beat_header <= in_dhdr[21:0];
        beat_data <= in_data;
    end

    assign request = {req_valid && !halted, req_payload[77:16]};

    // request slot
    logic req_free;
    logic req_insert;
    logic [77:0] insert_payload;

    assign req_free = !req_valid || take;
    assign req_insert = req_free && !halted && (snoop_valid || config_valid);
    assign snoop_sent = req_free && !halted && snoop_valid;
    assign config_sent = req_free && !halted && !snoop_valid && config_valid;
    assign insert_payload = snoop_valid ? snoop_payload : config_payload;

    // beats for this home, decided at the input pins and registered beside the slot so that
    // xdout_ready starts at registers. stop is a strap, so comparing it a cycle early is exact.
    logic arriving_home;

    assign arriving_home = in_dhdr[22] && in_dhdr[18:14] == stop && in_dhdr[21:19] <= 3'd2;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            next_want[b] = arriving_home && in_dhdr[7:6] == 2'(b);
        end
    end

    // a beat taken at the second tap still occupies the lane at the first tap.
    // in reset a beat for this home is dropped and every other beat passes.
    always_ff @(posedge clk) begin
        if (rst) begin
            beat_want <= '0;
            first_free <= !in_dhdr[22] || arriving_home;
            second_free <= !in_dhdr[22] || arriving_home;
        end else begin
            beat_want <= next_want;
            first_free <= !in_dhdr[22] || |(next_take & FIRST_TAP);
            second_free <= !in_dhdr[22] || |next_take;
        end
    end

    assign beat_entry = beat_header[5:1];
    assign beat_number = beat_header[0];
    assign beat_kind = beat_header[20:19];

    // insertion, granted by the xbar at most one bank a cycle
    logic        first_insert;
    logic        second_insert;
    logic [21:0] insert_header;

    assign first_insert = !halted && |(bank_grant & FIRST_TAP);
    assign second_insert = !halted && |(bank_grant & ~FIRST_TAP);

    always_comb begin
        insert_header = '0;
        for (int b = 0; b < 4; b++) begin
            insert_header = insert_header | ({22{bank_grant[b]}} & {bank_kind[b], bank_dest[b], stop, bank_tag[b], bank_beat[b]});
        end
    end

    // data path through both taps
    logic [255:0] first_data;
    logic [255:0] middle_data;
    logic [255:0] second_data;
    logic [255:0] next_data;

    assign first_data = bank_grant[FIRST_LOW] ? bank_data[FIRST_LOW] : bank_data[FIRST_HIGH];
    assign middle_data = first_insert ? first_data : beat_data;
    assign second_data = bank_grant[SECOND_LOW] ? bank_data[SECOND_LOW] : bank_data[SECOND_HIGH];
    assign next_data = second_insert ? second_data : middle_data;

    assign west_data = DIRECTION ? middle_data : beat_data;
    assign east_data = DIRECTION ? beat_data : middle_data;

    // output register
    clock_gate u_out_req_gate (
        .clk        (clk),
        .enable     (req_valid || snoop_valid || config_valid),
        .test_enable(scan_en),
        .gated_clk  (out_req_clk)
    );

    clock_gate u_out_data_gate (
        .clk        (clk),
        .enable     (beat_valid || first_insert || second_insert),
        .test_enable(scan_en),
        .gated_clk  (out_data_clk)
    );

    always_ff @(posedge clk) begin
        out_req_valid <= (req_valid && !take) || req_insert;
        out_req_rsv <= req_rsv;
        out_rsp <= (train_read && !halted) ? '0 : rsp;
        out_claim <= claim_update ? claim_next : claim;
        out_beat_valid <= !second_free || first_insert || second_insert;
    end

    always_ff @(posedge out_req_clk) begin
        out_req_payload <= req_insert ? insert_payload : req_payload;
    end

    always_ff @(posedge out_data_clk) begin
        out_beat_header <= (first_insert || second_insert) ? insert_header : beat_header;
        out_data <= next_data;
    end

    assign out_req = {out_req_valid, out_req_payload[77:16], out_req_rsv, out_req_payload[15:0]};
    assign out_dhdr = {out_beat_valid, out_beat_header};

endmodule
