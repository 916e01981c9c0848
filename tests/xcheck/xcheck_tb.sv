// Four-state testbench for the top's control outputs and bank pins after minimum-length resets from an all-X start,
// and for its scan outputs from time 0.
`timescale 1ns / 1ps

module xcheck_tb;

    localparam int CHECK_CYCLES = 600;  // past the banks' 256-cycle initialisation

    // CLOCKS
    // lite_clk runs at half the rate of clk, its rising edges on rising edges of clk.
    logic clk = 1'b0;
    logic lite_clk = 1'b0;

    always #0.5 clk = ~clk;
    always #1.0 lite_clk = ~lite_clk;

    // PORTS
    // Valids and readies into the design are idle. Data inputs are 0, or X with +idle_data_x,
    // which also shows where idle data reaches a control output or a bank pin. The idle data
    // inputs are all the data inputs of cgn_top: in_req_data, out_req_data, log_bresp,
    // lite_awaddr, lite_wdata, lite_wstrb, lite_araddr and scan_in (scan_en is 0).
    logic         idle;
    logic         rst_n;
    logic         lite_rst_n;
    logic         in_req_ready, in_verdict_valid, out_req_ready, out_result_valid;
    logic [65:0]  in_verdict_data;
    logic [113:0] out_result_data;
    logic         log_awvalid, log_wvalid, log_wlast, log_bready;
    logic [39:0]  log_awaddr;
    logic [7:0]   log_awlen;
    logic [2:0]   log_awsize;
    logic [1:0]   log_awburst;
    logic [511:0] log_wdata;
    logic [63:0]  log_wstrb;
    logic         lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid, lite_irq;
    logic [1:0]   lite_bresp, lite_rresp;
    logic [31:0]  lite_rdata;
    logic [39:0]  scan_out;

    cgn_top dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .lite_clk         (lite_clk),
        .lite_rst_n       (lite_rst_n),
        .in_req_valid     (1'b0),
        .in_req_ready     (in_req_ready),
        .in_req_data      ({72{idle}}),
        .in_verdict_valid (in_verdict_valid),
        .in_verdict_data  (in_verdict_data),
        .out_req_valid    (1'b0),
        .out_req_ready    (out_req_ready),
        .out_req_data     ({120{idle}}),
        .out_result_valid (out_result_valid),
        .out_result_data  (out_result_data),
        .log_awvalid      (log_awvalid),
        .log_awready      (1'b0),
        .log_awaddr       (log_awaddr),
        .log_awlen        (log_awlen),
        .log_awsize       (log_awsize),
        .log_awburst      (log_awburst),
        .log_wvalid       (log_wvalid),
        .log_wready       (1'b0),
        .log_wdata        (log_wdata),
        .log_wstrb        (log_wstrb),
        .log_wlast        (log_wlast),
        .log_bvalid       (1'b0),
        .log_bready       (log_bready),
        .log_bresp        ({2{idle}}),
        .lite_awvalid     (1'b0),
        .lite_awready     (lite_awready),
        .lite_awaddr      ({12{idle}}),
        .lite_wvalid      (1'b0),
        .lite_wready      (lite_wready),
        .lite_wdata       ({32{idle}}),
        .lite_wstrb       ({4{idle}}),
        .lite_bvalid      (lite_bvalid),
        .lite_bready      (1'b0),
        .lite_bresp       (lite_bresp),
        .lite_arvalid     (1'b0),
        .lite_arready     (lite_arready),
        .lite_araddr      ({12{idle}}),
        .lite_rvalid      (lite_rvalid),
        .lite_rready      (1'b0),
        .lite_rdata       (lite_rdata),
        .lite_rresp       (lite_rresp),
        .lite_irq         (lite_irq),
        .scan_en          (1'b0),
        .scan_in          ({40{idle}}),
        .scan_out         (scan_out)
    );

    // CONTROL OUTPUTS
    localparam int CONTROLS = 13;
    function automatic string control_name(int index);
        case (index)
            0: return "in_req_ready";
            1: return "in_verdict_valid";
            2: return "out_req_ready";
            3: return "out_result_valid";
            4: return "log_awvalid";
            5: return "log_wvalid";
            6: return "log_bready";
            7: return "lite_awready";
            8: return "lite_wready";
            9: return "lite_bvalid";
            10: return "lite_arready";
            11: return "lite_rvalid";
            default: return "lite_irq";
        endcase
    endfunction

    wire [CONTROLS-1:0] controls = {
        lite_irq, lite_rvalid, lite_arready, lite_bvalid, lite_wready, lite_awready,
        log_bready, log_wvalid, log_awvalid,
        out_result_valid, out_req_ready, in_verdict_valid, in_req_ready};

    // BANK PINS AND SRAM ENABLES
    // The names are those of the flattened Verilog from rtl_verilog.tcl. Bit 2m of a bank's enables
    // is ce_in of mapping macro m and bit 2m + 1 its we_in, with the bitmap macro as macro 8. The
    // run is refused if a macro of a bank in that Verilog is missing here.
    localparam int BANKS = 4;
    localparam int INDEX_BITS = 13;
    localparam int MACRO_PINS = 18;
    localparam int GROUPS = 2 * BANKS;

    function automatic string group_name(int group);
        if (group < BANKS)
            return $sformatf("u_bank%0d.lookup_index", group);
        return $sformatf("u_bank%0d SRAM enables", group - BANKS);
    endfunction

    function automatic string pin_name(int group, int position);
        string pin = position % 2 ? "we_in" : "ce_in";
        if (group < BANKS)
            return $sformatf("bit %0d", position);
        if (position / 2 == 8)
            return {"u_bitmap.u_macro.", pin};
        return $sformatf("g_map[%0d].u_map.u_macro.%0s", position / 2, pin);
    endfunction

    wire [BANKS-1:0][INDEX_BITS-1:0] lookup_index = {
        dut.\u_bank3.lookup_index , dut.\u_bank2.lookup_index ,
        dut.\u_bank1.lookup_index , dut.\u_bank0.lookup_index };

    wire [BANKS-1:0][MACRO_PINS-1:0] sram_enables = {
        {dut.\u_bank3.u_bitmap.u_macro .we_in, dut.\u_bank3.u_bitmap.u_macro .ce_in,
         dut.\u_bank3.g_map[7].u_map.u_macro .we_in, dut.\u_bank3.g_map[7].u_map.u_macro .ce_in,
         dut.\u_bank3.g_map[6].u_map.u_macro .we_in, dut.\u_bank3.g_map[6].u_map.u_macro .ce_in,
         dut.\u_bank3.g_map[5].u_map.u_macro .we_in, dut.\u_bank3.g_map[5].u_map.u_macro .ce_in,
         dut.\u_bank3.g_map[4].u_map.u_macro .we_in, dut.\u_bank3.g_map[4].u_map.u_macro .ce_in,
         dut.\u_bank3.g_map[3].u_map.u_macro .we_in, dut.\u_bank3.g_map[3].u_map.u_macro .ce_in,
         dut.\u_bank3.g_map[2].u_map.u_macro .we_in, dut.\u_bank3.g_map[2].u_map.u_macro .ce_in,
         dut.\u_bank3.g_map[1].u_map.u_macro .we_in, dut.\u_bank3.g_map[1].u_map.u_macro .ce_in,
         dut.\u_bank3.g_map[0].u_map.u_macro .we_in, dut.\u_bank3.g_map[0].u_map.u_macro .ce_in},
        {dut.\u_bank2.u_bitmap.u_macro .we_in, dut.\u_bank2.u_bitmap.u_macro .ce_in,
         dut.\u_bank2.g_map[7].u_map.u_macro .we_in, dut.\u_bank2.g_map[7].u_map.u_macro .ce_in,
         dut.\u_bank2.g_map[6].u_map.u_macro .we_in, dut.\u_bank2.g_map[6].u_map.u_macro .ce_in,
         dut.\u_bank2.g_map[5].u_map.u_macro .we_in, dut.\u_bank2.g_map[5].u_map.u_macro .ce_in,
         dut.\u_bank2.g_map[4].u_map.u_macro .we_in, dut.\u_bank2.g_map[4].u_map.u_macro .ce_in,
         dut.\u_bank2.g_map[3].u_map.u_macro .we_in, dut.\u_bank2.g_map[3].u_map.u_macro .ce_in,
         dut.\u_bank2.g_map[2].u_map.u_macro .we_in, dut.\u_bank2.g_map[2].u_map.u_macro .ce_in,
         dut.\u_bank2.g_map[1].u_map.u_macro .we_in, dut.\u_bank2.g_map[1].u_map.u_macro .ce_in,
         dut.\u_bank2.g_map[0].u_map.u_macro .we_in, dut.\u_bank2.g_map[0].u_map.u_macro .ce_in},
        {dut.\u_bank1.u_bitmap.u_macro .we_in, dut.\u_bank1.u_bitmap.u_macro .ce_in,
         dut.\u_bank1.g_map[7].u_map.u_macro .we_in, dut.\u_bank1.g_map[7].u_map.u_macro .ce_in,
         dut.\u_bank1.g_map[6].u_map.u_macro .we_in, dut.\u_bank1.g_map[6].u_map.u_macro .ce_in,
         dut.\u_bank1.g_map[5].u_map.u_macro .we_in, dut.\u_bank1.g_map[5].u_map.u_macro .ce_in,
         dut.\u_bank1.g_map[4].u_map.u_macro .we_in, dut.\u_bank1.g_map[4].u_map.u_macro .ce_in,
         dut.\u_bank1.g_map[3].u_map.u_macro .we_in, dut.\u_bank1.g_map[3].u_map.u_macro .ce_in,
         dut.\u_bank1.g_map[2].u_map.u_macro .we_in, dut.\u_bank1.g_map[2].u_map.u_macro .ce_in,
         dut.\u_bank1.g_map[1].u_map.u_macro .we_in, dut.\u_bank1.g_map[1].u_map.u_macro .ce_in,
         dut.\u_bank1.g_map[0].u_map.u_macro .we_in, dut.\u_bank1.g_map[0].u_map.u_macro .ce_in},
        {dut.\u_bank0.u_bitmap.u_macro .we_in, dut.\u_bank0.u_bitmap.u_macro .ce_in,
         dut.\u_bank0.g_map[7].u_map.u_macro .we_in, dut.\u_bank0.g_map[7].u_map.u_macro .ce_in,
         dut.\u_bank0.g_map[6].u_map.u_macro .we_in, dut.\u_bank0.g_map[6].u_map.u_macro .ce_in,
         dut.\u_bank0.g_map[5].u_map.u_macro .we_in, dut.\u_bank0.g_map[5].u_map.u_macro .ce_in,
         dut.\u_bank0.g_map[4].u_map.u_macro .we_in, dut.\u_bank0.g_map[4].u_map.u_macro .ce_in,
         dut.\u_bank0.g_map[3].u_map.u_macro .we_in, dut.\u_bank0.g_map[3].u_map.u_macro .ce_in,
         dut.\u_bank0.g_map[2].u_map.u_macro .we_in, dut.\u_bank0.g_map[2].u_map.u_macro .ce_in,
         dut.\u_bank0.g_map[1].u_map.u_macro .we_in, dut.\u_bank0.g_map[1].u_map.u_macro .ce_in,
         dut.\u_bank0.g_map[0].u_map.u_macro .we_in, dut.\u_bank0.g_map[0].u_map.u_macro .ce_in}};

    function automatic logic [MACRO_PINS-1:0] group_bits(int group);
        if (group < BANKS)
            return MACRO_PINS'(lookup_index[group]);
        return sram_enables[group - BANKS];
    endfunction

    // SCAN OUTPUTS
    // Until the chains are stitched after synthesis, every one of the 40 scan_out bits reads 0 (the
    // interface specification, top ports). The width is the specification's, written here, not taken
    // from the RTL's package. A bit that reads X, Z or 1 at any falling clock edge from time 0 on
    // fails, whatever the resets do.
    localparam int SCAN_CHAINS = 40;
    int scan_cycles = 0;
    int scan_bad_cycles = 0;
    int scan_first_bad = -1;
    logic [SCAN_CHAINS-1:0] scan_bad;
    logic [SCAN_CHAINS-1:0] scan_ever_bad = '0;
    string scan_first_value;

    always @(negedge clk) begin
        for (int chain = 0; chain < SCAN_CHAINS; chain++)
            scan_bad[chain] = scan_out[chain] !== 1'b0;
        if (scan_bad != '0) begin
            scan_bad_cycles++;
            if (scan_first_bad < 0) begin
                scan_first_bad = scan_cycles;
                scan_first_value = $sformatf("%b", scan_out);
            end
        end
        scan_ever_bad = scan_ever_bad | scan_bad;
        scan_cycles++;
    end

    function automatic string scan_bits();
        string bits = "";
        for (int chain = SCAN_CHAINS - 1; chain >= 0; chain--)
            if (scan_ever_bad[chain])
                bits = {bits, bits == "" ? "" : " ", $sformatf("%0d", chain)};
        return bits;
    endfunction

    // RESET AND CHECK
    // Both resets are applied together from time 0, each for the given number of its own rising
    // clock edges, and released just after the last of them.
    int rst_cycles = 8;
    int lite_rst_cycles = 2;
    int x_cycles [CONTROLS];
    int first_x [CONTROLS];
    int group_x_cycles [GROUPS];
    int group_first_x [GROUPS];
    int group_first_pin [GROUPS];
    logic [MACRO_PINS-1:0] group_ever_x [GROUPS];

    initial begin
        void'($value$plusargs("rst_cycles=%d", rst_cycles));
        void'($value$plusargs("lite_rst_cycles=%d", lite_rst_cycles));
        idle = $test$plusargs("idle_data_x") ? 1'bx : 1'b0;
        rst_n = 1'b0;
        lite_rst_n = 1'b0;
        fork
            begin
                repeat (rst_cycles) @(posedge clk);
                #0.1 rst_n = 1'b1;
            end
            begin
                repeat (lite_rst_cycles) @(posedge lite_clk);
                #0.1 lite_rst_n = 1'b1;
            end
        join
    end

    initial begin
        int failed;
        logic [MACRO_PINS-1:0] bits;
        foreach (x_cycles[index]) begin
            x_cycles[index] = 0;
            first_x[index] = -1;
        end
        foreach (group_x_cycles[group]) begin
            group_x_cycles[group] = 0;
            group_first_x[group] = -1;
            group_ever_x[group] = '0;
        end
        wait (rst_n === 1'b1 && lite_rst_n === 1'b1);
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge clk);
            for (int index = 0; index < CONTROLS; index++)
                if ($isunknown(controls[index])) begin
                    x_cycles[index]++;
                    if (first_x[index] < 0)
                        first_x[index] = cycle;
                end
            for (int group = 0; group < GROUPS; group++) begin
                bits = group_bits(group);
                if ($isunknown(bits)) begin
                    group_x_cycles[group]++;
                    if (group_first_x[group] < 0)
                        group_first_x[group] = cycle;
                end
                for (int position = MACRO_PINS - 1; position >= 0; position--)
                    if ($isunknown(bits[position])) begin
                        if (group_first_x[group] == cycle)
                            group_first_pin[group] = position;
                        group_ever_x[group][position] = 1'b1;
                    end
            end
        end

        failed = 0;
        for (int index = 0; index < CONTROLS; index++)
            if (x_cycles[index] > 0) begin
                $display("FAIL %0s: X in %0d of %0d cycles after reset, first in cycle %0d",
                         control_name(index), x_cycles[index], CHECK_CYCLES, first_x[index]);
                failed++;
            end else begin
                $display("PASS %0s: known for %0d cycles after reset", control_name(index), CHECK_CYCLES);
            end
        for (int group = 0; group < GROUPS; group++)
            if (group_x_cycles[group] > 0) begin
                $display("FAIL %0s: X in %0d of %0d cycles after reset, first in cycle %0d on %0s, %0d of %0d pins X",
                         group_name(group), group_x_cycles[group], CHECK_CYCLES, group_first_x[group],
                         pin_name(group, group_first_pin[group]), $countones(group_ever_x[group]),
                         group < BANKS ? INDEX_BITS : MACRO_PINS);
                failed++;
            end else begin
                $display("PASS %0s: known for %0d cycles after reset", group_name(group), CHECK_CYCLES);
            end
        if (scan_cycles == 0) begin
            $display("FAIL scan_out: no clock cycle seen");
            failed++;
        end else if (scan_bad_cycles > 0) begin
            $display("FAIL scan_out: not 0 in %0d of %0d cycles from time 0, first in cycle %0d as %0s, on bits %0s",
                     scan_bad_cycles, scan_cycles, scan_first_bad, scan_first_value, scan_bits());
            failed++;
        end else begin
            $display("PASS scan_out: 0 on all %0d bits for %0d cycles from time 0", SCAN_CHAINS, scan_cycles);
        end
        $display("xcheck (rst_n %0d clk, lite_rst_n %0d lite_clk, idle data %b): %0d passed, %0d failed",
                 rst_cycles, lite_rst_cycles, idle, CONTROLS + GROUPS + 1 - failed, failed);
        $finish;
    end

endmodule
