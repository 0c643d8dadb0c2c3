// ----------------------------------------------------------------------
// bvh_regs_tb.sv
// Register port, job and memory test control
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bvh_regs_tb;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_JOB_COUNT  = 8'h0C;
  localparam logic [7:0] ADDR_JOB_CYCLES = 8'h10;
  localparam logic [7:0] ADDR_SPLIT_MAX  = 8'h14;
  localparam logic [7:0] ADDR_NODE_COUNT = 8'h18;
  localparam logic [7:0] ADDR_MBIST      = 8'h1C;

  localparam int BUSY       = 0;
  localparam int DONE       = 1;
  localparam int ERR_COUNT  = 4;
  localparam int ERR_BUSY   = 5;
  localparam int ERR_ORDER  = 6;
  localparam int MBIST_BUSY = 8;
  localparam int MBIST_DONE = 9;
  localparam int MBIST_FAIL = 10;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #0.5 clk = ~clk;

  logic        reg_req     = 1'b0;
  logic        reg_write   = 1'b0;
  logic [7:0]  reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;
  logic        job_start;
  logic [11:0] job_n;
  logic        job_busy;
  logic        first_beat  = 1'b0;
  logic        key_error   = 1'b0;
  logic        node_sent   = 1'b0;
  logic        job_done    = 1'b0;
  logic        lat_valid   = 1'b0;
  logic [7:0]  lat_cycles  = '0;
  logic        mbist_run;
  logic        mbist_busy;
  logic        bank_done;
  logic        bank_fail;
  logic [4:0]  bank_fail_macro;
  logic [7:0]  bank_fail_addr;
  logic        queue_done;
  logic        queue_fail;
  logic [4:0]  queue_fail_macro;
  logic [7:0]  queue_fail_addr;

  logic rst_south;

  cell_reset_pipe u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst),
    .rst_north (),
    .rst_south (rst_south)
  );

  bvh_regs #(.LANES(8)) dut (
    .clk              (clk),
    .rst              (rst),
    .port_rst         (rst_south),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .job_start        (job_start),
    .job_n            (job_n),
    .job_busy         (job_busy),
    .first_beat       (first_beat),
    .key_error        (key_error),
    .node_sent        (node_sent),
    .job_done         (job_done),
    .lat_valid        (lat_valid),
    .lat_cycles       (lat_cycles),
    .mbist_run        (mbist_run),
    .mbist_busy       (mbist_busy),
    .bank_done        (bank_done),
    .bank_fail        (bank_fail),
    .bank_fail_macro  (bank_fail_macro),
    .bank_fail_addr   (bank_fail_addr),
    .queue_done       (queue_done),
    .queue_fail       (queue_fail),
    .queue_fail_macro (queue_fail_macro),
    .queue_fail_addr  (queue_fail_addr)
  );

  // ------------------------------------------------------------------
  // Memory test controllers
  // ------------------------------------------------------------------
  // Each finishes a fixed number of cycles after mbist_run and can report
  // a fault at a chosen cycle of its run.

  int         bank_length      = 40;
  int         queue_length     = 25;
  int         bank_fault_cycle = -1;
  int         queue_fault_cycle = -1;
  logic [4:0] bank_fault_macro = '0;
  logic [7:0] bank_fault_addr  = '0;
  logic [4:0] queue_fault_macro = '0;
  logic [7:0] queue_fault_addr  = '0;
  int         bank_count;
  int         queue_count;
  logic       controllers_running;

  always @(posedge clk) begin
    if (rst) begin
      bank_done           <= 1'b0;
      bank_fail           <= 1'b0;
      bank_fail_macro     <= '0;
      bank_fail_addr      <= '0;
      queue_done          <= 1'b0;
      queue_fail          <= 1'b0;
      queue_fail_macro    <= '0;
      queue_fail_addr     <= '0;
      bank_count          <= 0;
      queue_count         <= 0;
      controllers_running <= 1'b0;
    end else if (mbist_run) begin
      bank_done           <= 1'b0;
      bank_fail           <= 1'b0;
      bank_fail_macro     <= '0;
      bank_fail_addr      <= '0;
      queue_done          <= 1'b0;
      queue_fail          <= 1'b0;
      queue_fail_macro    <= '0;
      queue_fail_addr     <= '0;
      bank_count          <= 1;
      queue_count         <= 1;
      controllers_running <= 1'b1;
    end else if (controllers_running) begin
      bank_count  <= bank_count + 1;
      queue_count <= queue_count + 1;
      if (bank_count == bank_fault_cycle && !bank_fail) begin
        bank_fail       <= 1'b1;
        bank_fail_macro <= bank_fault_macro;
        bank_fail_addr  <= bank_fault_addr;
      end
      if (queue_count == queue_fault_cycle && !queue_fail) begin
        queue_fail       <= 1'b1;
        queue_fail_macro <= queue_fault_macro;
        queue_fail_addr  <= queue_fault_addr;
      end
      if (bank_count == bank_length) begin
        bank_done <= 1'b1;
      end
      if (queue_count == queue_length) begin
        queue_done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Port monitors
  // ------------------------------------------------------------------

  int   cycle      = 0;
  int   errors     = 0;
  int   ack_count  = 0;
  int   start_count = 0;
  int   run_count  = 0;
  int   last_ack   = 0;
  logic rst_n_q1   = 1'b0;
  logic rst_n_q2   = 1'b0;
  logic ack_q      = 1'b0;

  task automatic flag(string text);
    errors++;
    $error("%s", text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Ports low one edge after rst_n is sampled low
    if (!rst_n_q2 && (reg_ack || mbist_done || mbist_fail || reg_rdata != 0)) begin
      flag($sformatf("port high in reset: ack %b data %h done %b fail %b", reg_ack, reg_rdata, mbist_done, mbist_fail));
    end
    rst_n_q1 <= rst_n;
    rst_n_q2 <= rst_n_q1;

    if (!reg_ack && reg_rdata != 0) begin
      flag($sformatf("reg_rdata %h without reg_ack", reg_rdata));
    end
    if (reg_ack && ack_q) begin
      flag("reg_ack high for two cycles");
    end
    ack_q <= reg_ack;
    if (reg_ack) begin
      ack_count <= ack_count + 1;
      last_ack  <= cycle;
    end
    if (job_start) begin
      start_count <= start_count + 1;
    end
    if (mbist_run) begin
      run_count <= run_count + 1;
    end
  end

  // ------------------------------------------------------------------
  // Requester
  // ------------------------------------------------------------------

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // The request is sampled at the next edge (A); the acknowledge must be
  // high in the cycle after A+1. The requester lowers reg_req in the cycle
  // after the acknowledge, or lag cycles later.
  task automatic access(logic write, logic [7:0] address, logic [31:0] data,
                        output logic [31:0] rdata, input int lag = 0);
    int waited;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    tick();
    while (!reg_ack) begin
      tick();
      waited++;
      if (waited > 20) begin
        $fatal(1, "no acknowledge for address %h", address);
      end
    end
    if (waited != 1) begin
      flag($sformatf("acknowledge %0d edges after the request edge, not 2", waited + 1));
    end
    rdata = reg_rdata;
    if (write && rdata != 0) begin
      flag("read data on a write");
    end
    tick(1 + lag);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 8'($urandom());
    reg_wdata = $urandom();
  endtask

  task automatic write_reg(logic [7:0] address, logic [31:0] data, int lag = 0);
    logic [31:0] unused;
    access(1'b1, address, data, unused, lag);
    tick();
  endtask

  task automatic read_reg(logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
    tick();
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== value) begin
      flag($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  task automatic expect_status_bit(int index, logic value, string what);
    logic [31:0] data;
    read_reg(ADDR_STATUS, data);
    if (data[index] !== value) begin
      flag($sformatf("%s: STATUS bit %0d is %b (STATUS %h)", what, index, data[index], data));
    end
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    tick();
    signal = 1'b0;
  endtask

  task automatic reset_block(int length = 3);
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
    tick(2);
  endtask

  // ------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------

  task automatic check_handshake();
    logic [31:0] data;
    int          first_ack;
    int          acks;

    expect_reg(ADDR_ID, 32'h4B42_0108, "ID");
    expect_reg(ADDR_CTRL, 32'd0, "CTRL");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS after reset");
    expect_reg(ADDR_JOB_COUNT, 32'd0, "JOB_COUNT after reset");
    expect_reg(ADDR_MBIST, 32'd0, "MBIST after reset");

    // Unused addresses read 0 and ignore writes
    write_reg(8'h20, 32'hFFFF_FFFF);
    write_reg(8'h0D, 32'hFFFF_FFFF);
    expect_reg(8'h20, 32'd0, "unused address");
    expect_reg(8'h0D, 32'd0, "unaligned address");
    expect_reg(8'hFC, 32'd0, "last address");
    expect_reg(ADDR_JOB_COUNT, 32'd0, "JOB_COUNT after unaligned write");

    write_reg(ADDR_JOB_COUNT, 32'hFFFF_F5A5);
    expect_reg(ADDR_JOB_COUNT, 32'h0000_05A5, "JOB_COUNT bits 11:0");

    // Requester that keeps reg_req high a cycle after the acknowledge
    acks = ack_count;
    access(1'b0, ADDR_ID, 32'd0, data, 1);
    tick(4);
    if (ack_count - acks != 1) begin
      flag($sformatf("late requester got %0d acknowledges", ack_count - acks));
    end

    // Requester that never lowers reg_req: one acknowledge only
    acks = ack_count;
    reg_req  = 1'b1;
    reg_addr = ADDR_ID;
    tick(12);
    reg_req = 1'b0;
    tick(2);
    if (ack_count - acks != 1) begin
      flag($sformatf("held request got %0d acknowledges", ack_count - acks));
    end

    // Back to back: lower in the cycle after the acknowledge, raise one later
    reg_req  = 1'b1;
    reg_addr = ADDR_JOB_COUNT;
    do begin
      tick();
    end while (!reg_ack);
    first_ack = cycle;
    tick();
    reg_req = 1'b0;
    tick();
    reg_req = 1'b1;
    do begin
      tick();
    end while (!reg_ack);
    $display("back-to-back accesses: one every %0d cycles", cycle - first_ack);
    if (cycle - first_ack != 4) begin
      flag($sformatf("access period %0d", cycle - first_ack));
    end
    if (reg_rdata !== 32'h0000_05A5) begin
      flag($sformatf("back-to-back read %h", reg_rdata));
    end
    tick();
    reg_req = 1'b0;
    tick(2);
  endtask

  task automatic check_jobs();
    int starts;
    int first_cycle;
    int done_cycle;

    // Count errors: 0 and above 2048
    write_reg(ADDR_JOB_COUNT, 32'd0);
    starts = start_count;
    write_reg(ADDR_CTRL, 32'd1);
    expect_reg(ADDR_STATUS, 32'h0000_0010, "START with count 0");
    write_reg(ADDR_STATUS, 32'h0000_0010);
    expect_reg(ADDR_STATUS, 32'd0, "ERR_COUNT cleared");
    write_reg(ADDR_JOB_COUNT, 32'd2049);
    write_reg(ADDR_CTRL, 32'd1);
    expect_status_bit(ERR_COUNT, 1'b1, "START with count 2049");
    expect_status_bit(BUSY, 1'b0, "idle after count error");
    if (start_count != starts) begin
      flag("job started with a bad count");
    end

    // A write of 0 leaves an error bit set
    write_reg(ADDR_STATUS, 32'h0000_0000);
    expect_status_bit(ERR_COUNT, 1'b1, "W1C with 0");
    write_reg(ADDR_STATUS, 32'hFFFF_FFEF);
    expect_status_bit(ERR_COUNT, 1'b1, "W1C of other bits");
    write_reg(ADDR_STATUS, 32'h0000_0010);

    // CTRL with bit 0 clear does nothing
    write_reg(ADDR_JOB_COUNT, 32'd2048);
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    if (start_count != starts || job_busy) begin
      flag("CTRL write without START started a job");
    end

    // START with a requester that holds reg_req a cycle late: one job, no error
    write_reg(ADDR_CTRL, 32'd1, 1);
    if (start_count != starts + 1) begin
      flag($sformatf("START gave %0d job starts", start_count - starts));
    end
    if (job_n != 12'd2048 || !job_busy) begin
      flag($sformatf("job_n %0d busy %b", job_n, job_busy));
    end
    expect_reg(ADDR_STATUS, 32'h0000_0001, "running job");

    // START while busy is ignored; JOB_COUNT written during a job is stored
    write_reg(ADDR_JOB_COUNT, 32'd3);
    write_reg(ADDR_CTRL, 32'd1);
    expect_reg(ADDR_STATUS, 32'h0000_0021, "START while busy");
    if (start_count != starts + 1 || job_n != 12'd2048) begin
      flag("START while busy changed the job");
    end
    expect_reg(ADDR_JOB_COUNT, 32'd3, "JOB_COUNT during a job");

    // Job activity: first beat, clamped keys, split latencies, nodes
    tick(3);
    first_cycle = cycle;
    pulse(first_beat);
    tick(5);
    pulse(key_error);
    expect_reg(ADDR_STATUS, 32'h0000_0061, "key error");
    write_reg(ADDR_STATUS, 32'h0000_0020);
    expect_reg(ADDR_STATUS, 32'h0000_0041, "ERR_BUSY cleared alone");
    lat_cycles = 8'd23;
    pulse(lat_valid);
    lat_cycles = 8'd31;
    pulse(lat_valid);
    lat_cycles = 8'd12;
    pulse(lat_valid);
    for (int i = 0; i < 9; i++) begin
      pulse(node_sent);
      tick(i % 3);
    end
    expect_reg(ADDR_SPLIT_MAX, 32'd31, "SPLIT_MAX");
    expect_reg(ADDR_NODE_COUNT, 32'd9, "NODE_COUNT");
    node_sent  = 1'b1;
    job_done   = 1'b1;
    done_cycle = cycle;
    tick();
    node_sent = 1'b0;
    job_done  = 1'b0;
    if (job_busy) begin
      flag("busy after the last node");
    end
    expect_reg(ADDR_JOB_CYCLES, 32'(done_cycle - first_cycle + 1), "JOB_CYCLES");
    expect_reg(ADDR_NODE_COUNT, 32'd10, "NODE_COUNT at the end");
    expect_reg(ADDR_STATUS, 32'h0000_0042, "finished job");

    // Error clear while a key error arrives: the new error stays
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = ADDR_STATUS;
    reg_wdata = 32'h0000_0040;
    tick();
    key_error = 1'b1;
    tick();
    key_error = 1'b0;
    tick();
    reg_req = 1'b0;
    tick(2);
    expect_status_bit(ERR_ORDER, 1'b1, "key error beside a clear");
    write_reg(ADDR_STATUS, 32'h0000_0040);
    expect_reg(ADDR_STATUS, 32'h0000_0002, "errors cleared");

    // Next job clears DONE and the counters; JOB_CYCLES stops at 0xFFFF
    write_reg(ADDR_CTRL, 32'd1);
    if (job_n != 12'd3) begin
      flag($sformatf("second job_n %0d", job_n));
    end
    expect_reg(ADDR_STATUS, 32'h0000_0001, "second job");
    expect_reg(ADDR_JOB_CYCLES, 32'd0, "JOB_CYCLES cleared");
    expect_reg(ADDR_SPLIT_MAX, 32'd0, "SPLIT_MAX cleared");
    expect_reg(ADDR_NODE_COUNT, 32'd0, "NODE_COUNT cleared");
    pulse(first_beat);
    tick(70000);
    expect_reg(ADDR_JOB_CYCLES, 32'h0000_FFFF, "JOB_CYCLES saturated");
    pulse(job_done);
    expect_reg(ADDR_STATUS, 32'h0000_0002, "second job done");
  endtask

  task automatic run_test(string what, logic expect_fail, logic [12:0] expect_fault);
    int start_cycle;
    int runs;
    logic [31:0] data;
    runs = run_count;
    mbist_start = 1'b1;
    start_cycle = cycle;
    tick(2);
    if (mbist_done || !mbist_busy) begin
      flag($sformatf("%s: mbist_done %b mbist_busy %b after the start", what, mbist_done, mbist_busy));
    end
    while (!mbist_done) begin
      tick();
      if (cycle - start_cycle > 200) begin
        $fatal(1, "%s: no mbist_done", what);
      end
    end
    if (run_count != runs + 1) begin
      flag($sformatf("%s: %0d runs", what, run_count - runs));
    end
    $display("%s: mbist_done %0d cycles after the sampling edge", what, cycle - start_cycle - 1);
    if (cycle - start_cycle - 1 != bank_length + 3) begin
      flag($sformatf("%s: test took %0d cycles", what, cycle - start_cycle - 1));
    end
    if (mbist_fail !== expect_fail) begin
      flag($sformatf("%s: mbist_fail %b", what, mbist_fail));
    end
    expect_reg(ADDR_MBIST, {14'd0, 1'b1, expect_fail, 3'd0, expect_fault}, what);

    // A level still high starts nothing more
    tick(50);
    if (run_count != runs + 1 || !mbist_done) begin
      flag($sformatf("%s: held mbist_start ran again", what));
    end
    mbist_start = 1'b0;
    tick(2);
  endtask

  task automatic check_memory_test();
    logic [31:0] data;
    int          runs;
    int          done_cycle;

    run_test("fault-free test", 1'b0, 13'd0);

    // Queue fault first, then a bank fault
    queue_fault_cycle = 10;
    queue_fault_macro = 5'd19;
    queue_fault_addr  = 8'd63;
    bank_fault_cycle  = 20;
    bank_fault_macro  = 5'd3;
    bank_fault_addr   = 8'd255;
    run_test("queue fault first", 1'b1, {5'd19, 8'd63});

    // Both in one cycle: the record bank's lower number wins
    queue_fault_cycle = 12;
    bank_fault_cycle  = 12;
    run_test("faults in one cycle", 1'b1, {5'd3, 8'd255});

    // Fault in the last cycle of the test
    queue_fault_cycle = -1;
    bank_fault_cycle  = bank_length;
    bank_fault_macro  = 5'd15;
    bank_fault_addr   = 8'd0;
    run_test("fault at the end", 1'b1, {5'd15, 8'd0});
    bank_fault_cycle  = -1;

    // During the test: busy, and START is refused
    runs = run_count;
    mbist_start = 1'b1;
    tick(3);
    expect_status_bit(MBIST_BUSY, 1'b1, "test running");
    if (mbist_done || !mbist_busy) begin
      flag("mbist_done or mbist_busy wrong while running");
    end
    write_reg(ADDR_JOB_COUNT, 32'd5);
    write_reg(ADDR_CTRL, 32'd1);
    expect_status_bit(ERR_BUSY, 1'b1, "START during a test");
    if (job_busy) begin
      flag("job started during a test");
    end
    write_reg(ADDR_STATUS, 32'h20);
    wait (mbist_done);
    mbist_start = 1'b0;
    tick(2);

    // Requested during a job: pending, then starts in the cycle after the last node
    write_reg(ADDR_CTRL, 32'd1);
    runs = run_count;
    mbist_start = 1'b1;
    tick(2);
    mbist_start = 1'b0;
    tick(10);
    expect_status_bit(MBIST_BUSY, 1'b1, "test pending");
    if (run_count != runs || !mbist_busy) begin
      flag("test ran during a job");
    end
    write_reg(ADDR_CTRL, 32'd1);
    expect_status_bit(ERR_BUSY, 1'b1, "START while a test is pending");
    write_reg(ADDR_STATUS, 32'h20);
    job_done = 1'b1;
    tick();
    job_done = 1'b0;
    if (!mbist_run) begin
      flag("test did not start in the cycle after the last node");
    end
    wait (mbist_done);
    tick();
    expect_reg(ADDR_STATUS, 32'h0000_0202, "job then test");

    // START and a test request at the same edge: the job runs, the test waits
    runs = run_count;
    reg_req     = 1'b1;
    reg_write   = 1'b1;
    reg_addr    = ADDR_CTRL;
    reg_wdata   = 32'd1;
    mbist_start = 1'b1;
    tick(2);
    if (!job_busy || !mbist_busy || run_count != runs) begin
      flag($sformatf("START beside a test request: busy %b test %b", job_busy, mbist_busy));
    end
    tick();
    reg_req = 1'b0;
    tick(4);
    expect_reg(ADDR_STATUS, 32'h0000_0301, "job with a test pending");
    pulse(job_done);
    wait (mbist_done);
    mbist_start = 1'b0;
    tick(2);
    if (run_count != runs + 1) begin
      flag("pending test did not run once");
    end
  endtask

  // Reset with the access's request edge A at offset from E0
  task automatic reset_in_access(int offset, logic write);
    int acks;
    write_reg(ADDR_JOB_COUNT, 32'd77);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = write ? ADDR_JOB_COUNT : ADDR_ID;
    reg_wdata = 32'h123;
    tick(offset);
    rst_n = 1'b0;
    tick();
    reg_req = 1'b0;
    tick();
    acks  = ack_count;
    rst_n = 1'b1;
    tick(2);
    if (ack_count != acks) begin
      flag($sformatf("reset at offset %0d: acknowledge after E1", offset));
    end
    expect_reg(ADDR_JOB_COUNT, 32'd0, $sformatf("reset at offset %0d", offset));
  endtask

  task automatic check_reset();
    logic [31:0] data;
    int          acks;

    for (int offset = 0; offset < 4; offset++) begin
      reset_in_access(offset, 1'b1);
      reset_in_access(offset, 1'b0);
    end

    // Shortest reset: rst_n low at one edge
    write_reg(ADDR_JOB_COUNT, 32'd99);
    rst_n = 1'b0;
    tick();
    rst_n = 1'b1;
    tick(3);
    expect_reg(ADDR_JOB_COUNT, 32'd0, "one-edge reset");

    // Reset during a job and a pending test; mbist_start held through it
    write_reg(ADDR_JOB_COUNT, 32'd9);
    write_reg(ADDR_CTRL, 32'd1);
    mbist_start = 1'b1;
    tick(3);
    rst_n = 1'b0;
    tick(4);
    if (job_busy || mbist_busy || mbist_done) begin
      flag("job or test survived the reset");
    end
    rst_n = 1'b1;
    tick(3);
    wait (mbist_done);
    mbist_start = 1'b0;
    tick(2);
    expect_reg(ADDR_STATUS, 32'h0000_0200, "test after reset");

    // A request in the first cycle after reset: sampled at R2, acknowledged after R3
    rst_n = 1'b0;
    tick(2);
    rst_n = 1'b1;
    tick(2);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = ADDR_ID;
    tick(2);
    if (!reg_ack || reg_rdata !== 32'h4B42_0108) begin
      flag($sformatf("access after reset: ack %b data %h", reg_ack, reg_rdata));
    end
    tick();
    reg_req = 1'b0;
    tick(2);

    // A request held through the reset is served once afterwards
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = ADDR_JOB_COUNT;
    reg_wdata = 32'd55;
    rst_n     = 1'b0;
    tick(3);
    acks = ack_count;
    rst_n = 1'b1;
    tick(12);
    reg_req = 1'b0;
    tick(2);
    if (ack_count != acks + 1) begin
      flag($sformatf("held request after reset got %0d acknowledges", ack_count - acks));
    end
    expect_reg(ADDR_JOB_COUNT, 32'd55, "held write after reset");
  endtask

  initial begin
    tick(3);
    rst_n = 1'b1;
    tick(2);

    check_handshake();
    check_jobs();
    check_memory_test();
    check_reset();

    if (errors == 0) begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
