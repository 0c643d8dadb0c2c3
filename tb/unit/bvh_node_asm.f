tb/unit/bvh_node_asm_tb.sv
