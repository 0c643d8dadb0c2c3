// ----------------------------------------------------------------------
// bvh_merge_tree.sv
// Transport register, bin index and segmented merge
// ----------------------------------------------------------------------

module bvh_merge_tree
  import bvh_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Bank path, cycle t+3
  input  record_t [7:0]                 rd_data,
  input  logic                          side_bin,
  input  logic                          side_em,
  input  logic                          side_first,
  input  logic                          side_last,
  input  logic [7:0]                    side_row,
  input  task_t                         side_task,

  // Ingest path
  input  logic                          ing_valid,
  input  record_t [1:0]                 ing_rec,
  input  logic [1:0]                    ing_lane_valid,
  input  logic [10:0]                   ing_base,
  input  logic                          ing_last,
  input  logic                          ing_discard,
  input  task_t                         ing_task,

  // Emitter, cycle t+4
  output record_t [7:0]                 lane_q,
  output logic                          lane_em_valid,
  output logic [7:0]                    lane_row,

  // Segments to the bins, cycle t+7
  output logic                          seg_row_valid,
  output logic                          seg_last,
  output logic                          seg_discard,
  output task_t                         seg_task,
  output logic [LANES-1:0]              seg_valid,
  output logic [LANES-1:0]              seg_head,
  output logic [LANES-1:0][3:0]         seg_bin,
  output logic [LANES-1:0][3:0]         seg_count,
  output box_t [LANES-1:0]              seg_box,
  output logic [LANES-1:0][KEY_W-1:0]   seg_key,
  output logic [LANES-1:0][PRIM_W-1:0]  seg_prim
);

  // One lane of the merge. key and prim stay the lane's own record, so
  // a head lane carries its segment's first record and a tail its last.
  typedef struct packed {
    logic              valid;
    logic              head;
    logic              tail;
    logic [3:0]        bin;
    logic [3:0]        count;
    box_t              box;
    logic [KEY_W-1:0]  key;
    logic [PRIM_W-1:0] prim;
  } lane_t;

  typedef struct packed {
    box_t              box;
    logic [KEY_W-1:0]  key;
    logic [PRIM_W-1:0] prim;
  } source_t;

  // Bin from the key bits below the prefix, or the midpoint side when
  // all keys of the range are equal
  function automatic logic [3:0] bin_index(logic [KEY_W-1:0] key, logic [PLEN_W-1:0] plen,
                                           logic upper);
    logic [KEY_W+3:0] bits;
    bits = {key, 4'b0000} >> (PLEN_W'(KEY_W) - plen);
    if (plen == PLEN_W'(KEY_W)) begin
      return upper ? 4'hF : 4'h0;
    end
    return bits[3:0];
  endfunction

  // Lane b joins the segment of lane a, earlier in the row
  function automatic lane_t merge(lane_t a, lane_t b);
    lane_t m;
    m       = b;
    m.box   = box_union(a.box, b.box);
    m.count = a.count + b.count;
    return m;
  endfunction

  function automatic logic same_segment(lane_t a, lane_t b);
    return a.valid && b.valid && (a.bin == b.bin);
  endfunction

  // ------------------------------------------------------------------
  // Lane masks from the sideband
  // ------------------------------------------------------------------

  logic [2:0]       end_lane;
  logic [IDX_W-1:0] range_mid;
  logic [7:0]       bank_mask;
  logic [7:0]       bank_upper;

  always_comb begin
    end_lane  = side_task.first[2:0] + side_task.count[2:0] - 3'd1;
    range_mid = side_task.first + side_task.count[IDX_W:1];
    for (int j = 0; j < 8; j++) begin
      bank_mask[j]  = (!side_first || 3'(j) >= side_task.first[2:0])
                   && (!side_last || 3'(j) <= end_lane);
      bank_upper[j] = (side_row > range_mid[10:3])
                   || (side_row == range_mid[10:3] && 3'(j) >= range_mid[2:0]);
    end
  end

  // ------------------------------------------------------------------
  // Transport register, cycle t+4
  // ------------------------------------------------------------------

  logic       row_bin;
  logic       row_last;
  logic       row_discard;
  task_t      row_task;
  logic [7:0] row_mask;
  logic [7:0] row_upper;

  logic transport_load;
  logic transport_clk;

  assign transport_load = side_bin || side_em || ing_valid;

  cell_clock_gate u_transport_gate (
    .clk     (clk),
    .en      (transport_load),
    .test_en (scan_en),
    .gclk    (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    for (int j = 0; j < 8; j++) begin
      lane_q[j] <= (ing_valid && j < 2) ? ing_rec[j % 2] : rd_data[j];
    end
    lane_row  <= side_row;
    row_task  <= ing_valid ? ing_task : side_task;
    row_mask  <= ing_valid ? {6'd0, ing_lane_valid} : bank_mask;
    row_upper <= ing_valid ? 8'd0 : bank_upper;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_bin       <= 1'b0;
      row_last      <= 1'b0;
      row_discard   <= 1'b0;
      lane_em_valid <= 1'b0;
    end else begin
      row_bin       <= side_bin || ing_valid;
      row_last      <= ing_valid ? ing_last : side_bin && side_last;
      row_discard   <= ing_valid && ing_discard;
      lane_em_valid <= side_em;
    end
  end

  // ------------------------------------------------------------------
  // Merge input
  // ------------------------------------------------------------------

  source_t [LANES-1:0] merge_source;
  logic [LANES-1:0]    merge_mask;
  logic [LANES-1:0]    merge_upper;
  task_t               merge_task;
  logic                merge_valid;
  logic                merge_last;
  logic                merge_discard;

  if (LANES == 8) begin : g_full_row

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        merge_source[i] = '{box: lane_q[i].box, key: lane_q[i].key, prim: lane_q[i].prim};
      end
    end

    assign merge_mask    = row_mask;
    assign merge_upper   = row_upper;
    assign merge_task    = row_task;
    assign merge_valid   = row_bin;
    assign merge_last    = row_last;
    assign merge_discard = row_discard;

  end else begin : g_half_row

    // A bank row is merged lanes 0 to 3 first. Lanes 4 to 7 wait a cycle
    // here, because the transport register may take an emitter row then.
    // Ingest rows fill lanes 0 and 1 only and take one cycle.
    source_t [3:0] hold_source;
    logic [3:0]    hold_mask;
    logic [3:0]    hold_upper;
    task_t         hold_task;
    logic          hold_valid;
    logic          hold_last;
    logic          hold_load;
    logic          hold_clk;
    logic          row_ingest;

    always_ff @(posedge clk) begin
      if (rst) begin
        row_ingest <= 1'b0;
      end else begin
        row_ingest <= ing_valid;
      end
    end

    assign hold_load = row_bin && !row_ingest;

    cell_clock_gate u_hold_gate (
      .clk     (clk),
      .en      (hold_load),
      .test_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      for (int i = 0; i < 4; i++) begin
        hold_source[i] <= '{box: lane_q[i+4].box, key: lane_q[i+4].key, prim: lane_q[i+4].prim};
      end
      hold_mask  <= row_mask[7:4];
      hold_upper <= row_upper[7:4];
      hold_task  <= row_task;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid <= 1'b0;
        hold_last  <= 1'b0;
      end else begin
        hold_valid <= hold_load;
        hold_last  <= row_last;
      end
    end

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        merge_source[i] = hold_valid ? hold_source[i]
                        : '{box: lane_q[i].box, key: lane_q[i].key, prim: lane_q[i].prim};
      end
    end

    assign merge_mask    = hold_valid ? hold_mask : row_mask[3:0];
    assign merge_upper   = hold_valid ? hold_upper : row_upper[3:0];
    assign merge_task    = hold_valid ? hold_task : row_task;
    assign merge_valid   = hold_valid || row_bin;
    assign merge_last    = hold_valid ? hold_last : row_last && row_ingest;
    assign merge_discard = !hold_valid && row_discard;

    // Binned rows come at most once every two cycles
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(hold_valid && row_bin));
      end
    end

  end

  // ------------------------------------------------------------------
  // Stage 1, cycle t+5: bins, heads, tails, merge over one lane
  // ------------------------------------------------------------------

  logic [LANES-1:0]      fresh_valid;
  logic [LANES-1:0][3:0] fresh_bin;
  logic [LANES:0]        fresh_join;
  lane_t [LANES-1:0]     fresh;
  lane_t [LANES-1:0]     stage1_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      fresh_valid[i] = merge_mask[i];
      fresh_bin[i]   = bin_index(merge_source[i].key, merge_task.plen, merge_upper[i]);
    end

    fresh_join = '0;
    for (int i = 1; i < LANES; i++) begin
      fresh_join[i] = fresh_valid[i-1] && fresh_valid[i] && (fresh_bin[i-1] == fresh_bin[i]);
    end

    for (int i = 0; i < LANES; i++) begin
      fresh[i].valid = fresh_valid[i];
      fresh[i].head  = fresh_valid[i] && !fresh_join[i];
      fresh[i].tail  = fresh_valid[i] && !fresh_join[i+1];
      fresh[i].bin   = fresh_bin[i];
      fresh[i].count = 4'd1;
      fresh[i].box   = merge_source[i].box;
      fresh[i].key   = merge_source[i].key;
      fresh[i].prim  = merge_source[i].prim;
    end

    for (int i = 0; i < LANES; i++) begin
      stage1_next[i] = (i >= 1 && fresh_join[i]) ? merge(fresh[(i+LANES-1)%LANES], fresh[i]) : fresh[i];
    end
  end

  // ------------------------------------------------------------------
  // Stages 2 and 3, cycles t+6 and t+7: merge over two and four lanes
  // ------------------------------------------------------------------

  lane_t [LANES-1:0] stage1;
  lane_t [LANES-1:0] stage2;
  lane_t [LANES-1:0] stage3;
  lane_t [LANES-1:0] stage2_next;
  lane_t [LANES-1:0] stage3_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (i >= 2 && same_segment(stage1[(i+LANES-2)%LANES], stage1[i])) begin
        stage2_next[i] = merge(stage1[(i+LANES-2)%LANES], stage1[i]);
      end else begin
        stage2_next[i] = stage1[i];
      end
    end

    for (int i = 0; i < LANES; i++) begin
      if (i >= 4 && same_segment(stage2[(i+LANES-4)%LANES], stage2[i])) begin
        stage3_next[i] = merge(stage2[(i+LANES-4)%LANES], stage2[i]);
      end else begin
        stage3_next[i] = stage2[i];
      end
    end
  end

  // Row control
  logic [3:1] stage_valid;
  logic [3:1] stage_last;
  logic [3:1] stage_discard;
  task_t      stage1_task;
  task_t      stage2_task;
  task_t      stage3_task;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid   <= '0;
      stage_last    <= '0;
      stage_discard <= '0;
    end else begin
      stage_valid   <= {stage_valid[2:1], merge_valid};
      stage_last    <= {stage_last[2:1], merge_last};
      stage_discard <= {stage_discard[2:1], merge_discard};
    end
  end

  // Lane data, clocked only when the stage takes a row
  logic [3:1] stage_load;
  logic [3:1] stage_clk;

  assign stage_load = {stage_valid[2:1], merge_valid};

  for (genvar s = 1; s <= 3; s++) begin : g_stage_gate
    cell_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_load[s]),
      .test_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  always_ff @(posedge stage_clk[1]) begin
    stage1      <= stage1_next;
    stage1_task <= merge_task;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2      <= stage2_next;
    stage2_task <= stage1_task;
  end

  always_ff @(posedge stage_clk[3]) begin
    stage3      <= stage3_next;
    stage3_task <= stage2_task;
  end

  // ------------------------------------------------------------------
  // Segment outputs
  // ------------------------------------------------------------------

  assign seg_row_valid = stage_valid[3];
  assign seg_last      = stage_last[3];
  assign seg_discard   = stage_discard[3];
  assign seg_task      = stage3_task;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      seg_valid[i] = stage_valid[3] && stage3[i].tail;
      seg_head[i]  = stage_valid[3] && stage3[i].head;
      seg_bin[i]   = stage3[i].bin;
      seg_count[i] = stage3[i].count;
      seg_box[i]   = stage3[i].box;
      seg_key[i]   = stage3[i].key;
      seg_prim[i]  = stage3[i].prim;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ing_valid && (side_bin || side_em)));
    end
  end

endmodule
