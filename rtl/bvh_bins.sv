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
  input  task_t                               seg_task,
  input  logic [LANES-1:0]                    seg_valid,
  input  logic [LANES-1:0]                    seg_head,
  input  logic [LANES-1:0][3:0]               seg_bin,
  input  logic [LANES-1:0][3:0]               seg_count,
  input  box_t [LANES-1:0]                    seg_box,
  input  logic [LANES-1:0][KEY_W-1:0]         seg_key,
  input  logic [LANES-1:0][PRIM_W-1:0]        seg_prim,

  // Next state, taken by the split as its snapshot
  output logic                                snap_take,
  output task_t                               snap_task,
  output box_t [NUM_BINS-1:0]                 snap_box,
  output logic [NUM_BINS-1:0][CNT_W-1:0]      snap_count,
  output logic [NUM_BINS-1:0][KEY_W-1:0]      snap_first_key,
  output logic [NUM_BINS-1:0][KEY_W-1:0]      snap_last_key,
  output logic [NUM_BINS-1:0][PRIM_W-1:0]     snap_first_prim,
  output logic [NUM_BINS-1:0][PRIM_W-1:0]     snap_last_prim
);

  logic clear;

  assign clear     = seg_row_valid && (seg_last || seg_discard);
  assign snap_take = seg_row_valid && seg_last && !seg_discard;
  assign snap_task = seg_task;

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_bin

    box_t              box_q;
    logic [CNT_W-1:0]  count_q;
    logic [KEY_W-1:0]  first_key_q;
    logic [KEY_W-1:0]  last_key_q;
    logic [PRIM_W-1:0] first_prim_q;
    logic [PRIM_W-1:0] last_prim_q;

    // Segment select
    logic [LANES-1:0]  tail_hit;
    logic [LANES-1:0]  head_hit;
    logic              hit;
    logic [35:0]       in_min_inverted;
    logic [35:0]       in_max;
    logic [3:0]        in_count;
    logic [KEY_W-1:0]  in_first_key;
    logic [KEY_W-1:0]  in_last_key;
    logic [PRIM_W-1:0] in_first_prim;
    logic [PRIM_W-1:0] in_last_prim;
    box_t              in_box;

    // The minima are selected inverted, so that a bin without a segment
    // sees the empty box and keeps its own box without another mux.
    always_comb begin
      in_min_inverted = '0;
      in_max          = '0;
      in_count        = '0;
      in_first_key    = '0;
      in_last_key     = '0;
      in_first_prim   = '0;
      in_last_prim    = '0;
      for (int i = 0; i < LANES; i++) begin
        tail_hit[i] = seg_valid[i] && (seg_bin[i] == 4'(b));
        head_hit[i] = seg_head[i] && (seg_bin[i] == 4'(b));
        if (tail_hit[i]) begin
          in_min_inverted = in_min_inverted | ~seg_box[i][35:0];
          in_max          = in_max | seg_box[i][71:36];
          in_count        = in_count | seg_count[i];
          in_last_key     = in_last_key | seg_key[i];
          in_last_prim    = in_last_prim | seg_prim[i];
        end
        if (head_hit[i]) begin
          in_first_key  = in_first_key | seg_key[i];
          in_first_prim = in_first_prim | seg_prim[i];
        end
      end
      hit    = |tail_hit;
      in_box = {in_max, ~in_min_inverted};
    end

    // Accumulate
    box_t              next_box;
    logic [CNT_W-1:0]  next_count;
    logic [KEY_W-1:0]  next_first_key;
    logic [KEY_W-1:0]  next_last_key;
    logic [PRIM_W-1:0] next_first_prim;
    logic [PRIM_W-1:0] next_last_prim;

    always_comb begin
      next_box        = box_union(box_q, in_box);
      next_count      = count_q + CNT_W'(in_count);
      next_first_key  = (hit && count_q == '0) ? in_first_key : first_key_q;
      next_first_prim = (hit && count_q == '0) ? in_first_prim : first_prim_q;
      next_last_key   = hit ? in_last_key : last_key_q;
      next_last_prim  = hit ? in_last_prim : last_prim_q;
    end

    assign snap_box[b]        = next_box;
    assign snap_count[b]      = next_count;
    assign snap_first_key[b]  = next_first_key;
    assign snap_last_key[b]   = next_last_key;
    assign snap_first_prim[b] = next_first_prim;
    assign snap_last_prim[b]  = next_last_prim;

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
      box_q        <= (rst || clear) ? BOX_EMPTY : next_box;
      count_q      <= (rst || clear) ? '0 : next_count;
      first_key_q  <= next_first_key;
      last_key_q   <= next_last_key;
      first_prim_q <= next_first_prim;
      last_prim_q  <= next_last_prim;
    end

  end

endmodule
