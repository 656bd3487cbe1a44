module idle_monitor (
    input  logic       clk,
    input  logic       rst,
    input  logic [7:0] idle_delay,

    input  logic       order_taken,
    input  logic       beat_taken,
    input  logic [3:0] bank_idle,
    input  logic       transfer_pending,
    input  logic       queues_empty,
    input  logic       trains_done,
    input  logic       config_busy,
    input  logic       slots_held,

    output logic       pwr_idle
);

    logic       active;
    logic [7:0] quiet_cycles;
    logic [7:0] quiet_next;

    // DR-32: a home that still holds response slots is not idle, since a reset would leave its
    // claims on the ring
    assign active = order_taken || beat_taken || !(&bank_idle) || transfer_pending || !queues_empty || !trains_done || config_busy
                    || slots_held;
    assign quiet_next = active ? 8'd0 : (quiet_cycles == 8'hff ? 8'hff : quiet_cycles + 8'd1);

    always_ff @(posedge clk) begin
        if (rst) begin
            quiet_cycles <= '0;
            pwr_idle <= 1'b0;
        end else begin
            quiet_cycles <= quiet_next;
            pwr_idle <= !active && quiet_next >= idle_delay;
        end
    end

endmodule
