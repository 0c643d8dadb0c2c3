tb/unit/bvh_ingest_tb.sv
