diff -ruN a/rtl/bvh_regs.sv b/rtl/bvh_regs.sv
--- a/rtl/bvh_regs.sv
+++ b/rtl/bvh_regs.sv
@@ -66,7 +66,7 @@
   localparam logic [11:0] MAX_COUNT = 12'd2048;
 
   // Metal revision of the layout
-  localparam logic [3:0] REVISION_VALUE = 4'd0;
+  localparam logic [3:0] REVISION_VALUE = 4'd1;
 
   // ------------------------------------------------------------------
   // Port input registers
@@ -169,6 +169,8 @@
       end else if (job_done) begin
         job_busy      <= 1'b0;
         job_done_flag <= 1'b1;
+      end else if (write_status && wdata_q[1]) begin
+        job_done_flag <= 1'b0;
       end
     end
   end
