// Pacing of the ager's visits to the mapping rows.
module cgn_bank_ager #(
    parameter int EVENT_QUEUE_DEPTH = 16
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        init_active,
    input  logic        enable,
    input  logic [15:0] interval,

    input  logic [5:0]  event_used,
    input  logic [3:0]  alloc_in_flight,

    input  logic        visit_taken,
    input  logic        visit_done,
    output logic        visit_pending,
    output logic [10:0] visit_row
);

    logic        running;
    logic        reserve;
    logic        busy;                    // four event entries held
    logic [15:0] timer;

    assign running = enable && interval != 16'd0 && !init_active;

    // A visit can log four events. It starts only when four entries are free
    // after the allocation credits already granted.
    assign reserve = running && !busy && timer == 16'd0
                  && 7'(event_used) + 7'(alloc_in_flight) + 7'd4 <= 7'(EVENT_QUEUE_DEPTH);

    // VISIT STATE
    always_ff @(posedge clk) begin
        if (!reset_n || init_active) begin
            visit_pending <= 1'b0;
            busy <= 1'b0;
        end else if (reserve) begin
            visit_pending <= 1'b1;
            busy <= 1'b1;
        end else if (visit_pending && !running && !visit_taken) begin
            visit_pending <= 1'b0;
            busy <= 1'b0;
        end else begin
            if (visit_taken)
                visit_pending <= 1'b0;
            if (visit_done)
                busy <= 1'b0;
        end
    end

    // PACING AND ROW ORDER
    always_ff @(posedge clk) begin
        if (!reset_n || init_active) begin
            timer <= '0;
            visit_row <= '0;
        end else if (visit_taken) begin
            // An ager stopped by AGE_INTERVAL 0 in this cycle keeps no wait.
            timer <= (interval == 16'd0) ? 16'd0 : interval - 16'd1;
            visit_row <= visit_row + 11'd1;
        end else if (timer != 16'd0) begin
            timer <= timer - 16'd1;
        end
    end

endmodule
