// ----------------------------------------------------------------------
// bvh_ingest_tb.sv
// Unit test of the ingest and root decision
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bvh_ingest_tb;

  import bvh_pkg::*;

  logic          clk = 1'b0;
  logic          rst = 1'b1;

  logic [255:0]  in_data = '0;
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic          job_start = 1'b0;
  logic [11:0]   job_n = '0;
  logic          first_beat;
  logic          key_error;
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
  logic          rsv_take;
  logic          lat_start;

  always #0.5 clk = ~clk;

  bvh_ingest dut (
    .clk            (clk),
    .rst            (rst),
    .port_rst       (rst),
    .scan_en        (1'b0),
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
    .rsv_take       (rsv_take),
    .lat_start      (lat_start)
  );

  // ------------------------------------------------------------------
  // Job under test and its expected records
  // ------------------------------------------------------------------

  localparam int ROOT_GAP = 4;

  typedef enum int {ROOT_FIFO, ROOT_STACK, ROOT_BINNED} root_kind_t;

  logic [127:0] raw [MAX_RECORDS];
  record_t      stored [MAX_RECORDS];
  int           count = 0;
  bit           clamped = 1'b0;
  root_kind_t   kind = ROOT_FIFO;
  task_t        expect_root;

  function automatic task_t root_of(int n, logic [PLEN_W-1:0] plen);
    task_t t;
    t       = '0;
    t.count = CNT_W'(n);
    t.plen  = plen;
    return t;
  endfunction

  // Equal leading bits of two keys, 30 when equal
  function automatic logic [PLEN_W-1:0] common_bits(logic [KEY_W-1:0] a, logic [KEY_W-1:0] b);
    int bits;
    bits = 0;
    while (bits < KEY_W && a[KEY_W-1-bits] == b[KEY_W-1-bits]) begin
      bits++;
    end
    return PLEN_W'(bits);
  endfunction

  // Clamp, deltas and root decision
  task automatic prepare_job(int n);
    logic [KEY_W-1:0] kept;
    logic [KEY_W-1:0] key;
    count   = n;
    clamped = 1'b0;
    for (int i = 0; i < n; i++) begin
      key = raw[i][KEY_W-1:0];
      if (i > 0 && key < kept) begin
        key     = kept;
        clamped = 1'b1;
      end
      stored[i]       = record_t'(raw[i]);
      stored[i].key   = key;
      stored[i].delta = (i == 0) ? 6'd0 : {1'b0, common_bits(kept, key)};
      kept            = key;
    end
    if (n <= LEAF_MAX) begin
      kind = ROOT_FIFO;
    end else if (stored[0].key[KEY_W-1] != stored[n-1].key[KEY_W-1]) begin
      kind = ROOT_BINNED;
    end else begin
      kind = ROOT_STACK;
    end
    expect_root = root_of(n, common_bits(stored[0].key, stored[n-1].key));
  endtask

  // ------------------------------------------------------------------
  // Monitor
  // ------------------------------------------------------------------

  int  cycle = 0;
  int  errors = 0;
  bit  armed = 1'b0;
  int  beats = 0;
  int  writes = 0;
  int  fed = 0;
  int  last_write = -1;
  int  decisions = 0;
  int  markers = 0;
  int  takes = 0;
  int  key_errors = 0;
  int  root_gap = -1;
  int  fewest_gap = 1000;

  task automatic flag(string text);
    errors++;
    $error("[%0d] %s", cycle, text);
  endtask

  always @(posedge clk) begin
    if (rst) begin
      if (in_ready) begin
        flag("in_ready high in reset");
      end
    end else begin
      // Input port
      if (in_ready && beats >= (count + 1) / 2) begin
        flag("in_ready high after the last beat");
      end
      if (in_valid && in_ready) begin
        if (!armed) begin
          flag("beat accepted with no job armed");
        end
        if (first_beat !== (beats == 0)) begin
          flag($sformatf("first_beat %b on beat %0d", first_beat, beats));
        end
        beats++;
      end else if (first_beat) begin
        flag("first_beat without a transfer");
      end
      if (key_error) begin
        key_errors++;
      end

      // Bank writes, two adjacent banks a beat
      if (wr_en != 8'd0) begin
        int       first;
        int       second;
        logic [7:0] banks;
        first  = 2 * writes;
        second = first + 1;
        banks  = 8'b01 << (first % NUM_BANKS);
        if (second < count) begin
          banks |= 8'b10 << (first % NUM_BANKS);
        end
        if (first >= count) begin
          flag("bank write beyond the job");
        end else begin
          if (wr_en !== banks) begin
            flag($sformatf("records %0d, %0d: wr_en %b, expected %b", first, second, wr_en, banks));
          end
          if (wr_row !== 8'(first / NUM_BANKS)) begin
            flag($sformatf("record %0d: wr_row %0d", first, wr_row));
          end
          if (record_t'(wr_data[127:0]) !== stored[first]) begin
            flag($sformatf("record %0d: %h, expected %h", first, wr_data[127:0], stored[first]));
          end
          if (second < count && record_t'(wr_data[255:128]) !== stored[second]) begin
            flag($sformatf("record %0d: %h, expected %h", second, wr_data[255:128], stored[second]));
          end
        end
        writes++;
        last_write = cycle;
      end

      // Root bins feed
      if (ing_valid) begin
        if (kind == ROOT_FIFO) begin
          flag("bin feed in a job of 64 records or fewer");
        end
        if (ing_task !== root_of(count, '0)) begin
          flag($sformatf("ing_task %h, expected %h", ing_task, root_of(count, '0)));
        end
        if (ing_lane_valid != 2'b00) begin
          if (markers != 0 || ing_last || ing_discard) begin
            flag("records after the end marker");
          end
          if (ing_base !== 11'(fed) || ing_lane_valid !== {(fed + 1 < count), 1'b1}) begin
            flag($sformatf("bin feed base %0d lanes %b at record %0d", ing_base, ing_lane_valid, fed));
          end
          if (ing_rec[0] !== stored[fed] || (fed + 1 < count && ing_rec[1] !== stored[fed + 1])) begin
            flag($sformatf("bin feed records %0d: %h %h", fed, ing_rec[0], ing_rec[1]));
          end
          fed += 2;
        end else begin
          markers++;
          if (fed < count) begin
            flag($sformatf("end marker after %0d of %0d records", fed, count));
          end
          if (ing_last !== (kind == ROOT_BINNED) || ing_discard !== (kind == ROOT_STACK)) begin
            flag($sformatf("end marker last %b discard %b for a %s root", ing_last, ing_discard, kind.name()));
          end
          if (lat_start !== ing_last) begin
            flag("lat_start not with the end marker's last");
          end
        end
      end else if (ing_last || ing_discard) begin
        flag("last or discard without ing_valid");
      end
      if (lat_start && !(ing_valid && ing_last)) begin
        flag("lat_start without the end marker");
      end
      if (rsv_take) begin
        takes++;
        if (kind != ROOT_BINNED) begin
          flag($sformatf("reservation taken for a %s root", kind.name()));
        end
      end

      // Root push, no earlier than four cycles after the last bank write
      if (root_fifo_push || root_stk_push) begin
        decisions++;
        root_gap = cycle - last_write;
        if (root_fifo_push && root_stk_push) begin
          flag("root pushed to both queues");
        end
        if (root_fifo_push !== (kind == ROOT_FIFO)) begin
          flag($sformatf("root_fifo_push %b for a %s root", root_fifo_push, kind.name()));
        end
        if (root_task !== expect_root) begin
          flag($sformatf("root task %h, expected %h", root_task, expect_root));
        end
        if (writes < (count + 1) / 2) begin
          flag($sformatf("root pushed after %0d of %0d bank writes", writes, (count + 1) / 2));
        end else if (root_gap < ROOT_GAP) begin
          flag($sformatf("root pushed %0d cycles after the last bank write, at least %0d expected",
                         root_gap, ROOT_GAP));
        end
        if (root_gap < fewest_gap) begin
          fewest_gap = root_gap;
        end
      end
      if (ing_valid && ing_lane_valid == 2'b00 && ing_last) begin
        decisions++;
        root_gap = cycle - last_write;
      end
    end
    cycle++;
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  function automatic logic [127:0] random_record(logic [KEY_W-1:0] key);
    logic [127:0] r;
    r = {$urandom(), $urandom(), $urandom(), $urandom()};
    r[KEY_W-1:0] = key;
    return r;
  endfunction

  // Sorted keys between low and high; clamp_rate in percent gives keys
  // below their predecessor, equal_rate repeats of the key before
  task automatic make_records(int n, logic [KEY_W-1:0] low, logic [KEY_W-1:0] high,
                              int clamp_rate, int equal_rate);
    logic [KEY_W-1:0] keys [$];
    logic [KEY_W-1:0] key;
    for (int i = 0; i < n; i++) begin
      keys.push_back(KEY_W'(low + ({$urandom(), $urandom()} % (64'(high - low) + 1))));
    end
    keys.sort();
    for (int i = 1; i < n; i++) begin
      if ($urandom_range(99) < equal_rate) begin
        keys[i] = keys[i-1];
      end
    end
    for (int i = 1; i < n - 1; i++) begin
      if ($urandom_range(99) < clamp_rate && keys[i-1] > low) begin
        keys[i] = KEY_W'(low + $urandom_range(0, 15));
      end
    end
    for (int i = 0; i < n; i++) begin
      raw[i] = random_record(keys[i]);
    end
  endtask

  task automatic start_job(int n);
    prepare_job(n);
    beats      = 0;
    writes     = 0;
    fed        = 0;
    last_write = -1;
    decisions  = 0;
    markers    = 0;
    takes      = 0;
    key_errors = 0;
    root_gap   = -1;
    job_n      = 12'(n);
    job_start  = 1'b1;
    @(posedge clk);
    #0.1;
    job_start = 1'b0;
    armed     = 1'b1;
  endtask

  // Beats at valid_rate percent, then the decision
  task automatic send_job(int valid_rate);
    int sent;
    int wait_cycles;
    sent = 0;
    while (sent < (count + 1) / 2) begin
      in_valid = ($urandom_range(99) < valid_rate);
      in_data  = {raw[2 * sent + 1], raw[2 * sent]};
      if (2 * sent + 1 >= count) begin
        in_data[255:128] = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      @(posedge clk);
      if (in_valid && in_ready) begin
        sent++;
      end
      #0.1;
    end
    in_valid = 1'b0;
    in_data  = {8{$urandom()}};
    wait_cycles = 0;
    while (decisions == 0 && wait_cycles < 40) begin
      @(posedge clk);
      #0.1;
      wait_cycles++;
    end
    repeat (8) @(posedge clk);
    #0.1;
    armed = 1'b0;
  endtask

  task automatic finish_job(string name);
    $display("%s: N %0d, %s root, decided %0d cycles after the last bank write, %0d clamped beats",
             name, count, kind.name(), root_gap, key_errors);
    if (decisions != 1) begin
      flag($sformatf("%s: %0d root decisions", name, decisions));
    end
    if (writes != (count + 1) / 2 || beats != (count + 1) / 2) begin
      flag($sformatf("%s: %0d beats, %0d bank writes, expected %0d", name, beats, writes, (count + 1) / 2));
    end
    if (kind != ROOT_FIFO && (markers != 1 || fed < count)) begin
      flag($sformatf("%s: %0d end markers after %0d records", name, markers, fed));
    end
    if (takes != (kind == ROOT_BINNED)) begin
      flag($sformatf("%s: %0d reservations taken", name, takes));
    end
    if ((key_errors != 0) != clamped) begin
      flag($sformatf("%s: %0d key_error pulses, clamped %b", name, key_errors, clamped));
    end
  endtask

  task automatic run_job(string name, int n, logic [KEY_W-1:0] low, logic [KEY_W-1:0] high,
                         int clamp_rate, int equal_rate, int valid_rate);
    make_records(n, low, high, clamp_rate, equal_rate);
    start_job(n);
    send_job(valid_rate);
    finish_job(name);
  endtask

  localparam logic [KEY_W-1:0] KEY_MAX  = '1;
  localparam logic [KEY_W-1:0] KEY_HALF = 30'h2000_0000;

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;

    // Linear FIFO roots
    run_job("one record",               1,    '0, KEY_MAX, 0, 0, 100);
    run_job("two records",              2,    '0, KEY_MAX, 0, 0, 100);
    run_job("odd count, gaps",          5,    '0, KEY_MAX, 0, 0, 40);
    run_job("64 records",               64,   '0, KEY_MAX, 0, 0, 100);
    run_job("64 records, clamps",       64,   '0, KEY_MAX, 10, 10, 70);
    run_job("64 equal keys",            64,   30'h1234_5678, 30'h1234_5678, 0, 0, 100);

    // Stack roots: first and last key agree in bit 29
    run_job("65 records, low half",     65,   '0, KEY_HALF - 1, 0, 0, 100);
    run_job("300 records, high half",   300,  KEY_HALF, KEY_MAX, 5, 5, 60);
    run_job("130 equal keys",           130,  30'h0ABC_DEF0, 30'h0ABC_DEF0, 0, 0, 100);

    // Roots binned on arrival
    run_job("65 records, both halves",  65,   '0, KEY_MAX, 0, 0, 100);
    run_job("777 records, clamps",      777,  '0, KEY_MAX, 3, 3, 50);
    run_job("2048 records",             2048, '0, KEY_MAX, 0, 0, 100);

    // Reset in the middle of a job, then a job at once
    make_records(400, '0, KEY_MAX, 0, 0);
    start_job(400);
    in_valid = 1'b1;
    for (int i = 0; i < 100; i++) begin
      in_data = {raw[2 * i + 1], raw[2 * i]};
      @(posedge clk);
      #0.1;
    end
    rst      = 1'b1;
    in_valid = 1'b0;
    armed    = 1'b0;
    count    = 0;
    repeat (2) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (12) @(posedge clk);
    #0.1;
    if (writes > 100 || decisions != 0 || ing_valid || wr_en != 8'd0) begin
      flag($sformatf("aborted job went on: %0d writes, %0d decisions", writes, decisions));
    end
    run_job("after reset, 33 records",  33,   '0, KEY_MAX, 0, 0, 100);
    run_job("after reset, 513 records", 513,  '0, KEY_MAX, 0, 0, 100);

    $display("fewest cycles from the last bank write to a root push: %0d", fewest_gap);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "watchdog");
  end

endmodule
