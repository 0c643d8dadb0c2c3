// ----------------------------------------------------------------------
// lp_gate_binds.sv
// Clock gate checkers bound into the lp modules
// ----------------------------------------------------------------------

bind sram_sp_256x64 lp_macro_clock_check #(
  .PORT ("sram_sp_256x64")
) u_clock_check (
  .clock       (clk),
  .enable      (ce),
  .test_enable (test_en),
  .gated_clock (macro_clk)
);

bind sram_1r1w_128x64 lp_macro_clock_check #(
  .PORT ("sram_1r1w_128x64 read")
) u_read_clock_check (
  .clock       (clk),
  .enable      (ren),
  .test_enable (test_en),
  .gated_clock (read_clk)
);

bind sram_1r1w_128x64 lp_macro_clock_check #(
  .PORT ("sram_1r1w_128x64 write")
) u_write_clock_check (
  .clock       (clk),
  .enable      (wen),
  .test_enable (test_en),
  .gated_clock (write_clk)
);

bind sram_1r1w_64x64 lp_macro_clock_check #(
  .PORT ("sram_1r1w_64x64 read")
) u_read_clock_check (
  .clock       (clk),
  .enable      (ren),
  .test_enable (test_en),
  .gated_clock (read_clk)
);

bind sram_1r1w_64x64 lp_macro_clock_check #(
  .PORT ("sram_1r1w_64x64 write")
) u_write_clock_check (
  .clock       (clk),
  .enable      (wen),
  .test_enable (test_en),
  .gated_clock (write_clk)
);

bind mbist_collar lp_collar_read_check #(
  .WIDTH (W)
) u_read_check (
  .clock       (clk),
  .scan_enable (scan_en),
  .load        (read_pending),
  .test_mode   (bus_q.mode),
  .data_in     (ram_rdata),
  .data_out    (rdata)
);

bind bvh_task_queue lp_queue_write_check #(
  .QUEUE ("stack")
) u_stack_write_check (
  .clock        (clk),
  .load         (stk_spill),
  .write        (stk_wen_q),
  .next_address (stk_below[6:0]),
  .next_data    ({24'd0, top_task}),
  .address      (stk_waddr_q),
  .data         (stk_wdata_q)
);

bind bvh_task_queue lp_queue_write_check #(
  .QUEUE ("FIFO")
) u_fifo_write_check (
  .clock        (clk),
  .load         (fifo_write),
  .write        (fifo_wen_q),
  .next_address (fifo_wptr),
  .next_data    ({24'd0, push_f_task}),
  .address      (fifo_waddr_q),
  .data         (fifo_wdata_q)
);
