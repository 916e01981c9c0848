package cgn_tb_pkg;

    // REGISTER MAP
    localparam logic [11:0] REG_ID           = 12'h000;
    localparam logic [11:0] REG_CONTROL      = 12'h004;
    localparam logic [11:0] REG_COMMAND      = 12'h008;
    localparam logic [11:0] REG_STATUS       = 12'h00C;
    localparam logic [11:0] REG_IRQ_STATUS   = 12'h010;
    localparam logic [11:0] REG_IRQ_ENABLE   = 12'h014;
    localparam logic [11:0] REG_INSIDE_BASE  = 12'h020;
    localparam logic [11:0] REG_PUBLIC_BASE  = 12'h024;
    localparam logic [11:0] REG_PORT_BASE    = 12'h028;
    localparam logic [11:0] REG_SHARE_SHIFT  = 12'h02C;
    localparam logic [11:0] REG_AGE_INTERVAL = 12'h030;
    localparam logic [11:0] REG_AGE_LIMIT    = 12'h034;
    localparam logic [11:0] REG_RING_BASE_LO = 12'h040;
    localparam logic [11:0] REG_RING_BASE_HI = 12'h044;
    localparam logic [11:0] REG_RING_SIZE    = 12'h048;
    localparam logic [11:0] REG_RING_READ    = 12'h04C;
    localparam logic [11:0] REG_RING_WRITE   = 12'h050;
    localparam logic [11:0] REG_LOG_TIMEOUT  = 12'h054;

    localparam logic [31:0] ID_VALUE = 32'h43474E10;

    localparam logic [1:0] RESP_OKAY   = 2'd0;
    localparam logic [1:0] RESP_SLVERR = 2'd2;
    localparam logic [1:0] RESP_DECERR = 2'd3;

    // STREAM CONTROL WORDS
    localparam logic [15:0] GAP_SYNC   = 16'hFFFF;
    localparam logic [15:0] GAP_ACTION = 16'hFFFE;

    // Actions carried in the inbound stream, opcode in request bits 71:64
    localparam logic [7:0] OP_NONE           = 8'h00;
    localparam logic [7:0] OP_WRITE          = 8'h01;
    localparam logic [7:0] OP_READ           = 8'h02;
    localparam logic [7:0] OP_WAIT           = 8'h03;
    localparam logic [7:0] OP_WAIT_READY     = 8'h04;
    localparam logic [7:0] OP_WAIT_IDLE      = 8'h05;
    localparam logic [7:0] OP_LOG_SETTLE     = 8'h06;
    localparam logic [7:0] OP_WAIT_RELEASES  = 8'h07;
    localparam logic [7:0] OP_RELEASE_AFTER  = 8'h08;
    localparam logic [7:0] OP_SETTINGS       = 8'h10;
    localparam logic [7:0] OP_FABRIC         = 8'h11;
    localparam logic [7:0] OP_READER         = 8'h12;
    localparam logic [7:0] OP_BURSTS         = 8'h13;
    localparam logic [7:0] OP_RING_WRITE     = 8'h14;
    localparam logic [7:0] OP_WINDOW         = 8'h15;
    localparam logic [7:0] OP_LATENCY        = 8'h16;
    localparam logic [7:0] OP_RELEASE_B      = 8'h17;
    localparam logic [7:0] OP_IRQ            = 8'h19;
    localparam logic [7:0] OP_RECHECK        = 8'h20;
    localparam logic [7:0] OP_CORE_RESET     = 8'h21;
    localparam logic [7:0] OP_LITE_RESET     = 8'h22;
    localparam logic [7:0] OP_BOTH_RESET     = 8'h23;
    localparam logic [7:0] OP_RESET_ACCESS   = 8'h24;
    localparam logic [7:0] OP_WRITE_AND_READ = 8'h25;
    localparam logic [7:0] OP_SKEWED_WRITE   = 8'h26;
    localparam logic [7:0] OP_SLOW_RESPONSE  = 8'h27;
    localparam logic [7:0] OP_WATCHDOG       = 8'h28;
    localparam logic [7:0] OP_CORRUPT        = 8'h29;
    localparam logic [7:0] OP_PEEK           = 8'h2A;
    localparam logic [7:0] OP_RATE           = 8'h2B;

    // Settings bits of OP_SETTINGS
    localparam int SET_LOG_EXACT     = 0;
    localparam int SET_EXPIRY        = 1;
    localparam int SET_RESULT_12     = 2;
    localparam int SET_OUT_STEADY    = 3;
    localparam int SET_NO_GUARD      = 4;
    localparam int SET_LOG_COMPLETE  = 5;
    localparam int SET_RESULT_BOUND  = 6;
    localparam int SET_STAMP_BOUND   = 7;

    // PRINTING
    function automatic string verdict_text(logic [65:0] verdict);
        return $sformatf("tag %h status %0d address %h port %h",
                         verdict[65:50], verdict[49:48], verdict[47:16], verdict[15:0]);
    endfunction

    function automatic string result_text(logic [113:0] result);
        return $sformatf("tag %h status %0d public %h:%h hairpin %h:%h",
                         result[113:98], result[97:96], result[95:64], result[63:48],
                         result[47:16], result[15:0]);
    endfunction

    function automatic string record_text(logic [63:0] record);
        if (record[63:60] == 4'hF)
            return $sformatf("time %0d", record[59:0]);
        return $sformatf("type %0d delta %0d subscriber %0d proto %0d offset %0d port %h low %h",
                         record[63:60], record[59:44], record[43:36], record[35], record[34:29],
                         record[28:13], record[12:0]);
    endfunction

    function automatic bit protocol_ours(logic [7:0] protocol);
        return protocol == 8'd6 || protocol == 8'd17;
    endfunction

    function automatic logic [31:0] register_mask(logic [11:0] offset);
        case (offset)
            REG_CONTROL:      return 32'h0000_0003;
            REG_IRQ_ENABLE:   return 32'h0000_0001;
            REG_PORT_BASE:    return 32'h0000_FFFF;
            REG_SHARE_SHIFT:  return 32'h0000_000F;
            REG_AGE_INTERVAL: return 32'h0000_FFFF;
            REG_AGE_LIMIT:    return 32'h0000_000F;
            REG_RING_BASE_LO: return 32'hFFFF_F000;
            REG_RING_BASE_HI: return 32'h0000_00FF;
            REG_RING_SIZE:    return 32'h0000_001F;
            REG_LOG_TIMEOUT:  return 32'h0000_FFFF;
            default:          return 32'hFFFF_FFFF;
        endcase
    endfunction

endpackage
