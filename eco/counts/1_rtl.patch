Child record counts in the node, revision 0x02: RTL

--- a/rtl/bvh_linear_emit.sv
+++ b/rtl/bvh_linear_emit.sv
@@ -26,6 +26,7 @@ module bvh_linear_emit
   // Nodes
   output logic          node_valid,
   output node_t         node,
+  output counts_t       node_counts,
   input  logic          node_ready,
 
   output logic          idle
@@ -738,9 +739,38 @@ module bvh_linear_emit
     single_node.rbox  = '0;
   end
 
+  // Child counts of the node candidates. A popped node's left subtree
+  // ends just before current starts. The walk covers at most LEAF_MAX
+  // records, so the differences are taken on the low index bits alone,
+  // which keeps the subtractors short on the emit path.
+  localparam int SIZE_W = $clog2(LEAF_MAX) + 1;
+
+  typedef logic [SIZE_W-1:0] size_t;
+
+  size_t   top_size;
+  size_t   current_size;
+  size_t   upcoming_size;
+  counts_t pop_counts;
+  counts_t direct_counts;
+  counts_t single_counts;
+
+  always_comb begin
+    top_size      = size_t'(current.start) - size_t'(top.start);
+    current_size  = size_t'(current.stop) - size_t'(current.start) + size_t'(1);
+    upcoming_size = size_t'(upcoming.stop) - size_t'(upcoming.start) + size_t'(1);
+
+    pop_counts.lcount    = COUNT_W'(top_size);
+    pop_counts.rcount    = COUNT_W'(current_size);
+    direct_counts.lcount = COUNT_W'(current_size);
+    direct_counts.rcount = COUNT_W'(upcoming_size);
+    single_counts.lcount = COUNT_W'(1);
+    single_counts.rcount = '0;
+  end
+
   // Decision
   logic          emit;
   node_t         emit_node;
+  counts_t       emit_counts;
   stack_op_t     stack_op;
   entry_sel_t    entry_sel;
   logic          push_pair;
@@ -751,6 +781,7 @@ module bvh_linear_emit
   always_comb begin
     emit         = 1'b0;
     emit_node    = pop_node;
+    emit_counts  = pop_counts;
     take         = 2'd0;
     stack_op     = STACK_HOLD;
     entry_sel    = ENTRY_CURRENT;
@@ -805,9 +836,10 @@ module bvh_linear_emit
       if (!current.single) begin
         refill = 1'b1;
       end else if (can_emit) begin
-        emit      = 1'b1;
-        emit_node = single_node;
-        refill    = 1'b1;
+        emit        = 1'b1;
+        emit_node   = single_node;
+        emit_counts = single_counts;
+        refill      = 1'b1;
       end
 
     // Gap after current, closed at once when the gap after upcoming is
@@ -815,8 +847,9 @@ module bvh_linear_emit
     end else if (upcoming_valid) begin
       if (upcoming_closes && !(current_run && upcoming_run)) begin
         if (can_emit) begin
-          emit      = 1'b1;
-          emit_node = direct_node;
+          emit        = 1'b1;
+          emit_node   = direct_node;
+          emit_counts = direct_counts;
           if (current_run) begin
             enqueue_sel = ENQ_CURRENT_LEFT;
           end
@@ -1041,6 +1074,22 @@ module bvh_linear_emit
     skid <= emit_node;
   end
 
+  // Child counts beside the node and its skid register
+  counts_t out_counts;
+  counts_t skid_counts;
+
+  always_ff @(posedge clk) begin
+    if (out_free && (emit || skid_valid)) begin
+      out_counts <= skid_valid ? skid_counts : emit_counts;
+    end
+  end
+
+  always_ff @(posedge skid_gclk) begin
+    skid_counts <= emit_counts;
+  end
+
+  assign node_counts = out_counts;
+
   // ------------------------------------------------------------------
   // Status
   // ------------------------------------------------------------------
@@ -1073,6 +1122,10 @@ module bvh_linear_emit
       assert (!(lane_em_valid && lane_row != slot_row[fill_ptr])) else $error("row out of order");
       assert (!(current_valid && current.closing && current_run && !stack_valid[0]))
         else $error("task of one key in the walk");
