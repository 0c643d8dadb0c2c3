tb/unit/bvh_task_queue_tb.sv
