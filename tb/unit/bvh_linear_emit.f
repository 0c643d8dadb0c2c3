tb/unit/bvh_linear_emit_tb.sv
