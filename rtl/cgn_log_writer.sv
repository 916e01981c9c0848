// AXI4 write master of the log ring, with burst state that survives a core reset.
module cgn_log_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         channel_rst_n,
    input  logic         scan_en,
    input  logic         log_start,
    input  logic [27:0]  ring_base,
    input  logic [4:0]   ring_size,
    input  logic [31:0]  ring_read,
    input  logic         error_clear,
    output logic [31:0]  ring_write,
    output logic         log_error,
    input  logic         burst_ready,
    output logic         issued,         // counts a burst the cycle after its issue
    input  logic         read_valid,
    input  logic [511:0] read_data,
    output logic         read_taken,
    output logic         take_if_ready,  // read_taken with log_wready high
    output logic         take_if_held,   // read_taken with log_wready low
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
    input  logic [1:0]   log_bresp
);

    // Core state
    logic [21:0]  ring_issued;        // bytes 31:10 of the issued count
    logic [21:0]  ring_acknowledged;  // bytes 31:10 of RING_WRITE
    logic         closing;            // bursts of the previous session outstanding
    logic [27:0]  session_base;       // RING_BASE as the session opened
    logic [4:0]   session_size;       // RING_SIZE as the session opened
    logic         session_clk;

    // Burst state, cleared by the channel reset only
    logic         aw_valid;
    logic [39:0]  aw_address;
    logic         w_valid;
    logic         w_last;
    logic         w_strobe;
    logic [511:0] w_data;
    logic [3:0]   bursts_issued;
    logic [7:0]   beats_loaded;
    logic [3:0]   bursts_acknowledged;
    logic         response;
    logic         b_ready;
    logic         channel_held_n;     // channel reset one register behind the pin
    logic         stopped;
    logic [1:0]   response_code;
    logic         draining;

    logic         issue;
    logic         issue_ready;        // every issue term but the response port's error
    logic         no_error;
    logic         drain_mode;
    logic [31:0]  ring_used;
    logic [31:0]  size_mask;
    logic         ring_room;
    logic [3:0]   outstanding;
    logic [29:0]  ring_offset;
    logic         okay;
    logic         error;
    logic         w_free;
    logic         owed;
    logic         load;
    logic [7:0]   data_clk;

    // A core reset turns the channel into drain mode until every burst
    // issued before it has been answered.
    assign drain_mode = !rst_n || draining;

    // SESSION RING
    // The ring registers take writes again once LOG_ENABLE is cleared, while the closed ring may
    // still have bursts to issue. Base and size are therefore held from the start of the session.
    cgn_clock_gate u_session_gate (
        .clk       (clk),
        .enable    (log_start || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (session_clk)
    );

    always_ff @(posedge session_clk) begin
        if (!rst_n) begin
            session_base <= '0;
            session_size <= 5'd12;
        end else begin
            session_base <= ring_base;
            session_size <= ring_size;
        end
    end

    // RING ROOM
    // The room test is issued + 1024 - RING_READ <= 2^RING_SIZE, written as
    // issued + 1023 - RING_READ < 2^RING_SIZE. The all-ones result stands
    // for a difference of exactly 0.
    assign ring_used = {ring_issued - ring_read[31:10], ~ring_read[9:0]};
    assign size_mask = 32'hffff_ffff << session_size;
    assign ring_room = (ring_used & size_mask) == 32'd0 || ring_used == 32'hffff_ffff;

    // BURST ISSUE
    // At most eight bursts wait for a response, so the four-bit burst
    // counts never overtake each other. A new session issues nothing until
    // the bursts of the previous one have been answered. The counts move one
    // cycle after the issue to keep the room test out of the counter carry
    // chains, and the AW that is then valid blocks the next issue until they
    // have moved.
    assign outstanding = bursts_issued - bursts_acknowledged;
    assign issue_ready = !drain_mode && !log_start && !closing && !stopped && !aw_valid
                      && burst_ready && ring_room && outstanding != 4'd8;

    // The error term arrives late from the response port. It meets the other terms in a kit
    // gate of its own, which synthesis cannot fold into the logic ahead of it.
    assign no_error = !error;

    AND2x2_ASAP7_75t_L u_issue_gate (
        .A (issue_ready),
        .B (no_error),
        .Y (issue)
    );
    assign ring_offset = {ring_issued[19:0], 10'd0} & ~(30'h3fff_ffff << session_size);

    // The address follows the ring while no AW is pending, so the response
    // port's error term only reaches aw_valid.
    always_ff @(posedge clk) begin
        if (!aw_valid)
            aw_address <= {session_base + 28'(ring_offset[29:12]), ring_offset[11:0]};
    end

    // RESPONSES
    // OKAY responses are counted from a copy registered at the port. An
    // error acts straight from the port, so that no AW rises after it.
    // Anything but OKAY stops the log, EXOKAY included, since no write here
    // is exclusive. Responses to bursts of an earlier session or from before
    // a core reset are dropped. The count stops on the session's own error,
    // not on LOG_ERROR, which outlives the session until software clears it.
    assign okay = response && !draining && !closing && response_code == 2'b00 && !stopped;
    assign error = log_bvalid && b_ready && !draining && !closing && log_bresp != 2'b00;

    // RING POINTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_issued <= '0;
            ring_acknowledged <= '0;
            closing <= 1'b0;
            log_error <= 1'b0;
            stopped <= 1'b0;
        end else begin
            stopped <= (stopped || error) && !log_start;
            closing <= (closing || log_start) && (bursts_issued != bursts_acknowledged || issued);
            if (log_start)
                ring_issued <= '0;
            else if (issued)
                ring_issued <= ring_issued + 22'd1;
            if (log_start)
                ring_acknowledged <= '0;
            else if (okay)
                ring_acknowledged <= ring_acknowledged + 22'd1;
            if (error)
                log_error <= 1'b1;
            else if (error_clear)
                log_error <= 1'b0;
        end
    end

    // W BEATS
    // Beats owed for bursts from before a core reset carry no data and an
    // all-zero strobe.
    assign w_free = !w_valid || log_wready;
    assign owed = beats_loaded[7:4] != bursts_issued;
    assign load = w_free && (drain_mode ? owed : read_valid);

    // WREADY arrives 500 ps into the cycle from its pin. The take is formed for both of its
    // values from registers and meets WREADY in a kit gate, which synthesis cannot fold into the
    // logic ahead of it.
    assign take_if_ready = read_valid && !drain_mode;
    assign take_if_held = !w_valid && take_if_ready;

    AO21x1_ASAP7_75t_L u_take_gate (
        .A1 (log_wready),
        .A2 (take_if_ready),
        .B  (take_if_held),
        .Y  (read_taken)
    );

    // The data register has a clock gate for every 64 bits, each with a copy of the take gate
    // beside it, so WREADY fans out to them and nothing follows the kit cell. A single gate over
    // 512 registers sat a whole subtree ahead of them, and its enable missed setup from the pin.
    for (genvar slice = 0; slice < 8; slice++) begin : g_data
        logic slice_take;

        AO21x1_ASAP7_75t_L u_take_gate (
            .A1 (log_wready),
            .A2 (take_if_ready),
            .B  (take_if_held),
            .Y  (slice_take)
        );

        cgn_clock_gate u_data_gate (
            .clk       (clk),
            .enable    (slice_take),
            .scan_en   (scan_en),
            .gated_clk (data_clk[slice])
        );

        always_ff @(posedge data_clk[slice])
            w_data[64*slice +: 64] <= read_data[64*slice +: 64];
    end

    // BURST STATE
    // Only b_ready takes the channel reset straight from the pin, because log_bready must rise
    // in the first cycle after the resets end. The rest takes it one register later, which keeps
    // the reset pin out of the AW and W logic. The core reset keeps that logic idle for longer.
    always_ff @(posedge clk)
        channel_held_n <= channel_rst_n;

    always_ff @(posedge clk)
        b_ready <= channel_rst_n;

    always_ff @(posedge clk) begin
        if (!channel_held_n) begin
            aw_valid <= 1'b0;
            w_valid <= 1'b0;
            w_last <= 1'b0;
            w_strobe <= 1'b0;
            issued <= 1'b0;
            bursts_issued <= '0;
            beats_loaded <= '0;
            bursts_acknowledged <= '0;
            response <= 1'b0;
            response_code <= '0;
            draining <= 1'b0;
        end else begin
            if (issue)
                aw_valid <= 1'b1;
            else if (log_awready)
                aw_valid <= 1'b0;
            issued <= issue;
            if (issued)
                bursts_issued <= bursts_issued + 4'd1;
            if (load) begin
                w_valid <= 1'b1;
                w_last <= beats_loaded[3:0] == 4'd15;
                w_strobe <= !drain_mode;
                beats_loaded <= beats_loaded + 8'd1;
            end else if (log_wready) begin
                w_valid <= 1'b0;
            end
            response <= log_bvalid && b_ready;
            response_code <= log_bresp;
            if (response)
                bursts_acknowledged <= bursts_acknowledged + 4'd1;
            draining <= drain_mode && bursts_issued != bursts_acknowledged;
        end
    end

    // PORTS
    assign log_awvalid = aw_valid;
    assign log_awaddr = aw_address;
    assign log_awlen = 8'd15;
    assign log_awsize = 3'd6;
    assign log_awburst = 2'd1;
    assign log_wvalid = w_valid;
    assign log_wdata = w_data;
    assign log_wstrb = {64{w_strobe}};
    assign log_wlast = w_last;
    assign log_bready = b_ready;
    assign ring_write = {ring_acknowledged, 10'd0};

endmodule
