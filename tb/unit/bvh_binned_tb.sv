// ----------------------------------------------------------------------
// bvh_binned_tb.sv
// Unit test of the merge tree, bins and split
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bvh_binned_tb;

  import bvh_pkg::*;

  parameter int LANES = 8;

  // Issue to snapshot, and the split's own latency from issue
  localparam int SNAP_DELAY = (LANES == 8) ? 8 : 9;
  localparam int PACE       = 8 / LANES;
  localparam int LAT_BANK   = SNAP_DELAY + 22;
  localparam int LAT_INGEST = 27;
  localparam int LAT_LIMIT  = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // ------------------------------------------------------------------
  // Units under test
  // ------------------------------------------------------------------

  record_t [7:0] rd_data;
  logic          side_bin = 1'b0;
  logic          side_em = 1'b0;
  logic          side_first = 1'b0;
  logic          side_last = 1'b0;
  logic [7:0]    side_row = '0;
  task_t         side_task = '0;

  logic          ing_valid = 1'b0;
  record_t [1:0] ing_rec;
  logic [1:0]    ing_lane_valid = '0;
  logic [10:0]   ing_base = '0;
  logic          ing_last = 1'b0;
  logic          ing_discard = 1'b0;
  task_t         ing_task = '0;

  logic          sched_lat_start = 1'b0;
  logic          ingest_lat_start = 1'b0;
  logic          lat_start;

  record_t [7:0] lane_q;
  logic          lane_em_valid;
  logic [7:0]    lane_row;

  logic                              seg_row_valid;
  logic                              seg_last;
  logic                              seg_discard;
  logic [PLEN_W-1:0]                 seg_row_delta;
  logic [LANES-1:0]                  seg_valid;
  logic [LANES-1:0]                  seg_tail;
  logic [LANES-1:0][3:0]             seg_bin;
  box_t [LANES-1:0]                  seg_box;
  logic [LANES-1:0][PLEN_W-1:0]      seg_plen;
  logic [IDX_W-1:0]                  range_first;
  logic [IDX_W-1:0]                  range_node;
  logic [PLEN_W-1:0]                 range_plen;
  logic [PRIM_W-1:0]                 range_first_prim;
  logic [PRIM_W-1:0]                 range_last_prim;

  logic                              snap_take;
  box_t [NUM_BINS-1:0]               snap_box;
  logic [NUM_BINS-1:0][CNT_W-1:0]    snap_count;
  logic [NUM_BINS-1:0][PLEN_W-1:0]   snap_plen;

  logic       node_valid;
  node_t      node;
  logic       stk_push;
  task_t      stk_push_task;
  logic       fifo_push;
  task_t      fifo_push_task;
  logic       split_done;
  logic [5:0] split_free_in;
  logic       lat_valid;
  logic [7:0] lat_cycles;

  assign lat_start = sched_lat_start || ingest_lat_start;

  bvh_merge_tree #(.LANES(LANES)) u_merge (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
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

  bvh_bins #(.LANES(LANES)) u_bins (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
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

  bvh_split u_split (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .snap_take        (snap_take),
    .snap_box         (snap_box),
    .snap_count       (snap_count),
    .snap_plen        (snap_plen),
    .range_first      (range_first),
    .range_node       (range_node),
    .range_plen       (range_plen),
    .range_first_prim (range_first_prim),
    .range_last_prim  (range_last_prim),
    .node_valid       (node_valid),
    .node             (node),
    .stk_push         (stk_push),
    .stk_push_task    (stk_push_task),
    .fifo_push        (fifo_push),
    .fifo_push_task   (fifo_push_task),
    .split_done       (split_done),
    .split_free_in    (split_free_in),
    .lat_start        (lat_start),
    .lat_valid        (lat_valid),
    .lat_cycles       (lat_cycles)
  );

  // ------------------------------------------------------------------
  // Record memory and reference split
  // ------------------------------------------------------------------

  record_t mem [MAX_RECORDS];

  int errors = 0;

  function automatic int prefix(logic [KEY_W-1:0] a, logic [KEY_W-1:0] b);
    for (int i = KEY_W - 1; i >= 0; i--) begin
      if (a[i] != b[i]) begin
        return KEY_W - 1 - i;
      end
    end
    return KEY_W;
  endfunction

  function automatic int ref_bin(logic [KEY_W-1:0] key, int plen, bit upper);
    int r;
    if (plen == KEY_W) begin
      return upper ? 15 : 0;
    end
    r = KEY_W - plen;
    if (r >= 4) begin
      return int'((key >> (r - 4)) & 30'hF);
    end
    return int'(key & ((30'd1 << r) - 30'd1)) << (4 - r);
  endfunction

  function automatic box_t join_box(box_t a, box_t b);
    box_t u;
    u.min_x = (b.min_x < a.min_x) ? b.min_x : a.min_x;
    u.min_y = (b.min_y < a.min_y) ? b.min_y : a.min_y;
    u.min_z = (b.min_z < a.min_z) ? b.min_z : a.min_z;
    u.max_x = (b.max_x > a.max_x) ? b.max_x : a.max_x;
    u.max_y = (b.max_y > a.max_y) ? b.max_y : a.max_y;
    u.max_z = (b.max_z > a.max_z) ? b.max_z : a.max_z;
    return u;
  endfunction

  function automatic longint span(logic [COORD_W-1:0] low, logic [COORD_W-1:0] high);
    return (high > low) ? longint'(high) - longint'(low) : 64'd0;
  endfunction

  function automatic longint area(box_t b);
    longint x;
    longint y;
    longint z;
    x = span(b.min_x, b.max_x);
    y = span(b.min_y, b.max_y);
    z = span(b.min_z, b.max_z);
    return x * y + y * z + z * x;
  endfunction

  function automatic box_t range_box(int first, int last);
    box_t u;
    u = mem[first].box;
    for (int i = first + 1; i <= last; i++) begin
      u = join_box(u, mem[i].box);
    end
    return u;
  endfunction

  typedef struct {
    task_t  range;
    node_t  node;
    task_t  fifo_task [2];
    int     fifo_count;
    int     fifo_seen;
    task_t  stk_task [2];
    int     stk_count;
    int     stk_seen;
    int     latency;
  } expect_t;

  // Cases seen
  int seen_ranges = 0;
  int seen_equal = 0;
  int seen_few_bits = 0;
  int seen_tie = 0;
  int seen_left_leaf = 0;
  int seen_right_leaf = 0;
  int seen_same_queue = 0;
  int seen_stack_child = 0;
  int seen_fifo_child = 0;
  int seen_ingest = 0;
  int seen_clamp = 0;
  int seen_tight = 0;
  int seen_follow = 0;
  int seen_one_bin = 0;
  int seen_many_bins = 0;
  int seen_row_gap = 0;
  int seen_outside_gap = 0;
  int seen_ingest_leaf = 0;

  // Prefix cases of a child of two or more records. The bins never see
  // keys, so a child within one bin takes its plen from the deltas, from
  // a gap between two rows (or row halves) when that gap is the
  // narrowest, and never from the gap in front of the range.
  function automatic void child_cases(int first, int last, int range_first, int range_plen,
                                      int range_count, int piece);
    int plen;
    int narrowest;
    bit within_piece;
    plen         = prefix(mem[first].key, mem[last].key);
    narrowest    = KEY_W;
    within_piece = 1'b0;
    for (int g = first + 1; g <= last; g++) begin
      if (prefix(mem[g - 1].key, mem[g].key) < narrowest) begin
        narrowest = prefix(mem[g - 1].key, mem[g].key);
      end
    end
    for (int g = first + 1; g <= last; g++) begin
      if (prefix(mem[g - 1].key, mem[g].key) == narrowest && g % piece != 0) begin
        within_piece = 1'b1;
      end
    end
    if (ref_bin(mem[first].key, range_plen, (first - range_first) >= range_count / 2)
        == ref_bin(mem[last].key, range_plen, (last - range_first) >= range_count / 2)) begin
      seen_one_bin++;
      if (!within_piece) begin
        seen_row_gap++;
      end
    end else begin
      seen_many_bins++;
    end
    if (first == range_first && first > 0 && prefix(mem[first - 1].key, mem[first].key) < plen) begin
      seen_outside_gap++;
    end
  endfunction

  function automatic expect_t reference(task_t t, int latency, int piece);
    expect_t e;
    int      first;
    int      last;
    int      count;
    int      plen;
    int      bin_count [16];
    box_t    bin_box [16];
    longint  best_cost;
    int      best_boundary;
    int      best_left;
    int      split;
    int      left_count;
    int      right_count;
    task_t   left;
    task_t   right;
    bit      left_fifo;
    bit      right_fifo;

    first = int'(t.first);
    count = int'(t.count);
    last  = first + count - 1;
    plen  = int'(t.plen);

    for (int b = 0; b < 16; b++) begin
      bin_count[b] = 0;
      bin_box[b]   = BOX_EMPTY;
    end
    for (int i = first; i <= last; i++) begin
      int b;
      b = ref_bin(mem[i].key, plen, (i - first) >= count / 2);
      bin_count[b]++;
      bin_box[b] = join_box(bin_box[b], mem[i].box);
    end

    best_boundary = -1;
    best_cost     = 0;
    best_left     = 0;
    for (int b = 1; b < 16; b++) begin
      int     nl;
      int     nr;
      box_t   lb;
      box_t   rb;
      longint cost;
      nl = 0;
      nr = 0;
      lb = BOX_EMPTY;
      rb = BOX_EMPTY;
      for (int k = 0; k < b; k++) begin
        nl += bin_count[k];
        lb = join_box(lb, bin_box[k]);
      end
      for (int k = b; k < 16; k++) begin
        nr += bin_count[k];
        rb = join_box(rb, bin_box[k]);
      end
      if (nl == 0 || nr == 0) begin
        continue;
      end
      cost = area(lb) * nl + area(rb) * nr;
      if (best_boundary >= 0 && cost == best_cost) begin
        seen_tie++;
      end
      if (best_boundary < 0 || cost < best_cost) begin
        best_boundary = b;
        best_cost     = cost;
        best_left     = nl;
      end
    end
    if (best_boundary < 0) begin
      $fatal(1, "reference: no valid boundary for range %0d+%0d", first, count);
    end

    split       = first + best_left;
    left_count  = best_left;
    right_count = count - best_left;

    e.range     = t;
    e.latency   = latency;
    e.node      = '0;
    e.node.index = t.node;
    e.node.lbox  = range_box(first, split - 1);
    e.node.rbox  = range_box(split, last);
    e.node.lref  = (left_count == 1) ? leaf_ref(mem[first].prim) : node_ref(IDX_W'(split - 1));
    e.node.rref  = (right_count == 1) ? leaf_ref(mem[last].prim) : node_ref(IDX_W'(split));

    left.side   = 1'b0;
    left.first  = IDX_W'(first);
    left.count  = CNT_W'(left_count);
    left.node   = IDX_W'(split - 1);
    left.plen   = PLEN_W'(prefix(mem[first].key, mem[split - 1].key));
    right.side  = 1'b1;
    right.first = IDX_W'(split);
    right.count = CNT_W'(right_count);
    right.node  = IDX_W'(split);
    right.plen  = PLEN_W'(prefix(mem[split].key, mem[last].key));

    e.fifo_count = 0;
    e.stk_count  = 0;
    e.fifo_seen  = 0;
    e.stk_seen   = 0;
    left_fifo    = left_count <= LEAF_MAX;
    right_fifo   = right_count <= LEAF_MAX;
    if (left_count >= 2) begin
      if (left_fifo) begin
        e.fifo_task[e.fifo_count++] = left;
      end else begin
        e.stk_task[e.stk_count++] = left;
      end
    end
    if (right_count >= 2) begin
      if (right_fifo) begin
        e.fifo_task[e.fifo_count++] = right;
      end else begin
        e.stk_task[e.stk_count++] = right;
      end
    end
    if (e.fifo_count == 2 || e.stk_count == 2) begin
      e.latency++;
      seen_same_queue++;
    end

    if (left_count >= 2) begin
      child_cases(first, split - 1, first, plen, count, piece);
    end
    if (right_count >= 2) begin
      child_cases(split, last, first, plen, count, piece);
    end

    seen_ranges++;
    seen_fifo_child  += e.fifo_count;
    seen_stack_child += e.stk_count;
    if (plen == KEY_W) begin
      seen_equal++;
    end else if (plen > KEY_W - 4) begin
      seen_few_bits++;
    end
    if (left_count == 1) begin
      seen_left_leaf++;
    end
    if (right_count == 1) begin
      seen_right_leaf++;
    end
    if (piece == 2 && (left_count == 1 || right_count == 1)) begin
      seen_ingest_leaf++;
    end
    return e;
  endfunction

  // ------------------------------------------------------------------
  // Read scheduler model
  // ------------------------------------------------------------------

  typedef struct packed {
    logic       bin;
    logic       em;
    logic       first;
    logic       last;
    logic [7:0] row;
    task_t      range;
  } issue_t;

  task_t   pending [$];
  expect_t expected [$];
  int      push_index = 0;
  int      node_index = 0;
  int      max_latency = 0;
  int      min_latency = 1000;

  issue_t  line [3];
  bit      range_active = 1'b0;
  task_t   range;
  int      range_row;
  int      range_last_row;
  int      pace_wait = 0;
  int      flight = 0;
  int      em_percent = 0;
  bit      em_check = 1'b0;
  logic [7:0] em_check_row;
  int      cycle = 0;

  function automatic issue_t no_issue();
    issue_t i;
    i = '0;
    return i;
  endfunction

  always @(negedge clk) begin
    issue_t now;
    issue_t late;

    cycle++;

    // Emitter pass-through of the row driven a cycle ago
    if (!rst) begin
      if (lane_em_valid !== em_check) begin
        $error("lane_em_valid %b, expected %b", lane_em_valid, em_check);
        errors++;
      end
      if (em_check) begin
        if (lane_row !== em_check_row) begin
          $error("lane_row %0d, expected %0d", lane_row, em_check_row);
          errors++;
        end
        for (int j = 0; j < 8; j++) begin
          if (lane_q[j] !== mem[int'(em_check_row) * 8 + j]) begin
            $error("lane_q[%0d] of row %0d differs", j, em_check_row);
            errors++;
          end
        end
      end
    end

    // Rows issued three cycles ago reach the merge tree now
    late       = line[2];
    side_bin   = late.bin;
    side_em    = late.em;
    side_first = late.first;
    side_last  = late.last;
    side_row   = late.row;
    if (late.bin) begin
      side_task = late.range;
    end
    for (int j = 0; j < 8; j++) begin
      rd_data[j] = (late.bin || late.em) ? mem[int'(late.row) * 8 + j] : 'x;
    end
    em_check     = late.em;
    em_check_row = late.row;

    // Issue in this cycle
    now             = no_issue();
    sched_lat_start = 1'b0;
    if (!rst) begin
      if (!range_active && pending.size() > 0) begin
        range          = pending.pop_front();
        range_active   = 1'b1;
        range_row      = int'(range.first) / 8;
        range_last_row = (int'(range.first) + int'(range.count) - 1) / 8;
      end

      if ($urandom_range(99) < em_percent) begin
        now.em  = 1'b1;
        now.row = 8'($urandom_range(255));
      end else if (range_active && pace_wait == 0) begin
        if (range_row != range_last_row || (split_free_in <= 6'd8 && flight == 0)) begin
          if (line[PACE-1].last && range_row == int'(range.first) / 8) begin
            seen_follow++;
          end
          now.bin   = 1'b1;
          now.first = (range_row == int'(range.first) / 8);
          now.last  = (range_row == range_last_row);
          now.row   = 8'(range_row);
          now.range = range;
          pace_wait = PACE;
          if (now.last) begin
            if (split_free_in == 6'd8) begin
              seen_tight++;
            end
            sched_lat_start = 1'b1;
            flight          = SNAP_DELAY;
            expected.push_back(reference(range, LAT_BANK, LANES));
            range_active = 1'b0;
            if (pending.size() > 0) begin
              range          = pending.pop_front();
              range_active   = 1'b1;
              range_row      = int'(range.first) / 8;
              range_last_row = (int'(range.first) + int'(range.count) - 1) / 8;
            end
          end else begin
            range_row++;
          end
        end
      end
      if (pace_wait > 0) begin
        pace_wait--;
      end
      if (flight > 0) begin
        flight--;
      end
    end
    line[2] = line[1];
    line[1] = line[0];
    line[0] = now;
  end

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------

  always @(negedge clk) begin
    if (!rst) begin
      if (stk_push || fifo_push || split_done || lat_valid) begin
        if (push_index >= expected.size()) begin
          $error("child write with no range outstanding");
          errors++;
        end else begin
          if (fifo_push) begin
            if (expected[push_index].fifo_seen >= expected[push_index].fifo_count) begin
              $error("range %0d+%0d: extra FIFO write %p", expected[push_index].range.first,
                     expected[push_index].range.count, fifo_push_task);
              errors++;
            end else if (fifo_push_task !== expected[push_index].fifo_task[expected[push_index].fifo_seen]) begin
              $error("range %0d+%0d: FIFO task %p, expected %p", expected[push_index].range.first,
                     expected[push_index].range.count, fifo_push_task,
                     expected[push_index].fifo_task[expected[push_index].fifo_seen]);
              errors++;
            end
            expected[push_index].fifo_seen++;
          end
          if (stk_push) begin
            if (expected[push_index].stk_seen >= expected[push_index].stk_count) begin
              $error("range %0d+%0d: extra stack write %p", expected[push_index].range.first,
                     expected[push_index].range.count, stk_push_task);
              errors++;
            end else if (stk_push_task !== expected[push_index].stk_task[expected[push_index].stk_seen]) begin
              $error("range %0d+%0d: stack task %p, expected %p", expected[push_index].range.first,
                     expected[push_index].range.count, stk_push_task,
                     expected[push_index].stk_task[expected[push_index].stk_seen]);
              errors++;
            end
            expected[push_index].stk_seen++;
          end
          if (lat_valid !== split_done) begin
            $error("lat_valid %b with split_done %b", lat_valid, split_done);
            errors++;
          end
          if (split_done) begin
            if (expected[push_index].fifo_seen != expected[push_index].fifo_count
                || expected[push_index].stk_seen != expected[push_index].stk_count) begin
              $error("range %0d+%0d: split_done after %0d FIFO and %0d stack writes",
                     expected[push_index].range.first, expected[push_index].range.count,
                     expected[push_index].fifo_seen, expected[push_index].stk_seen);
              errors++;
            end
            if (int'(lat_cycles) != expected[push_index].latency || lat_cycles > LAT_LIMIT) begin
              $error("range %0d+%0d: latency %0d, expected %0d", expected[push_index].range.first,
                     expected[push_index].range.count, lat_cycles, expected[push_index].latency);
              errors++;
            end
            if (int'(lat_cycles) > max_latency) begin
              max_latency = int'(lat_cycles);
            end
            if (int'(lat_cycles) < min_latency) begin
              min_latency = int'(lat_cycles);
            end
            push_index++;
          end
        end
      end

      if (node_valid) begin
        if (node_index >= push_index) begin
          $error("node before its child writes");
          errors++;
        end else if (node !== expected[node_index].node) begin
          $error("range %0d+%0d: node %p, expected %p", expected[node_index].range.first,
                 expected[node_index].range.count, node, expected[node_index].node);
          errors++;
        end
        node_index++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Record sets
  // ------------------------------------------------------------------

  function automatic box_t random_box(int size);
    box_t b;
    int   x;
    int   y;
    int   z;
    x = $urandom_range(4095 - size);
    y = $urandom_range(4095 - size);
    z = $urandom_range(4095 - size);
    b.min_x = COORD_W'(x);
    b.min_y = COORD_W'(y);
    b.min_z = COORD_W'(z);
    b.max_x = COORD_W'(x + $urandom_range(size));
    b.max_y = COORD_W'(y + $urandom_range(size));
    b.max_z = COORD_W'(z + $urandom_range(size));
    // Some boxes come inverted on one axis, so the extent clamps at 0
    if ($urandom_range(19) == 0) begin
      b.min_y = b.max_y + COORD_W'(1 + $urandom_range(200));
      seen_clamp++;
    end
    return b;
  endfunction

  function automatic record_t random_record(logic [KEY_W-1:0] key, int size);
    record_t r;
    r.key   = key;
    r.box   = random_box(size);
    r.prim  = PRIM_W'($urandom);
    r.delta = '0;
    return r;
  endfunction

  // Deltas as the ingest writes them
  task automatic set_deltas();
    mem[0].delta = '0;
    for (int i = 1; i < MAX_RECORDS; i++) begin
      mem[i].delta = 6'(prefix(mem[i - 1].key, mem[i].key));
    end
  endtask

  // Keys sorted in place
  task automatic sort_keys();
    logic [KEY_W-1:0] keys [$];
    for (int i = 0; i < MAX_RECORDS; i++) begin
      keys.push_back(mem[i].key);
    end
    keys.sort();
    for (int i = 0; i < MAX_RECORDS; i++) begin
      mem[i].key = keys[i];
    end
    set_deltas();
  endtask

  task automatic fill_uniform();
    for (int i = 0; i < MAX_RECORDS; i++) begin
      mem[i] = random_record(KEY_W'($urandom), 300);
    end
    sort_keys();
  endtask

  // Keys in a few narrow clusters, with many repeats
  task automatic fill_clustered();
    logic [KEY_W-1:0] base;
    int               width;
    int               left;
    int               i;
    i = 0;
    while (i < MAX_RECORDS) begin
      base  = KEY_W'($urandom);
      width = $urandom_range(12);
      left  = $urandom_range(30, 400);
      while (left > 0 && i < MAX_RECORDS) begin
        mem[i] = random_record(base + KEY_W'($urandom_range((1 << width) - 1)), 100);
        i++;
        left--;
      end
    end
    sort_keys();
  endtask

  task automatic fill_equal();
    logic [KEY_W-1:0] key;
    key = KEY_W'($urandom);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      mem[i] = random_record(key, 500);
    end
    set_deltas();
  endtask

  // Keys differ only in their three low bits
  task automatic fill_low_bits();
    logic [KEY_W-1:0] base;
    base = KEY_W'($urandom) & ~KEY_W'(7);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      mem[i] = random_record(base + KEY_W'($urandom_range(7)), 400);
    end
    sort_keys();
  endtask

  // Boxes that make many boundaries cost the same
  task automatic fill_ties(int kind);
    box_t same;
    fill_uniform();
    same = random_box(600);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      case (kind)
        0: mem[i].box = same;
        1: begin
          mem[i].box.max_x = mem[i].box.min_x;
          mem[i].box.max_y = mem[i].box.min_y;
          mem[i].box.max_z = mem[i].box.min_z;
        end
        default: begin
          mem[i].box = ($urandom_range(1) == 0) ? same : '{max_z: 12'd0, max_y: 12'd0, max_x: 12'd0,
                                                       min_z: 12'd100, min_y: 12'd100, min_x: 12'd100};
        end
      endcase
    end
  endtask

  // Blocks whose first or last record sits alone in its bin with a box
  // far larger than the rest, so that SAH makes it a leaf
  task automatic fill_outliers(output task_t blocks [$]);
    int               i;
    int               block;
    int               size;
    task_t            t;
    logic [KEY_W-1:0] keys [$];
    box_t             whole;
    whole = '{max_z: 12'd4095, max_y: 12'd4095, max_x: 12'd4095,
              min_z: 12'd0, min_y: 12'd0, min_x: 12'd0};
    i     = 0;
    block = 0;
    blocks.delete();
    while (i + 65 <= MAX_RECORDS) begin
      size = $urandom_range(65, 300);
      if (MAX_RECORDS - (i + size) < 65) begin
        size = MAX_RECORDS - i;
      end
      keys.delete();
      for (int k = 0; k < size; k++) begin
        if (block % 2 == 0) begin
          keys.push_back((k == 0) ? 0 : (1 << 19) + $urandom_range((1 << 19) - 1));
        end else begin
          keys.push_back((k == 0) ? (1 << 20) - 1 : $urandom_range((1 << 19) - 1));
        end
      end
      keys.sort();
      for (int k = 0; k < size; k++) begin
        mem[i + k]          = random_record((KEY_W'(block) << 20) + keys[k], 40);
        mem[i + k].box.min_x = 12'd1000 + (mem[i + k].box.min_x & 12'd255);
        mem[i + k].box.max_x = mem[i + k].box.min_x + 12'd20;
        mem[i + k].box.min_z = 12'd2000 + (mem[i + k].box.min_z & 12'd255);
        mem[i + k].box.max_z = mem[i + k].box.min_z + 12'd20;
      end
      mem[(block % 2 == 0) ? i : i + size - 1].box = whole;
      t       = '0;
      t.first = IDX_W'(i);
      t.count = CNT_W'(size);
      blocks.push_back(t);
      i += size;
      block++;
    end
    set_deltas();
  endtask

  // A root whose first or last record sits alone in its bin with the
  // whole space as its box. The records past the root keep the order.
  task automatic fill_root_leaf(bit last_alone, int count);
    logic [KEY_W-1:0] keys [$];
    for (int k = 0; k < count; k++) begin
      if (last_alone) begin
        keys.push_back((k == count - 1) ? '1 : KEY_W'($urandom_range((1 << 29) - 1)));
      end else begin
        keys.push_back((k == 0) ? '0 : KEY_W'((1 << 29) + $urandom_range((1 << 29) - 1)));
      end
    end
    keys.sort();
    for (int i = 0; i < MAX_RECORDS; i++) begin
      mem[i]           = random_record((i < count) ? keys[i] : '1, 40);
      mem[i].box.min_x = 12'd1000 + (mem[i].box.min_x & 12'd255);
      mem[i].box.max_x = mem[i].box.min_x + 12'd20;
    end
    mem[last_alone ? count - 1 : 0].box = '{max_z: 12'd4095, max_y: 12'd4095, max_x: 12'd4095,
                                            min_z: 12'd0, min_y: 12'd0, min_x: 12'd0};
    set_deltas();
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  function automatic task_t make_task(int first, int count);
    task_t t;
    t.first = IDX_W'(first);
    t.count = CNT_W'(count);
    t.plen  = PLEN_W'(prefix(mem[first].key, mem[first + count - 1].key));
    t.node  = IDX_W'($urandom);
    t.side  = 1'($urandom);
    return t;
  endfunction

  function automatic task_t random_task();
    int count;
    int pick;
    pick = $urandom_range(99);
    if (pick < 50) begin
      count = $urandom_range(65, 200);
    end else if (pick < 85) begin
      count = $urandom_range(200, 1000);
    end else begin
      count = $urandom_range(1000, MAX_RECORDS);
    end
    return make_task($urandom_range(MAX_RECORDS - count), count);
  endfunction

  task automatic wait_idle();
    int limit;
    limit = 0;
    while (pending.size() > 0 || range_active || node_index < expected.size() || split_free_in != 0
           || flight != 0 || line[0].bin || line[1].bin || line[2].bin) begin
      @(negedge clk);
      limit++;
      if (limit > 200000) begin
        $fatal(1, "no progress: %0d ranges out, %0d nodes seen", expected.size(), node_index);
      end
    end
    // Let emitter rows drain before the memory changes
    em_percent = 0;
    repeat (12) @(negedge clk);
  endtask

  task automatic run_ranges(int number, int em_rate);
    em_percent = em_rate;
    for (int n = 0; n < number; n++) begin
      pending.push_back(random_task());
    end
    wait_idle();
  endtask

  // Root binned on arrival, one beat a cycle with a few gaps
  task automatic run_ingest(int count, bit discard, bit marker_alone);
    task_t root;
    int    beats;
    wait_idle();
    root       = '0;
    root.count = CNT_W'(count);
    beats      = (count + 1) / 2;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      while ($urandom_range(9) == 0) begin
        ing_valid = 1'b0;
        @(negedge clk);
      end
      ing_valid      = 1'b1;
      ing_rec[0]     = mem[2 * b];
      ing_rec[1]     = (2 * b + 1 < count) ? mem[2 * b + 1] : 'x;
      ing_lane_valid = (2 * b + 1 < count) ? 2'b11 : 2'b01;
      ing_base       = IDX_W'(2 * b);
      if (!marker_alone && b == beats - 1) begin
        ing_last         = !discard;
        ing_discard      = discard;
        ing_task         = root;
        ingest_lat_start = !discard;
      end
    end
    if (marker_alone) begin
      @(negedge clk);
      ing_valid        = 1'b1;
      ing_rec          = 'x;
      ing_lane_valid   = 2'b00;
      ing_last         = !discard;
      ing_discard      = discard;
      ing_task         = root;
      ingest_lat_start = !discard;
    end
    if (!discard) begin
      expected.push_back(reference(root, LAT_INGEST, 2));
      seen_ingest++;
    end
    @(negedge clk);
    ing_valid        = 1'b0;
    ing_rec          = 'x;
    ing_lane_valid   = 2'b00;
    ing_last         = 1'b0;
    ing_discard      = 1'b0;
    ingest_lat_start = 1'b0;
    wait_idle();
  endtask

  // A job size whose first and last keys differ in bit 29
  function automatic int root_count(int parity);
    for (int n = MAX_RECORDS; n > LEAF_MAX; n--) begin
      if (n % 2 == parity && mem[0].key[KEY_W-1] != mem[n - 1].key[KEY_W-1] && $urandom_range(3) == 0) begin
        return n;
      end
    end
    return 0;
  endfunction

  initial begin
    task_t blocks [$];
    int    n;

    ing_rec = 'x;
    rd_data = 'x;
    fill_uniform();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Fixed ranges at the ends of the memory
    em_percent = 0;
    pending.push_back(make_task(0, MAX_RECORDS));
    pending.push_back(make_task(0, 65));
    pending.push_back(make_task(MAX_RECORDS - 65, 65));
    pending.push_back(make_task(7, 65));
    pending.push_back(make_task(9, 72));
    pending.push_back(make_task(1, MAX_RECORDS - 1));
    wait_idle();

    // Random ranges back to back, with and without emitter rows
    run_ranges(30, 0);
    run_ranges(30, 20);

    // Root on arrival, then a discarded root before ordinary ranges
    n = root_count(0);
    if (n > 0) begin
      run_ingest(n, 1'b0, 1'b1);
    end
    run_ingest(MAX_RECORDS, 1'b0, 1'b0);
    run_ingest(1001, 1'b1, 1'b1);
    run_ranges(5, 10);
    n = root_count(1);
    if (n > 0) begin
      run_ingest(n, 1'b0, 1'b0);
    end
    run_ingest(700, 1'b1, 1'b0);
    run_ranges(5, 0);

    fill_clustered();
    run_ranges(40, 10);

    fill_equal();
    run_ranges(10, 10);

    fill_low_bits();
    run_ranges(30, 10);

    for (int kind = 0; kind < 3; kind++) begin
      fill_ties(kind);
      run_ranges(12, 10);
    end

    fill_outliers(blocks);
    em_percent = 5;
    foreach (blocks[i]) begin
      pending.push_back(make_task(int'(blocks[i].first), int'(blocks[i].count)));
    end
    wait_idle();

    // Roots on arrival with a leaf child, which the bins name from the
    // first or the last ingest row
    fill_root_leaf(1'b1, 301);
    run_ingest(301, 1'b0, 1'b1);
    fill_root_leaf(1'b0, 300);
    run_ingest(300, 1'b0, 1'b0);
    fill_root_leaf(1'b1, 300);
    run_ingest(300, 1'b0, 1'b0);

    // Summary
    $display("ranges %0d (ingest %0d), all-equal %0d, under 4 key bits %0d, tied boundaries %0d",
             seen_ranges, seen_ingest, seen_equal, seen_few_bits, seen_tie);
    $display("left leaves %0d, right leaves %0d, same-queue pairs %0d, FIFO children %0d, stack children %0d",
             seen_left_leaf, seen_right_leaf, seen_same_queue, seen_fifo_child, seen_stack_child);
    $display("last rows issued at split_free_in 8: %0d, first rows right after a last row: %0d",
             seen_tight, seen_follow);
    $display("child plen from one bin %0d (row gap %0d), several bins %0d, gap before the range %0d",
             seen_one_bin, seen_row_gap, seen_many_bins, seen_outside_gap);
    $display("roots on arrival with a leaf child %0d", seen_ingest_leaf);
    $display("split latency %0d to %0d cycles (LANES %0d, limit %0d)", min_latency, max_latency,
             LANES, LAT_LIMIT);

    if (seen_equal == 0 || seen_few_bits == 0 || seen_tie == 0 || seen_left_leaf == 0
        || seen_right_leaf == 0 || seen_same_queue == 0 || seen_ingest == 0 || seen_clamp == 0
        || seen_tight == 0 || seen_follow == 0 || seen_one_bin == 0 || seen_row_gap == 0
        || seen_many_bins == 0 || seen_outside_gap == 0 || seen_ingest_leaf < 3) begin
      $error("a required case was not reached");
      errors++;
    end
    if (push_index != expected.size() || node_index != expected.size()) begin
      $error("%0d ranges, %0d decisions, %0d nodes", expected.size(), push_index, node_index);
      errors++;
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
