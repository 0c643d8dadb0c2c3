// ----------------------------------------------------------------------
// bvh_linear_emit.sv
// Stack emission of ranges of 64 records or fewer
// ----------------------------------------------------------------------

module bvh_linear_emit
  import bvh_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Linear task FIFO
  input  logic          task_valid,
  input  task_t         task_in,
  output logic          task_ready,

  // Row requests and returned rows
  output logic          em_req,
  output logic [7:0]    em_row,
  input  logic          em_gnt,
  input  record_t [7:0] lane_q,
  input  logic          lane_em_valid,
  input  logic [7:0]    lane_row,

  // Nodes
  output logic          node_valid,
  output node_t         node,
  input  logic          node_ready,

  output logic          idle
);

  // Open nodes on the stack have distinct prefix lengths 0 to 29.
  localparam int STACK_DEPTH = 30;
  localparam int ITEM_DEPTH  = 4;

  // A task starts only with the run queue empty. It can leave 32 runs, and
  // more can still be on their way from earlier tasks: the walk's current
  // subtree, the queued items, and five in the collapse and pick registers
  // and the one row buffer that the new task does not claim.
  localparam int RUN_DEPTH = 32 + 1 + ITEM_DEPTH + 5;

  localparam logic [4:0] PLEN_EQUAL = 5'd30;

  // ------------------------------------------------------------------
  // Formats
  // ------------------------------------------------------------------

  // Record fields kept from a row
  typedef struct packed {
    logic [4:0]        plen;
    logic [PRIM_W-1:0] prim;
    box_t              box;
  } lane_t;

  // Range walked in one pass: a task, or a run of equal keys
  typedef struct packed {
    logic             run;
    logic [IDX_W-1:0] first;
    logic [IDX_W-1:0] last;
    logic [IDX_W-1:0] node;
    logic [6:0]       size;
  } segment_t;

  // Midpoint depth search: split position within a part of the run
  typedef struct packed {
    logic       found;
    logic [2:0] level;
    logic [5:0] pos;
    logic [6:0] size;
  } depth_t;

  // One record on its way to the collapse stage
  typedef struct packed {
    logic [IDX_W-1:0]  index;
    logic [PRIM_W-1:0] prim;
    box_t              box;
    logic [4:0]        plen;
    logic              closing;
    logic              run;
    logic [IDX_W-1:0]  node;
    depth_t            depth;
  } pick_t;

  // One record, or a run of equal keys, with the gap that follows it
  typedef struct packed {
    logic [IDX_W-1:0]  start;
    logic [IDX_W-1:0]  stop;
    logic              single;
    logic [PRIM_W-1:0] prim;
    box_t              box;
    logic [4:0]        plen;
    logic              closing;
    logic [IDX_W-1:0]  node;
  } item_t;

  // Open node: its gap and its finished left subtree
  typedef struct packed {
    logic [4:0]       plen;
    logic [IDX_W-1:0] start;
    logic [REF_W-1:0] lref;
    box_t             lbox;
  } open_t;

  // Run waiting for its midpoint pass
  typedef struct packed {
    logic [IDX_W-1:0] start;
    logic [5:0]       span;
    logic             right;
  } run_t;

  typedef enum logic [1:0] {
    STACK_HOLD,
    STACK_UP,
    STACK_DOWN,
    STACK_SET
  } stack_op_t;

  typedef enum logic [1:0] {
    ENTRY_CURRENT,
    ENTRY_UPCOMING,
    ENTRY_POP,
    ENTRY_DIRECT
  } entry_sel_t;

  typedef enum logic [2:0] {
    LOAD_HOLD,
    LOAD_NONE,
    LOAD_UPCOMING,
    LOAD_FOLLOWING,
    LOAD_POP,
    LOAD_DIRECT
  } current_load_t;

  typedef enum logic [2:0] {
    ENQ_NONE,
    ENQ_CURRENT_LEFT,
    ENQ_CURRENT_RIGHT,
    ENQ_UPCOMING_LEFT,
    ENQ_UPCOMING_RIGHT
  } enqueue_sel_t;

  // One level of the midpoint search
  function automatic depth_t depth_step(depth_t state, logic [2:0] level);
    depth_t     next;
    logic [6:0] half;
    next = state;
    half = state.size >> 1;
    if (!state.found) begin
      if ({1'b0, state.pos} == half) begin
        next.found = 1'b1;
        next.level = level;
      end else if ({1'b0, state.pos} < half) begin
        next.size = half;
      end else begin
        next.pos  = state.pos - half[5:0];
        next.size = state.size - half;
      end
    end
    return next;
  endfunction

  function automatic open_t open_item(item_t subtree);
    open_t entry;
    entry.plen  = subtree.plen;
    entry.start = subtree.start;
    entry.lref  = subtree.single ? leaf_ref(subtree.prim) : node_ref(subtree.stop);
    entry.lbox  = subtree.box;
    return entry;
  endfunction

  function automatic run_t run_of(item_t subtree, logic right);
    run_t entry;
    entry.start = subtree.start;
    entry.span  = 6'(subtree.stop - subtree.start);
    entry.right = right;
    return entry;
  endfunction

  // ------------------------------------------------------------------
  // Segment staging
  // ------------------------------------------------------------------

  segment_t task_segment;
  logic     task_segment_valid;
  segment_t run_segment;
  logic     run_segment_valid;
  logic     start_task;
  logic     start_run;

  assign task_ready = ~task_segment_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      task_segment_valid <= 1'b0;
    end else if (task_valid && task_ready) begin
      task_segment_valid <= 1'b1;
    end else if (start_task) begin
      task_segment_valid <= 1'b0;
    end
  end

  // A range of one key goes straight to the midpoint pass
  always_ff @(posedge clk) begin
    if (task_valid && task_ready) begin
      task_segment.run   <= (task_in.plen == PLEN_EQUAL) && (task_in.count != CNT_W'(1));
      task_segment.first <= task_in.first;
      task_segment.last  <= task_in.first + IDX_W'(task_in.count - CNT_W'(1));
      task_segment.node  <= task_in.node;
      task_segment.size  <= 7'(task_in.count);
    end
  end

  // Run queue
  run_t [RUN_DEPTH-1:0] run_view;
  logic [5:0]           run_head;
  logic [5:0]           run_tail;
  logic [5:0]           run_count;
  logic                 run_push;
  logic                 run_pop;
  run_t                 run_entry;
  run_t                 run_next;

  assign run_pop = ~run_segment_valid & (run_count != 6'd0);

  // Head entry selected by compare, because run_head is wider than the
  // queue and an indexed read past its end is undefined.
  always_comb begin
    run_next = '0;
    for (int i = 0; i < RUN_DEPTH; i++) begin
      if (run_head == 6'(i)) begin
        run_next = run_view[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_head  <= '0;
      run_tail  <= '0;
      run_count <= '0;
    end else begin
      if (run_push) begin
        run_tail <= (run_tail == 6'(RUN_DEPTH - 1)) ? 6'd0 : run_tail + 6'd1;
      end
      if (run_pop) begin
        run_head <= (run_head == 6'(RUN_DEPTH - 1)) ? 6'd0 : run_head + 6'd1;
      end
      run_count <= run_count + 6'(run_push) - 6'(run_pop);
    end
  end

  for (genvar i = 0; i < RUN_DEPTH; i++) begin : g_run
    logic run_gclk;
    run_t entry;

    cell_clock_gate u_gate (
      .clk     (clk),
      .en      ((run_push && run_tail == 6'(i)) || rst),
      .test_en (scan_en),
      .gclk    (run_gclk)
    );

    always_ff @(posedge run_gclk) begin
      entry <= run_entry;
    end

    assign run_view[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_segment_valid <= 1'b0;
    end else if (run_pop) begin
      run_segment_valid <= 1'b1;
    end else if (start_run) begin
      run_segment_valid <= 1'b0;
    end
  end

  // Own index: last record for a left child, first for a right child
  always_ff @(posedge clk) begin
    if (run_pop) begin
      run_segment.run   <= 1'b1;
      run_segment.first <= run_next.start;
      run_segment.last  <= run_next.start + IDX_W'(run_next.span);
      run_segment.node  <= run_next.right ? run_next.start : run_next.start + IDX_W'(run_next.span);
      run_segment.size  <= 7'(run_next.span) + 7'd1;
    end
  end

  // ------------------------------------------------------------------
  // Row requests
  // ------------------------------------------------------------------

  logic [1:0]       slot_busy;
  logic [1:0]       slot_full;
  logic             claim_ptr;
  logic             fill_ptr;
  logic             read_ptr;
  logic             release_slot;
  logic             rows_active;
  logic [ROW_W-1:0] row_next;
  logic [ROW_W-1:0] row_last;
  logic             claim_free;
  logic             request_free;
  logic             task_allowed;
  logic             issue;
  logic             segment_push;
  segment_t         start_segment;
  logic [ROW_W-1:0] issue_row;
  logic [1:0][7:0]  slot_row;

  // Runs go first, and a task starts only with the run queue empty
  assign request_free  = ~em_req | em_gnt;
  assign claim_free    = ~slot_busy[claim_ptr] | (release_slot & (read_ptr == claim_ptr));
  assign task_allowed  = task_segment_valid & ~run_segment_valid & (run_count == 6'd0);
  assign issue         = request_free & claim_free & (rows_active | run_segment_valid | task_allowed);
  assign start_run     = issue & ~rows_active & run_segment_valid;
  assign start_task    = issue & ~rows_active & ~run_segment_valid;
  assign segment_push  = start_run | start_task;
  assign start_segment = run_segment_valid ? run_segment : task_segment;
  assign issue_row     = rows_active ? row_next : start_segment.first[IDX_W-1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      em_req      <= 1'b0;
      em_row      <= '0;
      rows_active <= 1'b0;
    end else begin
      if (issue) begin
        em_req <= 1'b1;
        em_row <= issue_row;
      end else if (em_gnt) begin
        em_req <= 1'b0;
      end
      if (issue) begin
        rows_active <= rows_active ? (row_next != row_last)
                                   : (start_segment.first[IDX_W-1:3] != start_segment.last[IDX_W-1:3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      row_next <= issue_row + ROW_W'(1);
      slot_row[claim_ptr] <= issue_row;
    end
    if (segment_push) begin
      row_last <= start_segment.last[IDX_W-1:3];
    end
  end

  // ------------------------------------------------------------------
  // Row buffers
  // ------------------------------------------------------------------

  lane_t [1:0][7:0] slot_view;
  lane_t [7:0]      lane_in;

  for (genvar j = 0; j < 8; j++) begin : g_lane
    assign lane_in[j].plen = lane_q[j].delta[4:0];
    assign lane_in[j].prim = lane_q[j].prim;
    assign lane_in[j].box  = lane_q[j].box;
  end

  // Buffers are claimed, filled and read in request order
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
      slot_full <= '0;
      claim_ptr <= 1'b0;
      fill_ptr  <= 1'b0;
      read_ptr  <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (issue && claim_ptr == s[0]) begin
          slot_busy[s] <= 1'b1;
        end else if (release_slot && read_ptr == s[0]) begin
          slot_busy[s] <= 1'b0;
        end
        if (lane_em_valid && fill_ptr == s[0]) begin
          slot_full[s] <= 1'b1;
        end else if (release_slot && read_ptr == s[0]) begin
          slot_full[s] <= 1'b0;
        end
      end
      if (issue) begin
        claim_ptr <= ~claim_ptr;
      end
      if (lane_em_valid) begin
        fill_ptr <= ~fill_ptr;
      end
      if (release_slot) begin
        read_ptr <= ~read_ptr;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        slot_gclk;
    lane_t [7:0] row;

    cell_clock_gate u_gate (
      .clk     (clk),
      .en      ((lane_em_valid && fill_ptr == 1'(s)) || rst),
      .test_en (scan_en),
      .gclk    (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      row <= lane_in;
    end

    assign slot_view[s] = row;
  end

  // ------------------------------------------------------------------
  // Segments in flight
  // ------------------------------------------------------------------

  // At most two, since each holds a claimed buffer from its first request on
  segment_t [1:0]   segment_q;
  logic [1:0]       segment_count;
  logic             segment_pop;
  logic             head_load;
  segment_t         head_src;
  segment_t         head;
  logic             head_valid;
  logic [IDX_W-1:0] pick_index;
  logic [5:0]       pick_pos;
  depth_t           depth_first;
  depth_t           depth_init;
  logic             pick_fire;
  logic             at_last;

  assign head       = segment_q[0];
  assign head_valid = segment_count != 2'd0;

  always_comb begin
    head_load = 1'b0;
    head_src  = start_segment;
    if (segment_pop) begin
      if (segment_count == 2'd2) begin
        head_load = 1'b1;
        head_src  = segment_q[1];
      end else if (segment_push) begin
        head_load = 1'b1;
      end
    end else if (segment_push && segment_count == 2'd0) begin
      head_load = 1'b1;
    end
  end

  // The search starts at split position 1, which is the root only for 2 or 3 records
  always_comb begin
    depth_init.pos   = 6'd1;
    depth_init.level = 3'd0;
    if (head_src.size[6:1] == 6'd1) begin
      depth_init.found = 1'b1;
      depth_init.size  = head_src.size;
    end else begin
      depth_init.found = 1'b0;
      depth_init.size  = head_src.size >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_count <= '0;
    end else begin
      segment_count <= segment_count + 2'(segment_push) - 2'(segment_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      segment_q[0] <= head_src;
    end
    if (segment_push && (segment_count - 2'(segment_pop)) == 2'd1) begin
      segment_q[1] <= start_segment;
    end
    if (head_load) begin
      pick_index  <= head_src.first;
      pick_pos    <= 6'd1;
      depth_first <= depth_init;
    end else if (pick_fire) begin
      pick_index  <= pick_index + IDX_W'(1);
      pick_pos    <= pick_pos + 6'd1;
      depth_first <= depth_step('{found: 1'b0, level: 3'd0, pos: pick_pos + 6'd1, size: head.size}, 3'd0);
    end
  end

  // ------------------------------------------------------------------
  // Pick
  // ------------------------------------------------------------------

  pick_t       pick;
  logic        pick_valid;
  logic        pick_ok;
  logic        need_next;
  logic        collect_take;
  logic [2:0]  lane;
  lane_t [7:0] pick_row;
  lane_t [7:0] next_row;
  lane_t       pick_lane;
  logic [4:0]  next_plen;

  assign lane      = pick_index[2:0];
  assign pick_row  = slot_view[read_ptr];
  assign next_row  = slot_view[~read_ptr];
  assign pick_lane = pick_row[lane];
  assign next_plen = (lane == 3'd7) ? next_row[0].plen : pick_row[lane + 3'd1].plen;
  assign at_last   = pick_index == head.last;

  // The gap after lane 7 is in the next row's lane 0
  assign need_next    = ~head.run & ~at_last & (lane == 3'd7);
  assign pick_ok      = head_valid & slot_full[read_ptr] & (~need_next | slot_full[~read_ptr]);
  assign pick_fire    = pick_ok & (~pick_valid | collect_take);
  assign release_slot = pick_fire & ((lane == 3'd7) | at_last);
  assign segment_pop  = pick_fire & at_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (pick_fire) begin
      pick_valid <= 1'b1;
    end else if (collect_take) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_fire) begin
      pick.index   <= pick_index;
      pick.prim    <= pick_lane.prim;
      pick.box     <= pick_lane.box;
      pick.plen    <= next_plen;
      pick.closing <= at_last;
      pick.run     <= head.run;
      pick.node    <= head.node;
      pick.depth   <= depth_step(depth_step(depth_first, 3'd1), 3'd2);
    end
  end

  // ------------------------------------------------------------------
  // Collapse
  // ------------------------------------------------------------------

  // Equal keys join one item; in a midpoint pass every record is an item
  // and its gap gets the depth of that gap in the midpoint tree.
  item_t      collect;
  logic       collect_valid;
  logic       collect_done;
  logic       collect_out;
  logic       item_space;
  depth_t     depth_last;
  logic [4:0] pick_plen;
  logic       pick_done;

  always_comb begin
    depth_last = depth_step(depth_step(pick.depth, 3'd3), 3'd4);
    pick_plen  = pick.plen;
    if (pick.run) begin
      pick_plen = depth_last.found ? {2'b00, depth_last.level} : 5'd5;
    end
  end

  assign pick_done    = pick.run | pick.closing | (pick.plen != PLEN_EQUAL);
  assign collect_take = ~collect_valid | ~collect_done | item_space;
  assign collect_out  = collect_valid & collect_done & item_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_valid <= 1'b0;
      collect_done  <= 1'b0;
    end else if (pick_valid && collect_take) begin
      collect_valid <= 1'b1;
      collect_done  <= pick_done;
    end else if (collect_out) begin
      collect_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid && collect_take) begin
      if (collect_valid && !collect_done) begin
        collect.stop    <= pick.index;
        collect.single  <= 1'b0;
        collect.box     <= box_union(collect.box, pick.box);
        collect.plen    <= pick.plen;
        collect.closing <= pick.closing;
      end else begin
        collect.start   <= pick.index;
        collect.stop    <= pick.index;
        collect.single  <= 1'b1;
        collect.prim    <= pick.prim;
        collect.box     <= pick.box;
        collect.plen    <= pick_plen;
        collect.closing <= pick.closing;
        collect.node    <= pick.node;
      end
    end
  end

  // ------------------------------------------------------------------
  // Item queue
  // ------------------------------------------------------------------

  item_t [ITEM_DEPTH-1:0] item_q;
  item_t [ITEM_DEPTH-1:0] item_shift;
  logic [2:0]             item_count;
  logic [1:0]             take;
  logic [2:0]             item_left;
  item_t                  upcoming;
  item_t                  following;
  logic                   upcoming_valid;
  logic                   following_valid;

  assign item_space      = item_count != 3'(ITEM_DEPTH);
  assign item_left       = item_count - 3'(take);
  assign upcoming        = item_q[0];
  assign following       = item_q[1];
  assign upcoming_valid  = item_count != 3'd0;
  assign following_valid = item_count > 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      item_count <= '0;
    end else begin
      item_count <= item_left + 3'(collect_out);
    end
  end

  // Entry i moved down by take, with every source index in range
  always_comb begin
    for (int i = 0; i < ITEM_DEPTH; i++) begin
      item_shift[i] = item_q[i];
      for (int step = 1; i + step < ITEM_DEPTH; step++) begin
        if (int'(take) == step) begin
          item_shift[i] = item_q[i + step];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ITEM_DEPTH; i++) begin
      if (i + int'(take) < ITEM_DEPTH && 3'(i) < item_left) begin
        item_q[i] <= item_shift[i];
      end else if (collect_out && 3'(i) == item_left) begin
        item_q[i] <= collect;
      end
    end
  end

  // ------------------------------------------------------------------
  // Walk
  // ------------------------------------------------------------------

  // current is the finished subtree that ends at the walk position, and
  // upcoming and following are the next two items. A node is pushed only
  // when upcoming cannot close it, so most nodes leave in the cycle that
  // forms them, and a pop can be paired with the push that follows it.
  item_t                   current;
  logic                    current_run;
  logic                    current_valid;
  open_t [STACK_DEPTH-1:0] stack_view;
  logic [STACK_DEPTH-1:0]  stack_valid;
  open_t                   top;
  open_t                   second;
  logic                    can_emit;

  assign top    = stack_view[0];
  assign second = stack_view[1];

  // Compares
  logic top_pops;
  logic second_pops;
  logic upcoming_run;
  logic upcoming_deeper;
  logic upcoming_closes;
  logic following_deeper;
  logic top_over_upcoming;

  always_comb begin
    top_pops          = stack_valid[0] & (current.closing | (top.plen > current.plen));
    second_pops       = stack_valid[1] & (current.closing | (second.plen > current.plen));
    upcoming_run      = ~upcoming.single;
    upcoming_deeper   = upcoming_valid & ~upcoming.closing & (upcoming.plen > current.plen);
    upcoming_closes   = upcoming.closing | (upcoming.plen < current.plen);
    following_deeper  = following_valid & ~upcoming.closing & ~following.closing
                      & (following.plen > upcoming.plen);
    top_over_upcoming = stack_valid[0] & (upcoming.closing | (top.plen > upcoming.plen));
  end

  // Joined subtrees and node candidates
  box_t  pop_box;
  box_t  direct_box;
  open_t pop_entry;
  open_t direct_entry;
  node_t pop_node;
  node_t direct_node;
  node_t single_node;

  always_comb begin
    pop_box    = box_union(top.lbox, current.box);
    direct_box = box_union(current.box, upcoming.box);

    pop_entry.plen  = current.plen;
    pop_entry.start = top.start;
    pop_entry.lref  = node_ref(current.stop);
    pop_entry.lbox  = pop_box;

    direct_entry.plen  = upcoming.plen;
    direct_entry.start = current.start;
    direct_entry.lref  = node_ref(upcoming.stop);
    direct_entry.lbox  = direct_box;

    pop_node.index = second_pops ? top.start : (current.closing ? current.node : current.stop);
    pop_node.lref  = top.lref;
    pop_node.lbox  = top.lbox;
    pop_node.rref  = current.single ? leaf_ref(current.prim) : node_ref(current.start);
    pop_node.rbox  = current.box;

    direct_node.index = top_over_upcoming ? current.start
                      : upcoming.closing ? current.node : upcoming.stop;
    direct_node.lref  = current.single ? leaf_ref(current.prim) : node_ref(current.stop);
    direct_node.lbox  = current.box;
    direct_node.rref  = upcoming.single ? leaf_ref(upcoming.prim) : node_ref(upcoming.start);
    direct_node.rbox  = upcoming.box;

    single_node.index = current.node;
    single_node.lref  = leaf_ref(current.prim);
    single_node.lbox  = current.box;
    single_node.rref  = '0;
    single_node.rbox  = '0;
  end

  // Decision
  logic          emit;
  node_t         emit_node;
  stack_op_t     stack_op;
  entry_sel_t    entry_sel;
  logic          push_pair;
  current_load_t current_load;
  enqueue_sel_t  enqueue_sel;
  logic          refill;

  always_comb begin
    emit         = 1'b0;
    emit_node    = pop_node;
    take         = 2'd0;
    stack_op     = STACK_HOLD;
    entry_sel    = ENTRY_CURRENT;
    push_pair    = 1'b0;
    current_load = LOAD_HOLD;
    enqueue_sel  = ENQ_NONE;
    refill       = 1'b0;

    if (!current_valid) begin
      refill = 1'b1;

    // Close the top node with current as its right child
    end else if (top_pops) begin
      if (can_emit) begin
        emit = 1'b1;
        if (current_run) begin
          enqueue_sel = ENQ_CURRENT_RIGHT;
        end
        // Root of the segment
        if (!second_pops && current.closing) begin
          stack_op = STACK_UP;
          refill   = 1'b1;

        // Last pop with the push of its gap, and of the next gap when deeper.
        // Only one run can be queued a cycle.
        end else if (!second_pops && upcoming_deeper) begin
          if (following_deeper && !(current_run && upcoming_run)) begin
            stack_op     = STACK_DOWN;
            entry_sel    = ENTRY_UPCOMING;
            push_pair    = 1'b1;
            current_load = LOAD_FOLLOWING;
            take         = 2'd2;
            if (upcoming_run) begin
              enqueue_sel = ENQ_UPCOMING_LEFT;
            end
          end else begin
            stack_op     = STACK_SET;
            entry_sel    = ENTRY_POP;
            current_load = LOAD_UPCOMING;
            take         = 2'd1;
          end

        // Further pops or a direct close follow
        end else begin
          stack_op     = STACK_UP;
          current_load = LOAD_POP;
        end
      end

    // End of the segment with an empty stack
    end else if (current.closing) begin
      if (!current.single) begin
        refill = 1'b1;
      end else if (can_emit) begin
        emit      = 1'b1;
        emit_node = single_node;
        refill    = 1'b1;
      end

    // Gap after current, closed at once when the gap after upcoming is
    // shallower, otherwise pushed
    end else if (upcoming_valid) begin
      if (upcoming_closes && !(current_run && upcoming_run)) begin
        if (can_emit) begin
          emit      = 1'b1;
          emit_node = direct_node;
          if (current_run) begin
            enqueue_sel = ENQ_CURRENT_LEFT;
          end
          if (upcoming_run) begin
            enqueue_sel = ENQ_UPCOMING_RIGHT;
          end
          if (following_deeper && !top_over_upcoming) begin
            stack_op     = STACK_DOWN;
            entry_sel    = ENTRY_DIRECT;
            current_load = LOAD_FOLLOWING;
            take         = 2'd2;
          end else begin
            current_load = LOAD_DIRECT;
            take         = 2'd1;
          end
        end
      end else begin
        stack_op     = STACK_DOWN;
        entry_sel    = ENTRY_CURRENT;
        current_load = LOAD_UPCOMING;
        take         = 2'd1;
        if (current_run) begin
          enqueue_sel = ENQ_CURRENT_LEFT;
        end
      end
    end

    // Next item; the stack holds at most the top just popped
    if (refill) begin
      if (!upcoming_valid) begin
        current_load = LOAD_NONE;
      end else if (following_deeper && !(enqueue_sel != ENQ_NONE && upcoming_run)) begin
        stack_op     = STACK_SET;
        entry_sel    = ENTRY_UPCOMING;
        current_load = LOAD_FOLLOWING;
        take         = 2'd2;
        if (upcoming_run) begin
          enqueue_sel = ENQ_UPCOMING_LEFT;
        end
      end else begin
        current_load = LOAD_UPCOMING;
        take         = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_run   <= 1'b0;
    end else begin
      case (current_load)
        LOAD_NONE: begin
          current_valid <= 1'b0;
        end
        LOAD_UPCOMING: begin
          current_valid <= 1'b1;
          current_run   <= ~upcoming.single;
        end
        LOAD_FOLLOWING: begin
          current_valid <= 1'b1;
          current_run   <= ~following.single;
        end
        LOAD_POP, LOAD_DIRECT: begin
          current_run <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (current_load)
      LOAD_UPCOMING: begin
        current <= upcoming;
      end
      LOAD_FOLLOWING: begin
        current <= following;
      end
      LOAD_POP: begin
        current.start  <= top.start;
        current.single <= 1'b0;
        current.box    <= pop_box;
      end
      LOAD_DIRECT: begin
        current.stop    <= upcoming.stop;
        current.single  <= 1'b0;
        current.box     <= direct_box;
        current.plen    <= upcoming.plen;
        current.closing <= upcoming.closing;
      end
      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Stack
  // ------------------------------------------------------------------

  open_t push_entry;

  always_comb begin
    case (entry_sel)
      ENTRY_UPCOMING: push_entry = open_item(upcoming);
      ENTRY_POP:      push_entry = pop_entry;
      ENTRY_DIRECT:   push_entry = direct_entry;
      default:        push_entry = open_item(current);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stack_valid <= '0;
    end else begin
      case (stack_op)
        STACK_UP:   stack_valid <= {1'b0, stack_valid[STACK_DEPTH-1:1]};
        STACK_DOWN: stack_valid <= {stack_valid[STACK_DEPTH-2:0], 1'b1};
        STACK_SET:  stack_valid[0] <= 1'b1;
        default: begin
        end
      endcase
    end
  end

  // Entries are clocked only while they move
  for (genvar i = 0; i < STACK_DEPTH; i++) begin : g_stack
    logic  stack_gclk;
    logic  load;
    open_t entry;
    open_t entry_next;

    if (i == 0) begin : g_top
      assign entry_next = (stack_op == STACK_UP) ? stack_view[1] : push_entry;
      assign load       = ((stack_op == STACK_UP) & stack_valid[1])
                        | (stack_op == STACK_DOWN) | (stack_op == STACK_SET);
    end else if (i == 1) begin : g_second
      assign entry_next = (stack_op == STACK_UP) ? stack_view[2]
                        : push_pair ? pop_entry : stack_view[0];
      assign load       = ((stack_op == STACK_UP) & stack_valid[2])
                        | ((stack_op == STACK_DOWN) & stack_valid[0]);
    end else if (i == STACK_DEPTH - 1) begin : g_bottom
      assign entry_next = stack_view[i-1];
      assign load       = (stack_op == STACK_DOWN) & stack_valid[i-1];
    end else begin : g_middle
      assign entry_next = (stack_op == STACK_UP) ? stack_view[i+1] : stack_view[i-1];
      assign load       = ((stack_op == STACK_UP) & stack_valid[i+1])
                        | ((stack_op == STACK_DOWN) & stack_valid[i-1]);
    end

    cell_clock_gate u_gate (
      .clk     (clk),
      .en      (load | rst),
      .test_en (scan_en),
      .gclk    (stack_gclk)
    );

    always_ff @(posedge stack_gclk) begin
      entry <= entry_next;
    end

    assign stack_view[i] = entry;
  end

  // ------------------------------------------------------------------
  // Runs found by the walk
  // ------------------------------------------------------------------

  always_comb begin
    case (enqueue_sel)
      ENQ_CURRENT_RIGHT:  run_entry = run_of(current, 1'b1);
      ENQ_UPCOMING_LEFT:  run_entry = run_of(upcoming, 1'b0);
      ENQ_UPCOMING_RIGHT: run_entry = run_of(upcoming, 1'b1);
      default:            run_entry = run_of(current, 1'b0);
    endcase
  end

  assign run_push = enqueue_sel != ENQ_NONE;

  // ------------------------------------------------------------------
  // Node output
  // ------------------------------------------------------------------

  // A skid register keeps node_ready out of the walk's stall
  node_t skid;
  logic  skid_valid;
  logic  skid_gclk;
  logic  out_free;
  logic  skid_load;

  assign can_emit  = ~skid_valid;
  assign out_free  = ~node_valid | node_ready;
  assign skid_load = emit & ~out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      node_valid <= emit | skid_valid;
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (emit || skid_valid)) begin
      node <= skid_valid ? skid : emit_node;
    end
  end

  cell_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load | rst),
    .test_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid <= emit_node;
  end

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  assign idle = ~task_segment_valid & ~run_segment_valid & (run_count == 6'd0)
              & ~rows_active & ~em_req & (slot_busy == 2'b00) & (segment_count == 2'd0)
              & ~pick_valid & ~collect_valid & (item_count == 3'd0) & ~current_valid
              & ~node_valid & ~skid_valid;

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
      assert (!(run_push && run_count == 6'(RUN_DEPTH))) else $error("run queue overflow");
      assert (!(stack_op == STACK_DOWN && stack_valid[STACK_DEPTH-1])) else $error("stack overflow");
      assert (!(segment_push && segment_count == 2'd2 && !segment_pop)) else $error("segment overflow");
      assert (!(lane_em_valid && (slot_full[fill_ptr] || !slot_busy[fill_ptr])))
        else $error("row without a request");
      assert (!(lane_em_valid && lane_row != slot_row[fill_ptr])) else $error("row out of order");
      assert (!(current_valid && current.closing && current_run && !stack_valid[0]))
        else $error("task of one key in the walk");
    end
  end

endmodule
