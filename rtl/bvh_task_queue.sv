// ----------------------------------------------------------------------
// bvh_task_queue.sv
// Binned-task stack and linear-task FIFO
// ----------------------------------------------------------------------

module bvh_task_queue
  import bvh_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // Pushes from the split
  input  logic       stk_push,
  input  task_t      stk_push_task,
  input  logic       fifo_push,
  input  task_t      fifo_push_task,

  // Root task from the ingest
  input  logic       root_stk_push,
  input  logic       root_fifo_push,
  input  task_t      root_task,

  // Stack top to the read scheduler
  output logic       stk_valid,
  output task_t      stk_task,
  input  logic       stk_ready,

  // FIFO head to the linear emitter
  output logic       fifo_valid,
  output task_t      fifo_task,
  input  logic       fifo_ready,

  // Reservations
  input  logic       rsv_take,
  input  logic       split_done,
  output logic       stk_space_ok,
  output logic       fifo_space_ok,

  // Memory test
  input  mbist_bus_t mbist_bus,
  output logic [1:0] mbist_fail
);

  localparam int DEPTH     = 128;
  localparam int STACK_MAX = MAX_RECORDS / (LEAF_MAX + 1);

  // ------------------------------------------------------------------
  // Push merge
  // ------------------------------------------------------------------

  logic  push_s;
  logic  push_f;
  task_t push_s_task;
  task_t push_f_task;

  assign push_s      = stk_push | root_stk_push;
  assign push_f      = fifo_push | root_fifo_push;
  assign push_s_task = root_stk_push ? root_task : stk_push_task;
  assign push_f_task = root_fifo_push ? root_task : fifo_push_task;

  // ------------------------------------------------------------------
  // Stack
  // ------------------------------------------------------------------
  // The top entry lives in a register and the macro holds the entries
  // below it. A pop starts a refill read of the entry below; a push
  // while that read is in flight takes the top and cancels the refill,
  // since the entry read is still in the macro at the restored depth.

  logic       top_valid;
  task_t      top_task;
  logic [7:0] stk_below;
  logic [7:0] stk_count;
  logic [7:0] stk_reserved;
  logic [2:0] stk_fill;

  logic       stk_pop;
  logic       stk_spill;
  logic       stk_refill;
  logic       stk_fill_back;

  assign stk_pop       = top_valid & stk_ready;
  assign stk_spill     = push_s & top_valid & ~stk_pop;
  assign stk_refill    = stk_pop & ~push_s & (stk_below != 8'd0);
  assign stk_fill_back = stk_fill[2] & ~push_s;

  // Refill reads in flight, in step with the collar's read register
  always_ff @(posedge clk) begin
    if (rst) begin
      stk_fill <= 3'd0;
    end else if (push_s) begin
      stk_fill <= 3'd0;
    end else begin
      stk_fill <= {stk_fill[1:0], stk_refill};
    end
  end

  // Macro pins, registered here and steered by the collar
  logic        stk_wen_q;
  logic [6:0]  stk_waddr_q;
  logic [63:0] stk_wdata_q;
  logic        stk_ren_q;
  logic [6:0]  stk_raddr_q;
  logic [63:0] stk_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      stk_wen_q <= 1'b0;
      stk_ren_q <= 1'b0;
    end else begin
      stk_wen_q <= stk_spill;
      stk_ren_q <= stk_refill;
    end
  end

  always_ff @(posedge clk) begin
    stk_waddr_q <= stk_below[6:0];
    stk_raddr_q <= 7'(stk_below - 8'd1);
    stk_wdata_q <= {24'd0, top_task};
  end

  // Top register and depth
  always_ff @(posedge clk) begin
    if (rst) begin
      top_valid <= 1'b0;
      stk_below <= 8'd0;
      stk_count <= 8'd0;
    end else begin
      if (push_s) begin
        top_valid <= 1'b1;
      end else if (stk_fill_back) begin
        top_valid <= 1'b1;
      end else if (stk_pop) begin
        top_valid <= 1'b0;
      end

      if (stk_spill) begin
        stk_below <= stk_below + 8'd1;
      end else if (push_s && (stk_fill != 3'd0)) begin
        stk_below <= stk_below + 8'd1;
      end else if (stk_refill) begin
        stk_below <= stk_below - 8'd1;
      end

      if (push_s && !stk_pop) begin
        stk_count <= stk_count + 8'd1;
      end else if (stk_pop && !push_s) begin
        stk_count <= stk_count - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_s) begin
      top_task <= push_s_task;
    end else if (stk_fill_back) begin
      top_task <= task_t'(stk_rdata[$bits(task_t)-1:0]);
    end
  end

  assign stk_valid = top_valid;
  assign stk_task  = top_task;

  logic        stk_ram_ren;
  logic [6:0]  stk_ram_raddr;
  logic        stk_ram_wen;
  logic [6:0]  stk_ram_waddr;
  logic [63:0] stk_ram_wdata;
  logic [63:0] stk_ram_rdata;

  sram_1r1w_128x64 u_stack_ram (
    .clk   (clk),
    .ren   (stk_ram_ren),
    .raddr (stk_ram_raddr),
    .wen   (stk_ram_wen),
    .waddr (stk_ram_waddr),
    .wdata (stk_ram_wdata),
    .rdata (stk_ram_rdata)
  );

  mbist_collar #(
    .TWO_PORT (1),
    .DEPTH    (DEPTH),
    .AW       (7),
    .W        (64)
  ) u_stack_collar (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bus        (mbist_bus),
    .func_ce    (1'b0),
    .func_we    (1'b0),
    .func_addr  (7'd0),
    .func_ren   (stk_ren_q),
    .func_raddr (stk_raddr_q),
    .func_wen   (stk_wen_q),
    .func_waddr (stk_waddr_q),
    .func_wdata (stk_wdata_q),
    .ram_ce     (),
    .ram_we     (),
    .ram_addr   (),
    .ram_ren    (stk_ram_ren),
    .ram_raddr  (stk_ram_raddr),
    .ram_wen    (stk_ram_wen),
    .ram_waddr  (stk_ram_waddr),
    .ram_wdata  (stk_ram_wdata),
    .ram_rdata  (stk_ram_rdata),
    .rdata      (stk_rdata),
    .fail       (mbist_fail[0])
  );

  // ------------------------------------------------------------------
  // FIFO
  // ------------------------------------------------------------------
  // The head entry lives in a register. A push goes straight to the head
  // only when the macro holds nothing and no read is in flight, so the
  // order is kept.

  logic       head_valid;
  task_t      head_task;
  logic [6:0] fifo_wptr;
  logic [6:0] fifo_rptr;
  logic [7:0] fifo_stored;
  logic [7:0] fifo_count;
  logic [7:0] fifo_reserved;
  logic [2:0] fifo_fill;

  logic       fifo_pop;
  logic       head_free;
  logic       fifo_bypass;
  logic       fifo_write;
  logic       fifo_read;

  assign fifo_pop    = head_valid & fifo_ready;
  assign head_free   = (~head_valid | fifo_pop) & (fifo_fill == 3'd0);
  assign fifo_bypass = push_f & head_free & (fifo_stored == 8'd0);
  assign fifo_write  = push_f & ~fifo_bypass;
  assign fifo_read   = head_free & (fifo_stored != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_fill <= 3'd0;
    end else begin
      fifo_fill <= {fifo_fill[1:0], fifo_read};
    end
  end

  logic        fifo_wen_q;
  logic [6:0]  fifo_waddr_q;
  logic [63:0] fifo_wdata_q;
  logic        fifo_ren_q;
  logic [6:0]  fifo_raddr_q;
  logic [63:0] fifo_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wen_q <= 1'b0;
      fifo_ren_q <= 1'b0;
    end else begin
      fifo_wen_q <= fifo_write;
      fifo_ren_q <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    fifo_waddr_q <= fifo_wptr;
    fifo_raddr_q <= fifo_rptr;
    fifo_wdata_q <= {24'd0, push_f_task};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      fifo_wptr   <= 7'd0;
      fifo_rptr   <= 7'd0;
      fifo_stored <= 8'd0;
      fifo_count  <= 8'd0;
    end else begin
      if (fifo_bypass || fifo_fill[2]) begin
        head_valid <= 1'b1;
      end else if (fifo_pop) begin
        head_valid <= 1'b0;
      end

      if (fifo_write) begin
        fifo_wptr <= fifo_wptr + 7'd1;
      end
      if (fifo_read) begin
        fifo_rptr <= fifo_rptr + 7'd1;
      end
      if (fifo_write && !fifo_read) begin
        fifo_stored <= fifo_stored + 8'd1;
      end else if (fifo_read && !fifo_write) begin
        fifo_stored <= fifo_stored - 8'd1;
      end

      if (push_f && !fifo_pop) begin
        fifo_count <= fifo_count + 8'd1;
      end else if (fifo_pop && !push_f) begin
        fifo_count <= fifo_count - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_bypass) begin
      head_task <= push_f_task;
    end else if (fifo_fill[2]) begin
      head_task <= task_t'(fifo_rdata[$bits(task_t)-1:0]);
    end
  end

  assign fifo_valid = head_valid;
  assign fifo_task  = head_task;

  logic        fifo_ram_ren;
  logic [6:0]  fifo_ram_raddr;
  logic        fifo_ram_wen;
  logic [6:0]  fifo_ram_waddr;
  logic [63:0] fifo_ram_wdata;
  logic [63:0] fifo_ram_rdata;

  sram_1r1w_128x64 u_fifo_ram (
    .clk   (clk),
    .ren   (fifo_ram_ren),
    .raddr (fifo_ram_raddr),
    .wen   (fifo_ram_wen),
    .waddr (fifo_ram_waddr),
    .wdata (fifo_ram_wdata),
    .rdata (fifo_ram_rdata)
  );

  mbist_collar #(
    .TWO_PORT (1),
    .DEPTH    (DEPTH),
    .AW       (7),
    .W        (64)
  ) u_fifo_collar (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bus        (mbist_bus),
    .func_ce    (1'b0),
    .func_we    (1'b0),
    .func_addr  (7'd0),
    .func_ren   (fifo_ren_q),
    .func_raddr (fifo_raddr_q),
    .func_wen   (fifo_wen_q),
    .func_waddr (fifo_waddr_q),
    .func_wdata (fifo_wdata_q),
    .ram_ce     (),
    .ram_we     (),
    .ram_addr   (),
    .ram_ren    (fifo_ram_ren),
    .ram_raddr  (fifo_ram_raddr),
    .ram_wen    (fifo_ram_wen),
    .ram_waddr  (fifo_ram_waddr),
    .ram_wdata  (fifo_ram_wdata),
    .ram_rdata  (fifo_ram_rdata),
    .rdata      (fifo_rdata),
    .fail       (mbist_fail[1])
  );

  // ------------------------------------------------------------------
  // Reservations
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      stk_reserved  <= 8'd0;
      fifo_reserved <= 8'd0;
    end else begin
      if (rsv_take && !split_done) begin
        stk_reserved  <= stk_reserved + 8'd2;
        fifo_reserved <= fifo_reserved + 8'd2;
      end else if (split_done && !rsv_take) begin
        stk_reserved  <= stk_reserved - 8'd2;
        fifo_reserved <= fifo_reserved - 8'd2;
      end
    end
  end

  // Free minus reserved of at least two, registered
  logic [8:0] stk_margin;
  logic [8:0] fifo_margin;

  assign stk_margin  = 9'(DEPTH) - {1'b0, stk_count} - {1'b0, stk_reserved};
  assign fifo_margin = 9'(DEPTH) - {1'b0, fifo_count} - {1'b0, fifo_reserved};

  always_ff @(posedge clk) begin
    if (rst) begin
      stk_space_ok  <= 1'b0;
      fifo_space_ok <= 1'b0;
    end else begin
      stk_space_ok  <= ~stk_margin[8] & (stk_margin >= 9'd2) & ~rsv_take;
      fifo_space_ok <= ~fifo_margin[8] & (fifo_margin >= 9'd2) & ~rsv_take;
    end
  end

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
      assert (!(stk_push && root_stk_push)) else $error("stack push from split and ingest together");
      assert (!(fifo_push && root_fifo_push)) else $error("FIFO push from split and ingest together");
      assert (stk_count <= 8'(STACK_MAX)) else $error("stack holds %0d tasks", stk_count);
      assert (fifo_count <= 8'(DEPTH)) else $error("FIFO overflow");
      assert (!(split_done && stk_reserved == 8'd0 && !rsv_take)) else $error("reservation released twice");
    end
  end

endmodule
