// ----------------------------------------------------------------------
// bvh_node_asm.sv
// Node arbitration, staging FIFO and output slice
// ----------------------------------------------------------------------

module bvh_node_asm
  import bvh_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  // Job
  input  logic         job_start,
  input  logic [11:0]  job_n,

  // Split node, always accepted under its reservation
  input  logic         split_valid,
  input  node_t        split_node,

  // Emitter node
  input  logic         emit_valid,
  input  node_t        emit_node,
  output logic         emit_ready,

  // Reservations, one per binned task
  input  logic         rsv_take,
  output logic         stg_space_ok,

  // Output port
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready,

  // Status
  output logic         node_sent,
  output logic         job_done,

  // Memory test
  input  mbist_bus_t   mbist_bus,
  output logic [3:0]   mbist_fail
);

  localparam int DEPTH  = 64;
  localparam int BEAT_W = $bits(node_t) + 1;

  // ------------------------------------------------------------------
  // Occupancy and reservations
  // ------------------------------------------------------------------

  logic [6:0] stored;
  logic [6:0] reserved;
  logic       room_q;

  logic       write;
  logic       commit;
  logic [6:0] stored_next;
  logic [6:0] reserved_next;
  logic [7:0] margin_next;

  assign write = split_valid | (emit_valid & emit_ready);

  always_comb begin
    stored_next = stored;
    if (write && !commit) begin
      stored_next = stored + 7'd1;
    end else if (commit && !write) begin
      stored_next = stored - 7'd1;
    end

    // The split's node uses up its own reservation, which is released
    // when the node is written rather than at split_done, since the split
    // sends its node after its child tasks.
    reserved_next = reserved;
    if (rsv_take && !split_valid) begin
      reserved_next = reserved + 7'd1;
    end else if (split_valid && !rsv_take) begin
      reserved_next = reserved - 7'd1;
    end

    margin_next = 8'(DEPTH) - {1'b0, stored_next} - {1'b0, reserved_next};
  end

  // The emitter leaves one entry more than a reservation needs, so a
  // reservation and an emitter write in the same cycle both fit.
  always_ff @(posedge clk) begin
    if (rst) begin
      stored       <= 7'd0;
      reserved     <= 7'd0;
      room_q       <= 1'b0;
      stg_space_ok <= 1'b0;
    end else begin
      stored       <= stored_next;
      reserved     <= reserved_next;
      room_q       <= ~margin_next[7] & (margin_next >= 8'd2);
      stg_space_ok <= ~margin_next[7] & (margin_next >= 8'd1);
    end
  end

  assign emit_ready = ~split_valid & room_q;

  // ------------------------------------------------------------------
  // Last-node flag
  // ------------------------------------------------------------------

  logic [11:0] remaining;
  logic        last;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 12'd0;
    end else if (job_start) begin
      remaining <= (job_n > 12'd2) ? job_n - 12'd1 : 12'd1;
    end else if (write && remaining != 12'd0) begin
      remaining <= remaining - 12'd1;
    end
  end

  assign last = (remaining == 12'd1);

  // ------------------------------------------------------------------
  // Write pins
  // ------------------------------------------------------------------

  logic              wen_q;
  logic [5:0]        waddr_q;
  logic [5:0]        write_ptr;
  logic [BEAT_W-1:0] wdata_q;
  logic              wdata_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wen_q     <= 1'b0;
      write_ptr <= 6'd0;
    end else begin
      wen_q <= write;
      if (write) begin
        write_ptr <= write_ptr + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    waddr_q <= write_ptr;
  end

  cell_clock_gate u_wdata_gate (
    .clk     (clk),
    .en      (write | rst),
    .test_en (scan_en),
    .gclk    (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    wdata_q <= {last, split_valid ? split_node : emit_node};
  end

  // ------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------
  // Reads are issued ahead of the output slice. A read that lands while
  // the slice is full is dropped, and every read after it is issued
  // again from the oldest entry not yet taken.

  logic       ren_q;
  logic [5:0] raddr_q;
  logic [5:0] issue_ptr;
  logic [5:0] commit_ptr;
  logic [1:0] inflight;
  logic [2:0] read_pipe;

  logic       issue;
  logic       arrive;
  logic       take;
  logic       drop;
  logic       skid_valid;

  assign arrive = read_pipe[2];
  assign take   = arrive & ~skid_valid;
  assign drop   = arrive & skid_valid;
  assign commit = take;
  assign issue  = (stored > {5'd0, inflight}) & ~skid_valid & ~drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      ren_q      <= 1'b0;
      issue_ptr  <= 6'd0;
      commit_ptr <= 6'd0;
      inflight   <= 2'd0;
      read_pipe  <= 3'd0;
    end else begin
      ren_q <= issue;
      if (drop) begin
        issue_ptr <= commit_ptr;
        inflight  <= 2'd0;
        read_pipe <= 3'd0;
      end else begin
        if (issue) begin
          issue_ptr <= issue_ptr + 6'd1;
        end
        inflight  <= inflight + 2'(issue) - 2'(arrive);
        read_pipe <= {read_pipe[1:0], issue};
      end
      if (take) begin
        commit_ptr <= commit_ptr + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    raddr_q <= issue_ptr;
  end

  // ------------------------------------------------------------------
  // Staging macros, node bits 63:0 to 255:192
  // ------------------------------------------------------------------

  logic [255:0] wbeat;
  logic [255:0] rbeat;

  assign wbeat = {{(256 - BEAT_W){1'b0}}, wdata_q};

  for (genvar m = 0; m < 4; m++) begin : g_slice

    logic        ram_ren;
    logic [5:0]  ram_raddr;
    logic        ram_wen;
    logic [5:0]  ram_waddr;
    logic [63:0] ram_wdata;
    logic [63:0] ram_rdata;

    sram_1r1w_64x64 u_ram (
      .clk   (clk),
      .ren   (ram_ren),
      .raddr (ram_raddr),
      .wen   (ram_wen),
      .waddr (ram_waddr),
      .wdata (ram_wdata),
      .rdata (ram_rdata)
    );

    mbist_collar #(
      .TWO_PORT (1),
      .DEPTH    (DEPTH),
      .AW       (6),
      .W        (64)
    ) u_collar (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .bus        (mbist_bus),
      .func_ce    (1'b0),
      .func_we    (1'b0),
      .func_addr  (6'd0),
      .func_ren   (ren_q),
      .func_raddr (raddr_q),
      .func_wen   (wen_q),
      .func_waddr (waddr_q),
      .func_wdata (wbeat[64*m +: 64]),
      .ram_ce     (),
      .ram_we     (),
      .ram_addr   (),
      .ram_ren    (ram_ren),
      .ram_raddr  (ram_raddr),
      .ram_wen    (ram_wen),
      .ram_waddr  (ram_waddr),
      .ram_wdata  (ram_wdata),
      .ram_rdata  (ram_rdata),
      .rdata      (rbeat[64*m +: 64]),
      .fail       (mbist_fail[m])
    );

  end

  // ------------------------------------------------------------------
  // Output slice
  // ------------------------------------------------------------------

  logic              out_valid_q;
  logic [BEAT_W-1:0] out_q;
  logic [BEAT_W-1:0] skid_q;
  logic              out_free;
  logic              load_out;
  logic              load_skid;
  logic              out_gclk;
  logic              skid_gclk;

  assign out_free  = ~out_valid_q | out_ready;
  assign load_out  = skid_valid ? out_ready : take & out_free;
  assign load_skid = take & ~out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (out_ready) begin
          skid_valid <= 1'b0;
        end
      end else if (take) begin
        if (out_free) begin
          out_valid_q <= 1'b1;
        end else begin
          skid_valid <= 1'b1;
        end
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  cell_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load_out | rst),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  cell_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (load_skid | rst),
    .test_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_q <= skid_valid ? skid_q : rbeat[BEAT_W-1:0];
  end

  always_ff @(posedge skid_gclk) begin
    skid_q <= rbeat[BEAT_W-1:0];
  end

  assign out_valid = out_valid_q & ~port_rst;
  assign out_data  = {{(256 - BEAT_W){1'b0}}, out_q};
  assign node_sent = out_valid & out_ready;
  assign job_done  = node_sent & out_q[BEAT_W-1];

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
      assert (!(write && stored == 7'(DEPTH) && !commit)) else $error("staging overflow");
      assert (!(split_valid && reserved == 7'd0 && !rsv_take)) else $error("split node without a reservation");
    end
  end

endmodule
