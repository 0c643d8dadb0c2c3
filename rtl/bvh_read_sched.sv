// ----------------------------------------------------------------------
// bvh_read_sched.sv
// Bank row issue for the emitter and binned ranges
// ----------------------------------------------------------------------

module bvh_read_sched
  import bvh_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst,

  // Emitter rows
  input  logic       em_req,
  input  logic [7:0] em_row,
  output logic       em_gnt,

  // Binned stack
  input  logic       stk_valid,
  input  task_t      stk_task,
  output logic       stk_ready,

  // Space and reservations
  input  logic       stk_space_ok,
  input  logic       fifo_space_ok,
  input  logic       stg_space_ok,
  output logic       rsv_take,

  // Split
  input  logic [5:0] split_free_in,
  output logic       lat_start,

  // Row read to all banks
  output logic       rd_en,
  output logic [7:0] rd_row,

  // Sideband beside rd_data
  output logic       side_bin,
  output logic       side_em,
  output logic       side_first,
  output logic       side_last,
  output logic [7:0] side_row,
  output task_t      side_task
);

  // Cycles between binned rows, one with eight lanes
  localparam int PACE = (8 + LANES - 1) / LANES;

  // Cycles after a last row's issue decision before the split's free
  // count shows its snapshot
  localparam int SNAP_GAP = 8;

  // ------------------------------------------------------------------
  // Binned range
  // ------------------------------------------------------------------

  logic       range_active;
  task_t      range_task;
  logic [7:0] range_row;
  logic [7:0] range_last_row;
  logic       range_first;
  logic [3:0] last_flight;
  logic [1:0] pace_count;

  logic       is_last;
  logic       snap_ok;
  logic       bin_issue;
  logic       range_end;
  logic       start;
  logic [11:0] task_end;

  assign is_last   = (range_row == range_last_row);
  assign snap_ok   = (split_free_in <= 6'd8) & (last_flight == 4'd0);
  assign bin_issue = range_active & ~em_req & (pace_count == 2'd0) & (~is_last | snap_ok);
  assign range_end = bin_issue & is_last;
  assign start     = (~range_active | range_end) & stk_valid
                   & stk_space_ok & fifo_space_ok & stg_space_ok;
  assign task_end  = {1'b0, stk_task.first} + stk_task.count - 12'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      range_active <= 1'b0;
      range_first  <= 1'b0;
      last_flight  <= 4'd0;
      pace_count   <= 2'd0;
    end else begin
      if (start) begin
        range_active <= 1'b1;
        range_first  <= 1'b1;
      end else if (range_end) begin
        range_active <= 1'b0;
      end else if (bin_issue) begin
        range_first <= 1'b0;
      end

      if (range_end) begin
        last_flight <= 4'(SNAP_GAP);
      end else if (last_flight != 4'd0) begin
        last_flight <= last_flight - 4'd1;
      end

      if (bin_issue) begin
        pace_count <= 2'(PACE - 1);
      end else if (pace_count != 2'd0) begin
        pace_count <= pace_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      range_task     <= stk_task;
      range_row      <= stk_task.first[IDX_W-1:3];
      range_last_row <= task_end[IDX_W-1:3];
    end else if (bin_issue) begin
      range_row <= range_row + 8'd1;
    end
  end

  assign stk_ready = start;
  assign rsv_take  = start;
  assign em_gnt    = em_req;

  // ------------------------------------------------------------------
  // Issue register, cycle t
  // ------------------------------------------------------------------

  logic       issue_bin;
  logic       issue_em;
  logic       issue_first;
  logic       issue_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en       <= 1'b0;
      issue_bin   <= 1'b0;
      issue_em    <= 1'b0;
      issue_first <= 1'b0;
      issue_last  <= 1'b0;
      lat_start   <= 1'b0;
    end else begin
      rd_en       <= em_req | bin_issue;
      issue_bin   <= bin_issue;
      issue_em    <= em_req;
      issue_first <= bin_issue & range_first;
      issue_last  <= range_end;
      lat_start   <= range_end;
    end
  end

  always_ff @(posedge clk) begin
    rd_row <= em_req ? em_row : range_row;
  end

  // ------------------------------------------------------------------
  // Sideband delay to cycle t+3
  // ------------------------------------------------------------------
  // A binned range spans at least nine rows, so its task is still in
  // range_task when its first row reaches the last stage, and one
  // register holds it there.

  logic [3:0] flags_q [3];
  logic [7:0] row_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        flags_q[i] <= 4'd0;
      end
    end else begin
      flags_q[0] <= {issue_bin, issue_em, issue_first, issue_last};
      flags_q[1] <= flags_q[0];
      flags_q[2] <= flags_q[1];
    end
  end

  always_ff @(posedge clk) begin
    row_q[0] <= rd_row;
    row_q[1] <= row_q[0];
    side_row <= row_q[1];
    if (flags_q[1][3] && flags_q[1][1]) begin
      side_task <= range_task;
    end
  end

  assign side_bin   = flags_q[2][3];
  assign side_em    = flags_q[2][2];
  assign side_first = flags_q[2][1];
  assign side_last  = flags_q[2][0];

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // The checks start at the first reset, since the state before it is undefined
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(start && stk_task.count <= 12'(LEAF_MAX))) else $error("binned task of %0d records", stk_task.count);
      assert (!(em_req && bin_issue)) else $error("two rows in one cycle");
    end
  end

endmodule
