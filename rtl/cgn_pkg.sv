// Codes and sizes shared by the spine and the bank partition.
package cgn_pkg;

    // VERDICT STATUS
    localparam logic [1:0] VERDICT_PASS = 2'd0;
    localparam logic [1:0] VERDICT_NO_MAPPING = 2'd1;
    localparam logic [1:0] VERDICT_NOT_OURS = 2'd2;
    localparam logic [1:0] VERDICT_PARITY_ERROR = 2'd3;

    // RESULT STATUS
    localparam logic [1:0] RESULT_MAPPED = 2'd0;
    localparam logic [1:0] RESULT_HAIRPIN_PASS = 2'd1;
    localparam logic [1:0] RESULT_HAIRPIN_DROP = 2'd2;
    localparam logic [1:0] RESULT_NOT_MAPPED = 2'd3;

    // NOT MAPPED REASONS
    localparam logic [15:0] REASON_OUT_OF_RANGE = 16'd0;
    localparam logic [15:0] REASON_PROTOCOL = 16'd1;
    localparam logic [15:0] REASON_EXHAUSTED = 16'd2;

    // IP PROTOCOLS
    localparam logic [7:0] PROTOCOL_TCP = 8'd6;
    localparam logic [7:0] PROTOCOL_UDP = 8'd17;

    // BANK EVENTS
    localparam logic [1:0] EVENT_ALLOCATE = 2'd1;
    localparam logic [1:0] EVENT_RELEASE = 2'd2;
    localparam logic [1:0] EVENT_PARITY_DROP = 2'd3;

    // LOG RECORD TYPES
    localparam logic [3:0] RECORD_NULL = 4'd0;
    localparam logic [3:0] RECORD_ALLOCATE = 4'd1;
    localparam logic [3:0] RECORD_RELEASE = 4'd2;
    localparam logic [3:0] RECORD_PARITY_DROP = 4'd3;
    localparam logic [3:0] RECORD_CLEAR = 4'd4;
    localparam logic [3:0] RECORD_TIME = 4'd15;

    // Smallest LOG_TIMEOUT that the packer applies: a nonzero value below it acts as this value
    localparam logic [15:0] MIN_LOG_TIMEOUT = 16'd7;

    // SIZES
    localparam int BANKS = 4;
    localparam int INDEX_BITS = 13;
    localparam int SEQUENCE_BITS = 5;
    localparam int EVENT_BITS = 31;
    localparam int BANK_SCAN_CHAINS = 6;
    localparam int SCAN_CHAINS = 40;

endpackage
