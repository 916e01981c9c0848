// Log packer that stamps up to two events a cycle and assembles them into 512-bit beats.
module cgn_log_packer
    import cgn_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             scan_en,
    input  logic [BANKS-1:0]                 event_nonempty,
    input  logic [BANKS-1:0][EVENT_BITS-1:0] event_head,
    output logic [BANKS-1:0]                 event_pop,
    input  logic                             log_enable,
    input  logic [15:0]                      log_timeout,
    input  logic                             flush,
    input  logic                             init_start,
    input  logic                             clear_record,
    input  logic                             clear_allowed,
    output logic                             log_start,
    output logic                             init_unlogged,   // last initialisation not yet through the packer
    output logic                             beat_valid,
    output logic [511:0]                     beat_data,
    input  logic                             beat_taken
);

    logic [59:0]           cycle_count;
    logic [2:0]            segment_full;     // count segment holds all ones
    logic [16:0]           since_stamp;      // saturates at 65536, the time record mark
    logic                  enable_previous;
    logic                  clear_pending;
    logic                  clear_now;
    logic [BANKS-1:0]      marker_head;      // clear marker at the head of a bank buffer
    logic [BANKS-1:0]      marker_owed;      // marker of the last initialisation still to come
    logic [BANKS-1:0]      stale_head;       // event from before an initialisation without a clear record
    logic                  unlogged_clear;
    logic [BANKS-1:0]      bank_open;
    logic [1:0]            priority_bank;
    logic                  padding;
    logic [15:0]           idle_cycles;
    logic [2:0]            full;             // finished entry waits for the FIFO
    logic [2:0]            assemble;         // entry being filled, one-hot
    logic [2:0]            write_entry;      // oldest finished entry, one-hot
    logic [2:0]            fill;
    logic [3:0]            beat_in_burst;
    logic [2:0][7:0][63:0] slots;

    logic [3:0]            segment_carry;
    logic                  log_stop;
    logic [BANKS-1:0]      rotated;
    logic                  first_valid;
    logic                  second_valid;
    logic [1:0]            first_offset;
    logic [1:0]            second_offset;
    logic [1:0]            first_bank;
    logic [1:0]            second_bank;
    logic [EVENT_BITS-1:0] first_event;
    logic [EVENT_BITS-1:0] second_event;
    logic [2:0]            following;        // entry after the one being filled, one-hot
    logic                  assemble_full;
    logic                  following_full;
    logic                  drop;
    logic                  time_needed;
    logic                  two_slots;
    logic                  pack_allowed;
    logic                  first_item_valid;
    logic                  second_item_valid;
    logic                  use_time;
    logic                  use_first_item;
    logic                  use_second_item;
    logic                  write_first;
    logic                  write_second;
    logic                  take_first;
    logic                  take_second;
    logic                  clear_done;
    logic [63:0]           first_item;
    logic [63:0]           second_item;
    logic [63:0]           first_record;
    logic [63:0]           second_record;
    logic [63:0]           even_record;
    logic [63:0]           odd_record;
    logic                  partial;
    logic                  timeout;
    logic                  records_waiting;
    logic                  pad_request;
    logic                  pad_now;
    logic [7:0]            pad_slots;
    logic                  finish;
    logic                  crossing;

    function automatic logic [63:0] event_record(
        input logic [EVENT_BITS-1:0] data,
        input logic [1:0]            bank,
        input logic [15:0]           delta
    );
        // event types 1 to 3 are also the record types, and n = 4m + bank
        return {2'b00, data[30:29], delta, data[28:23], bank, data[22], data[21:16], data[15:0], 13'd0};
    endfunction

    // CYCLE COUNT
    // The count is kept in four 15-bit segments with registered carries, so
    // no carry runs through more than one segment in a cycle.
    assign segment_carry = {&segment_full[2:0], &segment_full[1:0], segment_full[0], 1'b1};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cycle_count <= '0;
            segment_full <= '0;
        end else begin
            for (int segment = 0; segment < 4; segment++) begin
                if (segment_carry[segment])
                    cycle_count[15*segment +: 15] <= cycle_count[15*segment +: 15] + 15'd1;
            end
            for (int segment = 0; segment < 3; segment++) begin
                if (segment_carry[segment])
                    segment_full[segment] <= cycle_count[15*segment +: 15] == 15'h7ffe;
            end
        end
    end

    // ENABLE EDGES
    always_ff @(posedge clk) begin
        if (!rst_n)
            enable_previous <= 1'b0;
        else
            enable_previous <= log_enable;
    end

    assign log_start = log_enable && !enable_previous;
    assign log_stop = !log_enable && enable_previous;

    // CLEAR MARKERS
    // Every initialisation owes one marker from each bank, also one that logs
    // no clear record. A bank whose marker has come is closed until the clear is
    // packed, because its later events belong to the new mappings. Markers are
    // taken as they arrive and never written. The register file refuses formula
    // writes while init_unlogged is set, so a marker always belongs to the last
    // initialisation. An initialisation that logs no clear record, or whose
    // clear record is dropped because LOG_ENABLE falls before its markers have
    // come, drops the events ahead of those markers for good, so that a ring
    // opened before then never holds them.
    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            marker_head[bank] = event_nonempty[bank] && event_head[bank][30:29] == 2'b00;
            stale_head[bank] = event_nonempty[bank] && !marker_head[bank] && unlogged_clear && marker_owed[bank];
            bank_open[bank] = event_nonempty[bank] && !marker_head[bank] && !stale_head[bank]
                           && (drop || !clear_pending || marker_owed[bank]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            marker_owed <= '0;
        else if (init_start)
            marker_owed <= '1;
        else
            marker_owed <= marker_owed & ~marker_head;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            unlogged_clear <= 1'b0;
        else if (init_start)
            unlogged_clear <= !(clear_record && log_enable);
        else if (marker_owed == '0)
            unlogged_clear <= 1'b0;
        else if (drop)
            unlogged_clear <= 1'b1;
    end

    assign init_unlogged = marker_owed != '0 || clear_pending;

    // BANK PICK
    always_comb begin
        for (int bank = 0; bank < BANKS; bank++)
            rotated[bank] = bank_open[priority_bank + 2'(bank)];
    end

    always_comb begin
        first_valid = 1'b0;
        second_valid = 1'b0;
        first_offset = 2'd0;
        second_offset = 2'd0;
        for (int bank = 0; bank < BANKS; bank++) begin
            if (rotated[bank] && first_valid && !second_valid) begin
                second_valid = 1'b1;
                second_offset = 2'(bank);
            end
            if (rotated[bank] && !first_valid) begin
                first_valid = 1'b1;
                first_offset = 2'(bank);
            end
        end
    end

    assign first_bank = priority_bank + first_offset;
    assign second_bank = priority_bank + second_offset;
    assign first_event = event_head[first_bank];
    assign second_event = event_head[second_bank];

    // RECORD SELECTION
    // A time record and the item after it go out in the same cycle, so that
    // item always gets delta 0. With one slot left, both wait a cycle.
    assign drop = !log_enable;
    assign time_needed = since_stamp[16];
    assign two_slots = fill != 3'd7 || !following_full;
    assign pack_allowed = log_enable && enable_previous && !padding && !assemble_full;
    assign clear_now = clear_pending && clear_allowed && marker_owed == '0;
    assign first_item_valid = clear_now || first_valid;
    assign second_item_valid = clear_now ? first_valid : second_valid;

    assign use_time = pack_allowed && time_needed && first_item_valid && two_slots;
    assign use_first_item = time_needed ? use_time : pack_allowed && first_item_valid;
    assign use_second_item = pack_allowed && !time_needed && second_item_valid && two_slots;
    assign write_first = use_first_item;
    assign write_second = use_time || use_second_item;

    assign take_first = drop ? first_valid : clear_now ? use_second_item : use_first_item;
    assign take_second = drop ? second_valid : !clear_now && use_second_item;
    assign clear_done = clear_now && use_first_item;

    always_comb begin
        event_pop = marker_head | stale_head;
        if (take_first)
            event_pop[first_bank] = 1'b1;
        if (take_second)
            event_pop[second_bank] = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            priority_bank <= 2'd0;
        else if (take_second)
            priority_bank <= second_bank + 2'd1;
        else if (take_first)
            priority_bank <= first_bank + 2'd1;
    end

    // CLEAR RECORD
    always_ff @(posedge clk) begin
        if (!rst_n)
            clear_pending <= 1'b0;
        else if (clear_record && log_enable)
            clear_pending <= 1'b1;
        else if (clear_done || drop)
            clear_pending <= 1'b0;
    end

    // RECORDS
    // The saturated count reads 0 in its low bits, which is the delta of the
    // item that follows a time record.
    assign first_item = clear_now ? {RECORD_CLEAR, since_stamp[15:0], 44'd0}
                                      : event_record(first_event, first_bank, since_stamp[15:0]);
    assign second_item = clear_now ? event_record(first_event, first_bank, 16'd0)
                                       : event_record(second_event, second_bank, 16'd0);

    always_comb begin
        if (padding) begin
            first_record = '0;
            second_record = '0;
        end else if (time_needed) begin
            first_record = {RECORD_TIME, cycle_count};
            second_record = first_item;
        end else begin
            first_record = first_item;
            second_record = second_item;
        end
    end

    assign even_record = fill[0] ? second_record : first_record;
    assign odd_record = fill[0] ? first_record : second_record;

    always_ff @(posedge clk) begin
        if (!rst_n)
            since_stamp <= 17'h10000;
        else if (log_start)
            since_stamp <= 17'h10000;
        else if (write_first)
            since_stamp <= 17'd1;
        else if (!since_stamp[16])
            since_stamp <= since_stamp + 17'd1;
    end

    // PADDING AND TIMEOUT
    // The burst is judged with this cycle's records in it. A record that
    // completes the burst leaves nothing to pad.
    assign partial = fill + 3'(write_first) + 3'(write_second) != 3'd0 || beat_in_burst + 4'(finish) != 4'd0;
    assign timeout = log_timeout != 16'd0 && idle_cycles >= (log_timeout < MIN_LOG_TIMEOUT ? MIN_LOG_TIMEOUT : log_timeout);
    assign pad_request = (flush || log_stop || timeout && !records_waiting) && partial && !padding;
    assign pad_now = padding && !assemble_full;
    assign pad_slots = 8'hff << fill;

    always_ff @(posedge clk) begin
        if (!rst_n || log_start)
            padding <= 1'b0;
        else if (pad_now && beat_in_burst == 4'd15)
            padding <= 1'b0;
        else if (pad_request)
            padding <= 1'b1;
    end

    // A cycle is idle only while no event and no clear record waits for the
    // packer, and the timeout pads nothing in a cycle in which one waits, so
    // a burst is never padded by the timeout while records wait for room or
    // arrive just as the count runs out.
    assign records_waiting = (event_nonempty & ~marker_head & ~stale_head) != '0 || clear_now;

    always_ff @(posedge clk) begin
        if (!rst_n)
            idle_cycles <= '0;
        else if (write_first || !partial || padding || records_waiting)
            idle_cycles <= '0;
        else
            idle_cycles <= idle_cycles + 16'd1;
    end

    // BEAT ENTRIES
    // Three entries are used in turn, the one being filled and up to two
    // finished beats, which the FIFO takes only in cycles that W leaves free.
    // The pointers are one-hot so that every test of an entry is a single
    // AND-OR of flops. A new session drops the beats that were not issued,
    // so that its first record is the time record.
    assign following = {assemble[1:0], assemble[2]};
    assign assemble_full = (full & assemble) != 3'b000;
    assign following_full = (full & following) != 3'b000;

    assign finish = pad_now || (write_first && fill == 3'd7) || (write_second && fill == 3'd6);
    assign crossing = write_second && fill == 3'd7;

    always_ff @(posedge clk) begin
        if (!rst_n || log_start) begin
            full <= '0;
            assemble <= 3'b001;
            write_entry <= 3'b001;
            fill <= '0;
            beat_in_burst <= '0;
        end else begin
            if (pad_now)
                fill <= 3'd0;
            else
                fill <= fill + 3'(write_first) + 3'(write_second);
            full <= (full | (finish ? assemble : 3'b000)) & ~(beat_taken ? write_entry : 3'b000);
            if (finish) begin
                assemble <= following;
                beat_in_burst <= beat_in_burst + 4'd1;
            end
            if (beat_taken)
                write_entry <= {write_entry[1:0], write_entry[2]};
        end
    end

    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
        for (genvar index = 0; index < 8; index++) begin : g_slot
            logic        own;
            logic        enable;
            logic        slot_clk;
            logic [63:0] value;

            assign own = assemble[entry];
            assign enable = own && write_first && fill == 3'(index)
                         || own && write_second && fill != 3'd7 && fill + 3'd1 == 3'(index)
                         || own && pad_now && pad_slots[index]
                         || following[entry] && crossing && index == 0;

            cgn_clock_gate u_gate (
                .clk       (clk),
                .enable    (enable),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always_ff @(posedge slot_clk)
                value <= index % 2 == 0 ? even_record : odd_record;

            assign slots[entry][index] = value;
        end
    end

    // OLDEST FINISHED BEAT
    for (genvar index = 0; index < 8; index++) begin : g_beat
        assign beat_data[64*index +: 64] = {64{write_entry[0]}} & slots[0][index]
                                         | {64{write_entry[1]}} & slots[1][index]
                                         | {64{write_entry[2]}} & slots[2][index];
    end

    assign beat_valid = full != 3'b000;

endmodule
