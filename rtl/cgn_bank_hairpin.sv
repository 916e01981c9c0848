// Hairpin check queue of four entries, with its credits to the spine.
module cgn_bank_hairpin
    import cgn_pkg::*;
(
    input  logic                      clk,
    input  logic                      reset_n,
    input  logic                      scan_en,
    input  logic                      init_active,
    input  logic                      credit_restart,     // initialisation finishing

    input  logic                      hairpin_valid,
    input  logic [INDEX_BITS-1:0]     hairpin_index,
    input  logic [SEQUENCE_BITS-1:0]  hairpin_sequence,

    input  logic                      allocation_valid,
    input  logic [INDEX_BITS-1:0]     allocation_index,
    input  logic [SEQUENCE_BITS-1:0]  allocation_sequence,

    input  logic                      grant,
    output logic                      candidate_valid,
    output logic [INDEX_BITS-1:0]     candidate_index,
    output logic [SEQUENCE_BITS-1:0]  candidate_sequence,
    output logic                      candidate_self_hit,
    output logic                      candidate_urgent,   // head has asked the guard
    output logic                      guard_trigger,

    output logic                      hairpin_credit
);

    localparam int ENTRIES = 4;

    logic [1:0]                              head;
    logic [2:0]                              level;
    logic [1:0]                              tail;
    logic                                    push;
    logic                                    pop;
    logic [ENTRIES-1:0][INDEX_BITS-1:0]      entry_index;
    logic [ENTRIES-1:0][SEQUENCE_BITS-1:0]   entry_sequence;
    logic [ENTRIES-1:0]                      entry_self_hit;
    logic [ENTRIES-1:0]                      entry_hit;
    logic [ENTRIES-1:0][3:0]                 entry_wait;
    logic [ENTRIES-1:0]                      entry_flag;
    logic [ENTRIES-1:0]                      entry_trigger;
    logic                                    candidate_hit;
    logic [2:0]                              credits_owed;

    // CANDIDATE
    // An empty queue is bypassed. A check that finds its SRAM free then keeps
    // the five-cycle latency of the inbound lane.
    assign candidate_valid = level != 3'd0 || hairpin_valid;
    assign candidate_index = level != 3'd0 ? entry_index[head] : hairpin_index;
    assign candidate_sequence = level != 3'd0 ? entry_sequence[head] : hairpin_sequence;
    assign candidate_hit = allocation_valid && allocation_sequence == candidate_sequence
                        && allocation_index == candidate_index;
    assign candidate_self_hit = (level != 3'd0 && entry_self_hit[head]) || candidate_hit;
    assign candidate_urgent = level != 3'd0 && entry_flag[head];
    assign guard_trigger = |entry_trigger;

    // QUEUE CONTROL
    assign pop = level != 3'd0 && grant;
    assign push = hairpin_valid && !(level == 3'd0 && grant);
    assign tail = head + level[1:0];

    always_ff @(posedge clk) begin
        if (!reset_n || init_active) begin
            head <= '0;
            level <= '0;
        end else begin
            if (pop)
                head <= head + 2'd1;
            level <= level + 3'(push) - 3'(pop);
        end
    end

    // ENTRIES
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic                     entry_clk;
        logic                     load;
        logic [INDEX_BITS-1:0]    index_value;
        logic [SEQUENCE_BITS-1:0] sequence_value;

        assign load = push && tail == 2'(entry);
        assign entry_hit[entry] = allocation_valid && allocation_sequence == entry_sequence[entry]
                               && allocation_index == entry_index[entry];

        cgn_clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            index_value <= hairpin_index;
            sequence_value <= hairpin_sequence;
        end

        assign entry_index[entry] = index_value;
        assign entry_sequence[entry] = sequence_value;

        always_ff @(posedge clk) begin
            if (load)
                entry_self_hit[entry] <= 1'b0;
            else if (entry_hit[entry])
                entry_self_hit[entry] <= 1'b1;
        end

        // WAIT COUNT
        // Every entry counts its own wait, also behind the head, so the guard
        // requests of stacked checks go out one cycle apart. An entry starts at
        // 1 because the cycle in which its check arrived counts as its first try.
        logic [1:0] position;
        logic       occupied;

        assign position = 2'(entry) - head;
        assign occupied = 3'(position) < level;
        assign entry_trigger[entry] = occupied && entry_wait[entry] == 4'd15 && !entry_flag[entry]
                                   && !(pop && position == 2'd0);

        always_ff @(posedge clk) begin
            if (!reset_n || init_active) begin
                entry_wait[entry] <= '0;
                entry_flag[entry] <= 1'b0;
            end else if (load) begin
                entry_wait[entry] <= 4'd1;
                entry_flag[entry] <= 1'b0;
            end else if (occupied) begin
                if (entry_wait[entry] != 4'd15)
                    entry_wait[entry] <= entry_wait[entry] + 4'd1;
                if (entry_trigger[entry])
                    entry_flag[entry] <= 1'b1;
            end
        end
    end

    // CREDITS
    // Four credits go out when the initialisation finishes, then one for each
    // entry that leaves for its SRAM read.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            credits_owed <= '0;
            hairpin_credit <= 1'b0;
        end else begin
            if (init_active)
                credits_owed <= credit_restart ? 3'd4 : 3'd0;
            else
                credits_owed <= credits_owed + 3'(grant) - 3'(credits_owed != 3'd0);
            hairpin_credit <= credits_owed != 3'd0;
        end
    end

endmodule
