// Access arbiter of the eight mapping SRAMs, with the starvation guard.
module cgn_bank_access (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              init_active,
    input  logic [7:0]        init_row,

    input  logic              lookup_request,
    input  logic [10:0]       lookup_row,          // {macro, row}
    input  logic              hairpin_request,
    input  logic [10:0]       hairpin_row,
    input  logic              hairpin_flag,        // head of the hairpin queue asked the guard
    input  logic              hairpin_trigger,
    output logic              hairpin_grant,
    input  logic              write_request,
    input  logic [10:0]       write_row,
    input  logic [127:0]      write_data,
    output logic              write_grant,
    input  logic              read_request,
    input  logic [10:0]       read_row,
    output logic              read_grant,

    output logic              guard_request,

    output logic [7:0]        sram_enable,
    output logic [7:0]        sram_write,
    output logic [7:0][7:0]   sram_address,
    output logic [127:0]      sram_write_data
);

    logic [7:0] lookup_macro;
    logic [7:0] hairpin_wants;
    logic [7:0] write_wants;
    logic [7:0] read_wants;
    logic [7:0] hairpin_urgent;
    logic [7:0] write_urgent;
    logic [7:0] read_urgent;
    logic [7:0] any_urgent;
    logic [7:0] hairpin_win;
    logic [7:0] write_win;
    logic [7:0] read_win;

    logic       write_flag;             // guard asked, slot not yet used
    logic       read_flag;
    logic [5:0] write_wait;
    logic [5:0] read_wait;
    logic       write_trigger;
    logic       read_trigger;
    logic [2:0] guard_owed;
    logic [2:0] triggered;

    // MACRO DECODE
    assign lookup_macro = 8'(lookup_request && !init_active) << lookup_row[10:8];
    assign hairpin_wants = (8'(hairpin_request && !init_active) << hairpin_row[10:8]) & ~lookup_macro;
    assign write_wants = (8'(write_request && !init_active) << write_row[10:8]) & ~lookup_macro;
    assign read_wants = (8'(read_request && !init_active) << read_row[10:8]) & ~lookup_macro;

    // PRIORITY PER MACRO
    // The inbound lane always wins. An access that raised the guard goes ahead
    // of the others, then hairpin, update write and update read in that order.
    assign hairpin_urgent = hairpin_wants & {8{hairpin_flag}};
    assign write_urgent = write_wants & {8{write_flag}};
    assign read_urgent = read_wants & {8{read_flag}};
    assign any_urgent = hairpin_urgent | write_urgent | read_urgent;

    assign hairpin_win = (any_urgent & hairpin_urgent) | (~any_urgent & hairpin_wants);
    assign write_win = (any_urgent & write_urgent & ~hairpin_urgent)
                     | (~any_urgent & write_wants & ~hairpin_wants);
    assign read_win = (any_urgent & read_urgent & ~hairpin_urgent & ~write_urgent)
                    | (~any_urgent & read_wants & ~hairpin_wants & ~write_wants);

    assign hairpin_grant = |hairpin_win;
    assign write_grant = |write_win;
    assign read_grant = |read_win;

    // SRAM PORTS
    always_comb begin
        for (int macro = 0; macro < 8; macro++) begin
            sram_enable[macro] = init_active | lookup_macro[macro] | hairpin_win[macro]
                               | write_win[macro] | read_win[macro];
            sram_write[macro] = init_active | write_win[macro];
            if (init_active)
                sram_address[macro] = init_row;
            else if (lookup_macro[macro])
                sram_address[macro] = lookup_row[7:0];
            else if (hairpin_win[macro])
                sram_address[macro] = hairpin_row[7:0];
            else if (write_win[macro])
                sram_address[macro] = write_row[7:0];
            else
                sram_address[macro] = read_row[7:0];
        end
    end

    assign sram_write_data = init_active ? '0 : write_data;

    // WAIT COUNTERS
    // The hairpin queue keeps a wait count for each of its entries.
    assign write_trigger = write_request && !write_grant && !write_flag && write_wait == 6'd63;
    assign read_trigger = read_request && !read_grant && !read_flag && read_wait == 6'd63;

    always_ff @(posedge clk) begin
        if (!reset_n || init_active) begin
            write_wait <= '0;
            write_flag <= 1'b0;
        end else if (!write_request || write_grant) begin
            write_wait <= '0;
            write_flag <= 1'b0;
        end else begin
            if (write_wait != 6'd63)
                write_wait <= write_wait + 6'd1;
            if (write_trigger)
                write_flag <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || init_active) begin
            read_wait <= '0;
            read_flag <= 1'b0;
        end else if (!read_request || read_grant) begin
            read_wait <= '0;
            read_flag <= 1'b0;
        end else begin
            if (read_wait != 6'd63)
                read_wait <= read_wait + 6'd1;
            if (read_trigger)
                read_flag <= 1'b1;
        end
    end

    // GUARD PULSES
    // Each trigger asks the spine for one idle inbound slot, one pulse per cycle.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            triggered <= '0;
            guard_owed <= '0;
            guard_request <= 1'b0;
        end else begin
            triggered <= {hairpin_trigger, write_trigger, read_trigger};
            guard_owed <= guard_owed + 3'(triggered[0]) + 3'(triggered[1]) + 3'(triggered[2])
                        - 3'(guard_owed != 3'd0);
            guard_request <= guard_owed != 3'd0;
        end
    end

endmodule
