variant/lp/tb/lp_gate_check_pkg.sv
variant/lp/tb/lp_macro_clock_check.sv
variant/lp/tb/lp_collar_read_check.sv
variant/lp/tb/lp_queue_write_check.sv
variant/lp/tb/lp_gate_binds.sv
variant/lp/tb/lp_gates_tb.sv
