--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -113,6 +113,77 @@
         log_bready, log_wvalid, log_awvalid,
         out_result_valid, out_req_ready, in_verdict_valid, in_req_ready};
 
+    // BANK PINS AND SRAM ENABLES
+    // The names are those of the flattened Verilog from rtl_verilog.tcl. Bit 2m of a bank's enables
+    // is ce_in of mapping macro m and bit 2m + 1 its we_in, with the bitmap macro as macro 8.
+    localparam int BANKS = 4;
+    localparam int INDEX_BITS = 13;
+    localparam int MACRO_PINS = 18;
+    localparam int GROUPS = 2 * BANKS;
+
+    function automatic string group_name(int group);
+        if (group < BANKS)
+            return $sformatf("u_bank%0d.lookup_index", group);
+        return $sformatf("u_bank%0d SRAM enables", group - BANKS);
+    endfunction
+
+    function automatic string pin_name(int group, int position);
+        string pin = position % 2 ? "we_in" : "ce_in";
+        if (group < BANKS)
+            return $sformatf("bit %0d", position);
+        if (position / 2 == 8)
+            return {"u_bitmap.u_macro.", pin};
+        return $sformatf("g_map[%0d].u_map.u_macro.%0s", position / 2, pin);
+    endfunction
+
+    wire [BANKS-1:0][INDEX_BITS-1:0] lookup_index = {
+        dut.\u_bank3.lookup_index , dut.\u_bank2.lookup_index ,
+        dut.\u_bank1.lookup_index , dut.\u_bank0.lookup_index };
+
+    wire [BANKS-1:0][MACRO_PINS-1:0] sram_enables = {
+        {dut.\u_bank3.u_bitmap.u_macro .we_in, dut.\u_bank3.u_bitmap.u_macro .ce_in,
+         dut.\u_bank3.g_map[7].u_map.u_macro .we_in, dut.\u_bank3.g_map[7].u_map.u_macro .ce_in,
+         dut.\u_bank3.g_map[6].u_map.u_macro .we_in, dut.\u_bank3.g_map[6].u_map.u_macro .ce_in,
+         dut.\u_bank3.g_map[5].u_map.u_macro .we_in, dut.\u_bank3.g_map[5].u_map.u_macro .ce_in,
+         dut.\u_bank3.g_map[4].u_map.u_macro .we_in, dut.\u_bank3.g_map[4].u_map.u_macro .ce_in,
+         dut.\u_bank3.g_map[3].u_map.u_macro .we_in, dut.\u_bank3.g_map[3].u_map.u_macro .ce_in,
+         dut.\u_bank3.g_map[2].u_map.u_macro .we_in, dut.\u_bank3.g_map[2].u_map.u_macro .ce_in,
+         dut.\u_bank3.g_map[1].u_map.u_macro .we_in, dut.\u_bank3.g_map[1].u_map.u_macro .ce_in,
+         dut.\u_bank3.g_map[0].u_map.u_macro .we_in, dut.\u_bank3.g_map[0].u_map.u_macro .ce_in},
+        {dut.\u_bank2.u_bitmap.u_macro .we_in, dut.\u_bank2.u_bitmap.u_macro .ce_in,
+         dut.\u_bank2.g_map[7].u_map.u_macro .we_in, dut.\u_bank2.g_map[7].u_map.u_macro .ce_in,
+         dut.\u_bank2.g_map[6].u_map.u_macro .we_in, dut.\u_bank2.g_map[6].u_map.u_macro .ce_in,
+         dut.\u_bank2.g_map[5].u_map.u_macro .we_in, dut.\u_bank2.g_map[5].u_map.u_macro .ce_in,
+         dut.\u_bank2.g_map[4].u_map.u_macro .we_in, dut.\u_bank2.g_map[4].u_map.u_macro .ce_in,
+         dut.\u_bank2.g_map[3].u_map.u_macro .we_in, dut.\u_bank2.g_map[3].u_map.u_macro .ce_in,
+         dut.\u_bank2.g_map[2].u_map.u_macro .we_in, dut.\u_bank2.g_map[2].u_map.u_macro .ce_in,
+         dut.\u_bank2.g_map[1].u_map.u_macro .we_in, dut.\u_bank2.g_map[1].u_map.u_macro .ce_in,
+         dut.\u_bank2.g_map[0].u_map.u_macro .we_in, dut.\u_bank2.g_map[0].u_map.u_macro .ce_in},
+        {dut.\u_bank1.u_bitmap.u_macro .we_in, dut.\u_bank1.u_bitmap.u_macro .ce_in,
+         dut.\u_bank1.g_map[7].u_map.u_macro .we_in, dut.\u_bank1.g_map[7].u_map.u_macro .ce_in,
+         dut.\u_bank1.g_map[6].u_map.u_macro .we_in, dut.\u_bank1.g_map[6].u_map.u_macro .ce_in,
+         dut.\u_bank1.g_map[5].u_map.u_macro .we_in, dut.\u_bank1.g_map[5].u_map.u_macro .ce_in,
+         dut.\u_bank1.g_map[4].u_map.u_macro .we_in, dut.\u_bank1.g_map[4].u_map.u_macro .ce_in,
+         dut.\u_bank1.g_map[3].u_map.u_macro .we_in, dut.\u_bank1.g_map[3].u_map.u_macro .ce_in,
+         dut.\u_bank1.g_map[2].u_map.u_macro .we_in, dut.\u_bank1.g_map[2].u_map.u_macro .ce_in,
+         dut.\u_bank1.g_map[1].u_map.u_macro .we_in, dut.\u_bank1.g_map[1].u_map.u_macro .ce_in,
+         dut.\u_bank1.g_map[0].u_map.u_macro .we_in, dut.\u_bank1.g_map[0].u_map.u_macro .ce_in},
+        {dut.\u_bank0.u_bitmap.u_macro .we_in, dut.\u_bank0.u_bitmap.u_macro .ce_in,
+         dut.\u_bank0.g_map[7].u_map.u_macro .we_in, dut.\u_bank0.g_map[7].u_map.u_macro .ce_in,
+         dut.\u_bank0.g_map[6].u_map.u_macro .we_in, dut.\u_bank0.g_map[6].u_map.u_macro .ce_in,
+         dut.\u_bank0.g_map[5].u_map.u_macro .we_in, dut.\u_bank0.g_map[5].u_map.u_macro .ce_in,
+         dut.\u_bank0.g_map[4].u_map.u_macro .we_in, dut.\u_bank0.g_map[4].u_map.u_macro .ce_in,
+         dut.\u_bank0.g_map[3].u_map.u_macro .we_in, dut.\u_bank0.g_map[3].u_map.u_macro .ce_in,
+         dut.\u_bank0.g_map[2].u_map.u_macro .we_in, dut.\u_bank0.g_map[2].u_map.u_macro .ce_in,
+         dut.\u_bank0.g_map[1].u_map.u_macro .we_in, dut.\u_bank0.g_map[1].u_map.u_macro .ce_in,
+         dut.\u_bank0.g_map[0].u_map.u_macro .we_in, dut.\u_bank0.g_map[0].u_map.u_macro .ce_in}};
+
+    function automatic logic [MACRO_PINS-1:0] group_bits(int group);
+        if (group < BANKS)
+            return MACRO_PINS'(lookup_index[group]);
+        return sram_enables[group - BANKS];
+    endfunction
+
     // RESET AND CHECK
     // Both resets are applied together from time 0, each for the given number of its own rising
     // clock edges, and released just after the last of them.
