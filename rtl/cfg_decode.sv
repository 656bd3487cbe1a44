module cfg_decode #(
    parameter int ENTRIES = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [4:0]  stop_id,
    output logic [4:0]  stop,

    input  logic        order_valid,
    input  logic        bounce_cw,
    input  logic        bounce_ccw,
    input  logic        config_valid,
    input  logic        config_write,
    input  logic        config_lane,
    input  logic [4:0]  config_source,
    input  logic [7:0]  config_tag,
    input  logic [39:0] config_line,

    input  logic        all_free,
    input  logic        queue_empty_cw,
    input  logic        queue_empty_ccw,
    input  logic        snoop_sent_cw,
    input  logic        snoop_sent_ccw,
    input  logic [3:0]  stray_error,
    input  logic [3:0]  protocol_error,

    output logic        response_cw,
    output logic        response_ccw,
    output logic [77:0] response_payload,
    input  logic        response_sent,

    output logic        busy,
    output logic        quiet_hold,
    output logic        quiet_apply,
    output logic        trains_done,
    output logic [4:0]  mem_stop,
    output logic        mem_dir,
    output logic [5:0]  r_cw,
    output logic [5:0]  r_ccw,
    output logic        hash_sel,
    input  logic [5:0]  entry_limit,
    output logic [7:0]  idle_delay,
    output logic [5:0]  claim_limit
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] APPLY = 3'd1;
    localparam logic [2:0] HOLD = 3'd2;
    localparam logic [2:0] READ = 3'd3;
    localparam logic [2:0] SEND = 3'd4;

    logic [2:0]  state;
    logic        write;
    logic [7:0]  number;
    logic [31:0] value;
    logic [4:0]  source;
    logic [7:0]  tag;
    logic        lane;

    logic [7:0]  stray_count;
    logic [7:0]  protocol_count;
    logic [31:0] ordered_count;
    logic [31:0] bounced_count;
    logic        ordered_event;
    logic        bounce_cw_event;
    logic        bounce_ccw_event;
    logic [6:0]  since_cw;
    logic [6:0]  since_ccw;

    logic        quiet_write;
    logic        apply_write;
    logic        write_idle_delay;
    logic        write_claim_limit;
    logic        clear_errors;
    logic        clear_ordered;
    logic        clear_bounced;
    logic        quiet_ok;
    logic [31:0] read_value;

    always_ff @(posedge clk) begin
        stop <= stop_id;
    end

    // request
    assign quiet_write = config_write && config_line[7:0] >= 8'd1 && config_line[7:0] <= 8'd4;

    always_ff @(posedge clk) begin
        if (config_valid) begin
            write <= config_write;
            number <= config_line[7:0];
            source <= config_source;
            tag <= config_tag;
            lane <= config_lane;
        end
    end

    // writes at once act from the registered request, a cycle before the value is read back
    assign apply_write = state == APPLY && write;
    assign write_idle_delay = apply_write && number == 8'd6;
    assign write_claim_limit = apply_write && number == 8'd10 && value[5:0] >= 6'd1 && value[5:0] <= 6'd48;
    assign clear_errors = apply_write && number == 8'd7;
    assign clear_ordered = apply_write && number == 8'd8;
    assign clear_bounced = apply_write && number == 8'd9;

    // quiet condition
    always_ff @(posedge clk) begin
        if (rst) begin
            since_cw <= 7'd127;
            since_ccw <= 7'd127;
        end else begin
            if (snoop_sent_cw) begin
                since_cw <= '0;
            end else if (since_cw != 7'd127) begin
                since_cw <= since_cw + 7'd1;
            end
            if (snoop_sent_ccw) begin
                since_ccw <= '0;
            end else if (since_ccw != 7'd127) begin
                since_ccw <= since_ccw + 7'd1;
            end
        end
    end

    assign trains_done = since_cw > 7'(r_cw) && since_ccw > 7'(r_ccw);
    assign quiet_ok = all_free && queue_empty_cw && queue_empty_ccw && trains_done;
    assign quiet_apply = state == HOLD && quiet_ok;

    // state
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (config_valid) begin
                        state <= quiet_write ? HOLD : APPLY;
                    end
                end
                APPLY: begin
                    state <= READ;
                end
                HOLD: begin
                    if (quiet_ok) begin
                        state <= READ;
                    end
                end
                READ: begin
                    state <= SEND;
                end
                default: begin
                    if (response_sent) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // the value register carries the write data and then the value returned
    always_ff @(posedge clk) begin
        if (config_valid) begin
            value <= config_line[39:8];
        end else if (state == READ) begin
            value <= read_value;
        end
    end

    assign busy = state != IDLE;
    assign quiet_hold = state == HOLD;

    // quiet registers
    always_ff @(posedge clk) begin
        if (rst) begin
            mem_stop <= 5'd0;
            r_cw <= 6'd48;
            r_ccw <= 6'd52;
            hash_sel <= 1'b0;
        end else if (quiet_apply) begin
            case (number)
                8'd1: mem_stop <= value[4:0];
                8'd2: r_cw <= value[5:0];
                8'd3: r_ccw <= value[5:0];
                default: hash_sel <= value[0];
            endcase
        end
    end

    logic [5:0] mem_distance;

    assign mem_distance = (mem_stop >= stop) ? 6'(mem_stop) - 6'(stop) : 6'(mem_stop) + 6'd24 - 6'(stop);

    always_ff @(posedge clk) begin
        mem_dir <= mem_distance >= 6'd12;
    end

    // registers written at once
    always_ff @(posedge clk) begin
        if (rst) begin
            idle_delay <= 8'd16;
        end else if (write_idle_delay) begin
            idle_delay <= value[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            claim_limit <= 6'd48;
        end else if (write_claim_limit) begin
            claim_limit <= value[5:0];
        end
    end

    // error counts, saturating
    logic [2:0] stray_add;
    logic [2:0] protocol_add;
    logic [8:0] stray_sum;
    logic [8:0] protocol_sum;

    assign stray_add = 3'(stray_error[0]) + 3'(stray_error[1]) + 3'(stray_error[2]) + 3'(stray_error[3]);
    assign protocol_add = 3'(protocol_error[0]) + 3'(protocol_error[1]) + 3'(protocol_error[2]) + 3'(protocol_error[3]);
    assign stray_sum = 9'(stray_count) + 9'(stray_add);
    assign protocol_sum = 9'(protocol_count) + 9'(protocol_add);

    always_ff @(posedge clk) begin
        if (rst) begin
            stray_count <= '0;
            protocol_count <= '0;
        end else if (clear_errors) begin
            stray_count <= 8'(stray_add);
            protocol_count <= 8'(protocol_add);
        end else begin
            stray_count <= stray_sum[8] ? 8'hff : stray_sum[7:0];
            protocol_count <= protocol_sum[8] ? 8'hff : protocol_sum[7:0];
        end
    end

    // ordering counts, one cycle behind the ordering cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            ordered_event <= 1'b0;
            bounce_cw_event <= 1'b0;
            bounce_ccw_event <= 1'b0;
        end else begin
            ordered_event <= order_valid;
            bounce_cw_event <= bounce_cw;
            bounce_ccw_event <= bounce_ccw;
        end
    end

    // a clear keeps the events of the cycle the write was ordered in
    logic [1:0] bounce_add;

    assign bounce_add = 2'(bounce_cw_event) + 2'(bounce_ccw_event);

    always_ff @(posedge clk) begin
        if (rst) begin
            ordered_count <= '0;
            bounced_count <= '0;
        end else begin
            ordered_count <= clear_ordered ? 32'(ordered_event) : ordered_count + 32'(ordered_event);
            bounced_count <= clear_bounced ? 32'(bounce_add) : bounced_count + 32'(bounce_add);
        end
    end

    // read
    always_comb begin
        case (number)
            8'd0: read_value = {18'd0, 6'(ENTRIES), 3'd0, stop};
            8'd1: read_value = {27'd0, mem_stop};
            8'd2: read_value = {26'd0, r_cw};
            8'd3: read_value = {26'd0, r_ccw};
            8'd4: read_value = {31'd0, hash_sel};
            8'd5: read_value = {26'd0, entry_limit};
            8'd6: read_value = {24'd0, idle_delay};
            8'd7: read_value = {16'd0, protocol_count, stray_count};
            8'd8: read_value = ordered_count;
            8'd9: read_value = bounced_count;
            8'd10: read_value = {26'd0, claim_limit};
            default: read_value = '0;
        endcase
    end

    // CFG_RSP in the lane the request came in
    assign response_cw = state == SEND && !lane;
    assign response_ccw = state == SEND && lane;
    assign response_payload = {4'd7, source, stop, tag, value, number, 16'd0};

endmodule
