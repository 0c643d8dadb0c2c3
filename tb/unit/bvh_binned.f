tb/unit/bvh_binned_tb.sv
