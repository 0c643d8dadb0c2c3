Metal revision 1: DONE cleared by a write of 1 and REVISION at 0x20 in the bench

--- a/tb/kenitra_bvh_tb.sv
+++ b/tb/kenitra_bvh_tb.sv
@@ -20,6 +20,9 @@
   localparam logic [7:0] ADDR_SPLIT_MAX  = 8'h14;
   localparam logic [7:0] ADDR_NODE_COUNT = 8'h18;
   localparam logic [7:0] ADDR_MBIST      = 8'h1C;
+  localparam logic [7:0] ADDR_REVISION   = 8'h20;
+
+  localparam logic [31:0] METAL_REVISION = 32'h0000_0001;
 
   localparam int STATUS_BUSY       = 0;
   localparam int STATUS_DONE       = 1;
@@ -182,6 +185,7 @@
   logic [255:0] case_word [CASE_WORDS];
   logic [255:0] file_word [CASE_WORDS];
   string        case_name;
+  string        case_dir = "tests/cases";
   int           case_records;
   int           case_beats;
   int           case_nodes;
@@ -194,7 +198,7 @@
     string path;
     int    handle;
     int    words;
-    path   = {"tests/cases/", name, ".memh"};
+    path   = {case_dir, "/", name, ".memh"};
     handle = $fopen(path, "r");
     if (handle == 0) begin
       fail({"case file missing: ", path});
@@ -832,12 +836,18 @@
   int out_stall_longest;
   int out_stall_left;
   bit out_hold;
+  bit out_hold_last;
+  int out_release_edge;
 
+  // With out_hold_last the beat with the last-node flag waits until it
+  // transfers at out_release_edge.
   always @(negedge clk) begin
     if (cycle == 0) begin
       // before the first rising edge
     end else if (out_hold) begin
       out_ready = 1'b0;
+    end else if (out_hold_last && out_valid && out_data[FLAG_BIT]) begin
+      out_ready = cycle + 1 == out_release_edge;
     end else if (out_stall_left > 0) begin
       out_ready      = 1'b0;
       out_stall_left = out_stall_left - 1;
@@ -900,6 +910,8 @@
       last_node_edge = e;
       job_out_open   = 1'b0;
       job_done       = 1'b1;
+      exp_busy       = 1'b0;
+      exp_done       = 1'b1;
     end
   endtask
 
@@ -1014,6 +1026,11 @@
       end
     end else begin
       if (cycle == last_request_edge + 1) begin
