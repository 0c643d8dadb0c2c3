// ----------------------------------------------------------------------
// bvh_task_queue_tb.sv
// Unit test of the task stack and FIFO
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bvh_task_queue_tb;

  import bvh_pkg::*;

  logic       clk = 1'b0;
  logic       rst = 1'b1;

  logic       stk_push = 1'b0;
  task_t      stk_push_task = '0;
  logic       fifo_push = 1'b0;
  task_t      fifo_push_task = '0;
  logic       root_stk_push = 1'b0;
  logic       root_fifo_push = 1'b0;
  task_t      root_task = '0;
  logic       stk_valid;
  task_t      stk_task;
  logic       stk_ready = 1'b0;
  logic       fifo_valid;
  task_t      fifo_task;
  logic       fifo_ready = 1'b0;
  logic       rsv_take = 1'b0;
  logic       split_done = 1'b0;
  logic       stk_space_ok;
  logic       fifo_space_ok;
  mbist_bus_t mbist_bus = '0;
  logic [1:0] mbist_fail;

  always #0.5 clk = ~clk;

  bvh_task_queue dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .stk_push       (stk_push),
    .stk_push_task  (stk_push_task),
    .fifo_push      (fifo_push),
    .fifo_push_task (fifo_push_task),
    .root_stk_push  (root_stk_push),
    .root_fifo_push (root_fifo_push),
    .root_task      (root_task),
    .stk_valid      (stk_valid),
    .stk_task       (stk_task),
    .stk_ready      (stk_ready),
    .fifo_valid     (fifo_valid),
    .fifo_task      (fifo_task),
    .fifo_ready     (fifo_ready),
    .rsv_take       (rsv_take),
    .split_done     (split_done),
    .stk_space_ok   (stk_space_ok),
    .fifo_space_ok  (fifo_space_ok),
    .mbist_bus      (mbist_bus),
    .mbist_fail     (mbist_fail)
  );

  // ------------------------------------------------------------------
  // Reference model, updated at every edge
  // ------------------------------------------------------------------

  task_t ref_stack [$];
  task_t ref_fifo [$];
  int    ref_reserved = 0;
  int    errors = 0;
  int    stk_pops = 0;
  int    fifo_pops = 0;
  int    stk_idle = 0;
  int    fifo_idle = 0;
  logic  expect_stk_ok = 1'b0;
  logic  expect_fifo_ok = 1'b0;
  bit    check_space = 1'b0;

  // Cases that must have been seen
  int    seen_push_pop = 0;
  int    seen_push_in_refill = 0;
  int    seen_pop_after_push = 0;
  int    seen_fifo_bypass = 0;
  logic  last_push = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      // Space flags reflect the state before the last edge
      if (check_space) begin
        if (stk_space_ok !== expect_stk_ok) begin
          $error("stk_space_ok %b, expected %b", stk_space_ok, expect_stk_ok);
          errors++;
        end
        if (fifo_space_ok !== expect_fifo_ok) begin
          $error("fifo_space_ok %b, expected %b", fifo_space_ok, expect_fifo_ok);
          errors++;
        end
      end
      expect_stk_ok  = (128 - ref_stack.size() - ref_reserved >= 2) && !rsv_take;
      expect_fifo_ok = (128 - ref_fifo.size() - ref_reserved >= 2) && !rsv_take;
      check_space    = 1'b1;

      // Pops see the entry before this edge's push
      if (stk_valid && stk_ready) begin
        if (ref_stack.size() == 0) begin
          $error("stack pop while empty");
          errors++;
        end else if (stk_task !== ref_stack[$]) begin
          $error("stack pop %h, expected %h", stk_task, ref_stack[$]);
          errors++;
          void'(ref_stack.pop_back());
        end else begin
          void'(ref_stack.pop_back());
        end
        stk_pops++;
        if (stk_push || root_stk_push) begin
          seen_push_pop++;
        end
        if (last_push) begin
          seen_pop_after_push++;
        end
      end
      if (fifo_valid && fifo_ready) begin
        if (ref_fifo.size() == 0) begin
          $error("FIFO pop while empty");
          errors++;
        end else if (fifo_task !== ref_fifo[0]) begin
          $error("FIFO pop %h, expected %h", fifo_task, ref_fifo[0]);
          errors++;
          void'(ref_fifo.pop_front());
        end else begin
          void'(ref_fifo.pop_front());
        end
        fifo_pops++;
      end

      if (stk_push) begin
        ref_stack.push_back(stk_push_task);
      end
      if (root_stk_push) begin
        ref_stack.push_back(root_task);
      end
      if (fifo_push) begin
        ref_fifo.push_back(fifo_push_task);
      end
      if (root_fifo_push) begin
        ref_fifo.push_back(root_task);
      end
      if ((stk_push || root_stk_push) && dut.stk_fill != 3'd0) begin
        seen_push_in_refill++;
      end
      if (dut.fifo_bypass) begin
        seen_fifo_bypass++;
      end
      last_push = stk_push || root_stk_push;

      if (rsv_take) begin
        ref_reserved += 2;
      end
      if (split_done) begin
        ref_reserved -= 2;
      end

      // A non-empty queue shows its head within five cycles
      stk_idle  = (ref_stack.size() != 0 && !stk_valid) ? stk_idle + 1 : 0;
      fifo_idle = (ref_fifo.size() != 0 && !fifo_valid) ? fifo_idle + 1 : 0;
      if (stk_idle > 5) begin
        $error("stack holds %0d tasks but shows none", ref_stack.size());
        errors++;
      end
      if (fifo_idle > 5) begin
        $error("FIFO holds %0d tasks but shows none", ref_fifo.size());
        errors++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  function automatic task_t random_task();
    task_t t;
    t = task_t'({$urandom(), $urandom()});
    return t;
  endfunction

  task automatic idle_inputs();
    stk_push       = 1'b0;
    fifo_push      = 1'b0;
    root_stk_push  = 1'b0;
    root_fifo_push = 1'b0;
    stk_ready      = 1'b0;
    fifo_ready     = 1'b0;
    rsv_take       = 1'b0;
    split_done     = 1'b0;
  endtask

  // One cycle of random traffic at the given rates, in percent
  task automatic random_cycle(int push_rate, int pop_rate, int stack_limit, int fifo_limit);
    int pending_stack;
    pending_stack = ref_stack.size();
    idle_inputs();
    if ($urandom_range(99) < 3) begin
      // Root pushes never meet split pushes
      root_task = random_task();
      if ($urandom_range(1) == 0) begin
        root_stk_push = (pending_stack < stack_limit);
      end else begin
        root_fifo_push = (ref_fifo.size() < fifo_limit);
      end
    end else begin
      stk_push       = ($urandom_range(99) < push_rate) && (pending_stack < stack_limit);
      stk_push_task  = random_task();
      fifo_push      = ($urandom_range(99) < push_rate) && (ref_fifo.size() < fifo_limit);
      fifo_push_task = random_task();
    end
    stk_ready  = ($urandom_range(99) < pop_rate);
    fifo_ready = ($urandom_range(99) < pop_rate);
    if (ref_reserved < 8 && $urandom_range(99) < 5) begin
      rsv_take = 1'b1;
    end
    if (ref_reserved > 0 && $urandom_range(99) < 5) begin
      split_done = 1'b1;
    end
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    idle_inputs();
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;

    // Mixed traffic at several rates
    for (int i = 0; i < 6000; i++) begin
      random_cycle(50, 50, 31, 100);
    end
    for (int i = 0; i < 6000; i++) begin
      random_cycle(80, 30, 31, 100);
    end
    for (int i = 0; i < 6000; i++) begin
      random_cycle(20, 80, 31, 100);
    end
    for (int i = 0; i < 6000; i++) begin
      random_cycle(60, 60, 3, 3);
    end

    // Drain
    idle_inputs();
    while (ref_stack.size() != 0 || ref_fifo.size() != 0 || ref_reserved != 0) begin
      stk_ready  = 1'b1;
      fifo_ready = 1'b1;
      split_done = (ref_reserved > 0);
      @(posedge clk);
      #0.1;
      idle_inputs();
    end
    repeat (6) @(posedge clk);
    #0.1;
    if (stk_valid || fifo_valid) begin
      $error("queues not empty after the drain");
      errors++;
    end

    // Fill the FIFO to the top, with and without a reservation
    for (int i = 0; i < 126; i++) begin
      fifo_push      = 1'b1;
      fifo_push_task = random_task();
      @(posedge clk);
      #0.1;
    end
    idle_inputs();
    @(posedge clk);
    #0.1;
    if (!fifo_space_ok) begin
      $error("FIFO at 126 entries should have room for two");
      errors++;
    end
    rsv_take = 1'b1;
    @(posedge clk);
    #0.1;
    idle_inputs();
    repeat (2) @(posedge clk);
    #0.1;
    if (fifo_space_ok || stk_space_ok !== 1'b1) begin
      $error("reservation at a nearly full FIFO: fifo_space_ok %b stk_space_ok %b", fifo_space_ok, stk_space_ok);
      errors++;
    end
    for (int i = 0; i < 2; i++) begin
      fifo_push      = 1'b1;
      fifo_push_task = random_task();
      @(posedge clk);
      #0.1;
    end
    idle_inputs();
    split_done = 1'b1;
    @(posedge clk);
    #0.1;
    idle_inputs();
    repeat (2) @(posedge clk);
    #0.1;
    if (fifo_space_ok) begin
      $error("full FIFO reports room");
      errors++;
    end
    while (ref_fifo.size() != 0) begin
      fifo_ready = ($urandom_range(3) != 0);
      @(posedge clk);
      #0.1;
    end
    idle_inputs();
    repeat (6) @(posedge clk);
    #0.1;

    // Results
    $display("stack pops %0d, FIFO pops %0d", stk_pops, fifo_pops);
    $display("push and pop together %0d, push during refill %0d, pop after push %0d, FIFO bypass %0d",
             seen_push_pop, seen_push_in_refill, seen_pop_after_push, seen_fifo_bypass);
    if (seen_push_pop == 0 || seen_push_in_refill == 0 || seen_pop_after_push == 0 || seen_fifo_bypass == 0) begin
      $error("a collision case was never reached");
      errors++;
    end
    if (errors == 0 && fifo_pops > 1000 && stk_pops > 1000) begin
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
