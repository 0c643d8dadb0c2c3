rtl/bvh_pkg.sv
rtl/cell_reset_pipe.sv
rtl/cell_clock_gate.sv
rtl/sram_sp_256x64.sv
rtl/sram_1r1w_128x64.sv
rtl/sram_1r1w_64x64.sv
rtl/mbist_collar.sv
rtl/mbist_ctrl.sv
rtl/bvh_regs.sv
rtl/bvh_ingest.sv
rtl/bvh_bank.sv
rtl/bvh_read_sched.sv
rtl/bvh_merge_tree.sv
rtl/bvh_bins.sv
rtl/bvh_split.sv
rtl/bvh_task_queue.sv
rtl/bvh_linear_emit.sv
rtl/bvh_node_asm.sv
rtl/kenitra_bvh.sv
