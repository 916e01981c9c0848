// Log path of the spine, from the bank event buffers to the AXI4 ring writer.
module cgn_log
    import cgn_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                channel_rst_n,
    input  logic                scan_en,
    input  logic [3:0]          event_valid,
    input  logic [3:0][30:0]    event_data,
    output logic [3:0]          event_credit,
    input  logic                log_enable,
    input  logic [27:0]         ring_base,
    input  logic [4:0]          ring_size,
    input  logic [31:0]         ring_read,
    input  logic [15:0]         log_timeout,
    input  logic                flush,
    input  logic                init_start,
    input  logic                clear_record,
    input  logic                clear_allowed,
    output logic                init_unlogged,
    input  logic                error_clear,
    output logic [31:0]         ring_write,
    output logic                log_error,
    output logic                log_awvalid,
    input  logic                log_awready,
    output logic [39:0]         log_awaddr,
    output logic [7:0]          log_awlen,
    output logic [2:0]          log_awsize,
    output logic [1:0]          log_awburst,
    output logic                log_wvalid,
    input  logic                log_wready,
    output logic [511:0]        log_wdata,
    output logic [63:0]         log_wstrb,
    output logic                log_wlast,
    input  logic                log_bvalid,
    output logic                log_bready,
    input  logic [1:0]          log_bresp
);

    logic [BANKS-1:0]                 event_nonempty;
    logic [BANKS-1:0][EVENT_BITS-1:0] event_head;
    logic [BANKS-1:0]                 event_pop;
    logic                             log_start;
    logic                             beat_valid;
    logic [511:0]                     beat_data;
    logic                             beat_taken;
    logic                             issued;
    logic                             burst_ready;
    logic                             read_valid;
    logic [511:0]                     read_data;
    logic                             read_taken;
    logic                             take_if_ready;
    logic                             take_if_held;

    // EVENT BUFFERS
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        cgn_log_buffer u_buffer (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .push      (event_valid[bank]),
            .push_data (event_data[bank]),
            .pop       (event_pop[bank]),
            .nonempty  (event_nonempty[bank]),
            .head      (event_head[bank]),
            .credit    (event_credit[bank])
        );
    end

    // PACKER
    cgn_log_packer u_packer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .event_nonempty (event_nonempty),
        .event_head     (event_head),
        .event_pop      (event_pop),
        .log_enable     (log_enable),
        .log_timeout    (log_timeout),
        .flush          (flush),
        .init_start     (init_start),
        .clear_record   (clear_record),
        .clear_allowed  (clear_allowed),
        .log_start      (log_start),
        .init_unlogged  (init_unlogged),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_taken     (beat_taken)
    );

    // BEAT FIFO
    cgn_log_fifo u_fifo (
        .clk           (clk),
        .rst_n         (rst_n),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_taken    (beat_taken),
        .log_start     (log_start),
        .issued        (issued),
        .burst_ready   (burst_ready),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .read_taken    (read_taken),
        .take_if_ready (take_if_ready),
        .take_if_held  (take_if_held),
        .log_wready    (log_wready)
    );

    // AXI4 WRITER
    cgn_log_writer u_writer (
        .clk           (clk),
        .rst_n         (rst_n),
        .channel_rst_n (channel_rst_n),
        .scan_en       (scan_en),
        .log_start     (log_start),
        .ring_base     (ring_base),
        .ring_size     (ring_size),
        .ring_read     (ring_read),
        .error_clear   (error_clear),
        .ring_write    (ring_write),
        .log_error     (log_error),
        .burst_ready   (burst_ready),
        .issued        (issued),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .read_taken    (read_taken),
        .take_if_ready (take_if_ready),
        .take_if_held  (take_if_held),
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

endmodule
