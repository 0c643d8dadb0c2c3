tb/unit/mbist_tb.sv
