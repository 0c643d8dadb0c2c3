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

  // Bins' next state
  input  logic                               snap_take,
  input  task_t                              snap_task,
  input  box_t [NUM_BINS-1:0]                snap_box,
  input  logic [NUM_BINS-1:0][CNT_W-1:0]     snap_count,
  input  logic [NUM_BINS-1:0][KEY_W-1:0]     snap_first_key,
  input  logic [NUM_BINS-1:0][KEY_W-1:0]     snap_last_key,
  input  logic [NUM_BINS-1:0][PRIM_W-1:0]    snap_first_prim,
  input  logic [NUM_BINS-1:0][PRIM_W-1:0]    snap_last_prim,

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

  // Bins from one end of the range up to a boundary
  typedef struct packed {
    box_t              box;
    logic [CNT_W-1:0]  count;
    logic [KEY_W-1:0]  inner_key;
    logic [KEY_W-1:0]  outer_key;
    logic [PRIM_W-1:0] outer_prim;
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

  function automatic side_t sweep(side_t held, logic restart, box_t box, logic [CNT_W-1:0] count,
                                  logic [KEY_W-1:0] inner_key, logic [KEY_W-1:0] outer_key,
                                  logic [PRIM_W-1:0] outer_prim);
    side_t s;
    if (restart) begin
      held.box   = BOX_EMPTY;
      held.count = '0;
    end
    s.box        = box_union(held.box, box);
    s.count      = held.count + count;
    s.inner_key  = (count != '0) ? inner_key : held.inner_key;
    s.outer_key  = (held.count == '0) ? outer_key : held.outer_key;
    s.outer_prim = (held.count == '0) ? outer_prim : held.outer_prim;
    return s;
  endfunction

  function automatic logic [COORD_W-1:0] extent(logic [COORD_W-1:0] low, logic [COORD_W-1:0] high);
    return (high > low) ? high - low : '0;
  endfunction

  function automatic candidate_t candidate(cost_t left, cost_t right, logic [3:0] boundary,
                                           logic [IDX_W-1:0] first);
    candidate_t c;
    c.valid       = (left.count != '0) && (right.count != '0);
    c.cost        = {1'b0, left.cost} + {1'b0, right.cost};
    c.boundary    = boundary;
    c.left_count  = left.count;
    c.right_count = right.count;
    c.left_plen   = left.plen;
    c.right_plen  = right.plen;
    c.left_last   = first + left.count[IDX_W-1:0] - IDX_W'(1);
    c.right_first = first + left.count[IDX_W-1:0];
    return c;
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

  box_t  [NUM_BINS-1:0]              bin_box;
  logic  [NUM_BINS-1:0][CNT_W-1:0]   bin_count;
  logic  [NUM_BINS-1:0][KEY_W-1:0]   bin_first_key;
  logic  [NUM_BINS-1:0][KEY_W-1:0]   bin_last_key;
  logic  [NUM_BINS-1:0][PRIM_W-1:0]  bin_first_prim;
  logic  [NUM_BINS-1:0][PRIM_W-1:0]  bin_last_prim;
  task_t                             range_task;

  logic snap_clk;

  cell_clock_gate u_snap_gate (
    .clk     (clk),
    .en      (snap_take),
    .test_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    bin_box        <= snap_box;
    bin_count      <= snap_count;
    bin_first_key  <= snap_first_key;
    bin_last_key   <= snap_last_key;
    bin_first_prim <= snap_first_prim;
    bin_last_prim  <= snap_last_prim;
    range_task     <= snap_task;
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
    left_next  = sweep(left_q, step == '0, bin_box[step], bin_count[step],
                       bin_last_key[step], bin_first_key[step], bin_first_prim[step]);
    right_next = sweep(right_q, step == '0, bin_box[right_bin], bin_count[right_bin],
                       bin_first_key[right_bin], bin_last_key[right_bin], bin_last_prim[right_bin]);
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
      extent_q[k].plen  <= prefix_len(side_q[k].outer_key, side_q[k].inner_key);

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
  // boundaries 8-m and 8+m complete together at cycle 12+m.

  cost_t [6:0] left_stack;
  cost_t [6:0] right_stack;

  logic stack_clk;

  cell_clock_gate u_stack_gate (
    .clk     (clk),
    .en      (stack_push || stack_pop),
    .test_en (scan_en),
    .gclk    (stack_clk)
  );

  always_ff @(posedge stack_clk) begin
    if (stack_push) begin
      left_stack  <= {left_stack[5:0], cost_q[0]};
      right_stack <= {right_stack[5:0], cost_q[1]};
    end else begin
      left_stack  <= {left_stack[6], left_stack[6:1]};
      right_stack <= {right_stack[6], right_stack[6:1]};
    end
  end

  candidate_t low_next;
  candidate_t high_next;
  candidate_t low_q;
  candidate_t high_q;

  always_comb begin
    low_next  = candidate(pair_first ? cost_q[0] : left_stack[0], cost_q[1],
                          4'(6'(DECIDE) - phase), range_task.first);
    high_next = candidate(cost_q[0], right_stack[0], 4'(phase - 6'd4), range_task.first);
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

  logic [IDX_W-1:0] node_index;

  always_ff @(posedge clk) begin
    if (decide) begin
      fifo_push_task <= left_fifo ? left_task(best_next, range_task.first) : right_task(best_next);
      stk_push_task  <= left_stk ? left_task(best_next, range_task.first) : right_task(best_next);
      node_index     <= range_task.node;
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
    node.lref  = (best.left_count == 12'd1) ? leaf_ref(left_q.outer_prim) : node_ref(best.left_last);
    node.rref  = (best.right_count == 12'd1) ? leaf_ref(right_q.outer_prim) : node_ref(best.right_first);
  end

  // ------------------------------------------------------------------
  // Decision latency
  // ------------------------------------------------------------------

  logic       lat_running;
  logic [7:0] lat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      lat_running <= 1'b0;
      lat_count   <= '0;
    end else if (lat_start) begin
      lat_running <= 1'b1;
      lat_count   <= 8'd1;
    end else if (lat_running) begin
      lat_running <= !split_done;
      if (lat_count != 8'hFF) begin
        lat_count <= lat_count + 8'd1;
      end
    end
  end

  assign lat_valid  = split_done && lat_running;
  assign lat_cycles = lat_count;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(snap_take && free_in > 6'd1));
      assert (!(decide && !best_next.valid));
      assert (!(lat_start && lat_running && !split_done));
      assert (!lat_valid || lat_cycles <= 8'(LAT_LIMIT));
    end
  end

endmodule
