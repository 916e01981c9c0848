// Register file on clk, served through a toggle handshake with the AXI4-Lite slave.
module cgn_registers (
    input  logic             clk,
    input  logic             reset_n,             // core reset
    input  logic             lite_reset_n,        // lite_rst_n held on lite_clk
    input  logic             scan_en,

    // REGISTER PORT
    input  logic             request_toggle,
    input  logic             request_write,
    input  logic [9:0]       request_address,     // word address
    input  logic [31:0]      request_data,
    input  logic [3:0]       request_strobe,
    output logic             response_toggle,
    output logic [1:0]       response_code,
    output logic [31:0]      response_data,
    output logic             interrupt,

    // BANKS
    output logic             init_start,
    input  logic [3:0]       init_done,
    output logic [3:0]       bank_ready,
    output logic [3:0]       init_pending,        // initialisation asked for, init_done not yet low
    output logic [2:0]       counter_select,
    output logic             counter_capture,
    input  logic [3:0][31:0] counter_value,

    // STATUS
    input  logic             busy,
    input  logic             init_unlogged,       // last initialisation not yet through the log packer
    input  logic             log_error,
    input  logic [31:0]      ring_write,

    // CONFIGURATION
    output logic             enable,
    output logic             log_enable,
    output logic [31:0]      inside_base,
    output logic [31:0]      public_base,
    output logic [15:0]      port_base,
    output logic [3:0]       share_shift,
    output logic [7:0]       address_mask,        // bits of a[7:0] that must be 0
    output logic [9:0]       port_mask,           // bits of p[15:6] that must be 0
    output logic [7:0]       subscriber_mask,     // n mod 2^s
    output logic [15:0]      age_interval,
    output logic [3:0]       age_limit,
    output logic [27:0]      ring_base,
    output logic [4:0]       ring_size,
    output logic [31:0]      ring_read,
    output logic [15:0]      log_timeout,

    // LOG COMMANDS
    output logic             flush,
    output logic             clear_record,
    output logic             error_clear
);

    localparam logic [31:0] IDENTIFICATION = 32'h4347_4E10;

    localparam logic [1:0] RESPONSE_OKAY = 2'b00;
    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
    localparam logic [1:0] RESPONSE_DECERR = 2'b11;

    // WORD ADDRESSES
    localparam logic [9:0] ADDRESS_ID = 10'h000;
    localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
    localparam logic [9:0] ADDRESS_COMMAND = 10'h002;
    localparam logic [9:0] ADDRESS_STATUS = 10'h003;
    localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h004;
    localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h005;
    localparam logic [9:0] ADDRESS_INSIDE_BASE = 10'h008;
    localparam logic [9:0] ADDRESS_PUBLIC_BASE = 10'h009;
    localparam logic [9:0] ADDRESS_PORT_BASE = 10'h00A;
    localparam logic [9:0] ADDRESS_SHARE_SHIFT = 10'h00B;
    localparam logic [9:0] ADDRESS_AGE_INTERVAL = 10'h00C;
    localparam logic [9:0] ADDRESS_AGE_LIMIT = 10'h00D;
    localparam logic [9:0] ADDRESS_RING_BASE_LO = 10'h010;
    localparam logic [9:0] ADDRESS_RING_BASE_HI = 10'h011;
    localparam logic [9:0] ADDRESS_RING_SIZE = 10'h012;
    localparam logic [9:0] ADDRESS_RING_READ = 10'h013;
    localparam logic [9:0] ADDRESS_RING_WRITE = 10'h014;
    localparam logic [9:0] ADDRESS_LOG_TIMEOUT = 10'h015;
    localparam logic [4:0] COUNTER_BLOCK = 5'b00010;     // 0x100 to 0x17F

    // Counter values are taken one cycle later than the bank needs, as a margin.
    localparam logic [2:0] COUNTER_LAST_WAIT = 3'd5;

    logic        irq_enable;
    logic        idle;
    logic        init_logged;
    logic        formula_changed;
    logic        counter_wait;
    logic [2:0]  counter_delay;
    logic [1:0]  counter_bank;
    logic [19:0] ring_base_low;
    logic [7:0]  ring_base_high;

    // REQUEST DETECTION
    logic handshake_reset_n;
    logic request_new;
    logic write_now;
    logic read_now;

    assign handshake_reset_n = reset_n & lite_reset_n;

    // REQUEST CAPTURE
    // The request fields come from the register port's flops on lite_clk by the north pins, and
    // the decode below missed setup by up to 118 ps across the spine from them. Toggle and fields
    // are taken into clk registers together, so a request is seen one clk cycle later with the
    // same fields. The toggle's register is cleared with the handshake.
    logic        taken_toggle;
    logic        taken_write;
    logic [9:0]  taken_address;
    logic [31:0] taken_data;
    logic [3:0]  taken_strobe;

    always_ff @(posedge clk) begin
        if (!handshake_reset_n) begin
            taken_toggle <= 1'b0;
        end else begin
            taken_toggle <= request_toggle;
        end
    end

    always_ff @(posedge clk) begin
        taken_write <= request_write;
        taken_address <= request_address;
        taken_data <= request_data;
        taken_strobe <= request_strobe;
    end

    assign request_new = handshake_reset_n & (taken_toggle != response_toggle) & !counter_wait;
    assign write_now = request_new & taken_write;
    assign read_now = request_new & !taken_write;

    // DECODE
    logic        select_counter;
    logic        select_formula;
    logic        select_log;
    logic        register_exists;
    logic [31:0] read_value;

    assign select_counter = (taken_address[9:5] == COUNTER_BLOCK) & (taken_address[2:0] <= 3'd4);
    assign select_formula = (taken_address == ADDRESS_INSIDE_BASE) | (taken_address == ADDRESS_PUBLIC_BASE)
                          | (taken_address == ADDRESS_PORT_BASE) | (taken_address == ADDRESS_SHARE_SHIFT);
    assign select_log = (taken_address == ADDRESS_RING_BASE_LO) | (taken_address == ADDRESS_RING_BASE_HI)
                      | (taken_address == ADDRESS_RING_SIZE);

    always_comb begin
        register_exists = 1'b1;
        read_value = 32'd0;
        case (taken_address)
            ADDRESS_ID: read_value = IDENTIFICATION;
            ADDRESS_CONTROL: read_value = {30'd0, log_enable, enable};
            ADDRESS_COMMAND: read_value = 32'd0;
            ADDRESS_STATUS: read_value = {29'd0, log_error, idle, &bank_ready};
            ADDRESS_IRQ_STATUS: read_value = {31'd0, log_error};
            ADDRESS_IRQ_ENABLE: read_value = {31'd0, irq_enable};
            ADDRESS_INSIDE_BASE: read_value = inside_base;
            ADDRESS_PUBLIC_BASE: read_value = public_base;
            ADDRESS_PORT_BASE: read_value = {16'd0, port_base};
            ADDRESS_SHARE_SHIFT: read_value = {28'd0, share_shift};
            ADDRESS_AGE_INTERVAL: read_value = {16'd0, age_interval};
            ADDRESS_AGE_LIMIT: read_value = {28'd0, age_limit};
            ADDRESS_RING_BASE_LO: read_value = {ring_base_low, 12'd0};
            ADDRESS_RING_BASE_HI: read_value = {24'd0, ring_base_high};
            ADDRESS_RING_SIZE: read_value = {27'd0, ring_size};
            ADDRESS_RING_READ: read_value = ring_read;
            ADDRESS_RING_WRITE: read_value = ring_write;
            ADDRESS_LOG_TIMEOUT: read_value = {16'd0, log_timeout};
            default: register_exists = select_counter;
        endcase
    end

    // WRITE CHECKS
    logic [1:0]  control_written;
    logic [3:0]  share_written;
    logic [4:0]  size_written;
    logic        share_in_range;
    logic        size_in_range;
    logic [1:0]  write_code;
    logic        write_accepted;

    assign control_written = taken_strobe[0] ? taken_data[1:0] : {log_enable, enable};
    // Range checks apply to the stored field after the byte strobes.
    assign share_written = taken_strobe[0] ? taken_data[3:0] : share_shift;
    assign size_written = taken_strobe[0] ? taken_data[4:0] : ring_size;
    assign share_in_range = share_written <= 4'd8;
    assign size_in_range = (size_written >= 5'd12) & (size_written <= 5'd30);

    // A formula write also waits until the last initialisation has passed the
    // log packer, so that no marker can be taken for a later initialisation's.
    always_comb begin
        if (!register_exists) begin
            write_code = RESPONSE_DECERR;
        end else if (select_formula & (enable | !idle | !init_logged)) begin
            write_code = RESPONSE_SLVERR;
        end else if ((taken_address == ADDRESS_SHARE_SHIFT) & !share_in_range) begin
            write_code = RESPONSE_SLVERR;
        end else if (select_log & log_enable) begin
            write_code = RESPONSE_SLVERR;
        end else if ((taken_address == ADDRESS_RING_SIZE) & !size_in_range) begin
            write_code = RESPONSE_SLVERR;
        end else begin
            write_code = RESPONSE_OKAY;
        end
    end

    assign write_accepted = write_now & (write_code == RESPONSE_OKAY);

    // REGISTER WRITES
    logic write_control;
    logic write_share_shift;
    logic write_ring_read;
    logic enable_rise;
    logic log_enable_rise;
    logic reinitialise;

    assign write_control = write_accepted & (taken_address == ADDRESS_CONTROL);
    assign write_share_shift = write_accepted & (taken_address == ADDRESS_SHARE_SHIFT);
    assign write_ring_read = write_accepted & (taken_address == ADDRESS_RING_READ);
    assign enable_rise = write_control & !enable & control_written[0];
    assign log_enable_rise = write_control & !log_enable & control_written[1];
    assign reinitialise = enable_rise & formula_changed;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            enable <= 1'b0;
            log_enable <= 1'b0;
            irq_enable <= 1'b0;
            age_limit <= 4'd15;
            ring_size <= 5'd12;
            formula_changed <= 1'b0;
        end else begin
            if (write_control) begin
                enable <= control_written[0];
                log_enable <= control_written[1];
            end
            if (write_accepted & (taken_address == ADDRESS_IRQ_ENABLE) & taken_strobe[0]) begin
                irq_enable <= taken_data[0];
            end
            if (write_accepted & (taken_address == ADDRESS_AGE_LIMIT) & taken_strobe[0]) begin
                age_limit <= taken_data[3:0];
            end
            if (write_accepted & (taken_address == ADDRESS_RING_SIZE) & taken_strobe[0]) begin
                ring_size <= taken_data[4:0];
            end
            if (write_accepted & select_formula) begin
                formula_changed <= 1'b1;
            end else if (reinitialise) begin
                formula_changed <= 1'b0;
            end
        end
    end

    cgn_config_register #(.WIDTH(32)) u_inside_base (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .write   (write_accepted & (taken_address == ADDRESS_INSIDE_BASE)),
        .data    (taken_data),
        .strobe  (taken_strobe),
        .value   (inside_base)
    );

    cgn_config_register #(.WIDTH(32)) u_public_base (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .write   (write_accepted & (taken_address == ADDRESS_PUBLIC_BASE)),
        .data    (taken_data),
        .strobe  (taken_strobe),
        .value   (public_base)
    );

    cgn_config_register #(.WIDTH(16)) u_port_base (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .write   (write_accepted & (taken_address == ADDRESS_PORT_BASE)),
        .data    (taken_data[15:0]),
        .strobe  (taken_strobe[1:0]),
        .value   (port_base)
    );

    cgn_config_register #(.WIDTH(16)) u_age_interval (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .write   (write_accepted & (taken_address == ADDRESS_AGE_INTERVAL)),
        .data    (taken_data[15:0]),
        .strobe  (taken_strobe[1:0]),
        .value   (age_interval)
    );

    cgn_config_register #(.WIDTH(20), .LSB(12)) u_ring_base_low (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .write   (write_accepted & (taken_address == ADDRESS_RING_BASE_LO)),
        .data    (taken_data[31:12]),
        .strobe  (taken_strobe[3:1]),
        .value   (ring_base_low)
    );

    cgn_config_register #(.WIDTH(8)) u_ring_base_high (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .write   (write_accepted & (taken_address == ADDRESS_RING_BASE_HI)),
        .data    (taken_data[7:0]),
        .strobe  (taken_strobe[0]),
        .value   (ring_base_high)
    );

    cgn_config_register #(.WIDTH(16)) u_log_timeout (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .write   (write_accepted & (taken_address == ADDRESS_LOG_TIMEOUT)),
        .data    (taken_data[15:0]),
        .strobe  (taken_strobe[1:0]),
        .value   (log_timeout)
    );

    // Setting LOG_ENABLE restarts the ring and clears RING_READ with it.
    cgn_config_register #(.WIDTH(32)) u_ring_read (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .write   (write_ring_read | log_enable_rise),
        .data    (log_enable_rise ? 32'd0 : taken_data),
        .strobe  (log_enable_rise ? 4'hF : taken_strobe),
        .value   (ring_read)
    );

    assign ring_base = {ring_base_high, ring_base_low};

    // SHARE SHIFT AND MASKS
    logic share_clk;

    cgn_clock_gate u_share_gate (
        .clk       (clk),
        .enable    ((write_share_shift & taken_strobe[0]) | !reset_n),
        .scan_en   (scan_en),
        .gated_clk (share_clk)
    );

    always_ff @(posedge share_clk) begin
        if (!reset_n) begin
            share_shift <= 4'd0;
            address_mask <= 8'h00;
            port_mask <= 10'h3FF;
            subscriber_mask <= 8'h00;
        end else begin
            share_shift <= share_written;
            address_mask <= ~(8'hFF >> share_written);
            port_mask <= 10'h3FF << share_written;
            subscriber_mask <= ~(8'hFF << share_written);
        end
    end

    // COMMAND PULSES
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            init_start <= 1'b0;
            clear_record <= 1'b0;
            flush <= 1'b0;
            error_clear <= 1'b0;
        end else begin
            init_start <= reinitialise;
            clear_record <= reinitialise & control_written[1];
            flush <= write_accepted & (taken_address == ADDRESS_COMMAND) & taken_strobe[0] & taken_data[0];
            error_clear <= write_accepted & (taken_address == ADDRESS_IRQ_STATUS) & taken_strobe[0] & taken_data[0]
                         & !log_enable;
        end
    end

    // BANK READINESS
    // A bank rerunning its initialisation is not ready until its init_done has
    // been seen low, because the old init_done takes a few cycles to fall.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            init_pending <= 4'd0;
            idle <= 1'b1;
            init_logged <= 1'b1;
        end else begin
            init_pending <= {4{reinitialise}} | (init_pending & init_done);
            idle <= !busy;
            init_logged <= !init_unlogged;
        end
    end

    assign bank_ready = init_done & ~init_pending;

    // RESPONSE
    logic counter_done;
    logic read_done;
    logic response_clk;

    assign counter_done = counter_wait & (counter_delay == COUNTER_LAST_WAIT);
    assign read_done = (read_now & !select_counter) | counter_done;

    always_ff @(posedge clk) begin
        if (!handshake_reset_n) begin
            response_toggle <= 1'b0;
            response_code <= RESPONSE_OKAY;
            counter_wait <= 1'b0;
            counter_delay <= 3'd0;
        end else begin
            if (write_now) begin
                response_toggle <= taken_toggle;
                response_code <= write_code;
            end else if (read_now & select_counter) begin
                counter_wait <= 1'b1;
                counter_delay <= 3'd0;
            end else if (read_now) begin
                response_toggle <= taken_toggle;
                response_code <= register_exists ? RESPONSE_OKAY : RESPONSE_DECERR;
            end else if (counter_done) begin
                response_toggle <= taken_toggle;
                response_code <= RESPONSE_OKAY;
                counter_wait <= 1'b0;
            end else if (counter_wait) begin
                counter_delay <= counter_delay + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_now & select_counter) begin
            counter_select <= taken_address[2:0];
            counter_bank <= taken_address[4:3];
        end
    end

    cgn_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (read_done),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_data <= counter_wait ? counter_value[counter_bank] : read_value;
    end

    assign counter_capture = counter_wait;
    assign interrupt = log_error & irq_enable;

endmodule
