// ----------------------------------------------------------------------
// kenitra_bvh.sv
// BVH builder top level
// ----------------------------------------------------------------------

module kenitra_bvh
  import bvh_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Record input
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  // Node output
  output logic [255:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Memory test
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Chains are stitched in the layout
  assign scan_out = 16'd0;

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  logic rst;
  logic rst_north;
  logic rst_south;

  cell_reset_pipe u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst),
    .rst_north (rst_north),
    .rst_south (rst_south)
  );

  // ------------------------------------------------------------------
  // Registers and job control
  // ------------------------------------------------------------------

  logic        job_start;
  logic [11:0] job_n;
  logic        job_busy;
  logic        first_beat;
  logic        key_error;
  logic        node_sent;
  logic        job_done;
  logic        lat_valid;
  logic [7:0]  lat_cycles;
  logic        mbist_run;
  logic        mbist_busy;

  mbist_bus_t  bank_bus;
  logic [15:0] bank_fail_bits;
  logic        bank_done;
  logic        bank_fail;
  logic [4:0]  bank_fail_macro;
  logic [7:0]  bank_fail_addr;

  mbist_bus_t  queue_bus;
  logic [5:0]  queue_fail_bits;
  logic        queue_done;
  logic        queue_fail;
  logic [4:0]  queue_fail_macro;
  logic [7:0]  queue_fail_addr;

  bvh_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .rst              (rst),
    .port_rst         (rst_south),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .job_start        (job_start),
    .job_n            (job_n),
    .job_busy         (job_busy),
    .first_beat       (first_beat),
    .key_error        (key_error),
    .node_sent        (node_sent),
    .job_done         (job_done),
    .lat_valid        (lat_valid),
    .lat_cycles       (lat_cycles),
    .mbist_run        (mbist_run),
    .mbist_busy       (mbist_busy),
    .bank_done        (bank_done),
    .bank_fail        (bank_fail),
    .bank_fail_macro  (bank_fail_macro),
    .bank_fail_addr   (bank_fail_addr),
    .queue_done       (queue_done),
    .queue_fail       (queue_fail),
    .queue_fail_macro (queue_fail_macro),
    .queue_fail_addr  (queue_fail_addr)
  );

  // ------------------------------------------------------------------
  // Ingest
  // ------------------------------------------------------------------

  logic [7:0]    wr_en;
  logic [7:0]    wr_row;
  logic [255:0]  wr_data;
  logic          ing_valid;
  record_t [1:0] ing_rec;
  logic [1:0]    ing_lane_valid;
  logic [10:0]   ing_base;
  logic          ing_last;
  logic          ing_discard;
  task_t         ing_task;
  logic          root_stk_push;
  logic          root_fifo_push;
  task_t         root_task;
  logic          ing_rsv_take;
  logic          ing_lat_start;

  bvh_ingest u_ingest (
    .clk            (clk),
    .rst            (rst),
    .port_rst       (rst_north),
    .scan_en        (scan_en),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .job_start      (job_start),
    .job_n          (job_n),
    .first_beat     (first_beat),
    .key_error      (key_error),
    .wr_en          (wr_en),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .ing_valid      (ing_valid),
    .ing_rec        (ing_rec),
    .ing_lane_valid (ing_lane_valid),
    .ing_base       (ing_base),
    .ing_last       (ing_last),
    .ing_discard    (ing_discard),
    .ing_task       (ing_task),
    .root_stk_push  (root_stk_push),
    .root_fifo_push (root_fifo_push),
    .root_task      (root_task),
    .rsv_take       (ing_rsv_take),
    .lat_start      (ing_lat_start)
  );

  // ------------------------------------------------------------------
  // Record banks
  // ------------------------------------------------------------------

  logic          rd_en;
  logic [7:0]    rd_row;
  record_t [7:0] rd_data;

  bvh_bank #(.BANK (0)) u_bank0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_data    (rd_data[0]),
    .mbist_bus  (bank_bus),
    .mbist_fail (bank_fail_bits[1:0])
  );

  bvh_bank #(.BANK (1)) u_bank1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_data    (rd_data[1]),
    .mbist_bus  (bank_bus),
    .mbist_fail (bank_fail_bits[3:2])
  );

  bvh_bank #(.BANK (2)) u_bank2 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_data    (rd_data[2]),
    .mbist_bus  (bank_bus),
    .mbist_fail (bank_fail_bits[5:4])
  );

  bvh_bank #(.BANK (3)) u_bank3 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_data    (rd_data[3]),
    .mbist_bus  (bank_bus),
    .mbist_fail (bank_fail_bits[7:6])
  );

  bvh_bank #(.BANK (4)) u_bank4 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_data    (rd_data[4]),
    .mbist_bus  (bank_bus),
    .mbist_fail (bank_fail_bits[9:8])
  );

  bvh_bank #(.BANK (5)) u_bank5 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_data    (rd_data[5]),
    .mbist_bus  (bank_bus),
    .mbist_fail (bank_fail_bits[11:10])
  );

  bvh_bank #(.BANK (6)) u_bank6 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_data    (rd_data[6]),
    .mbist_bus  (bank_bus),
    .mbist_fail (bank_fail_bits[13:12])
  );

  bvh_bank #(.BANK (7)) u_bank7 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_row     (wr_row),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_data    (rd_data[7]),
    .mbist_bus  (bank_bus),
    .mbist_fail (bank_fail_bits[15:14])
  );

  // ------------------------------------------------------------------
  // Read scheduler
  // ------------------------------------------------------------------

  logic       em_req;
  logic [7:0] em_row;
  logic       em_gnt;
  logic       stk_valid;
  task_t      stk_task;
  logic       stk_ready;
  logic       stk_space_ok;
  logic       fifo_space_ok;
  logic       stg_space_ok;
  logic       sched_rsv_take;
  logic       rsv_take;
  logic [5:0] split_free_in;
  logic       sched_lat_start;
  logic       lat_start;
  logic       side_bin;
  logic       side_em;
  logic       side_first;
  logic       side_last;
  logic [7:0] side_row;
  task_t      side_task;

  bvh_read_sched #(
    .LANES (LANES)
  ) u_read_sched (
    .clk           (clk),
    .rst           (rst),
    .em_req        (em_req),
    .em_row        (em_row),
    .em_gnt        (em_gnt),
    .stk_valid     (stk_valid),
    .stk_task      (stk_task),
    .stk_ready     (stk_ready),
    .stk_space_ok  (stk_space_ok),
    .fifo_space_ok (fifo_space_ok),
    .stg_space_ok  (stg_space_ok),
    .rsv_take      (sched_rsv_take),
    .split_free_in (split_free_in),
    .lat_start     (sched_lat_start),
    .rd_en         (rd_en),
    .rd_row        (rd_row),
    .side_bin      (side_bin),
    .side_em       (side_em),
    .side_first    (side_first),
    .side_last     (side_last),
    .side_row      (side_row),
    .side_task     (side_task)
  );

  // The ingest reserves only for the root, while the stack is empty
  assign rsv_take  = sched_rsv_take | ing_rsv_take;
  assign lat_start = sched_lat_start | ing_lat_start;

  // ------------------------------------------------------------------
  // Merge tree, bins and split
  // ------------------------------------------------------------------

  record_t [7:0]                  lane_q;
  logic                           lane_em_valid;
  logic [7:0]                     lane_row;
  logic                           seg_row_valid;
  logic                           seg_last;
  logic                           seg_discard;
  logic [PLEN_W-1:0]              seg_row_delta;
  logic [LANES-1:0]               seg_valid;
  logic [LANES-1:0]               seg_tail;
  logic [LANES-1:0][3:0]          seg_bin;
  box_t [LANES-1:0]               seg_box;
  logic [LANES-1:0][PLEN_W-1:0]   seg_plen;
  logic [IDX_W-1:0]               range_first;
  logic [IDX_W-1:0]               range_node;
  logic [PLEN_W-1:0]              range_plen;
  logic [PRIM_W-1:0]              range_first_prim;
  logic [PRIM_W-1:0]              range_last_prim;

  bvh_merge_tree #(
    .LANES (LANES)
  ) u_merge (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .rd_data          (rd_data),
    .side_bin         (side_bin),
    .side_em          (side_em),
    .side_first       (side_first),
    .side_last        (side_last),
    .side_row         (side_row),
    .side_task        (side_task),
    .ing_valid        (ing_valid),
    .ing_rec          (ing_rec),
    .ing_lane_valid   (ing_lane_valid),
    .ing_base         (ing_base),
    .ing_last         (ing_last),
    .ing_discard      (ing_discard),
    .ing_task         (ing_task),
    .lane_q           (lane_q),
    .lane_em_valid    (lane_em_valid),
    .lane_row         (lane_row),
    .seg_row_valid    (seg_row_valid),
    .seg_last         (seg_last),
    .seg_discard      (seg_discard),
    .seg_row_delta    (seg_row_delta),
    .seg_valid        (seg_valid),
    .seg_tail         (seg_tail),
    .seg_bin          (seg_bin),
    .seg_box          (seg_box),
    .seg_plen         (seg_plen),
    .range_first      (range_first),
    .range_node       (range_node),
    .range_plen       (range_plen),
    .range_first_prim (range_first_prim),
    .range_last_prim  (range_last_prim)
  );

  logic                             snap_take;
  box_t [NUM_BINS-1:0]              snap_box;
  logic [NUM_BINS-1:0][CNT_W-1:0]   snap_count;
  logic [NUM_BINS-1:0][PLEN_W-1:0]  snap_plen;

  bvh_bins #(
    .LANES (LANES)
  ) u_bins (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .seg_row_valid (seg_row_valid),
    .seg_last      (seg_last),
    .seg_discard   (seg_discard),
    .seg_row_delta (seg_row_delta),
    .seg_valid     (seg_valid),
    .seg_tail      (seg_tail),
    .seg_bin       (seg_bin),
    .seg_box       (seg_box),
    .seg_plen      (seg_plen),
    .snap_take     (snap_take),
    .snap_box      (snap_box),
    .snap_count    (snap_count),
    .snap_plen     (snap_plen)
  );

  logic  split_node_valid;
  node_t split_node;
  logic  split_stk_push;
  task_t split_stk_task;
  logic  split_fifo_push;
  task_t split_fifo_task;
  logic  split_done;

  bvh_split u_split (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .snap_take        (snap_take),
    .snap_box         (snap_box),
    .snap_count       (snap_count),
    .snap_plen        (snap_plen),
    .range_first      (range_first),
    .range_node       (range_node),
    .range_plen       (range_plen),
    .range_first_prim (range_first_prim),
    .range_last_prim  (range_last_prim),
    .node_valid       (split_node_valid),
    .node             (split_node),
    .stk_push         (split_stk_push),
    .stk_push_task    (split_stk_task),
    .fifo_push        (split_fifo_push),
    .fifo_push_task   (split_fifo_task),
    .split_done       (split_done),
    .split_free_in    (split_free_in),
    .lat_start        (lat_start),
    .lat_valid        (lat_valid),
    .lat_cycles       (lat_cycles)
  );

  // ------------------------------------------------------------------
  // Task queue
  // ------------------------------------------------------------------

  logic  lin_valid;
  task_t lin_task;
  logic  lin_ready;

  bvh_task_queue u_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stk_push       (split_stk_push),
    .stk_push_task  (split_stk_task),
    .fifo_push      (split_fifo_push),
    .fifo_push_task (split_fifo_task),
    .root_stk_push  (root_stk_push),
    .root_fifo_push (root_fifo_push),
    .root_task      (root_task),
    .stk_valid      (stk_valid),
    .stk_task       (stk_task),
    .stk_ready      (stk_ready),
    .fifo_valid     (lin_valid),
    .fifo_task      (lin_task),
    .fifo_ready     (lin_ready),
    .rsv_take       (rsv_take),
    .split_done     (split_done),
    .stk_space_ok   (stk_space_ok),
    .fifo_space_ok  (fifo_space_ok),
    .mbist_bus      (queue_bus),
    .mbist_fail     (queue_fail_bits[1:0])
  );

  // ------------------------------------------------------------------
  // Linear emitter
  // ------------------------------------------------------------------

  logic  emit_valid;
  node_t emit_node;
  logic  emit_ready;

  bvh_linear_emit u_emit (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .task_valid    (lin_valid),
    .task_in       (lin_task),
    .task_ready    (lin_ready),
    .em_req        (em_req),
    .em_row        (em_row),
    .em_gnt        (em_gnt),
    .lane_q        (lane_q),
    .lane_em_valid (lane_em_valid),
    .lane_row      (lane_row),
    .node_valid    (emit_valid),
    .node          (emit_node),
    .node_ready    (emit_ready),
    .idle          ()
  );

  // ------------------------------------------------------------------
  // Node assembler
  // ------------------------------------------------------------------

  bvh_node_asm u_node_asm (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (rst_north),
    .scan_en      (scan_en),
    .job_start    (job_start),
    .job_n        (job_n),
    .split_valid  (split_node_valid),
    .split_node   (split_node),
    .emit_valid   (emit_valid),
    .emit_node    (emit_node),
    .emit_ready   (emit_ready),
    .rsv_take     (rsv_take),
    .stg_space_ok (stg_space_ok),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .node_sent    (node_sent),
    .job_done     (job_done),
    .mbist_bus    (queue_bus),
    .mbist_fail   (queue_fail_bits[5:2])
  );

  // ------------------------------------------------------------------
  // Memory test controllers
  // ------------------------------------------------------------------

  mbist_ctrl #(
    .WORDS (256),
    .NUM   (16),
    .BASE  (0)
  ) u_mbist_bank (
    .clk        (clk),
    .rst        (rst),
    .start      (mbist_run),
    .bus        (bank_bus),
    .fail       (bank_fail_bits),
    .done       (bank_done),
    .fail_any   (bank_fail),
    .fail_macro (bank_fail_macro),
    .fail_addr  (bank_fail_addr)
  );

  mbist_ctrl #(
    .WORDS (128),
    .NUM   (6),
    .BASE  (16)
  ) u_mbist_queue (
    .clk        (clk),
    .rst        (rst),
    .start      (mbist_run),
    .bus        (queue_bus),
    .fail       (queue_fail_bits),
    .done       (queue_done),
    .fail_any   (queue_fail),
    .fail_macro (queue_fail_macro),
    .fail_addr  (queue_fail_addr)
  );

endmodule
