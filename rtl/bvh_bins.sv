// ----------------------------------------------------------------------
// bvh_bins.sv
// Sixteen bins with a one-cycle accumulate
// ----------------------------------------------------------------------

module bvh_bins
  import bvh_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // Segments from the merge tree
  input  logic                                seg_row_valid,
  input  logic                                seg_last,
  input  logic                                seg_discard,
  input  logic [PLEN_W-1:0]                   seg_row_delta,
  input  logic [LANES-1:0]                    seg_valid,
  input  logic [LANES-1:0]                    seg_tail,
  input  logic [LANES-1:0][3:0]               seg_bin,
  input  box_t [LANES-1:0]                    seg_box,
  input  logic [LANES-1:0][PLEN_W-1:0]        seg_plen,

  // Next state, taken by the split as its snapshot
  output logic                                snap_take,
  output box_t [NUM_BINS-1:0]                 snap_box,
  output logic [NUM_BINS-1:0][CNT_W-1:0]      snap_count,
  output logic [NUM_BINS-1:0][PLEN_W-1:0]     snap_plen
);

  logic clear;

  assign clear     = seg_row_valid && (seg_last || seg_discard);
  assign snap_take = seg_row_valid && seg_last && !seg_discard;

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_bin

    // A bin whose count is 0 is empty whatever its box and plen hold,
    // so only the count is cleared.
    box_t              box_q;
    logic [CNT_W-1:0]  count_q;
    logic [PLEN_W-1:0] plen_q;
    logic              empty;

    assign empty = (count_q == '0);

    // Segment select
    logic [LANES-1:0]  lane_hit;
    logic [LANES-1:0]  tail_hit;
    logic              hit;
    logic [35:0]       in_min_inverted;
    logic [35:0]       in_max;
    logic [PLEN_W-1:0] in_plen_inverted;
    logic [3:0]        in_count;
    box_t              in_box;
    logic [PLEN_W-1:0] in_plen;

    // The minima are selected inverted, so that a bin without a segment
    // sees the empty box and a plen of 31 and keeps its own values.
    always_comb begin
      in_min_inverted  = '0;
      in_max           = '0;
      in_plen_inverted = '0;
      in_count         = '0;
      for (int i = 0; i < LANES; i++) begin
        lane_hit[i] = seg_valid[i] && (seg_bin[i] == 4'(b));
        tail_hit[i] = seg_tail[i] && (seg_bin[i] == 4'(b));
        in_count    = in_count + 4'(lane_hit[i]);
        if (tail_hit[i]) begin
          in_min_inverted  = in_min_inverted | ~seg_box[i][35:0];
          in_max           = in_max | seg_box[i][71:36];
          in_plen_inverted = in_plen_inverted | ~seg_plen[i];
        end
      end
      hit     = |tail_hit;
      in_box  = {in_max, ~in_min_inverted};
      in_plen = ~in_plen_inverted;
    end

    // Accumulate. Only the row's first segment can meet a bin that
    // already holds records, because the keys are sorted, so the row's
    // first delta is the gap between them.
    box_t              next_box;
    logic [CNT_W-1:0]  next_count;
    logic [PLEN_W-1:0] next_plen;
    logic [PLEN_W-1:0] held_plen;
    logic [PLEN_W-1:0] gap_plen;
    logic [PLEN_W-1:0] seg_min;

    always_comb begin
      next_box.min_x = (empty || in_box.min_x < box_q.min_x) ? in_box.min_x : box_q.min_x;
      next_box.min_y = (empty || in_box.min_y < box_q.min_y) ? in_box.min_y : box_q.min_y;
      next_box.min_z = (empty || in_box.min_z < box_q.min_z) ? in_box.min_z : box_q.min_z;
      next_box.max_x = (empty || in_box.max_x > box_q.max_x) ? in_box.max_x : box_q.max_x;
      next_box.max_y = (empty || in_box.max_y > box_q.max_y) ? in_box.max_y : box_q.max_y;
      next_box.max_z = (empty || in_box.max_z > box_q.max_z) ? in_box.max_z : box_q.max_z;
      next_count     = count_q + CNT_W'(in_count);

      held_plen = empty ? '1 : plen_q;
      gap_plen  = (hit && !empty) ? seg_row_delta : '1;
      seg_min   = (gap_plen < in_plen) ? gap_plen : in_plen;
      next_plen = (seg_min < held_plen) ? seg_min : held_plen;
    end

    assign snap_box[b]   = next_box;
    assign snap_count[b] = next_count;
    assign snap_plen[b]  = next_plen;

    logic load;
    logic bin_clk;

    assign load = hit || clear || rst;

    cell_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      box_q   <= next_box;
      count_q <= (rst || clear) ? '0 : next_count;
      plen_q  <= next_plen;
    end

  end

endmodule
