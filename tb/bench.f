tb/models/sram_fault_pkg.sv
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/models/fakeregfile_64x64.v
tb/kenitra_bvh_tb.sv
