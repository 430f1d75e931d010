diff --git a/rtl/apg_cmp.sv b/rtl/apg_cmp.sv
index 87d5961..d1317c3 100644
--- a/rtl/apg_cmp.sv
+++ b/rtl/apg_cmp.sv
@@ -2,7 +2,7 @@
 // Every cycle the delay line (two 32x46 register files) takes the expected word, mask, compare flag and record
 // context of the vector leaving the formatter, and gives them back cmp_delay cycles later, in the cycle in which
 // the PHY input register holds that vector's read data. The masked compare is reduced per DUT and registered. The
-// enabled DUTs make the fail condition and the fail record; the counters and DUT_FAILED see every DUT.
+// enabled DUTs make the fail condition, the fail record and the fail counts; DUT_FAILED sees every DUT.
 module apg_cmp
   import apg_pkg::*;
 (
@@ -69,6 +69,7 @@ module apg_cmp
   logic [DUTS-1:0]     dut_mismatch;
   logic [DUTS-1:0]     dut_fail;
   logic [DUTS-1:0]     dut_fail_q;
+  logic [DUTS-1:0]     dut_count_q;
   logic                fail_any_q;
   logic                cmp_q;
 
@@ -160,10 +161,12 @@ module apg_cmp
     if (!rst_n) begin
       fail_any_q <= 1'b0;
       dut_fail_q <= '0;
+      dut_count_q <= '0;
       cmp_q <= 1'b0;
     end else begin
       fail_any_q <= |(dut_fail & dut_en);
       dut_fail_q <= dut_fail;
+      dut_count_q <= dut_fail & dut_en;
       cmp_q <= cmp_now;
     end
   end
@@ -184,12 +187,12 @@ module apg_cmp
     end
   end
 
-  // Fail counters, every DUT, one edge after the reduce register
+  // Fail counters, enabled DUTs, one edge after the reduce register
   for (genvar dut = 0; dut < DUTS; dut++) begin : g_count
     always_ff @(posedge clk) begin
       if (!rst_n || fail_count_clr[dut]) begin
         fail_count[dut] <= '0;
-      end else if (dut_fail_q[dut] && !(&fail_count[dut])) begin
+      end else if (dut_count_q[dut] && !(&fail_count[dut])) begin
         fail_count[dut] <= fail_count[dut] + 1'b1;
       end
     end
diff --git a/rtl/apg_pkg.sv b/rtl/apg_pkg.sv
index ac3d9d8..079d185 100644
--- a/rtl/apg_pkg.sv
+++ b/rtl/apg_pkg.sv
@@ -168,6 +168,7 @@ package apg_pkg;
   localparam logic [15:0] GREG_SLICE_STATUS = 16'h0007;
 
   localparam logic [31:0] SLICE_ID_CODE = 32'hA9C5_0000;
-  localparam logic [31:0] SPINE_ID_CODE = 32'hA9C5_1000;
+  // bits 11:8 hold the metal revision
+  localparam logic [31:0] SPINE_ID_CODE = 32'hA9C5_1100;
 
 endpackage
