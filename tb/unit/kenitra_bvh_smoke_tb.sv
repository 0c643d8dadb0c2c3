// ----------------------------------------------------------------------
// kenitra_bvh_smoke_tb.sv
// Smoke test of the whole block
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module kenitra_bvh_smoke_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  always #0.5 clk = ~clk;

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
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .mbist_start (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  int errors = 0;

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------

  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    do begin
      @(posedge clk);
    end while (!reg_ack);
    rdata = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    @(posedge clk);
    #0.1;
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  // ------------------------------------------------------------------
  // Output collection
  // ------------------------------------------------------------------

  logic [255:0] nodes [$];
  int           ready_rate = 80;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      nodes.push_back(out_data);
    end
    #0.1;
    out_ready = ($urandom_range(99) < ready_rate);
  end

  // ------------------------------------------------------------------
  // One job
  // ------------------------------------------------------------------

  task automatic run_job(int n, logic [29:0] key_limit);
    logic [29:0]  keys [];
    logic [127:0] records [];
    int           index_seen [int];
    int           leaf_seen [int];
    logic [31:0]  status;
    logic [31:0]  value;
    int           beats;
    int           expect_nodes;
    int           waited;

    // Sorted keys below the limit, some of them repeated
    keys = new[n];
    foreach (keys[i]) begin
      keys[i] = 30'($urandom_range(int'(key_limit)));
      if (i > 0 && $urandom_range(9) == 0) begin
        keys[i] = keys[i-1];
      end
    end
    keys.sort();
    records = new[n];
    foreach (records[i]) begin
      logic [11:0] lo [3];
      logic [11:0] hi [3];
      for (int a = 0; a < 3; a++) begin
        lo[a] = 12'($urandom_range(4000));
        hi[a] = lo[a] + 12'($urandom_range(90));
      end
      records[i] = {6'd0, 20'(i + 100), hi[2], hi[1], hi[0], lo[2], lo[1], lo[0], keys[i]};
    end

    nodes.delete();
    reg_wr(8'h0C, 32'(n));
    reg_wr(8'h04, 32'd1);

    // Input beats, with gaps
    beats = (n + 1) / 2;
    for (int j = 0; j < beats; j++) begin
      in_data  = {(2 * j + 1 < n) ? records[2 * j + 1] : 128'd0, records[2 * j]};
      in_valid = 1'b1;
      do begin
        @(posedge clk);
      end while (!in_ready);
      #0.1;
      in_valid = 1'b0;
      if ($urandom_range(3) == 0) begin
        @(posedge clk);
        #0.1;
      end
    end

    // Wait for DONE
    waited = 0;
    do begin
      reg_rd(8'h08, status);
      waited++;
    end while (!status[1] && waited < 4000);
    if (!status[1]) begin
      $error("job of %0d: DONE never rose, %0d nodes out", n, nodes.size());
      errors++;
    end
    if (status[0]) begin
      $error("job of %0d: BUSY still set", n);
      errors++;
    end

    // N-1 distinct indices 0..N-2, every primitive in one leaf
    expect_nodes = (n > 1) ? n - 1 : 1;
    if (nodes.size() != expect_nodes) begin
      $error("job of %0d: %0d nodes, expected %0d", n, nodes.size(), expect_nodes);
      errors++;
    end
    foreach (nodes[k]) begin
      int index;
      index = int'(nodes[k][196:186]);
      if (index > expect_nodes - 1 || index_seen.exists(index)) begin
        $error("job of %0d: node index %0d out of range or repeated", n, index);
        errors++;
      end
      index_seen[index] = 1;
      if (nodes[k][197] !== (k == nodes.size() - 1)) begin
        $error("job of %0d: last flag %b on beat %0d", n, nodes[k][197], k);
        errors++;
      end
      for (int side = 0; side < 2; side++) begin
        logic [20:0] child;
        child = nodes[k][144 + 21 * side +: 21];
        if (child[20]) begin
          leaf_seen[int'(child[19:0])]++;
        end
      end
    end
    for (int i = 0; i < n; i++) begin
      if (!leaf_seen.exists(i + 100) || leaf_seen[i + 100] != 1) begin
        $error("job of %0d: primitive %0d is not in exactly one leaf", n, i + 100);
        errors++;
      end
    end

    reg_rd(8'h10, value);
    $display("job of %0d records: %0d nodes, JOB_CYCLES %0d", n, nodes.size(), value[15:0]);
    reg_rd(8'h14, value);
    $display("  SPLIT_MAX %0d", value[7:0]);
    reg_rd(8'h18, value);
    if (value[11:0] != 12'(nodes.size())) begin
      $error("job of %0d: NODE_COUNT %0d", n, value[11:0]);
      errors++;
    end
    reg_rd(8'h08, status);
    if (status[6]) begin
      $error("job of %0d: ERR_ORDER with sorted keys", n);
      errors++;
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;

    run_job(20, 30'h3FFF_FFFF);
    run_job(200, 30'h3FFF_FFFF);

    // Keys below bit 29, so the root is read again from the banks
    run_job(200, 30'h1FFF_FFFF);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "watchdog");
  end

endmodule