@@ -120,6 +191,10 @@
     int lite_rst_cycles = 2;
     int x_cycles [CONTROLS];
     int first_x [CONTROLS];
+    int group_x_cycles [GROUPS];
+    int group_first_x [GROUPS];
+    int group_first_pin [GROUPS];
+    logic [MACRO_PINS-1:0] group_ever_x [GROUPS];
 
     initial begin
         void'($value$plusargs("rst_cycles=%d", rst_cycles));
@@ -141,10 +216,16 @@
 
     initial begin
         int failed;
+        logic [MACRO_PINS-1:0] bits;
         foreach (x_cycles[index]) begin
             x_cycles[index] = 0;
             first_x[index] = -1;
         end
+        foreach (group_x_cycles[group]) begin
+            group_x_cycles[group] = 0;
+            group_first_x[group] = -1;
+            group_ever_x[group] = '0;
+        end
         wait (rst_n === 1'b1 && lite_rst_n === 1'b1);
         for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
             @(negedge clk);
@@ -154,6 +235,20 @@
                     if (first_x[index] < 0)
                         first_x[index] = cycle;
                 end
+            for (int group = 0; group < GROUPS; group++) begin
+                bits = group_bits(group);
+                if ($isunknown(bits)) begin
+                    group_x_cycles[group]++;
+                    if (group_first_x[group] < 0)
+                        group_first_x[group] = cycle;
+                end
+                for (int position = MACRO_PINS - 1; position >= 0; position--)
+                    if ($isunknown(bits[position])) begin
+                        if (group_first_x[group] == cycle)
+                            group_first_pin[group] = position;
+                        group_ever_x[group][position] = 1'b1;
+                    end
+            end
         end
 
         failed = 0;
@@ -165,8 +260,18 @@
             end else begin
                 $display("PASS %0s: known for %0d cycles after reset", control_name(index), CHECK_CYCLES);
             end
+        for (int group = 0; group < GROUPS; group++)
+            if (group_x_cycles[group] > 0) begin
+                $display("FAIL %0s: X in %0d of %0d cycles after reset, first in cycle %0d on %0s, %0d of %0d pins X",
+                         group_name(group), group_x_cycles[group], CHECK_CYCLES, group_first_x[group],
+                         pin_name(group, group_first_pin[group]), $countones(group_ever_x[group]),
+                         group < BANKS ? INDEX_BITS : MACRO_PINS);
+                failed++;
+            end else begin
+                $display("PASS %0s: known for %0d cycles after reset", group_name(group), CHECK_CYCLES);
+            end
         $display("xcheck (rst_n %0d clk, lite_rst_n %0d lite_clk, idle data %b): %0d passed, %0d failed",
-                 rst_cycles, lite_rst_cycles, idle, CONTROLS - failed, failed);
+                 rst_cycles, lite_rst_cycles, idle, CONTROLS + GROUPS - failed, failed);
         $finish;
     end
 
