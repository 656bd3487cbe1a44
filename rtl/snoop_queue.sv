module snoop_queue #(
    parameter bit DIRECTION = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [4:0]  stop,

    input  logic        push,
    input  logic [3:0]  stage_valid,
    input  logic [1:0]  stage_kind,
    input  logic [4:0]  stage_entry,
    input  logic [39:0] stage_line,
    input  logic [4:0]  stage_source,
    input  logic [7:0]  stage_tag,

    input  logic        pop,
    output logic        valid,
    output logic [77:0] payload,
    output logic [1:0]  head_bank,
    output logic [4:0]  head_entry,
    output logic        room,
    output logic        empty
);

    // dest is the last stop covered, home + 11 clockwise and home - 12 (home + 12) counter-clockwise
    localparam logic [5:0] REACH = DIRECTION ? 6'd12 : 6'd11;

    logic [2:0]       write_pointer;
    logic [2:0]       read_pointer;
    logic [3:0]       count;
    logic [7:0][61:0] rows;
    logic             staged;
    logic [61:0]      stage_row;
    logic [61:0]      head;

    // the request register towards the banks stages each snoop for a cycle
    assign staged = |stage_valid;
    assign stage_row = {stage_kind, stage_valid[3] || stage_valid[2], stage_valid[3] || stage_valid[1], stage_entry, stage_line, stage_source, stage_tag};

    for (genvar i = 0; i < 8; i++) begin : g_row
        logic        row_clk;
        logic [61:0] row_q;

        clock_gate u_gate (
            .clk        (clk),
            .enable     (staged && write_pointer == 3'(i)),
            .test_enable(scan_en),
            .gated_clk  (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_q <= stage_row;
        end

        assign rows[i] = row_q;
    end

    // a staged snoop that leaves at once is still written, and both pointers pass it
    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (staged) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + 4'(push) - 4'(pop);
        end
    end

    assign empty = count == 4'd0;
    assign valid = !empty;
    assign room = count <= 4'd6;

    // snoop slot
    logic [5:0] reach_sum;
    logic [4:0] dest;

    assign head = (read_pointer == write_pointer) ? stage_row : rows[read_pointer];
    assign head_bank = head[59:58];
    assign head_entry = head[57:53];
    assign reach_sum = 6'(stop) + REACH;
    assign dest = (reach_sum >= 6'd24) ? 5'(reach_sum - 6'd24) : 5'(reach_sum);
    assign payload = {2'b10, head[61:60], dest, stop, 1'b0, head[59:53], head[52:13], 3'b000, head[7:0], head[12:8]};

endmodule
