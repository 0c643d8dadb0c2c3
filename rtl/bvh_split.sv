// ----------------------------------------------------------------------
// bvh_split.sv
// Snapshot, SAH sweep and child tasks
// ----------------------------------------------------------------------

module bvh_split
  import bvh_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // Bins' next state and the range from the merge tree
  input  logic                               snap_take,
  input  box_t [NUM_BINS-1:0]                snap_box,
  input  logic [NUM_BINS-1:0][CNT_W-1:0]     snap_count,
  input  logic [NUM_BINS-1:0][PLEN_W-1:0]    snap_plen,
  input  logic [IDX_W-1:0]                   range_first,
  input  logic [IDX_W-1:0]                   range_node,
  input  logic [PLEN_W-1:0]                  range_plen,
  input  logic [PRIM_W-1:0]                  range_first_prim,
  input  logic [PRIM_W-1:0]                  range_last_prim,

  // Node and child tasks
  output logic                               node_valid,
  output node_t                              node,
  output logic                               stk_push,
  output task_t                              stk_push_task,
  output logic                               fifo_push,
  output task_t                              fifo_push_task,
  output logic                               split_done,
  output logic [5:0]                         split_free_in,

  // Decision latency
  input  logic                               lat_start,
  output logic                               lat_valid,
  output logic [7:0]                         lat_cycles
);

  // ------------------------------------------------------------------
  // Schedule, in cycles from the one that holds the snapshot
  // ------------------------------------------------------------------

  localparam int SWEEP_LAST   = 14;
  localparam int PIPE_FIRST   = 1;
  localparam int PIPE_LAST    = 18;
  localparam int PUSH_FIRST   = 5;
  localparam int PUSH_LAST    = 11;
  localparam int PAIR_FIRST   = 12;
  localparam int PAIR_LAST    = 19;
  localparam int DECIDE       = 20;
  localparam int REPLAY_FIRST = 21;
  localparam int REPLAY_LAST  = 35;
  localparam int BUSY         = 36;

  localparam int LAT_LIMIT    = 40;

  // Bins from one end of the range up to a boundary. outer is the
  // non-empty bin nearest that end.
  typedef struct packed {
    box_t              box;
    logic [CNT_W-1:0]  count;
    logic [PLEN_W-1:0] plen;
    logic [3:0]        outer;
  } side_t;

  // Cost pipeline
  typedef struct packed {
    logic [COORD_W-1:0] x;
    logic [COORD_W-1:0] y;
    logic [COORD_W-1:0] z;
    logic [CNT_W-1:0]   count;
    logic [PLEN_W-1:0]  plen;
  } extent_t;

  typedef struct packed {
    logic [23:0]       xy;
    logic [23:0]       yz;
    logic [23:0]       zx;
    logic [CNT_W-1:0]  count;
    logic [PLEN_W-1:0] plen;
  } product_t;

  typedef struct packed {
    logic [25:0]       area;
    logic [CNT_W-1:0]  count;
    logic [PLEN_W-1:0] plen;
  } area_t;

  typedef struct packed {
    logic [37:0]       cost;
    logic [CNT_W-1:0]  count;
    logic [PLEN_W-1:0] plen;
  } cost_t;

  // A side's cost waiting for the other side of its boundary
  typedef struct packed {
    logic [37:0]       cost;
    logic [PLEN_W-1:0] plen;
  } waiting_t;

  // One boundary with both sides
  typedef struct packed {
    logic              valid;
    logic [38:0]       cost;
    logic [3:0]        boundary;
    logic [CNT_W-1:0]  left_count;
    logic [CNT_W-1:0]  right_count;
    logic [PLEN_W-1:0] left_plen;
    logic [PLEN_W-1:0] right_plen;
    logic [IDX_W-1:0]  left_last;
    logic [IDX_W-1:0]  right_first;
  } candidate_t;

  // Equal leading bits of two bin indices
  function automatic logic [1:0] bin_prefix(logic [3:0] a, logic [3:0] b);
    logic [3:0] diff;
    diff = a ^ b;
    if (diff[3]) begin
      return 2'd0;
    end else if (diff[2]) begin
      return 2'd1;
    end else if (diff[1]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // A side of one non-empty bin has that bin's plen. A side of several
  // has the range's plen plus the bin index bits that its outer and
  // inner bins share, because their keys differ first in the bin bits.
  function automatic side_t sweep(side_t held, logic restart, box_t box, logic [CNT_W-1:0] count,
                                  logic [PLEN_W-1:0] plen, logic [3:0] index,
                                  logic [PLEN_W-1:0] whole_plen);
    side_t s;
    if (restart) begin
      held.box   = BOX_EMPTY;
      held.count = '0;
    end
    s.box   = box_union(held.box, box);
    s.count = held.count + count;
    s.plen  = held.plen;
    s.outer = held.outer;
    if (count != '0) begin
      if (held.count == '0) begin
        s.plen  = plen;
        s.outer = index;
      end else begin
        s.plen = whole_plen + PLEN_W'(bin_prefix(held.outer, index));
      end
    end
    return s;
  endfunction

  function automatic logic [COORD_W-1:0] extent(logic [COORD_W-1:0] low, logic [COORD_W-1:0] high);
    return (high > low) ? high - low : '0;
  endfunction

  function automatic candidate_t candidate(waiting_t left, logic [CNT_W-1:0] left_count,
                                           waiting_t right, logic [CNT_W-1:0] right_count,
                                           logic [3:0] boundary, logic [IDX_W-1:0] first);
    candidate_t c;
    c.valid       = (left_count != '0) && (right_count != '0);
    c.cost        = {1'b0, left.cost} + {1'b0, right.cost};
    c.boundary    = boundary;
    c.left_count  = left_count;
    c.right_count = right_count;
    c.left_plen   = left.plen;
    c.right_plen  = right.plen;
    c.left_last   = first + left_count[IDX_W-1:0] - IDX_W'(1);
    c.right_first = first + left_count[IDX_W-1:0];
    return c;
  endfunction

  function automatic waiting_t waiting(cost_t c);
    return '{cost: c.cost, plen: c.plen};
  endfunction

  // ------------------------------------------------------------------
  // Schedule counter
  // ------------------------------------------------------------------
  // free_in counts down to the end of the replay, after which the next
  // snapshot may be held. The cycle number is derived from it.

  logic [5:0] free_in;
  logic [5:0] phase;
  logic       active;

  assign active        = (free_in != '0);
  assign phase         = 6'(BUSY) - free_in;
  assign split_free_in = free_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_in <= '0;
    end else if (snap_take) begin
      free_in <= 6'(BUSY);
    end else if (active) begin
      free_in <= free_in - 6'd1;
    end
  end

  logic first_pass;
  logic replay;
  logic pipe_load;
  logic stack_push;
  logic stack_pop;
  logic pair_load;
  logic pair_first;
  logic decide;

  assign first_pass = active && (phase <= 6'(SWEEP_LAST));
  assign replay     = active && (phase >= 6'(REPLAY_FIRST)) && (phase <= 6'(REPLAY_LAST));
  assign pipe_load  = active && (phase >= 6'(PIPE_FIRST)) && (phase <= 6'(PIPE_LAST));
  assign stack_push = active && (phase >= 6'(PUSH_FIRST)) && (phase <= 6'(PUSH_LAST));
  assign stack_pop  = active && (phase > 6'(PAIR_FIRST)) && (phase <= 6'(PAIR_LAST));
  assign pair_load  = active && (phase >= 6'(PAIR_FIRST)) && (phase <= 6'(DECIDE));
  assign pair_first = (phase == 6'(PAIR_FIRST));
  assign decide     = active && (phase == 6'(DECIDE));

  // Sweep step, 0 to 14 in the first pass and again in the replay
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (rst || snap_take || decide) begin
      step <= '0;
    end else if (active) begin
      step <= step + 4'd1;
    end
  end

  // ------------------------------------------------------------------
  // Snapshot
  // ------------------------------------------------------------------
  // The range's fields are read from the merge tree, not copied. They
  // change only at the next range's last row, and lat_start for that row
  // cannot come before split_done (checked below), which is after the
  // decision, the last cycle that reads them.

  box_t [NUM_BINS-1:0]              bin_box;
  logic [NUM_BINS-1:0][CNT_W-1:0]   bin_count;
  logic [NUM_BINS-1:0][PLEN_W-1:0]  bin_plen;

  logic snap_clk;

  cell_clock_gate u_snap_gate (
    .clk     (clk),
    .en      (snap_take),
    .test_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    bin_box    <= snap_box;
    bin_count  <= snap_count;
    bin_plen   <= snap_plen;
  end

  // ------------------------------------------------------------------
  // Sweeps: left from bin 0 up, right from bin 15 down
  // ------------------------------------------------------------------
  // After the decision the sweeps run once more and stop at the chosen
  // boundary, so that its two boxes need no storage per boundary.

  side_t      left_q;
  side_t      right_q;
  side_t      left_next;
  side_t      right_next;
  logic [3:0] right_bin;
  candidate_t best;
  logic       left_load;
  logic       right_load;

  assign right_bin = ~step;

  always_comb begin
    left_next  = sweep(left_q, step == '0, bin_box[step], bin_count[step], bin_plen[step],
                       step, range_plen);
    right_next = sweep(right_q, step == '0, bin_box[right_bin], bin_count[right_bin],
                       bin_plen[right_bin], right_bin, range_plen);
  end

  assign left_load  = first_pass || (replay && step < best.boundary);
  assign right_load = first_pass || (replay && right_bin >= best.boundary);

  logic left_clk;
  logic right_clk;

  cell_clock_gate u_left_gate (
    .clk     (clk),
    .en      (left_load),
    .test_en (scan_en),
    .gclk    (left_clk)
  );

  cell_clock_gate u_right_gate (
    .clk     (clk),
    .en      (right_load),
    .test_en (scan_en),
    .gclk    (right_clk)
  );

  always_ff @(posedge left_clk) begin
    left_q <= left_next;
  end

  always_ff @(posedge right_clk) begin
    right_q <= right_next;
  end

  // ------------------------------------------------------------------
  // Cost pipeline, both sides: extents, products, area, area x count
  // ------------------------------------------------------------------

  side_t    [1:0] side_q;
  extent_t  [1:0] extent_q;
  product_t [1:0] product_q;
  area_t    [1:0] area_q;
  cost_t    [1:0] cost_q;

  assign side_q = {right_q, left_q};

  logic pipe_clk;

  cell_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (pipe_load),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < 2; k++) begin
      extent_q[k].x     <= extent(side_q[k].box.min_x, side_q[k].box.max_x);
      extent_q[k].y     <= extent(side_q[k].box.min_y, side_q[k].box.max_y);
      extent_q[k].z     <= extent(side_q[k].box.min_z, side_q[k].box.max_z);
      extent_q[k].count <= side_q[k].count;
      extent_q[k].plen  <= side_q[k].plen;

      product_q[k].xy    <= extent_q[k].x * extent_q[k].y;
      product_q[k].yz    <= extent_q[k].y * extent_q[k].z;
      product_q[k].zx    <= extent_q[k].z * extent_q[k].x;
      product_q[k].count <= extent_q[k].count;
      product_q[k].plen  <= extent_q[k].plen;

      area_q[k].area  <= 26'(product_q[k].xy) + 26'(product_q[k].yz) + 26'(product_q[k].zx);
      area_q[k].count <= product_q[k].count;
      area_q[k].plen  <= product_q[k].plen;

      cost_q[k].cost  <= area_q[k].area * area_q[k].count;
      cost_q[k].count <= area_q[k].count;
      cost_q[k].plen  <= area_q[k].plen;
    end
  end

  // ------------------------------------------------------------------
  // Boundary pairs
  // ------------------------------------------------------------------
  // Boundary b has its left cost at cycle b+4 and its right cost at
  // 20-b. The earlier side waits in a stack, and from cycle 12 on the
  // boundaries 8-m and 8+m complete together at cycle 12+m. The stacks
  // keep no counts, because the waiting side's count is the range's
  // count less the other side's, taken at boundary 8 in cycle 12.

  waiting_t [6:0] left_stack;
  waiting_t [6:0] right_stack;

  logic stack_clk;

  cell_clock_gate u_stack_gate (
    .clk     (clk),
    .en      (stack_push || stack_pop),
    .test_en (scan_en),
    .gclk    (stack_clk)
  );

  always_ff @(posedge stack_clk) begin
    if (stack_push) begin
      left_stack  <= {left_stack[5:0], waiting(cost_q[0])};
      right_stack <= {right_stack[5:0], waiting(cost_q[1])};
    end else begin
      left_stack  <= {left_stack[6], left_stack[6:1]};
      right_stack <= {right_stack[6], right_stack[6:1]};
    end
  end

  candidate_t       low_next;
  candidate_t       high_next;
  candidate_t       low_q;
  candidate_t       high_q;
  logic [CNT_W-1:0] total_count;
  logic [CNT_W-1:0] low_left_count;

  assign low_left_count = pair_first ? cost_q[0].count : total_count - cost_q[1].count;

  always_comb begin
    low_next  = candidate(pair_first ? waiting(cost_q[0]) : left_stack[0], low_left_count,
                          waiting(cost_q[1]), cost_q[1].count,
                          4'(6'(DECIDE) - phase), range_first);
    high_next = candidate(waiting(cost_q[0]), cost_q[0].count,
                          right_stack[0], total_count - cost_q[0].count,
                          4'(phase - 6'd4), range_first);
    if (pair_first) begin
      high_next.valid = 1'b0;
    end
  end

  // Running best. The lower boundary of a pair lies below every boundary
  // seen so far and wins ties. The upper one lies above them and loses ties.
  candidate_t held;
  candidate_t best_next;
  logic       low_beats_held;
  logic       high_beats_held;
  logic       low_beats_high;

  always_comb begin
    held = best;
    if (phase == 6'(PAIR_FIRST + 1)) begin
      held.valid = 1'b0;
    end
    low_beats_held  = low_q.valid && (!held.valid || low_q.cost <= held.cost);
    high_beats_held = high_q.valid && (!held.valid || high_q.cost < held.cost);
    low_beats_high  = low_q.valid && (!high_q.valid || low_q.cost <= high_q.cost);
    if (low_beats_held && low_beats_high) begin
      best_next = low_q;
    end else if (high_beats_held && !low_beats_high) begin
      best_next = high_q;
    end else begin
      best_next = held;
    end
  end

  logic pair_clk;

  cell_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (pair_load),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    low_q  <= low_next;
    high_q <= high_next;
    best   <= best_next;
    if (pair_first) begin
      total_count <= cost_q[0].count + cost_q[1].count;
    end
  end

  // ------------------------------------------------------------------
  // Child tasks
  // ------------------------------------------------------------------

  function automatic task_t left_task(candidate_t c, logic [IDX_W-1:0] first);
    task_t t;
    t.side  = 1'b0;
    t.node  = c.left_last;
    t.plen  = c.left_plen;
    t.count = c.left_count;
    t.first = first;
    return t;
  endfunction

  function automatic task_t right_task(candidate_t c);
    task_t t;
    t.side  = 1'b1;
    t.node  = c.right_first;
    t.plen  = c.right_plen;
    t.count = c.right_count;
    t.first = c.right_first;
    return t;
  endfunction

  logic left_fifo;
  logic left_stk;
  logic right_fifo;
  logic right_stk;

  always_comb begin
    left_fifo  = best_next.left_count >= 12'd2 && best_next.left_count <= 12'(LEAF_MAX);
    left_stk   = best_next.left_count > 12'(LEAF_MAX);
    right_fifo = best_next.right_count >= 12'd2 && best_next.right_count <= 12'(LEAF_MAX);
    right_stk  = best_next.right_count > 12'(LEAF_MAX);
  end

  // The left child is written first, and a right child for the same
  // queue one cycle later
  logic second_fifo;
  logic second_stk;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_push   <= 1'b0;
      stk_push    <= 1'b0;
      second_fifo <= 1'b0;
      second_stk  <= 1'b0;
      split_done  <= 1'b0;
    end else begin
      if (decide) begin
        fifo_push   <= left_fifo || right_fifo;
        stk_push    <= left_stk || right_stk;
        second_fifo <= left_fifo && right_fifo;
        second_stk  <= left_stk && right_stk;
      end else begin
        fifo_push   <= second_fifo;
        stk_push    <= second_stk;
        second_fifo <= 1'b0;
        second_stk  <= 1'b0;
      end
      split_done <= (fifo_push || stk_push) && !(second_fifo || second_stk);
    end
  end

  // A range of more than 64 records has at most one leaf child. Its ID
  // is kept here, because the merge tree's range fields may change
  // before the node leaves.
  logic [IDX_W-1:0]  node_index;
  logic [PRIM_W-1:0] leaf_prim;

  always_ff @(posedge clk) begin
    if (decide) begin
      fifo_push_task <= left_fifo ? left_task(best_next, range_first) : right_task(best_next);
      stk_push_task  <= left_stk ? left_task(best_next, range_first) : right_task(best_next);
      node_index     <= range_node;
      leaf_prim      <= (best_next.left_count == 12'd1) ? range_first_prim : range_last_prim;
    end else if (second_fifo || second_stk) begin
      fifo_push_task <= right_task(best);
      stk_push_task  <= right_task(best);
    end
  end

  // ------------------------------------------------------------------
  // Node, after the replay
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= active && (phase == 6'(REPLAY_LAST));
    end
  end

  always_comb begin
    node.index = node_index;
    node.lbox  = left_q.box;
    node.rbox  = right_q.box;
    node.lref  = (best.left_count == 12'd1) ? leaf_ref(leaf_prim) : node_ref(best.left_last);
    node.rref  = (best.right_count == 12'd1) ? leaf_ref(leaf_prim) : node_ref(best.right_first);
  end

  // ------------------------------------------------------------------
  // Decision latency
  // ------------------------------------------------------------------

  logic       lat_running;
  logic [7:0] lat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      lat_running <= 1'b0;
    end else if (lat_start) begin
      lat_running <= 1'b1;
    end else if (lat_running) begin
      lat_running <= !split_done;
    end
  end

  always_ff @(posedge clk) begin
    if (lat_start) begin
      lat_count <= 8'd1;
    end else if (lat_running && lat_count != 8'hFF) begin
      lat_count <= lat_count + 8'd1;
    end
  end

  assign lat_valid  = split_done && lat_running;
  assign lat_cycles = lat_count;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // The checks start at the first reset, since the state before it is undefined
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(snap_take && free_in > 6'd1));
      assert (!(decide && !best_next.valid));
      assert (!(lat_start && lat_running && !split_done));
      assert (!lat_valid || lat_cycles <= 8'(LAT_LIMIT));
    end
  end

endmodule
