tb/unit/kenitra_bvh_smoke_tb.sv
