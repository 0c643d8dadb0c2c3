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

  // Controller state by cycle, to name the element of a first fault
  localparam int HISTORY = 8192;

  logic [2:0] bank_element_at  [HISTORY];
  logic [7:0] bank_address_at  [HISTORY];
  logic       bank_write_at    [HISTORY];
  logic [2:0] queue_element_at [HISTORY];
  logic [7:0] queue_address_at [HISTORY];
  logic       queue_write_at   [HISTORY];

  always @(posedge clk) begin
    bank_element_at[cycle % HISTORY]  <= u_bank_ctrl.element;
    bank_address_at[cycle % HISTORY]  <= u_bank_ctrl.address;
    bank_write_at[cycle % HISTORY]    <= u_bank_ctrl.op_write;
    queue_element_at[cycle % HISTORY] <= u_queue_ctrl.element;
    queue_address_at[cycle % HISTORY] <= u_queue_ctrl.address;
    queue_write_at[cycle % HISTORY]   <= u_queue_ctrl.op_write;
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

  // ------------------------------------------------------------------
  // Expected findings
  // ------------------------------------------------------------------

  typedef struct {
    bit found;
    int macro;
    int address;
    int element;
  } finding_t;

  typedef enum int {STUCK, TRANSITION, COUPLING, DECODER} fault_class_t;

  // Address is the stuck or transition word, the coupling aggressor or
  // the decoded address; other is the coupling victim or decoder target
  typedef struct {
    fault_class_t kind;
    int           macro;
    int unsigned  address;
    int unsigned  bit_index;
    bit           rising;
    bit           value;
    int unsigned  other;
    int unsigned  other_bit;
  } fault_t;

  // Cycles from the controller's operation to its fail_any
  localparam int FAIL_DELAY = 6;

  function automatic finding_t no_finding();
    finding_t result;
    result.found   = 1'b0;
    result.macro   = 0;
    result.address = 0;
    result.element = -1;
    return result;
  endfunction

  function automatic finding_t finding(int macro, int address, int element);
    finding_t result;
    result.found   = 1'b1;
    result.macro   = macro;
    result.address = address;
    result.element = element;
    return result;
  endfunction

  function automatic string macro_path(int macro);
    case (macro)
      0:       return "g_sp[0].u_ram.u_macro";
      1:       return "g_sp[1].u_ram.u_macro";
      16:      return "u_ram_deep.u_macro";
      default: return "u_ram_small.u_macro";
    endcase
  endfunction

  function automatic int macro_depth(int macro);
    return (macro < 16) ? 256 : (macro == 16) ? 128 : 64;
  endfunction

  function automatic int controller_words(int macro);
    return (macro < 16) ? 256 : 128;
  endfunction

  function automatic logic stored_bit(int macro, int unsigned word, int unsigned bit_index);
    case (macro)
      0:       return g_sp[0].u_ram.u_macro.mem[word][bit_index];
      1:       return g_sp[1].u_ram.u_macro.mem[word][bit_index];
      16:      return u_ram_deep.u_macro.mem[word][bit_index];
      default: return u_ram_small.u_macro.mem[word][bit_index];
    endcase
  endfunction

  // Position of a read in the controller's sequence. Element starts:
  // 0, N, 3N, 5N, 7N, 9N; elements 3 and 4 run down.
  function automatic int read_order(int words, int element, int address);
    case (element)
      0:       return address;
      1:       return words + 2 * address;
      2:       return 3 * words + 2 * address;
      3:       return 5 * words + 2 * (words - 1 - address);
      4:       return 7 * words + 2 * (words - 1 - address);
      default: return 9 * words + address;
    endcase
  endfunction

  // First failing read of March C- for one fault. All bits of a word
  // are written alike, so every write of the opposite value is a
  // transition of every bit. Where a fault acts on a stored 1 left by
  // the previous run, its first failure moves to element 1.
  function automatic finding_t first_failure(fault_t fault);
    bit start_one;
    bit below;
    int element;
    case (fault.kind)
      STUCK: begin
        // Stuck at 1 fails the read 0 of element 1, stuck at 0 the read 1 of element 2
        return finding(fault.macro, fault.address, fault.value ? 1 : 2);
      end

      TRANSITION: begin
        // Cannot rise: element 1 writes 1 in vain, element 2 reads 0.
        // Cannot fall: a stored 1 survives the write 0 of element 0;
        // otherwise the write 0 of element 2 fails and element 3 reads 1.
        start_one = stored_bit(fault.macro, fault.address, fault.bit_index) === 1'b1;
        return finding(fault.macro, fault.address, fault.rising ? 2 : (start_one ? 1 : 3));
      end

      COUPLING: begin
        // The victim is reported. Up elements visit the lower word first,
        // down elements the higher one; the victim fails at its next read
        // after a forced value that differs from what it holds.
        below = fault.address < fault.other;
        start_one = stored_bit(fault.macro, fault.address, fault.bit_index) === 1'b1;
        case ({below, fault.rising, fault.value})
          3'b111:  element = 1;  // rise in element 1 before the victim's read 0
          3'b100:  element = 2;  // fall in element 2 before the victim's read 1
          3'b110:  element = 4;  // rise in element 3 after the victim's write 1
          3'b101:  element = 5;  // fall in element 4 after the victim's write 0
          3'b010:  element = 2;  // rise in element 1 after the victim's write 1
          3'b011:  element = 3;  // rise in element 3 before the victim's read 0
          3'b000:  element = 4;  // fall in element 4 before the victim's read 1
          default: element = start_one ? 1 : 3;  // fall in element 0 or 2 after the victim's write 0
        endcase
        return finding(fault.macro, fault.other, element);
      end

      default: begin
        // Both addresses reach the target. Element 1 visits the lower one
        // first, whose write 1 fails the read 0 at the higher one.
        return finding(fault.macro, (fault.address > fault.other) ? fault.address : fault.other, 1);
      end
    endcase
  endfunction

  // Earliest finding of one controller; in one cycle the lower macro wins
  function automatic finding_t earliest(fault_t faults[$], bit queue_side);
    finding_t best;
    finding_t next;
    int       words;
    best = no_finding();
    foreach (faults[i]) begin
      if ((faults[i].macro >= 16) != queue_side) begin
        continue;
      end
      next  = first_failure(faults[i]);
      words = controller_words(faults[i].macro);
      if (!best.found
          || read_order(words, next.element, next.address) < read_order(words, best.element, best.address)
          || (read_order(words, next.element, next.address) == read_order(words, best.element, best.address)
              && next.macro < best.macro)) begin
        best = next;
      end
    end
    return best;
  endfunction

  function automatic string describe(fault_t fault);
    string where;
    where = $sformatf("macro %0d (%0d-deep)", fault.macro, macro_depth(fault.macro));
    case (fault.kind)
      STUCK:
        return $sformatf("%s word %0d bit %0d stuck at %0b", where, fault.address, fault.bit_index, fault.value);
      TRANSITION:
        return $sformatf("%s word %0d bit %0d cannot %s", where, fault.address, fault.bit_index,
                         fault.rising ? "rise" : "fall");
      COUPLING:
        return $sformatf("%s word %0d bit %0d %s forces word %0d bit %0d to %0b", where, fault.address,
                         fault.bit_index, fault.rising ? "rising" : "falling", fault.other, fault.other_bit, fault.value);
      default:
        return $sformatf("%s address %0d reaches word %0d", where, fault.address, fault.other);
    endcase
  endfunction

  function automatic fault_t make_fault(fault_class_t kind, int macro, int unsigned address, int unsigned bit_index,
                                        bit rising, bit value, int unsigned other, int unsigned other_bit);
    fault_t result;
    result.kind      = kind;
    result.macro     = macro;
    result.address   = address;
    result.bit_index = bit_index;
    result.rising    = rising;
    result.value     = value;
    result.other     = other;
    result.other_bit = other_bit;
    return result;
  endfunction

  function automatic void insert_fault(fault_t fault);
    string path;
    path = macro_path(fault.macro);
    case (fault.kind)
      STUCK:      sram_fault_pkg::add_stuck(path, fault.address, fault.bit_index, fault.value);
      TRANSITION: sram_fault_pkg::add_transition(path, fault.address, fault.bit_index, fault.rising);
      COUPLING:   sram_fault_pkg::add_coupling(path, fault.address, fault.bit_index, fault.rising, fault.other,
                                               fault.other_bit, fault.value);
      default:    sram_fault_pkg::add_decoder(path, fault.address, fault.other);
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Test runs
  // ------------------------------------------------------------------

  int fault_runs   = 0;
  int fault_misses = 0;

  task automatic check_finding(string name, string controller, finding_t expected, logic fail_any,
                               logic [4:0] fail_macro, logic [7:0] fail_addr, int found_cycle, bit queue_side);
    int         index;
    int         element;
    logic [7:0] address;
    logic       write;
    if (!expected.found) begin
      if (fail_any) begin
        flag($sformatf("%s: %s controller reported macro %0d address %0d, expected no fault", name, controller,
                       fail_macro, fail_addr));
      end
      return;
    end
    if (fail_any !== 1'b1 || fail_macro !== 5'(expected.macro) || fail_addr !== 8'(expected.address)) begin
      flag($sformatf("%s: %s controller got fail %0b macro %0d address %0d, expected macro %0d address %0d", name,
                     controller, fail_any, fail_macro, fail_addr, expected.macro, expected.address));
      return;
    end
    if (expected.element < 0) begin
      return;
    end
    index   = (found_cycle - FAIL_DELAY) % HISTORY;
    element = queue_side ? queue_element_at[index] : bank_element_at[index];
    address = queue_side ? queue_address_at[index] : bank_address_at[index];
    write   = queue_side ? queue_write_at[index] : bank_write_at[index];
    if (write !== 1'b0 || address !== fail_addr) begin
      flag($sformatf("%s: %s controller operation %0d cycles before the capture is write %0b address %0d, reported %0d",
                     name, controller, FAIL_DELAY, write, address, fail_addr));
    end else if (element != expected.element) begin
      flag($sformatf("%s: %s controller found the fault in element %0d, expected element %0d", name, controller,
                     element, expected.element));
    end
  endtask

  // Both controllers together, as the register block starts them
  task automatic run_march(string name, finding_t bank_expect, finding_t queue_expect);
    int start_cycle;
    int bank_cycles;
    int queue_cycles;
    int bank_found;
    int queue_found;
    bank_cycles  = 0;
    queue_cycles = 0;
    bank_found   = -1;
    queue_found  = -1;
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
      if (bank_fail_any && bank_found < 0) begin
        bank_found = cycle;
      end
      if (queue_fail_any && queue_found < 0) begin
        queue_found = cycle;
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

    check_finding(name, "record", bank_expect, bank_fail_any, bank_fail_macro, bank_fail_addr, bank_found, 1'b0);
    check_finding(name, "queue", queue_expect, queue_fail_any, queue_fail_macro, queue_fail_addr, queue_found, 1'b1);
  endtask

  task automatic run_test(string name, logic expect_fail, logic [4:0] expect_macro, logic [7:0] expect_addr);
    finding_t expected;
    expected = expect_fail ? finding(int'(expect_macro), int'(expect_addr), -1) : no_finding();
    if (expect_fail && expect_macro < 5'd16) begin
      run_march(name, expected, no_finding());
    end else begin
      run_march(name, no_finding(), expected);
    end
  endtask

  // Faults set together, each controller's earliest expected
  task automatic run_faults(string name, fault_t faults[$]);
    int errors_before;
    errors_before = errors;
    sram_fault_pkg::clear_faults();
    foreach (faults[i]) begin
      insert_fault(faults[i]);
    end
    run_march(name, earliest(faults, 1'b0), earliest(faults, 1'b1));
    sram_fault_pkg::clear_faults();
    fault_runs++;
    if (errors != errors_before) begin
      fault_misses++;
    end
  endtask

  task automatic run_fault(fault_t fault);
    fault_t faults[$];
    faults.push_back(fault);
    run_faults(describe(fault), faults);
  endtask

  // Every fault class in one macro, with words spread over its depth
  task automatic class_tests(int macro);
    int unsigned last;
    int unsigned quarter;
    last    = macro_depth(macro) - 1;
    quarter = macro_depth(macro) / 4;

    run_fault(make_fault(STUCK, macro, quarter + 3, 3, 1'b0, 1'b0, 0, 0));
    run_fault(make_fault(STUCK, macro, last, 63, 1'b0, 1'b1, 0, 0));

    run_fault(make_fault(TRANSITION, macro, 0, 0, 1'b1, 1'b0, 0, 0));
    run_fault(make_fault(TRANSITION, macro, last, 31, 1'b0, 1'b0, 0, 0));

    // Aggressor below the victim
    run_fault(make_fault(COUPLING, macro, 2, 5, 1'b1, 1'b0, 3, 60));
    run_fault(make_fault(COUPLING, macro, 0, 6, 1'b1, 1'b1, last, 59));
    run_fault(make_fault(COUPLING, macro, quarter, 7, 1'b0, 1'b0, 2 * quarter, 7));
    run_fault(make_fault(COUPLING, macro, last - 1, 8, 1'b0, 1'b1, last, 57));

    // Aggressor above the victim
    run_fault(make_fault(COUPLING, macro, 3, 9, 1'b1, 1'b0, 2, 56));
    run_fault(make_fault(COUPLING, macro, last, 10, 1'b1, 1'b1, 0, 10));
    run_fault(make_fault(COUPLING, macro, 2 * quarter, 11, 1'b0, 1'b0, quarter, 54));
    run_fault(make_fault(COUPLING, macro, last, 12, 1'b0, 1'b1, last - 1, 53));

    // Aliased address below and above its target
    run_fault(make_fault(DECODER, macro, 5, 0, 1'b0, 1'b0, last - 5, 0));
    run_fault(make_fault(DECODER, macro, last - 2, 0, 1'b0, 1'b0, 1, 0));
  endtask

  task automatic set_fault(string path, int unsigned address, int unsigned bit_index, bit value);
    sram_fault_pkg::clear_faults();
    sram_fault_pkg::add_stuck(path, address, bit_index, value);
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
    sram_fault_pkg::clear_faults();
    fork
      run_test("256-deep word 255 fails in the last read", 1'b1, 5'd0, 8'd255);
      begin
        wait (!bank_done);
        wait (u_bank_ctrl.element == 3'd5 || bank_done);
        if (!bank_done) begin
          set_fault("g_sp[0].u_ram.u_macro", 255, 0, 1'b1);
        end
      end
    join
    sram_fault_pkg::clear_faults();
    fork
      run_test("64-deep word 63 fails in the last element", 1'b1, 5'd17, 8'd63);
      begin
        wait (!queue_done);
        wait (u_queue_ctrl.element == 3'd5 || queue_done);
        if (!queue_done) begin
          set_fault("u_ram_small.u_macro", 63, 63, 1'b1);
        end
      end
    join

    // Two collars failing in one cycle: the lower macro number wins
    sram_fault_pkg::clear_faults();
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
    sram_fault_pkg::clear_faults();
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

    // Fault classes in each depth
    class_tests(1);
    class_tests(16);
    class_tests(17);

    // Faults that act on a stored 1, from ones written through the functional pins
    clock(2);
    bank_access(1'b1, 8'd40, '1);
    run_fault(make_fault(TRANSITION, 0, 40, 7, 1'b0, 1'b0, 0, 0));
    clock(2);
    queue_access(1'b1, 7'd20, '0);
    run_fault(make_fault(COUPLING, 17, 20, 4, 1'b0, 1'b1, 10, 1));

    // Several faults at once
    begin
      fault_t faults[$];
      faults = '{make_fault(STUCK, 0, 10, 0, 1'b0, 1'b0, 0, 0),
                 make_fault(COUPLING, 1, 3, 1, 1'b1, 1'b1, 200, 2),
                 make_fault(DECODER, 16, 126, 0, 1'b0, 1'b0, 2, 0),
                 make_fault(STUCK, 17, 5, 4, 1'b0, 1'b1, 0, 0)};
      run_faults("faults in four macros", faults);
      faults = '{make_fault(STUCK, 16, 3, 0, 1'b0, 1'b0, 0, 0),
                 make_fault(TRANSITION, 16, 100, 1, 1'b1, 1'b0, 0, 0),
                 make_fault(COUPLING, 16, 90, 2, 1'b0, 1'b0, 50, 3)};
      run_faults("three faults in one macro", faults);
      faults = '{make_fault(STUCK, 17, 9, 0, 1'b0, 1'b1, 0, 0),
                 make_fault(STUCK, 16, 9, 0, 1'b0, 1'b1, 0, 0)};
      run_faults("same read in two macros", faults);
    end

    $display("fault runs: %0d, wrong or missed: %0d", fault_runs, fault_misses);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