+        // DONE rising at the write's edge wins over the clear
+        if (access_write && access_addr == ADDR_STATUS && access_wdata[STATUS_DONE] &&
+            last_node_edge != last_request_edge + 1) begin
+          exp_done = 1'b0;
+        end
         access_rdata = reg_rdata;
         if (access_check && (reg_rdata & access_mask) != (access_expected & access_mask)) begin
           fail($sformatf("%s: register %h reads %h, expected %h (mask %h)",
@@ -1102,8 +1119,6 @@
   task automatic check_job_end();
     logic [31:0] value;
     int          cycles;
-    exp_busy = 1'b0;
-    exp_done = 1'b1;
     foreach (leaf_owed[id]) begin
       if (leaf_owed[id] != 0) begin
         fail($sformatf("case %s: primitive %0d has no leaf", case_name, id));
@@ -1301,7 +1316,7 @@
     logic [31:0] value;
     int          a;
     int          lanes;
-    logic [7:0]  unmapped [] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h07, 8'h0D, 8'h13, 8'h1F, 8'h20, 8'h24,
+    logic [7:0]  unmapped [] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h07, 8'h0D, 8'h13, 8'h1F, 8'h21, 8'h24,
                                  8'h3C, 8'h40, 8'h44, 8'h48, 8'h80, 8'h84, 8'h88, 8'h8C, 8'hC4, 8'hFC};
     begin_test(3000);
 
@@ -1319,6 +1334,7 @@
     expect_register(ADDR_SPLIT_MAX, '0, '1, "SPLIT_MAX after reset");
     expect_register(ADDR_NODE_COUNT, '0, '1, "NODE_COUNT after reset");
     expect_register(ADDR_MBIST, '0, '1, "MBIST after reset");
+    expect_register(ADDR_REVISION, METAL_REVISION, '1, "REVISION after reset");
 
     // JOB_COUNT keeps bits 11:0
     reg_write_value(ADDR_JOB_COUNT, 32'hFFFF_F123);
@@ -1341,12 +1357,17 @@
     reg_write_value(ADDR_SPLIT_MAX, 32'hFFFF_FFFF);
     reg_write_value(ADDR_NODE_COUNT, 32'hFFFF_FFFF);
     reg_write_value(ADDR_MBIST, 32'hFFFF_FFFF);
+    reg_write_value(ADDR_REVISION, ~METAL_REVISION);
+    expect_register(ADDR_REVISION, METAL_REVISION, '1, "REVISION after writing its complement");
+    reg_write_value(ADDR_REVISION, 32'h0);
     reg_write_value(ADDR_STATUS, 32'hFFFF_FFFF);
     expect_register(ADDR_ID, {24'h4B4201, 8'(lanes)}, '1, "ID after write");
     expect_register(ADDR_JOB_CYCLES, '0, '1, "JOB_CYCLES after write");
     expect_register(ADDR_SPLIT_MAX, '0, '1, "SPLIT_MAX after write");
     expect_register(ADDR_NODE_COUNT, '0, '1, "NODE_COUNT after write");
     expect_register(ADDR_MBIST, '0, '1, "MBIST after write");
+    expect_register(ADDR_REVISION, METAL_REVISION, '1, "REVISION after write");
+    expect_register(ADDR_JOB_COUNT, 32'h0000_0ABC, '1, "JOB_COUNT after read-only writes");
     expect_status("STATUS after writing ones");
 
     // CTRL with bit 0 clear starts nothing
@@ -1469,6 +1490,123 @@
     print_split_figure();
   endtask
 
+  // Holds the last node and releases it at the given offset from the
+  // edge at which a write of 1 to DONE takes effect
+  task automatic done_write_at_last_node(input int offset);
+    int          deadline;
+    int          write_edge;
+    bit          expected_done;
+    load_case("n20");
+    out_hold_last    = 1'b1;
+    out_release_edge = NEVER;
+    start_job();
+    deadline = cycle + job_limit();
+    while (!(out_valid && out_data[FLAG_BIT]) && cycle < deadline) begin
+      @(negedge clk);
+    end
+    if (!(out_valid && out_data[FLAG_BIT]) || out_taken != case_nodes - 1) begin
+      fail($sformatf("last node not offered and held (%0d of %0d nodes)", out_taken, case_nodes));
+      finish_run();
+    end
+
+    // The request rises at the next falling edge, so the write takes
+    // effect three edges on. An offset below -1 would fall on the edge
+    // that the output driver may already have decided in this cycle.
+    out_release_edge = cycle + 3 + offset;
+    reg_write_value(ADDR_STATUS, 32'h0000_0002);
+    write_edge = last_request_edge + 1;
+    if (last_node_edge != write_edge + offset) begin
+      fail($sformatf("write at edge %0d, last node at %0d, planned offset %0d", write_edge, last_node_edge, offset));
+    end
+    expected_done = offset >= 0;
+    if (exp_done != expected_done) begin
+      fail($sformatf("bench expects DONE %b with the last node at offset %0d", exp_done, offset));
+    end
+    expect_status($sformatf("write of 1 to DONE, last node at offset %0d from its edge", offset));
+    $display("[%0d] DONE write at edge %0d, last node at edge %0d, DONE %b", cycle, write_edge, last_node_edge, expected_done);
+    out_hold_last = 1'b0;
+    check_job_end();
+  endtask
+
+  // Writes of 1 to DONE: with DONE set, while a job is armed or running,
+  // and at the edges around the last node
+  task automatic test_done_write();
+    int start_edge;
+    int done_edge;
+    int deadline;
+    mbist_allowed = 1'b1;
+    begin_test(12000);
+
+    // MBIST_DONE stays set behind every check below
+    raise_mbist_start(start_edge);
+    exp_mbist_busy = 1'b1;
+    drop_mbist_start();
+    wait_mbist_done(start_edge, done_edge);
+    check_mbist_result(1'b0, 0, 0, "memory test before the jobs");
+
+    // DONE set, and ERR_COUNT beside it from a rejected START
+    run_case("n20");
+    reg_write_value(ADDR_JOB_COUNT, 32'd0);
+    reg_write_value(ADDR_CTRL, 32'h1);
+    exp_errors[0] = 1'b1;
+    exp_job_count = 12'd0;
+    expect_status("DONE and ERR_COUNT set");
+
+    // Writes without bit 1 leave DONE
+    reg_write_value(ADDR_STATUS, 32'h0000_0000);
+    expect_status("write of 0 with DONE set");
+    reg_write_value(ADDR_STATUS, 32'hFFFF_FFCD);
+    expect_status("write of ones but bits 1, 4 and 5 with DONE set");
+
+    // Write of 1 with no job running
+    reg_write_value(ADDR_STATUS, 32'h0000_0002);
+    if (exp_done) begin
+      fail("bench still expects DONE after a write of 1");
+    end
+    expect_status("DONE cleared by a write of 1, ERR_COUNT kept");
+    reg_write_value(ADDR_STATUS, 32'h0000_0002);
+    expect_status("second write of 1 to DONE");
+
+    // START clears DONE, and a write of 1 while the job is armed or
+    // running does nothing
+    run_case("n20");
+    expect_status("DONE set again beside ERR_COUNT");
+    load_case("n100");
+    in_hold  = 1'b1;
+    out_hold = 1'b1;
+    start_job();
+    expect_status("START after a finished job");
+    reg_write_value(ADDR_STATUS, 32'h0000_0002);
+    expect_status("write of 1 to DONE while armed");
+    reg_write_value(ADDR_CTRL, 32'h1);
+    exp_errors[1] = 1'b1;
+    expect_status("START while armed");
+    in_hold  = 1'b0;
+    deadline = cycle + job_limit();
+    while (in_taken < case_beats && cycle < deadline) begin
+      @(negedge clk);
+    end
+    reg_write_value(ADDR_STATUS, 32'h0000_0002);
+    expect_status("write of 1 to DONE while running");
+    if (in_taken != case_beats || out_taken != 0 || job_done) begin
+      fail($sformatf("job not held while DONE was written (%0d of %0d beats, %0d nodes)", in_taken, case_beats, out_taken));
+    end
+    out_hold = 1'b0;
+    wait_job(job_limit());
+    check_job_end();
+
+    // DONE, ERR_COUNT and ERR_BUSY cleared by one write
+    reg_write_value(ADDR_STATUS, 32'h0000_0032);
+    exp_errors = '0;
+    expect_status("DONE and two error flags cleared together");
+
+    // DONE rises at the last node whatever a write does at that edge
+    for (int offset = -1; offset <= 1; offset++) begin
+      done_write_at_last_node(offset);
+    end
+    print_split_figure();
+  endtask
+
   // Long stalls on both streams; split decisions still within 40 cycles.
   // The second job holds its output until every queue behind the staging
   // buffer is full while binned splits are still running.
@@ -1800,7 +1938,7 @@
     int    depth;
     int    handle;
     int    first;
-    path   = "tests/cases/bist_map.txt";
+    path   = {case_dir, "/bist_map.txt"};
     handle = $fopen(path, "r");
     if (handle == 0) begin
       fail({"map table missing: ", path});
@@ -2420,7 +2558,8 @@
 
   bit    test_go;
   bit    test_known;
-  string test_names [] = '{"workload", "small", "equal", "order", "regs", "stall", "reset", "mbist", "mbist_fault", "uniform", "generated"};
+  string test_names [] = '{"workload", "small", "equal", "order", "regs", "stall", "reset", "mbist", "mbist_fault", "uniform", "generated",
+                           "done_write"};
 
   initial begin
     int unsigned seed;
@@ -2429,6 +2568,9 @@
     watchdog_cycles   = 1000;
     seed              = 1;
     void'($value$plusargs("seed=%d", seed));
+
+    // The ECO's copy of the sources holds its own cases
+    void'($value$plusargs("cases=%s", case_dir));
     random_state      = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
     if (random_state == 0) begin
       random_state = 1;
@@ -2460,6 +2602,8 @@
     out_stall_longest  = 1;
     out_stall_left     = 0;
     out_hold           = 1'b0;
+    out_hold_last      = 1'b0;
+    out_release_edge   = NEVER;
     mbist_allowed      = 1'b0;
     split_worst        = 0;
     case_beats         = 0;
@@ -2601,5 +2745,14 @@
       end_test();
     end
   end
+
+  initial begin
+    #1ps;
+    wait (test_go);
+    if (test_name == "done_write") begin
+      test_done_write();
+      end_test();
+    end
+  end
 
 endmodule
