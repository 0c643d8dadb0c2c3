// ----------------------------------------------------------------------
// mbist_tb.sv
// Memory test controllers, collars and models
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_tb;

  import bvh_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // ------------------------------------------------------------------
  // Record controller: two single-port macros
  // ------------------------------------------------------------------

  logic       bank_start = 1'b0;
  mbist_bus_t bank_bus;
  logic [1:0] bank_fail;
  logic       bank_done;
  logic       bank_fail_any;
  logic [4:0] bank_fail_macro;
  logic [7:0] bank_fail_addr;

  mbist_ctrl #(.WORDS(256), .NUM(2), .BASE(0)) u_bank_ctrl (
    .clk        (clk),
    .rst        (rst),
    .start      (bank_start),
    .bus        (bank_bus),
    .fail       (bank_fail),
    .done       (bank_done),
    .fail_any   (bank_fail_any),
    .fail_macro (bank_fail_macro),
    .fail_addr  (bank_fail_addr)
  );

  logic        sp_ce    [2];
  logic        sp_we    [2];
  logic [7:0]  sp_addr  [2];
  logic [63:0] sp_wdata [2];
  logic [63:0] sp_rdata [2];
  logic        func_ce    = 1'b0;
  logic        func_we    = 1'b0;
  logic [7:0]  func_addr  = '0;
  logic [63:0] func_wdata = '0;
  logic [63:0] bank_rdata [2];

  for (genvar m = 0; m < 2; m++) begin : g_sp
    mbist_collar #(.TWO_PORT(0), .DEPTH(256), .AW(8)) u_collar (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .bus        (bank_bus),
      .func_ce    (func_ce),
      .func_we    (func_we),
      .func_addr  (func_addr),
      .func_ren   (1'b0),
      .func_raddr (8'd0),
      .func_wen   (1'b0),
      .func_waddr (8'd0),
      .func_wdata (func_wdata ^ 64'(m)),
      .ram_ce     (sp_ce[m]),
      .ram_we     (sp_we[m]),
      .ram_addr   (sp_addr[m]),
      .ram_ren    (),
      .ram_raddr  (),
      .ram_wen    (),
      .ram_waddr  (),
      .ram_wdata  (sp_wdata[m]),
      .ram_rdata  (sp_rdata[m]),
      .rdata      (bank_rdata[m]),
      .fail       (bank_fail[m])
    );

    sram_sp_256x64 u_ram (
      .clk   (clk),
      .ce    (sp_ce[m]),
      .we    (sp_we[m]),
      .addr  (sp_addr[m]),
      .wdata (sp_wdata[m]),
      .rdata (sp_rdata[m])
    );
  end

  // ------------------------------------------------------------------
  // Queue controller: 128-deep and 64-deep two-port macros
  // ------------------------------------------------------------------

  logic       queue_start = 1'b0;
  mbist_bus_t queue_bus;
  logic [1:0] queue_fail;
  logic       queue_done;
  logic       queue_fail_any;
  logic [4:0] queue_fail_macro;
  logic [7:0] queue_fail_addr;

  mbist_ctrl #(.WORDS(128), .NUM(2), .BASE(16)) u_queue_ctrl (
    .clk        (clk),
    .rst        (rst),
    .start      (queue_start),
    .bus        (queue_bus),
    .fail       (queue_fail),
    .done       (queue_done),
    .fail_any   (queue_fail_any),
    .fail_macro (queue_fail_macro),
    .fail_addr  (queue_fail_addr)
  );

  logic        func_ren   = 1'b0;
  logic        func_wen   = 1'b0;
  logic [6:0]  func_raddr = '0;
  logic [6:0]  func_waddr = '0;

  logic        deep_ren;
  logic        deep_wen;
  logic [6:0]  deep_raddr;
  logic [6:0]  deep_waddr;
  logic [63:0] deep_wdata;
  logic [63:0] deep_rdata;
  logic [63:0] deep_out;

  mbist_collar #(.TWO_PORT(1), .DEPTH(128), .AW(7)) u_collar_deep (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bus        (queue_bus),
    .func_ce    (1'b0),
    .func_we    (1'b0),
    .func_addr  (7'd0),
    .func_ren   (func_ren),
    .func_raddr (func_raddr),
    .func_wen   (func_wen),
    .func_waddr (func_waddr),
    .func_wdata (func_wdata),
    .ram_ce     (),
    .ram_we     (),
    .ram_addr   (),
    .ram_ren    (deep_ren),
    .ram_raddr  (deep_raddr),
    .ram_wen    (deep_wen),
    .ram_waddr  (deep_waddr),
    .ram_wdata  (deep_wdata),
    .ram_rdata  (deep_rdata),
    .rdata      (deep_out),
    .fail       (queue_fail[0])
  );

  sram_1r1w_128x64 u_ram_deep (
    .clk   (clk),
    .ren   (deep_ren),
    .raddr (deep_raddr),
    .wen   (deep_wen),
    .waddr (deep_waddr),
    .wdata (deep_wdata),
    .rdata (deep_rdata)
  );

  logic        small_ren;
  logic        small_wen;
  logic [5:0]  small_raddr;
  logic [5:0]  small_waddr;
  logic [63:0] small_wdata;
  logic [63:0] small_rdata;
  logic [63:0] small_out;

  mbist_collar #(.TWO_PORT(1), .DEPTH(64), .AW(6)) u_collar_small (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bus        (queue_bus),
    .func_ce    (1'b0),
    .func_we    (1'b0),
    .func_addr  (6'd0),
    .func_ren   (func_ren),
    .func_raddr (func_raddr[5:0]),
    .func_wen   (func_wen),
    .func_waddr (func_waddr[5:0]),
    .func_wdata (~func_wdata),
    .ram_ce     (),
    .ram_we     (),
    .ram_addr   (),
    .ram_ren    (small_ren),
    .ram_raddr  (small_raddr),
    .ram_wen    (small_wen),
    .ram_waddr  (small_waddr),
    .ram_wdata  (small_wdata),
    .ram_rdata  (small_rdata),
    .rdata      (small_out),
    .fail       (queue_fail[1])
  );

  sram_1r1w_64x64 u_ram_small (
    .clk   (clk),
    .ren   (small_ren),
    .raddr (small_raddr),
    .wen   (small_wen),
    .waddr (small_waddr),
    .wdata (small_wdata),
    .rdata (small_rdata)
  );

  // ------------------------------------------------------------------
  // Checks on the broadcast
  // ------------------------------------------------------------------

  int cycle  = 0;
  int errors = 0;

  task automatic flag(string text);
    errors++;
    $error("%s", text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Enables stay off at addresses the 64-deep macro does not have
  always @(posedge clk) begin
    if (!rst && u_collar_small.bus_q.mode && u_collar_small.bus_q.addr >= 8'd64) begin
      if (small_ren || small_wen) begin
        flag($sformatf("64-deep macro enabled at address %0d", u_collar_small.bus_q.addr));
      end
    end
  end

  // Scan shift holds every enable off
  always @(posedge clk) begin
    if (scan_en) begin
      if (sp_ce[0] || sp_ce[1] || deep_ren || deep_wen || small_ren || small_wen) begin
        flag("macro enabled during scan shift");
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------

  task automatic clock(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // Single-port access through the functional pins, read data in the read register
  task automatic bank_access(logic write, logic [7:0] address, logic [63:0] data);
    func_ce    = 1'b1;
    func_we    = write;
    func_addr  = address;
    func_wdata = data;
    clock(1);
    func_ce = 1'b0;
  endtask

  task automatic queue_access(logic write, logic [6:0] address, logic [63:0] data);
    func_wen   = write;
    func_ren   = ~write;
    func_waddr = address;
    func_raddr = address;
    func_wdata = data;
    clock(1);
    func_wen = 1'b0;
    func_ren = 1'b0;
  endtask

  // Collar pipeline: pins one cycle after the unit's register, read register two after
  task automatic functional_check();
    bank_access(1'b1, 8'd7, 64'h0123_4567_89AB_CDEF);
    bank_access(1'b1, 8'd8, 64'hFFFF_0000_FFFF_0000);
    bank_access(1'b0, 8'd7, '0);
    clock(2);
    if (bank_rdata[0] !== 64'h0123_4567_89AB_CDEF || bank_rdata[1] !== 64'h0123_4567_89AB_CDEE) begin
      flag($sformatf("functional read of bank word 7: %h %h", bank_rdata[0], bank_rdata[1]));
    end

    // A write cycle leaves the read register alone
    bank_access(1'b1, 8'd8, 64'h5555_5555_5555_5555);
    clock(2);
    if (bank_rdata[0] !== 64'h0123_4567_89AB_CDEF) begin
      flag($sformatf("read register changed by a write: %h", bank_rdata[0]));
    end
    bank_access(1'b0, 8'd8, '0);
    clock(2);
    if (bank_rdata[0] !== 64'h5555_5555_5555_5555) begin
      flag($sformatf("functional read of bank word 8: %h", bank_rdata[0]));
    end

    queue_access(1'b1, 7'd66, 64'h0000_1111_2222_3333);
    queue_access(1'b0, 7'd66, '0);
    clock(2);
    if (deep_out !== 64'h0000_1111_2222_3333 || small_out !== 64'hFFFF_EEEE_DDDD_CCCC) begin
      flag($sformatf("functional read of queue word 66: %h %h", deep_out, small_out));
    end
  endtask

  // Both controllers together, as the register block starts them
  task automatic run_test(string name, logic expect_fail, logic [4:0] expect_macro, logic [7:0] expect_addr);
    int start_cycle;
    int bank_cycles;
    int queue_cycles;
    bank_cycles  = 0;
    queue_cycles = 0;
    bank_start  = 1'b1;
    queue_start = 1'b1;
    start_cycle = cycle;
    clock(1);
    bank_start  = 1'b0;
    queue_start = 1'b0;
    if (bank_done || queue_done) begin
      flag($sformatf("%s: done still high after start", name));
    end
    while (!bank_done || !queue_done) begin
      clock(1);
      if (bank_done && bank_cycles == 0) begin
        bank_cycles = cycle - start_cycle;
      end
      if (queue_done && queue_cycles == 0) begin
        queue_cycles = cycle - start_cycle;
      end
      if (cycle - start_cycle > 6000) begin
        $fatal(1, "%s: no done after 6000 cycles", name);
      end
    end
    $display("%s: record controller %0d cycles, queue controller %0d cycles", name, bank_cycles, queue_cycles);
    if (bank_cycles > 2600) begin
      flag($sformatf("%s: record controller took %0d cycles", name, bank_cycles));
    end
    if (bank_bus.mode || queue_bus.mode) begin
      flag($sformatf("%s: bus mode still high after done", name));
    end

    if (!expect_fail) begin
      if (bank_fail_any || queue_fail_any) begin
        flag($sformatf("%s: fault reported, macro %0d/%0d address %0d/%0d", name,
               bank_fail_macro, queue_fail_macro, bank_fail_addr, queue_fail_addr));
      end
    end else if (expect_macro < 5'd16) begin
      if (!bank_fail_any || bank_fail_macro !== expect_macro || bank_fail_addr !== expect_addr || queue_fail_any) begin
        flag($sformatf("%s: got fail %0b macro %0d address %0d", name, bank_fail_any, bank_fail_macro, bank_fail_addr));
      end
    end else begin
      if (!queue_fail_any || queue_fail_macro !== expect_macro || queue_fail_addr !== expect_addr || bank_fail_any) begin
        flag($sformatf("%s: got fail %0b macro %0d address %0d", name, queue_fail_any, queue_fail_macro, queue_fail_addr));
      end
    end
  endtask

  task automatic set_fault(string path, int unsigned address, int unsigned bit_index, bit value);
    sram_fault_pkg::fault_path  = path;
    sram_fault_pkg::fault_addr  = address;
    sram_fault_pkg::fault_bit   = bit_index;
    sram_fault_pkg::fault_value = value;
    sram_fault_pkg::fault_on    = 1'b1;
  endtask

  initial begin
    clock(3);
    rst = 1'b0;
    clock(2);

    functional_check();

    // Scan shift with the functional pins active
    scan_en  = 1'b1;
    func_ce  = 1'b1;
    func_ren = 1'b1;
    func_wen = 1'b1;
    clock(4);
    scan_en  = 1'b0;
    func_ce  = 1'b0;
    func_ren = 1'b0;
    func_wen = 1'b0;
    clock(2);

    run_test("fault-free", 1'b0, 5'd0, 8'd0);

    set_fault("u_ram_small.u_macro", 63, 5, 1'b1);
    run_test("64-deep word 63 bit 5 stuck at 1", 1'b1, 5'd17, 8'd63);

    set_fault("g_sp[1].u_ram.u_macro", 255, 40, 1'b0);
    run_test("256-deep word 255 bit 40 stuck at 0", 1'b1, 5'd1, 8'd255);

    set_fault("u_ram_deep.u_macro", 0, 0, 1'b0);
    run_test("128-deep word 0 bit 0 stuck at 0", 1'b1, 5'd16, 8'd0);

    // Faults that appear during the last element are seen only by its reads,
    // the last of which reaches the controller in the cycle of done
    sram_fault_pkg::fault_on = 1'b0;
    fork
      run_test("256-deep word 255 fails in the last read", 1'b1, 5'd0, 8'd255);
      begin
        wait (u_bank_ctrl.element == 3'd4);
        wait (u_bank_ctrl.element == 3'd5);
        set_fault("g_sp[0].u_ram.u_macro", 255, 0, 1'b1);
      end
    join
    sram_fault_pkg::fault_on = 1'b0;
    fork
      run_test("64-deep word 63 fails in the last element", 1'b1, 5'd17, 8'd63);
      begin
        wait (u_queue_ctrl.element == 3'd4);
        wait (u_queue_ctrl.element == 3'd5);
        set_fault("u_ram_small.u_macro", 63, 63, 1'b1);
      end
    join

    // Two collars failing in one cycle: the lower macro number wins
    sram_fault_pkg::fault_on = 1'b0;
    queue_start = 1'b1;
    clock(1);
    queue_start = 1'b0;
    clock(200);
    force queue_fail = 2'b11;
    clock(1);
    release queue_fail;
    wait (queue_done);
    clock(1);
    if (!queue_fail_any || queue_fail_macro !== 5'd16) begin
      flag($sformatf("same-cycle faults: got fail %0b macro %0d", queue_fail_any, queue_fail_macro));
    end

    // A test overwrites the macros; function works again afterwards
    sram_fault_pkg::fault_on = 1'b0;
    clock(2);
    functional_check();

    // Reset in the middle of a run
    bank_start  = 1'b1;
    queue_start = 1'b1;
    clock(1);
    bank_start  = 1'b0;
    queue_start = 1'b0;
    clock(500);
    rst = 1'b1;
    clock(1);
    if (bank_bus.mode || bank_done || queue_bus.mode || queue_done) begin
      flag("reset did not stop the controllers");
    end
    rst = 1'b0;
    clock(2);
    run_test("after reset", 1'b0, 5'd0, 8'd0);

    if (errors == 0) begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
