tb/unit/mbist_collar_tb.sv
