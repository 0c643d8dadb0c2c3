// ----------------------------------------------------------------------
// kenitra_bvh_tb.sv
// Self-checking testbench of the block at its ports
// ----------------------------------------------------------------------

module kenitra_bvh_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_JOB_COUNT  = 8'h0C;
  localparam logic [7:0] ADDR_JOB_CYCLES = 8'h10;
  localparam logic [7:0] ADDR_SPLIT_MAX  = 8'h14;
  localparam logic [7:0] ADDR_NODE_COUNT = 8'h18;
  localparam logic [7:0] ADDR_MBIST      = 8'h1C;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_DONE       = 1;
  localparam int STATUS_MBIST_BUSY = 8;
  localparam int STATUS_MBIST_DONE = 9;
  localparam int STATUS_MBIST_FAIL = 10;

  localparam int CASE_WORDS   = 3072;
  localparam int MAX_RECORDS  = 2048;
  localparam int SPLIT_LIMIT  = 40;
  localparam int SPLIT_FLOOR  = 16;
  localparam int MBIST_LIMIT  = 6000;
  localparam int JOB_LIMIT    = 4600;
  localparam int NEVER        = 32'h3FFF_FFFF;
  localparam int FLAG_BIT     = 197;

  // ====================================================================
  // Ports and design
  // ====================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic [255:0] in_data;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] out_data;
  logic         out_valid;
  logic         out_ready;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;

  kenitra_bvh dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ====================================================================
  // Clock
  // ====================================================================

  // cycle counts rising edges. A process woken by a rising edge sees the
  // number of that edge, a process at a falling edge the number of the
  // edge before it. Inputs change only at falling edges and ports are
  // judged only at rising edges, so no race depends on event order. The
  // drivers ignore falling edges before the first rising one, which a
  // simulator that starts clk at 1 would give at time 0.
  real period_ns;
  int  high_ps;
  int  low_ps;
  int  cycle = 0;

  initial begin
    clk       = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps);
      cycle = cycle + 1;
      clk   = 1'b1;
      #(high_ps * 1ps);
      clk   = 1'b0;
    end
  end

  // ====================================================================
  // Failures and the end of a run
  // ====================================================================

  int    errors;
  string test_name;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  // Watchdog
  int watchdog_cycles;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // ====================================================================
  // Random numbers
  // ====================================================================

  // The bench keeps its own generator so that a run repeats exactly
  // whatever the simulator does with $urandom.
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) begin
      beat[32*i +: 32] = random_word();
    end
    return beat;
  endfunction

  // ====================================================================
  // Test cases
  // ====================================================================

  logic [255:0] case_word [CASE_WORDS];
  logic [255:0] file_word [CASE_WORDS];
  string        case_name;
  int           case_records;
  int           case_beats;
  int           case_nodes;
  bit           case_order;
  int           case_estimate;

  // Word 0 is the header, then the input beats, then the expected nodes
  // sorted by index with the last-node flag clear.
  task automatic load_case(input string name);
    string path;
    int    handle;
    int    words;
    path   = {"tests/cases/", name, ".memh"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"case file missing: ", path});
      finish_run();
    end
    $fclose(handle);
    for (int i = 0; i < CASE_WORDS; i++) begin
      file_word[i] = '1;
    end
    $readmemh(path, file_word);

    case_name     = name;
    case_records  = int'(file_word[0][11:0]);
    case_order    = file_word[0][12];
    case_estimate = int'(file_word[0][31:16]);
    if (case_records < 1 || case_records > MAX_RECORDS) begin
      fail($sformatf("case %s: header gives %0d records", name, case_records));
      finish_run();
    end
    case_beats = (case_records + 1) / 2;
    case_nodes = (case_records > 1) ? case_records - 1 : 1;
    words      = 1 + case_beats + case_nodes;

    // Short or overlong file
    for (int i = 0; i < case_nodes; i++) begin
      if (file_word[1 + case_beats + i][255:198] != '0 ||
          int'(file_word[1 + case_beats + i][196:186]) != i) begin
        fail($sformatf("case %s: expected node %0d missing or out of order (file short?)", name, i));
        finish_run();
      end
    end
    if (words < CASE_WORDS && file_word[words] !== '1) begin
      fail($sformatf("case %s: more words than %0d records need", name, case_records));
      finish_run();
    end

    for (int i = 0; i < CASE_WORDS; i++) begin
      case_word[i] = file_word[i];
    end
    scramble_ids();
  endtask

  // Primitive IDs are payload, so each job gets its own: a random mask is
  // applied to every record and to every leaf expected. A stale record
  // from an earlier job then shows as a wrong leaf.
  task automatic scramble_ids();
    logic [19:0] mask;
    logic [20:0] reference;
    int          word;
    mask = 20'(random_word());
    for (int i = 0; i < case_records; i++) begin
      case_word[1 + i / 2][128 * (i % 2) + 102 +: 20] ^= mask;
    end
    for (int i = 0; i < case_nodes; i++) begin
      word = 1 + case_beats + i;
      for (int side = 0; side < 2; side++) begin
        reference = case_word[word][144 + 21 * side +: 21];
        if (reference[20]) begin
          case_word[word][144 + 21 * side +: 20] = reference[19:0] ^ mask;
        end
      end
    end
  endtask

  // ====================================================================
  // Generated jobs
  // ====================================================================

  // Jobs made by the bench, with the tree of the interface specification
  // (order clamp, tree rules, node indices) worked out here. They reach
  // key patterns that the case files hold few of: deep nesting, long runs
  // of equal keys and ranges with a long common prefix.
  localparam int KIND_UNIFORM   = 0;
  localparam int KIND_NESTED    = 1;
  localparam int KIND_RUNS      = 2;
  localparam int KIND_CLUSTERED = 3;
  localparam int KIND_FEW_BITS  = 4;
  localparam int KIND_DISORDER  = 5;
  localparam int KINDS          = 6;

  logic [29:0] tree_key [MAX_RECORDS];
  logic [71:0] tree_box [MAX_RECORDS];
  logic [19:0] tree_id  [MAX_RECORDS];

  function automatic logic [71:0] box_union(input logic [71:0] a, input logic [71:0] b);
    logic [71:0] result;
    for (int axis = 0; axis < 3; axis++) begin
      result[12 * axis +: 12]      = (a[12 * axis +: 12] < b[12 * axis +: 12]) ? a[12 * axis +: 12] : b[12 * axis +: 12];
      result[36 + 12 * axis +: 12] = (a[36 + 12 * axis +: 12] > b[36 + 12 * axis +: 12]) ? a[36 + 12 * axis +: 12] : b[36 + 12 * axis +: 12];
    end
    return result;
  endfunction

  function automatic longint surface(input logic [71:0] box);
    longint extent [3];
    for (int axis = 0; axis < 3; axis++) begin
      extent[axis] = (box[36 + 12 * axis +: 12] >= box[12 * axis +: 12]) ?
                     longint'(box[36 + 12 * axis +: 12]) - longint'(box[12 * axis +: 12]) : 0;
    end
    return extent[0] * extent[1] + extent[1] * extent[2] + extent[2] * extent[0];
  endfunction

  function automatic int common_prefix(input logic [29:0] a, input logic [29:0] b);
    for (int i = 29; i >= 0; i--) begin
      if (a[i] != b[i]) begin
        return 29 - i;
      end
    end
    return 30;
  endfunction

  function automatic int key_bin(input logic [29:0] key, input int prefix);
    int rest;
    rest = 30 - prefix;
    if (rest >= 4) begin
      return int'((key >> (26 - prefix)) & 30'hF);
    end
    return int'((key & ((30'd1 << rest) - 1)) << (4 - rest));
  endfunction

  // First record of the right child of range [first, last]
  function automatic int split_point(input int first, input int last);
    int          count;
    int          prefix;
    int          bin;
    int          bin_count [16];
    logic [71:0] bin_box [16];
    int          left_count [16];
    logic [71:0] left_box [16];
    int          right_count [17];
    logic [71:0] right_box [17];
    int          best;
    longint      best_cost;
    longint      cost;
    count  = last - first + 1;
    prefix = common_prefix(tree_key[first], tree_key[last]);
    if (prefix == 30) begin
      return first + count / 2;
    end
    if (count <= 64) begin
      for (int i = first + 1; i <= last; i++) begin
        if (tree_key[i][29 - prefix]) begin
          return i;
        end
      end
      return last;
    end

    // Binned surface-area split
    for (int b = 0; b < 16; b++) begin
      bin_count[b] = 0;
      bin_box[b]   = '0;
    end
    for (int i = first; i <= last; i++) begin
      bin = key_bin(tree_key[i], prefix);
      bin_box[bin]   = (bin_count[bin] == 0) ? tree_box[i] : box_union(bin_box[bin], tree_box[i]);
      bin_count[bin] = bin_count[bin] + 1;
    end
    left_count[0] = 0;
    left_box[0]   = '0;
    for (int b = 1; b < 16; b++) begin
      left_count[b] = left_count[b - 1] + bin_count[b - 1];
      if (bin_count[b - 1] == 0) begin
        left_box[b] = left_box[b - 1];
      end else if (left_count[b - 1] == 0) begin
        left_box[b] = bin_box[b - 1];
      end else begin
        left_box[b] = box_union(left_box[b - 1], bin_box[b - 1]);
      end
    end
    right_count[16] = 0;
    right_box[16]   = '0;
    for (int b = 15; b >= 0; b--) begin
      right_count[b] = right_count[b + 1] + bin_count[b];
      if (bin_count[b] == 0) begin
        right_box[b] = right_box[b + 1];
      end else if (right_count[b + 1] == 0) begin
        right_box[b] = bin_box[b];
      end else begin
        right_box[b] = box_union(bin_box[b], right_box[b + 1]);
      end
    end
    best      = 0;
    best_cost = 0;
    for (int b = 1; b < 16; b++) begin
      if (left_count[b] != 0 && left_count[b] != count) begin
        cost = surface(left_box[b]) * left_count[b] + surface(right_box[b]) * (count - left_count[b]);
        if (best == 0 || cost < best_cost) begin
          best      = b;
          best_cost = cost;
        end
      end
    end
    return first + left_count[best];
  endfunction

  // Child reference and box of range [first, last] under a split at s
  function automatic logic [92:0] child(input int first, input int last, input int index);
    logic [71:0] box;
    if (first == last) begin
      return {1'b1, tree_id[first], tree_box[first]};
    end
    box = tree_box[first];
    for (int i = first + 1; i <= last; i++) begin
      box = box_union(box, tree_box[i]);
    end
    return {10'd0, 11'(index), box};
  endfunction

  // Writes beats and expected nodes of the job in tree_key, tree_box and
  // tree_id into case_word, as a case file would hold them
  task automatic build_case(input string name, input int records);
    logic [29:0]  kept;
    logic [127:0] record;
    logic [92:0]  left;
    logic [92:0]  right;
    logic [255:0] node;
    logic [255:0] junk;
    int           first [$];
    int           last [$];
    int           index [$];
    int           f;
    int           l;
    int           s;
    case_name     = name;
    case_records  = records;
    case_beats    = (records + 1) / 2;
    case_nodes    = (records > 1) ? records - 1 : 1;
    case_estimate = 0;
    case_order    = 1'b0;
    case_word[0]  = 256'(records);

    // Beats from the keys as sent, then the order clamp
    for (int i = 0; i < records; i++) begin
      record                 = {6'(random_word()), tree_id[i], tree_box[i], tree_key[i]};
      case_word[1 + i / 2][128 * (i % 2) +: 128] = record;
      if (i % 2 == 0) begin
        junk                          = random_beat();
        case_word[1 + i / 2][255:128] = junk[127:0];
      end
      if (i > 0 && tree_key[i] < kept) begin
        tree_key[i] = kept;
        case_order  = 1'b1;
      end
      kept = tree_key[i];
    end

    if (records == 1) begin
      case_word[1 + case_beats] = {59'd0, 11'd0, 21'd0, 1'b1, tree_id[0], 72'd0, tree_box[0]};
      return;
    end
    first.push_back(0);
    last.push_back(records - 1);
    index.push_back(0);
    while (first.size() > 0) begin
      f = first.pop_back();
      l = last.pop_back();
      s = split_point(f, l);
      left  = child(f, s - 1, s - 1);
      right = child(s, l, s);
      node          = '0;
      node[71:0]    = left[71:0];
      node[143:72]  = right[71:0];
      node[164:144] = left[92:72];
      node[185:165] = right[92:72];
      node[196:186] = 11'(index.pop_back());
      case_word[1 + case_beats + int'(node[196:186])] = node;
      if (s - 1 > f) begin
        first.push_back(f);
        last.push_back(s - 1);
        index.push_back(s - 1);
      end
      if (l > s) begin
        first.push_back(s);
        last.push_back(l);
        index.push_back(s);
      end
    end
  endtask

  function automatic logic [71:0] random_box();
    logic [71:0] box;
    logic [11:0] low;
    logic [11:0] high;
    for (int axis = 0; axis < 3; axis++) begin
      low  = 12'(random_word());
      high = 12'(random_word());
      if (random_below(8) != 0 && low > high) begin
        {low, high} = {high, low};
      end
      box[12 * axis +: 12]      = low;
      box[36 + 12 * axis +: 12] = high;
    end
    return box;
  endfunction

  // Fills tree_key, tree_box and tree_id with a job of the given kind
  task automatic generate_case(input int kind, input int records);
    logic [29:0] key;
    logic [29:0] base;
    logic [29:0] sorted [$];
    int          prefix;
    int          run;
    int          repeats;
    int          level;
    bit          upward;
    for (int i = 0; i < records; i++) begin
      tree_box[i] = random_box();
      tree_id[i]  = 20'(random_word());
    end
    key     = '0;
    base    = 30'(random_word());
    prefix  = 8 + random_below(19);
    run     = 0;
    repeats = 1 + random_below(3);
    upward  = random_below(2) == 0;
    for (int i = 0; i < records; i++) begin
      case (kind)
        KIND_NESTED: begin
          // Each gap one key bit below the one before (every range stays
          // open to the end), or one above, with keys repeated in runs
          level = (i / repeats) % 30;
          key   = upward ? ~(30'h3FFF_FFFF >> level) : (30'd1 << level) - 1;
        end
        KIND_RUNS: begin
          if (run == 0) begin
            key = key + 30'(random_below(1 << 20)) + 1;
            run = 1 + random_below(random_below(4) == 0 ? 90 : 8);
          end
          run = run - 1;
        end
        KIND_CLUSTERED: begin
          key = (base >> (30 - prefix) << (30 - prefix)) | (30'(random_word()) & ((30'd1 << (30 - prefix)) - 1));
        end
        KIND_FEW_BITS: begin
          key = (base & 30'h3FFF_FF00) | 30'(random_below(8)) | (30'(random_below(4)) << 20);
        end
        default: begin
          key = 30'(random_word());
        end
      endcase
      sorted.push_back(key);
    end

    // Sorted keys, except that a disordered job keeps a few drops
    sorted.sort();
    for (int i = 0; i < records; i++) begin
      tree_key[i] = sorted[i];
    end
    if (kind == KIND_DISORDER) begin
      for (int j = 0; j < 1 + records / 40; j++) begin
        tree_key[random_below(records)] = 30'(random_word());
      end
    end
  endtask

  task automatic sort_keys(input int records);
    logic [29:0] sorted [$];
    for (int i = 0; i < records; i++) begin
      sorted.push_back(tree_key[i]);
    end
    sorted.sort();
    for (int i = 0; i < records; i++) begin
      tree_key[i] = sorted[i];
    end
  endtask

  task automatic random_payload(input int records);
    for (int i = 0; i < records; i++) begin
      tree_box[i] = random_box();
      tree_id[i]  = 20'(random_word());
    end
  endtask

  // First and last key share exactly prefix leading bits (2 records or more)
  task automatic generate_prefix(input int records, input int prefix);
    logic [29:0] high;
    logic [29:0] low_mask;
    random_payload(records);
    low_mask = 30'h3FFF_FFFF >> prefix;
    high     = 30'(random_word()) & ~low_mask;
    for (int i = 0; i < records; i++) begin
      tree_key[i] = high | (30'(random_word()) & low_mask);
    end
    tree_key[0] = high;
    tree_key[1] = high | low_mask;
    sort_keys(records);
  endtask

  // Keys in two bins of the root (bin_a below 8, bin_b from 8), so that
  // each child of the root is a single bin and takes that bin's prefix
  // length, plen. Below it the keys of a bin fall into the lowest and the
  // highest bin of the child. The change between the two comes at a record
  // with an odd index (inside an input beat), or, given a segment length,
  // inside the bin's last group of that many records, so that the merge
  // tree's segment that holds it ends at the lane of the bin's last record.
  // Either way the smallest gap of the bin lies inside a segment rather
  // than between two rows.
  task automatic generate_two_bins(input int prefix, input int bin_a, input int bin_b,
                                   input int count_a, input int count_b, input int plen,
                                   input int segment);
    logic [29:0] high;
    logic [29:0] common;
    logic [29:0] low_mask;
    int          side_bin [2];
    int          side_count [2];
    int          width;
    int          change;
    int          first;
    int          last;
    int          group;
    side_bin   = '{bin_a, bin_b};
    side_count = '{count_a, count_b};
    width      = 26 - prefix;
    high       = 30'(random_word()) & ~(30'h3FFF_FFFF >> prefix);
    low_mask   = 30'h3FFF_FFFF >> (plen + 4);
    first      = 0;
    random_payload(count_a + count_b);
    for (int side = 0; side < 2; side++) begin
      common = 30'(random_word()) & ((30'd1 << width) - 1) & ~((low_mask << 4) | 30'hF);
      last   = first + side_count[side] - 1;
      group  = (segment > 0) ? last / segment * segment : last;
      if (group < last) begin
        change = group + 1 + random_below(last - group);
      end else begin
        change = first + side_count[side] / 2;
        change = change + 1 - change % 2;
      end
      for (int i = first; i <= last; i++) begin
        tree_key[i] = high | (30'(side_bin[side]) << width) | common
                    | ((i >= change) ? 30'hF << (26 - plen) : 30'd0)
                    | (30'(random_word()) & low_mask);
      end
      first = last + 1;
    end
    sort_keys(count_a + count_b);
  endtask

  // ====================================================================
  // Reset
  // ====================================================================

  // E0 is the first edge with rst_n sampled low, R0 the first with it
  // high again. Ports are held low in cycles E1 up to R1.
  int judge_from;
  int reg_ack_cycle;
  bit reg_ack_write;
  int reset_e0;
  int reset_e1;
  int reset_r0;
  int reset_r1;

  function automatic bit in_reset_window(input int c);
    return c >= reset_e1 && c < reset_r1;
  endfunction

  // Called at a falling edge (or at time 0), drives rst_n low for length
  // rising edges and returns at the falling edge in cycle R0, so that a
  // request raised next is sampled at R2.
  task automatic apply_reset(input int length);
    rst_n    = 1'b0;
    reset_e0 = cycle + 1;
    reset_e1 = reset_e0 + 1;
    reset_r0 = NEVER;
    reset_r1 = NEVER;
    if (judge_from == NEVER) begin
      judge_from = reset_e1;
    end
    if (reg_ack_cycle > reset_e0) begin
      reg_ack_cycle = -1;
    end
    repeat (length) @(negedge clk);
    rst_n    = 1'b1;
    reset_r0 = cycle + 1;
    reset_r1 = reset_r0 + 1;
    @(negedge clk);
    clear_after_reset();
  endtask

  // ====================================================================
  // Expected state of the block
  // ====================================================================

  bit          exp_busy;
  bit          exp_done;
  logic [2:0]  exp_errors;
  bit          exp_mbist_busy;
  bit          exp_mbist_done;
  bit          exp_mbist_fail;
  logic [11:0] exp_job_count;
  bit          mbist_allowed;

  function automatic logic [31:0] exp_status();
    logic [31:0] value;
    value                    = '0;
    value[STATUS_BUSY]       = exp_busy;
    value[STATUS_DONE]       = exp_done;
    value[6:4]               = exp_errors;
    value[STATUS_MBIST_BUSY] = exp_mbist_busy;
    value[STATUS_MBIST_DONE] = exp_mbist_done;
    value[STATUS_MBIST_FAIL] = exp_mbist_fail;
    return value;
  endfunction

  // ====================================================================
  // Job bookkeeping
  // ====================================================================

  bit job_in_open;
  bit job_out_open;
  bit job_done;
  int job_start_edge;
  int in_taken;
  int out_taken;
  int first_beat_edge;
  int last_node_edge;
  bit node_seen [MAX_RECORDS];
  int node_edge [MAX_RECORDS];
  int split_worst;

  // Primitive IDs still owed a leaf, from the records sent
  int leaf_owed [int];

  // Transfers at E0 and E1 of the latest reset
  int beats_at_reset [2];
  int nodes_at_reset [2];

  task automatic clear_job();
    job_in_open     = 1'b0;
    job_out_open    = 1'b0;
    job_done        = 1'b0;
    job_start_edge  = NEVER;
    in_taken        = 0;
    out_taken       = 0;
    first_beat_edge = NEVER;
    last_node_edge  = NEVER;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      node_seen[i] = 1'b0;
      node_edge[i] = NEVER;
    end
    leaf_owed.delete();
  endtask

  // Every primitive must end in exactly one leaf, whatever the tree
  task automatic owe_leaves();
    logic [127:0] record;
    int           id;
    for (int i = 0; i < case_records; i++) begin
      record = case_word[1 + i / 2][128 * (i % 2) +: 128];
      id     = int'(record[121:102]);
      if (leaf_owed.exists(id)) begin
        leaf_owed[id] = leaf_owed[id] + 1;
      end else begin
        leaf_owed[id] = 1;
      end
    end
  endtask

  task automatic pay_leaf(input logic [20:0] reference);
    int id;
    if (reference[20]) begin
      id = int'(reference[19:0]);
      if (!leaf_owed.exists(id) || leaf_owed[id] == 0) begin
        fail($sformatf("case %s: leaf with primitive %0d beyond those sent", case_name, id));
      end else begin
        leaf_owed[id] = leaf_owed[id] - 1;
      end
    end
  endtask

  task automatic clear_after_reset();
    clear_job();
    exp_busy       = 1'b0;
    exp_done       = 1'b0;
    exp_errors     = '0;
    exp_mbist_busy = 1'b0;
    exp_mbist_done = 1'b0;
    exp_mbist_fail = 1'b0;
    exp_job_count  = '0;
  endtask

  // Nodes sent up to and including edge e
  function automatic int nodes_by(input int e);
    int count;
    count = 0;
    for (int i = 0; i < out_taken; i++) begin
      if (node_edge[i] <= e) begin
        count++;
      end
    end
    return count;
  endfunction

  // JOB_CYCLES as it stands in cycle c
  function automatic int job_cycles_at(input int c);
    if (first_beat_edge == NEVER || c < first_beat_edge) begin
      return 0;
    end
    if (last_node_edge != NEVER && c >= last_node_edge) begin
      c = last_node_edge;
    end
    return (c - first_beat_edge + 1 > 32'hFFFF) ? 32'hFFFF : c - first_beat_edge + 1;
  endfunction

  // ====================================================================
  // Input stream driver
  // ====================================================================

  int in_gap_percent;
  bit in_hold;
  bit in_junk;

  // Junk beats are offered only while no beat is due, where in_ready
  // must be low.
  always @(negedge clk) begin
    if (cycle == 0) begin
      // before the first rising edge
    end else if (job_in_open && in_taken < case_beats) begin
      in_valid = !in_hold && random_below(100) >= in_gap_percent;
      in_data  = in_valid ? case_word[1 + in_taken] : random_beat();
    end else begin
      in_valid = in_junk && random_below(2) == 0;
      in_data  = random_beat();
    end
    if (cycle != 0) begin
      scan_in = 16'(random_word());
    end
  end

  // ====================================================================
  // Output stream driver
  // ====================================================================

  int out_stall_percent;
  int out_stall_longest;
  int out_stall_left;
  bit out_hold;

  always @(negedge clk) begin
    if (cycle == 0) begin
      // before the first rising edge
    end else if (out_hold) begin
      out_ready = 1'b0;
    end else if (out_stall_left > 0) begin
      out_ready      = 1'b0;
      out_stall_left = out_stall_left - 1;
    end else if (out_stall_percent > 0 && random_below(100) < out_stall_percent) begin
      out_ready      = 1'b0;
      out_stall_left = random_below(out_stall_longest);
    end else begin
      out_ready = 1'b1;
    end
  end

  // ====================================================================
  // Port monitor
  // ====================================================================

  bit           previous_judged;
  logic         previous_out_valid;
  logic         previous_out_ready;
  logic [255:0] previous_out_data;

  function automatic string node_text(input logic [255:0] node);
    return $sformatf("index %0d left %h/%h right %h/%h last %b",
                     node[196:186], node[164:144], node[71:0], node[185:165], node[143:72], node[197]);
  endfunction

  task automatic take_node(input logic [255:0] node, input int e);
    int           index;
    logic [255:0] expected;
    logic [255:0] mask;
    mask            = '1;
    mask[FLAG_BIT]  = 1'b0;
    index           = int'(node[196:186]);
    if (!job_out_open) begin
      fail($sformatf("node sent with no job running: %s", node_text(node)));
      return;
    end
    if (node[255:198] != '0) begin
      fail($sformatf("node bits 255:198 not zero: %h", node[255:198]));
    end
    if (index >= case_nodes) begin
      fail($sformatf("case %s: node index %0d beyond %0d nodes", case_name, index, case_nodes));
    end else if (node_seen[index]) begin
      fail($sformatf("case %s: node index %0d sent twice", case_name, index));
    end else begin
      node_seen[index] = 1'b1;
      expected         = case_word[1 + case_beats + index];
      if ((node & mask) != (expected & mask)) begin
        fail($sformatf("case %s: node %0d differs\n  got      %s\n  expected %s",
                       case_name, index, node_text(node), node_text(expected)));
      end
    end
    pay_leaf(node[164:144]);
    pay_leaf(node[185:165]);
    node_edge[out_taken] = e;
    out_taken            = out_taken + 1;
    if (node[FLAG_BIT] != (out_taken == case_nodes)) begin
      fail($sformatf("case %s: last-node flag %b on node %0d of %0d", case_name, node[FLAG_BIT], out_taken, case_nodes));
    end
    if (out_taken == case_nodes) begin
      last_node_edge = e;
      job_out_open   = 1'b0;
      job_done       = 1'b1;
    end
  endtask

  // Values seen here are those of cycle c, which ends at this edge
  always @(posedge clk) begin
    int  c;
    bit  judged;
    c      = cycle - 1;
    judged = c >= judge_from && !in_reset_window(c);

    if (c >= judge_from && in_reset_window(c)) begin
      if (in_ready || out_valid || reg_ack || mbist_done || mbist_fail) begin
        fail($sformatf("port active during reset (E0 %0d): in_ready %b out_valid %b reg_ack %b mbist_done %b mbist_fail %b",
                       reset_e0, in_ready, out_valid, reg_ack, mbist_done, mbist_fail));
      end
    end

    if (judged) begin
      // Register port
      if (reg_ack !== (c == reg_ack_cycle)) begin
        fail($sformatf("reg_ack %b, expected %b (ack cycle %0d)", reg_ack, c == reg_ack_cycle, reg_ack_cycle));
      end
      if ((!reg_ack || reg_ack_write) && reg_rdata != '0) begin
        fail($sformatf("reg_rdata %h outside a read acknowledge", reg_rdata));
      end

      // Input port
      if (in_ready && !(job_in_open && c >= job_start_edge && in_taken < case_beats)) begin
        fail($sformatf("in_ready high with no beat due (armed %b, beats %0d of %0d)", job_in_open, in_taken, case_beats));
      end else if (in_ready && in_valid) begin
        if (c + 1 == reset_e0 || c + 1 == reset_e1) begin
          beats_at_reset[c + 1 - reset_e0]++;
        end
        if (in_taken == 0) begin
          first_beat_edge = c + 1;
        end
        in_taken = in_taken + 1;
      end

      // Output port
      if (out_valid && !job_out_open) begin
        fail($sformatf("out_valid high with no node due: %s", node_text(out_data)));
      end else if (out_valid && out_ready) begin
        if (c + 1 == reset_e0 || c + 1 == reset_e1) begin
          nodes_at_reset[c + 1 - reset_e0]++;
        end
        take_node(out_data, c + 1);
      end
      if (previous_judged && previous_out_valid && !previous_out_ready &&
          (!out_valid || out_data != previous_out_data)) begin
        fail("output beat withdrawn or changed before it was taken");
      end

      // Memory test port
      if (mbist_fail && !mbist_done) begin
        fail("mbist_fail high without mbist_done");
      end
      if (!mbist_allowed && (mbist_done || mbist_fail)) begin
        fail("memory test outputs high with no test run");
      end
    end

    previous_judged    = judged;
    previous_out_valid = out_valid;
    previous_out_ready = out_ready;
    previous_out_data  = out_data;
  end

  // ====================================================================
  // Register requester
  // ====================================================================

  // A synchronous requester: the request is sampled at edge A, reg_ack
  // must show in cycle A+1 only, and the request is dropped in cycle A+2
  // (hold adds cycles). It is sampled low at least once before the next.
  // Sequences post an access and wait for it; the handshake itself runs
  // here once, which keeps the bench small in Verilator.
  int          last_request_edge;
  int          access_posted;
  int          access_served;
  int          access_post_cycle;
  bit          access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  int          access_hold;
  bit          access_arms_job;
  bit          access_check;
  logic [31:0] access_expected;
  logic [31:0] access_mask;
  string       access_what;
  bit          access_busy;

  always @(negedge clk) begin
    if (cycle == 0) begin
      // before the first rising edge
    end else if (!access_busy) begin
      if (access_posted != access_served && cycle > access_post_cycle) begin
        access_busy       = 1'b1;
        last_request_edge = cycle + 1;
        reg_req           = 1'b1;
        reg_write         = access_write;
        reg_addr          = access_addr;
        reg_wdata         = access_write ? access_wdata : random_word();
        reg_ack_cycle     = last_request_edge + 1;
        reg_ack_write     = access_write;
        if (access_arms_job) begin
          job_start_edge = last_request_edge + 1;
          job_in_open    = 1'b1;
          job_out_open   = 1'b1;
        end
      end
    end else begin
      if (cycle == last_request_edge + 1) begin
        access_rdata = reg_rdata;
        if (access_check && (reg_rdata & access_mask) != (access_expected & access_mask)) begin
          fail($sformatf("%s: register %h reads %h, expected %h (mask %h)",
                         access_what, access_addr, reg_rdata, access_expected, access_mask));
        end
      end
      if (cycle == last_request_edge + 2 + access_hold) begin
        reg_req       = 1'b0;
        reg_write     = random_word() % 2 == 0;
        reg_addr      = 8'(random_word());
        reg_wdata     = random_word();
        access_busy   = 1'b0;
        access_served = access_served + 1;
      end
    end
  end

  // Returns at the falling edge that drops the request
  task automatic reg_post(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          input int hold, input bit arms_job, input bit check,
                          input logic [31:0] expected, input logic [31:0] mask, input string what);
    access_write      = write;
    access_addr       = addr;
    access_wdata      = wdata;
    access_hold       = hold;
    access_arms_job   = arms_job;
    access_check      = check;
    access_expected   = expected;
    access_mask       = mask;
    access_what       = what;
    access_post_cycle = cycle;
    access_posted     = access_posted + 1;
    wait (access_served == access_posted);
  endtask

  task automatic reg_write_value(input logic [7:0] addr, input logic [31:0] value, input int hold = 0);
    reg_post(1'b1, addr, value, hold, 1'b0, 1'b0, '0, '0, "");
  endtask

  task automatic reg_read_value(input logic [7:0] addr, output logic [31:0] value);
    reg_post(1'b0, addr, '0, 0, 1'b0, 1'b0, '0, '0, "");
    value = access_rdata;
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    reg_post(1'b0, addr, '0, 0, 1'b0, 1'b1, expected, mask, what);
  endtask

  task automatic expect_status(input string what, input logic [31:0] ignore = '0);
    reg_post(1'b0, ADDR_STATUS, '0, 0, 1'b0, 1'b1, exp_status(), ~ignore, what);
  endtask

  // ====================================================================
  // Jobs
  // ====================================================================

  // Writes JOB_COUNT and START. The job expectations open at the edge
  // that takes START, so in_ready may rise from that cycle on.
  task automatic start_job(input int hold = 0, input bit write_count = 1'b1);
    clear_job();
    owe_leaves();
    if (write_count) begin
      reg_write_value(ADDR_JOB_COUNT, 32'(case_records), hold);
      exp_job_count = 12'(case_records);
    end
    reg_post(1'b1, ADDR_CTRL, 32'h1, hold, 1'b1, 1'b0, '0, '0, "");
    exp_busy = 1'b1;
    exp_done = 1'b0;
  endtask

  task automatic wait_job(input int limit);
    int deadline;
    deadline = cycle + limit;
    while (!job_done && cycle < deadline) begin
      @(negedge clk);
    end
    if (!job_done) begin
      fail($sformatf("case %s: job not finished after %0d cycles (%0d of %0d beats, %0d of %0d nodes)",
                     case_name, limit, in_taken, case_beats, out_taken, case_nodes));
      finish_run();
    end
  endtask

  // Reads and checks the registers after the last node
  task automatic check_job_end();
    logic [31:0] value;
    int          cycles;
    exp_busy = 1'b0;
    exp_done = 1'b1;
    foreach (leaf_owed[id]) begin
      if (leaf_owed[id] != 0) begin
        fail($sformatf("case %s: primitive %0d has no leaf", case_name, id));
      end
    end
    if (case_order) begin
      exp_errors[2] = 1'b1;
    end
    expect_status({"status after job ", case_name});

    cycles = last_node_edge - first_beat_edge + 1;
    if (cycles > 32'hFFFF) begin
      cycles = 32'hFFFF;
    end
    expect_register(ADDR_JOB_CYCLES, 32'(cycles), '1, {"JOB_CYCLES after job ", case_name});
    expect_register(ADDR_NODE_COUNT, 32'(case_nodes), '1, {"NODE_COUNT after job ", case_name});

    reg_read_value(ADDR_SPLIT_MAX, value);
    if (value[31:8] != '0) begin
      fail($sformatf("SPLIT_MAX reads %h", value));
    end
    if (case_records <= 64 && value != 0) begin
      fail($sformatf("case %s: SPLIT_MAX %0d on a job with no binned split", case_name, value));
    end
    // A decision sweeps the 16 bins one a cycle (Kenitra-BVH
    // microarchitecture, section 4.7), so a shorter count is a broken
    // latency counter rather than a fast split.
    if (case_records > 64 && (value < SPLIT_FLOOR || value > SPLIT_LIMIT)) begin
      fail($sformatf("case %s: SPLIT_MAX %0d, expected %0d to %0d", case_name, value, SPLIT_FLOOR, SPLIT_LIMIT));
    end
    if (int'(value) > split_worst) begin
      split_worst = int'(value);
    end

    // ERR_ORDER clears on a write of 1
    if (case_order) begin
      reg_write_value(ADDR_STATUS, 32'h0000_0040);
      exp_errors[2] = 1'b0;
      expect_status({"ERR_ORDER cleared after ", case_name});
    end
    $display("[%0d] case %s  N %0d  nodes %0d  job_cycles %0d  model %0d  split %0d%s",
             cycle, case_name, case_records, case_nodes, cycles, case_estimate, value,
             case_order ? "  ERR_ORDER" : "");
  endtask

  function automatic int job_limit();
    return 12 * case_records + 4000;
  endfunction

  task automatic run_loaded(input int hold = 0);
    start_job(hold);
    wait_job(job_limit() * (1 + out_stall_percent / 5 + in_gap_percent / 10));
    check_job_end();
  endtask

  task automatic run_case(input string name, input int hold = 0);
    load_case(name);
    run_loaded(hold);
  endtask

  task automatic run_cases(input string names [$]);
    foreach (names[i]) begin
      run_case(names[i]);
    end
  endtask

  // ====================================================================
  // Memory test
  // ====================================================================

  // Raises mbist_start; the edge that samples it is returned
  task automatic raise_mbist_start(output int start_edge);
    @(negedge clk);
    mbist_start = 1'b1;
    start_edge  = cycle + 1;
  endtask

  task automatic drop_mbist_start();
    @(negedge clk);
    mbist_start = 1'b0;
  endtask

  // Waits for mbist_done to rise, checking that it stays low from a few
  // cycles after the test starts; returns the edge of the rise.
  task automatic wait_mbist_done(input int start_edge, output int done_edge);
    int deadline;
    deadline  = start_edge + MBIST_LIMIT + 1;
    done_edge = NEVER;
    @(negedge clk);
    while (cycle < start_edge + 3) begin
      @(negedge clk);
    end
    if (mbist_done) begin
      fail("mbist_done still high three cycles after the test started");
    end
    while (done_edge == NEVER && cycle < deadline) begin
      @(negedge clk);
      if (mbist_done) begin
        done_edge = cycle;
      end
    end
    if (done_edge == NEVER) begin
      fail($sformatf("memory test not done %0d cycles after its start at edge %0d", MBIST_LIMIT, start_edge));
      finish_run();
    end
  endtask

  // Checks the result of a finished test against the expected fault
  task automatic check_mbist_result(input bit fault, input int macro_number, input int address, input string what);
    logic [31:0] expected;
    if (mbist_fail !== fault) begin
      fail($sformatf("%s: mbist_fail %b, expected %b", what, mbist_fail, fault));
    end
    exp_mbist_busy = 1'b0;
    exp_mbist_done = 1'b1;
    exp_mbist_fail = fault;
    expect_status({what, ": status"});
    expected = 32'h0002_0000;
    if (fault) begin
      expected = expected | 32'h0001_0000 | (32'(macro_number) << 8) | 32'(address);
    end
    expect_register(ADDR_MBIST, expected, '1, {what, ": MBIST register"});
  endtask

  // ====================================================================
  // Common start of every test
  // ====================================================================

  task automatic begin_test(input int watchdog, input bit random_start = 1'b0);
    watchdog_cycles = watchdog;
    if (random_start) begin
      // Inputs idle, whatever state the simulator gave the block
      repeat (6) @(negedge clk);
    end
    apply_reset(random_start ? 1 : 3);
    $display("test %s, clock period %0d ps, reset ended at edge %0d", test_name, high_ps + low_ps, reset_r1);
  endtask

  task automatic print_split_figure();
    $display("FIGURE split_cycles %0d", split_worst);
  endtask

  // Job time of 2,048 uniform keys with the output always ready
  task automatic check_job_time(output int cycles);
    cycles = last_node_edge - first_beat_edge + 1;
    if (cycles > JOB_LIMIT) begin
      fail($sformatf("case %s: job took %0d cycles, limit %0d", case_name, cycles, JOB_LIMIT));
    end
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  // Sustained workload at full input rate with the output always ready
  task automatic test_workload();
    int cycles;
    begin_test(8000);
    expect_register(ADDR_ID, 32'h4B42_0100, 32'hFFFF_FF00, "ID");
    run_case("workload_2048");
    check_job_time(cycles);
    $display("FIGURE job_cycles %0d", cycles);
    $display("workload_2048: %0d cycles measured, model estimate %0d, JOB_CYCLES checked equal", cycles, case_estimate);
    print_split_figure();
  endtask

  // Small jobs back to back, at full rate and then with gaps
  task automatic test_small();
    begin_test(4000);
    run_cases('{"n1", "n2", "n3_r1", "n20", "n64", "n65", "n100", "n1"});
    in_gap_percent    = 30;
    out_stall_percent = 20;
    out_stall_longest = 6;
    run_cases('{"n3_r1", "n65", "n2", "n64"});
    print_split_figure();
  endtask

  // Runs of equal keys, all-equal jobs, ties and few key bits
  task automatic test_equal();
    begin_test(25000);
    run_cases('{"runs_r3", "runs_64", "all_equal_100", "all_equal_2048", "runs_large",
                "low_bits", "low_bits_root", "root_reread", "ties"});
    print_split_figure();
  endtask

  // Keys out of order: ERR_ORDER set, tree built from the clamped keys
  task automatic test_order();
    begin_test(4000);
    run_cases('{"order_start", "order_middle", "order_end", "order_reversed", "r8_hang"});
    print_split_figure();
  endtask

  // Register map, handshake, errors and requests that meet
  task automatic test_regs();
    logic [31:0] value;
    int          a;
    int          lanes;
    logic [7:0]  unmapped [] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h07, 8'h0D, 8'h13, 8'h1F, 8'h20, 8'h24,
                                 8'h3C, 8'h40, 8'h44, 8'h48, 8'h80, 8'h84, 8'h88, 8'h8C, 8'hC4, 8'hFC};
    begin_test(3000);

    // State after reset
    reg_read_value(ADDR_ID, value);
    lanes = int'(value[7:0]);
    if (value[31:8] != 24'h4B4201 || lanes < 4 || lanes > 8) begin
      fail($sformatf("ID reads %h", value));
    end
    $display("ID %h, LANES %0d", value, lanes);
    expect_register(ADDR_CTRL, '0, '1, "CTRL after reset");
    expect_status("STATUS after reset");
    expect_register(ADDR_JOB_COUNT, '0, '1, "JOB_COUNT after reset");
    expect_register(ADDR_JOB_CYCLES, '0, '1, "JOB_CYCLES after reset");
    expect_register(ADDR_SPLIT_MAX, '0, '1, "SPLIT_MAX after reset");
    expect_register(ADDR_NODE_COUNT, '0, '1, "NODE_COUNT after reset");
    expect_register(ADDR_MBIST, '0, '1, "MBIST after reset");

    // JOB_COUNT keeps bits 11:0
    reg_write_value(ADDR_JOB_COUNT, 32'hFFFF_F123);
    expect_register(ADDR_JOB_COUNT, 32'h0000_0123, '1, "JOB_COUNT bits 11:0");
    reg_write_value(ADDR_JOB_COUNT, 32'h0000_0ABC);
    expect_register(ADDR_JOB_COUNT, 32'h0000_0ABC, '1, "JOB_COUNT write");

    // Unmapped addresses read 0 and ignore writes, including CTRL and
    // JOB_COUNT aliases
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], '0, '1, $sformatf("unmapped address %h", unmapped[i]));
      reg_write_value(unmapped[i], 32'hFFFF_FFFF);
    end
    expect_register(ADDR_JOB_COUNT, 32'h0000_0ABC, '1, "JOB_COUNT after unmapped writes");
    expect_status("no job started by unmapped writes");

    // Read-only registers ignore writes
    reg_write_value(ADDR_ID, 32'h0);
    reg_write_value(ADDR_JOB_CYCLES, 32'hFFFF_FFFF);
    reg_write_value(ADDR_SPLIT_MAX, 32'hFFFF_FFFF);
    reg_write_value(ADDR_NODE_COUNT, 32'hFFFF_FFFF);
    reg_write_value(ADDR_MBIST, 32'hFFFF_FFFF);
    reg_write_value(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, {24'h4B4201, 8'(lanes)}, '1, "ID after write");
    expect_register(ADDR_JOB_CYCLES, '0, '1, "JOB_CYCLES after write");
    expect_register(ADDR_SPLIT_MAX, '0, '1, "SPLIT_MAX after write");
    expect_register(ADDR_NODE_COUNT, '0, '1, "NODE_COUNT after write");
    expect_register(ADDR_MBIST, '0, '1, "MBIST after write");
    expect_status("STATUS after writing ones");

    // CTRL with bit 0 clear starts nothing
    reg_write_value(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_status("CTRL write without START");

    // START with a count of 0, 2049 and 4095
    reg_write_value(ADDR_JOB_COUNT, 32'h0000_1000);
    expect_register(ADDR_JOB_COUNT, '0, '1, "JOB_COUNT of 0");
    reg_write_value(ADDR_CTRL, 32'h1);
    exp_errors[0] = 1'b1;
    expect_status("START with count 0");
    reg_write_value(ADDR_STATUS, 32'h0000_0000);
    expect_status("STATUS write of 0");
    reg_write_value(ADDR_STATUS, 32'hFFFF_FFEF);
    expect_status("STATUS write without bit 4");
    reg_write_value(ADDR_STATUS, 32'h0000_0010);
    exp_errors[0] = 1'b0;
    expect_status("ERR_COUNT cleared");
    reg_write_value(ADDR_JOB_COUNT, 32'd2049);
    reg_write_value(ADDR_CTRL, 32'h1);
    exp_errors[0] = 1'b1;
    expect_status("START with count 2049");
    reg_write_value(ADDR_STATUS, 32'h0000_0010);
    exp_errors[0] = 1'b0;
    expect_status("ERR_COUNT cleared again");
    reg_write_value(ADDR_JOB_COUNT, 32'd4095);
    reg_write_value(ADDR_CTRL, 32'hFFFF_FFFF);
    exp_errors[0] = 1'b1;
    expect_status("START with count 4095");
    repeat (20) @(negedge clk);
    reg_write_value(ADDR_STATUS, 32'h0000_0010);
    exp_errors[0] = 1'b0;

    // A requester that holds reg_req one cycle past the acknowledge:
    // every access is served once and START runs once
    in_junk = 1'b1;
    load_case("n20");
    start_job(1);
    expect_status("START held one cycle longer");
    wait_job(job_limit());
    check_job_end();
    in_junk = 1'b0;

    // Requests that meet a running job
    load_case("n100");
    in_hold = 1'b1;
    start_job();

    // START while armed, before any beat
    repeat (5) @(negedge clk);
    reg_write_value(ADDR_CTRL, 32'h1);
    exp_errors[1] = 1'b1;
    expect_status("START while armed");
    expect_register(ADDR_JOB_CYCLES, '0, '1, "JOB_CYCLES before the first beat");

    // JOB_COUNT written during the job, used by the next START only
    reg_write_value(ADDR_JOB_COUNT, 32'd20);
    exp_job_count = 12'd20;
    expect_register(ADDR_JOB_COUNT, 32'd20, '1, "JOB_COUNT written during a job");
    in_hold           = 1'b0;
    in_gap_percent    = 20;
    out_stall_percent = 10;
    out_stall_longest = 20;

    // Reads during the job, against the counts seen at the ports
    for (int i = 0; i < 30 && !job_done; i++) begin
      logic [31:0] cycles_value;
      logic [31:0] nodes_value;
      reg_read_value(ADDR_JOB_CYCLES, cycles_value);
      a = last_request_edge;
      if (!job_done && (int'(cycles_value) < job_cycles_at(a - 2) || int'(cycles_value) > job_cycles_at(a + 1))) begin
        fail($sformatf("JOB_CYCLES %0d during the job, expected %0d to %0d", cycles_value, job_cycles_at(a - 2), job_cycles_at(a + 1)));
      end
      reg_read_value(ADDR_NODE_COUNT, nodes_value);
      a = last_request_edge;
      if (int'(nodes_value) < nodes_by(a - 2) || int'(nodes_value) > nodes_by(a + 1)) begin
        fail($sformatf("NODE_COUNT %0d during the job, expected %0d to %0d", nodes_value, nodes_by(a - 2), nodes_by(a + 1)));
      end
      if (!job_done && last_node_edge == NEVER) begin
        reg_read_value(ADDR_STATUS, value);
        if (!job_done && value != exp_status()) begin
          fail($sformatf("STATUS %h during the job, expected %h", value, exp_status()));
        end
      end
      if (i == 2) begin
        reg_write_value(ADDR_CTRL, 32'h1);
        reg_read_value(ADDR_STATUS, value);
        if (!job_done && value != exp_status()) begin
          fail($sformatf("STATUS %h after START during the job, expected %h", value, exp_status()));
        end
      end
    end
    wait_job(job_limit() * 4);
    check_job_end();

    // The next START takes the count written during the job
    in_gap_percent    = 0;
    out_stall_percent = 0;
    reg_write_value(ADDR_STATUS, 32'h0000_0020);
    exp_errors[1] = 1'b0;
    expect_status("ERR_BUSY cleared");
    load_case("n20");
    start_job(0, 1'b0);
    wait_job(job_limit());
    check_job_end();

    // A rejected START leaves DONE set
    reg_write_value(ADDR_JOB_COUNT, 32'd0);
    reg_write_value(ADDR_CTRL, 32'h1);
    exp_errors[0] = 1'b1;
    exp_job_count = 12'd0;
    expect_status("START with count 0 after a job");

    // Back-to-back accesses at the fastest rate
    for (int i = 0; i < 16; i++) begin
      reg_write_value(ADDR_JOB_COUNT, 32'(i * 97));
      expect_register(ADDR_JOB_COUNT, 32'(i * 97), '1, "JOB_COUNT pattern");
    end
    print_split_figure();
  endtask

  // Long stalls on both streams; split decisions still within 40 cycles.
  // The second job holds its output until every queue behind the staging
  // buffer is full while binned splits are still running.
  task automatic test_stall();
    int deadline;
    begin_test(50000);
    in_gap_percent    = 25;
    in_junk           = 1'b1;
    out_stall_percent = 3;
    out_stall_longest = 300;
    run_case("peel");

    in_gap_percent    = 0;
    out_stall_percent = 10;
    out_stall_longest = 40;
    out_hold          = 1'b1;
    load_case("workload_2048");
    start_job();
    deadline = cycle + job_limit();
    while (in_taken < case_beats && cycle < deadline) begin
      @(negedge clk);
    end
    repeat (1500) @(negedge clk);
    if (in_taken < case_beats) begin
      fail("input not taken while the output was held");
    end
    out_hold = 1'b0;
    wait_job(job_limit());
    check_job_end();
    in_junk = 1'b0;
    print_split_figure();
  endtask

  // Resets at each cycle of a register access, in mid-traffic, and the
  // first cycle after a reset
  task automatic reset_during_access(input int offset, input int length, input bit keep_request);
    int          a;
    int          e0;
    int          r0;
    bit          acked;
    logic [31:0] data;
    data = 32'h0000_0500 + 32'(offset + 1) * 16 + 32'(length);
    @(negedge clk);
    a     = cycle + 3;
    e0    = a + offset;
    r0    = e0 + length;
    acked = 1'b0;
    while (cycle < r0) begin
      @(negedge clk);
      if (cycle == e0 - 1) begin
        rst_n    = 1'b0;
        reset_e0 = e0;
        reset_e1 = e0 + 1;
        reset_r0 = NEVER;
        reset_r1 = NEVER;
        if (reg_ack_cycle > e0) begin
          reg_ack_cycle = -1;
        end
      end
      if (cycle == r0 - 1) begin
        rst_n    = 1'b1;
        reset_r0 = r0;
        reset_r1 = r0 + 1;
      end
      if (cycle == a - 1) begin
        reg_req       = 1'b1;
        reg_write     = 1'b1;
        reg_addr      = ADDR_JOB_COUNT;
        reg_wdata     = data;
        reg_ack_cycle = (a + 1 <= e0) ? a + 1 : -1;
        reg_ack_write = 1'b1;
      end else if (reg_req && cycle == a + 1 && a + 1 <= e0) begin
        if (!reg_ack) begin
          fail($sformatf("no acknowledge in cycle %0d, before the reset at %0d", cycle, e0));
        end
        acked = 1'b1;
      end else if (reg_req && !keep_request && (acked || cycle >= e0)) begin
        reg_req = 1'b0;
      end
    end
    clear_after_reset();

    // A request still high when the reset ends is served as a new one
    if (reg_req) begin
      reg_ack_cycle = r0 + 3;
      while (cycle < r0 + 3) begin
        @(negedge clk);
      end
      if (!reg_ack) begin
        fail("request held through the reset not served");
      end
      @(negedge clk);
      reg_req       = 1'b0;
      exp_job_count = data[11:0];
    end
    expect_register(ADDR_JOB_COUNT, 32'(exp_job_count), '1,
                    $sformatf("JOB_COUNT after reset at access offset %0d length %0d hold %b", offset, length, keep_request));
    expect_status("STATUS after reset during an access");
  endtask

  // Reset when the given number of beats or nodes has passed
  task automatic reset_in_traffic(input string name, input int beats, input int nodes, input int length);
    load_case(name);
    start_job();
    while (!(in_taken >= beats && out_taken >= nodes)) begin
      @(negedge clk);
      if (cycle > job_start_edge + job_limit()) begin
        fail("traffic before the reset did not arrive");
        finish_run();
      end
    end
    beats_at_reset = '{0, 0};
    nodes_at_reset = '{0, 0};
    apply_reset(length);
    $display("[%0d] reset at E0 %0d, length %0d, in %s after %0d beats and %0d nodes: beats at E0/E1 %0d/%0d, nodes %0d/%0d",
             cycle, reset_e0, length, name, beats, nodes, beats_at_reset[0], beats_at_reset[1],
             nodes_at_reset[0], nodes_at_reset[1]);
    check_reset_state($sformatf("reset after %0d beats, %0d nodes, length %0d", beats, nodes, length));
    run_case("n20");
  endtask

  task automatic check_reset_state(input string what);
    expect_status({what, ": STATUS"});
    expect_register(ADDR_JOB_COUNT, '0, '1, {what, ": JOB_COUNT"});
    expect_register(ADDR_JOB_CYCLES, '0, '1, {what, ": JOB_CYCLES"});
    expect_register(ADDR_SPLIT_MAX, '0, '1, {what, ": SPLIT_MAX"});
    expect_register(ADDR_NODE_COUNT, '0, '1, {what, ": NODE_COUNT"});
    expect_register(ADDR_MBIST, '0, '1, {what, ": MBIST"});
  endtask

  task automatic test_reset();
    begin_test(8000, 1'b1);
    check_reset_state("after a one-cycle reset from the start state");

    // Every cycle of an access, at one cycle and longer
    for (int offset = -1; offset <= 3; offset++) begin
      reset_during_access(offset, 1, 1'b0);
      reset_during_access(offset, 1, 1'b1);
    end
    reset_during_access(0, 3, 1'b1);
    reset_during_access(2, 2, 1'b0);

    // An access in the first cycle after the reset ends
    apply_reset(1);
    expect_register(ADDR_ID, 32'h4B42_0100, 32'hFFFF_FF00, "read in the first cycle after a reset");
    if (last_request_edge != reset_r0 + 2) begin
      fail($sformatf("first access after reset sampled at edge %0d, R2 is %0d", last_request_edge, reset_r0 + 2));
    end

    // Ingest and output traffic, full rate and with gaps
    in_junk = 1'b1;
    for (int beats = 1; beats <= 4; beats++) begin
      reset_in_traffic("n20", beats, 0, 1);
    end
    reset_in_traffic("n100", 30, 0, 2);
    reset_in_traffic("n100", 50, 3, 1);
    reset_in_traffic("n100", 50, 20, 5);
    in_gap_percent    = 40;
    out_stall_percent = 30;
    out_stall_longest = 4;
    for (int nodes = 1; nodes <= 4; nodes++) begin
      reset_in_traffic("n65", 33, nodes, nodes == 4 ? 10 : 1);
    end
    reset_in_traffic("n20", 3, 0, 1);
    in_gap_percent    = 0;
    out_stall_percent = 0;
    in_junk           = 1'b0;

    // A full job after the resets
    apply_reset(1);
    run_case("n500");
    print_split_figure();
  endtask

  // Fault-free memory test, a test pending behind a job, a reset during
  // a test, and jobs after each
  task automatic test_mbist();
    int start_edge;
    int done_edge;
    int test_cycles;
    int second_edge;
    mbist_allowed = 1'b1;
    begin_test(30000);

    // Plain test
    raise_mbist_start(start_edge);
    exp_mbist_busy = 1'b1;
    repeat (8) @(negedge clk);
    expect_status("STATUS during the test");
    reg_write_value(ADDR_JOB_COUNT, 32'd20);
    exp_job_count = 12'd20;
    reg_write_value(ADDR_CTRL, 32'h1);
    exp_errors[1] = 1'b1;
    expect_status("START during the test");
    wait_mbist_done(start_edge, done_edge);
    test_cycles = done_edge - start_edge;
    $display("FIGURE mbist_cycles %0d", test_cycles);
    if (test_cycles > MBIST_LIMIT) begin
      fail($sformatf("memory test took %0d cycles", test_cycles));
    end
    check_mbist_result(1'b0, 0, 0, "fault-free test");

    // mbist_start still high: no second test
    repeat (40) @(negedge clk);
    if (!mbist_done) begin
      fail("a second test started while mbist_start stayed high");
    end
    expect_status("mbist_start held high");
    drop_mbist_start();
    reg_write_value(ADDR_STATUS, 32'h0000_0020);
    exp_errors[1] = 1'b0;

    // mbist_start lowered and raised again during a test: the running
    // test is not restarted, and the next one follows as soon as it ends
    raise_mbist_start(start_edge);
    exp_mbist_busy = 1'b1;
    exp_mbist_done = 1'b0;
    repeat (100) @(negedge clk);
    mbist_start = 1'b0;
    repeat (2) @(negedge clk);
    mbist_start = 1'b1;
    repeat (4) @(negedge clk);
    expect_status("mbist_start raised again during a test");
    wait_mbist_done(start_edge, done_edge);
    if (done_edge - start_edge > test_cycles) begin
      fail($sformatf("test took %0d cycles after mbist_start was raised again, %0d alone",
                     done_edge - start_edge, test_cycles));
    end
    second_edge = NEVER;
    for (int i = 0; i < 4 && second_edge == NEVER; i++) begin
      @(negedge clk);
      if (!mbist_done) begin
        second_edge = cycle;
      end
    end
    if (second_edge == NEVER) begin
      fail("no second test after mbist_start was raised again during the first");
    end else begin
      expect_status("second test");
      wait_mbist_done(second_edge - 1, done_edge);
      check_mbist_result(1'b0, 0, 0, "second test");
    end

    // Still high through the second test: no third
    repeat (40) @(negedge clk);
    if (!mbist_done) begin
      fail("a third test started while mbist_start stayed high");
    end
    drop_mbist_start();

    // Job after the test
    run_case("n100");

    // Test requested during a job waits for the last node
    load_case("n500");
    start_job();
    while (out_taken < 20) begin
      @(negedge clk);
      if (cycle > job_start_edge + job_limit()) begin
        fail("no nodes before the memory test request");
        finish_run();
      end
    end
    raise_mbist_start(start_edge);
    exp_mbist_busy = 1'b1;
    repeat (4) @(negedge clk);
    drop_mbist_start();
    expect_status("memory test pending during a job");
    reg_write_value(ADDR_CTRL, 32'h1);
    exp_errors[1] = 1'b1;
    while (!job_done) begin
      if (!mbist_done) begin
        fail("mbist_done fell before the job's last node");
      end
      @(negedge clk);
      if (cycle > job_start_edge + job_limit()) begin
        fail("job with a pending memory test did not finish");
        finish_run();
      end
    end
    wait_mbist_done(last_node_edge, done_edge);
    $display("pending test: last node at edge %0d, done at %0d", last_node_edge, done_edge);
    exp_busy = 1'b0;
    exp_done = 1'b1;
    check_mbist_result(1'b0, 0, 0, "test after a job");
    expect_register(ADDR_NODE_COUNT, 32'(case_nodes), '1, "NODE_COUNT after the job before the test");
    reg_write_value(ADDR_STATUS, 32'h0000_0070);
    exp_errors = '0;

    // Reset during a test, mbist_start held through it
    raise_mbist_start(start_edge);
    exp_mbist_busy = 1'b1;
    exp_mbist_done = 1'b0;
    repeat (300) @(negedge clk);
    expect_status("test running");
    apply_reset(2);
    exp_mbist_busy = 1'b1;
    repeat (4) @(negedge clk);
    expect_status("test restarted after reset");
    wait_mbist_done(reset_r0 + 2, done_edge);
    check_mbist_result(1'b0, 0, 0, "test started by mbist_start held through a reset");
    drop_mbist_start();

    // Job after the test
    run_case("n65");
    print_split_figure();
  endtask

  // Macro map table: every macro with its controller, macro number and
  // depth, as the specification and the interface give them
  localparam int MAP_MACROS = 22;

  string map_instance   [MAP_MACROS];
  string map_controller [MAP_MACROS];
  int    map_number     [MAP_MACROS];
  int    map_depth      [MAP_MACROS];
  bit    map_faulted    [MAP_MACROS];
  bit    map_reported   [MAP_MACROS];
  int    map_rows = 0;

  task automatic load_map();
    string path;
    string line;
    string macro_path;
    string kit_cell;
    string controller;
    string collar;
    int    number;
    int    depth;
    int    handle;
    int    first;
    path   = "tests/cases/bist_map.txt";
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"map table missing: ", path});
      finish_run();
    end
    map_rows = 0;
    while ($fgets(line, handle) > 0) begin
      first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t")) begin
        first++;
      end
      if (first >= line.len() || line[first] == "#" || line[first] == "\n" || line[first] == "\r") begin
        continue;
      end
      if ($sscanf(line, "%s %s %s %s %d %d", macro_path, kit_cell, controller, collar, number, depth) != 6) begin
        fail({"map table: unparsed row: ", line});
        continue;
      end
      if (map_rows == MAP_MACROS) begin
        fail($sformatf("map table: more than %0d rows", MAP_MACROS));
        break;
      end
      map_instance[map_rows]   = macro_path;
      map_controller[map_rows] = controller;
      map_number[map_rows]     = number;
      map_depth[map_rows]      = depth;
      map_faulted[map_rows]    = 1'b0;
      map_reported[map_rows]   = 1'b0;
      map_rows++;
    end
    $fclose(handle);
    if (map_rows != MAP_MACROS) begin
      fail($sformatf("map table: %0d rows, %0d macros expected", map_rows, MAP_MACROS));
      finish_run();
    end
  endtask

  function automatic int map_row(input string macro_path);
    for (int i = 0; i < map_rows; i++) begin
      if (map_instance[i] == macro_path) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Every controller and depth of the map needs a faulted macro
  task automatic check_map_coverage();
    bit covered;
    for (int i = 0; i < map_rows; i++) begin
      covered = 1'b0;
      for (int j = 0; j < map_rows; j++) begin
        if (map_faulted[j] && map_controller[j] == map_controller[i] && map_depth[j] == map_depth[i]) begin
          covered = 1'b1;
        end
      end
      if (!covered) begin
        fail($sformatf("no fault run covers %s with %0d words (%s)", map_controller[i], map_depth[i], map_instance[i]));
      end
    end
  endtask

  // Every macro reported once with its number and address
  task automatic check_map_reports();
    for (int i = 0; i < map_rows; i++) begin
      if (!map_reported[i]) begin
        fail($sformatf("no test reported a fault of macro %0d (%s) correctly", map_number[i], map_instance[i]));
      end
    end
  endtask

  // Faults planted for the next memory test. The word is the stuck or
  // transition word, the coupling aggressor or the decoded address; the
  // target is the coupling victim or the word that the decoded address
  // reaches.
  typedef enum int {FAULT_STUCK, FAULT_TRANSITION, FAULT_COUPLING, FAULT_DECODER} fault_kind_t;

  localparam int FAULTS_MAX = 4;

  int          fault_count = 0;
  fault_kind_t fault_kind       [FAULTS_MAX];
  int          fault_row        [FAULTS_MAX];
  int          fault_word       [FAULTS_MAX];
  int          fault_bit        [FAULTS_MAX];
  bit          fault_rising     [FAULTS_MAX];
  bit          fault_value      [FAULTS_MAX];
  int          fault_target     [FAULTS_MAX];
  int          fault_target_bit [FAULTS_MAX];

  task automatic clear_planted();
    fault_count = 0;
    sram_fault_pkg::clear_faults();
  endtask

  task automatic plant(input string path, input fault_kind_t kind, input int word, input int bit_index,
                       input bit rising, input bit value, input int target, input int target_bit,
                       output bit planted);
    int row;
    planted = 1'b0;
    row     = map_row(path);
    if (row < 0) begin
      fail({"fault on a macro that the map table lacks: ", path});
      return;
    end
    if (word >= map_depth[row] || target >= map_depth[row] || bit_index >= 64 || target_bit >= 64) begin
      fail($sformatf("fault at word %0d bit %0d, target %0d bit %0d, beyond the %0d words of %s",
                     word, bit_index, target, target_bit, map_depth[row], path));
      return;
    end
    if (fault_count == FAULTS_MAX) begin
      fail($sformatf("more than %0d faults in one test", FAULTS_MAX));
      return;
    end
    fault_kind[fault_count]       = kind;
    fault_row[fault_count]        = row;
    fault_word[fault_count]       = word;
    fault_bit[fault_count]        = bit_index;
    fault_rising[fault_count]     = rising;
    fault_value[fault_count]      = value;
    fault_target[fault_count]     = target;
    fault_target_bit[fault_count] = target_bit;
    fault_count++;
    map_faulted[row] = 1'b1;
    planted          = 1'b1;
  endtask

  task automatic plant_stuck(input string path, input int address, input int bit_index, input bit value);
    bit planted;
    plant(path, FAULT_STUCK, address, bit_index, 1'b0, value, 0, 0, planted);
    if (planted) begin
      sram_fault_pkg::add_stuck(path, address, bit_index, value);
    end
  endtask

  // rising = 1: the bit cannot go from 0 to 1
  task automatic plant_transition(input string path, input int address, input int bit_index, input bit rising);
    bit planted;
    plant(path, FAULT_TRANSITION, address, bit_index, rising, 1'b0, 0, 0, planted);
    if (planted) begin
      sram_fault_pkg::add_transition(path, address, bit_index, rising);
    end
  endtask

  // A write that makes the aggressor bit rise (rising = 1) or fall sets
  // the victim bit to value
  task automatic plant_coupling(input string path, input int aggressor, input int aggressor_bit, input bit rising,
                                input int victim, input int victim_bit, input bit value);
    bit planted;
    plant(path, FAULT_COUPLING, aggressor, aggressor_bit, rising, value, victim, victim_bit, planted);
    if (planted) begin
      sram_fault_pkg::add_coupling(path, aggressor, aggressor_bit, rising, victim, victim_bit, value);
    end
  endtask

  // Accesses to address reach word target
  task automatic plant_decoder(input string path, input int address, input int target);
    bit planted;
    plant(path, FAULT_DECODER, address, 0, 1'b0, 1'b0, target, 0, planted);
    if (planted) begin
      sram_fault_pkg::add_decoder(path, address, target);
    end
  endtask

  // March C- elements in the order the controllers run them
  localparam int UP_W0      = 0;
  localparam int UP_R0_W1   = 1;
  localparam int UP_R1_W0   = 2;
  localparam int DOWN_R0_W1 = 3;
  localparam int DOWN_R1_W0 = 4;
  localparam int UP_R0      = 5;

  function automatic string element_name(input int element);
    case (element)
      UP_W0:      return "up w0";
      UP_R0_W1:   return "up r0 w1";
      UP_R1_W0:   return "up r1 w0";
      DOWN_R0_W1: return "down r0 w1";
      DOWN_R1_W0: return "down r1 w0";
      UP_R0:      return "up r0";
      default:    return "none";
    endcase
  endfunction

  // Background read and written by an element, -1 for none
  function automatic int element_read(input int element);
    case (element)
      UP_R0_W1, DOWN_R0_W1, UP_R0: return 0;
      UP_R1_W0, DOWN_R1_W0:        return 1;
      default:                     return -1;
    endcase
  endfunction

  function automatic int element_write(input int element);
    case (element)
      UP_R0_W1, DOWN_R0_W1:        return 1;
      UP_W0, UP_R1_W0, DOWN_R1_W0: return 0;
      default:                     return -1;
    endcase
  endfunction

  // A controller sweeps the depth of its deepest macro. A shallower
  // macro's collar skips the addresses beyond its depth, which still take
  // their cycles.
  function automatic int sweep_words(input int row);
    int words;
    words = 0;
    for (int i = 0; i < map_rows; i++) begin
      if (map_controller[i] == map_controller[row] && map_depth[i] > words) begin
        words = map_depth[i];
      end
    end
    return words;
  endfunction

  // Model of one faulted macro
  logic [63:0] model_word [256];

  function automatic int decoded(input int row, input int address);
    for (int i = 0; i < fault_count; i++) begin
      if (fault_row[i] == row && fault_kind[i] == FAULT_DECODER && fault_word[i] == address) begin
        return fault_target[i];
      end
    end
    return address;
  endfunction

  function automatic logic [63:0] stuck_bits(input int row, input int word, input logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int i = 0; i < fault_count; i++) begin
      if (fault_row[i] == row && fault_kind[i] == FAULT_STUCK && fault_word[i] == word) begin
        result[fault_bit[i]] = fault_value[i];
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] model_read(input int row, input int address);
    int word;
    word = decoded(row, address);
    return stuck_bits(row, word, model_word[word]);
  endfunction

  function automatic void model_write(input int row, input int address, input bit background);
    int          word;
    int          b;
    logic [63:0] previous;
    logic [63:0] written;
    bit          fires;
    word     = decoded(row, address);
    previous = stuck_bits(row, word, model_word[word]);
    written  = {64{background}};
    for (int i = 0; i < fault_count; i++) begin
      if (fault_row[i] == row && fault_kind[i] == FAULT_TRANSITION && fault_word[i] == word) begin
        b = fault_bit[i];
        if (fault_rising[i] && previous[b] == 1'b0) begin
          written[b] = 1'b0;
        end
        if (!fault_rising[i] && previous[b] == 1'b1) begin
          written[b] = 1'b1;
        end
      end
    end
    written          = stuck_bits(row, word, written);
    model_word[word] = written;
    for (int i = 0; i < fault_count; i++) begin
      if (fault_row[i] == row && fault_kind[i] == FAULT_COUPLING && fault_word[i] == word) begin
        b     = fault_bit[i];
        fires = fault_rising[i] ? (previous[b] == 1'b0 && written[b] == 1'b1)
                                : (previous[b] == 1'b1 && written[b] == 1'b0);
        if (fires) begin
          model_word[fault_target[i]][fault_target_bit[i]] = fault_value[i];
        end
      end
    end
  endfunction

  // First failing read of a macro under its controller's March C-: the
  // index of its operation from the start of the test, its address and
  // its element (operation -1 when no read fails)
  function automatic void march_first(input int row, input bit start, output int operation, output int address,
                                      output int element);
    int words;
    int index;
    int word;
    words     = sweep_words(row);
    index     = 0;
    operation = -1;
    address   = 0;
    element   = 0;
    for (int i = 0; i < 256; i++) begin
      model_word[i] = {64{start}};
    end
    for (int e = UP_W0; e <= UP_R0; e++) begin
      for (int i = 0; i < words; i++) begin
        word = (e == DOWN_R0_W1 || e == DOWN_R1_W0) ? words - 1 - i : i;
        if (element_read(e) >= 0) begin
          if (word < map_depth[row] && operation < 0 && model_read(row, word) != {64{element_read(e) == 1}}) begin
            operation = index;
            address   = word;
            element   = e;
          end
          index++;
        end
        if (element_write(e) >= 0) begin
          if (word < map_depth[row]) begin
            model_write(row, word, element_write(e) == 1);
          end
          index++;
        end
      end
    end
  endfunction

  // First failing read of every faulted macro. Both controllers start at
  // the same edge and take one operation a cycle, so equal indices are
  // the same cycle. A macro is modelled from all zeros and all ones, and
  // the two must agree, since the test overwrites whatever it holds.
  int found_operation [MAP_MACROS];
  int found_address   [MAP_MACROS];
  int found_element   [MAP_MACROS];

  task automatic predict(output int first_row);
    int operation [2];
    int address   [2];
    int element   [2];
    bit faulted;
    first_row = -1;
    for (int row = 0; row < map_rows; row++) begin
      found_operation[row] = -1;
      faulted              = 1'b0;
      for (int i = 0; i < fault_count; i++) begin
        faulted = faulted || fault_row[i] == row;
      end
      if (!faulted) begin
        continue;
      end
      for (int start = 0; start < 2; start++) begin
        march_first(row, start == 1, operation[start], address[start], element[start]);
      end
      if (operation[0] != operation[1] || address[0] != address[1]) begin
        fail($sformatf("faults of %s found at operation %0d word %0d from zeros, %0d word %0d from ones",
                       map_instance[row], operation[0], address[0], operation[1], address[1]));
      end
      found_operation[row] = operation[0];
      found_address[row]   = address[0];
      found_element[row]   = element[0];
      if (operation[0] >= 0 &&
          (first_row < 0 || operation[0] < found_operation[first_row] ||
           (operation[0] == found_operation[first_row] && map_number[row] < map_number[first_row]))) begin
        first_row = row;
      end
    end
  endtask

  // Cycles from the first failing read of one macro to that of another
  task automatic expect_apart(input string first, input string second, input int cycles);
    int first_row;
    int row_a;
    int row_b;
    predict(first_row);
    row_a = map_row(first);
    row_b = map_row(second);
    if (row_a < 0 || row_b < 0 || found_operation[row_a] < 0 || found_operation[row_b] < 0 ||
        found_operation[row_b] - found_operation[row_a] != cycles) begin
      fail($sformatf("faults of %s and %s not found %0d cycles apart", first, second, cycles));
      return;
    end
    $display("%s at operation %0d, %s at %0d", first, found_operation[row_a], second, found_operation[row_b]);
  endtask

  // Runs a test on the planted faults and checks the report against the
  // expectation written with it, which the model must confirm first
  task automatic expect_report(input string path, input int address, input int element, input string what);
    int start_edge;
    int done_edge;
    int first_row;
    int row;
    int errors_before;
    string text;
    row = map_row(path);
    predict(first_row);
    text = $sformatf("%s: %s word %0d", what, path, address);
    if (row < 0 || first_row != row || found_address[row] != address || found_element[row] != element) begin
      fail($sformatf("%s expected in %s, but March C- finds %s first", text, element_name(element),
                     first_row < 0 ? "nothing" : $sformatf("%s word %0d in %s", map_instance[first_row],
                                                          found_address[first_row],
                                                          element_name(found_element[first_row]))));
      clear_planted();
      return;
    end

    raise_mbist_start(start_edge);
    exp_mbist_busy = 1'b1;
    exp_mbist_done = 1'b0;
    exp_mbist_fail = 1'b0;
    wait_mbist_done(start_edge, done_edge);
    drop_mbist_start();
    clear_planted();

    errors_before = errors;
    check_mbist_result(1'b1, map_number[row], address, text);
    if (errors == errors_before) begin
      map_reported[row] = 1'b1;
    end
    $display("%s, macro %0d, %s at operation %0d, test %0d cycles", text, map_number[row], element_name(element),
             found_operation[row], done_edge - start_edge);
  endtask

  // A fault in every macro, each reported with the map's number and its
  // address; pairs found in the same cycle and in different cycles; a
  // coupling fault at each depth
  task automatic test_mbist_fault();
    int start_edge;
    int done_edge;
    mbist_allowed = 1'b1;
    begin_test(80000);
    load_map();
    clear_planted();

    // Stuck-at faults
    plant_stuck("u_node_asm.g_slice[2].u_ram.u_macro", 63, 17, 1'b1);
    expect_report("u_node_asm.g_slice[2].u_ram.u_macro", 63, UP_R0_W1, "last word of 64, stuck at 1");
    plant_stuck("u_bank3.u_ram_hi.u_macro", 255, 63, 1'b0);
    expect_report("u_bank3.u_ram_hi.u_macro", 255, UP_R1_W0, "last word of 256, stuck at 0");
    plant_stuck("u_queue.u_fifo_ram.u_macro", 77, 0, 1'b1);
    expect_report("u_queue.u_fifo_ram.u_macro", 77, UP_R0_W1, "stuck at 1");
    plant_stuck("u_bank0.u_ram_lo.u_macro", 0, 0, 1'b1);
    expect_report("u_bank0.u_ram_lo.u_macro", 0, UP_R0_W1, "first word of 256, stuck at 1");
    plant_stuck("u_bank0.u_ram_hi.u_macro", 0, 5, 1'b0);
    expect_report("u_bank0.u_ram_hi.u_macro", 0, UP_R1_W0, "first word of 256, stuck at 0");
    plant_stuck("u_bank1.u_ram_lo.u_macro", 255, 40, 1'b1);
    expect_report("u_bank1.u_ram_lo.u_macro", 255, UP_R0_W1, "last word of 256, stuck at 1");
    plant_stuck("u_bank4.u_ram_lo.u_macro", 127, 22, 1'b0);
    expect_report("u_bank4.u_ram_lo.u_macro", 127, UP_R1_W0, "stuck at 0");
    plant_stuck("u_bank5.u_ram_lo.u_macro", 64, 55, 1'b1);
    expect_report("u_bank5.u_ram_lo.u_macro", 64, UP_R0_W1, "stuck at 1");
    plant_stuck("u_bank6.u_ram_lo.u_macro", 191, 1, 1'b0);
    expect_report("u_bank6.u_ram_lo.u_macro", 191, UP_R1_W0, "stuck at 0");
    plant_stuck("u_bank7.u_ram_lo.u_macro", 1, 33, 1'b1);
    expect_report("u_bank7.u_ram_lo.u_macro", 1, UP_R0_W1, "stuck at 1");

    // Transition and address decoder faults. An address that reaches a
    // higher word is reported at that word, where the word's own read
    // finds the 1 written through the faulty address.
    plant_transition("u_bank1.u_ram_hi.u_macro", 128, 31, 1'b1);
    expect_report("u_bank1.u_ram_hi.u_macro", 128, UP_R1_W0, "bit that cannot rise");
    plant_decoder("u_bank2.u_ram_lo.u_macro", 90, 17);
    expect_report("u_bank2.u_ram_lo.u_macro", 90, UP_R0_W1, "address 90 reaching word 17");
    plant_decoder("u_bank2.u_ram_hi.u_macro", 30, 200);
    expect_report("u_bank2.u_ram_hi.u_macro", 200, UP_R0_W1, "address 30 reaching word 200");

    // Coupling faults. 256 words: aggressor 200 rises in down r0 w1
    // before victim 37 is read there. 128 words: aggressor 40 rises in
    // down r0 w1 after victim 127 was written 1, and down r1 w0 reads the
    // victim first. 64 words: aggressor 9 falls in down r1 w0 after
    // victim 40 was written 0, and only the final up r0 reads it again.
    plant_coupling("u_bank5.u_ram_hi.u_macro", 200, 5, 1'b1, 37, 60, 1'b1);
    expect_report("u_bank5.u_ram_hi.u_macro", 37, DOWN_R0_W1, "coupling, rising 200 sets 37");
    plant_coupling("u_queue.u_fifo_ram.u_macro", 40, 12, 1'b1, 127, 12, 1'b0);
    expect_report("u_queue.u_fifo_ram.u_macro", 127, DOWN_R1_W0, "coupling, rising 40 clears 127");
    plant_coupling("u_node_asm.g_slice[1].u_ram.u_macro", 9, 40, 1'b0, 40, 3, 1'b1);
    expect_report("u_node_asm.g_slice[1].u_ram.u_macro", 40, UP_R0, "coupling, falling 9 sets 40");

    // Same cycle, one controller: the broadcast reaches both macros at
    // once, and the lower number is reported
    plant_stuck("u_bank3.u_ram_lo.u_macro", 128, 7, 1'b1);
    plant_stuck("u_bank6.u_ram_lo.u_macro", 128, 50, 1'b1);
    expect_apart("u_bank3.u_ram_lo.u_macro", "u_bank6.u_ram_lo.u_macro", 0);
    expect_report("u_bank3.u_ram_lo.u_macro", 128, UP_R0_W1, "same cycle as macro 12");
    plant_stuck("u_node_asm.g_slice[1].u_ram.u_macro", 0, 9, 1'b0);
    plant_stuck("u_queue.u_stack_ram.u_macro", 0, 61, 1'b0);
    expect_apart("u_queue.u_stack_ram.u_macro", "u_node_asm.g_slice[1].u_ram.u_macro", 0);
    expect_report("u_queue.u_stack_ram.u_macro", 0, UP_R1_W0, "same cycle as macro 19");

    // Same cycle, two controllers. The bank controller reads word a of
    // up r0 w1 at operation 256 + 2a, and the queue controller word a + 64
    // at 128 + 2(a + 64).
    plant_stuck("u_queue.u_stack_ram.u_macro", 127, 30, 1'b1);
    plant_stuck("u_bank4.u_ram_hi.u_macro", 63, 30, 1'b1);
    expect_apart("u_bank4.u_ram_hi.u_macro", "u_queue.u_stack_ram.u_macro", 0);
    expect_report("u_bank4.u_ram_hi.u_macro", 63, UP_R0_W1, "same cycle as macro 16");

    // The bank controller reads word a of up r1 w0 at operation 768 + 2a,
    // and the queue controller word v of its final up r0 at 1152 + v. With
    // the victim one word lower the queue's read comes one cycle first and
    // wins, so the two controllers report a read of the same cycle at the
    // same edge, and the lower number is the tie rule, not a latency.
    plant_stuck("u_bank7.u_ram_hi.u_macro", 200, 44, 1'b0);
    plant_coupling("u_node_asm.g_slice[3].u_ram.u_macro", 5, 40, 1'b0, 16, 3, 1'b1);
    expect_apart("u_bank7.u_ram_hi.u_macro", "u_node_asm.g_slice[3].u_ram.u_macro", 0);
    expect_report("u_bank7.u_ram_hi.u_macro", 200, UP_R1_W0, "same cycle as macro 21");
    plant_stuck("u_bank7.u_ram_hi.u_macro", 200, 44, 1'b0);
    plant_coupling("u_node_asm.g_slice[3].u_ram.u_macro", 5, 40, 1'b0, 15, 3, 1'b1);
    expect_apart("u_node_asm.g_slice[3].u_ram.u_macro", "u_bank7.u_ram_hi.u_macro", 1);
    expect_report("u_node_asm.g_slice[3].u_ram.u_macro", 15, UP_R0, "one cycle before macro 15");

    // Different cycles: the first found is kept, though its number is
    // higher
    plant_stuck("u_bank2.u_ram_hi.u_macro", 100, 12, 1'b1);
    plant_stuck("u_bank6.u_ram_hi.u_macro", 20, 12, 1'b1);
    expect_apart("u_bank6.u_ram_hi.u_macro", "u_bank2.u_ram_hi.u_macro", 160);
    expect_report("u_bank6.u_ram_hi.u_macro", 20, UP_R0_W1, "before macro 5");
    plant_stuck("u_bank0.u_ram_hi.u_macro", 0, 63, 1'b1);
    plant_stuck("u_node_asm.g_slice[0].u_ram.u_macro", 0, 63, 1'b1);
    expect_apart("u_node_asm.g_slice[0].u_ram.u_macro", "u_bank0.u_ram_hi.u_macro", 128);
    expect_report("u_node_asm.g_slice[0].u_ram.u_macro", 0, UP_R0_W1, "first word of 64, before macro 1");

    check_map_coverage();
    check_map_reports();

    // A clean test clears the fault report
    raise_mbist_start(start_edge);
    exp_mbist_busy = 1'b1;
    exp_mbist_done = 1'b0;
    exp_mbist_fail = 1'b0;
    wait_mbist_done(start_edge, done_edge);
    check_mbist_result(1'b0, 0, 0, "fault-free test after faults");
  endtask

  // Further workloads: another uniform job, skewed keys, extreme boxes
  task automatic test_uniform();
    int cycles;
    begin_test(30000);
    run_case("uniform_2048_b");
    check_job_time(cycles);
    $display("FIGURE job_cycles %0d", cycles);
    $display("uniform_2048_b: %0d cycles measured, model estimate %0d", cycles, case_estimate);
    run_cases('{"skewed", "extreme_boxes", "inverted_boxes"});
    print_split_figure();
  endtask

  // Generated jobs of every kind: small ones for the emitter, larger
  // ones for the binned path, some with gaps and stalls. Then directed
  // key patterns, each checked against the tree worked out here.
  task automatic test_generated();
    int          records;
    int          kind;
    int          cycles;
    int          lanes;
    int          pair_rows;
    logic [31:0] value;
    begin_test(300000);
    for (int job = 0; job < 40; job++) begin
      kind    = job % KINDS;
      records = (job < 28) ? 1 + random_below(64) : 65 + random_below(400);
      if (kind == KIND_NESTED && job >= 28) begin
        records = 30 + random_below(35);
      end
      in_gap_percent    = (job % 3 == 2) ? 30 : 0;
      out_stall_percent = (job % 4 == 3) ? 20 : 0;
      out_stall_longest = 8;
      generate_case(kind, records);
      build_case($sformatf("generated_%0d", job), records);
      run_loaded();
    end
    in_gap_percent    = 0;
    out_stall_percent = 0;

    // Root prefix of every length, binned and linear
    for (int prefix = 0; prefix < 30; prefix++) begin
      records = 65 + random_below(60);
      generate_prefix(records, prefix);
      build_case($sformatf("prefix_%0d_binned", prefix), records);
      run_loaded();
      records = 2 + random_below(63);
      generate_prefix(records, prefix);
      build_case($sformatf("prefix_%0d_linear", prefix), records);
      run_loaded();
    end

    // Every bin as a child of its own, with a prefix length below 16 and
    // from 16: under the ingest's root bins, and under a root read from the
    // banks with the bin's last segment ending at every lane
    reg_read_value(ADDR_ID, value);
    lanes = int'(value[7:0]);
    for (int job = 0; job < 16 * lanes; job++) begin
      int tail;
      int left;
      int plen;
      tail = job / 16;
      plen = (job % 16 < 8) ? 5 + random_below(11) : 16 + random_below(10);
      if (tail == 0) begin
        left    = 65 + random_below(60);
        records = left + 65 + random_below(60);
        generate_two_bins(0, job % 8, 15 - job % 8, left, records - left, plen, 0);
      end else begin
        left    = 65 + lanes * random_below(60 / lanes) + tail;
        records = left + 64 + lanes * (1 + random_below(60 / lanes));
        generate_two_bins(1 + random_below(plen - 4), job % 8, 15 - job % 8, left, records - left, plen, lanes);
      end
      build_case($sformatf("two_bins_%0d", job), records);
      run_loaded();
    end

    // Two root children whose rows fill the cycles from a range's last row
    // to its split's node: 46 cycles at four lanes, where binned rows issue
    // every second cycle, and 45 at eight. The right child follows the left
    // one's last row, and its own last row meets the left child's node
    // while the next range starts. Reservations must balance in every job,
    // or the staging buffer shrinks and the last job runs slow.
    pair_rows = (lanes == 4) ? 23 : 45;
    for (int job = 0; job < 80; job++) begin
      generate_two_bins(0, random_below(8), 8 + random_below(8), 8 * pair_rows, 8 * pair_rows, 4 + random_below(10), 0);
      build_case($sformatf("pair_%0d", job), 16 * pair_rows);
      run_loaded();
    end
    run_case("workload_2048");
    check_job_time(cycles);
    $display("workload_2048 after the generated jobs: %0d cycles", cycles);
    print_split_figure();
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  bit    test_go;
  bit    test_known;
  string test_names [] = '{"workload", "small", "equal", "order", "regs", "stall", "reset", "mbist", "mbist_fault", "uniform", "generated"};

  initial begin
    int unsigned seed;
    test_go           = 1'b0;
    errors            = 0;
    watchdog_cycles   = 1000;
    seed              = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state      = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    judge_from         = NEVER;
    reset_e0           = NEVER;
    reset_e1           = NEVER;
    reset_r0           = NEVER;
    reset_r1           = NEVER;
    reg_ack_cycle      = -1;
    reg_ack_write      = 1'b0;
    access_posted      = 0;
    access_served      = 0;
    access_post_cycle  = 0;
    access_busy        = 1'b0;
    last_request_edge  = NEVER;
    previous_judged    = 1'b0;
    previous_out_valid = 1'b0;
    previous_out_ready = 1'b0;
    previous_out_data  = '0;
    in_gap_percent     = 0;
    in_hold            = 1'b0;
    in_junk            = 1'b0;
    out_stall_percent  = 0;
    out_stall_longest  = 1;
    out_stall_left     = 0;
    out_hold           = 1'b0;
    mbist_allowed      = 1'b0;
    split_worst        = 0;
    case_beats         = 0;
    case_nodes         = 0;
    case_records       = 0;
    clear_after_reset();

    rst_n       = 1'b1;
    in_valid    = 1'b0;
    in_data     = '0;
    out_ready   = 1'b0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_en     = 1'b0;
    scan_in     = '0;
    mbist_start = 1'b0;
    sram_fault_pkg::clear_faults();

    $display("test %s, seed %0d", test_name, seed);
    test_known = 1'b0;
    foreach (test_names[i]) begin
      if (test_names[i] == test_name) begin
        test_known = 1'b1;
      end
    end
    if (!test_known) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    test_go = 1'b1;
  end

  task automatic end_test();
    repeat (10) @(negedge clk);
    $display("test %s finished at cycle %0d", test_name, cycle);
    finish_run();
  endtask

  // One process for each test, so that Verilator builds each as a
  // routine of its own. They start 1 ps late, after the settings above,
  // because a gate-level run may start test_go at 1.
  initial begin
    #1ps;
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    #1ps;
    wait (test_go);
    if (test_name == "small") begin
      test_small();
      end_test();
    end
  end

  initial begin
    #1ps;
    wait (test_go);
    if (test_name == "equal") begin
      test_equal();
      end_test();
    end
  end

  initial begin
    #1ps;
    wait (test_go);
    if (test_name == "order") begin
      test_order();
      end_test();
    end
  end

  initial begin
    #1ps;
    wait (test_go);
    if (test_name == "regs") begin
      test_regs();
      end_test();
    end
  end

  initial begin
    #1ps;
    wait (test_go);
    if (test_name == "stall") begin
      test_stall();
      end_test();
    end
  end

  initial begin
    #1ps;
    wait (test_go);
    if (test_name == "reset") begin
      test_reset();
      end_test();
    end
  end

  initial begin
    #1ps;
    wait (test_go);
    if (test_name == "mbist") begin
      test_mbist();
      end_test();
    end
  end

  initial begin
    #1ps;
    wait (test_go);
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      end_test();
    end
  end

  initial begin
    #1ps;
    wait (test_go);
    if (test_name == "uniform") begin
      test_uniform();
      end_test();
    end
  end

  initial begin
    #1ps;
    wait (test_go);
    if (test_name == "generated") begin
      test_generated();
      end_test();
    end
  end

endmodule
