// ----------------------------------------------------------------------
// lp_collar_read_check.sv
// Gated collar read register against the enabled one
// ----------------------------------------------------------------------

module lp_collar_read_check #(
  parameter int WIDTH = 64
) (
  input logic             clock,
  input logic             scan_enable,
  input logic             load,
  input logic             test_mode,
  input logic [WIDTH-1:0] data_in,
  input logic [WIDTH-1:0] data_out
);

  int id;

  initial begin
    id = lp_gate_check_pkg::enroll("collar read register", $sformatf("%m"),
                                   '{"loads", "test loads", "held cycles"});
  end

  // Release 1.0's register, loaded with an enable
  logic [WIDTH-1:0] enabled_register;

  always_ff @(posedge clock) begin
    if (load) begin
      enabled_register <= data_in;
    end
  end

  // With scan_en high the gate is open and the register loads every
  // cycle, unlike the enabled one. The comparison then waits for the
  // next load, which sets both again.
  logic in_step = 1'b1;
  logic load_at_edge;
  logic test_at_edge;

  always @(posedge clock) begin
    load_at_edge = load & ~scan_enable;
    test_at_edge = test_mode;
    if (scan_enable) begin
      in_step = 1'b0;
    end else if (load) begin
      in_step = 1'b1;
    end
  end

  always @(negedge clock) begin
    if (lp_gate_check_pkg::armed && in_step) begin
      if (load_at_edge === 1'b1 && test_at_edge === 1'b1) begin
        lp_gate_check_pkg::tally(id, 1);
      end else if (load_at_edge === 1'b1) begin
        lp_gate_check_pkg::tally(id, 0);
      end else begin
        lp_gate_check_pkg::tally(id, 2);
      end
      assert (data_out === enabled_register) else begin
        lp_gate_check_pkg::failures++;
        $error("collar read register: differs from the enabled register, %h for %h (%m)",
               data_out, enabled_register);
      end
    end
  end

endmodule
