// ----------------------------------------------------------------------
// bvh_linear_emit_tb.sv
// Linear emitter checked against the tree rules
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bvh_linear_emit_tb;

  import bvh_pkg::*;

  logic          clk = 1'b0;
  logic          rst = 1'b1;

  logic          task_valid = 1'b0;
  task_t         task_in = '0;
  logic          task_ready;
  logic          em_req;
  logic [7:0]    em_row;
  logic          em_gnt;
  record_t [7:0] lane_q = '0;
  logic          lane_em_valid = 1'b0;
  logic [7:0]    lane_row = '0;
  logic          node_valid;
  node_t         node;
  logic          node_ready = 1'b0;
  logic          idle;

  logic          gnt_allow = 1'b0;

  always #0.5 clk = ~clk;

  assign em_gnt = em_req & gnt_allow;

  bvh_linear_emit dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .task_valid    (task_valid),
    .task_in       (task_in),
    .task_ready    (task_ready),
    .em_req        (em_req),
    .em_row        (em_row),
    .em_gnt        (em_gnt),
    .lane_q        (lane_q),
    .lane_em_valid (lane_em_valid),
    .lane_row      (lane_row),
    .node_valid    (node_valid),
    .node          (node),
    .node_ready    (node_ready),
    .idle          (idle)
  );

  // ------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------

  logic [KEY_W-1:0]  keys  [MAX_RECORDS];
  box_t              boxes [MAX_RECORDS];
  logic [PRIM_W-1:0] prims [MAX_RECORDS];
  logic [5:0]        delta [MAX_RECORDS];

  function automatic box_t random_box();
    box_t b;
    logic [COORD_W-1:0] lo;
    lo = COORD_W'($urandom_range(4000));
    b.min_x = lo;
    b.max_x = lo + COORD_W'($urandom_range(90));
    lo = COORD_W'($urandom_range(4000));
    b.min_y = lo;
    b.max_y = lo + COORD_W'($urandom_range(90));
    lo = COORD_W'($urandom_range(4000));
    b.min_z = lo;
    b.max_z = lo + COORD_W'($urandom_range(90));
    return b;
  endfunction

  function automatic void fill_records();
    for (int i = 0; i < MAX_RECORDS; i++) begin
      boxes[i] = random_box();
      prims[i] = PRIM_W'($urandom());
    end
  endfunction

  function automatic void set_deltas();
    delta[0] = '0;
    for (int i = 1; i < MAX_RECORDS; i++) begin
      if (keys[i] < keys[i-1]) begin
        $fatal(1, "test keys out of order at %0d", i);
      end
      delta[i] = 6'(prefix_len(keys[i-1], keys[i]));
    end
  endfunction

  // Sorted keys in [base, base + 2**bits)
  function automatic void uniform_keys(int first, int count, logic [KEY_W-1:0] base, int bits);
    logic [KEY_W-1:0] sorted [$];
    sorted = {};
    for (int i = 0; i < count; i++) begin
      sorted.push_back(base + KEY_W'($urandom() & ((32'd1 << bits) - 1)));
    end
    sorted.sort();
    for (int i = 0; i < count; i++) begin
      keys[first + i] = sorted[i];
    end
  endfunction

  // Records [first, last] take the key of first; order is kept
  function automatic void make_run(int first, int last);
    for (int i = first + 1; i <= last; i++) begin
      keys[i] = keys[first];
    end
  endfunction

  // ------------------------------------------------------------------
  // Reference
  // ------------------------------------------------------------------

  node_t expected [int];
  int    expected_total;

  function automatic box_t range_box(int first, int last);
    box_t b;
    b = boxes[first];
    for (int i = first + 1; i <= last; i++) begin
      b = box_union(b, boxes[i]);
    end
    return b;
  endfunction

  function automatic int split_of(int first, int last);
    int p;
    int bit_pos;
    if (keys[first] == keys[last]) begin
      return first + (last - first + 1) / 2;
    end
    p = int'(prefix_len(keys[first], keys[last]));
    bit_pos = KEY_W - 1 - p;
    for (int i = first + 1; i <= last; i++) begin
      if (keys[i][bit_pos]) begin
        return i;
      end
    end
    $fatal(1, "no split in [%0d, %0d]", first, last);
    return -1;
  endfunction

  function automatic void add_expected(node_t n);
    if (expected.exists(int'(n.index))) begin
      $fatal(1, "test reuses node index %0d", n.index);
    end
    expected[int'(n.index)] = n;
    expected_total++;
  endfunction

  // Tree of one task by the rules, without recursion
  function automatic void expect_task(int first, int count, int index);
    int    lo [$];
    int    hi [$];
    int    own [$];
    int    f;
    int    l;
    int    s;
    node_t n;
    if (count == 1) begin
      n = '0;
      n.index = IDX_W'(index);
      n.lref  = leaf_ref(prims[first]);
      n.lbox  = boxes[first];
      add_expected(n);
      return;
    end
    lo.push_back(first);
    hi.push_back(first + count - 1);
    own.push_back(index);
    while (lo.size() != 0) begin
      f = lo.pop_back();
      l = hi.pop_back();
      n = '0;
      n.index = IDX_W'(own.pop_back());
      s = split_of(f, l);
      n.lbox = range_box(f, s - 1);
      n.rbox = range_box(s, l);
      n.lref = (s - 1 == f) ? leaf_ref(prims[f]) : node_ref(IDX_W'(s - 1));
      n.rref = (s == l) ? leaf_ref(prims[l]) : node_ref(IDX_W'(s));
      add_expected(n);
      if (s - 1 > f) begin
        lo.push_back(f);
        hi.push_back(s - 1);
        own.push_back(s - 1);
      end
      if (s < l) begin
        lo.push_back(s);
        hi.push_back(l);
        own.push_back(s);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Tasks
  // ------------------------------------------------------------------

  task_t tasks [$];
  int    task_rate = 100;

  // Own index as the left (last record) or right (first record) child
  function automatic void add_task(int first, int count, bit as_right);
    task_t t;
    int    index;
    index = (as_right || count == 1) ? first : first + count - 1;
    t = '0;
    t.first = IDX_W'(first);
    t.count = CNT_W'(count);
    t.node  = IDX_W'(index);
    t.plen  = prefix_len(keys[first], keys[first + count - 1]);
    t.side  = as_right;
    tasks.push_back(t);
    expect_task(first, count, index);
  endfunction

  // Cover [first, first + total) with tasks of min to max records
  function automatic void partition(int first, int total, int min_count, int max_count);
    int f;
    int c;
    f = first;
    while (f < first + total) begin
      c = $urandom_range(max_count, min_count);
      if (f + c > first + total) begin
        c = first + total - f;
      end
      add_task(f, c, 1'($urandom_range(1)));
      f += c;
    end
  endfunction

  always @(posedge clk) begin
    automatic logic taken = task_valid & task_ready;
    #0.1;
    if (rst) begin
      task_valid = 1'b0;
    end else begin
      if (taken) begin
        void'(tasks.pop_front());
        task_valid = 1'b0;
      end
      if (!task_valid && tasks.size() != 0 && $urandom_range(99) < task_rate) begin
        task_valid = 1'b1;
        task_in    = tasks[0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Row memory
  // ------------------------------------------------------------------

  int   gnt_rate = 100;
  int   read_latency = 4;
  int   cycle = 0;
  int   due_cycle [$];
  int   due_row [$];
  logic held_req = 1'b0;
  logic [7:0] held_row;
  int   errors = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      held_req = 1'b0;
    end else begin
      if (held_req && (!em_req || em_row !== held_row)) begin
        $error("em_req dropped or em_row changed before the grant");
        errors++;
      end
      held_req = em_req & ~em_gnt;
      held_row = em_row;
      if (em_req && em_gnt) begin
        due_cycle.push_back(cycle - 1 + read_latency);
        due_row.push_back(int'(em_row));
      end
    end
    #0.1;
    gnt_allow     = $urandom_range(99) < gnt_rate;
    lane_em_valid = 1'b0;
    for (int j = 0; j < 8; j++) begin
      lane_q[j] = record_t'({$urandom(), $urandom(), $urandom(), $urandom()});
    end
    lane_row = 8'($urandom());
    if (due_cycle.size() != 0 && due_cycle[0] == cycle) begin
      lane_em_valid = 1'b1;
      lane_row      = 8'(due_row[0]);
      for (int j = 0; j < 8; j++) begin
        lane_q[j].key   = keys[due_row[0] * 8 + j];
        lane_q[j].box   = boxes[due_row[0] * 8 + j];
        lane_q[j].prim  = prims[due_row[0] * 8 + j];
        lane_q[j].delta = delta[due_row[0] * 8 + j];
      end
      void'(due_cycle.pop_front());
      void'(due_row.pop_front());
    end
  end

  // ------------------------------------------------------------------
  // Node check
  // ------------------------------------------------------------------

  int    ready_rate = 100;
  int    received = 0;
  int    first_take = -1;
  int    last_node = -1;
  logic  held_valid = 1'b0;
  node_t held_node;

  always @(posedge clk) begin
    if (rst) begin
      held_valid = 1'b0;
    end else begin
      if (held_valid && (!node_valid || node !== held_node)) begin
        $error("node withdrawn or changed before it was taken");
        errors++;
      end
      held_valid = node_valid & ~node_ready;
      held_node  = node;
      if (task_valid && task_ready && first_take < 0) begin
        first_take = cycle;
      end
      if (node_valid && node_ready) begin
        received++;
        last_node = cycle;
        if (!expected.exists(int'(node.index))) begin
          $error("unexpected node %0d", node.index);
          errors++;
        end else begin
          if (node !== expected[int'(node.index)]) begin
            $error("node %0d: %h, expected %h", node.index, node, expected[int'(node.index)]);
            errors++;
          end
          expected.delete(int'(node.index));
        end
      end
    end
    #0.2;
    node_ready = $urandom_range(99) < ready_rate;
  end

  // ------------------------------------------------------------------
  // Phases
  // ------------------------------------------------------------------

  task automatic run_phase(string name);
    int waited;
    waited = 0;
    received = 0;
    first_take = -1;
    set_deltas();
    while (tasks.size() != 0 || task_valid || expected.size() != 0 || !idle) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        $fatal(1, "%s: stuck with %0d tasks and %0d nodes left", name, tasks.size(), expected.size());
      end
    end
    if (received != expected_total) begin
      $error("%s: %0d nodes, expected %0d", name, received, expected_total);
      errors++;
    end
    $display("%s: %0d nodes checked", name, received);
    expected_total = 0;
  endtask

  task automatic set_rates(int gnt, int ready, int feed);
    gnt_rate   = gnt;
    ready_rate = ready;
    task_rate  = feed;
  endtask

  // Counts 1, 2, 3, 63 and 64 at unaligned starts
  task automatic phase_edges();
    uniform_keys(0, MAX_RECORDS, '0, KEY_W);
    add_task(5, 1, 1'b1);
    add_task(7, 1, 1'b0);
    add_task(13, 2, 1'b0);
    add_task(23, 2, 1'b1);
    add_task(31, 3, 1'b1);
    add_task(38, 3, 1'b0);
    add_task(70, 63, 1'b0);
    add_task(133, 63, 1'b1);
    add_task(201, 64, 1'b1);
    add_task(265, 64, 1'b0);
    add_task(512, 64, 1'b1);
    add_task(576, 8, 1'b0);
    add_task(584, 9, 1'b1);
    add_task(600, 7, 1'b0);
    add_task(1000, 1, 1'b1);
    add_task(2047, 1, 1'b1);
    add_task(1980, 64, 1'b0);
    run_phase("edges");
  endtask

  // Runs of 2, 3, 63 and 64 equal keys at the start, middle and end
  // of ranges, and runs that reach past a range
  task automatic phase_runs();
    int lengths [4] = '{2, 3, 63, 64};
    int f;
    int c;
    int m;
    int a;
    int starts [$];
    int counts [$];
    uniform_keys(0, MAX_RECORDS, '0, KEY_W);
    f = 3;
    foreach (lengths[k]) begin
      for (int where = 0; where < 3; where++) begin
        m = lengths[k];
        c = (m >= 63) ? 64 : $urandom_range(64, m + 2);
        if (where == 0 || m == 64) begin
          a = f;
        end else if (where == 1) begin
          a = f + (c - m) / 2;
        end else begin
          a = f + c - m;
        end
        make_run(a, a + m - 1);
        starts.push_back(f);
        counts.push_back(c);
        f += c + 1 + $urandom_range(9);
      end
    end

    // Run across the start and across the end of a task
    make_run(f, f + 9);
    starts.push_back(f + 4);
    counts.push_back(40);
    f += 60;
    make_run(f + 30, f + 49);
    starts.push_back(f);
    counts.push_back(36);
    f += 60;

    // Several runs in one range, and a task of two runs
    make_run(f + 2, f + 5);
    make_run(f + 9, f + 10);
    make_run(f + 20, f + 40);
    make_run(f + 41, f + 43);
    starts.push_back(f);
    counts.push_back(50);
    f += 53;
    make_run(f, f + 1);
    make_run(f + 2, f + 3);
    starts.push_back(f);
    counts.push_back(4);
    f += 5;

    foreach (starts[i]) begin
      add_task(starts[i], counts[i], 1'($urandom_range(1)));
    end
    run_phase("runs");
  endtask

  // Whole ranges of one key, split at their midpoints
  task automatic phase_equal();
    int sizes [10] = '{2, 3, 4, 5, 7, 17, 33, 48, 63, 64};
    int f;
    uniform_keys(0, MAX_RECORDS, '0, KEY_W);
    f = 1;
    foreach (sizes[i]) begin
      make_run(f, f + sizes[i] - 1);
      add_task(f, sizes[i], 1'($urandom_range(1)));
      f += sizes[i] + 2 + $urandom_range(7);
    end
    make_run(1500, 1600);
    add_task(1501, 64, 1'b0);
    add_task(1565, 1, 1'b1);
    add_task(1566, 35, 1'b1);
    run_phase("equal");
  endtask

  // Gaps of prefix length 0 to 29 in rising order fill the stack, and in
  // falling order close a node every cycle
  task automatic phase_chain(bit rising);
    for (int n = 0; n <= KEY_W; n++) begin
      if (rising) begin
        keys[n] = (n == 0) ? '0 : KEY_W'((32'd1 << KEY_W) - (32'd1 << (KEY_W - n)));
      end else begin
        keys[n] = (n == 0) ? '0 : KEY_W'(32'd1 << (n - 1));
      end
    end
    for (int i = KEY_W + 1; i < MAX_RECORDS; i++) begin
      keys[i] = '1;
    end
    add_task(0, KEY_W + 1, 1'b1);
    add_task(KEY_W + 1, 64, 1'b0);
    add_task(KEY_W + 65, 2, 1'b1);
    run_phase(rising ? "rising chain" : "falling chain");
  endtask

  // Keys from small spaces: runs of every length, tasks of every size
  task automatic phase_mixed(string name);
    int f;
    int c;
    f = 0;
    while (f < MAX_RECORDS) begin
      c = $urandom_range(256, 16);
      if (f + c > MAX_RECORDS) begin
        c = MAX_RECORDS - f;
      end
      uniform_keys(f, c, KEY_W'(f) << 19, $urandom_range(19, 1));
      f += c;
    end
    partition(0, MAX_RECORDS, 1, 64);
    run_phase(name);
  endtask

  // A task that ends in pairs ahead of a task of 32 pairs, with the
  // output stalled so that the pipeline is full when the second starts
  task automatic phase_pairs();
    uniform_keys(0, MAX_RECORDS, '0, KEY_W);
    for (int base = 0; base + 128 <= MAX_RECORDS; base += 128) begin
      for (int i = 44; i < 128; i += 2) begin
        make_run(base + i, base + i + 1);
      end
      add_task(base, 64, 1'b1);
      add_task(base + 64, 64, 1'b0);
    end
    run_phase("pairs");
  endtask

  // Nodes a cycle with every grant at once and the output always ready
  task automatic phase_rate(string name, int min_count, int max_count);
    real rate;
    uniform_keys(0, MAX_RECORDS, '0, KEY_W);
    partition(0, MAX_RECORDS, min_count, max_count);
    run_phase(name);
    rate = real'(received) / real'(last_node - first_take + 1);
    $display("%s: %0d nodes in %0d cycles, %0.3f nodes a cycle",
             name, received, last_node - first_take + 1, rate);
  endtask

  // Reset in mid-traffic, then a normal phase
  task automatic phase_reset();
    uniform_keys(0, MAX_RECORDS, '0, KEY_W);
    set_deltas();
    partition(0, MAX_RECORDS, 1, 64);
    repeat (300 + $urandom_range(400)) @(posedge clk);
    #0.1;
    rst = 1'b1;
    @(posedge clk);
    #0.1;
    tasks.delete();
    expected.delete();
    expected_total = 0;
    due_cycle.delete();
    due_row.delete();
    @(posedge clk);
    #0.1;
    rst = 1'b0;
    @(posedge clk);
    if (!idle || node_valid || em_req) begin
      $error("not idle after reset");
      errors++;
    end
    partition(0, MAX_RECORDS, 1, 64);
    run_phase("after reset");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fill_records();
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    set_rates(100, 100, 100);
    phase_rate("rate 33 to 64", 33, 64);
    phase_rate("rate 64", 64, 64);
    phase_rate("rate 2 to 64", 2, 64);

    set_rates(70, 80, 60);
    phase_edges();
    phase_runs();
    phase_equal();
    phase_chain(1'b1);
    phase_chain(1'b0);

    set_rates(100, 25, 100);
    phase_pairs();

    for (int round = 0; round < 3; round++) begin
      set_rates($urandom_range(100, 30), $urandom_range(100, 30), $urandom_range(100, 20));
      read_latency = 4 + round % 2;
      fill_records();
      phase_mixed($sformatf("mixed %0d", round));
    end

    set_rates(60, 60, 60);
    read_latency = 4;
    phase_reset();

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
