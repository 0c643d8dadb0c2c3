tb/unit/bvh_regs_tb.sv
