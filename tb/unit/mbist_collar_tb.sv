// ----------------------------------------------------------------------
// mbist_collar_tb.sv
// Two-port collar: pins, read register and compare
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_collar_tb;

  import bvh_pkg::*;

  localparam int DEPTH = 128;
  localparam int AW    = 7;
  localparam int W     = 64;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          scan_en = 1'b0;

  mbist_bus_t    bus = '0;
  logic          func_ren = 1'b0;
  logic [AW-1:0] func_raddr = '0;
  logic          func_wen = 1'b0;
  logic [AW-1:0] func_waddr = '0;
  logic [W-1:0]  func_wdata = '0;

  logic          ram_ren;
  logic [AW-1:0] ram_raddr;
  logic          ram_wen;
  logic [AW-1:0] ram_waddr;
  logic [W-1:0]  ram_wdata;
  logic [W-1:0]  ram_rdata;
  logic [W-1:0]  rdata;
  logic          fail;

  always #0.5 clk = ~clk;

  // The linear FIFO's collar
  mbist_collar #(
    .TWO_PORT (1),
    .DEPTH    (DEPTH),
    .AW       (AW),
    .W        (W)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bus        (bus),
    .func_ce    (1'b0),
    .func_we    (1'b0),
    .func_addr  ('0),
    .func_ren   (func_ren),
    .func_raddr (func_raddr),
    .func_wen   (func_wen),
    .func_waddr (func_waddr),
    .func_wdata (func_wdata),
    .ram_ce     (),
    .ram_we     (),
    .ram_addr   (),
    .ram_ren    (ram_ren),
    .ram_raddr  (ram_raddr),
    .ram_wen    (ram_wen),
    .ram_waddr  (ram_waddr),
    .ram_wdata  (ram_wdata),
    .ram_rdata  (ram_rdata),
    .rdata      (rdata),
    .fail       (fail)
  );

  // ------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------
  // The kit's timing view has an unconditional arc from the read clock to
  // the read data, and its own model drives the data unknown after an edge
  // without a read. This macro does the same, so only the collar's read
  // register can keep a word.

  logic [W-1:0] mem [DEPTH];
  int           fault_addr = -1;

  function automatic logic [W-1:0] macro_word(logic [AW-1:0] address);
    logic [W-1:0] word;
    word = mem[address];
    if (int'(address) == fault_addr) begin
      word[17] = ~word[17];
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (ram_ren) begin
      ram_rdata <= macro_word(ram_raddr);
    end else begin
      ram_rdata <= 'x;
    end
    if (ram_wen) begin
      mem[ram_waddr] <= ram_wdata;
    end
  end

  // ------------------------------------------------------------------
  // Monitor
  // ------------------------------------------------------------------

  int           errors = 0;
  int           reads = 0;
  int           held_cycles = 0;
  int           test_reads = 0;
  int           fails = 0;
  mbist_bus_t   bus_prev = '0;
  logic         word_known = 1'b0;
  logic [W-1:0] word_expected = '0;
  logic         read_pending = 1'b0;
  logic [W-1:0] read_word = '0;
  logic         quiet = 1'b0;
  logic [2:0]   fail_line = '0;

  task automatic flag(string text);
    errors++;
    $error("%s", text);
  endtask

  always @(posedge clk) begin
    logic          test_mode;
    logic          test_on;
    logic          expect_ren;
    logic          expect_wen;
    logic [AW-1:0] expect_raddr;
    logic [AW-1:0] expect_waddr;
    logic [W-1:0]  expect_wdata;
    logic          test_read;

    if (rst) begin
      word_known   = 1'b0;
      read_pending = 1'b0;
      fail_line    = '0;
      bus_prev     = '0;
    end else begin
      // Macro pins: from the bus register in test mode, else the unit's
      test_mode = bus_prev.mode;
      test_on   = bus_prev.valid && (int'(bus_prev.addr) < DEPTH) && !scan_en;
      if (test_mode) begin
        expect_ren   = test_on && !bus_prev.write;
        expect_wen   = test_on && bus_prev.write;
        expect_raddr = bus_prev.addr[AW-1:0];
        expect_waddr = bus_prev.addr[AW-1:0];
        expect_wdata = {W{bus_prev.data}};
      end else begin
        expect_ren   = func_ren && !scan_en;
        expect_wen   = func_wen && !scan_en;
        expect_raddr = func_raddr;
        expect_waddr = func_waddr;
        expect_wdata = func_wdata;
      end
      if (ram_ren !== expect_ren || ram_wen !== expect_wen) begin
        flag($sformatf("pins ren %b wen %b, expected %b %b (mode %b, scan_en %b)",
                       ram_ren, ram_wen, expect_ren, expect_wen, test_mode, scan_en));
      end
      if (expect_ren && ram_raddr !== expect_raddr) begin
        flag($sformatf("read address %0d, expected %0d", ram_raddr, expect_raddr));
      end
      if (expect_wen && (ram_waddr !== expect_waddr || ram_wdata !== expect_wdata)) begin
        flag($sformatf("write %0d %h, expected %0d %h", ram_waddr, ram_wdata, expect_waddr, expect_wdata));
      end

      // Read register: the word of each read from two cycles after its
      // address, kept until the next read
      if (word_known) begin
        if (rdata !== word_expected) begin
          flag($sformatf("read register %h, expected %h", rdata, word_expected));
        end
        if (quiet) begin
          held_cycles++;
        end
      end
      quiet = !read_pending;
      if (read_pending) begin
        word_known    = 1'b1;
        word_expected = read_word;
      end
      read_pending = ram_ren;
      if (ram_ren) begin
        read_word = macro_word(ram_raddr);
        reads++;
      end

      // Fail bit three cycles after a test read at the pins
      if (fail !== fail_line[2]) begin
        flag($sformatf("fail %b, expected %b", fail, fail_line[2]));
      end
      if (fail) begin
        fails++;
      end
      test_read = test_mode && expect_ren;
      if (test_read) begin
        test_reads++;
      end
      fail_line = {fail_line[1:0], test_read && (macro_word(ram_raddr) !== {W{bus_prev.data}})};
      bus_prev  = bus;
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  task automatic clock(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic functional_idle();
    func_ren = 1'b0;
    func_wen = 1'b0;
  endtask

  // Reads and writes at the given rates, in percent; after a read the
  // pins often stay idle or write for several cycles
  task automatic functional_traffic(int cycles, int read_rate, int write_rate);
    for (int i = 0; i < cycles; i++) begin
      func_ren   = ($urandom_range(99) < read_rate);
      func_raddr = AW'($urandom());
      func_wen   = ($urandom_range(99) < write_rate);
      func_waddr = AW'($urandom());
      func_wdata = {$urandom(), $urandom()};
      clock(1);
      if (func_ren && $urandom_range(3) == 0) begin
        functional_idle();
        for (int j = $urandom_range(8, 1); j > 0; j--) begin
          func_wen   = ($urandom_range(1) == 0);
          func_waddr = AW'($urandom());
          func_wdata = {$urandom(), $urandom()};
          clock(1);
        end
      end
    end
    functional_idle();
  endtask

  // One test operation a cycle from the controller's register
  task automatic test_op(logic write, int address, logic data);
    bus.mode  = 1'b1;
    bus.valid = 1'b1;
    bus.write = write;
    bus.addr  = 8'(address);
    bus.data  = data;
    clock(1);
  endtask

  // Up w0, up r0 w1, down r1 over 160 addresses, as the queue controller
  // sweeps beyond this macro's depth
  task automatic test_sweep();
    for (int a = 0; a < 160; a++) begin
      test_op(1'b1, a, 1'b0);
    end
    for (int a = 0; a < 160; a++) begin
      test_op(1'b0, a, 1'b0);
      test_op(1'b1, a, 1'b1);
    end
    for (int a = 159; a >= 0; a--) begin
      test_op(1'b0, a, 1'b1);
    end
    bus.valid = 1'b0;
    clock(1);
    bus.mode = 1'b0;
    clock(4);
  endtask

  initial begin
    foreach (mem[i]) begin
      mem[i] = {$urandom(), $urandom()};
    end
    clock(3);
    rst = 1'b0;
    clock(2);

    // Function, with the unit's pins busy during the test too
    functional_traffic(3000, 40, 40);

    func_ren = 1'b1;
    func_wen = 1'b1;
    test_sweep();
    functional_idle();
    if (fails != 0) begin
      flag($sformatf("%0d fail cycles on a fault-free macro", fails));
    end

    fault_addr = 100;
    test_sweep();
    fault_addr = -1;
    if (fails != 2) begin
      flag($sformatf("%0d fail cycles for one faulty word read twice", fails));
    end

    // Scan shift blocks the enables in both modes
    scan_en  = 1'b1;
    func_ren = 1'b1;
    func_wen = 1'b1;
    clock(3);
    test_op(1'b0, 5, 1'b0);
    test_op(1'b1, 5, 1'b0);
    bus = '0;
    functional_idle();
    clock(2);
    scan_en = 1'b0;
    clock(1);

    functional_traffic(2000, 20, 60);
    clock(4);

    $display("reads %0d, cycles the read register held a word %0d, test reads %0d", reads, held_cycles, test_reads);
    if (reads < 1000 || held_cycles < 1000 || test_reads < 500) begin
      flag("too little traffic");
    end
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
