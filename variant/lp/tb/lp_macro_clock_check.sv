// ----------------------------------------------------------------------
// lp_macro_clock_check.sv
// Edges of a gated macro clock against its enable
// ----------------------------------------------------------------------

module lp_macro_clock_check #(
  parameter string PORT = ""
) (
  input logic clock,
  input logic enable,
  input logic test_enable,
  input logic gated_clock
);

  int id;

  initial begin
    id = lp_gate_check_pkg::enroll({PORT, " clock"}, $sformatf("%m"),
                                   '{"accesses", "test cycles", "idle cycles"});
  end

  // Edges that reached the macro pin
  int edges = 0;

  always @(posedge gated_clock) begin
    edges++;
  end

  // Enables as the rising edge samples them
  logic enable_at_edge;
  logic test_at_edge;

  always @(posedge clock) begin
    enable_at_edge = enable;
    test_at_edge   = test_enable;
  end

  // The gated edge follows the rising edge within its time step, so the
  // count is judged at the falling edge after it.
  always @(negedge clock) begin
    if (lp_gate_check_pkg::armed) begin
      assert (!$isunknown({enable_at_edge, test_at_edge})) else begin
        lp_gate_check_pkg::failures++;
        $error("%s clock: enable unknown at a rising edge (%m)", PORT);
      end
      if (enable_at_edge === 1'b1) begin
        lp_gate_check_pkg::tally(id, 0);
        assert (edges == 1) else begin
          lp_gate_check_pkg::failures++;
          $error("%s clock: access without a clock edge, %0d edges (%m)", PORT, edges);
        end
      end else if (test_at_edge === 1'b1) begin
        lp_gate_check_pkg::tally(id, 1);
        assert (edges == 1) else begin
          lp_gate_check_pkg::failures++;
          $error("%s clock: test enable without a clock edge, %0d edges (%m)", PORT, edges);
        end
      end else if (enable_at_edge === 1'b0) begin
        lp_gate_check_pkg::tally(id, 2);
        assert (edges == 0) else begin
          lp_gate_check_pkg::failures++;
          $error("%s clock: clock edge without an access, %0d edges (%m)", PORT, edges);
        end
      end
    end
    edges = 0;
  end

endmodule
