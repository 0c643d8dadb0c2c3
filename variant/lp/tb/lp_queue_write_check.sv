// ----------------------------------------------------------------------
// lp_queue_write_check.sv
// Gated queue write registers at each macro write
// ----------------------------------------------------------------------

module lp_queue_write_check #(
  parameter string QUEUE = "",
  parameter int    AW    = 7,
  parameter int    W     = 64
) (
  input logic          clock,
  input logic          load,
  input logic          write,
  input logic [AW-1:0] next_address,
  input logic [W-1:0]  next_data,
  input logic [AW-1:0] address,
  input logic [W-1:0]  data
);

  int id;

  initial begin
    id = lp_gate_check_pkg::enroll({QUEUE, " write registers"}, $sformatf("%m"),
                                   '{"writes", "loads", "cycles apart"});
  end

  // Release 1.0's registers, loaded every cycle
  logic [AW-1:0] free_address;
  logic [W-1:0]  free_data;

  always_ff @(posedge clock) begin
    free_address <= next_address;
    free_data    <= next_data;
  end

  logic load_at_edge;

  always @(posedge clock) begin
    load_at_edge = load;
  end

  // The macro writes at the next rising edge from what the registers
  // hold now. In other cycles they may hold an older load.
  always @(negedge clock) begin
    if (lp_gate_check_pkg::armed) begin
      if (load_at_edge === 1'b1) begin
        lp_gate_check_pkg::tally(id, 1);
      end
      if (address !== free_address || data !== free_data) begin
        lp_gate_check_pkg::tally(id, 2);
      end
      if (write === 1'b1) begin
        lp_gate_check_pkg::tally(id, 0);
        assert (address === free_address && data === free_data) else begin
          lp_gate_check_pkg::failures++;
          $error("%s write registers: macro write from %h at %h, release 1.0 holds %h at %h (%m)",
                 QUEUE, data, address, free_data, free_address);
        end
      end
    end
  end

endmodule
