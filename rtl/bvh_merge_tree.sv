// ----------------------------------------------------------------------
// bvh_merge_tree.sv
// Transport register, bin index and segmented merge
// ----------------------------------------------------------------------

module bvh_merge_tree
  import bvh_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // Bank path, cycle t+3
  input  record_t [7:0]                     rd_data,
  input  logic                              side_bin,
  input  logic                              side_em,
  input  logic                              side_first,
  input  logic                              side_last,
  input  logic [7:0]                        side_row,
  input  task_t                             side_task,

  // Ingest path
  input  logic                              ing_valid,
  input  record_t [1:0]                     ing_rec,
  input  logic [1:0]                        ing_lane_valid,
  input  logic [10:0]                       ing_base,
  input  logic                              ing_last,
  input  logic                              ing_discard,
  input  task_t                             ing_task,

  // Emitter, cycle t+4
  output record_t [7:0]                     lane_q,
  output logic                              lane_em_valid,
  output logic [7:0]                        lane_row,

  // Segments to the bins, cycle t+7
  output logic                              seg_row_valid,
  output logic                              seg_last,
  output logic                              seg_discard,
  output logic [PLEN_W-1:0]                 seg_row_delta,
  output logic [LANES-1:0]                  seg_valid,
  output logic [LANES-1:0]                  seg_tail,
  output logic [LANES-1:0][3:0]             seg_bin,
  output box_t [LANES-1:0]                  seg_box,
  output logic [LANES-1:0][PLEN_W-1:0]      seg_plen,

  // Range of the last row, held until the next last row
  output logic [IDX_W-1:0]                  range_first,
  output logic [IDX_W-1:0]                  range_node,
  output logic [PLEN_W-1:0]                 range_plen,
  output logic [PRIM_W-1:0]                 range_first_prim,
  output logic [PRIM_W-1:0]                 range_last_prim
);

  // The checks start at the first reset, since the state before it is undefined
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // One lane of the merge. plen is the common prefix length of the
  // records merged into the lane so far, 30 for a single record.
  typedef struct packed {
    logic              valid;
    logic              tail;
    logic [3:0]        bin;
    logic [PLEN_W-1:0] plen;
    box_t              box;
  } lane_t;

  typedef struct packed {
    box_t              box;
    logic [KEY_W-1:0]  key;
    logic [PLEN_W-1:0] delta;
  } source_t;

  localparam logic [PLEN_W-1:0] PLEN_EQUAL = PLEN_W'(KEY_W);

  // Bin from the key bits below the prefix, or the midpoint side when
  // all keys of the range are equal
  function automatic logic [3:0] bin_index(logic [KEY_W-1:0] key, logic [PLEN_W-1:0] plen,
                                           logic upper);
    logic [KEY_W+3:0] bits;
    bits = {key, 4'b0000} >> (PLEN_W'(KEY_W) - plen);
    if (plen == PLEN_EQUAL) begin
      return upper ? 4'hF : 4'h0;
    end
    return bits[3:0];
  endfunction

  // Lane b joins the segment of lane a, earlier in the row
  function automatic lane_t merge(lane_t a, lane_t b);
    lane_t m;
    m      = b;
    m.box  = box_union(a.box, b.box);
    m.plen = (a.plen < b.plen) ? a.plen : b.plen;
    return m;
  endfunction

  function automatic logic same_segment(lane_t a, lane_t b);
    return a.valid && b.valid && (a.bin == b.bin);
  endfunction

  function automatic source_t source(record_t r);
    return '{box: r.box, key: r.key, delta: r.delta[PLEN_W-1:0]};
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

  logic              row_bin;
  logic              row_last;
  logic              row_discard;
  logic              row_ingest;
  logic              row_first;
  logic              ing_open;
  logic [PLEN_W-1:0] row_plen;
  logic [7:0]        row_mask;
  logic [7:0]        row_upper;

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
    row_first <= ing_valid ? !ing_open : side_first;
    row_plen  <= ing_valid ? ing_task.plen : side_task.plen;
    row_mask  <= ing_valid ? {6'd0, ing_lane_valid} : bank_mask;
    row_upper <= ing_valid ? 8'd0 : bank_upper;
  end

  // The first ingest row after an end marker or reset opens the root's
  // range
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_open <= 1'b0;
    end else if (ing_valid) begin
      ing_open <= !(ing_last || ing_discard);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_bin       <= 1'b0;
      row_last      <= 1'b0;
      row_discard   <= 1'b0;
      row_ingest    <= 1'b0;
      lane_em_valid <= 1'b0;
    end else begin
      row_bin       <= side_bin || ing_valid;
      row_last      <= ing_valid ? ing_last : side_bin && side_last;
      row_discard   <= ing_valid && ing_discard;
      row_ingest    <= ing_valid;
      lane_em_valid <= side_em;
    end
  end

  // ------------------------------------------------------------------
  // Range registers
  // ------------------------------------------------------------------
  // The read scheduler issues no last row until the previous one has
  // reached the split, so these need no copy per pipeline stage. Only
  // the first record's ID is taken early, and the next range's first
  // row may replace it before the snapshot, so it moves to a second
  // register at the last row.

  logic task_load;
  logic task_clk;

  assign task_load = (ing_valid && ing_last) || (side_bin && side_last);

  cell_clock_gate u_task_gate (
    .clk     (clk),
    .en      (task_load),
    .test_en (scan_en),
    .gclk    (task_clk)
  );

  always_ff @(posedge task_clk) begin
    range_first <= ing_valid ? ing_task.first : side_task.first;
    range_node  <= ing_valid ? ing_task.node : side_task.node;
    range_plen  <= ing_valid ? ing_task.plen : side_task.plen;
  end

  // Records at both ends of the row
  logic [7:0]        lowest_lane;
  logic [7:0]        highest_lane;
  logic [PRIM_W-1:0] lowest_prim;
  logic [PRIM_W-1:0] highest_prim;

  always_comb begin
    lowest_lane  = row_mask & ~(row_mask - 8'd1);
    highest_lane = '0;
    for (int j = 0; j < 8; j++) begin
      if (row_mask[j]) begin
        highest_lane = 8'd1 << j;
      end
    end
    lowest_prim  = '0;
    highest_prim = '0;
    for (int j = 0; j < 8; j++) begin
      lowest_prim  = lowest_prim | (lane_q[j].prim & {PRIM_W{lowest_lane[j]}});
      highest_prim = highest_prim | (lane_q[j].prim & {PRIM_W{highest_lane[j]}});
    end
  end

  logic [PRIM_W-1:0] early_first_prim;
  logic              early_load;
  logic              first_load;
  logic              last_load;
  logic              early_clk;
  logic              first_clk;
  logic              last_clk;

  // Ingest rows come one beat at a time and the end marker carries no
  // records, so every ingest row updates the last ID.
  assign early_load = row_bin && row_first && (row_mask != '0);
  assign first_load = row_bin && row_last;
  assign last_load  = row_bin && (row_last || row_ingest) && (row_mask != '0);

  cell_clock_gate u_early_gate (
    .clk     (clk),
    .en      (early_load),
    .test_en (scan_en),
    .gclk    (early_clk)
  );

  cell_clock_gate u_first_gate (
    .clk     (clk),
    .en      (first_load),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  cell_clock_gate u_last_gate (
    .clk     (clk),
    .en      (last_load),
    .test_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge early_clk) begin
    early_first_prim <= lowest_prim;
  end

  always_ff @(posedge first_clk) begin
    range_first_prim <= early_first_prim;
  end

  always_ff @(posedge last_clk) begin
    range_last_prim <= highest_prim;
  end

  // ------------------------------------------------------------------
  // Merge input
  // ------------------------------------------------------------------

  source_t [LANES-1:0] merge_source;
  logic [LANES-1:0]    merge_mask;
  logic [LANES-1:0]    merge_upper;
  logic [PLEN_W-1:0]   merge_plen;
  logic                merge_valid;
  logic                merge_last;
  logic                merge_discard;

  if (LANES == 8) begin : g_full_row

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        merge_source[i] = source(lane_q[i]);
      end
    end

    assign merge_mask    = row_mask;
    assign merge_upper   = row_upper;
    assign merge_plen    = row_plen;
    assign merge_valid   = row_bin;
    assign merge_last    = row_last;
    assign merge_discard = row_discard;

  end else begin : g_half_row

    // A bank row is merged lanes 0 to 3 first. Lanes 4 to 7 wait a cycle
    // here, because the transport register may take an emitter row then.
    // Ingest rows fill lanes 0 and 1 only and take one cycle.
    source_t [3:0]     hold_source;
    logic [3:0]        hold_mask;
    logic [3:0]        hold_upper;
    logic [PLEN_W-1:0] hold_plen;
    logic              hold_valid;
    logic              hold_last;
    logic              hold_load;
    logic              hold_clk;

    assign hold_load = row_bin && !row_ingest;

    cell_clock_gate u_hold_gate (
      .clk     (clk),
      .en      (hold_load),
      .test_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      for (int i = 0; i < 4; i++) begin
        hold_source[i] <= source(lane_q[i+4]);
      end
      hold_mask  <= row_mask[7:4];
      hold_upper <= row_upper[7:4];
      hold_plen  <= row_plen;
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
        merge_source[i] = hold_valid ? hold_source[i] : source(lane_q[i]);
      end
    end

    assign merge_mask    = hold_valid ? hold_mask : row_mask[3:0];
    assign merge_upper   = hold_valid ? hold_upper : row_upper[3:0];
    assign merge_plen    = hold_valid ? hold_plen : row_plen;
    assign merge_valid   = hold_valid || row_bin;
    assign merge_last    = hold_valid ? hold_last : row_last && row_ingest;
    assign merge_discard = !hold_valid && row_discard;

    // Binned rows come at most once every two cycles
    always_ff @(posedge clk) begin
      if (!rst && checks_armed) begin
        assert (!(hold_valid && row_bin));
      end
    end

  end

  // ------------------------------------------------------------------
  // Stage 1, cycle t+5: bins, tails, merge of lane pairs
  // ------------------------------------------------------------------
  // The stages form a prefix network. Stage s merges into each lane
  // whose index has bit s-1 set the lane just below its half block of
  // 2**(s-1) lanes. Keys are sorted, so two lanes share a bin only when
  // every lane between them does too. A lane that joins the lane below
  // starts from its own delta, the gap to that record, and merges take
  // the minimum.

  logic [LANES-1:0]      fresh_valid;
  logic [LANES-1:0][3:0] fresh_bin;
  logic [LANES:0]        fresh_join;
  lane_t [LANES-1:0]     fresh;
  lane_t [LANES-1:0]     stage1_next;
  logic [PLEN_W-1:0]     row_delta_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      fresh_valid[i] = merge_mask[i];
      fresh_bin[i]   = bin_index(merge_source[i].key, merge_plen, merge_upper[i]);
    end

    fresh_join = '0;
    for (int i = 1; i < LANES; i++) begin
      fresh_join[i] = fresh_valid[i-1] && fresh_valid[i] && (fresh_bin[i-1] == fresh_bin[i]);
    end

    for (int i = 0; i < LANES; i++) begin
      fresh[i].valid = fresh_valid[i];
      fresh[i].tail  = fresh_valid[i] && !fresh_join[i+1];
      fresh[i].bin   = fresh_bin[i];
      fresh[i].plen  = fresh_join[i] ? merge_source[i].delta : PLEN_EQUAL;
      fresh[i].box   = merge_source[i].box;
    end

    for (int i = 0; i < LANES; i++) begin
      if (i % 2 == 1 && fresh_join[i]) begin
        stage1_next[i] = merge(fresh[i-1], fresh[i]);
      end else begin
        stage1_next[i] = fresh[i];
      end
    end

    // Delta of the row's first record, for a bin that the row continues
    row_delta_next = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (fresh_valid[i]) begin
        row_delta_next = merge_source[i].delta;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stages 2 and 3, cycles t+6 and t+7: blocks of four and eight lanes
  // ------------------------------------------------------------------

  lane_t [LANES-1:0] stage1;
  lane_t [LANES-1:0] stage2;
  lane_t [LANES-1:0] stage3;
  lane_t [LANES-1:0] stage2_next;
  lane_t [LANES-1:0] stage3_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (i % 4 >= 2 && same_segment(stage1[i-i%2-1], stage1[i])) begin
        stage2_next[i] = merge(stage1[i-i%2-1], stage1[i]);
      end else begin
        stage2_next[i] = stage1[i];
      end
    end

    for (int i = 0; i < LANES; i++) begin
      if (i % 8 >= 4 && same_segment(stage2[i-i%4-1], stage2[i])) begin
        stage3_next[i] = merge(stage2[i-i%4-1], stage2[i]);
      end else begin
        stage3_next[i] = stage2[i];
      end
    end
  end

  // Row control
  logic [3:1]        stage_valid;
  logic [3:1]        stage_last;
  logic [3:1]        stage_discard;
  logic [PLEN_W-1:0] stage1_delta;
  logic [PLEN_W-1:0] stage2_delta;
  logic [PLEN_W-1:0] stage3_delta;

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
    stage1       <= stage1_next;
    stage1_delta <= row_delta_next;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2       <= stage2_next;
    stage2_delta <= stage1_delta;
  end

  always_ff @(posedge stage_clk[3]) begin
    stage3       <= stage3_next;
    stage3_delta <= stage2_delta;
  end

  // ------------------------------------------------------------------
  // Segment outputs
  // ------------------------------------------------------------------

  assign seg_row_valid = stage_valid[3];
  assign seg_last      = stage_last[3];
  assign seg_discard   = stage_discard[3];
  assign seg_row_delta = stage3_delta;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      seg_valid[i] = stage_valid[3] && stage3[i].valid;
      seg_tail[i]  = stage_valid[3] && stage3[i].tail;
      seg_bin[i]   = stage3[i].bin;
      seg_box[i]   = stage3[i].box;
      seg_plen[i]  = stage3[i].plen;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(ing_valid && (side_bin || side_em)));
      assert (!(row_bin && row_first && row_last));
    end
  end

endmodule
