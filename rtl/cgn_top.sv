// Spine of Hiunchuli-CGN with its four banks and the log writer.
module cgn_top
    import cgn_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         lite_clk,
    input  logic         lite_rst_n,

    // INBOUND CHECK
    input  logic         in_req_valid,
    output logic         in_req_ready,
    input  logic [71:0]  in_req_data,
    output logic         in_verdict_valid,
    output logic [65:0]  in_verdict_data,

    // OUTBOUND REQUEST
    input  logic         out_req_valid,
    output logic         out_req_ready,
    input  logic [119:0] out_req_data,
    output logic         out_result_valid,
    output logic [113:0] out_result_data,

    // LOG WRITE MASTER
    output logic         log_awvalid,
    input  logic         log_awready,
    output logic [39:0]  log_awaddr,
    output logic [7:0]   log_awlen,
    output logic [2:0]   log_awsize,
    output logic [1:0]   log_awburst,
    output logic         log_wvalid,
    input  logic         log_wready,
    output logic [511:0] log_wdata,
    output logic [63:0]  log_wstrb,
    output logic         log_wlast,
    input  logic         log_bvalid,
    output logic         log_bready,
    input  logic [1:0]   log_bresp,

    // REGISTER PORT
    input  logic         lite_awvalid,
    output logic         lite_awready,
    input  logic [11:0]  lite_awaddr,
    input  logic         lite_wvalid,
    output logic         lite_wready,
    input  logic [31:0]  lite_wdata,
    input  logic [3:0]   lite_wstrb,
    output logic         lite_bvalid,
    input  logic         lite_bready,
    output logic [1:0]   lite_bresp,
    input  logic         lite_arvalid,
    output logic         lite_arready,
    input  logic [11:0]  lite_araddr,
    output logic         lite_rvalid,
    input  logic         lite_rready,
    output logic [31:0]  lite_rdata,
    output logic [1:0]   lite_rresp,
    output logic         lite_irq,

    // SCAN
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [39:0]  scan_in,         // chains 24 to 39 are stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [39:0]  scan_out
);

    // RESETS
    logic       core_reset_n;
    logic       port_reset_n;
    logic [3:0] bank_reset_n;
    logic       log_reset_n;
    logic       channel_reset_n;
    logic       lite_reset_held_n;

    cgn_reset_pipe u_reset_pipe (
        .clk               (clk),
        .lite_clk          (lite_clk),
        .rst_n             (rst_n),
        .lite_rst_n        (lite_rst_n),
        .core_reset_n      (core_reset_n),
        .port_reset_n      (port_reset_n),
        .bank_reset_n      (bank_reset_n),
        .log_reset_n       (log_reset_n),
        .channel_reset_n   (channel_reset_n),
        .lite_reset_held_n (lite_reset_held_n)
    );

    // REGISTER PORT
    logic        request_toggle;
    logic        request_write;
    logic [9:0]  request_address;
    logic [31:0] request_data;
    logic [3:0]  request_strobe;
    logic        response_toggle;
    logic [1:0]  response_code;
    logic [31:0] response_data;
    logic        interrupt;

    cgn_lite_slave u_lite_slave (
        .lite_clk        (lite_clk),
        .lite_rst_n      (lite_rst_n),
        .scan_en         (scan_en),
        .rst_n           (rst_n),
        .core_reset_n    (core_reset_n),
        .lite_awvalid    (lite_awvalid),
        .lite_awready    (lite_awready),
        .lite_awaddr     (lite_awaddr),
        .lite_wvalid     (lite_wvalid),
        .lite_wready     (lite_wready),
        .lite_wdata      (lite_wdata),
        .lite_wstrb      (lite_wstrb),
        .lite_bvalid     (lite_bvalid),
        .lite_bready     (lite_bready),
        .lite_bresp      (lite_bresp),
        .lite_arvalid    (lite_arvalid),
        .lite_arready    (lite_arready),
        .lite_araddr     (lite_araddr),
        .lite_rvalid     (lite_rvalid),
        .lite_rready     (lite_rready),
        .lite_rdata      (lite_rdata),
        .lite_rresp      (lite_rresp),
        .lite_irq        (lite_irq),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_strobe  (request_strobe),
        .response_toggle (response_toggle),
        .response_code   (response_code),
        .response_data   (response_data),
        .interrupt       (interrupt)
    );

    // REGISTERS
    logic        init_start;
    logic [3:0]  bank_ready;
    logic [3:0]  init_pending;
    logic        banks_ready;
    logic [2:0]  counter_select;
    logic        counter_capture;
    logic        inbound_busy;
    logic        outbound_busy;
    logic        init_unlogged;
    logic        log_error;
    logic [31:0] ring_write;
    logic        enable;
    logic        log_enable;
    logic [31:0] inside_base;
    logic [31:0] public_base;
    logic [15:0] port_base;
    logic [3:0]  share_shift;
    logic [7:0]  address_mask;
    logic [9:0]  port_mask;
    logic [7:0]  subscriber_mask;
    logic [15:0] age_interval;
    logic [3:0]  age_limit;
    logic [27:0] ring_base;
    logic [4:0]  ring_size;
    logic [31:0] ring_read;
    logic [15:0] log_timeout;
    logic        flush;
    logic        clear_record;
    logic        error_clear;

    // LINK RETURN SIDE
    logic [3:0]                    lookup_result_valid;
    logic [3:0][1:0]               lookup_result_status;
    logic [3:0][15:0]              lookup_result_port;
    logic [3:0]                    hairpin_result_valid;
    logic [3:0][SEQUENCE_BITS-1:0] hairpin_result_sequence;
    logic [3:0][1:0]               hairpin_result_status;
    logic [3:0][15:0]              hairpin_result_port;
    logic [3:0]                    hairpin_credit;
    logic [3:0]                    alloc_result_valid;
    logic [3:0][SEQUENCE_BITS-1:0] alloc_result_sequence;
    logic [3:0]                    alloc_result_ok;
    logic [3:0][5:0]               alloc_result_offset;
    logic [3:0]                    alloc_credit;
    logic [3:0]                    event_valid;
    logic [3:0][EVENT_BITS-1:0]    event_data;
    logic [3:0]                    guard_request;
    logic [3:0]                    init_done;
    logic [3:0][31:0]              counter_value;

    cgn_registers u_registers (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .lite_reset_n    (lite_reset_held_n),
        .scan_en         (scan_en),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_strobe  (request_strobe),
        .response_toggle (response_toggle),
        .response_code   (response_code),
        .response_data   (response_data),
        .interrupt       (interrupt),
        .init_start      (init_start),
        .init_done       (init_done),
        .bank_ready      (bank_ready),
        .init_pending    (init_pending),
        .counter_select  (counter_select),
        .counter_capture (counter_capture),
        .counter_value   (counter_value),
        .busy            (inbound_busy | outbound_busy),
        .init_unlogged   (init_unlogged),
        .log_error       (log_error),
        .ring_write      (ring_write),
        .enable          (enable),
        .log_enable      (log_enable),
        .inside_base     (inside_base),
        .public_base     (public_base),
        .port_base       (port_base),
        .share_shift     (share_shift),
        .address_mask    (address_mask),
        .port_mask       (port_mask),
        .subscriber_mask (subscriber_mask),
        .age_interval    (age_interval),
        .age_limit       (age_limit),
        .ring_base       (ring_base),
        .ring_size       (ring_size),
        .ring_read       (ring_read),
        .log_timeout     (log_timeout),
        .flush           (flush),
        .clear_record    (clear_record),
        .error_clear     (error_clear)
    );

    assign banks_ready = &bank_ready;

    // FORMULA COPIES
    // The formula registers sit at the north end and reach the decoders and the
    // join through two copy registers. The formula changes only while the ports
    // are disabled and idle, which hides the two cycles of delay.
    logic [109:0] formula_near;
    logic [31:0]  inside_base_copy;
    logic [31:0]  public_base_copy;
    logic [15:0]  port_base_copy;
    logic [3:0]   share_shift_copy;
    logic [7:0]   address_mask_copy;
    logic [9:0]   port_mask_copy;
    logic [7:0]   subscriber_mask_copy;

    always_ff @(posedge clk) begin
        formula_near <= {inside_base, public_base, port_base, share_shift, address_mask, port_mask, subscriber_mask};
        {inside_base_copy, public_base_copy, port_base_copy, share_shift_copy,
         address_mask_copy, port_mask_copy, subscriber_mask_copy} <= formula_near;
    end

    // INBOUND PIPELINE
    logic [3:0]            lookup_valid;
    logic [INDEX_BITS-1:0] lookup_index;

    cgn_inbound_pipe u_inbound_pipe (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .port_reset_n         (port_reset_n),
        .in_req_valid         (in_req_valid),
        .in_req_ready         (in_req_ready),
        .in_req_data          (in_req_data),
        .in_verdict_valid     (in_verdict_valid),
        .in_verdict_data      (in_verdict_data),
        .enable               (enable),
        .banks_ready          (banks_ready),
        .inside_base          (inside_base_copy),
        .public_base          (public_base_copy),
        .port_base            (port_base_copy),
        .share_shift          (share_shift_copy),
        .address_mask         (address_mask_copy),
        .port_mask            (port_mask_copy),
        .guard_request        (guard_request),
        .lookup_valid         (lookup_valid),
        .lookup_index         (lookup_index),
        .lookup_result_valid  (lookup_result_valid),
        .lookup_result_status (lookup_result_status),
        .lookup_result_port   (lookup_result_port),
        .busy                 (inbound_busy)
    );

    // OUTBOUND PIPELINE
    logic [3:0]               alloc_valid;
    logic [5:0]               alloc_subscriber;
    logic                     alloc_proto;
    logic [15:0]              alloc_port;
    logic [SEQUENCE_BITS-1:0] alloc_sequence;
    logic [3:0]               hairpin_valid;
    logic [INDEX_BITS-1:0]    hairpin_index;
    logic [SEQUENCE_BITS-1:0] hairpin_sequence;

    cgn_outbound_pipe u_outbound_pipe (
        .clk                     (clk),
        .reset_n                 (core_reset_n),
        .port_reset_n            (port_reset_n),
        .scan_en                 (scan_en),
        .out_req_valid           (out_req_valid),
        .out_req_ready           (out_req_ready),
        .out_req_data            (out_req_data),
        .out_result_valid        (out_result_valid),
        .out_result_data         (out_result_data),
        .enable                  (enable),
        .banks_ready             (banks_ready),
        .init_pending            (init_pending),
        .inside_base             (inside_base_copy),
        .public_base             (public_base_copy),
        .port_base               (port_base_copy),
        .share_shift             (share_shift_copy),
        .address_mask            (address_mask_copy),
        .port_mask               (port_mask_copy),
        .subscriber_mask         (subscriber_mask_copy),
        .alloc_valid             (alloc_valid),
        .alloc_subscriber        (alloc_subscriber),
        .alloc_proto             (alloc_proto),
        .alloc_port              (alloc_port),
        .alloc_sequence          (alloc_sequence),
        .hairpin_valid           (hairpin_valid),
        .hairpin_index           (hairpin_index),
        .hairpin_sequence        (hairpin_sequence),
        .alloc_credit            (alloc_credit),
        .hairpin_credit          (hairpin_credit),
        .alloc_result_valid      (alloc_result_valid),
        .alloc_result_sequence   (alloc_result_sequence),
        .alloc_result_ok         (alloc_result_ok),
        .alloc_result_offset     (alloc_result_offset),
        .hairpin_result_valid    (hairpin_result_valid),
        .hairpin_result_sequence (hairpin_result_sequence),
        .hairpin_result_status   (hairpin_result_status),
        .hairpin_result_port     (hairpin_result_port),
        .busy                    (outbound_busy)
    );

    // LOG WRITER
    logic [3:0] event_credit;

    cgn_log u_log (
        .clk           (clk),
        .rst_n         (log_reset_n),
        .channel_rst_n (channel_reset_n),
        .scan_en       (scan_en),
        .event_valid   (event_valid),
        .event_data    (event_data),
        .event_credit  (event_credit),
        .log_enable    (log_enable),
        .ring_base     (ring_base),
        .ring_size     (ring_size),
        .ring_read     (ring_read),
        .log_timeout   (log_timeout),
        .flush         (flush),
        .init_start    (init_start),
        .clear_record  (clear_record),
        .clear_allowed (banks_ready),
        .init_unlogged (init_unlogged),
        .error_clear   (error_clear),
        .ring_write    (ring_write),
        .log_error     (log_error),
        .log_awvalid   (log_awvalid),
        .log_awready   (log_awready),
        .log_awaddr    (log_awaddr),
        .log_awlen     (log_awlen),
        .log_awsize    (log_awsize),
        .log_awburst   (log_awburst),
        .log_wvalid    (log_wvalid),
        .log_wready    (log_wready),
        .log_wdata     (log_wdata),
        .log_wstrb     (log_wstrb),
        .log_wlast     (log_wlast),
        .log_bvalid    (log_bvalid),
        .log_bready    (log_bready),
        .log_bresp     (log_bresp)
    );

    // BANK PINS
    logic [3:0]                    pin_lookup_valid;
    logic [3:0][INDEX_BITS-1:0]    pin_lookup_index;
    logic [3:0]                    pin_hairpin_valid;
    logic [3:0][INDEX_BITS-1:0]    pin_hairpin_index;
    logic [3:0][SEQUENCE_BITS-1:0] pin_hairpin_sequence;
    logic [3:0]                    pin_alloc_valid;
    logic [3:0][5:0]               pin_alloc_subscriber;
    logic [3:0]                    pin_alloc_proto;
    logic [3:0][15:0]              pin_alloc_port;
    logic [3:0][SEQUENCE_BITS-1:0] pin_alloc_sequence;
    logic [3:0]                    pin_event_credit;
    logic [3:0]                    pin_init_start;
    logic [3:0]                    pin_cfg_enable;
    logic [3:0][15:0]              pin_cfg_age_interval;
    logic [3:0][3:0]               pin_cfg_age_limit;
    logic [3:0][2:0]               pin_counter_select;
    logic [3:0]                    pin_lookup_result_valid;
    logic [3:0][1:0]               pin_lookup_result_status;
    logic [3:0][15:0]              pin_lookup_result_port;
    logic [3:0]                    pin_hairpin_result_valid;
    logic [3:0][SEQUENCE_BITS-1:0] pin_hairpin_result_sequence;
    logic [3:0][1:0]               pin_hairpin_result_status;
    logic [3:0][15:0]              pin_hairpin_result_port;
    logic [3:0]                    pin_hairpin_credit;
    logic [3:0]                    pin_alloc_result_valid;
    logic [3:0][SEQUENCE_BITS-1:0] pin_alloc_result_sequence;
    logic [3:0]                    pin_alloc_result_ok;
    logic [3:0][5:0]               pin_alloc_result_offset;
    logic [3:0]                    pin_alloc_credit;
    logic [3:0]                    pin_event_valid;
    logic [3:0][EVENT_BITS-1:0]    pin_event_data;
    logic [3:0]                    pin_guard_request;
    logic [3:0]                    pin_init_done;
    logic [3:0][31:0]              pin_counter_value;

    // BANK LINKS
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_link
        cgn_link u_link (
            .clk                          (clk),
            .reset_n                      (core_reset_n),
            .scan_en                      (scan_en),
            .lookup_valid                 (lookup_valid[bank]),
            .lookup_index                 (lookup_index),
            .hairpin_valid                (hairpin_valid[bank]),
            .hairpin_index                (hairpin_index),
            .hairpin_sequence             (hairpin_sequence),
            .alloc_valid                  (alloc_valid[bank]),
            .alloc_subscriber             (alloc_subscriber),
            .alloc_proto                  (alloc_proto),
            .alloc_port                   (alloc_port),
            .alloc_sequence               (alloc_sequence),
            .event_credit                 (event_credit[bank]),
            .init_start                   (init_start),
            .cfg_enable                   (enable),
            .cfg_age_interval             (age_interval),
            .cfg_age_limit                (age_limit),
            .counter_select               (counter_select),
            .counter_capture              (counter_capture),
            .lookup_result_valid          (lookup_result_valid[bank]),
            .lookup_result_status         (lookup_result_status[bank]),
            .lookup_result_port           (lookup_result_port[bank]),
            .hairpin_result_valid         (hairpin_result_valid[bank]),
            .hairpin_result_sequence      (hairpin_result_sequence[bank]),
            .hairpin_result_status        (hairpin_result_status[bank]),
            .hairpin_result_port          (hairpin_result_port[bank]),
            .hairpin_credit               (hairpin_credit[bank]),
            .alloc_result_valid           (alloc_result_valid[bank]),
            .alloc_result_sequence        (alloc_result_sequence[bank]),
            .alloc_result_ok              (alloc_result_ok[bank]),
            .alloc_result_offset          (alloc_result_offset[bank]),
            .alloc_credit                 (alloc_credit[bank]),
            .event_valid                  (event_valid[bank]),
            .event_data                   (event_data[bank]),
            .guard_request                (guard_request[bank]),
            .init_done                    (init_done[bank]),
            .counter_value                (counter_value[bank]),
            .bank_lookup_valid            (pin_lookup_valid[bank]),
            .bank_lookup_index            (pin_lookup_index[bank]),
            .bank_hairpin_valid           (pin_hairpin_valid[bank]),
            .bank_hairpin_index           (pin_hairpin_index[bank]),
            .bank_hairpin_sequence        (pin_hairpin_sequence[bank]),
            .bank_alloc_valid             (pin_alloc_valid[bank]),
            .bank_alloc_subscriber        (pin_alloc_subscriber[bank]),
            .bank_alloc_proto             (pin_alloc_proto[bank]),
            .bank_alloc_port              (pin_alloc_port[bank]),
            .bank_alloc_sequence          (pin_alloc_sequence[bank]),
            .bank_event_credit            (pin_event_credit[bank]),
            .bank_init_start              (pin_init_start[bank]),
            .bank_cfg_enable              (pin_cfg_enable[bank]),
            .bank_cfg_age_interval        (pin_cfg_age_interval[bank]),
            .bank_cfg_age_limit           (pin_cfg_age_limit[bank]),
            .bank_counter_select          (pin_counter_select[bank]),
            .bank_lookup_result_valid     (pin_lookup_result_valid[bank]),
            .bank_lookup_result_status    (pin_lookup_result_status[bank]),
            .bank_lookup_result_port      (pin_lookup_result_port[bank]),
            .bank_hairpin_result_valid    (pin_hairpin_result_valid[bank]),
            .bank_hairpin_result_sequence (pin_hairpin_result_sequence[bank]),
            .bank_hairpin_result_status   (pin_hairpin_result_status[bank]),
            .bank_hairpin_result_port     (pin_hairpin_result_port[bank]),
            .bank_hairpin_credit          (pin_hairpin_credit[bank]),
            .bank_alloc_result_valid      (pin_alloc_result_valid[bank]),
            .bank_alloc_result_sequence   (pin_alloc_result_sequence[bank]),
            .bank_alloc_result_ok         (pin_alloc_result_ok[bank]),
            .bank_alloc_result_offset     (pin_alloc_result_offset[bank]),
            .bank_alloc_credit            (pin_alloc_credit[bank]),
            .bank_event_valid             (pin_event_valid[bank]),
            .bank_event_data              (pin_event_data[bank]),
            .bank_guard_request           (pin_guard_request[bank]),
            .bank_init_done               (pin_init_done[bank]),
            .bank_counter_value           (pin_counter_value[bank])
        );
    end

    // LOOKUP INDEX CHECK
    // A bank decodes its macro enable from the index pins even without a
    // request, so they must be zero while its lookup valid is low.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_index_check
        always @(posedge clk)
            if (core_reset_n && !pin_lookup_valid[bank])
                assert (pin_lookup_index[bank] == '0);
    end

    // BANKS
    cgn_bank u_bank0 (
        .clk                     (clk),
        .rst_n                   (bank_reset_n[0]),
        .scan_en                 (scan_en),
        .scan_in                 (scan_in[5:0]),
        .scan_out                (scan_out[5:0]),
        .cfg_enable              (pin_cfg_enable[0]),
        .cfg_age_interval        (pin_cfg_age_interval[0]),
        .cfg_age_limit           (pin_cfg_age_limit[0]),
        .init_start              (pin_init_start[0]),
        .init_done               (pin_init_done[0]),
        .lookup_valid            (pin_lookup_valid[0]),
        .lookup_index            (pin_lookup_index[0]),
        .lookup_result_valid     (pin_lookup_result_valid[0]),
        .lookup_result_status    (pin_lookup_result_status[0]),
        .lookup_result_port      (pin_lookup_result_port[0]),
        .hairpin_valid           (pin_hairpin_valid[0]),
        .hairpin_index           (pin_hairpin_index[0]),
        .hairpin_sequence        (pin_hairpin_sequence[0]),
        .hairpin_result_valid    (pin_hairpin_result_valid[0]),
        .hairpin_result_sequence (pin_hairpin_result_sequence[0]),
        .hairpin_result_status   (pin_hairpin_result_status[0]),
        .hairpin_result_port     (pin_hairpin_result_port[0]),
        .hairpin_credit          (pin_hairpin_credit[0]),
        .alloc_valid             (pin_alloc_valid[0]),
        .alloc_subscriber        (pin_alloc_subscriber[0]),
        .alloc_proto             (pin_alloc_proto[0]),
        .alloc_port              (pin_alloc_port[0]),
        .alloc_sequence          (pin_alloc_sequence[0]),
        .alloc_result_valid      (pin_alloc_result_valid[0]),
        .alloc_result_sequence   (pin_alloc_result_sequence[0]),
        .alloc_result_ok         (pin_alloc_result_ok[0]),
        .alloc_result_offset     (pin_alloc_result_offset[0]),
        .alloc_credit            (pin_alloc_credit[0]),
        .event_valid             (pin_event_valid[0]),
        .event_data              (pin_event_data[0]),
        .event_credit            (pin_event_credit[0]),
        .guard_request           (pin_guard_request[0]),
        .counter_select          (pin_counter_select[0]),
        .counter_value           (pin_counter_value[0])
    );

    cgn_bank u_bank1 (
        .clk                     (clk),
        .rst_n                   (bank_reset_n[1]),
        .scan_en                 (scan_en),
        .scan_in                 (scan_in[11:6]),
        .scan_out                (scan_out[11:6]),
        .cfg_enable              (pin_cfg_enable[1]),
        .cfg_age_interval        (pin_cfg_age_interval[1]),
        .cfg_age_limit           (pin_cfg_age_limit[1]),
        .init_start              (pin_init_start[1]),
        .init_done               (pin_init_done[1]),
        .lookup_valid            (pin_lookup_valid[1]),
        .lookup_index            (pin_lookup_index[1]),
        .lookup_result_valid     (pin_lookup_result_valid[1]),
        .lookup_result_status    (pin_lookup_result_status[1]),
        .lookup_result_port      (pin_lookup_result_port[1]),
        .hairpin_valid           (pin_hairpin_valid[1]),
        .hairpin_index           (pin_hairpin_index[1]),
        .hairpin_sequence        (pin_hairpin_sequence[1]),
        .hairpin_result_valid    (pin_hairpin_result_valid[1]),
        .hairpin_result_sequence (pin_hairpin_result_sequence[1]),
        .hairpin_result_status   (pin_hairpin_result_status[1]),
        .hairpin_result_port     (pin_hairpin_result_port[1]),
        .hairpin_credit          (pin_hairpin_credit[1]),
        .alloc_valid             (pin_alloc_valid[1]),
        .alloc_subscriber        (pin_alloc_subscriber[1]),
        .alloc_proto             (pin_alloc_proto[1]),
        .alloc_port              (pin_alloc_port[1]),
        .alloc_sequence          (pin_alloc_sequence[1]),
        .alloc_result_valid      (pin_alloc_result_valid[1]),
        .alloc_result_sequence   (pin_alloc_result_sequence[1]),
        .alloc_result_ok         (pin_alloc_result_ok[1]),
        .alloc_result_offset     (pin_alloc_result_offset[1]),
        .alloc_credit            (pin_alloc_credit[1]),
        .event_valid             (pin_event_valid[1]),
        .event_data              (pin_event_data[1]),
        .event_credit            (pin_event_credit[1]),
        .guard_request           (pin_guard_request[1]),
        .counter_select          (pin_counter_select[1]),
        .counter_value           (pin_counter_value[1])
    );

    cgn_bank u_bank2 (
        .clk                     (clk),
        .rst_n                   (bank_reset_n[2]),
        .scan_en                 (scan_en),
        .scan_in                 (scan_in[17:12]),
        .scan_out                (scan_out[17:12]),
        .cfg_enable              (pin_cfg_enable[2]),
        .cfg_age_interval        (pin_cfg_age_interval[2]),
        .cfg_age_limit           (pin_cfg_age_limit[2]),
        .init_start              (pin_init_start[2]),
        .init_done               (pin_init_done[2]),
        .lookup_valid            (pin_lookup_valid[2]),
        .lookup_index            (pin_lookup_index[2]),
        .lookup_result_valid     (pin_lookup_result_valid[2]),
        .lookup_result_status    (pin_lookup_result_status[2]),
        .lookup_result_port      (pin_lookup_result_port[2]),
        .hairpin_valid           (pin_hairpin_valid[2]),
        .hairpin_index           (pin_hairpin_index[2]),
        .hairpin_sequence        (pin_hairpin_sequence[2]),
        .hairpin_result_valid    (pin_hairpin_result_valid[2]),
        .hairpin_result_sequence (pin_hairpin_result_sequence[2]),
        .hairpin_result_status   (pin_hairpin_result_status[2]),
        .hairpin_result_port     (pin_hairpin_result_port[2]),
        .hairpin_credit          (pin_hairpin_credit[2]),
        .alloc_valid             (pin_alloc_valid[2]),
        .alloc_subscriber        (pin_alloc_subscriber[2]),
        .alloc_proto             (pin_alloc_proto[2]),
        .alloc_port              (pin_alloc_port[2]),
        .alloc_sequence          (pin_alloc_sequence[2]),
        .alloc_result_valid      (pin_alloc_result_valid[2]),
        .alloc_result_sequence   (pin_alloc_result_sequence[2]),
        .alloc_result_ok         (pin_alloc_result_ok[2]),
        .alloc_result_offset     (pin_alloc_result_offset[2]),
        .alloc_credit            (pin_alloc_credit[2]),
        .event_valid             (pin_event_valid[2]),
        .event_data              (pin_event_data[2]),
        .event_credit            (pin_event_credit[2]),
        .guard_request           (pin_guard_request[2]),
        .counter_select          (pin_counter_select[2]),
        .counter_value           (pin_counter_value[2])
    );

    cgn_bank u_bank3 (
        .clk                     (clk),
        .rst_n                   (bank_reset_n[3]),
        .scan_en                 (scan_en),
        .scan_in                 (scan_in[23:18]),
        .scan_out                (scan_out[23:18]),
        .cfg_enable              (pin_cfg_enable[3]),
        .cfg_age_interval        (pin_cfg_age_interval[3]),
        .cfg_age_limit           (pin_cfg_age_limit[3]),
        .init_start              (pin_init_start[3]),
        .init_done               (pin_init_done[3]),
        .lookup_valid            (pin_lookup_valid[3]),
        .lookup_index            (pin_lookup_index[3]),
        .lookup_result_valid     (pin_lookup_result_valid[3]),
        .lookup_result_status    (pin_lookup_result_status[3]),
        .lookup_result_port      (pin_lookup_result_port[3]),
        .hairpin_valid           (pin_hairpin_valid[3]),
        .hairpin_index           (pin_hairpin_index[3]),
        .hairpin_sequence        (pin_hairpin_sequence[3]),
        .hairpin_result_valid    (pin_hairpin_result_valid[3]),
        .hairpin_result_sequence (pin_hairpin_result_sequence[3]),
        .hairpin_result_status   (pin_hairpin_result_status[3]),
        .hairpin_result_port     (pin_hairpin_result_port[3]),
        .hairpin_credit          (pin_hairpin_credit[3]),
        .alloc_valid             (pin_alloc_valid[3]),
        .alloc_subscriber        (pin_alloc_subscriber[3]),
        .alloc_proto             (pin_alloc_proto[3]),
        .alloc_port              (pin_alloc_port[3]),
        .alloc_sequence          (pin_alloc_sequence[3]),
        .alloc_result_valid      (pin_alloc_result_valid[3]),
        .alloc_result_sequence   (pin_alloc_result_sequence[3]),
        .alloc_result_ok         (pin_alloc_result_ok[3]),
        .alloc_result_offset     (pin_alloc_result_offset[3]),
        .alloc_credit            (pin_alloc_credit[3]),
        .event_valid             (pin_event_valid[3]),
        .event_data              (pin_event_data[3]),
        .event_credit            (pin_event_credit[3]),
        .guard_request           (pin_guard_request[3]),
        .counter_select          (pin_counter_select[3]),
        .counter_value           (pin_counter_value[3])
    );

    // SPINE CHAINS
    assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

endmodule
