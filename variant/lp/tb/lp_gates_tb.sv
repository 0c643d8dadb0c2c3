// ----------------------------------------------------------------------
// lp_gates_tb.sv
// Clock gate checks of the lp derivative
// ----------------------------------------------------------------------

module lp_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ADDR_CTRL      = 8'h04;
  localparam logic [7:0] ADDR_STATUS    = 8'h08;
  localparam logic [7:0] ADDR_JOB_COUNT = 8'h0C;

  localparam int CASE_WORDS   = 3072;
  localparam int FLAG_BIT     = 197;
  localparam int JOB_LIMIT    = 20000;
  localparam int MBIST_LIMIT  = 6000;
  localparam int WATCHDOG     = 60000;
  localparam int FAILURE_STOP = 20;

  // ====================================================================
  // Ports and design
  // ====================================================================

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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_out;
  logic         mbist_start = 1'b0;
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
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ====================================================================
  // Clock
  // ====================================================================

  // Inputs change at falling edges only. The shift period is used around
  // the scan_en pulse, as the interface allows scan_en to change only then.
  bit shift_clock = 1'b0;
  int cycle       = 0;

  initial begin
    forever begin
      #(shift_clock ? 2.5 : 0.5);
      cycle = cycle + 1;
      clk   = 1'b1;
      #(shift_clock ? 2.5 : 0.5);
      clk   = 1'b0;
    end
  end

  // ====================================================================
  // Failures
  // ====================================================================

  int errors = 0;

  task automatic finish_run(input bit complete);
    int missing;
    missing = lp_gate_check_pkg::report(complete);
    $display("%0d cycles, %0d checker failures, %0d testbench errors, %0d checks that never ran",
             cycle, lp_gate_check_pkg::failures, errors, missing);
    if (errors == 0 && lp_gate_check_pkg::failures == 0 && missing == 0) begin
      $display("LP GATES PASS");
    end else begin
      $error("LP GATES FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  always @(negedge clk) begin
    if (errors + lp_gate_check_pkg::failures >= FAILURE_STOP) begin
      $display("stopped after %0d failures", errors + lp_gate_check_pkg::failures);
      finish_run(1'b0);
    end
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG));
      finish_run(1'b0);
    end
  end

  // ====================================================================
  // Register port
  // ====================================================================

  // Called at a falling edge; returns at the falling edge after the
  // request is dropped
  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    do begin
      @(negedge clk);
    end while (!reg_ack);
    rdata   = reg_rdata;
    reg_req = 1'b0;
    @(negedge clk);
  endtask

  task automatic reg_write_value(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read_value(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  // ====================================================================
  // Reset
  // ====================================================================

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    lp_gate_check_pkg::armed = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // ====================================================================
  // Jobs from the case files
  // ====================================================================

  // Word 0 is the header, then the input beats, then the expected nodes
  // in index order with the last-node flag clear.
  logic [255:0] case_word [CASE_WORDS];
  int           case_records;
  int           case_beats;
  int           case_nodes;

  task automatic load_case(input string name);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_word[i] = 'x;
    end
    $readmemh({"tests/cases/", name, ".memh"}, case_word);
    case_records = int'(case_word[0][11:0]);
    if (case_records < 2 || case_records > 2048) begin
      fail($sformatf("case %s: header gives %0d records", name, case_records));
      finish_run(1'b0);
    end
    case_beats = (case_records + 1) / 2;
    case_nodes = case_records - 1;
  endtask

  // Output side, with back-pressure so that the staging memories fill
  int ready_percent = 70;
  int nodes_taken;
  bit last_taken;
  bit node_seen [2048];

  always @(negedge clk) begin
    out_ready = ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1 && rst_n) begin
      take_node(out_data);
    end
  end

  task automatic take_node(input logic [255:0] node);
    int           index;
    logic [255:0] expected;
    index = int'(node[196:186]);
    if (last_taken) begin
      fail($sformatf("node %0d after the last node", index));
    end else if (index >= case_nodes || node_seen[index]) begin
      fail($sformatf("node index %0d out of range or repeated", index));
    end else begin
      node_seen[index] = 1'b1;
      expected = case_word[1 + case_beats + index];
      expected[FLAG_BIT] = (nodes_taken == case_nodes - 1);
      if (node !== expected) begin
        fail($sformatf("node %0d: %h, expected %h", index, node, expected));
      end
    end
    nodes_taken++;
    last_taken = node[FLAG_BIT];
  endtask

  task automatic run_case(input string name);
    logic [31:0] status;
    int          deadline;
    int          start;
    logic        accepted;
    load_case(name);
    nodes_taken = 0;
    last_taken  = 1'b0;
    for (int i = 0; i < 2048; i++) begin
      node_seen[i] = 1'b0;
    end

    reg_write_value(ADDR_JOB_COUNT, 32'(case_records));
    reg_write_value(ADDR_CTRL, 32'd1);

    // Input beats, with a gap now and then
    deadline = cycle + JOB_LIMIT;
    start    = cycle;
    for (int j = 0; j < case_beats; j++) begin
      in_data  = case_word[1 + j];
      in_valid = 1'b1;
      do begin
        @(posedge clk);
        accepted = in_ready;
        @(negedge clk);
      end while (!accepted && cycle < deadline);
      in_valid = 1'b0;
      if ($urandom_range(7) == 0) begin
        @(negedge clk);
      end
    end
    in_data = '0;

    while (!last_taken && cycle < deadline) begin
      @(negedge clk);
    end
    if (!last_taken || nodes_taken != case_nodes) begin
      fail($sformatf("case %s: %0d of %0d nodes, last flag %b", name, nodes_taken, case_nodes, last_taken));
    end
    reg_read_value(ADDR_STATUS, status);
    if (status[1:0] != 2'b10 || status[6:4] != 3'b000) begin
      fail($sformatf("case %s: STATUS %h after the last node", name, status));
    end
    $display("case %s: %0d nodes in %0d cycles from START", name, nodes_taken, cycle - start);
  endtask

  // ====================================================================
  // Memory test and scan
  // ====================================================================

  task automatic run_mbist();
    int deadline;
    mbist_start = 1'b1;
    deadline    = cycle + MBIST_LIMIT;
    repeat (4) @(negedge clk);
    while (!mbist_done && cycle < deadline) begin
      @(negedge clk);
    end
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
      fail($sformatf("memory test: done %b, fail %b", mbist_done, mbist_fail));
    end
    mbist_start = 1'b0;
    @(negedge clk);
    $display("memory test done by cycle %0d", cycle);
  endtask

  // scan_en opens every gate and holds the memories off. Functional state
  // after it is undefined, so a reset follows.
  task automatic pulse_scan_en(input int length);
    shift_clock = 1'b1;
    @(negedge clk);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (length) @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    shift_clock = 1'b0;
    @(negedge clk);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    apply_reset();

    // A job that spills the stack and fills the FIFO's macro
    run_case("workload_2048");
    run_mbist();

    pulse_scan_en(8);
    apply_reset();

    // The collar checks start again from their next load
    run_case("n500");

    repeat (8) @(negedge clk);
    finish_run(1'b1);
  end

endmodule