+      assert (!(current_valid && (current.stop - current.start) >= IDX_W'(LEAF_MAX)))
+        else $error("subtree wider than a linear range");
+      assert (!(current_valid && stack_valid[0] && (current.start - top.start) >= IDX_W'(LEAF_MAX)))
+        else $error("open node wider than a linear range");
     end
   end
 
--- a/rtl/bvh_node_asm.sv
+++ b/rtl/bvh_node_asm.sv
@@ -18,10 +18,12 @@ module bvh_node_asm
   // Split node, always accepted under its reservation
   input  logic         split_valid,
   input  node_t        split_node,
+  input  counts_t      split_counts,
 
   // Emitter node
   input  logic         emit_valid,
   input  node_t        emit_node,
+  input  counts_t      emit_counts,
   output logic         emit_ready,
 
   // Reservations, one per binned task
@@ -42,8 +44,9 @@ module bvh_node_asm
   output logic [3:0]   mbist_fail
 );
 
-  localparam int DEPTH  = 64;
-  localparam int BEAT_W = $bits(node_t) + 1;
+  localparam int DEPTH    = 64;
+  localparam int BEAT_W   = $bits(node_t) + 1;
+  localparam int COUNTS_W = $bits(counts_t);
 
   // ------------------------------------------------------------------
   // Occupancy and reservations
@@ -156,6 +159,16 @@ module bvh_node_asm
     wdata_q <= {last, split_valid ? split_node : emit_node};
   end
 
+  // Child counts above the last-node flag, node bits 219:198
+  counts_t      wcounts_q;
+  logic [255:0] wbeat;
+
+  always_ff @(posedge wdata_gclk) begin
+    wcounts_q <= split_valid ? split_counts : emit_counts;
+  end
+
+  assign wbeat = {{(256 - BEAT_W - COUNTS_W){1'b0}}, wcounts_q, wdata_q};
+
   // ------------------------------------------------------------------
   // Reads
   // ------------------------------------------------------------------
@@ -216,11 +229,8 @@ module bvh_node_asm
   // Staging macros, node bits 63:0 to 255:192
   // ------------------------------------------------------------------
 
-  logic [255:0] wbeat;
   logic [255:0] rbeat;
 
-  assign wbeat = {{(256 - BEAT_W){1'b0}}, wdata_q};
-
   for (genvar m = 0; m < 4; m++) begin : g_slice
 
     logic        ram_ren;
@@ -333,8 +343,20 @@ module bvh_node_asm
     skid_q <= rbeat[BEAT_W-1:0];
   end
 
+  counts_t out_counts_q;
+  counts_t skid_counts_q;
+
+  always_ff @(posedge out_gclk) begin
+    out_counts_q <= skid_valid ? skid_counts_q : rbeat[BEAT_W +: COUNTS_W];
+  end
+
+  always_ff @(posedge skid_gclk) begin
+    skid_counts_q <= rbeat[BEAT_W +: COUNTS_W];
+  end
+
+  assign out_data = {{(256 - BEAT_W - COUNTS_W){1'b0}}, out_counts_q, out_q};
+
   assign out_valid = out_valid_q & ~port_rst;
-  assign out_data  = {{(256 - BEAT_W){1'b0}}, out_q};
   assign node_sent = out_valid & out_ready;
   assign job_done  = node_sent & out_q[BEAT_W-1];
 
--- a/rtl/bvh_pkg.sv
+++ b/rtl/bvh_pkg.sv
@@ -58,6 +58,14 @@ package bvh_pkg;
     box_t             lbox;
   } node_t;
 
+  // Child record counts, node bits 219:198
+  localparam int COUNT_W = 11;
+
+  typedef struct packed {
+    logic [COUNT_W-1:0] rcount;
+    logic [COUNT_W-1:0] lcount;
+  } counts_t;
+
   // Memory test broadcast
   typedef struct packed {
     logic                mode;
--- a/rtl/bvh_regs.sv
+++ b/rtl/bvh_regs.sv
@@ -60,7 +60,8 @@ module bvh_regs #(
   localparam logic [7:0] ADDR_NODE_COUNT = 8'h18;
   localparam logic [7:0] ADDR_MBIST      = 8'h1C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B42_0100 | 32'(LANES);
+  // Revision 0x02 in bits 15:8 marks the node format with child counts
+  localparam logic [31:0] ID_VALUE = 32'h4B42_0200 | 32'(LANES);
 
   localparam logic [11:0] MAX_COUNT = 12'd2048;
 
--- a/rtl/bvh_split.sv
+++ b/rtl/bvh_split.sv
@@ -24,6 +24,7 @@ module bvh_split
   // Node and child tasks
   output logic                               node_valid,
   output node_t                              node,
+  output counts_t                            node_counts,
   output logic                               stk_push,
   output task_t                              stk_push_task,
   output logic                               fifo_push,
@@ -550,6 +551,10 @@ module bvh_split
     node.rref  = (best.right_count == 12'd1) ? leaf_ref(leaf_prim) : node_ref(best.right_first);
   end
 
+  // Both children of a binned range hold at most 2,047 records
+  assign node_counts.lcount = best.left_count[COUNT_W-1:0];
+  assign node_counts.rcount = best.right_count[COUNT_W-1:0];
+
   // ------------------------------------------------------------------
   // Decision latency
   // ------------------------------------------------------------------
--- a/rtl/kenitra_bvh.sv
+++ b/rtl/kenitra_bvh.sv
@@ -437,8 +437,9 @@ module kenitra_bvh
     .snap_plen     (snap_plen)
   );
 
-  logic  split_node_valid;
-  node_t split_node;
+  logic    split_node_valid;
+  node_t   split_node;
+  counts_t split_counts;
   logic  split_stk_push;
   task_t split_stk_task;
   logic  split_fifo_push;
@@ -460,6 +461,7 @@ module kenitra_bvh
     .range_last_prim  (range_last_prim),
     .node_valid       (split_node_valid),
     .node             (split_node),
+    .node_counts      (split_counts),
     .stk_push         (split_stk_push),
     .stk_push_task    (split_stk_task),
     .fifo_push        (split_fifo_push),
@@ -508,9 +510,10 @@ module kenitra_bvh
   // Linear emitter
   // ------------------------------------------------------------------
 
-  logic  emit_valid;
-  node_t emit_node;
-  logic  emit_ready;
+  logic    emit_valid;
+  node_t   emit_node;
+  counts_t emit_counts;
+  logic    emit_ready;
 
   bvh_linear_emit u_emit (
     .clk           (clk),
@@ -527,6 +530,7 @@ module kenitra_bvh
     .lane_row      (lane_row),
     .node_valid    (emit_valid),
     .node          (emit_node),
+    .node_counts   (emit_counts),
     .node_ready    (emit_ready),
     .idle          ()
   );
@@ -544,8 +548,10 @@ module kenitra_bvh
     .job_n        (job_n),
     .split_valid  (split_node_valid),
     .split_node   (split_node),
+    .split_counts (split_counts),
     .emit_valid   (emit_valid),
     .emit_node    (emit_node),
+    .emit_counts  (emit_counts),
     .emit_ready   (emit_ready),
     .rsv_take     (rsv_take),
     .stg_space_ok (stg_space_ok),
