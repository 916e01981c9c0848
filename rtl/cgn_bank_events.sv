// Event queue of the bank, pushed to the spine against its buffer credits.
module cgn_bank_events
    import cgn_pkg::*;
#(
    parameter int DEPTH = 16            // 8 to 32
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   scan_en,

    input  logic                   allocation_push,
    input  logic [EVENT_BITS-1:0]  allocation_event,
    input  logic                   marker_request,
    output logic                   marker_waiting,
    input  logic                   engine_push,
    input  logic [EVENT_BITS-1:0]  engine_event,
    output logic                   engine_accept,

    input  logic                   event_credit,
    output logic                   event_valid,
    output logic [EVENT_BITS-1:0]  event_data,
    output logic [5:0]             used
);

    logic [4:0]                        head;
    logic [4:0]                        tail;
    logic [2:0]                        credits;
    logic                              push;
    logic                              pop;
    logic                              marker_push;
    logic [EVENT_BITS-1:0]             push_data;
    logic [DEPTH-1:0][EVENT_BITS-1:0]  entries;

    // PUSH AND POP
    // Allocation events take the port first. The ager's events have their
    // entries reserved and can wait, also behind a clear marker. A marker is
    // an all-zero event (type 0).
    assign marker_push = marker_waiting && !allocation_push && used != 6'(DEPTH);
    assign engine_accept = engine_push && !allocation_push && !marker_waiting && used != 6'(DEPTH);
    assign push = allocation_push || marker_push || engine_accept;
    assign push_data = allocation_push ? allocation_event : marker_push ? '0 : engine_event;
    assign pop = used != 6'd0 && credits != 3'd0;

    // CLEAR MARKER
    // One flag is enough because the register file refuses a formula write
    // until the marker of the last initialisation has reached the spine.
    always_ff @(posedge clk) begin
        if (!reset_n)
            marker_waiting <= 1'b0;
        else
            marker_waiting <= marker_request || (marker_waiting && !marker_push);
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head <= '0;
            tail <= '0;
            used <= '0;
        end else begin
            if (push)
                tail <= tail == 5'(DEPTH - 1) ? 5'd0 : tail + 5'd1;
            if (pop)
                head <= head == 5'(DEPTH - 1) ? 5'd0 : head + 5'd1;
            used <= used + 6'(push) - 6'(pop);
        end
    end

    // ENTRIES
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic                  entry_clk;
        logic [EVENT_BITS-1:0] value;

        cgn_clock_gate u_gate (
            .clk       (clk),
            .enable    (push && tail == 5'(entry)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk)
            value <= push_data;

        assign entries[entry] = value;
    end

    // SPINE CREDITS
    // The spine grants its four buffer entries by pulses after reset.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            credits <= 3'd0;
            event_valid <= 1'b0;
        end else begin
            credits <= credits + 3'(event_credit) - 3'(pop);
            event_valid <= pop;
        end
    end

    always_ff @(posedge clk) begin
        if (pop)
            event_data <= entries[head];
    end

endmodule
