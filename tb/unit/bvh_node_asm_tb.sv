// ----------------------------------------------------------------------
// bvh_node_asm_tb.sv
// Unit test of node arbitration, staging and output
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bvh_node_asm_tb;

  import bvh_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         job_start = 1'b0;
  logic [11:0]  job_n = '0;
  logic         split_valid = 1'b0;
  node_t        split_node = '0;
  logic         emit_valid = 1'b0;
  node_t        emit_node = '0;
  logic         emit_ready;
  logic         rsv_take = 1'b0;
  logic         stg_space_ok;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_ready = 1'b0;
  logic         node_sent;
  logic         job_done;
  mbist_bus_t   mbist_bus = '0;
  logic [3:0]   mbist_fail;

  always #0.5 clk = ~clk;

  bvh_node_asm dut (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (rst),
    .scan_en      (1'b0),
    .job_start    (job_start),
    .job_n        (job_n),
    .split_valid  (split_valid),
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
    .mbist_bus    (mbist_bus),
    .mbist_fail   (mbist_fail)
  );

  // ------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------

  node_t        expected [$];
  int           errors = 0;
  int           job_nodes = 0;
  int           sent = 0;
  int           job_total = 0;
  int           done_seen = 0;
  int           split_sent = 0;
  int           stall_cycles = 0;
  logic         hold_valid = 1'b0;
  logic [255:0] hold_data = '0;
  int           drops = 0;
  int           full_cycles = 0;

  always @(posedge clk) begin
    if (!rst) begin
      // Accepted nodes, split first
      if (split_valid) begin
        expected.push_back(split_node);
        split_sent++;
        if (emit_ready) begin
          $error("emitter accepted beside a split node");
          errors++;
        end
      end else if (emit_valid && emit_ready) begin
        expected.push_back(emit_node);
      end

      if (dut.drop) begin
        drops++;
      end
      if (!stg_space_ok) begin
        full_cycles++;
      end

      // Output beats
      if (hold_valid && (!out_valid || out_data !== hold_data)) begin
        $error("output changed before it was taken");
        errors++;
      end
      hold_valid = out_valid && !out_ready;
      hold_data  = out_data;
      if (out_valid && !out_ready) begin
        stall_cycles++;
      end
      if (node_sent !== (out_valid && out_ready)) begin
        $error("node_sent %b with valid %b ready %b", node_sent, out_valid, out_ready);
        errors++;
      end
      if (out_valid && out_ready) begin
        sent++;
        job_nodes++;
        if (expected.size() == 0) begin
          $error("beat with nothing expected");
          errors++;
        end else begin
          if (out_data[196:0] !== expected[0] || out_data[255:198] !== '0) begin
            $error("beat %0d: %h, expected %h", sent, out_data[196:0], expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        if (out_data[197] !== (job_nodes == job_total)) begin
          $error("last flag %b on node %0d of %0d", out_data[197], job_nodes, job_total);
          errors++;
        end
        if (job_done !== out_data[197]) begin
          $error("job_done %b with last flag %b", job_done, out_data[197]);
          errors++;
        end
        if (job_done) begin
          done_seen++;
        end
      end else if (job_done) begin
        $error("job_done without a beat");
        errors++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Node sources
  // ------------------------------------------------------------------

  int    emit_left = 0;
  int    tag = 0;
  int    emit_rate = 100;
  int    split_rate = 0;
  int    pending_splits = 0;
  int    split_wait [$];

  function automatic node_t random_node(int id);
    node_t n;
    n = node_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    n.index = IDX_W'(id);
    return n;
  endfunction

  // A split reserves an entry and sends its node 8 to 40 cycles later
  always @(posedge clk) begin
    #0.1;
    split_valid   = 1'b0;
    rsv_take      = 1'b0;
    if (!rst) begin
      foreach (split_wait[i]) begin
        split_wait[i]--;
      end
      if (split_wait.size() != 0 && split_wait[0] <= 0) begin
        split_valid   = 1'b1;
        split_node    = random_node(tag);
        tag++;
        void'(split_wait.pop_front());
      end
      if (pending_splits > 0 && split_wait.size() < 3 && stg_space_ok
          && $urandom_range(99) < split_rate) begin
        rsv_take = 1'b1;
        split_wait.push_back($urandom_range(40, 8));
        pending_splits--;
      end
    end
  end

  always @(posedge clk) begin
    automatic logic taken = emit_valid & emit_ready;
    #0.1;
    if (!rst) begin
      if (taken) begin
        emit_valid = 1'b0;
      end
      if (!emit_valid && emit_left > 0 && $urandom_range(99) < emit_rate) begin
        emit_valid = 1'b1;
        emit_node  = random_node(tag);
        tag++;
        emit_left--;
      end
    end
  end

  // ------------------------------------------------------------------
  // Jobs
  // ------------------------------------------------------------------

  task automatic run_job(int n, int erate, int srate, int ready_rate, int splits);
    int total;
    total = (n > 2) ? n - 1 : 1;
    @(posedge clk);
    #0.3;
    job_n     = 12'(n);
    job_start = 1'b1;
    @(posedge clk);
    #0.3;
    job_start      = 1'b0;
    job_total      = total;
    job_nodes      = 0;
    emit_rate      = erate;
    split_rate     = srate;
    pending_splits = (splits < total) ? splits : total - 1;
    emit_left      = total - pending_splits;
    while (job_nodes < total) begin
      if (ready_rate >= 100) begin
        out_ready = 1'b1;
      end else if ($urandom_range(99) < 5) begin
        // Long stall
        out_ready = 1'b0;
        repeat ($urandom_range(80, 20)) @(posedge clk);
        #0.3;
      end else begin
        out_ready = ($urandom_range(99) < ready_rate);
      end
      @(posedge clk);
      #0.3;
    end
    out_ready = 1'b0;
    if (emit_left != 0 || emit_valid || pending_splits != 0 || expected.size() != 0) begin
      $error("job of %0d: %0d nodes left over", n, expected.size());
      errors++;
    end
  endtask

  int t0;
  int t1;

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    if (out_valid !== 1'b0) begin
      $error("out_valid high in reset");
      errors++;
    end
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // Throughput with the output always ready
    t0 = $time;
    run_job(801, 100, 0, 100, 0);
    t1 = $time;
    $display("800 nodes in %0d cycles", (t1 - t0));
    if (t1 - t0 > 830) begin
      $error("output slower than a node a cycle");
      errors++;
    end

    run_job(1, 100, 0, 100, 0);
    run_job(2, 100, 0, 100, 0);
    run_job(3, 50, 30, 70, 1);
    run_job(500, 90, 20, 60, 40);
    run_job(2048, 90, 10, 90, 60);
    run_job(300, 100, 50, 30, 100);
    run_job(65, 30, 80, 95, 30);

    repeat (10) @(posedge clk);
    $display("beats %0d, split nodes %0d, stalled cycles %0d, jobs done %0d", sent, split_sent, stall_cycles, done_seen);
    $display("dropped reads %0d, cycles without staging room %0d", drops, full_cycles);
    if (drops == 0 || full_cycles == 0) begin
      $error("replay or full staging never reached");
      errors++;
    end
    if (done_seen != 8) begin
      $error("%0d job_done pulses, expected 8", done_seen);
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("hang: job_nodes %0d total %0d emit_left %0d emit_valid %b ready %b pend %0d wait %0d exp %0d stored %0d rsv %0d ok %b outv %b skid %b infl %0d pipe %b room %b", job_nodes, job_total, emit_left, emit_valid, emit_ready, pending_splits, split_wait.size(), expected.size(), dut.stored, dut.reserved, stg_space_ok, out_valid, dut.skid_valid, dut.inflight, dut.read_pipe, dut.room_q);
    $fatal(1, "watchdog");
  end

endmodule
