// Log beat FIFO of 64 beats in two single-port macros, with W reads ahead of packer writes.
module cgn_log_fifo (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         beat_valid,
    input  logic [511:0] beat_data,
    output logic         beat_taken,
    input  logic         log_start,
    input  logic         issued,
    output logic         burst_ready,
    output logic         read_valid,
    output logic [511:0] read_data,
    input  logic         read_taken
);

    logic [6:0] beats_packed;
    logic [2:0] bursts_issued;
    logic [6:0] beats_sent;         // read out of the macros towards W
    logic       macro_valid;        // macro output holds a beat for W
    logic       parked;             // park register holds the beat ahead of it

    logic [6:0]   issued_beats;
    logic [2:0]   unissued_bursts;
    logic [6:0]   stored;
    logic         read_pending;
    logic         room;
    logic         macro_leaving;
    logic         macro_free;
    logic         park_load;
    logic         lost;
    logic         read;
    logic         write;
    logic         chip_enable;
    logic [5:0]   address;
    logic [511:0] park;
    logic [511:0] macro_data;

    // COUNTERS
    // These are the beat counts of the Message reader burst scheme (section
    // "Four counters track every beat"), run in the write direction. Only
    // differences modulo 128 are tested, so the counters wrap freely.
    assign issued_beats = {bursts_issued, 4'd0};
    assign unissued_bursts = beats_packed[6:4] - bursts_issued;
    assign stored = beats_packed - beats_sent;
    assign burst_ready = unissued_bursts != 3'd0;
    assign read_pending = issued_beats != beats_sent;

    // PORT ARBITRATION
    // Any macro access overwrites the macro output, which is the second W
    // stage, so a beat there is parked first. The write enable is kept off
    // WREADY because beat_taken crosses the spine to the packer. While
    // beats of issued bursts are unread, a write therefore waits until the
    // park register and the macro output are both full, and a macro output
    // beat that W did not take is read again.
    assign room = stored + 7'(parked) < 7'd64;
    assign write = beat_valid && room && (!read_pending || parked && macro_valid);
    assign beat_taken = write;

    assign park_load = parked ? read_taken && macro_valid : macro_valid && !read_taken && beat_valid && room;
    assign macro_leaving = park_load || read_taken && !parked;
    assign macro_free = !macro_valid || macro_leaving;
    assign read = read_pending && macro_free && !write;
    assign lost = write && parked && macro_valid && !read_taken;

    assign read_valid = parked || macro_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beats_packed <= '0;
            bursts_issued <= '0;
            beats_sent <= '0;
            macro_valid <= 1'b0;
            parked <= 1'b0;
        end else begin
            // a new session drops the beats not yet issued
            if (log_start)
                beats_packed <= {bursts_issued + 3'(issued), 4'd0};
            else if (write)
                beats_packed <= beats_packed + 7'd1;
            if (issued)
                bursts_issued <= bursts_issued + 3'd1;
            if (read)
                beats_sent <= beats_sent + 7'd1;
            else if (lost)
                beats_sent <= beats_sent - 7'd1;
            macro_valid <= read || macro_valid && !macro_leaving && !write;
            parked <= parked ? !read_taken || macro_valid : park_load;
        end
    end

    // PARK REGISTER
    // The load follows WREADY, which arrives late in the cycle, so it acts
    // through the register's own enable and not through a clock gate, whose
    // check comes a whole tree earlier. The register follows the macro output
    // while it is not parked, so that only the move of the next beat into it
    // waits for WREADY.
    always_ff @(posedge clk) begin
        if (!parked || read_taken)
            park <= macro_data;
    end

    assign read_data = parked ? park : macro_data;

    // MACROS
    assign chip_enable = read || write;
    assign address = write ? beats_packed[5:0] : beats_sent[5:0];

    cgn_sram_64x256 u_fifo_low (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write),
        .address      (address),
        .write_data   (beat_data[255:0]),
        .read_data    (macro_data[255:0])
    );

    cgn_sram_64x256 u_fifo_high (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write),
        .address      (address),
        .write_data   (beat_data[511:256]),
        .read_data    (macro_data[511:256])
    );

endmodule
