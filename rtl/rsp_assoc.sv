module rsp_assoc (
    input  logic       clk,
    input  logic       rst,
    input  logic       scan_en,
    input  logic [5:0] delay,
    input  logic       clear,

    input  logic       send,
    input  logic [1:0] send_bank,
    input  logic [4:0] send_entry,

    output logic       train_valid,
    output logic [1:0] train_bank,
    output logic [4:0] train_entry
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

endmodule
