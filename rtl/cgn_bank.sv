// Bank partition holding the mapping entries and free-port bitmaps of 64 local subscribers.
module cgn_bank
    import cgn_pkg::*;
#(
    parameter int EVENT_QUEUE_DEPTH = 32
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic [5:0]                scan_in,
    output logic [5:0]                scan_out,

    input  logic                      cfg_enable,
    input  logic [15:0]               cfg_age_interval,
    input  logic [3:0]                cfg_age_limit,
    input  logic                      init_start,
    output logic                      init_done,

    input  logic                      lookup_valid,
    input  logic [INDEX_BITS-1:0]     lookup_index,
    output logic                      lookup_result_valid,
    output logic [1:0]                lookup_result_status,
    output logic [15:0]               lookup_result_port,

    input  logic                      hairpin_valid,
    input  logic [INDEX_BITS-1:0]     hairpin_index,
    input  logic [SEQUENCE_BITS-1:0]  hairpin_sequence,
    output logic                      hairpin_result_valid,
    output logic [SEQUENCE_BITS-1:0]  hairpin_result_sequence,
    output logic [1:0]                hairpin_result_status,
    output logic [15:0]               hairpin_result_port,
    output logic                      hairpin_credit,

    input  logic                      alloc_valid,
    input  logic [5:0]                alloc_subscriber,
    input  logic                      alloc_proto,
    input  logic [15:0]               alloc_port,
    input  logic [SEQUENCE_BITS-1:0]  alloc_sequence,
    output logic                      alloc_result_valid,
    output logic [SEQUENCE_BITS-1:0]  alloc_result_sequence,
    output logic                      alloc_result_ok,
    output logic [5:0]                alloc_result_offset,
    output logic                      alloc_credit,

    output logic                      event_valid,
    output logic [EVENT_BITS-1:0]     event_data,
    input  logic                      event_credit,

    output logic                      guard_request,

    input  logic [2:0]                counter_select,
    output logic [31:0]               counter_value
);

    localparam int WRITE_BACK_ROWS = 8;
    localparam int SLOT_WRITES = 8;
    localparam int REFRESH_ENTRIES = 4;

    // pin registers
    logic                              reset_n;
    logic                              pin_cfg_enable;
    logic [15:0]                       pin_cfg_age_interval;
    logic [3:0]                        pin_cfg_age_limit;
    logic                              pin_init_start;
    logic                              pin_lookup_valid;
    logic [INDEX_BITS-1:0]             pin_lookup_index;
    logic                              pin_hairpin_valid;
    logic [INDEX_BITS-1:0]             pin_hairpin_index;
    logic [SEQUENCE_BITS-1:0]          pin_hairpin_sequence;
    logic                              pin_alloc_valid;
    logic [5:0]                        pin_alloc_subscriber;
    logic                              pin_alloc_proto;
    logic [15:0]                       pin_alloc_port;
    logic [SEQUENCE_BITS-1:0]          pin_alloc_sequence;
    logic                              pin_event_credit;
    logic [2:0]                        pin_counter_select;

    // initialisation
    logic                              init_active;
    logic [7:0]                        init_row;
    logic                              init_finish;

    // mapping and bitmap SRAMs
    logic [7:0]                        map_enable;
    logic [7:0]                        map_write;
    logic [7:0][7:0]                   map_address;
    logic [127:0]                      map_write_data;
    logic [7:0][127:0]                 map_read_data;
    logic                              bitmap_enable;
    logic                              bitmap_write;
    logic [6:0]                        bitmap_address;
    logic [63:0]                       bitmap_write_data;
    logic [63:0]                       bitmap_read_data;

    // hairpin queue
    logic                              hairpin_candidate_valid;
    logic [INDEX_BITS-1:0]             hairpin_candidate_index;
    logic [SEQUENCE_BITS-1:0]          hairpin_candidate_sequence;
    logic                              hairpin_candidate_self_hit;
    logic                              hairpin_candidate_urgent;
    logic                              hairpin_trigger;
    logic                              hairpin_grant;

    // allocator
    logic                              done_valid;
    logic                              done_ok;
    logic [INDEX_BITS-1:0]             done_index;
    logic [15:0]                       done_port;
    logic [SEQUENCE_BITS-1:0]          done_sequence;
    logic                              allocation_made;
    logic [3:0]                        alloc_in_flight;
    logic [5:0]                        event_used;
    logic [5:0]                        event_committed;
    logic                              marker_waiting;

    // update engine
    logic                              read_request;
    logic [10:0]                       read_row;
    logic                              read_grant;
    logic                              write_request;
    logic [10:0]                       write_row;
    logic [127:0]                      write_data;
    logic                              write_grant;
    logic [SLOT_WRITES-1:0]            slot_write_valid;
    logic [SLOT_WRITES-1:0][INDEX_BITS-1:0] slot_write_index;
    logic [SLOT_WRITES-1:0][16:0]      slot_write_value;
    logic [4:0]                        slot_write_used;
    logic                              held_valid;
    logic [10:0]                       held_row;
    logic [127:0]                      held_data;
    logic                              recent_valid;
    logic [10:0]                       recent_row;
    logic [127:0]                      recent_data;
    logic                              engine_event_request;
    logic [EVENT_BITS-1:0]             engine_event;
    logic                              engine_event_accept;
    logic                              release_valid;
    logic [10:0]                       release_row;
    logic [3:0]                        release_mask;
    logic                              release_taken;
    logic [2:0]                        expired_count;
    logic [2:0]                        damaged_count;
    logic [1:0]                        refresh_dropped;

    // ager
    logic                              visit_pending;
    logic [10:0]                       visit_row;
    logic                              visit_taken;
    logic                              visit_done;

    // lanes
    logic                              lookup_refresh_valid;
    logic [INDEX_BITS-1:0]             lookup_refresh_index;
    logic [15:0]                       lookup_refresh_port;
    logic                              lookup_parity_error;
    logic [SEQUENCE_BITS-1:0]          lookup_result_sequence;
    logic                              hairpin_refresh_valid;
    logic [INDEX_BITS-1:0]             hairpin_refresh_index;
    logic [15:0]                       hairpin_refresh_port;
    logic                              hairpin_parity_error;

    // SCAN
    // Chains are stitched after synthesis.
    assign scan_out = '0;

    // PIN REGISTERS
    // The reset is registered at the pin like every other input. It fans out
    // to every control flop, and the wire from the spine takes most of a cycle.
    always_ff @(posedge clk)
        reset_n <= rst_n;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pin_init_start <= 1'b0;
            pin_lookup_valid <= 1'b0;
            pin_hairpin_valid <= 1'b0;
            pin_alloc_valid <= 1'b0;
            pin_event_credit <= 1'b0;
            pin_cfg_enable <= 1'b0;
        end else begin
            pin_init_start <= init_start;
            pin_lookup_valid <= lookup_valid;
            pin_hairpin_valid <= hairpin_valid;
            pin_alloc_valid <= alloc_valid;
            pin_event_credit <= event_credit;
            pin_cfg_enable <= cfg_enable;
        end
    end

    always_ff @(posedge clk) begin
        pin_cfg_age_interval <= cfg_age_interval;
        pin_cfg_age_limit <= cfg_age_limit;
        pin_lookup_index <= lookup_index;
        pin_hairpin_index <= hairpin_index;
        pin_hairpin_sequence <= hairpin_sequence;
        pin_alloc_subscriber <= alloc_subscriber;
        pin_alloc_proto <= alloc_proto;
        pin_alloc_port <= alloc_port;
        pin_alloc_sequence <= alloc_sequence;
        pin_counter_select <= counter_select;
    end

    // INITIALISATION
    // Row r of all eight mapping SRAMs and bitmap row r (r < 128) are written
    // in cycle r, and nothing else reaches the SRAMs until row 255 is done.
    assign init_finish = init_active && init_row == 8'd255;

    always_ff @(posedge clk) begin
        if (!reset_n || pin_init_start) begin
            init_active <= 1'b1;
            init_row <= '0;
        end else if (init_active) begin
            init_row <= init_row + 8'd1;
            if (init_finish)
                init_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            init_done <= 1'b0;
        else
            init_done <= !init_active;
    end

    // MAPPING SRAMS
    for (genvar macro = 0; macro < 8; macro++) begin : g_map
        cgn_sram_256x128 u_map (
            .clk          (clk),
            .chip_enable  (map_enable[macro]),
            .write_enable (map_write[macro]),
            .address      (map_address[macro]),
            .write_data   (map_write_data),
            .read_data    (map_read_data[macro])
        );
    end

    cgn_sram_128x64 u_bitmap (
        .clk          (clk),
        .chip_enable  (bitmap_enable),
        .write_enable (bitmap_write),
        .address      (bitmap_address),
        .write_data   (bitmap_write_data),
        .read_data    (bitmap_read_data)
    );

    // MACRO ACCESS
    cgn_bank_access u_access (
        .clk             (clk),
        .reset_n         (reset_n),
        .init_active     (init_active),
        .init_row        (init_row),
        .lookup_request  (pin_lookup_valid),
        .lookup_row      (pin_lookup_index[12:2]),
        .hairpin_request (hairpin_candidate_valid),
        .hairpin_row     (hairpin_candidate_index[12:2]),
        .hairpin_flag    (hairpin_candidate_urgent),
        .hairpin_trigger (hairpin_trigger),
        .hairpin_grant   (hairpin_grant),
        .write_request   (write_request),
        .write_row       (write_row),
        .write_data      (write_data),
        .write_grant     (write_grant),
        .read_request    (read_request),
        .read_row        (read_row),
        .read_grant      (read_grant),
        .guard_request   (guard_request),
        .sram_enable     (map_enable),
        .sram_write      (map_write),
        .sram_address    (map_address),
        .sram_write_data (map_write_data)
    );

    // INBOUND LANE
    // Every request gets its verdict five cycles later, even one that arrives
    // during the initialisation, when the SRAMs are not its to read.
    cgn_bank_lane #(
        .SLOT_WRITES (SLOT_WRITES)
    ) u_lookup_lane (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .grant               (pin_lookup_valid),
        .grant_index         (pin_lookup_index),
        .grant_sequence      ('0),
        .grant_self_hit      (1'b0),
        .allocation_valid    (1'b0),
        .allocation_index    ('0),
        .allocation_sequence ('0),
        .sram_read_data      (map_read_data),
        .slot_write_valid    (slot_write_valid),
        .slot_write_index    (slot_write_index),
        .slot_write_value    (slot_write_value),
        .held_valid          (held_valid),
        .held_row            (held_row),
        .held_data           (held_data),
        .recent_valid        (recent_valid),
        .recent_row          (recent_row),
        .recent_data         (recent_data),
        .result_valid        (lookup_result_valid),
        .result_status       (lookup_result_status),
        .result_port         (lookup_result_port),
        .result_sequence     (lookup_result_sequence),
        .refresh_valid       (lookup_refresh_valid),
        .refresh_index       (lookup_refresh_index),
        .refresh_port        (lookup_refresh_port),
        .parity_error        (lookup_parity_error)
    );

    // HAIRPIN QUEUE AND LANE
    cgn_bank_hairpin u_hairpin (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .init_active         (init_active),
        .credit_restart      (init_finish),
        .hairpin_valid       (pin_hairpin_valid),
        .hairpin_index       (pin_hairpin_index),
        .hairpin_sequence    (pin_hairpin_sequence),
        .allocation_valid    (allocation_made),
        .allocation_index    (done_index),
        .allocation_sequence (done_sequence),
        .grant               (hairpin_grant),
        .candidate_valid     (hairpin_candidate_valid),
        .candidate_index     (hairpin_candidate_index),
        .candidate_sequence  (hairpin_candidate_sequence),
        .candidate_self_hit  (hairpin_candidate_self_hit),
        .candidate_urgent    (hairpin_candidate_urgent),
        .guard_trigger       (hairpin_trigger),
        .hairpin_credit      (hairpin_credit)
    );

    cgn_bank_lane #(
        .SLOT_WRITES (SLOT_WRITES)
    ) u_hairpin_lane (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .grant               (hairpin_grant),
        .grant_index         (hairpin_candidate_index),
        .grant_sequence      (hairpin_candidate_sequence),
        .grant_self_hit      (hairpin_candidate_self_hit),
        .allocation_valid    (allocation_made),
        .allocation_index    (done_index),
        .allocation_sequence (done_sequence),
        .sram_read_data      (map_read_data),
        .slot_write_valid    (slot_write_valid),
        .slot_write_index    (slot_write_index),
        .slot_write_value    (slot_write_value),
        .held_valid          (held_valid),
        .held_row            (held_row),
        .held_data           (held_data),
        .recent_valid        (recent_valid),
        .recent_row          (recent_row),
        .recent_data         (recent_data),
        .result_valid        (hairpin_result_valid),
        .result_status       (hairpin_result_status),
        .result_port         (hairpin_result_port),
        .result_sequence     (hairpin_result_sequence),
        .refresh_valid       (hairpin_refresh_valid),
        .refresh_index       (hairpin_refresh_index),
        .refresh_port        (hairpin_refresh_port),
        .parity_error        (hairpin_parity_error)
    );

    // ALLOCATOR
    // Four event entries are kept back from the credits for the ager's next
    // visit. Otherwise a spine that holds credits it does not use stops ageing.
    // A clear marker still waiting for its entry takes one more.
    assign event_committed = event_used + 6'd4 + 6'(marker_waiting);
    assign allocation_made = done_valid && done_ok;

    cgn_bank_allocator #(
        .WRITE_BACK_ROWS   (WRITE_BACK_ROWS),
        .SLOT_WRITES       (SLOT_WRITES),
        .EVENT_QUEUE_DEPTH (EVENT_QUEUE_DEPTH)
    ) u_allocator (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .init_active           (init_active),
        .init_row              (init_row),
        .alloc_valid           (pin_alloc_valid),
        .alloc_subscriber      (pin_alloc_subscriber),
        .alloc_proto           (pin_alloc_proto),
        .alloc_port            (pin_alloc_port),
        .alloc_sequence        (pin_alloc_sequence),
        .release_valid         (release_valid),
        .release_row           (release_row),
        .release_mask          (release_mask),
        .release_taken         (release_taken),
        .slot_write_used       (slot_write_used),
        .event_used            (event_committed),
        .alloc_in_flight       (alloc_in_flight),
        .done_valid            (done_valid),
        .done_ok               (done_ok),
        .done_index            (done_index),
        .done_port             (done_port),
        .done_sequence         (done_sequence),
        .alloc_result_valid    (alloc_result_valid),
        .alloc_result_sequence (alloc_result_sequence),
        .alloc_result_ok       (alloc_result_ok),
        .alloc_result_offset   (alloc_result_offset),
        .alloc_credit          (alloc_credit),
        .bitmap_enable         (bitmap_enable),
        .bitmap_write          (bitmap_write),
        .bitmap_address        (bitmap_address),
        .bitmap_write_data     (bitmap_write_data),
        .bitmap_read_data      (bitmap_read_data)
    );

    // UPDATE ENGINE
    cgn_bank_update #(
        .SLOT_WRITES     (SLOT_WRITES),
        .REFRESH_ENTRIES (REFRESH_ENTRIES)
    ) u_update (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .init_active           (init_active),
        .age_limit             (pin_cfg_age_limit),
        .allocation_valid      (allocation_made),
        .allocation_index      (done_index),
        .allocation_port       (done_port),
        .lookup_refresh_valid  (lookup_refresh_valid),
        .lookup_refresh_index  (lookup_refresh_index),
        .lookup_refresh_port   (lookup_refresh_port),
        .hairpin_refresh_valid (hairpin_refresh_valid),
        .hairpin_refresh_index (hairpin_refresh_index),
        .hairpin_refresh_port  (hairpin_refresh_port),
        .visit_pending         (visit_pending),
        .visit_row             (visit_row),
        .visit_taken           (visit_taken),
        .visit_done            (visit_done),
        .read_request          (read_request),
        .read_row              (read_row),
        .read_grant            (read_grant),
        .write_request         (write_request),
        .write_row             (write_row),
        .write_data            (write_data),
        .write_grant           (write_grant),
        .sram_read_data        (map_read_data),
        .slot_write_valid      (slot_write_valid),
        .slot_write_index      (slot_write_index),
        .slot_write_value      (slot_write_value),
        .held_valid            (held_valid),
        .held_row              (held_row),
        .held_data             (held_data),
        .recent_valid          (recent_valid),
        .recent_row            (recent_row),
        .recent_data           (recent_data),
        .event_request         (engine_event_request),
        .event_data            (engine_event),
        .event_accept          (engine_event_accept),
        .release_valid         (release_valid),
        .release_row           (release_row),
        .release_mask          (release_mask),
        .release_taken         (release_taken),
        .slot_write_used       (slot_write_used),
        .expired_count         (expired_count),
        .damaged_count         (damaged_count),
        .refresh_dropped       (refresh_dropped)
    );

    // AGER
    cgn_bank_ager #(
        .EVENT_QUEUE_DEPTH (EVENT_QUEUE_DEPTH)
    ) u_ager (
        .clk             (clk),
        .reset_n         (reset_n),
        .init_active     (init_active),
        .enable          (pin_cfg_enable),
        .interval        (pin_cfg_age_interval),
        .event_used      (event_used),
        .alloc_in_flight (alloc_in_flight),
        .visit_taken     (visit_taken),
        .visit_done      (visit_done),
        .visit_pending   (visit_pending),
        .visit_row       (visit_row)
    );

    // EVENT QUEUE
    // Each initialisation queues a clear marker behind the events from before
    // it, and the spine packs the clear record when the markers of all four
    // banks have arrived. The ports need not wait for a stalled log.
    cgn_bank_events #(
        .DEPTH (EVENT_QUEUE_DEPTH)
    ) u_events (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .allocation_push  (allocation_made),
        .allocation_event ({EVENT_ALLOCATE, done_index, done_port}),
        .marker_request   (pin_init_start),
        .marker_waiting   (marker_waiting),
        .engine_push      (engine_event_request),
        .engine_event     (engine_event),
        .engine_accept    (engine_event_accept),
        .event_credit     (pin_event_credit),
        .event_valid      (event_valid),
        .event_data       (event_data),
        .used             (event_used)
    );

    // COUNTERS
    cgn_bank_counters u_counters (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .allocation      (allocation_made),
        .exhaustion      (done_valid && !done_ok),
        .expired         (expired_count),
        .lookup_parity   (lookup_parity_error),
        .hairpin_parity  (hairpin_parity_error),
        .damaged         (damaged_count),
        .refresh_dropped (refresh_dropped),
        .select          (pin_counter_select),
        .value           (counter_value)
    );

endmodule
