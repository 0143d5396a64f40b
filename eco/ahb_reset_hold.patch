AHB reset hold: a hold that a stall started adds wait states only while fab_rst is low; bench case of a reset that falls again after a pulse

diff --git a/rtl/mvv_regs.sv b/rtl/mvv_regs.sv
index 5f8b258..03a7315 100644
--- a/rtl/mvv_regs.sv
+++ b/rtl/mvv_regs.sv
@@ -66,6 +66,7 @@ module mvv_regs (
   logic        hresp_q;
   logic        held_q;
   logic        held_late_q;
+  logic        stall_hold_q;
   logic        held_write_q;
   logic        held_good_q;
   logic        taken_q;
@@ -88,11 +89,15 @@ module mvv_regs (
   // first edge, in the transfer's data phase: the transfer is then stalled and held in the same
   // way. The hold lapses after two edges, so a transfer started during the reset itself, where
   // the master must drive IDLE, is not taken.
+  // A stall cannot tell a pulse from a reset that goes on, so a hold that a stall started
+  // (stall_hold_q) adds wait states only while fab_rst is low. Inside a longer reset
+  // ahb_hreadyout is then high from the fourth edge after ahb_hresetn falls.
   logic       transfer_taken;
   logic       access_mapped;
   logic       address_good;
   logic       held;
   logic       stalled;
+  logic       hold_wait;
   logic       keep_phase;
   logic       phase_taken;
   logic       phase_write;
@@ -104,6 +109,7 @@ module mvv_regs (
   assign address_good = access_mapped & (ahb_hsize == 3'b010);
   assign held = held_q | held_late_q;
   assign stalled = fab_rst & taken_q;
+  assign hold_wait = held & ~(stall_hold_q & fab_rst);
   assign keep_phase = held | stalled;
   assign phase_taken = held | transfer_taken;
   assign phase_write = held ? held_write_q : ahb_hwrite;
@@ -177,6 +183,9 @@ module mvv_regs (
   always_ff @(posedge bus_clk) begin
     held_q <= fab_rst & (transfer_taken | taken_q) & ~held;
     held_late_q <= fab_rst & held_q;
+    if (!held) begin
+      stall_hold_q <= taken_q;
+    end
     if (!keep_phase) begin
       held_write_q <= ahb_hwrite & transfer_taken;
       held_good_q <= transfer_taken & address_good;
@@ -257,7 +266,7 @@ module mvv_regs (
 
   // Outputs close at once on reset, before the flops have taken it
   assign ahb_hrdata = (read_q & ~fab_rst) ? read_value : 32'd0;
-  assign ahb_hreadyout = (hreadyout_q | fab_rst) & ~held & ~stalled;
+  assign ahb_hreadyout = (hreadyout_q | fab_rst) & ~hold_wait & ~stalled;
   assign ahb_hresp = hresp_q & ~fab_rst;
 
 endmodule
diff --git a/tb/mvv_tb.sv b/tb/mvv_tb.sv
index 2e672cb..ae10ad6 100644
--- a/tb/mvv_tb.sv
+++ b/tb/mvv_tb.sv
@@ -111,6 +111,13 @@ module mvv_tb;
   real pulse_fall_ns = 0.0;
   real pulse_rise_ns = 0.0;
 
+  // second fall right after the edge that follows a pulse
+  int second_low_edges = 0;
+  real second_fall_ns = 0.0;
+  real second_rise_ns = 0.0;
+  logic second_low_active = 1'b0;
+  longint second_fall_cycle = -1000;
+
   mvv dut (
     .core_clk(core_clk),
     .core_rst_n(core_rst_n),
@@ -2197,6 +2204,82 @@ module mvv_tb;
       wait_core_ready("defaults after fabric reset pulses");
       send_raster(24);
       wait_drained("defaults after fabric reset pulses");
+      reset_after_pulse_access();
+    endtask
+
+    // ahb_hresetn is low only at fab_clk edge N+1, a write of PER_THRESH or a read of ID has its
+    // address phase on N+2, and the pin falls again just after N+2 for 8 to 12 edges. The master
+    // gives the access up and drives IDLE. The slave may hold it up to edge N+5, and from N+6 on
+    // hreadyout must be high with OKAY for as long as the pin is low.
+    static task reset_after_pulse_access();
+      logic write;
+      logic [31:0] value;
+      logic [31:0] status;
+      longint pulse_cycle;
+      string access;
+      string where;
+
+      for (int round = 0; round < 4; round++) begin
+        write = (round % 2 == 0);
+        value = 32'(64 + 1000 * round + $urandom_range(899));
+        keep_feeding = 1'b1;
+        wait_surfaces(2, 2000, "second fabric reset traffic");
+
+        // live registers and CONFIG_ERR away from their reset values
+        write_live(config_from_fields(3000 + round, 2000 + round, 90, 150, 48 + round, 20));
+        reg_write(REG_GEOMETRY, 32'h0);
+        config_error_model = 1'b1;
+
+        // pulse, then the second fall
+        @(negedge fab_clk);
+        pulse_fall_ns = (10 + 490 * round + $urandom_range(460)) / 1000.0;
+        pulse_rise_ns = (10 + $urandom_range(880)) / 1000.0;
+        second_fall_ns = (10 + 490 * (3 - round) + $urandom_range(460)) / 1000.0;
+        second_rise_ns = (10 + $urandom_range(880)) / 1000.0;
+        second_low_edges = 8 + round + $urandom_range(1);
+        pulse_request = 1'b1;
+        repeat (2) @(posedge fab_clk);
+        pulse_cycle = fab_cycle;
+        model_fab_reset_fall();
+
+        // address phase on N+2, abandoned after it
+        bfm_hsel = 1'b1;
+        bfm_htrans = 2'b10;
+        bfm_haddr = write ? REG_PER_THRESH : REG_ID;
+        bfm_hwrite = write;
+        bfm_hsize = 3'd2;
+        @(posedge fab_clk);
+        bfm_hsel = 1'b0;
+        bfm_htrans = 2'b00;
+        bfm_hwrite = 1'b0;
+        bfm_hwdata = write ? value : 32'h0;
+
+        while (pulse_request)
+          @(posedge fab_clk);
+        model_fab_reset_release();
+
+        access = "read of ID";
+        if (write)
+          access = "write of PER_THRESH";
+        where = $sformatf("%s on N+2 and a second fabric reset of %0d edges (fall %0.3f ns after N, rise %0.3f ns after N+1, fall %0.3f ns after N+2)",
+                          access, second_low_edges, pulse_fall_ns, pulse_rise_ns, second_fall_ns);
+        if (fab_reset_fall_cycle != pulse_cycle || fab_reset_release_cycle != pulse_cycle + 1 ||
+            second_fall_cycle != pulse_cycle + 2)
+          fail($sformatf("%s: ahb_hresetn fell in fab cycle %0d, rose in %0d and fell again in %0d, expected %0d, %0d and %0d",
+                         where, fab_reset_fall_cycle, fab_reset_release_cycle, second_fall_cycle,
+                         pulse_cycle, pulse_cycle + 1, pulse_cycle + 2));
+        second_low_edges = 0;
+
+        // reset values, status and count afterwards
+        expect_live_registers(where);
+        read_status(status);
+        if (!status[STATUS_CORE_READY])
+          fail("CORE_READY low after a second fabric reset");
+        keep_feeding = 1'b0;
+        wait_drained("after a second fabric reset");
+        expect_sticky("after a second fabric reset");
+        expect_vector_count("after a second fabric reset");
+      end
     endtask
 
     // ------------------------------------------------------------------
@@ -2905,7 +2988,10 @@ module mvv_tb;
     end
   end
 
-  // A pulse falls after the next fab_clk edge and rises after the one that follows it.
+  // A pulse falls after the next fab_clk edge and rises after the one that follows it. With
+  // second_low_edges set, the pin falls again after the next edge and that many edges sample it
+  // low. The second fall stays out of fab_reset_active, whose port check starts on the third
+  // edge, because there the slave may still hold the access that began after the pulse.
   initial begin
     forever begin
       @(posedge fab_clk);
@@ -2919,6 +3005,17 @@ module mvv_tb;
         ahb_hresetn = 1'b1;
         fab_reset_active = 1'b0;
         fab_reset_release_cycle = fab_cycle;
+        if (second_low_edges > 0) begin
+          @(posedge fab_clk);
+          #(second_fall_ns);
+          ahb_hresetn = 1'b0;
+          second_low_active = 1'b1;
+          second_fall_cycle = fab_cycle;
+          repeat (second_low_edges) @(posedge fab_clk);
+          #(second_rise_ns);
+          ahb_hresetn = 1'b1;
+          second_low_active = 1'b0;
+        end
         pulse_request = 1'b0;
       end
     end
@@ -2957,6 +3054,14 @@ module mvv_tb;
         steps::fail($sformatf("AHB outputs during fabric reset: hreadyout %b hresp %b hrdata %h",
                               ahb_hreadyout, ahb_hresp, ahb_hrdata));
 
+  // fabric reset falling again after a pulse
+  always @(posedge fab_clk)
+    if (second_low_active && fab_cycle >= second_fall_cycle + 3)
+      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+        steps::fail($sformatf("hreadyout %b hresp %b on fab_clk edge %0d after ahb_hresetn fell again (edge N+%0d of the pulse), with the pin still low",
+                              ahb_hreadyout, ahb_hresp, fab_cycle - second_fall_cycle + 1,
+                              fab_cycle - second_fall_cycle + 3));
+
   // ------------------------------------------------------------------
   // surface port driver and monitor
 
