Metal revision 1: REVISION and the DONE clear in the register unit bench

diff -ruN a/tb/unit/bvh_regs_tb.sv b/tb/unit/bvh_regs_tb.sv
--- a/tb/unit/bvh_regs_tb.sv
+++ b/tb/unit/bvh_regs_tb.sv
@@ -15,6 +15,9 @@
   localparam logic [7:0] ADDR_SPLIT_MAX  = 8'h14;
   localparam logic [7:0] ADDR_NODE_COUNT = 8'h18;
   localparam logic [7:0] ADDR_MBIST      = 8'h1C;
+  localparam logic [7:0] ADDR_REVISION   = 8'h20;
+
+  localparam logic [31:0] METAL_REVISION = 32'h0000_0001;
 
   localparam int BUSY       = 0;
   localparam int DONE       = 1;
@@ -313,11 +316,20 @@
     expect_reg(ADDR_STATUS, 32'd0, "STATUS after reset");
     expect_reg(ADDR_JOB_COUNT, 32'd0, "JOB_COUNT after reset");
     expect_reg(ADDR_MBIST, 32'd0, "MBIST after reset");
+    expect_reg(ADDR_REVISION, METAL_REVISION, "REVISION after reset");
+
+    // REVISION ignores writes
+    write_reg(ADDR_REVISION, 32'hFFFF_FFFF);
+    expect_reg(ADDR_REVISION, METAL_REVISION, "REVISION after a write of ones");
+    write_reg(ADDR_REVISION, ~METAL_REVISION);
+    expect_reg(ADDR_REVISION, METAL_REVISION, "REVISION after a write of its complement");
 
     // Unused addresses read 0 and ignore writes
-    write_reg(8'h20, 32'hFFFF_FFFF);
+    write_reg(8'h21, 32'hFFFF_FFFF);
+    write_reg(8'h24, 32'hFFFF_FFFF);
     write_reg(8'h0D, 32'hFFFF_FFFF);
-    expect_reg(8'h20, 32'd0, "unused address");
+    expect_reg(8'h21, 32'd0, "unaligned address beside REVISION");
+    expect_reg(8'h24, 32'd0, "unused address");
     expect_reg(8'h0D, 32'd0, "unaligned address");
     expect_reg(8'hFC, 32'd0, "last address");
     expect_reg(ADDR_JOB_COUNT, 32'd0, "JOB_COUNT after unaligned write");
@@ -623,6 +635,81 @@
     end
   endtask
 
+  // A write of 1 to DONE takes effect at edge A+1, and the job's last
+  // node is transferred offset edges after it
+  task automatic done_write_beside_job_done(int offset);
+    logic [31:0] expected;
+    write_reg(ADDR_CTRL, 32'd1);
+    expect_reg(ADDR_STATUS, 32'h0000_0211, $sformatf("job for the DONE write at offset %0d", offset));
+
+    reg_req   = 1'b1;
+    reg_write = 1'b1;
+    reg_addr  = ADDR_STATUS;
+    reg_wdata = 32'h0000_0002;
+    for (int edge_index = 0; edge_index < 3; edge_index++) begin
+      job_done = (edge_index == 1 + offset);
+      tick();
+      if (edge_index == 1 && !reg_ack) begin
+        flag($sformatf("DONE write at offset %0d: no acknowledge after A+1", offset));
+      end
+    end
+    job_done  = 1'b0;
+    reg_req   = 1'b0;
+    reg_write = 1'b0;
+    tick(2);
+
+    if (job_busy) begin
+      flag($sformatf("DONE write at offset %0d: busy after the last node", offset));
+    end
+    expected = 32'h0000_0210;
+    expected[DONE] = offset >= 0;
+    expect_reg(ADDR_STATUS, expected, $sformatf("DONE write with the last node at offset %0d", offset));
+  endtask
+
+  task automatic check_done_write();
+    expect_reg(ADDR_STATUS, 32'h0000_0202, "DONE and MBIST_DONE before the DONE writes");
+
+    // DONE set, and ERR_COUNT beside it from a refused START
+    write_reg(ADDR_JOB_COUNT, 32'd0);
+    write_reg(ADDR_CTRL, 32'd1);
+    expect_reg(ADDR_STATUS, 32'h0000_0212, "DONE and ERR_COUNT set");
+
+    // Writes without bit 1 leave DONE
+    write_reg(ADDR_STATUS, 32'h0000_0000);
+    expect_reg(ADDR_STATUS, 32'h0000_0212, "write of 0 with DONE set");
+    write_reg(ADDR_STATUS, 32'hFFFF_FFED);
+    expect_reg(ADDR_STATUS, 32'h0000_0212, "write of ones but bits 1 and 4 with DONE set");
+
+    // Write of 1 with DONE set and no job
+    write_reg(ADDR_STATUS, 32'h0000_0002);
+    expect_reg(ADDR_STATUS, 32'h0000_0210, "DONE cleared by a write of 1");
+    write_reg(ADDR_STATUS, 32'h0000_0002);
+    expect_reg(ADDR_STATUS, 32'h0000_0210, "second write of 1 to DONE");
+
+    // Write of 1 while a job is busy: DONE still rises at its last node
+    write_reg(ADDR_JOB_COUNT, 32'd4);
+    write_reg(ADDR_CTRL, 32'd1);
+    expect_reg(ADDR_STATUS, 32'h0000_0211, "job after the DONE clear");
+    write_reg(ADDR_STATUS, 32'h0000_0002);
+    expect_reg(ADDR_STATUS, 32'h0000_0211, "write of 1 to DONE while busy");
+    pulse(job_done);
+    expect_reg(ADDR_STATUS, 32'h0000_0212, "DONE after a write of 1 during the job");
+
+    // DONE rising at the write's edge wins over the clear
+    for (int offset = -1; offset <= 1; offset++) begin
+      done_write_beside_job_done(offset);
+    end
+
+    // DONE and every error flag cleared by one write
+    write_reg(ADDR_CTRL, 32'd1);
+    write_reg(ADDR_CTRL, 32'd1);
+    pulse(key_error);
+    pulse(job_done);
+    expect_reg(ADDR_STATUS, 32'h0000_0272, "DONE and three error flags set");
+    write_reg(ADDR_STATUS, 32'h0000_0072);
+    expect_reg(ADDR_STATUS, 32'h0000_0200, "DONE and error flags cleared together");
+  endtask
+
   // Reset with the access's request edge A at offset from E0
   task automatic reset_in_access(int offset, logic write);
     int acks;
@@ -721,6 +808,7 @@
     check_handshake();
     check_jobs();
     check_memory_test();
+    check_done_write();
     check_reset();
 
     if (errors == 0) begin
