module bank_cam #(
    parameter int ENTRIES = 32
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               arrive_valid,
    input  logic [ENTRIES-1:0] arrive,
    input  logic [39:0]        arrive_line,
    input  logic [ENTRIES-1:0] live,
    input  logic [ENTRIES-1:0] fire,
    output logic [ENTRIES-1:0] equal,
    output logic [ENTRIES-1:0] match,
    output logic               linked,
    output logic [4:0]         predecessor
);

    logic [39:0]        line [ENTRIES];
    logic [ENTRIES-1:0] youngest;

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (arrive[i])
                line[i] <= arrive_line;
        end
    end

    // the new request becomes the youngest of its line
    always_ff @(posedge clk) begin
        if (reset)
            youngest <= '0;
        else
            youngest <= arrive | (youngest & ~match);
    end

    // arrival compare
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            equal[i] = live[i] && line[i] == arrive_line;
            match[i] = arrive_valid && equal[i] && youngest[i] && !fire[i];
        end
    end

    assign linked = |match;

    always_comb begin
        predecessor = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (match[i])
                predecessor = predecessor | 5'(i);
        end
    end

endmodule
