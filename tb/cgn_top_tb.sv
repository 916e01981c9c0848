`timescale 1ns/1ps

module cgn_top_tb;

    import cgn_tb_pkg::*;

    localparam int MAX_ITEMS      = 65536;
    localparam int MAX_CONFIG     = 1024;
    localparam int MAX_RECORDS    = 65536;
    localparam int LITE_TIMEOUT   = 400;
    localparam longint WATCHDOG   = 200_000;
    // Longest wait of an event before packing while the FIFO has room, 5 + 2 x (16 + 4) + 4. A build
    // for another event queue depth takes the bound of that depth.
`ifdef EVENT_QUEUE_DEPTH
    localparam int     QUEUE_DEPTH = `EVENT_QUEUE_DEPTH;
    localparam int     STAMP_TRAIL = 5 + 2 * (QUEUE_DEPTH + 4) + 4;
`else
    localparam int     STAMP_TRAIL = 49;
`endif

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic lite_clk = 1'b0;
    logic rst_n = 1'b1;
    logic lite_rst_n = 1'b1;
    real  period_ns = 0.0;

    // PACKET PORTS
    logic         in_req_valid = 1'b0;
    logic         in_req_ready;
    logic [71:0]  in_req_data = '0;
    logic         in_verdict_valid;
    logic [65:0]  in_verdict_data;
    logic         out_req_valid = 1'b0;
    logic         out_req_ready;
    logic [119:0] out_req_data = '0;
    logic         out_result_valid;
    logic [113:0] out_result_data;

    // LOG PORT
    logic         log_awvalid;
    logic         log_awready = 1'b0;
    logic [39:0]  log_awaddr;
    logic [7:0]   log_awlen;
    logic [2:0]   log_awsize;
    logic [1:0]   log_awburst;
    logic         log_wvalid;
    logic         log_wready = 1'b0;
    logic [511:0] log_wdata;
    logic [63:0]  log_wstrb;
    logic         log_wlast;
    logic         log_bvalid = 1'b0;
    logic         log_bready;
    logic [1:0]   log_bresp = 2'd0;

    // REGISTER PORT
    logic         lite_awvalid = 1'b0;
    logic         lite_awready;
    logic [11:0]  lite_awaddr = '0;
    logic         lite_wvalid = 1'b0;
    logic         lite_wready;
    logic [31:0]  lite_wdata = '0;
    logic [3:0]   lite_wstrb = '0;
    logic         lite_bvalid;
    logic         lite_bready = 1'b1;
    logic [1:0]   lite_bresp;
    logic         lite_arvalid = 1'b0;
    logic         lite_arready;
    logic [11:0]  lite_araddr = '0;
    logic         lite_rvalid;
    logic         lite_rready = 1'b1;
    logic [31:0]  lite_rdata;
    logic [1:0]   lite_rresp;
    logic         lite_irq;

    // TEST PORTS
    logic         scan_en = 1'b0;
    logic [39:0]  scan_in = '0;
    logic [39:0]  scan_out;

    // DUT OUTPUT PINS
    // Monitors read the copies above, which are taken once per cycle a quarter period before the
    // rising edge of clk. Code that runs on the falling edge reads the pins.
    wire          in_req_ready_pin;
    wire          in_verdict_valid_pin;
    wire [65:0]   in_verdict_data_pin;
    wire          out_req_ready_pin;
    wire          out_result_valid_pin;
    wire [113:0]  out_result_data_pin;
    wire          log_awvalid_pin;
    wire [39:0]   log_awaddr_pin;
    wire [7:0]    log_awlen_pin;
    wire [2:0]    log_awsize_pin;
    wire [1:0]    log_awburst_pin;
    wire          log_wvalid_pin;
    wire [511:0]  log_wdata_pin;
    wire [63:0]   log_wstrb_pin;
    wire          log_wlast_pin;
    wire          log_bready_pin;
    wire          lite_awready_pin;
    wire          lite_wready_pin;
    wire          lite_bvalid_pin;
    wire [1:0]    lite_bresp_pin;
    wire          lite_arready_pin;
    wire          lite_rvalid_pin;
    wire [31:0]   lite_rdata_pin;
    wire [1:0]    lite_rresp_pin;
    wire          lite_irq_pin;
    wire [39:0]   scan_out_pin;

    cgn_top dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .lite_clk         (lite_clk),
        .lite_rst_n       (lite_rst_n),
        .in_req_valid     (in_req_valid),
        .in_req_ready     (in_req_ready_pin),
        .in_req_data      (in_req_data),
        .in_verdict_valid (in_verdict_valid_pin),
        .in_verdict_data  (in_verdict_data_pin),
        .out_req_valid    (out_req_valid),
        .out_req_ready    (out_req_ready_pin),
        .out_req_data     (out_req_data),
        .out_result_valid (out_result_valid_pin),
        .out_result_data  (out_result_data_pin),
        .log_awvalid      (log_awvalid_pin),
        .log_awready      (log_awready),
        .log_awaddr       (log_awaddr_pin),
        .log_awlen        (log_awlen_pin),
        .log_awsize       (log_awsize_pin),
        .log_awburst      (log_awburst_pin),
        .log_wvalid       (log_wvalid_pin),
        .log_wready       (log_wready),
        .log_wdata        (log_wdata_pin),
        .log_wstrb        (log_wstrb_pin),
        .log_wlast        (log_wlast_pin),
        .log_bvalid       (log_bvalid),
        .log_bready       (log_bready_pin),
        .log_bresp        (log_bresp),
        .lite_awvalid     (lite_awvalid),
        .lite_awready     (lite_awready_pin),
        .lite_awaddr      (lite_awaddr),
        .lite_wvalid      (lite_wvalid),
        .lite_wready      (lite_wready_pin),
        .lite_wdata       (lite_wdata),
        .lite_wstrb       (lite_wstrb),
        .lite_bvalid      (lite_bvalid_pin),
        .lite_bready      (lite_bready),
        .lite_bresp       (lite_bresp_pin),
        .lite_arvalid     (lite_arvalid),
        .lite_arready     (lite_arready_pin),
        .lite_araddr      (lite_araddr),
        .lite_rvalid      (lite_rvalid_pin),
        .lite_rready      (lite_rready),
        .lite_rdata       (lite_rdata_pin),
        .lite_rresp       (lite_rresp_pin),
        .lite_irq         (lite_irq_pin),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out_pin)
    );

    // BENCH STATE
    string           test_name;
    longint          watchdog_limit = WATCHDOG;
    int              errors = 0;
    longint          cycle = 0;
    bit              lite_edge = 1'b0;
    bit              judged = 1'b0;
    bit              both_low = 1'b0;           // both resets low at the coming edge
    bit              both_low_before = 1'b0;    // and at the edge before
    int              core_low = 0;
    longint          core_start = 0;
    longint          core_assert = 0;
    bit              random_phase = 1'b0;

    function automatic void fail(string message);
        errors++;
        $error("%s", message);
    endfunction

    function automatic longint core_now();
        return cycle - core_start;
    endfunction

    // CLOCK GENERATION
    // lite_clk toggles on every clk rise, so both rise together every second edge. The bench's cycle
    // step runs in this process a quarter period before each rise, so that every process woken by
    // the edge sees the same cycle count, reset state and DUT outputs, whatever order the simulator
    // picks among them.
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever begin
            #(period_ns / 4.0);
            cycle_step();
            #(period_ns / 4.0);
            lite_clk = ~lite_clk;
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // CHECK STATE
    bit           setting_log_exact = 1'b0;
    bit           setting_expiry = 1'b0;
    bit           setting_result_12 = '0;
    bit           setting_out_steady = 1'b0;
    bit           setting_no_guard = 1'b0;
    bit           setting_log_complete = 1'b0;
    bit           setting_stamp_bound = 1'b0;
    longint       setting_result_bound = 20000;

    bit           ready_armed = 1'b0;
    bit           in_ready_was_low = 1'b0;
    bit           window_open = 1'b0;
    bit           window_outbound = 1'b0;
    longint       window_first = 0;
    longint       window_last = 0;
    longint       window_takes = 0;
    bit           rate_open = 1'b0;
    longint       rate_take[$];                 // cycle of each outbound request taken in the rate window
    int           rate_shallow_low = -1;        // floor of the next rate window at a depth of 8 or less
    bit           latency_open = 1'b0;
    int           verdict_latency_min[4] = '{default: 0};
    int           verdict_latency_max[4] = '{default: 0};
    int           alloc_latency_min[4] = '{default: 0};
    int           alloc_latency_max[4] = '{default: 0};
    int           results_seen = 0;
    logic [113:0] last_result = '0;
    logic [119:0] last_result_request = '0;
    longint       verdicts_seen = 0;

    // Live mappings by {proto, public address, public port}, valued {inside address, inside port}
    logic [47:0]  result_live[longint];
    // Allocations awaiting their record, by {subscriber, proto, offset} and sequence
    logic [15:0]  alloc_port[longint];
    longint       alloc_take[longint];
    longint       alloc_result[longint];
    int           alloc_head[int];
    int           alloc_tail[int];
    int           allocations_unlogged = 0;
    // Allocation records read before their result came back, by slot and sequence
    logic [15:0]  early_port[longint];
    longint       early_stamp[longint];
    int           early_head[int];
    int           early_tail[int];
    int           records_unmatched = 0;
    // Allocations by slot that were made before an initialisation with LOG_ENABLE held at 1, and
    // whose records must come ahead of its clear record
    int           alloc_clear_tail[int];
    bit           clear_awaited = 1'b0;
    longint       clear_awaited_at = 0;         // core cycle of that initialisation
    // The allocations in the log are only partly known after a log error or LOG_ENABLE toggle
    bit           log_live_partial = 1'b0;
    // With the watch armed, a ring opened while a clear record is awaited keeps the allocation queues,
    // so that records from before the formula change that reach it are paired and counted
    bit           clear_owed_watch = 1'b0;
    int           clear_owed_records = 0;       // such records read since the ring opened or the clear
    int           clear_owed_later = 0;         // records of later mappings read while the clear is awaited

    // REGISTER MIRRORS
    logic [31:0] mirror_inside_base = '0;
    logic [31:0] mirror_public_base = '0;
    logic [15:0] mirror_port_base = '0;
    logic [3:0]  mirror_share_shift = '0;
    logic [15:0] mirror_log_timeout = '0;
    logic [15:0] mirror_age_interval = '0;
    logic [39:0] mirror_ring_base = '0;
    logic [4:0]  mirror_ring_size = '0;
    bit          mirror_enable = 1'b0;
    bit          mirror_log_enable = 1'b0;
    bit          formula_written = 1'b0;
    longint      enable_cleared_at = 0;
    longint      ready_not_before = 0;
    logic [31:0] ring_read_sent = '0;
    longint      pad_commands[$];

    task automatic mirror_reset();
        mirror_inside_base = '0;
        mirror_public_base = '0;
        mirror_port_base = '0;
        mirror_share_shift = '0;
        mirror_log_timeout = '0;
        mirror_age_interval = '0;
        mirror_ring_base = '0;
        mirror_ring_size = 5'd12;
        mirror_enable = 1'b0;
        mirror_log_enable = 1'b0;
        formula_written = 1'b0;
        enable_cleared_at = cycle;
    endtask

    function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
        logic [31:0] merged = old_value;
        for (int i = 0; i < 4; i++)
            if (strobe[i])
                merged[8*i +: 8] = new_value[8*i +: 8];
        return merged;
    endfunction

    // LOG STATE SHARED BY THE FABRIC MODEL AND THE READER
    int          log_epoch = 0;
    longint      issued_bytes = 0;
    longint      acked_bytes = 0;
    longint      reader_bytes = 0;
    bit          log_error_seen = 1'b0;
    int          bursts_issued = 0;
    longint      burst_aw_cycle[$];
    longint      beat_w_cycle[$];
    bit          epoch_first_record = 1'b0;
    longint      stamp = 0;
    bit          stamp_valid = 1'b0;
    bit          expect_zero_delta = 1'b0;
    // The ring registers can be rewritten once LOG_ENABLE is clear, while the closed ring still drains
    logic [39:0] epoch_ring_base = '0;
    logic [4:0]  epoch_ring_size = 5'd12;

    task automatic log_epoch_start();
        if (log_error_seen || allocations_unlogged != 0)
            log_live_partial = 1'b1;
        if (!(clear_owed_watch && clear_awaited))
            forget_unlogged();
        clear_owed_records = 0;
        clear_owed_later = 0;
        log_epoch++;
        issued_bytes = 0;
        acked_bytes = 0;
        reader_bytes = 0;
        ring_read_sent = '0;
        log_error_seen = 1'b0;
        bursts_issued = 0;
        burst_aw_cycle.delete();
        beat_w_cycle.delete();
        epoch_first_record = 1'b1;
        stamp_valid = 1'b0;
        expect_zero_delta = 1'b0;
        epoch_ring_base = mirror_ring_base;
        epoch_ring_size = mirror_ring_size;
    endtask

    // Applies a write that the register port has answered
    task automatic mirror_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, longint data_cycle);
        logic [31:0] value;
        case (address)
            REG_CONTROL: begin
                value = merge_strobes({30'd0, mirror_log_enable, mirror_enable}, data, strobe);
                if (mirror_enable && !value[0]) begin
                    enable_cleared_at = cycle;
                    ready_armed = 1'b0;
                end
                if (!mirror_enable && value[0] && formula_written) begin
                    ready_not_before = data_cycle + 250;
                    formula_written = 1'b0;
                    ready_armed = 1'b0;
                    // The records of earlier results can still be queued behind a stalled log, so with
                    // LOG_ENABLE held they are paired until the clear record is read.
                    if (mirror_log_enable && value[1]) begin
                        result_live.delete();
                        alloc_clear_tail = alloc_tail;
                        clear_awaited = 1'b1;
                        clear_awaited_at = data_cycle - core_start;
                    end else
                        clear_results();
                end
                if (mirror_log_enable && !value[1])
                    pad_commands.push_back(data_cycle);
                if (!mirror_log_enable && value[1])
                    log_epoch_start();
                mirror_enable = value[0];
                mirror_log_enable = value[1];
            end
            REG_COMMAND:
                if (strobe[0] && data[0])
                    pad_commands.push_back(data_cycle);
            REG_INSIDE_BASE: begin
                mirror_inside_base = merge_strobes(mirror_inside_base, data, strobe);
                formula_written = 1'b1;
            end
            REG_PUBLIC_BASE: begin
                mirror_public_base = merge_strobes(mirror_public_base, data, strobe);
                formula_written = 1'b1;
            end
            REG_PORT_BASE: begin
                value = merge_strobes({16'd0, mirror_port_base}, data, strobe);
                mirror_port_base = value[15:0];
                formula_written = 1'b1;
            end
            REG_SHARE_SHIFT: begin
                value = merge_strobes({28'd0, mirror_share_shift}, data, strobe);
                mirror_share_shift = value[3:0];
                formula_written = 1'b1;
            end
            REG_RING_BASE_LO: begin
                value = merge_strobes(mirror_ring_base[31:0], data, strobe);
                mirror_ring_base[31:12] = value[31:12];
            end
            REG_RING_BASE_HI: begin
                value = merge_strobes({24'd0, mirror_ring_base[39:32]}, data, strobe);
                mirror_ring_base[39:32] = value[7:0];
            end
            REG_RING_SIZE: begin
                value = merge_strobes({27'd0, mirror_ring_size}, data, strobe);
                mirror_ring_size = value[4:0];
            end
            REG_LOG_TIMEOUT: begin
                value = merge_strobes({16'd0, mirror_log_timeout}, data, strobe);
                mirror_log_timeout = value[15:0];
            end
            REG_AGE_INTERVAL: begin
                value = merge_strobes({16'd0, mirror_age_interval}, data, strobe);
                mirror_age_interval = value[15:0];
            end
            default: ;
        endcase
    endtask

    // REGISTER PORT TASKS
    // Handshakes are judged at the lite_clk edge from the sampled outputs. The bench state that a
    // transfer changes is updated at the next falling edge of clk, so every monitor woken by that edge
    // still sees the state from before the transfer, as the design does.
    bit lite_busy = 1'b0;

    task automatic lite_lock();
        while (lite_busy)
            @(negedge clk);
        lite_busy = 1'b1;
    endtask

    task automatic lite_unlock();
        lite_busy = 1'b0;
    endtask

    // Leaves the caller just after a lite_clk edge, where lite inputs are driven
    task automatic lite_align();
        @(posedge lite_clk);
        @(negedge clk);
    endtask

    task automatic lite_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [1:0] response, output bit answered);
        bit     address_done;
        bit     data_done;
        bit     data_now;
        longint data_cycle;
        int     waited;
        lite_align();
        lite_awvalid = 1'b1;
        lite_awaddr = address;
        lite_wvalid = 1'b1;
        lite_wdata = data;
        lite_wstrb = strobe;
        address_done = 1'b0;
        data_done = 1'b0;
        waited = 0;
        answered = 1'b0;
        response = 2'bxx;
        while (!(address_done && data_done)) begin
            @(posedge lite_clk);
            if (lite_awvalid && lite_awready)
                address_done = 1'b1;
            data_now = lite_wvalid && lite_wready;
            if (data_now) begin
                data_done = 1'b1;
                data_cycle = cycle;
            end
            @(negedge clk);
            if (data_now && address == REG_RING_READ)
                ring_read_sent = merge_strobes(ring_read_sent, data, strobe);
            if (data_now && address == REG_CONTROL)
                mirror_write(address, data, strobe, data_cycle);
            if (address_done)
                lite_awvalid = 1'b0;
            if (data_done)
                lite_wvalid = 1'b0;
            if (++waited > LITE_TIMEOUT) begin
                fail($sformatf("register write to %h not taken: awready/wready stayed low for %0d lite cycles",
                               address, LITE_TIMEOUT));
                lite_awvalid = 1'b0;
                lite_wvalid = 1'b0;
                return;
            end
        end
        waited = 0;
        forever begin
            @(posedge lite_clk);
            if (lite_bvalid && lite_bready) begin
                response = lite_bresp;
                answered = 1'b1;
                break;
            end
            if (++waited > LITE_TIMEOUT) begin
                fail($sformatf("register write to %h got no response within %0d lite cycles", address, LITE_TIMEOUT));
                return;
            end
        end
        @(negedge clk);
        if (response == RESP_OKAY && address != REG_CONTROL)
            mirror_write(address, data, strobe, data_cycle);
    endtask

    task automatic lite_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                 output bit answered);
        int waited;
        lite_align();
        lite_arvalid = 1'b1;
        lite_araddr = address;
        waited = 0;
        answered = 1'b0;
        data = 'x;
        response = 2'bxx;
        forever begin
            @(posedge lite_clk);
            if (lite_arvalid && lite_arready)
                break;
            if (++waited > LITE_TIMEOUT) begin
                fail($sformatf("register read of %h not taken: arready stayed low for %0d lite cycles",
                               address, LITE_TIMEOUT));
                @(negedge clk);
                lite_arvalid = 1'b0;
                return;
            end
        end
        @(negedge clk);
        lite_arvalid = 1'b0;
        waited = 0;
        forever begin
            @(posedge lite_clk);
            if (lite_rvalid && lite_rready) begin
                data = lite_rdata;
                response = lite_rresp;
                answered = 1'b1;
                break;
            end
            if (++waited > LITE_TIMEOUT) begin
                fail($sformatf("register read of %h got no data within %0d lite cycles", address, LITE_TIMEOUT));
                return;
            end
        end
        @(negedge clk);
    endtask

    task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
        bit answered;
        lite_lock();
        lite_write_raw(address, data, strobe, response, answered);
        lite_unlock();
    endtask

    task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        bit answered;
        lite_lock();
        lite_read_raw(address, data, response, answered);
        lite_unlock();
    endtask

    task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                logic [1:0] expected, bit any_response);
        logic [1:0] response;
        lite_write(address, data, strobe, response);
        if (!any_response && response !== expected)
            fail($sformatf("register write %h <= %h strobe %b: expected response %0d, seen %0d",
                           address, data, strobe, expected, response));
    endtask

    task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                               logic [1:0] expected_response, bit any_response);
        logic [31:0] data;
        logic [1:0]  response;
        lite_read(address, data, response);
        if (!any_response && response !== expected_response)
            fail($sformatf("register read %h: expected response %0d, seen %0d", address, expected_response, response));
        if (((data ^ expected) & mask) != 0 || $isunknown(data & mask))
            fail($sformatf("register read %h: expected %h (mask %h), seen %h", address, expected, mask, data));
    endtask

    // STREAM FILES
    logic [43:0]  config_file [0:MAX_CONFIG-1];
    logic [87:0]  in_file [0:MAX_ITEMS-1];
    logic [67:0]  in_expect_file [0:MAX_ITEMS-1];
    logic [135:0] out_file [0:MAX_ITEMS-1];
    logic [115:0] out_expect_file [0:MAX_ITEMS-1];
    logic [63:0]  log_expect_file [0:MAX_RECORDS-1];

    typedef enum int {S_IDLE, S_FETCH, S_GAP, S_OFFER, S_SYNC, S_ACTION, S_DONE} stream_state_t;

    // INBOUND DRIVER
    stream_state_t in_state = S_IDLE;
    int            in_index = 0;
    int            in_expect_index = 0;
    int            in_gap = 0;
    bit            in_offering = 1'b0;
    bit            in_taken = 1'b0;
    bit            in_procedural = 1'b0;
    logic [67:0]   in_offer_expect = '0;
    logic [71:0]   in_inject_data[$];
    logic [67:0]   in_inject_expect[$];

    always @(negedge clk) begin
        if (!random_phase) begin
            if (in_offering && in_taken) begin
                in_offering = 1'b0;
                in_req_valid = 1'b0;
                if (!in_procedural) begin
                    in_index++;
                    in_expect_index++;
                    in_state = S_FETCH;
                end
            end
            in_taken = 1'b0;
            if (!in_offering) begin
                if (in_procedural) begin
                    if (in_inject_data.size() != 0) begin
                        in_req_data = in_inject_data.pop_front();
                        in_offer_expect = in_inject_expect.pop_front();
                        in_req_valid = 1'b1;
                        in_offering = 1'b1;
                    end
                end else begin
                    if (in_state == S_FETCH) begin
                        if (in_file[in_index] === {88{1'b1}} || $isunknown(in_file[in_index]))
                            in_state = S_DONE;
                        else if (in_file[in_index][87:72] == GAP_SYNC)
                            in_state = S_SYNC;
                        else if (in_file[in_index][87:72] == GAP_ACTION)
                            in_state = S_ACTION;
                        else begin
                            in_gap = int'(in_file[in_index][87:72]);
                            in_state = S_GAP;
                        end
                    end
                    if (in_state == S_GAP) begin
                        if (in_gap == 0) begin
                            in_req_data = in_file[in_index][71:0];
                            in_offer_expect = in_expect_file[in_expect_index];
                            in_req_valid = 1'b1;
                            in_offering = 1'b1;
                            in_state = S_OFFER;
                        end else
                            in_gap--;
                    end
                end
            end
            if (!in_req_valid)
                in_req_data = {$urandom, $urandom, $urandom};
        end
    end

    // OUTBOUND DRIVER
    stream_state_t out_state = S_IDLE;
    int            out_index = 0;
    int            out_expect_index = 0;
    int            out_gap = 0;
    bit            out_offering = 1'b0;
    bit            out_taken = 1'b0;
    bit            out_procedural = 1'b0;
    logic [115:0]  out_offer_expect = '0;
    logic [119:0]  out_inject_data[$];
    logic [115:0]  out_inject_expect[$];

    always @(negedge clk) begin
        if (!random_phase) begin
            if (out_offering && out_taken) begin
                out_offering = 1'b0;
                out_req_valid = 1'b0;
                if (!out_procedural) begin
                    out_index++;
                    out_expect_index++;
                    out_state = S_FETCH;
                end
            end
            out_taken = 1'b0;
            if (!out_offering) begin
                if (out_procedural) begin
                    if (out_inject_data.size() != 0) begin
                        out_req_data = out_inject_data.pop_front();
                        out_offer_expect = out_inject_expect.pop_front();
                        out_req_valid = 1'b1;
                        out_offering = 1'b1;
                    end
                end else begin
                    if (out_state == S_FETCH) begin
                        if (out_file[out_index] === {136{1'b1}} || $isunknown(out_file[out_index]))
                            out_state = S_DONE;
                        else if (out_file[out_index][135:120] == GAP_SYNC)
                            out_state = S_SYNC;
                        else begin
                            out_gap = int'(out_file[out_index][135:120]);
                            out_state = S_GAP;
                        end
                    end
                    if (out_state == S_GAP) begin
                        if (out_gap == 0) begin
                            out_req_data = out_file[out_index][119:0];
                            out_offer_expect = out_expect_file[out_expect_index];
                            out_req_valid = 1'b1;
                            out_offering = 1'b1;
                            out_state = S_OFFER;
                        end else
                            out_gap--;
                    end
                end
            end
            if (!out_req_valid)
                out_req_data = {$urandom, $urandom, $urandom, $urandom};
        end
    end

    // Moves both streams to their next sync point, dropping what lies between
    task automatic skip_streams();
        in_offering = 1'b0;
        in_req_valid = 1'b0;
        in_procedural = 1'b0;
        in_inject_data.delete();
        in_inject_expect.delete();
        in_index++;
        while (!(in_file[in_index] === {88{1'b1}}) && in_file[in_index][87:72] != GAP_SYNC) begin
            if (in_file[in_index][87:72] != GAP_ACTION)
                in_expect_index++;
            in_index++;
        end
        in_state = (in_file[in_index] === {88{1'b1}}) ? S_DONE : S_SYNC;
        out_offering = 1'b0;
        out_req_valid = 1'b0;
        if (out_state != S_SYNC && out_state != S_DONE) begin
            while (!(out_file[out_index] === {136{1'b1}}) && out_file[out_index][135:120] != GAP_SYNC) begin
                out_expect_index++;
                out_index++;
            end
            out_state = (out_file[out_index] === {136{1'b1}}) ? S_DONE : S_SYNC;
        end
    endtask

    // PACKET MONITORS
    typedef struct {
        longint       take;
        logic [71:0]  request;
        logic [67:0]  expected;
    } in_pending_t;

    typedef struct {
        longint       take;
        logic [119:0] request;
        logic [115:0] expected;
    } out_pending_t;

    in_pending_t  in_pending[$];
    out_pending_t out_pending[$];

    function automatic void forget_unlogged();
        alloc_port.delete();
        alloc_take.delete();
        alloc_result.delete();
        alloc_head.delete();
        alloc_tail.delete();
        early_port.delete();
        early_stamp.delete();
        early_head.delete();
        early_tail.delete();
        alloc_clear_tail.delete();
        clear_awaited = 1'b0;
        allocations_unlogged = 0;
        records_unmatched = 0;
    endfunction

    function automatic void clear_results();
        result_live.delete();
        forget_unlogged();
    endfunction

    // Pairs an allocation record with the result of the same slot, whichever came first
    function automatic void check_allocation_stamp(string where, longint record_stamp, longint take, longint result);
        if (record_stamp + 2 < take - core_start + 4)
            fail($sformatf("%s: stamp %0d lies before its request was taken at core cycle %0d plus 4",
                           where, record_stamp, take - core_start));
        if (setting_stamp_bound && record_stamp > result - core_start + STAMP_TRAIL + 2)
            fail($sformatf("%s: stamp %0d trails the result at core cycle %0d by more than %0d cycles",
                           where, record_stamp, result - core_start, STAMP_TRAIL));
        stall_stamp_note(record_stamp, result - core_start);
    endfunction

    function automatic int queue_head(ref int heads[int], input int slot);
        return heads.exists(slot) ? heads[slot] : 0;
    endfunction

    function automatic longint public_key(bit proto, logic [31:0] address, logic [15:0] port);
        return {15'd0, proto, address, port};
    endfunction

    // Reverse map with the bench's copy of the formula, -1 when the pair is not ours
    function automatic int reverse_subscriber(logic [7:0] protocol, logic [31:0] address, logic [15:0] port);
        logic [31:0] a;
        logic [15:0] p;
        if (!protocol_ours(protocol))
            return -1;
        a = address - mirror_public_base;
        p = port - mirror_port_base;
        if (a >= (32'd256 >> mirror_share_shift) || p >= (17'd64 << mirror_share_shift))
            return -1;
        return int'((a << mirror_share_shift) | (p >> 6));
    endfunction

    function automatic int inside_subscriber(logic [31:0] inside_address);
        logic [31:0] n = inside_address - mirror_inside_base;
        return n < 256 ? int'(n) : -1;
    endfunction

    function automatic void check_verdict(in_pending_t entry, logic [65:0] seen);
        logic [1:0]  care = entry.expected[67:66];
        logic [65:0] expected = entry.expected[65:0];
        int          n;
        string       where;
        where = $sformatf("verdict for request %h taken at cycle %0d", entry.request, entry.take);

        // Rules that hold for every verdict
        n = reverse_subscriber(entry.request[55:48], entry.request[47:16], entry.request[15:0]);
        if (seen[65:50] != entry.request[71:56])
            fail($sformatf("%s: expected tag %h, seen %h", where, entry.request[71:56], seen[65:50]));
        if ((n < 0) != (seen[49:48] == 2'd2))
            fail($sformatf("%s: expected status %s, seen %s", where, n < 0 ? "2 (not ours)" : "0, 1 or 3",
                           verdict_text(seen)));
        if (seen[49:48] != 2'd0 && seen[47:0] != '0)
            fail($sformatf("%s: expected address and port 0 without a pass, seen %s", where, verdict_text(seen)));
        if (seen[49:48] == 2'd0 && seen[47:16] != mirror_inside_base + n)
            fail($sformatf("%s: expected inside address %h, seen %h", where, mirror_inside_base + n, seen[47:16]));

        // Comparison with the case
        case (care)
            2'd0:
                if (seen !== expected)
                    fail($sformatf("%s: expected %s, seen %s", where, verdict_text(expected), verdict_text(seen)));
            2'd1:
                if (seen[49:48] == 2'd0) begin
                    if (seen[47:0] !== expected[47:0])
                        fail($sformatf("%s: a pass must carry %h:%h, seen %s", where, expected[47:16],
                                       expected[15:0], verdict_text(seen)));
                end else if (seen[49:48] != 2'd1)
                    fail($sformatf("%s: expected pass or no mapping, seen %s", where, verdict_text(seen)));
            default:
                if (seen[65:50] !== expected[65:50])
                    fail($sformatf("%s: expected tag %h, seen %h", where, expected[65:50], seen[65:50]));
        endcase
    endfunction

    function automatic void check_result(out_pending_t entry, logic [113:0] seen);
        logic [1:0]   care = entry.expected[115:114];
        logic [113:0] expected = entry.expected[113:0];
        logic [7:0]   protocol = entry.request[103:96];
        bit           proto = entry.request[103:96] == 8'd17;
        int           n;
        int           destination;
        logic [31:0]  public_address;
        logic [15:0]  block;
        logic [15:0]  offset;
        longint       key;
        int           slot;
        int           early;
        int           tail;
        string        where;
        where = $sformatf("result for request %h taken at cycle %0d", entry.request, entry.take);

        // Rules that hold for every result
        n = inside_subscriber(entry.request[95:64]);
        destination = reverse_subscriber(protocol, entry.request[47:16], entry.request[15:0]);
        if (seen[113:98] != entry.request[119:104])
            fail($sformatf("%s: expected tag %h, seen %h", where, entry.request[119:104], seen[113:98]));
        if (seen[97:96] == 2'd3) begin
            if (seen[95:64] != '0 || seen[47:0] != '0)
                fail($sformatf("%s: a result that is not mapped must carry zeros, seen %s", where, result_text(seen)));
            if (!protocol_ours(protocol) && seen[63:48] != 16'd1)
                fail($sformatf("%s: expected reason 1 (protocol), seen %s", where, result_text(seen)));
            else if (protocol_ours(protocol) && n < 0 && seen[63:48] != 16'd0)
                fail($sformatf("%s: expected reason 0 (source out of range), seen %s", where, result_text(seen)));
            else if (protocol_ours(protocol) && n >= 0 && seen[63:48] != 16'd2)
                fail($sformatf("%s: expected reason 2 (exhausted), seen %s", where, result_text(seen)));
        end else begin
            if (!protocol_ours(protocol) || n < 0)
                fail($sformatf("%s: expected not mapped, seen %s", where, result_text(seen)));
            public_address = mirror_public_base + (n >> mirror_share_shift);
            block = mirror_port_base + 16'(64 * (n % (1 << mirror_share_shift)));
            offset = seen[63:48] - block;
            if (seen[95:64] != public_address || offset >= 64)
                fail($sformatf("%s: expected a port of %h:%h to %h, seen %s", where, public_address, block,
                               block + 16'd63, result_text(seen)));
            if ((destination >= 0) != (seen[97:96] != 2'd0))
                fail($sformatf("%s: expected status %s, seen %s", where,
                               destination >= 0 ? "1 or 2 (hairpin)" : "0", result_text(seen)));
            if (seen[97:96] != 2'd1 && seen[47:0] != '0)
                fail($sformatf("%s: expected hairpin fields 0, seen %s", where, result_text(seen)));
            if (seen[97:96] == 2'd1 && seen[47:16] != mirror_inside_base + destination)
                fail($sformatf("%s: expected hairpin inside address %h, seen %h", where,
                               mirror_inside_base + destination, seen[47:16]));

            // Lowest free offset, against the bench's own count of live mappings
            if (seen[95:64] == public_address && offset < 64)
                for (int lower = 0; lower < int'(offset); lower++)
                    if (!result_live.exists(public_key(proto, public_address, block + 16'(lower)))) begin
                        fail($sformatf("%s: offset %0d handed out while offset %0d of %h:%h is free", where,
                                       offset, lower, public_address, block));
                        break;
                    end

            // Uniqueness among live mappings
            key = public_key(proto, seen[95:64], seen[63:48]);
            if (result_live.exists(key) && !setting_expiry)
                fail($sformatf("%s: port %h:%h proto %0d handed out twice, live for %h:%h", where, seen[95:64],
                               seen[63:48], proto, result_live[key][47:16], result_live[key][15:0]));
            result_live[key] = {entry.request[95:64], entry.request[63:48]};
            slot = {n[7:0], proto, offset[5:0]};
            early = queue_head(early_head, slot);
            if (early < queue_head(early_tail, slot)) begin
                if (early_port[{slot, early}] != entry.request[63:48])
                    fail($sformatf("%s: the allocation record read earlier carries inside port %h", where,
                                   early_port[{slot, early}]));
                check_allocation_stamp(where, early_stamp[{slot, early}], entry.take, cycle);
                early_head[slot] = early + 1;
                records_unmatched--;
            end else begin
                tail = queue_head(alloc_tail, slot);
                alloc_port[{slot, tail}] = entry.request[63:48];
                alloc_take[{slot, tail}] = entry.take;
                alloc_result[{slot, tail}] = cycle;
                alloc_tail[slot] = tail + 1;
                if (mirror_log_enable)
                    allocations_unlogged++;
                else
                    log_live_partial = 1'b1;
            end
        end

        // Comparison with the case
        case (care)
            2'd0:
                if (seen !== expected)
                    fail($sformatf("%s: expected %s, seen %s", where, result_text(expected), result_text(seen)));
            2'd1: begin
                if (expected[97:96] == 2'd3 && expected[63:48] != 16'd2) begin
                    if (seen !== expected)
                        fail($sformatf("%s: expected %s, seen %s", where, result_text(expected), result_text(seen)));
                end else if (seen[97:96] == 2'd3) begin
                    if (expected[97:96] != 2'd3)
                        fail($sformatf("%s: expected mapped, seen %s", where, result_text(seen)));
                end else if (seen[97:96] == 2'd1 && expected[97:96] != 2'd3 && seen[47:0] !== expected[47:0])
                    fail($sformatf("%s: a hairpin pass must carry %h:%h, seen %s", where, expected[47:16],
                                   expected[15:0], result_text(seen)));
            end
            default:
                if (seen[113:98] !== expected[113:98])
                    fail($sformatf("%s: expected tag %h, seen %h", where, expected[113:98], seen[113:98]));
        endcase
    endfunction

    function automatic void note_latency(bit allocation, int bank, int latency);
        if (!latency_open || bank < 0)
            return;
        if (allocation) begin
            if (latency < alloc_latency_min[bank]) alloc_latency_min[bank] = latency;
            if (latency > alloc_latency_max[bank]) alloc_latency_max[bank] = latency;
        end else begin
            if (latency < verdict_latency_min[bank]) verdict_latency_min[bank] = latency;
            if (latency > verdict_latency_max[bank]) verdict_latency_max[bank] = latency;
        end
    endfunction

    in_pending_t  in_entry;
    out_pending_t out_entry;
    int           latency = 0;
    int           bank = 0;

    // CYCLE STEP
    // Numbers the coming clk edge and takes the DUT outputs as that edge will find them. The resets
    // were driven on the falling edge, so they already hold their value for the edge.
    function automatic void cycle_step();
        cycle++;

        // Output samples
        in_req_ready = in_req_ready_pin;
        in_verdict_valid = in_verdict_valid_pin;
        in_verdict_data = in_verdict_data_pin;
        out_req_ready = out_req_ready_pin;
        out_result_valid = out_result_valid_pin;
        out_result_data = out_result_data_pin;
        log_awvalid = log_awvalid_pin;
        log_awaddr = log_awaddr_pin;
        log_awlen = log_awlen_pin;
        log_awsize = log_awsize_pin;
        log_awburst = log_awburst_pin;
        log_wvalid = log_wvalid_pin;
        log_wdata = log_wdata_pin;
        log_wstrb = log_wstrb_pin;
        log_wlast = log_wlast_pin;
        log_bready = log_bready_pin;
        lite_awready = lite_awready_pin;
        lite_wready = lite_wready_pin;
        lite_bvalid = lite_bvalid_pin;
        lite_bresp = lite_bresp_pin;
        lite_arready = lite_arready_pin;
        lite_rvalid = lite_rvalid_pin;
        lite_rdata = lite_rdata_pin;
        lite_rresp = lite_rresp_pin;
        lite_irq = lite_irq_pin;
        scan_out = scan_out_pin;

        // Core reset tracking
        both_low_before = both_low;
        both_low = !rst_n && !lite_rst_n;
        if (!rst_n) begin
            if (core_low == 0) begin
                core_assert = cycle;
                in_pending.delete();
                out_pending.delete();
                ready_armed = 1'b0;
            end
            core_low++;
        end else if (core_low != 0) begin
            core_low = 0;
            core_start = cycle;
            ready_not_before = cycle + 250;
            judged = 1'b1;
        end
    endfunction

    always @(posedge clk) begin
        lite_edge = lite_clk;

        if (judged && core_low == 0) begin
            // Inbound
            if (in_req_valid && in_req_ready) begin
                if (in_offering)
                    in_pending.push_back('{take: cycle, request: in_req_data, expected: in_offer_expect});
                in_taken = 1'b1;
                if (window_open && !window_outbound) begin
                    if (window_takes == 0)
                        window_first = cycle;
                    window_last = cycle;
                    window_takes++;
                end
            end
            if (in_verdict_valid) begin
                if (in_pending.size() == 0)
                    fail($sformatf("verdict with no request in flight: %s", verdict_text(in_verdict_data)));
                else begin
                    in_entry = in_pending.pop_front();
                    latency = int'(cycle - in_entry.take);
                    bank = reverse_subscriber(in_entry.request[55:48], in_entry.request[47:16], in_entry.request[15:0]);
                    if (latency != 12)
                        fail($sformatf("verdict for request %h taken at cycle %0d: expected latency 12, seen %0d",
                                       in_entry.request, in_entry.take, latency));
                    check_verdict(in_entry, in_verdict_data);
                    note_latency(1'b0, bank < 0 ? -1 : bank % 4, latency);
                    verdicts_seen++;
                end
            end else if (in_pending.size() != 0 && cycle - in_pending[0].take >= 12) begin
                fail($sformatf("verdict for request %h taken at cycle %0d: expected at cycle %0d, none seen",
                               in_pending[0].request, in_pending[0].take, in_pending[0].take + 12));
                void'(in_pending.pop_front());
            end

            // Outbound
            if (out_req_valid && out_req_ready) begin
                if (out_offering)
                    out_pending.push_back('{take: cycle, request: out_req_data, expected: out_offer_expect});
                out_taken = 1'b1;
                if (window_open && window_outbound) begin
                    if (window_takes == 0)
                        window_first = cycle;
                    window_last = cycle;
                    window_takes++;
                end
                if (rate_open)
                    rate_take.push_back(cycle);
            end
            if (out_result_valid) begin
                if (out_pending.size() == 0)
                    fail($sformatf("result with no request in flight: %s", result_text(out_result_data)));
                else begin
                    out_entry = out_pending.pop_front();
                    latency = int'(cycle - out_entry.take);
                    bank = inside_subscriber(out_entry.request[95:64]);
                    if (latency < 12 || (setting_result_12 && latency != 12))
                        fail($sformatf("result for request %h taken at cycle %0d: expected latency 12, seen %0d",
                                       out_entry.request, out_entry.take, latency));
                    check_result(out_entry, out_result_data);
                    if (protocol_ours(out_entry.request[103:96]) && bank >= 0)
                        note_latency(1'b1, bank % 4, latency);
                    last_result = out_result_data;
                    last_result_request = out_entry.request;
                    results_seen++;
                end
            end else if (out_pending.size() != 0 && cycle - out_pending[0].take > setting_result_bound) begin
                fail($sformatf("result for request %h taken at cycle %0d: none within %0d cycles",
                               out_pending[0].request, out_pending[0].take, setting_result_bound));
                void'(out_pending.pop_front());
            end

            // Ready rules
            if (ready_armed && !in_req_ready) begin
                if (setting_no_guard)
                    fail($sformatf("in_req_ready low at cycle %0d: expected 1 with no guard cycles", cycle));
                else if (in_ready_was_low)
                    fail($sformatf("in_req_ready low for two cycles at cycle %0d: expected single guard cycles",
                                   cycle));
            end
            in_ready_was_low = !in_req_ready;
            if (ready_armed && setting_out_steady && out_req_valid && !out_req_ready)
                fail($sformatf("out_req_ready low at cycle %0d while a request was offered: expected 1", cycle));
            if ((in_req_ready || out_req_ready) &&
                (cycle < ready_not_before || (!mirror_enable && cycle > enable_cleared_at + 8)))
                fail($sformatf("ready at cycle %0d: expected in_req_ready and out_req_ready 0 %s", cycle,
                               cycle < ready_not_before ? "during the bank initialisation" : "with ENABLE clear"));
        end else if (judged && core_low >= 3) begin
            if (in_req_ready || out_req_ready || in_verdict_valid || out_result_valid)
                fail($sformatf("core reset at cycle %0d: expected ready and valid outputs 0, seen ready %b%b valid %b%b",
                               cycle, in_req_ready, out_req_ready, in_verdict_valid, out_result_valid));
        end

        if (lite_edge)
            lite_monitor();
    end

    // FIFO STALL AND PADDING RUNS
    localparam logic [7:0] OP_W_HOLD      = 8'h38;
    localparam logic [7:0] OP_ANSWERED    = 8'h39;
    localparam logic [7:0] OP_STALL_STAMP = 8'h3A;

    int     w_hold = 0;                   // 1 WREADY held low, 2 W taken only behind its AW
    longint answered_base = 0;
    bit     stall_watch = 1'b0;
    longint stall_begin[$];               // core cycles of the watched stalls
    longint stall_end[$];
    longint stall_excess = 0;
    longint stall_excess_stamp = 0;
    longint stall_excess_result = 0;
    int     stall_records = 0;

    // Cycles of the watched stalls between a result and the stamp of its record
    function automatic longint stall_overlap(longint from, longint to);
        longint total = 0;
        longint low;
        longint high;
        foreach (stall_begin[i]) begin
            low = stall_begin[i] > from ? stall_begin[i] : from;
            high = i < stall_end.size() && stall_end[i] < to ? stall_end[i] : to;
            if (high > low)
                total += high - low;
        end
        return total;
    endfunction

    function automatic void stall_stamp_note(longint record_stamp, longint result);
        longint excess;
        if (!stall_watch || stall_begin.size() == 0 || result < stall_begin[0])
            return;
        excess = record_stamp - result - STAMP_TRAIL - stall_overlap(result, record_stamp);
        if (stall_records == 0 || excess > stall_excess) begin
            stall_excess = excess;
            stall_excess_stamp = record_stamp;
            stall_excess_result = result;
        end
        stall_records++;
    endfunction

    task automatic action_answered(logic [63:0] argument);
        if (argument[32]) begin
            answered_base = results_seen;
            return;
        end
        $display("answered while the log is stalled: %0d allocations by cycle %0d", results_seen - answered_base,
                 cycle);
        if (results_seen - answered_base < longint'(argument[31:0]))
            fail($sformatf("log stall at cycle %0d: expected at least %0d allocations answered before events wait, seen %0d",
                           cycle, argument[31:0], results_seen - answered_base));
    endtask

    task automatic action_stall_stamp(logic [63:0] argument);
        case (argument[1:0])
            2'd1: begin
                if (!stall_watch) begin
                    stall_begin.delete();
                    stall_end.delete();
                    stall_records = 0;
                end
                stall_watch = 1'b1;
                stall_begin.push_back(core_now());
            end
            2'd2:
                stall_end.push_back(core_now());
            default: begin
                stall_watch = 1'b0;
                $display("stamp after a stall: %0d records, largest excess over the bound plus the stall %0d cycles (stamp %0d, result %0d, bound %0d)",
                         stall_records, stall_excess, stall_excess_stamp, stall_excess_result, STAMP_TRAIL);
                // Only a depth build has the bound of the depth that the banks are built with, so the
                // limit is judged there.
`ifdef EVENT_QUEUE_DEPTH
                if (argument[48] && stall_excess > longint'(argument[47:32]))
                    fail($sformatf("stamp %0d of the result at core cycle %0d trails by %0d cycles more than %0d plus the stall, expected at most %0d",
                                   stall_excess_stamp, stall_excess_result, stall_excess, STAMP_TRAIL, argument[47:32]));
`endif
            end
        endcase
    endtask

    // HELD LOG
    // AWREADY and WREADY stay low unless the oldest outbound request has waited longer than
    // LOG_HOLD_WAIT cycles for its result. The log then moves just far enough for the allocation
    // credits to come back, so the event queues end up full at every depth.
    localparam logic [7:0] OP_LOG_HOLD   = 8'h49;
    localparam int         LOG_HOLD_WAIT = 40;

    bit log_hold = 1'b0;

    // LOG FABRIC MODEL
    typedef struct {
        logic [39:0] address;
        longint      position;
        int          epoch;
        int          beats;
        bit          old;
        logic [1:0]  response;
        longint      due;
    } burst_t;

    typedef struct {
        logic [511:0] data;
        logic [63:0]  strobe;
        bit           last;
        longint       when;
        bit           held;
    } beat_t;

    logic [511:0] memory[longint];
    longint       memory_beat[longint];
    longint       memory_time[longint];
    burst_t       aw_waiting[$];
    beat_t        w_waiting[$];
    burst_t       b_waiting[$];
    int           old_address_pending = 0;
    int           old_outstanding = 0;
    bit           w_in_burst = 1'b0;
    bit           aw_stalled = 1'b0;
    bit           w_stalled = 1'b0;
    logic [39:0]  aw_held_address = '0;
    logic [511:0] w_held_data = '0;
    logic [63:0]  w_held_strobe = '0;
    bit           w_held_last = 1'b0;
    bit           b_taken = 1'b0;
    int           fabric_aw_mode = 0;
    int           fabric_w_mode = 0;
    int           fabric_b_min = 2;
    int           fabric_b_extra = 8;
    bit           fabric_b_hold = 1'b0;
    logic [1:0]   fabric_error_response = '0;
    int           fabric_error_burst = -1;
    longint       last_aw_cycle = 0;
    bit           awvalid_was = 1'b0;
    int           aw_epoch = 0;                 // log epoch in which the pending AW rose

    task automatic fabric_clear();
        aw_waiting.delete();
        w_waiting.delete();
        b_waiting.delete();
        old_address_pending = 0;
        old_outstanding = 0;
        w_in_burst = 1'b0;
        aw_stalled = 1'b0;
        w_stalled = 1'b0;
        log_bvalid = 1'b0;
    endtask

    // A core reset alone leaves the bursts in flight, which now belong to no epoch. A beat already
    // offered must stay as it is until taken, so it may still carry its strobes.
    bit w_held_over_reset = 1'b0;

    task automatic fabric_core_reset();
        w_held_over_reset = log_wvalid_pin;
        for (int i = 0; i < aw_waiting.size(); i++)
            aw_waiting[i].old = 1'b1;
        for (int i = 0; i < b_waiting.size(); i++)
            b_waiting[i].old = 1'b1;
        old_outstanding = aw_waiting.size() + b_waiting.size();
        if (log_awvalid_pin) begin
            old_address_pending = 1;
            old_outstanding++;
        end
    endtask

    function automatic void fabric_commit();
        burst_t burst;
        beat_t  beat;
        longint address;
        longint key;
        longint beat_number;
        while (aw_waiting.size() != 0 && w_waiting.size() != 0) begin
            burst = aw_waiting[0];
            beat = w_waiting.pop_front();
            address = longint'(burst.address) + 64 * burst.beats;
            key = address >> 6;
            beat_number = burst.position / 64 + burst.beats;
            burst.beats++;
            if (beat.last != (burst.beats == 16))
                fail($sformatf("burst at %h: expected WLAST on beat 16 only, seen WLAST %b on beat %0d",
                               burst.address, beat.last, burst.beats));
            if (beat.strobe == '1) begin
                if (burst.old && beat.when > core_assert + 4 && !beat.held)
                    fail($sformatf("burst at %h issued before the core reset: expected WSTRB 0 after the reset, seen all ones at cycle %0d",
                                   burst.address, beat.when));
                if (!burst.old && burst.epoch == log_epoch) begin
                    if (burst.position + 64 * burst.beats - reader_bytes > (longint'(1) << epoch_ring_size))
                        fail($sformatf("beat at %h overwrites an unread record: written %0d bytes, read %0d, ring %0d bytes",
                                       address, burst.position + 64 * burst.beats, reader_bytes,
                                       longint'(1) << epoch_ring_size));
                    beat_w_cycle.push_back(beat.when);
                end
                memory[key] = beat.data;
                memory_beat[key] = beat_number;
                memory_time[key] = beat.when;
                if (!burst.old)
                    owed_rings_beat(burst.epoch, beat.data);
            end else if (beat.strobe == '0) begin
                if (!burst.old)
                    fail($sformatf("burst at %h: WSTRB 0 on beat %0d of a burst issued after the last core reset",
                                   burst.address, burst.beats));
                if (!burst.old && burst.epoch == log_epoch)
                    beat_w_cycle.push_back(beat.when);
            end else
                fail($sformatf("burst at %h beat %0d: expected WSTRB all ones or 0, seen %h", burst.address,
                               burst.beats, beat.strobe));
            if (burst.beats == 16) begin
                void'(aw_waiting.pop_front());
                burst.due = cycle + fabric_b_min + (fabric_b_extra > 0 ? $urandom_range(0, fabric_b_extra) : 0);
                b_waiting.push_back(burst);
            end else
                aw_waiting[0] = burst;
        end
    endfunction

    burst_t       taken_burst;
    burst_t       new_burst;
    logic [31:0]  ring_used = '0;
    bit           both_reset = 1'b0;
    longint       log_error_cycle = 0;

    always @(posedge clk) begin
        if (both_reset)
            fabric_clear();
        else if (judged) begin
            // Write address
            if (aw_stalled && (!log_awvalid || log_awaddr != aw_held_address))
                fail($sformatf("log AW at cycle %0d: expected AWVALID and AWADDR %h held until AWREADY, seen %b %h",
                               cycle, aw_held_address, log_awvalid, log_awaddr));
            if (log_awvalid && !awvalid_was && log_error_seen && cycle > log_error_cycle + 1)
                fail($sformatf("log AW at cycle %0d: a burst was started after an error response", cycle));
            if (log_awvalid && (log_awlen != 8'd15 || log_awsize != 3'd6 || log_awburst != 2'd1))
                fail($sformatf("log AW at cycle %0d: expected len 15 size 6 burst 1, seen %0d %0d %0d", cycle,
                               log_awlen, log_awsize, log_awburst));
            // The log path sees rst_n up to three cycles late, so an address that first rises in those
            // cycles was issued before the reset reached the writer and belongs with the old bursts.
            if (!rst_n && cycle > core_assert && cycle <= core_assert + 3 && log_awvalid && !awvalid_was) begin
                old_address_pending++;
                old_outstanding++;
            end
            // An AW still waiting when LOG_ENABLE is set again was issued by the closed ring
            if (log_awvalid && !awvalid_was)
                aw_epoch = log_epoch;
            if (log_awvalid && log_awready) begin
                new_burst.address = log_awaddr;
                new_burst.epoch = log_epoch;
                new_burst.beats = 0;
                new_burst.response = RESP_OKAY;
                new_burst.old = old_address_pending != 0;
                new_burst.position = 0;
                if (old_address_pending != 0)
                    old_address_pending--;
                else if (aw_epoch != log_epoch)
                    new_burst.epoch = aw_epoch;
                else begin
                    if (old_outstanding != 0)
                        fail($sformatf("log AW at cycle %0d: a new burst was started before every response of the bursts issued before the core reset",
                                       cycle));
                    if (log_awaddr[9:0] != 10'd0)
                        fail($sformatf("log AW at cycle %0d: expected a 1 KiB aligned address, seen %h", cycle, log_awaddr));
                    if (log_awaddr != epoch_ring_base + 40'(issued_bytes % (longint'(1) << epoch_ring_size)))
                        fail($sformatf("log AW at cycle %0d: expected address %h (RING_BASE + issued %0d), seen %h",
                                       cycle, epoch_ring_base + 40'(issued_bytes % (longint'(1) << epoch_ring_size)),
                                       issued_bytes, log_awaddr));
                    ring_used = 32'(issued_bytes) + 32'd1024 - ring_read_sent;
                    if (longint'(ring_used) > (longint'(1) << epoch_ring_size))
                        fail($sformatf("log AW at cycle %0d: ring full, issued %0d bytes with RING_READ %0d and %0d bytes of ring",
                                       cycle, issued_bytes, ring_read_sent, longint'(1) << epoch_ring_size));
                    if (!mirror_log_enable && pad_commands.size() == 0)
                        fail($sformatf("log AW at cycle %0d with LOG_ENABLE clear", cycle));
                    new_burst.position = issued_bytes;
                    if (bursts_issued == fabric_error_burst)
                        new_burst.response = fabric_error_response;
                    issued_bytes += 1024;
                    bursts_issued++;
                    burst_aw_cycle.push_back(cycle);
                    last_aw_cycle = cycle;
                end
                aw_waiting.push_back(new_burst);
            end
            aw_stalled = log_awvalid && !log_awready;
            aw_held_address = log_awaddr;
            awvalid_was = log_awvalid && !(log_awready);

            // Write data
            // The log path sees a core reset through the reset pipeline, so a beat offered in the
            // first cycles of the reset is kept as it is until taken too.
            if (!rst_n && cycle <= core_assert + 3 && log_wvalid)
                w_held_over_reset = 1'b1;
            if (w_stalled && (!log_wvalid || log_wdata != w_held_data || log_wstrb != w_held_strobe ||
                              log_wlast != w_held_last))
                fail($sformatf("log W at cycle %0d: expected WVALID and the beat held until WREADY", cycle));
            if (w_in_burst && !log_wvalid)
                fail($sformatf("log W at cycle %0d: WVALID fell inside a burst", cycle));
            if (log_wvalid && log_wready) begin
                w_waiting.push_back('{data: log_wdata, strobe: log_wstrb, last: log_wlast, when: cycle,
                                      held: w_held_over_reset});
                w_held_over_reset = 1'b0;
                w_in_burst = !log_wlast;
                fabric_commit();
            end
            w_stalled = log_wvalid && !log_wready;
            w_held_data = log_wdata;
            w_held_strobe = log_wstrb;
            w_held_last = log_wlast;

            // Write response
            // log_bready is registered, so it still shows both resets in the first cycle after them.
            if (!both_low_before && log_bready !== 1'b1)
                fail($sformatf("log BREADY at cycle %0d: expected 1, seen %b", cycle, log_bready));
            b_taken = 1'b0;
            if (log_bvalid && log_bready) begin
                taken_burst = b_waiting.pop_front();
                b_taken = 1'b1;
                if (taken_burst.old) begin
                    if (old_outstanding != 0)
                        old_outstanding--;
                end else if (taken_burst.epoch == log_epoch) begin
                    if (log_bresp != RESP_OKAY) begin
                        if (!log_error_seen)
                            log_error_cycle = cycle;
                        log_error_seen = 1'b1;
                    end else if (!log_error_seen)
                        acked_bytes += 1024;
                end
            end
        end
    end

    always @(negedge clk) begin
        if (!random_phase) begin
            case (fabric_aw_mode)
                0: log_awready = 1'b1;
                1: log_awready = $urandom_range(0, 2) != 0;
                default: log_awready = 1'b0;
            endcase
            case (fabric_w_mode)
                0: log_wready = 1'b1;
                1: log_wready = $urandom_range(0, 3) != 0;
                default: log_wready = $urandom_range(0, 7) == 0;
            endcase
            if (w_hold == 1 || w_hold == 2 && aw_waiting.size() == 0)
                log_wready = 1'b0;
            if (log_hold && !(out_pending.size() != 0 && cycle - out_pending[0].take > LOG_HOLD_WAIT)) begin
                log_awready = 1'b0;
                log_wready = 1'b0;
            end
            if (b_taken || !log_bvalid) begin
                log_bvalid = 1'b0;
                if (b_waiting.size() != 0 && !fabric_b_hold && cycle >= b_waiting[0].due) begin
                    log_bvalid = 1'b1;
                    log_bresp = b_waiting[0].response;
                end else
                    log_bresp = 2'(($urandom));
                b_taken = 1'b0;
            end
        end
    end

    // LOG READER
    typedef enum int {READ_BURST, READ_RECORD, READ_HOLD, READ_QUIET} reader_mode_t;

    reader_mode_t reader_mode = READ_QUIET;
    int           reader_delay = 0;
    // Expected records by bank (4 for the spine's clear records) and position
    logic [63:0]  log_expected[longint];
    int           log_expected_head[5] = '{default: 0};
    int           log_expected_tail[5] = '{default: 0};
    // Records of each bank that the case places ahead of each clear record, by {clear, bank}
    int           log_clear_before[longint];
    int           events_consumed = 0;
    int           releases_consumed = 0;
    longint       release_floor = 0;
    bit           burst_padded = 1'b0;
    logic [15:0]  log_live[int];
    int           records_consumed = 0;
    // Inside port of each slot that the bench corrupted, by {subscriber, proto, offset}
    logic [15:0]  corrupted_port[int];

    function automatic logic [63:0] ring_record(longint position);
        longint      offset = position % (longint'(1) << epoch_ring_size);
        longint      key = (longint'(epoch_ring_base) + offset) >> 6;
        logic [511:0] beat;
        if (!memory.exists(key))
            return 64'hDEAD_DEAD_DEAD_DEAD;
        beat = memory[key];
        return beat[64 * ((offset >> 3) & 7) +: 64];
    endfunction

    function automatic void consume_record(longint position);
        logic [63:0] record = ring_record(position);
        longint      offset = position % (longint'(1) << epoch_ring_size);
        longint      key = (longint'(epoch_ring_base) + offset) >> 6;
        longint      beat_number = memory_beat.exists(key) ? memory_beat[key] : 0;
        longint      written = memory_time.exists(key) ? memory_time[key] : 0;
        int          in_burst = int'((position % 1024) / 8);
        int          n;
        int          bank;
        int          slot;
        int          head;
        int          tail;
        longint      entry;
        logic [63:0] expected;
        logic [63:0] zeroed;
        string       where;
        where = $sformatf("log record %0d at %h (%s)", position / 8, epoch_ring_base + 40'(offset), record_text(record));
        records_consumed++;

        if (in_burst == 0)
            burst_padded = 1'b0;
        if (record == '0) begin
            if (in_burst == 0)
                fail($sformatf("%s: a burst of null records only, padded with nothing to pad", where));
            if (!burst_padded)
                check_padding(position);
            burst_padded = 1'b1;
            return;
        end
        if (burst_padded) begin
            fail($sformatf("%s: expected null padding to the end of the burst", where));
            return;
        end

        // Time records
        if (record[63:60] == 4'hF) begin
            if (stamp_valid && !epoch_first_record && record[59:0] <= stamp + 65535)
                fail($sformatf("%s: a time record inside the log needs a delta above 65535, previous stamp %0d",
                               where, stamp));
            if (!epoch_first_record)
                expect_zero_delta = 1'b1;
            epoch_first_record = 1'b0;
            stamp = record[59:0];
            stamp_valid = 1'b1;
            check_stamp(where, beat_number, written);
            return;
        end
        if (epoch_first_record)
            fail($sformatf("%s: expected a time record first after LOG_ENABLE", where));
        epoch_first_record = 1'b0;
        if (record[63:60] < 4'd1 || record[63:60] > 4'd4 || record[12:0] != '0) begin
            fail($sformatf("%s: expected an event record of type 1 to 4 with bits 12:0 zero", where));
            return;
        end
        if (expect_zero_delta && record[59:44] != 16'd0)
            fail($sformatf("%s: expected delta 0 after a time record", where));
        expect_zero_delta = 1'b0;
        stamp = stamp + record[59:44];
        check_stamp(where, beat_number, written);
        events_consumed++;

        // Bank order against the case
        n = int'(record[43:36]);
        bank = record[63:60] == 4'd4 ? 4 : n % 4;
        zeroed = record;
        zeroed[59:44] = '0;
        if (setting_log_exact) begin
            if (log_expected_head[bank] == log_expected_tail[bank])
                fail($sformatf("%s: no further record expected from bank %0d", where, bank));
            else begin
                expected = log_expected[{32'(bank), log_expected_head[bank]}];
                if (bank == 4)
                    for (int b = 0; b < 4; b++)
                        if (log_expected_head[b] < log_clear_before[{32'(log_expected_head[4]), 32'(b)}])
                            fail($sformatf("%s: clear record ahead of %0d earlier records of bank %0d, first %s",
                                           where, log_clear_before[{32'(log_expected_head[4]), 32'(b)}]
                                           - log_expected_head[b], b,
                                           record_text(log_expected[{32'(b), log_expected_head[b]}])));
                if (bank != 4)
                    check_after_clear(where, bank);
                log_expected_head[bank]++;
                if (zeroed !== expected)
                    fail($sformatf("%s: bank %0d expected %s, seen %s", where, bank, record_text(expected),
                                   record_text(zeroed)));
            end
        end

        // Consistency with the mappings handed out
        slot = {record[43:35], record[34:29]};
        case (record[63:60])
            4'd1: begin
                if (log_live.exists(slot) && !log_live_partial)
                    fail($sformatf("%s: allocation of a port whose earlier allocation has no release", where));
                log_live[slot] = record[28:13];
                head = queue_head(alloc_head, slot);
                tail = queue_head(alloc_tail, slot);
                if (head < tail) begin
                    entry = {slot, head};
                    if (alloc_port[entry] != record[28:13])
                        fail($sformatf("%s: expected inside port %h from the result", where, alloc_port[entry]));
                    check_allocation_stamp(where, stamp, alloc_take[entry], alloc_result[entry]);
                    // Records from before the change, the clear record and later records, in that order. The
                    // clear may be dropped with LOG_ENABLE clear, but only together with every record before it.
                    if (clear_owed_watch && clear_awaited) begin
                        if (head >= queue_head(alloc_clear_tail, slot)) begin
                            if (clear_owed_records != 0)
                                fail($sformatf("%s: record of a mapping made after the ENABLE at core cycle %0d follows %0d records from before it with no clear record between",
                                               where, clear_awaited_at, clear_owed_records));
                            clear_owed_later++;
                        end else if (clear_owed_later != 0)
                            fail($sformatf("%s: record from before the ENABLE at core cycle %0d after %0d records of later mappings",
                                           where, clear_awaited_at, clear_owed_later));
                        else
                            clear_owed_records++;
                    end
                    alloc_head[slot] = head + 1;
                    if (allocations_unlogged > 0)
                        allocations_unlogged--;
                end else begin
                    tail = queue_head(early_tail, slot);
                    early_port[{slot, tail}] = record[28:13];
                    early_stamp[{slot, tail}] = stamp;
                    early_tail[slot] = tail + 1;
                    records_unmatched++;
                end
            end
            4'd2, 4'd3: begin
                // A parity drop may hit a free slot, and it carries the port as read from the slot
                if (record[63:60] == 4'd3) begin
                    if (!corrupted_port.exists(slot))
                        fail($sformatf("%s: parity drop of a slot that the bench never corrupted", where));
                    else if (corrupted_port[slot] != record[28:13])
                        fail($sformatf("%s: expected inside port %h as read from the corrupted slot", where,
                                       corrupted_port[slot]));
                    corrupted_port.delete(slot);
                    result_live.delete(public_key(record[35], mirror_public_base + (n >> mirror_share_shift),
                                                  mirror_port_base + 16'(64 * (n % (1 << mirror_share_shift)))
                                                  + 16'(record[34:29])));
                end else if (!log_live.exists(slot)) begin
                    if (!log_live_partial)
                        fail($sformatf("%s: release of a port that is not allocated", where));
                end else if (log_live[slot] != record[28:13])
                    fail($sformatf("%s: expected inside port %h of the allocation", where, log_live[slot]));
                log_live.delete(slot);
                if (record[63:60] == 4'd2) begin
                    releases_consumed++;
                    if (stamp < release_floor)
                        fail($sformatf("%s: release stamped %0d, expected no expiry before core cycle %0d",
                                       where, stamp, release_floor));
                end
            end
            default: begin
                log_live.delete();
                log_live_partial = 1'b0;
                // An unread clear record of an earlier initialisation carries a stamp hundreds of cycles older
                if (clear_awaited && stamp + 8 >= clear_awaited_at) begin
                    foreach (alloc_clear_tail[key]) begin
                        head = queue_head(alloc_head, key);
                        if (head < alloc_clear_tail[key]) begin
                            if (setting_log_complete)
                                fail($sformatf("%s: clear record ahead of %0d %s %0d proto %0d offset %0d",
                                               where, alloc_clear_tail[key] - head,
                                               "records of earlier allocations of subscriber", key >> 7,
                                               key >> 6 & 1, key & 63));
                            allocations_unlogged -= alloc_clear_tail[key] - head;
                            alloc_head[key] = alloc_clear_tail[key];
                        end
                    end
                    alloc_clear_tail.delete();
                    clear_awaited = 1'b0;
                    if (clear_owed_watch && clear_owed_later != 0)
                        fail($sformatf("%s: clear record after %0d records of mappings made after its ENABLE", where,
                                       clear_owed_later));
                    if (clear_owed_watch)
                        $display("clear owed: %s, after %0d records from before the formula change", where,
                                 clear_owed_records);
                    clear_owed_records = 0;
                    clear_owed_later = 0;
                end
            end
        endcase
    endfunction

    // The stamp is the packing time, so never after its beat was sent and never before there was room for it
    function automatic void check_stamp(string where, longint beat_number, longint written);
        if (stamp > written - core_start + 2)
            fail($sformatf("%s: stamp %0d is later than its beat on W at core cycle %0d", where, stamp,
                           written - core_start));
        if (beat_number >= 69 && beat_number - 69 < beat_w_cycle.size() &&
            stamp + 2 < beat_w_cycle[beat_number - 69] - core_start)
            fail($sformatf("%s: stamp %0d in beat %0d, but the FIFO had no room for that beat before core cycle %0d",
                           where, stamp, beat_number, beat_w_cycle[beat_number - 69] - core_start));
    endfunction

    function automatic void check_padding(longint position);
        int     burst = int'(position / 1024);
        longint issued;
        longint last_record;
        bit     commanded = 1'b0;
        if (burst >= burst_aw_cycle.size())
            return;
        issued = burst_aw_cycle[burst];
        last_record = stamp + core_start;
        // Events still on their way to the packer may land after a FLUSH, ahead of the padding
        foreach (pad_commands[i])
            if (pad_commands[i] + STAMP_TRAIL + 2 >= last_record && pad_commands[i] <= issued)
                commanded = 1'b1;
        if (commanded)
            return;
        if (mirror_log_timeout == 0)
            fail($sformatf("burst %0d issued at cycle %0d is padded with no FLUSH, LOG_ENABLE clear or timeout",
                           burst, issued));
        else if (issued + 2 < last_record + mirror_log_timeout)
            fail($sformatf("burst %0d padded at cycle %0d: expected no padding before %0d cycles after the last record at %0d",
                           burst, issued, mirror_log_timeout, last_record));
    endfunction

    // The reader wakes on the falling edge, after the fabric model has counted the responses of the edge.
    initial begin
        forever begin
            @(negedge clk);
            case (reader_mode)
                READ_BURST, READ_QUIET:
                    if (acked_bytes - reader_bytes >= 1024) begin
                        for (int i = 0; i < 128; i++)
                            consume_record(reader_bytes + 8 * i);
                        reader_bytes += 1024;
                        if (reader_mode == READ_BURST)
                            write_expect(REG_RING_READ, 32'(reader_bytes), 4'hF, RESP_OKAY, 1'b0);
                    end
                READ_RECORD:
                    if (acked_bytes - reader_bytes >= 8) begin
                        consume_record(reader_bytes);
                        reader_bytes += 8;
                        write_expect(REG_RING_READ, 32'(reader_bytes), 4'hF, RESP_OKAY, 1'b0);
                        repeat (reader_delay) @(posedge clk);
                    end
                default: ;
            endcase
        end
    end

    // PORT READINESS AND STACKED HAIRPINS
    localparam logic [7:0] OP_PORTS_READY   = 8'h40;
    localparam logic [7:0] OP_HAIRPIN_STACK = 8'h41;

    int     stack_armed = 0;
    int     stack_taken = 0;
    int     stack_done = 0;
    longint stack_take[$];
    int     stack_latency;

    // CLEAR RECORD OWED TO A NEW RING
    localparam logic [7:0] OP_CLEAR_OWED = 8'h48;

    // Argument 1 arms the watch. Argument 0 ends it, once the ring has been read, and fails if records
    // from before the formula change were read in the ring with no clear record after them.
    task automatic action_clear_owed(logic [63:0] argument);
        int head;
        if (argument[0]) begin
            clear_owed_watch = 1'b1;
            clear_owed_records = 0;
            clear_owed_later = 0;
            return;
        end
        if (clear_owed_records != 0)
            fail($sformatf("log at cycle %0d: %0d records from before the formula change of core cycle %0d with no clear record after them",
                           cycle, clear_owed_records, clear_awaited_at));

        // A clear record dropped with every event ahead of it leaves the earlier allocations unlogged
        if (clear_awaited) begin
            $display("clear owed: no clear record of core cycle %0d in the ring, %0d later records",
                     clear_awaited_at, clear_owed_later);
            foreach (alloc_clear_tail[key]) begin
                head = queue_head(alloc_head, key);
                if (head < alloc_clear_tail[key]) begin
                    allocations_unlogged -= alloc_clear_tail[key] - head;
                    alloc_head[key] = alloc_clear_tail[key];
                end
            end
            alloc_clear_tail.delete();
            clear_awaited = 1'b0;
        end
        clear_owed_watch = 1'b0;
    endtask

    // A record that the case places after a clear record must not reach the ring ahead of it
    function automatic void check_after_clear(string where, int bank);
        int clear = log_expected_head[4];
        if (clear < log_expected_tail[4] && log_expected_head[bank] >= log_clear_before[{32'(clear), 32'(bank)}])
            fail($sformatf("%s: bank %0d record ahead of the clear record that the case puts before it", where,
                           bank));
    endfunction

    // Both packet ports ready within the given cycles of the action, then the ready rules apply
    task automatic action_ports_ready(logic [63:0] argument);
        longint start = cycle;
        while (in_req_ready_pin !== 1'b1 || out_req_ready_pin !== 1'b1) begin
            @(negedge clk);
            if (cycle - start > longint'(argument[31:0])) begin
                fail($sformatf("ports not ready at cycle %0d, %0d cycles after asking (in %b out %b)", cycle,
                               argument[31:0], in_req_ready_pin, out_req_ready_pin));
                return;
            end
        end
        $display("ports ready %0d cycles after asking", cycle - start);
        in_ready_was_low = 1'b0;
        ready_armed = 1'b1;
    endtask

    // The next outbound requests are a stack of hairpin checks. The k-th result may be at most
    // 23 + 2k cycles later than the nominal 12.
    task automatic action_hairpin_stack(logic [63:0] argument);
        stack_armed = int'(argument[7:0]);
        stack_taken = 0;
        stack_done = 0;
        stack_take.delete();
    endtask

    always @(posedge clk) begin
        if (judged && core_low == 0 && stack_armed != 0) begin
            if (out_req_valid && out_req_ready && stack_taken < stack_armed) begin
                stack_take.push_back(cycle);
                stack_taken++;
            end
            if (out_result_valid && stack_take.size() != 0) begin
                stack_latency = int'(cycle - stack_take.pop_front());
                stack_done++;
                $display("hairpin %0d of %0d: %0d cycles late", stack_done, stack_armed, stack_latency - 12);
                if (stack_latency - 12 > 23 + 2 * stack_done)
                    fail($sformatf("hairpin %0d of a stack of %0d at cycle %0d: %0d cycles late, expected at most %0d",
                                   stack_done, stack_armed, cycle, stack_latency - 12, 23 + 2 * stack_done));
                if (stack_done == stack_armed)
                    stack_armed = 0;
            end
        end
    end

    // RINGS CLOSED WHILE A CLEAR RECORD IS OWED
    // The reader stops at the next LOG_ENABLE, so a ring that is closed and followed by another before
    // its last burst is answered is never read. This watch judges every ring opened after a formula
    // change with LOG_ENABLE held at 1 from its beats as they are written. Argument 1 arms it.
    // Argument 0 ends it and fails a ring that holds allocate records from before the change with no
    // clear record after them.
    localparam logic [7:0] OP_OWED_RINGS = 8'h50;

    bit     owed_rings_watch = 1'b0;
    longint owed_rings_change = -1;             // core cycle of the ENABLE that owes the clear record
    int     owed_rings_first = 0;               // epoch of the first ring opened after it
    bit     owed_rings_before[int];             // slots with allocations from before it, by {subscriber, proto, offset}
    int     owed_rings_events[int];             // event records by epoch
    int     owed_rings_stale[int];              // records from before the change with no clear record after them
    bit     owed_rings_cleared[int];

    task automatic action_owed_rings(logic [63:0] argument);
        if (argument[0]) begin
            owed_rings_watch = 1'b1;
            owed_rings_change = -1;
            owed_rings_before.delete();
            owed_rings_events.delete();
            owed_rings_stale.delete();
            owed_rings_cleared.delete();
            return;
        end
        owed_rings_watch = 1'b0;
        if (owed_rings_change < 0) begin
            fail($sformatf("owed rings at cycle %0d: no formula change with LOG_ENABLE held at 1 while armed", cycle));
            return;
        end
        if (log_epoch < owed_rings_first) begin
            fail($sformatf("owed rings at cycle %0d: no ring opened after the ENABLE at core cycle %0d", cycle,
                           owed_rings_change));
            return;
        end

        for (int epoch = owed_rings_first; epoch <= log_epoch; epoch++) begin
            if (!owed_rings_events.exists(epoch))
                owed_rings_events[epoch] = 0;
            if (!owed_rings_stale.exists(epoch))
                owed_rings_stale[epoch] = 0;
            $display("owed rings: ring %0d after the ENABLE at core cycle %0d, %0d event records, clear record %0d, %0d records from before the change with no clear record after them",
                     epoch - owed_rings_first + 1, owed_rings_change, owed_rings_events[epoch],
                     owed_rings_cleared.exists(epoch), owed_rings_stale[epoch]);
            if (owed_rings_stale[epoch] != 0)
                fail($sformatf("owed rings: ring %0d opened after the ENABLE at core cycle %0d holds %0d allocate records from before the formula change with no clear record after them",
                               epoch - owed_rings_first + 1, owed_rings_change, owed_rings_stale[epoch]));
        end
    endtask

    // The allocations still waiting for their record when the ENABLE is mirrored
    always @(negedge clk) begin
        if (owed_rings_watch && clear_awaited && clear_awaited_at != owed_rings_change) begin
            owed_rings_change = clear_awaited_at;
            owed_rings_first = log_epoch + 1;
            owed_rings_before.delete();
            foreach (alloc_clear_tail[key])
                if (queue_head(alloc_head, key) < alloc_clear_tail[key])
                    owed_rings_before[key] = 1'b1;
        end
    end

    function automatic void owed_rings_beat(int epoch, logic [511:0] data);
        logic [63:0] record;
        int          slot;
        if (!owed_rings_watch || owed_rings_change < 0 || epoch < owed_rings_first)
            return;
        for (int index = 0; index < 8; index++) begin
            record = data[64*index +: 64];
            slot = {record[43:35], record[34:29]};
            if (record[63:60] == 4'd0 || record[63:60] == 4'hF)
                continue;
            owed_rings_events[epoch] = owed_rings_events.exists(epoch) ? owed_rings_events[epoch] + 1 : 1;
            if (record[63:60] == 4'd4) begin
                owed_rings_cleared[epoch] = 1'b1;
                owed_rings_stale[epoch] = 0;
            end else if (record[63:60] == 4'd1 && !owed_rings_cleared.exists(epoch) && owed_rings_before.exists(slot))
                owed_rings_stale[epoch] = owed_rings_stale.exists(epoch) ? owed_rings_stale[epoch] + 1 : 1;
        end
    endfunction

    // REGISTER PORT MONITOR
    int     lite_ar_count = 0;
    int     lite_aw_count = 0;
    int     lite_w_count = 0;
    int     lite_b_count = 0;
    int     lite_r_count = 0;
    bit     lite_b_stalled = 1'b0;
    bit     lite_r_stalled = 1'b0;
    logic [1:0]  lite_held_bresp = '0;
    logic [1:0]  lite_held_rresp = '0;
    logic [31:0] lite_held_rdata = '0;

    task automatic lite_monitor();
        if (!lite_rst_n) begin
            lite_ar_count = 0;
            lite_aw_count = 0;
            lite_w_count = 0;
            lite_b_count = 0;
            lite_r_count = 0;
            lite_b_stalled = 1'b0;
            lite_r_stalled = 1'b0;
        end else if (judged) begin
            if (core_low >= 4 && (lite_awvalid && lite_awready || lite_wvalid && lite_wready ||
                                  lite_arvalid && lite_arready))
                fail($sformatf("register port took a transfer at cycle %0d while the core is in reset", cycle));
            if (lite_b_stalled && (!lite_bvalid || lite_bresp != lite_held_bresp))
                fail($sformatf("register port at cycle %0d: expected BVALID and BRESP held until BREADY", cycle));
            if (lite_r_stalled && (!lite_rvalid || lite_rresp != lite_held_rresp || lite_rdata != lite_held_rdata))
                fail($sformatf("register port at cycle %0d: expected RVALID and read data held until RREADY", cycle));
            if (lite_awvalid && lite_awready)
                lite_aw_count++;
            if (lite_wvalid && lite_wready)
                lite_w_count++;
            if (lite_arvalid && lite_arready)
                lite_ar_count++;
            if (lite_bvalid && lite_bready) begin
                lite_b_count++;
                if (lite_b_count > lite_aw_count || lite_b_count > lite_w_count)
                    fail($sformatf("register port at cycle %0d: write response with no write taken", cycle));
            end
            if (lite_rvalid && lite_rready) begin
                lite_r_count++;
                if (lite_r_count > lite_ar_count)
                    fail($sformatf("register port at cycle %0d: read data with no read taken", cycle));
            end
            lite_b_stalled = lite_bvalid && !lite_bready;
            lite_r_stalled = lite_rvalid && !lite_rready;
            lite_held_bresp = lite_bresp;
            lite_held_rresp = lite_rresp;
            lite_held_rdata = lite_rdata;
        end
    endtask

    // RESET SEQUENCES
    // Drives rst_n so that its first low sample falls on a clk edge that is, or is not, a lite_clk edge
    task automatic align_phase(bit on_lite_edge);
        @(negedge clk);
        while ((lite_clk == 1'b0) != on_lite_edge)
            @(negedge clk);
    endtask

    task automatic core_reset_assert(bit on_lite_edge);
        align_phase(on_lite_edge);
        core_reset_now();
    endtask

    task automatic core_reset_now();
        rst_n = 1'b0;
        fabric_core_reset();
        clear_results();
        log_live.delete();
        reader_bytes = acked_bytes;
        events_consumed = 0;
        log_epoch++;
        mirror_reset();
    endtask

    task automatic core_reset_release(int length, bit on_lite_edge);
        int held = 1;
        while (held < length || (lite_clk == 1'b0) != on_lite_edge) begin
            @(negedge clk);
            held++;
        end
        rst_n = 1'b1;
    endtask

    // Offers a read of ID across the end of a reset, to be taken in the first lite cycle after it
    bit access_pending = 1'b0;
    bit drop_watch = 1'b0;

    task automatic check_access_after_reset(bit core);
        longint released;
        int     lite_edges;
        lite_arvalid = 1'b1;
        lite_araddr = REG_ID;
        released = 0;
        lite_edges = 0;
        forever begin
            @(posedge lite_clk);
            if (core ? rst_n === 1'b1 : lite_rst_n === 1'b1) begin
                if (lite_edges == 0)
                    released = cycle;
                lite_edges++;
            end
            if (lite_arvalid && lite_arready)
                break;
            if (lite_edges > 2) begin
                fail($sformatf("read of ID offered across the end of the %s reset: expected it taken in the first lite cycle after cycle %0d, still waiting at cycle %0d",
                               core ? "core" : "register port", released, cycle));
                break;
            end
        end
        @(negedge clk);
        lite_arvalid = 1'b0;
        for (int i = 0; i < LITE_TIMEOUT; i++) begin
            @(posedge lite_clk);
            if (lite_rvalid && lite_rready) begin
                if (lite_rresp != RESP_OKAY || lite_rdata != ID_VALUE)
                    fail($sformatf("read of ID after reset: expected %h OKAY, seen %h response %0d", ID_VALUE,
                                   lite_rdata, lite_rresp));
                break;
            end
        end
        @(negedge clk);
        access_pending = 1'b0;
    endtask

    // SRAM BACKDOOR
    // The parity runs flip a stored bit in the model of a mapping SRAM, which no port can reach. A
    // request here is served by the module of tests/parity/sram_backdoor.sv, which only the parity
    // build binds into the SRAM models. Without it the request goes unanswered and the run fails.
    int           backdoor_request = 0;
    int           backdoor_done = 0;
    int           backdoor_bank = 0;
    int           backdoor_macro = 0;
    logic [7:0]   backdoor_address = '0;
    bit           backdoor_flip = 1'b0;
    int           backdoor_position = 0;
    logic [127:0] backdoor_row = '0;

    task automatic sram_access(int bank, logic [12:0] index, bit flip, int position, output logic [127:0] row);
        backdoor_bank = bank;
        backdoor_macro = int'(index[12:10]);
        backdoor_address = index[9:2];
        backdoor_flip = flip;
        backdoor_position = position;
        backdoor_request++;
        for (int i = 0; i < 3 && backdoor_done != backdoor_request; i++)
            @(negedge clk);
        if (backdoor_done != backdoor_request)
            fail($sformatf("no SRAM model of bank %0d answered the bench's access to entry %h (the parity runs need tests/parity/sram_backdoor.sv)", bank, index));
        row = backdoor_row;
    endtask

    function automatic int slot_key(int bank, logic [12:0] index);
        return {8'(4 * int'(index[12:7]) + bank), index[6:0]};
    endfunction

    // The SRAM takes writes on the rising edge only, so the flip is made on the falling edge
    task automatic action_corrupt(logic [63:0] argument);
        logic [12:0]  index = argument[12:0];
        int           bank = int'(argument[14:13]);
        int           position = 32 * int'(index[1:0]) + int'(argument[20:16]);
        logic [127:0] row;
        @(negedge clk);
        sram_access(bank, index, 1'b1, position, row);
        if ($isunknown(row))
            fail($sformatf("bank %0d entry %h reads %h after its corruption", bank, index, row));
        corrupted_port[slot_key(bank, index)] = row[32 * int'(index[1:0]) +: 16];
    endtask

    task automatic action_peek(logic [63:0] argument);
        logic [12:0]  index = argument[12:0];
        int           bank = int'(argument[14:13]);
        logic [127:0] row;
        logic [31:0]  slot;
        @(negedge clk);
        sram_access(bank, index, 1'b0, 0, row);
        slot = row[32 * int'(index[1:0]) +: 32];
        if (slot !== argument[63:32])
            fail($sformatf("bank %0d entry %h at cycle %0d: expected slot %h in the SRAM, seen %h", bank, index,
                           cycle, argument[63:32], slot));
    endtask

    // ACTIONS
    task automatic drain();
        longint start = cycle;
        while (in_pending.size() != 0 || out_pending.size() != 0 || in_offering || out_offering) begin
            @(negedge clk);
            if (cycle - start > 50000) begin
                fail($sformatf("streams did not drain: %0d verdicts and %0d results outstanding at cycle %0d",
                               in_pending.size(), out_pending.size(), cycle));
                in_pending.delete();
                out_pending.delete();
                return;
            end
        end
    endtask

    task automatic wait_log_quiet(int quiet);
        longint start = cycle;
        forever begin
            @(negedge clk);
            if (cycle - (last_aw_cycle > start ? last_aw_cycle : start) > quiet && aw_waiting.size() == 0 && b_waiting.size() == 0 &&
                w_waiting.size() == 0 && !log_awvalid_pin && (reader_mode == READ_HOLD || acked_bytes == reader_bytes ||
                log_error_seen))
                break;
            if (cycle - start > 50000) begin
                fail($sformatf("log did not settle by cycle %0d", cycle));
                break;
            end
        end
    endtask

    task automatic action_log_settle(logic [63:0] argument);
        int quiet = argument[47:40] == 0 ? 300 : 16 * int'(argument[47:40]);
        int bursts_before;

        // Events queued behind a stall can reach the packer after a FLUSH, so flush until one sends nothing
        if (argument[32]) begin
            do begin
                bursts_before = bursts_issued;
                write_expect(REG_COMMAND, 32'd1, 4'hF, RESP_OKAY, 1'b0);
                wait_log_quiet(quiet);
            end while (bursts_issued != bursts_before && !log_error_seen && reader_mode != READ_HOLD);
        end else
            wait_log_quiet(quiet);
        if (argument[31:0] != 32'hFFFF_FFFF && events_consumed != int'(argument[31:0]))
            fail($sformatf("log at cycle %0d: expected %0d event records so far, seen %0d", cycle,
                           argument[31:0], events_consumed));
        if (setting_log_complete && reader_mode != READ_HOLD && !log_error_seen && allocations_unlogged != 0)
            fail($sformatf("log at cycle %0d: %0d mapped results have no allocation record", cycle,
                           allocations_unlogged));
        if (records_unmatched != 0)
            fail($sformatf("log at cycle %0d: %0d allocation records match no result", cycle, records_unmatched));
        if (argument[33])
            events_consumed = 0;
    endtask

    task automatic action_recheck(logic [63:0] argument);
        logic [31:0] flood_address = argument[47:16];
        logic [15:0] flood_port = argument[15:0];
        bit          proto = argument[48];
        int          count = int'(argument[63:56]);
        logic [47:0] flood_inside;
        logic [47:0] target_inside;
        logic [31:0] target_address;
        logic [15:0] target_port;
        logic [7:0]  target_protocol;
        int          results_before = results_seen;
        bit          found = 1'b0;
        int          checks = 0;
        logic [15:0] tag = 16'hC000;
        if (!result_live.exists(public_key(proto, flood_address, flood_port))) begin
            fail($sformatf("flood target %h:%h has no mapping", flood_address, flood_port));
            return;
        end
        flood_inside = result_live[public_key(proto, flood_address, flood_port)];
        in_procedural = 1'b1;
        while (checks < count) begin
            @(posedge clk);
            #(period_ns / 4.0);
            if (!found && results_seen != results_before) begin
                found = 1'b1;
                target_address = last_result[95:64];
                target_port = last_result[63:48];
                target_inside = {last_result_request[95:64], last_result_request[63:48]};
                target_protocol = last_result_request[103:96];
                if (last_result[97:96] == 2'd3)
                    fail("allocation for the check after its result was not mapped");
            end
            if (in_inject_data.size() == 0) begin
                if (found) begin
                    in_inject_data.push_back({tag, target_protocol, target_address, target_port});
                    in_inject_expect.push_back({2'd0, tag, 2'd0, target_inside});
                    checks++;
                end else begin
                    in_inject_data.push_back({tag, proto ? 8'd17 : 8'd6, flood_address, flood_port});
                    in_inject_expect.push_back({2'd0, tag, 2'd0, flood_inside});
                end
                tag++;
            end
        end
        wait (in_inject_data.size() == 0 && !in_offering);
        drain();
        in_procedural = 1'b0;
    endtask

    task automatic action_core_reset(logic [63:0] argument);
        int length = argument[7:0] == 0 ? 8 : int'(argument[7:0]);
        if (argument[10])
            lite_lock();
        core_reset_assert(argument[8]);
        skip_streams();
        access_pending = argument[10];
        if (argument[10])
            fork
                check_access_after_reset(1'b1);
            join_none
        core_reset_release(length, argument[9]);
        wait (!access_pending);
        if (argument[10])
            lite_unlock();
    endtask

    // With the exact bit set, the reset is driven at the falling edge that lies the given number of clk
    // cycles after the edge that took the transfer, so a sweep of delays lands it in every cycle.
    task automatic action_lite_reset(logic [63:0] argument);
        int          length = argument[3:0] == 0 ? 2 : int'(argument[3:0]);
        bit          on_lite_edge = argument[4];
        int          transfer = int'(argument[6:5]);
        int          delay = int'(argument[15:8]);
        bit          exact = argument[16];
        logic [11:0] address = argument[31:20];
        logic [31:0] data = argument[63:32];
        bit          taken = 1'b0;
        longint      taken_cycle = 0;
        lite_lock();
        lite_align();
        case (transfer)
            1: begin
                lite_awvalid = 1'b1;
                lite_awaddr = address;
                lite_wvalid = 1'b1;
                lite_wdata = data;
                lite_wstrb = 4'hF;
            end
            2: begin
                lite_arvalid = 1'b1;
                lite_araddr = address;
            end
            default: ;
        endcase
        if (transfer != 0) begin
            @(posedge lite_clk);
            taken = transfer == 1 ? lite_awready && lite_wready : lite_arready;
            taken_cycle = cycle;
            @(negedge clk);
            lite_awvalid = 1'b0;
            lite_wvalid = 1'b0;
            lite_arvalid = 1'b0;
            if (exact && !taken)
                fail($sformatf("register %0s of %h offered at cycle %0d before a register port reset was not taken at once",
                               transfer == 1 ? "write" : "read", address, taken_cycle));
        end
        drop_watch = 1'b1;

        // A response before the reset must be right. None may come after the first lite_clk edge of the
        // reset, except the answer to the read of ID offered across its end.
        fork
            begin
                int    low_edges = 0;
                int    edges = 0;
                string kind = transfer == 1 ? "write" : "read";
                while (drop_watch) begin
                    @(posedge lite_clk);
                    edges++;
                    if (low_edges != 0 && (transfer == 1 && lite_bvalid ||
                                           transfer == 2 && lite_rvalid && !(lite_rst_n && argument[7])))
                        fail($sformatf("register port at cycle %0d answered a %s dropped by its reset, %0d lite cycles after it was taken at cycle %0d and %0s",
                                       cycle, kind, edges, taken_cycle,
                                       lite_rst_n ? "after the reset" : "during the reset"));
                    else if (low_edges == 0 && transfer == 1 && lite_bvalid && lite_bready && lite_bresp != RESP_OKAY)
                        fail($sformatf("write of %h answered at cycle %0d before a register port reset: expected OKAY, seen %0d",
                                       address, cycle, lite_bresp));
                    else if (low_edges == 0 && transfer == 2 && lite_rvalid && lite_rready &&
                             (lite_rresp != RESP_OKAY || ((lite_rdata ^ data) & register_mask(address)) != 0))
                        fail($sformatf("read of %h answered at cycle %0d before a register port reset: expected %h OKAY, seen %h response %0d",
                                       address, cycle, data, lite_rdata, lite_rresp));
                    if (exact && low_edges == 0 && (transfer == 1 && lite_bvalid || transfer == 2 && lite_rvalid))
                        $display("%0s of %h taken at cycle %0d, answered at cycle %0d before the register port reset",
                                 kind, address, taken_cycle, cycle);
                    if (!lite_rst_n)
                        low_edges++;
                end
            end
        join_none
        if (exact)
            repeat (delay) @(negedge clk);
        else
            align_phase(on_lite_edge);
        lite_rst_n = 1'b0;
        if (exact)
            $display("register port reset from cycle %0d, %0d cycles after the transfer taken at cycle %0d", cycle + 1,
                     cycle + 1 - taken_cycle, taken_cycle);
        repeat (length) @(posedge lite_clk);
        align_phase(on_lite_edge);
        access_pending = argument[7];
        if (argument[7])
            fork
                check_access_after_reset(1'b0);
            join_none
        lite_rst_n = 1'b1;
        repeat (8) @(posedge lite_clk);
        @(negedge clk);
        drop_watch = 1'b0;
        wait (!access_pending);
        @(negedge clk);
        lite_unlock();
    endtask

    task automatic action_both_reset(logic [63:0] argument);
        int core_length = argument[7:0] == 0 ? 8 : int'(argument[7:0]);
        int lite_length = argument[11:8] == 0 ? 2 : int'(argument[11:8]);
        int held = 1;
        lite_lock();
        core_reset_assert(argument[12]);
        lite_rst_n = 1'b0;
        lite_awvalid = 1'b0;
        lite_wvalid = 1'b0;
        lite_arvalid = 1'b0;
        both_reset = 1'b1;
        while (held < core_length || (lite_clk == 1'b0) != argument[12]) begin
            @(negedge clk);
            held++;
            if (!argument[13] && held >= 2 * lite_length && (lite_clk == 1'b0))
                lite_rst_n = 1'b1;
        end
        access_pending = argument[14];
        if (argument[14])
            fork
                check_access_after_reset(1'b1);
            join_none
        rst_n = 1'b1;
        lite_rst_n = 1'b1;
        @(negedge clk);
        both_reset = 1'b0;
        wait (!access_pending);
        lite_unlock();
    endtask

    // Core reset while a register transfer is in flight, which must still be answered
    task automatic action_reset_access(logic [63:0] argument);
        bit          write = argument[2];
        bit          on_lite_edge = argument[1];
        bit          exact = argument[3];
        int          delay = int'(argument[19:12]);
        logic [11:0] address = argument[31:20];
        logic [31:0] expected = argument[63:32];
        longint      asserted = 0;
        longint      taken = 0;
        bit          answered = 1'b0;
        string       when;
        string       other;
        lite_lock();
        lite_align();
        if (write) begin
            lite_awvalid = 1'b1;
            lite_awaddr = address;
            lite_wvalid = 1'b1;
            lite_wdata = expected;
            lite_wstrb = 4'hF;
        end else begin
            lite_arvalid = 1'b1;
            lite_araddr = address;
        end
        forever begin
            @(posedge lite_clk);
            if (write ? lite_awvalid && lite_awready && lite_wvalid && lite_wready : lite_arvalid && lite_arready)
                break;
        end
        taken = cycle;
        fork
            begin
                @(negedge clk);
                lite_awvalid = 1'b0;
                lite_wvalid = 1'b0;
                lite_arvalid = 1'b0;
                repeat (delay) @(negedge clk);
                if (exact)
                    core_reset_now();
                else
                    core_reset_assert(on_lite_edge);
                asserted = cycle;
                core_reset_release(8, on_lite_edge);
            end
            begin
                // Only OKAY is right for an answer that comes before the reset
                for (int i = 0; i < 64 && !answered; i++) begin
                    @(posedge lite_clk);
                    when = asserted != 0 ? "after" : "before";
                    other = asserted == 0 ? "" : write ? " or SLVERR" : " or 0 SLVERR";
                    if (write && lite_bvalid) begin
                        answered = 1'b1;
                        if (!(lite_bresp == RESP_OKAY || lite_bresp == RESP_SLVERR && asserted != 0))
                            fail($sformatf("write of %h answered %s the core reset: expected OKAY%s, seen %0d",
                                           address, when, other, lite_bresp));
                    end
                    if (!write && lite_rvalid) begin
                        answered = 1'b1;
                        if (!(lite_rresp == RESP_OKAY && lite_rdata == expected ||
                              lite_rresp == RESP_SLVERR && lite_rdata == 32'd0 && asserted != 0))
                            fail($sformatf("read of %h answered %s the core reset: expected %h OKAY%s, seen %h response %0d",
                                           address, when, expected, other, lite_rdata, lite_rresp));
                    end
                    if (answered && asserted != 0 && cycle > asserted + 16)
                        fail($sformatf("%s of %h across a core reset answered at cycle %0d, expected within one lite_clk period of the reset at %0d",
                                       write ? "write" : "read", address, cycle, asserted));
                end
                if (!answered)
                    fail($sformatf("%s of %h across a core reset was never answered", write ? "write" : "read", address));
                else if (exact && asserted == 0)
                    $display("%0s of %h taken at cycle %0d, answered OKAY at cycle %0d before the core reset",
                             write ? "write" : "read", address, taken, cycle);
                else if (exact)
                    $display("%0s of %h taken at cycle %0d, core reset from cycle %0d, answered %0s at cycle %0d",
                             write ? "write" : "read", address, taken, asserted + 1,
                             (write ? lite_bresp : lite_rresp) == RESP_OKAY ? "OKAY" : "SLVERR", cycle);
            end
        join
        @(negedge clk);
        lite_unlock();
    endtask

    task automatic action_write_and_read(logic [63:0] argument);
        logic [11:0] address = argument[43:32];
        logic [31:0] data = argument[31:0];
        longint      b_seen = 0;
        longint      r_seen = 0;
        bit          aw_done = 0;
        bit          w_done = 0;
        bit          ar_done = 0;
        bit          b_now;
        logic [31:0] read_data;
        lite_lock();
        lite_align();
        lite_awvalid = 1'b1;
        lite_awaddr = address;
        lite_wvalid = 1'b1;
        lite_wdata = data;
        lite_wstrb = 4'hF;
        lite_arvalid = 1'b1;
        lite_araddr = address;
        for (int i = 0; i < LITE_TIMEOUT && (b_seen == 0 || r_seen == 0); i++) begin
            @(posedge lite_clk);
            if (lite_awvalid && lite_awready) aw_done = 1'b1;
            if (lite_wvalid && lite_wready) w_done = 1'b1;
            if (lite_arvalid && lite_arready) ar_done = 1'b1;
            b_now = lite_bvalid && lite_bready && b_seen == 0;
            if (b_now) begin
                b_seen = cycle;
                if (lite_bresp != RESP_OKAY)
                    fail($sformatf("write of %h beside a read: expected OKAY, seen %0d", address, lite_bresp));
            end
            if (lite_rvalid && lite_rready && r_seen == 0) begin
                r_seen = cycle;
                read_data = lite_rdata;
            end
            @(negedge clk);
            if (b_now && lite_bresp == RESP_OKAY)
                mirror_write(address, data, 4'hF, b_seen);
            if (aw_done) lite_awvalid = 1'b0;
            if (w_done) lite_wvalid = 1'b0;
            if (ar_done) lite_arvalid = 1'b0;
        end
        if (b_seen == 0 || r_seen == 0)
            fail($sformatf("write and read of %h offered together: response missing", address));
        else begin
            if (r_seen < b_seen)
                fail($sformatf("write and read of %h offered together: expected the write first, read answered at %0d, write at %0d",
                               address, r_seen, b_seen));
            if (read_data != (data & register_mask(address)))
                fail($sformatf("write and read of %h offered together: expected read data %h, seen %h", address,
                               data & register_mask(address), read_data));
        end
        lite_unlock();
    endtask

    task automatic action_skewed_write(logic [63:0] argument);
        logic [11:0] address = argument[43:32];
        logic [31:0] data = argument[31:0];
        int          skew = int'(argument[55:52]);
        bit          data_first = argument[56];
        bit          aw_done = 0;
        bit          w_done = 0;
        int          waited = 0;
        longint      b_cycle = 0;
        lite_lock();
        lite_align();
        if (!data_first) begin
            lite_awvalid = 1'b1;
            lite_awaddr = address;
        end else begin
            lite_wvalid = 1'b1;
            lite_wdata = data;
            lite_wstrb = 4'hF;
        end
        while (!(aw_done && w_done) && waited < LITE_TIMEOUT) begin
            @(posedge lite_clk);
            if (lite_awvalid && lite_awready) aw_done = 1'b1;
            if (lite_wvalid && lite_wready) w_done = 1'b1;
            @(negedge clk);
            if (aw_done) lite_awvalid = 1'b0;
            if (w_done) lite_wvalid = 1'b0;
            waited++;
            if (waited == skew) begin
                if (data_first && !aw_done) begin
                    lite_awvalid = 1'b1;
                    lite_awaddr = address;
                end
                if (!data_first && !w_done) begin
                    lite_wvalid = 1'b1;
                    lite_wdata = data;
                    lite_wstrb = 4'hF;
                end
            end
        end
        waited = 0;
        forever begin
            @(posedge lite_clk);
            if (lite_bvalid && lite_bready) begin
                if (lite_bresp != argument[45:44])
                    fail($sformatf("write of %h with %s %0d lite cycles ahead: expected response %0d, seen %0d",
                                   address, data_first ? "data" : "address", skew, argument[45:44], lite_bresp));
                else if (lite_bresp == RESP_OKAY)
                    b_cycle = cycle;
                break;
            end
            if (++waited > LITE_TIMEOUT) begin
                fail($sformatf("skewed write of %h got no response", address));
                break;
            end
        end
        @(negedge clk);
        if (b_cycle != 0)
            mirror_write(address, data, 4'hF, b_cycle);
        lite_unlock();
    endtask

    // Holds BREADY or RREADY low for a while, so the monitor sees the response held
    task automatic action_slow_response(logic [63:0] argument);
        logic [11:0] address = argument[43:32];
        logic [31:0] data = argument[31:0];
        int          hold = int'(argument[55:48]);
        logic [1:0]  response;
        logic [31:0] read_data;
        bit          answered;
        lite_lock();
        lite_bready = 1'b0;
        lite_rready = 1'b0;
        fork
            begin
                repeat (hold) @(posedge lite_clk);
                @(negedge clk);
                lite_bready = 1'b1;
                lite_rready = 1'b1;
            end
            if (argument[56])
                lite_read_raw(address, read_data, response, answered);
            else
                lite_write_raw(address, data, 4'hF, response, answered);
        join
        if (argument[56] && (response != argument[45:44] || (read_data & register_mask(address)) != data))
            fail($sformatf("read of %h with RREADY held low: expected %h response %0d, seen %h response %0d",
                           address, data, argument[45:44], read_data, response));
        if (!argument[56] && response != argument[45:44])
            fail($sformatf("write of %h with BREADY held low: expected response %0d, seen %0d", address,
                           argument[45:44], response));
        lite_unlock();
    endtask

    task automatic action_settings(logic [63:0] argument);
        setting_log_exact = argument[SET_LOG_EXACT];
        setting_expiry = argument[SET_EXPIRY];
        setting_result_12 = argument[SET_RESULT_12];
        setting_out_steady = argument[SET_OUT_STEADY];
        setting_no_guard = argument[SET_NO_GUARD];
        setting_log_complete = argument[SET_LOG_COMPLETE];
        setting_stamp_bound = argument[SET_STAMP_BOUND];
        setting_result_bound = argument[SET_RESULT_BOUND] ? longint'(argument[63:32]) : 20000;
    endtask

    task automatic action_window(bit open, bit outbound);
        real rate;
        if (open) begin
            window_takes = 0;
            window_outbound = outbound;
            window_open = 1'b1;
            return;
        end
        window_open = 1'b0;
        if (outbound) begin
            $display("outbound window of %0d requests from cycle %0d to %0d", window_takes, window_first, window_last);
            return;
        end
        rate = window_takes == 0 ? 0.0 : real'(window_takes) / real'(window_last - window_first + 1);
        $display("FIGURE check_rate %0.4f", rate);
        $display("window of %0d checks from cycle %0d to %0d", window_takes, window_first, window_last);
        if (window_takes == 0 || window_takes != window_last - window_first + 1)
            fail($sformatf("check rate: expected one check per cycle, seen %0d in %0d cycles", window_takes,
                           window_last - window_first + 1));
    endtask

    // The interface specification gives a bank with eight event queue entries a lower rate than a deeper
    // one, so a case can set a second floor that applies to the next window in such a build only.
    localparam logic [7:0] OP_RATE_SHALLOW = 8'h4C;

    // The rate runs from the first counted take to the last, after the skipped ones. The burst is the
    // run of takes one a cycle from the first take, skipped ones included.
    task automatic action_rate(logic [63:0] argument);
        string  name;
        int     skip = int'(argument[15:4]);
        int     count = int'(argument[27:16]);
        int     low = int'(argument[37:28]);
        int     high = int'(argument[47:38]);
        int     burst_low = int'(argument[55:48]);
        int     burst_high = int'(argument[63:56]);
        int     burst = 0;
        int     last;
        real    rate;
        real    rest;
        if (argument[0]) begin
            rate_take.delete();
            rate_open = 1'b1;
            return;
        end
        rate_open = 1'b0;
`ifdef EVENT_QUEUE_DEPTH
        if (rate_shallow_low >= 0 && QUEUE_DEPTH <= 8)
            low = rate_shallow_low;
`endif
        rate_shallow_low = -1;
        case (argument[3:1])
            3'd0:    name = "alloc_rate_rows";
            3'd1:    name = "alloc_rate_subscriber";
            default: name = $sformatf("alloc_rate_%0d", argument[3:1]);
        endcase
        if (count == 0)
            count = rate_take.size() - skip;
        if (count < 2 || skip + count > rate_take.size()) begin
            fail($sformatf("%s: expected at least %0d requests taken, seen %0d", name, skip + 2, rate_take.size()));
            return;
        end
        last = skip + count - 1;
        rate = real'(count) / real'(rate_take[last] - rate_take[skip] + 1);
        while (burst < rate_take.size() && rate_take[burst] == rate_take[0] + burst)
            burst++;
        rest = burst >= last ? 0.0 : real'(last - burst + 1) / real'(rate_take[last] - rate_take[burst] + 1);
        $display("FIGURE %s %0.4f", name, rate);
        $display("%s: %0d requests taken from cycle %0d, %0d counted from cycle %0d to %0d, the first %0d one a cycle, then %0.4f a cycle to the last counted",
                 name, rate_take.size(), rate_take[0], count, rate_take[skip], rate_take[last], burst, rest);
        if (rate * 1000.0 < real'(low) || (high != 0 && rate * 1000.0 > real'(high)))
            fail($sformatf("%s: expected %0.3f to %0.3f requests a cycle, seen %0.4f", name, real'(low) / 1000.0,
                           high == 0 ? 1.0 : real'(high) / 1000.0, rate));
        if (burst < burst_low || (burst_high != 0 && burst > burst_high))
            fail($sformatf("%s: expected %0d to %0d requests taken one a cycle at the start, seen %0d", name,
                           burst_low, burst_high, burst));
    endtask

    // PACKER RATE
    // Argument 1 opens an outbound rate window as OP_RATE does and starts a count of the beats on W.
    // Argument 0 closes both. Bits 3:1 name the figure, and each event queue depth has its own floors,
    // for depths up to 8, up to 16 and above, in that order. The outbound floors are in thousandths of a
    // request a cycle (bits 13:4, 23:14, 33:24), the record floors in hundredths of a record a cycle
    // (bits 41:34, 49:42, 57:50). A build for no particular depth takes the floors of 16.
    localparam logic [7:0] OP_PACKER_RATE = 8'h58;

    bit     packer_rate_open = 1'b0;
    longint packer_rate_beats = 0;
    longint packer_rate_cycle = 0;

    task automatic action_packer_rate(logic [63:0] argument);
        int     low = int'(argument[23:14]);
        int     records_low = int'(argument[49:42]);
        longint beats = longint'(beat_w_cycle.size()) - packer_rate_beats;
        real    records;
        if (argument[0]) begin
            packer_rate_open = 1'b1;
            packer_rate_beats = beat_w_cycle.size();
            packer_rate_cycle = cycle;
            action_rate(64'd1);
            return;
        end
        if (!packer_rate_open || cycle == packer_rate_cycle) begin
            fail("log_record_rate: closed with no window open");
            return;
        end
        packer_rate_open = 1'b0;
`ifdef EVENT_QUEUE_DEPTH
        if (QUEUE_DEPTH <= 8) begin
            low = int'(argument[13:4]);
            records_low = int'(argument[41:34]);
        end else if (QUEUE_DEPTH > 16) begin
            low = int'(argument[33:24]);
            records_low = int'(argument[57:50]);
        end
`endif

        // No FLUSH or timeout falls in the window, so every beat carries eight records
        records = 8.0 * real'(beats) / real'(cycle - packer_rate_cycle);
        $display("FIGURE log_record_rate %0.4f", records);
        $display("log_record_rate: %0d beats on W from cycle %0d to %0d", beats, packer_rate_cycle, cycle);
        if (records * 100.0 < real'(records_low))
            fail($sformatf("log_record_rate: expected at least %0.2f records a cycle, seen %0.4f",
                           real'(records_low) / 100.0, records));
        action_rate({26'd0, 10'(low), 24'd0, argument[3:1], 1'b0});
    endtask

    task automatic action_latency(bit open);
        int verdict_max = 0;
        int alloc_max = 0;
        int verdict_spread;
        int alloc_spread;
        int low;
        int high;
        if (open) begin
            for (int b = 0; b < 4; b++) begin
                verdict_latency_min[b] = 1 << 30;
                verdict_latency_max[b] = 0;
                alloc_latency_min[b] = 1 << 30;
                alloc_latency_max[b] = 0;
            end
            latency_open = 1'b1;
            return;
        end
        latency_open = 1'b0;
        for (int b = 0; b < 4; b++) begin
            if (verdict_latency_max[b] == 0 || alloc_latency_max[b] == 0)
                fail($sformatf("latency: bank %0d saw no verdict or no allocation", b));
            if (verdict_latency_max[b] > verdict_max) verdict_max = verdict_latency_max[b];
            if (alloc_latency_max[b] > alloc_max) alloc_max = alloc_latency_max[b];
            $display("bank %0d verdict latency %0d to %0d, allocation latency %0d to %0d", b,
                     verdict_latency_min[b], verdict_latency_max[b], alloc_latency_min[b], alloc_latency_max[b]);
        end
        low = verdict_latency_max[0];
        high = verdict_latency_max[0];
        for (int b = 1; b < 4; b++) begin
            if (verdict_latency_max[b] < low) low = verdict_latency_max[b];
            if (verdict_latency_max[b] > high) high = verdict_latency_max[b];
        end
        verdict_spread = high - low;
        low = alloc_latency_max[0];
        high = alloc_latency_max[0];
        for (int b = 1; b < 4; b++) begin
            if (alloc_latency_max[b] < low) low = alloc_latency_max[b];
            if (alloc_latency_max[b] > high) high = alloc_latency_max[b];
        end
        alloc_spread = high - low;
        $display("FIGURE verdict_latency_cycles %0d", verdict_max);
        $display("FIGURE alloc_latency_cycles %0d", alloc_max);
        $display("FIGURE latency_bank_spread_cycles %0d", verdict_spread > alloc_spread ? verdict_spread : alloc_spread);
        if (verdict_max > 14)
            fail($sformatf("verdict latency: expected at most 14 cycles, seen %0d", verdict_max));
        if (alloc_max > 16)
            fail($sformatf("allocation latency: expected at most 16 cycles, seen %0d", alloc_max));
        if (verdict_spread != 0 || alloc_spread != 0)
            fail($sformatf("latency spread across banks: expected 0, seen verdict %0d allocation %0d",
                           verdict_spread, alloc_spread));
    endtask

    int bursts_base = 0;

    // LOG RING REOPENING
    localparam logic [7:0] OP_OPEN_RELEASE = 8'h30;

    // Writes CONTROL and frees the held write responses a set number of clk cycles after the register
    // port takes the data, so that a response of the closed ring meets the opening of the next one.
    task automatic action_open_release(logic [63:0] argument);
        int         delay = int'(argument[55:48]);
        logic [1:0] response;
        bit         answered;
        lite_lock();
        fork
            lite_write_raw(REG_CONTROL, argument[31:0], 4'hF, response, answered);
            begin
                do
                    @(posedge lite_clk);
                while (!(lite_wvalid && lite_wready));
                repeat (delay) @(posedge clk);
                @(negedge clk);
                fabric_b_hold = 1'b0;
            end
        join
        lite_unlock();
        if (response !== argument[45:44])
            fail($sformatf("CONTROL write %h with the write responses freed %0d cycles after it: expected response %0d, seen %0d",
                           argument[31:0], delay, argument[45:44], response));
    endtask

    task automatic execute(logic [71:0] word, output bit skipped);
        logic [7:0]  op = word[71:64];
        logic [63:0] argument = word[63:0];
        logic [31:0] mask;
        logic [31:0] data;
        logic [1:0]  response;
        longint      start;
        skipped = 1'b0;
        case (op)
            OP_NONE: ;
            OP_WRITE:
                write_expect(argument[43:32], argument[31:0], argument[51:48], argument[45:44], argument[46]);
            OP_READ: begin
                mask = argument[51:48] == 4'd1 ? 32'hFFFF_FFFC : 32'hFFFF_FFFF;
                read_expect(argument[43:32], argument[31:0], mask, argument[45:44], argument[46]);
            end
            OP_WAIT:
                repeat (int'(argument[31:0])) @(negedge clk);
            OP_WAIT_READY: begin
                start = cycle;
                while (in_req_ready_pin !== 1'b1) begin
                    @(negedge clk);
                    if (cycle - start > longint'(argument[31:0])) begin
                        fail($sformatf("in_req_ready still 0 at cycle %0d, %0d cycles after asking", cycle,
                                       argument[31:0]));
                        break;
                    end
                end
                in_ready_was_low = 1'b0;
                ready_armed = 1'b1;
            end
            OP_WAIT_IDLE: begin
                start = cycle;
                forever begin
                    lite_read(REG_STATUS, data, response);
                    if (data[1])
                        break;
                    if (cycle - start > longint'(argument[31:0])) begin
                        fail($sformatf("STATUS.IDLE still 0 at cycle %0d", cycle));
                        break;
                    end
                end
            end
            OP_LOG_SETTLE:
                action_log_settle(argument);
            OP_WAIT_RELEASES: begin
                start = cycle;
                while (releases_consumed < int'(argument[31:0])) begin
                    @(negedge clk);
                    if (cycle - start > longint'(argument[63:32])) begin
                        fail($sformatf("expected %0d release records by cycle %0d, seen %0d", argument[31:0],
                                       cycle, releases_consumed));
                        break;
                    end
                end
            end
            OP_RELEASE_AFTER:
                release_floor = core_now() + longint'(argument[31:0]);
            OP_SETTINGS:
                action_settings(argument);
            OP_FABRIC: begin
                fabric_aw_mode = int'(argument[1:0]);
                fabric_w_mode = int'(argument[3:2]);
                fabric_b_min = int'(argument[15:8]);
                fabric_b_extra = int'(argument[23:16]);
                fabric_b_hold = argument[24];
                fabric_error_response = argument[27:26];
                fabric_error_burst = argument[47:32] == 0 ? -1 : bursts_issued + int'(argument[47:32]) - 1;
            end
            OP_READER: begin
                reader_mode = reader_mode_t'(argument[1:0]);
                reader_delay = int'(argument[15:8]);
            end
            OP_BURSTS:
                if (argument[32])
                    bursts_base = bursts_issued;
                else if (bursts_issued - (argument[33] ? bursts_base : 0) != int'(argument[31:0]))
                    fail($sformatf("log at cycle %0d: expected %0d bursts issued, seen %0d", cycle, argument[31:0],
                                   bursts_issued - (argument[33] ? bursts_base : 0)));
            OP_RING_WRITE:
                read_expect(REG_RING_WRITE, 32'(acked_bytes), 32'hFFFF_FFFF, RESP_OKAY, 1'b0);
            OP_WINDOW:
                action_window(argument[0], argument[1]);
            OP_LATENCY:
                action_latency(argument[0]);
            OP_RATE:
                action_rate(argument);
            OP_RATE_SHALLOW:
                rate_shallow_low = int'(argument[9:0]);
            OP_RELEASE_B:
                fabric_b_hold = 1'b0;
            OP_WATCHDOG:
                watchdog_limit = longint'(argument[31:0]);
            OP_IRQ: begin
                repeat (8) @(posedge lite_clk);
                if (lite_irq !== argument[0])
                    fail($sformatf("lite_irq at cycle %0d: expected %b, seen %b", cycle, argument[0], lite_irq));
                @(negedge clk);
            end
            OP_RECHECK:
                action_recheck(argument);
            OP_CORE_RESET: begin
                action_core_reset(argument);
                skipped = 1'b1;
            end
            OP_LITE_RESET:
                action_lite_reset(argument);
            OP_BOTH_RESET: begin
                action_both_reset(argument);
                skip_streams();
                skipped = 1'b1;
            end
            OP_RESET_ACCESS:
                action_reset_access(argument);
            OP_WRITE_AND_READ:
                action_write_and_read(argument);
            OP_SKEWED_WRITE:
                action_skewed_write(argument);
            OP_SLOW_RESPONSE:
                action_slow_response(argument);
            OP_CORRUPT:
                action_corrupt(argument);
            OP_PEEK:
                action_peek(argument);
            OP_OPEN_RELEASE:
                action_open_release(argument);
            OP_W_HOLD:
                w_hold = int'(argument[1:0]);
            OP_ANSWERED:
                action_answered(argument);
            OP_STALL_STAMP:
                action_stall_stamp(argument);
            OP_PORTS_READY:
                action_ports_ready(argument);
            OP_HAIRPIN_STACK:
                action_hairpin_stack(argument);
            OP_CLEAR_OWED:
                action_clear_owed(argument);
            OP_LOG_HOLD:
                log_hold = argument[0];
            OP_OWED_RINGS:
                action_owed_rings(argument);
            OP_PACKER_RATE:
                action_packer_rate(argument);
            default:
                fail($sformatf("unknown action %h in the inbound stream", op));
        endcase
    endtask

    task automatic run_streams();
        bit skipped;
        in_index = 0;
        in_expect_index = 0;
        out_index = 0;
        out_expect_index = 0;
        in_state = S_FETCH;
        out_state = S_FETCH;
        forever begin
            wait (in_state == S_ACTION || ((in_state == S_SYNC || in_state == S_DONE) &&
                                           (out_state == S_SYNC || out_state == S_DONE)));
            if (in_state == S_ACTION) begin
                execute(in_file[in_index][71:0], skipped);
                if (!skipped) begin
                    in_index++;
                    in_state = S_FETCH;
                end
            end else if (in_state == S_DONE && out_state == S_DONE)
                break;
            else if (in_state == S_DONE || out_state == S_DONE) begin
                fail($sformatf("inbound and outbound streams end at different sync points (%0d, %0d)", in_index,
                               out_index));
                break;
            end else begin
                drain();
                execute(in_file[in_index][71:0], skipped);
                if (!skipped) begin
                    in_index++;
                    in_state = S_FETCH;
                end
                out_index++;
                out_state = S_FETCH;
            end
        end
        drain();
    endtask

    // RANDOM START
    // Drives every input at random with both resets high, so the design runs from its power-up state
    task automatic random_inputs(int cycles);
        random_phase = 1'b1;
        rst_n = 1'b1;
        lite_rst_n = 1'b1;
        repeat (cycles) begin
            @(negedge clk);
            in_req_valid = $urandom_range(0, 1);
            in_req_data = {$urandom, $urandom, $urandom};
            out_req_valid = $urandom_range(0, 1);
            out_req_data = {$urandom, $urandom, $urandom, $urandom};
            log_awready = $urandom_range(0, 1);
            log_wready = $urandom_range(0, 1);
            log_bvalid = $urandom_range(0, 1);
            log_bresp = 2'($urandom);
            if (lite_edge) begin
                lite_awvalid = $urandom_range(0, 1);
                lite_awaddr = 12'($urandom) & 12'h1FC;
                lite_wvalid = $urandom_range(0, 1);
                lite_wdata = $urandom;
                lite_wstrb = 4'($urandom);
                lite_arvalid = $urandom_range(0, 1);
                lite_araddr = 12'($urandom) & 12'h1FC;
                lite_bready = $urandom_range(0, 1);
                lite_rready = $urandom_range(0, 1);
            end
        end
        in_req_valid = 1'b0;
        out_req_valid = 1'b0;
        log_bvalid = 1'b0;
        lite_awvalid = 1'b0;
        lite_wvalid = 1'b0;
        lite_arvalid = 1'b0;
        lite_bready = 1'b1;
        lite_rready = 1'b1;
        random_phase = 1'b0;
    endtask

    // CLOSING PHASE
    // Every bank in turn takes a burst of one subscriber from idle, which needs all of its allocation
    // credits, including those that wait on the slot-write entries.
    localparam int CLOSING_BURST  = 10;
    localparam int CLOSING_SETTLE = 200;        // cycles for a drained bank to write back and return its credits
    // An idle bank holds seven credits, or the event entries left after the four kept for the ager. The
    // block rate is the interface specification's 0.63, less one cycle in 103, and 0.4 at a depth of 8.
`ifdef EVENT_QUEUE_DEPTH
    localparam int ALLOC_CREDITS  = QUEUE_DEPTH - 4 < 7 ? QUEUE_DEPTH - 4 : 7;
    localparam int BURST_RATE_FLOOR = QUEUE_DEPTH <= 8 ? 400 : 620;
`else
    localparam int ALLOC_CREDITS  = 7;
    localparam int BURST_RATE_FLOOR = 620;
`endif

    bit           closing_watch = 1'b0;
    longint       closing_take[$];
    logic [113:0] closing_result[$];
    logic [15:0]  closing_tag = 16'hD000;

    always @(posedge clk) begin
        if (judged && core_low == 0 && closing_watch) begin
            if (out_req_valid && out_req_ready)
                closing_take.push_back(cycle);
            if (out_result_valid)
                closing_result.push_back(out_result_data);
        end
    end

    function automatic logic [31:0] row_address(int n);
        return mirror_public_base + (n >> mirror_share_shift);
    endfunction

    function automatic logic [15:0] row_block(int n);
        return mirror_port_base + 16'(64 * (n % (1 << mirror_share_shift)));
    endfunction

    function automatic bit offset_live(int n, bit proto, int offset);
        return result_live.exists(public_key(proto, row_address(n), row_block(n) + 16'(offset)));
    endfunction

    function automatic int row_free(int n, bit proto);
        int count = 0;
        for (int offset = 0; offset < 64; offset++)
            if (!offset_live(n, proto, offset))
                count++;
        return count;
    endfunction

    // A row with no live mapping first, else the one with the most free offsets, -1 below the need
    function automatic int pick_row(int bank, int need);
        int best = -1;
        int best_free = need - 1;
        int free;
        for (int n = 252 + bank; n >= 0; n -= 4)
            for (int proto = 0; proto < 2; proto++) begin
                free = row_free(n, 1'(proto));
                if (free > best_free) begin
                    best = 2 * n + proto;
                    best_free = free;
                end
                if (free == 64)
                    return best;
            end
        return best;
    endfunction

    function automatic void closing_offer(int n, bit proto, int index);
        logic [119:0] request;
        request = {closing_tag, proto ? 8'd17 : 8'd6, mirror_inside_base + 32'(n), 16'(16'h4000 + index),
                   mirror_public_base + 32'h8000_0000, 16'd80};
        out_inject_data.push_back(request);
        out_inject_expect.push_back({2'd1, closing_tag, 2'd0, 96'd0});
        closing_tag++;
    endfunction

    task automatic closing_run();
        closing_take.delete();
        closing_result.delete();
        closing_watch = 1'b1;
        wait (out_inject_data.size() == 0 && !out_offering);
        drain();
        closing_watch = 1'b0;
    endtask

    // Back-to-back requests of one subscriber, a whole block of 64 where the row is free, else ten. They
    // are taken one a cycle on the credits and the stages ahead of the launch, then as the credits come
    // back, and carry consecutive lowest free offsets.
    task automatic closing_burst(int bank);
        int row = pick_row(bank, CLOSING_BURST);
        int n = row >> 1;
        bit proto = row[0];
        bit fresh;
        int count;
        int expected[$];
        int offset;
        int burst = 0;
        int span;
        if (row < 0) begin
            $display("closing phase bank %0d: no bitmap row with %0d free offsets, burst not run", bank,
                     CLOSING_BURST);
            return;
        end
        fresh = row_free(n, proto) == 64;
        count = fresh ? 64 : CLOSING_BURST;
        for (offset = 0; offset < 64 && expected.size() < count; offset++)
            if (!offset_live(n, proto, offset))
                expected.push_back(offset);
        for (int index = 0; index < count; index++)
            closing_offer(n, proto, index);
        closing_run();

        // Takes
        if (closing_take.size() != count || closing_result.size() != count) begin
            fail($sformatf("closing burst of bank %0d: %0d requests taken and %0d results, expected %0d", bank,
                           closing_take.size(), closing_result.size(), count));
            return;
        end
        while (burst < count && closing_take[burst] == closing_take[0] + burst)
            burst++;
        span = int'(closing_take[count - 1] - closing_take[0]) + 1;
        $display("closing phase bank %0d: %0d requests of subscriber %0d proto %0d from cycle %0d, %0d taken one a cycle, all in %0d cycles, offsets %0d to %0d",
                 bank, count, n, proto ? 17 : 6, closing_take[0], burst, span,
                 closing_result[0][63:48] - row_block(n), closing_result[count - 1][63:48] - row_block(n));
        if (burst < ALLOC_CREDITS + 3)
            fail($sformatf("closing burst of bank %0d at cycle %0d: expected %0d requests taken one a cycle from idle, seen %0d",
                           bank, closing_take[0], ALLOC_CREDITS + 3, burst));
        if (fresh && 1000 * count < BURST_RATE_FLOOR * span)
            fail($sformatf("closing burst of bank %0d at cycle %0d: expected a block of 64 taken at %0.3f a cycle or more, seen %0.4f (%0d cycles)",
                           bank, closing_take[0], real'(BURST_RATE_FLOOR) / 1000.0, real'(count) / real'(span), span));

        // Offsets
        foreach (closing_result[index]) begin
            offset = int'(closing_result[index][63:48] - row_block(n));
            if (closing_result[index][97:96] == 2'd3)
                continue;
            if (fresh && offset != expected[index] || !fresh && index != 0 &&
                offset <= int'(closing_result[index - 1][63:48] - row_block(n)))
                fail($sformatf("closing burst of bank %0d: request %0d of subscriber %0d proto %0d got offset %0d, expected %0d",
                               bank, index, n, proto ? 17 : 6, offset, expected[index]));
        end
    endtask

    // A padded burst that a short LOG_TIMEOUT starts behind a burst of requests holds the packer, and at a
    // depth of 16 the waiting events then take allocation credits. The partial burst is flushed at once.
    task automatic closing_log_quiet(output bit settled);
        longint start = cycle;
        longint quiet = cycle;
        settled = 1'b1;
        if (!mirror_log_enable)
            return;
        if (mirror_log_timeout != 0)
            write_expect(REG_COMMAND, 32'd1, 4'hF, RESP_OKAY, 1'b0);
        while (cycle - quiet < 64) begin
            @(negedge clk);
            if (aw_waiting.size() != 0 || w_waiting.size() != 0 || b_waiting.size() != 0 || log_awvalid_pin)
                quiet = cycle;
            if (cycle - start > 5000) begin
                settled = 1'b0;
                return;
            end
        end
    endtask

    task automatic closing_phase();
        string  reason = "";
        bit     log_exact = setting_log_exact;
        bit     result_12 = setting_result_12;
        bit     out_steady = setting_out_steady;
        longint start;
        bit     settled;

        // Conditions
        if (!rst_n || !lite_rst_n)
            reason = "a core or register port reset in progress";
        else if (!mirror_enable)
            reason = "ENABLE clear";
        else if (formula_written)
            reason = "a formula write waits for the next ENABLE";
        else if (clear_awaited)
            reason = "a clear record awaited";
        else if (mirror_log_enable && (reader_mode == READ_HOLD || log_hold || w_hold != 0 || fabric_b_hold ||
                                       fabric_aw_mode > 1 || log_error_seen || fabric_error_burst >= bursts_issued))
            reason = "the log stalled or held by the case";
        else if (mirror_log_enable &&
                 longint'(32'(issued_bytes) + 32'd1024 - ring_read_sent) > (longint'(1) << epoch_ring_size))
            reason = "the log ring full";
        else if (cycle + 20000 > watchdog_limit)
            reason = "too close to the watchdog";
        for (int b = 0; b < 5; b++)
            if (reason == "" && setting_log_exact && log_expected_head[b] != log_expected_tail[b])
                reason = "log records of the case still unread";
        if (reason == "" && pick_row(0, CLOSING_BURST) < 0 && pick_row(1, CLOSING_BURST) < 0 &&
            pick_row(2, CLOSING_BURST) < 0 && pick_row(3, CLOSING_BURST) < 0)
            reason = $sformatf("no bitmap row with %0d offsets free by the bench's count", CLOSING_BURST);
        if (reason != "") begin
            $display("closing phase not run: %s", reason);
            return;
        end

        // Idle banks
        // The ager is stopped, so that no expiry takes a write-back row or an event entry from the credits.
        if (mirror_age_interval != 0)
            write_expect(REG_AGE_INTERVAL, 32'd0, 4'hF, RESP_OKAY, 1'b0);
        while (cycle < ready_not_before)
            @(negedge clk);
        closing_log_quiet(settled);
        if (!settled) begin
            $display("closing phase not run: the log still busy at cycle %0d", cycle);
            return;
        end
        repeat (CLOSING_SETTLE) @(negedge clk);
        start = cycle;
        while (out_req_ready_pin !== 1'b1) begin
            @(negedge clk);
            if (cycle - start > 300) begin
                fail($sformatf("closing phase: out_req_ready still 0 at cycle %0d with the banks idle", cycle));
                return;
            end
        end

        // Bursts
        // The results of a burst are not all 12 cycles late and out_req_ready falls within it, so the case's
        // own settings for those are put aside. Its log records were all read above.
        setting_result_12 = 1'b0;
        setting_out_steady = 1'b0;
        setting_log_exact = 1'b0;
        out_procedural = 1'b1;
        for (int b = 0; b < 4; b++) begin
            if (b != 0)
                closing_log_quiet(settled);
            if (settled)
                closing_burst(b);
            else
                fail($sformatf("closing phase: the log still busy at cycle %0d after the burst of bank %0d", cycle,
                               b - 1));
        end
        out_procedural = 1'b0;
        setting_result_12 = result_12;
        setting_out_steady = out_steady;
        setting_log_exact = log_exact;
    endtask

    // MAIN SEQUENCE
    task automatic load_case();
        string       directory = {"tests/cases/", test_name, "/"};
        int          fd;
        int          bank;
        logic [63:0] record;
        for (int i = 0; i < MAX_CONFIG; i++) config_file[i] = '1;
        for (int i = 0; i < MAX_ITEMS; i++) begin
            in_file[i] = '1;
            out_file[i] = '1;
        end
        for (int i = 0; i < MAX_RECORDS; i++) log_expect_file[i] = '1;
        fd = $fopen({directory, "config.memh"}, "r");
        if (fd == 0) begin
            fail($sformatf("no case files in %s", directory));
            $finish;
        end
        $fclose(fd);
        $readmemh({directory, "config.memh"}, config_file);
        $readmemh({directory, "inbound.memh"}, in_file);
        $readmemh({directory, "inbound_expect.memh"}, in_expect_file);
        $readmemh({directory, "outbound.memh"}, out_file);
        $readmemh({directory, "outbound_expect.memh"}, out_expect_file);
        $readmemh({directory, "log_expect.memh"}, log_expect_file);
        for (int i = 0; i < MAX_RECORDS && log_expect_file[i] !== '1; i++) begin
            record = log_expect_file[i];
            bank = record[63:60] == 4'd4 ? 4 : int'(record[43:36]) % 4;
            if (bank == 4)
                for (int b = 0; b < 4; b++)
                    log_clear_before[{32'(log_expected_tail[4]), 32'(b)}] = log_expected_tail[b];
            log_expected[{32'(bank), log_expected_tail[bank]}] = record;
            log_expected_tail[bank]++;
        end
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        lite_rst_n = 1'b0;
        repeat (10) @(negedge clk);
        align_phase(1'b1);
        rst_n = 1'b1;
        lite_rst_n = 1'b1;
    endtask

    task automatic apply_config();
        for (int i = 0; i < MAX_CONFIG && config_file[i] !== '1; i++)
            write_expect(config_file[i][43:32], config_file[i][31:0], 4'hF, RESP_OKAY, 1'b0);
    endtask

    task automatic finish_checks();
        if (setting_log_exact)
            for (int b = 0; b < 5; b++)
                if (log_expected_head[b] != log_expected_tail[b])
                    fail($sformatf("log: %0d records of %s never seen, first %s",
                                   log_expected_tail[b] - log_expected_head[b],
                                   b == 4 ? "the spine" : $sformatf("bank %0d", b),
                                   record_text(log_expected[{32'(b), log_expected_head[b]}])));
        if (verdicts_seen == 0 && results_seen == 0 && test_name != "registers")
            fail("no verdict or result was seen");
`ifdef EVENT_QUEUE_DEPTH
        queue_fill_checks();
`endif
    endtask

    initial begin
        int seed;
        int random_cycles;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        mirror_reset();
        fabric_clear();
        log_epoch = 0;
        load_case();
        if (test_name == "random_start") begin
            random_cycles = $urandom_range(200, 3000);
            $display("random inputs for %0d cycles before the first reset", random_cycles);
            repeat (3) @(negedge clk);
            random_inputs(random_cycles);
            action_both_reset({49'd0, 1'b1, 1'b0, 1'($urandom_range(0, 1)), 4'd2, 8'd8});
        end else
            power_up();
        log_epoch_start();
        reader_mode = READ_QUIET;
        apply_config();
        run_streams();
        closing_phase();
        finish_checks();
        $display("%0d verdicts, %0d results, %0d log events, %0d releases", verdicts_seen, results_seen,
                 events_consumed, releases_consumed);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

`ifdef EVENT_QUEUE_DEPTH
    // EVENT QUEUE FILL
    // A build for one event queue depth looks into the banks, which the runs of the bench list never do.
    // The bank keeps four entries back from the allocation credits for the ager, so allocations alone
    // fill QUEUE_DEPTH - 4 of them. logstall must bring every bank's queue to that level.
    longint queue_limit_cycles[4] = '{default: 0};
    int     queue_peak[4] = '{default: 0};
    int     queue_used[4];

    always @(negedge clk) begin
        queue_used[0] = int'(dut.u_bank0.u_events.used);
        queue_used[1] = int'(dut.u_bank1.u_events.used);
        queue_used[2] = int'(dut.u_bank2.u_events.used);
        queue_used[3] = int'(dut.u_bank3.u_events.used);
        for (int b = 0; b < 4; b++) begin
            if (queue_used[b] > queue_peak[b])
                queue_peak[b] = queue_used[b];
            if (queue_used[b] >= QUEUE_DEPTH - 4)
                queue_limit_cycles[b]++;
            if (queue_used[b] > QUEUE_DEPTH)
                fail($sformatf("bank %0d event queue holds %0d events at cycle %0d, above its depth of %0d", b,
                               queue_used[b], cycle, QUEUE_DEPTH));
        end
    end

    initial begin
        if (dut.u_bank0.EVENT_QUEUE_DEPTH != QUEUE_DEPTH)
            fail($sformatf("the banks are built with EVENT_QUEUE_DEPTH %0d, the bench expects %0d",
                           dut.u_bank0.EVENT_QUEUE_DEPTH, QUEUE_DEPTH));
    end

    task automatic queue_fill_checks();
        int target = QUEUE_DEPTH - 4;
        void'($value$plusargs("queue_expect=%d", target));
        for (int b = 0; b < 4; b++) begin
            $display("FIGURE event_queue_peak_bank%0d %0d", b, queue_peak[b]);
            $display("bank %0d event queue peak %0d of %0d, %0d cycles at %0d or more", b, queue_peak[b],
                     QUEUE_DEPTH, queue_limit_cycles[b], QUEUE_DEPTH - 4);
            if (test_name == "logstall" && queue_peak[b] < target)
                fail($sformatf("logstall: bank %0d event queue never held %0d events, peak %0d", b, target,
                               queue_peak[b]));
        end
    endtask
`endif

    // WATCHDOG
    initial begin
        #1;
        wait (cycle > watchdog_limit);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_limit));
        $display("BENCH FAIL");
        $finish;
    end

endmodule

