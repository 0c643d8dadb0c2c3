// ----------------------------------------------------------------------
// bvh_ingest.sv
// Input slice, key clamp, bank writes and root task
// ----------------------------------------------------------------------

module bvh_ingest
  import bvh_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          port_rst,
  input  logic          scan_en,

  // Input port
  input  logic [255:0]  in_data,
  input  logic          in_valid,
  output logic          in_ready,

  // Job
  input  logic          job_start,
  input  logic [11:0]   job_n,
  output logic          first_beat,
  output logic          key_error,

  // Write bus to the banks
  output logic [7:0]    wr_en,
  output logic [7:0]    wr_row,
  output logic [255:0]  wr_data,

  // Root bins through the merge tree, task with plen 0
  output logic          ing_valid,
  output record_t [1:0] ing_rec,
  output logic [1:0]    ing_lane_valid,
  output logic [10:0]   ing_base,
  output logic          ing_last,
  output logic          ing_discard,
  output task_t         ing_task,

  // Root task
  output logic          root_stk_push,
  output logic          root_fifo_push,
  output task_t         root_task,
  output logic          rsv_take,
  output logic          lat_start
);

  localparam logic [PLEN_W-1:0] PLEN_EQUAL = PLEN_W'(KEY_W);

  // ------------------------------------------------------------------
  // Job
  // ------------------------------------------------------------------

  logic [11:0] count;
  logic        binned;

  always_ff @(posedge clk) begin
    if (rst) begin
      count  <= 12'd0;
      binned <= 1'b0;
    end else if (job_start) begin
      count  <= job_n;
      binned <= (job_n > 12'(LEAF_MAX));
    end
  end

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------
  // Nothing behind the input register stalls, so one register with a
  // registered ready is enough.

  logic         ready_q;
  logic         accept;
  logic [10:0]  beats_left;
  logic         one_left;
  logic         first_pending;
  logic [9:0]   accept_index;

  logic         beat_valid;
  logic         beat_last;
  logic [9:0]   beat_index;
  logic [255:0] beat;
  logic         beat_gclk;

  assign in_ready   = ready_q & ~port_rst;
  assign accept     = in_valid & in_ready;
  assign first_beat = accept & first_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q       <= 1'b0;
      beats_left    <= 11'd0;
      one_left      <= 1'b0;
      first_pending <= 1'b0;
      accept_index  <= 10'd0;
      beat_valid    <= 1'b0;
      beat_last     <= 1'b0;
    end else begin
      if (job_start) begin
        ready_q       <= 1'b1;
        beats_left    <= job_n[11:1] + 11'(job_n[0]);
        one_left      <= (job_n <= 12'd2);
        first_pending <= 1'b1;
        accept_index  <= 10'd0;
      end else if (accept) begin
        ready_q       <= ~one_left;
        beats_left    <= beats_left - 11'd1;
        one_left      <= (beats_left == 11'd2);
        first_pending <= 1'b0;
        accept_index  <= accept_index + 10'd1;
      end
      beat_valid <= accept;
      beat_last  <= accept & one_left;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_index <= accept_index;
    end
  end

  cell_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (accept | rst),
    .test_en (scan_en),
    .gclk    (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    beat <= in_data;
  end

  // ------------------------------------------------------------------
  // Order check and clamp
  // ------------------------------------------------------------------
  // The kept key is the maximum of the key and every key before it. The
  // three compares run side by side to keep the loop through prev_key
  // short.

  record_t           raw0;
  record_t           raw1;
  logic              odd_valid;
  logic [KEY_W-1:0]  prev_key;
  logic              have_prev;

  logic              low0;
  logic              low1;
  logic              low1_prev;
  logic              low1_even;
  logic [KEY_W-1:0]  key0;
  logic [KEY_W-1:0]  key1;
  logic [PLEN_W-1:0] plen_prev_even;
  logic [PLEN_W-1:0] plen_even_odd;
  logic [PLEN_W-1:0] plen_prev_odd;
  logic [PLEN_W-1:0] delta0;
  logic [PLEN_W-1:0] delta1;
  record_t           rec0;
  record_t           rec1;

  assign raw0      = record_t'(beat[127:0]);
  assign raw1      = record_t'(beat[255:128]);
  assign odd_valid = ~(beat_last & count[0]);

  assign low0      = have_prev & (raw0.key < prev_key);
  assign low1_prev = raw1.key < prev_key;
  assign low1_even = raw1.key < raw0.key;
  assign low1      = low0 ? low1_prev : low1_even;
  assign key0      = low0 ? prev_key : raw0.key;
  assign key1      = low1 ? key0 : raw1.key;

  // Deltas from the raw keys, chosen by the compares
  assign plen_prev_even = prefix_len(prev_key, raw0.key);
  assign plen_even_odd  = prefix_len(raw0.key, raw1.key);
  assign plen_prev_odd  = prefix_len(prev_key, raw1.key);

  assign delta0 = !have_prev ? '0 :
                  low0       ? PLEN_EQUAL : plen_prev_even;
  assign delta1 = low1 ? PLEN_EQUAL :
                  low0 ? plen_prev_odd : plen_even_odd;

  always_comb begin
    rec0       = raw0;
    rec0.key   = key0;
    rec0.delta = {1'b0, delta0};
    rec1       = raw1;
    rec1.key   = key1;
    rec1.delta = {1'b0, delta1};
  end

  logic [KEY_W-1:0] first_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_key  <= '0;
      have_prev <= 1'b0;
      first_key <= '0;
      key_error <= 1'b0;
    end else begin
      if (job_start) begin
        have_prev <= 1'b0;
      end else if (beat_valid) begin
        have_prev <= 1'b1;
        prev_key  <= odd_valid ? key1 : key0;
        if (!have_prev) begin
          first_key <= key0;
        end
      end
      key_error <= beat_valid & (low0 | (odd_valid & low1));
    end
  end

  // ------------------------------------------------------------------
  // Write bus, first stage
  // ------------------------------------------------------------------

  logic [7:0]   wr1_en;
  logic [7:0]   wr1_row;
  logic [255:0] wr1_data;
  logic         wr1_valid;
  logic         wr1_odd;
  logic         wr1_last;
  logic [10:0]  wr1_base;
  logic         wr1_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr1_en    <= 8'd0;
      wr1_valid <= 1'b0;
      wr1_last  <= 1'b0;
    end else begin
      wr1_en    <= beat_valid ? ({6'd0, odd_valid, 1'b1} << {beat_index[1:0], 1'b0}) : 8'd0;
      wr1_valid <= beat_valid;
      wr1_last  <= beat_valid & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      wr1_row  <= beat_index[9:2];
      wr1_odd  <= odd_valid;
      wr1_base <= {beat_index, 1'b0};
    end
  end

  cell_clock_gate u_wr1_gate (
    .clk     (clk),
    .en      (beat_valid | rst),
    .test_en (scan_en),
    .gclk    (wr1_gclk)
  );

  always_ff @(posedge wr1_gclk) begin
    wr1_data <= {rec1, rec0};
  end

  // ------------------------------------------------------------------
  // Root decision
  // ------------------------------------------------------------------
  // The root acts four cycles after the last bank write leaves, so that
  // the write has reached its macro before any read of the row.

  logic [2:0]        root_timer;
  logic              root_act;
  logic [PLEN_W-1:0] root_plen;
  logic              root_split;
  task_t             root;

  assign root_act   = (root_timer == 3'd1);
  assign root_split = first_key[KEY_W-1] ^ prev_key[KEY_W-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      root_timer <= 3'd0;
    end else if (wr1_last) begin
      root_timer <= 3'd4;
    end else if (root_timer != 3'd0) begin
      root_timer <= root_timer - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    root_plen <= prefix_len(first_key, prev_key);
  end

  always_comb begin
    ing_task       = '0;
    ing_task.count = count;
    root           = ing_task;
    root.plen      = root_plen;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_stk_push  <= 1'b0;
      root_fifo_push <= 1'b0;
      rsv_take       <= 1'b0;
      lat_start      <= 1'b0;
    end else begin
      root_fifo_push <= root_act & ~binned;
      root_stk_push  <= root_act & binned & ~root_split;
      rsv_take       <= root_act & binned & root_split;
      lat_start      <= root_act & binned & root_split;
    end
  end

  always_ff @(posedge clk) begin
    if (root_act) begin
      root_task <= root;
    end
  end

  // ------------------------------------------------------------------
  // Write bus, second stage and bin feed
  // ------------------------------------------------------------------
  // The bin feed shares the second write stage, which sits beside the
  // merge tree. An end marker carries no records.

  logic wr2_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en          <= 8'd0;
      ing_valid      <= 1'b0;
      ing_lane_valid <= 2'd0;
      ing_last       <= 1'b0;
      ing_discard    <= 1'b0;
    end else begin
      wr_en          <= wr1_en;
      ing_valid      <= (wr1_valid | root_act) & binned;
      ing_lane_valid <= (wr1_valid & binned) ? {wr1_odd, 1'b1} : 2'd0;
      ing_last       <= root_act & binned & root_split;
      ing_discard    <= root_act & binned & ~root_split;
    end
  end

  always_ff @(posedge clk) begin
    if (wr1_valid) begin
      wr_row   <= wr1_row;
      ing_base <= wr1_base;
    end
  end

  cell_clock_gate u_wr2_gate (
    .clk     (clk),
    .en      (wr1_valid | rst),
    .test_en (scan_en),
    .gclk    (wr2_gclk)
  );

  always_ff @(posedge wr2_gclk) begin
    wr_data <= wr1_data;
  end

  assign ing_rec = wr_data;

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
      assert (!(job_start && ready_q)) else $error("job started while the ingest is armed");
      assert (!(wr1_last && root_timer != 3'd0)) else $error("second root decision in one job");
    end
  end

endmodule
