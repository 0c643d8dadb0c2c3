// ----------------------------------------------------------------------
// bvh_regs.sv
// Register port, job control and memory test control
// ----------------------------------------------------------------------

module bvh_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Memory test port
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  // Job control
  output logic        job_start,
  output logic [11:0] job_n,
  output logic        job_busy,
  input  logic        first_beat,
  input  logic        key_error,
  input  logic        node_sent,
  input  logic        job_done,
  input  logic        lat_valid,
  input  logic [7:0]  lat_cycles,

  // Memory test control
  output logic        mbist_run,
  output logic        mbist_busy,
  input  logic        bank_done,
  input  logic        bank_fail,
  input  logic [4:0]  bank_fail_macro,
  input  logic [7:0]  bank_fail_addr,
  input  logic        queue_done,
  input  logic        queue_fail,
  input  logic [4:0]  queue_fail_macro,
  input  logic [7:0]  queue_fail_addr
);

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_JOB_COUNT  = 8'h0C;
  localparam logic [7:0] ADDR_JOB_CYCLES = 8'h10;
  localparam logic [7:0] ADDR_SPLIT_MAX  = 8'h14;
  localparam logic [7:0] ADDR_NODE_COUNT = 8'h18;
  localparam logic [7:0] ADDR_MBIST      = 8'h1C;

  localparam logic [31:0] ID_VALUE = 32'h4B42_0100 | 32'(LANES);

  localparam logic [11:0] MAX_COUNT = 12'd2048;

  // ------------------------------------------------------------------
  // Port input registers
  // ------------------------------------------------------------------
  // No register takes more than bits 11:0 of a write.

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [11:0] wdata_q;
  logic        mbist_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q         <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      req_q         <= reg_req;
      mbist_start_q <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata[11:0];
  end

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------
  // Armed again only once reg_req is sampled low, so that a request still
  // high after its acknowledge is not served twice.

  logic armed;
  logic access;
  logic write_access;

  assign access       = armed & req_q;
  assign write_access = access & write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end else if (access) begin
      armed <= 1'b0;
    end else if (!req_q) begin
      armed <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Register writes
  // ------------------------------------------------------------------

  logic        write_ctrl;
  logic        write_status;
  logic        write_count;
  logic        start_request;
  logic        start_accept;
  logic        count_bad;
  logic [11:0] job_count;

  logic        job_done_flag;
  logic        err_count;
  logic        err_busy;
  logic        err_order;

  assign write_ctrl    = write_access && (addr_q == ADDR_CTRL);
  assign write_status  = write_access && (addr_q == ADDR_STATUS);
  assign write_count   = write_access && (addr_q == ADDR_JOB_COUNT);
  assign start_request = write_ctrl & wdata_q[0];
  assign count_bad     = (job_count == 12'd0) || (job_count > MAX_COUNT);
  assign start_accept  = start_request & ~job_busy & ~mbist_busy & ~count_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count <= 12'd0;
    end else if (write_count) begin
      job_count <= wdata_q[11:0];
    end
  end

  // ------------------------------------------------------------------
  // Job state
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      job_start     <= 1'b0;
      job_n         <= 12'd0;
      job_busy      <= 1'b0;
      job_done_flag <= 1'b0;
    end else begin
      job_start <= start_accept;
      if (start_accept) begin
        job_n         <= job_count;
        job_busy      <= 1'b1;
        job_done_flag <= 1'b0;
      end else if (job_done) begin
        job_busy      <= 1'b0;
        job_done_flag <= 1'b1;
      end
    end
  end

  // Error flags: a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      err_count <= 1'b0;
      err_busy  <= 1'b0;
      err_order <= 1'b0;
    end else begin
      if (start_request && !job_busy && !mbist_busy && count_bad) begin
        err_count <= 1'b1;
      end else if (write_status && wdata_q[4]) begin
        err_count <= 1'b0;
      end

      if (start_request && (job_busy || mbist_busy)) begin
        err_busy <= 1'b1;
      end else if (write_status && wdata_q[5]) begin
        err_busy <= 1'b0;
      end

      if (key_error) begin
        err_order <= 1'b1;
      end else if (write_status && wdata_q[6]) begin
        err_order <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Job counters
  // ------------------------------------------------------------------

  logic        counting;
  logic [15:0] job_cycles;
  logic [7:0]  split_max;
  logic [11:0] node_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      counting   <= 1'b0;
      job_cycles <= 16'd0;
    end else if (start_accept) begin
      counting   <= 1'b0;
      job_cycles <= 16'd0;
    end else if (first_beat && job_busy) begin
      counting   <= ~job_done;
      job_cycles <= 16'd1;
    end else if (counting) begin
      if (job_cycles != 16'hFFFF) begin
        job_cycles <= job_cycles + 16'd1;
      end
      if (job_done) begin
        counting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      split_max  <= 8'd0;
      node_count <= 12'd0;
    end else if (start_accept) begin
      split_max  <= 8'd0;
      node_count <= 12'd0;
    end else begin
      if (lat_valid && (lat_cycles > split_max)) begin
        split_max <= lat_cycles;
      end
      if (node_sent) begin
        node_count <= node_count + 12'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Memory test control
  // ------------------------------------------------------------------

  logic       test_armed;
  logic       test_take;
  logic       test_pending;
  logic       test_running;
  logic       job_next;
  logic       test_launch;
  logic       test_end;
  logic       fault_seen;
  logic       fault_now;
  logic [4:0] fault_macro;
  logic [7:0] fault_addr;
  logic       test_done;
  logic       test_fail;

  // A START accepted in the same cycle as a test request wins, and the
  // test waits for that job like one requested during it.
  assign job_next    = (job_busy & ~job_done) | start_accept;
  assign test_take   = test_armed & mbist_start_q & ~mbist_busy;
  assign test_launch = (test_take | test_pending) & ~job_next;

  // The controllers still show the last test's result in the cycle of mbist_run
  assign test_end  = test_running & ~mbist_run & bank_done & queue_done;
  assign fault_now = test_running & ~mbist_run & (bank_fail | queue_fail);

  always_ff @(posedge clk) begin
    if (rst) begin
      test_armed <= 1'b1;
    end else if (test_take) begin
      test_armed <= 1'b0;
    end else if (!mbist_start_q) begin
      test_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      test_pending <= 1'b0;
      test_running <= 1'b0;
      mbist_run    <= 1'b0;
      test_done    <= 1'b0;
      test_fail    <= 1'b0;
    end else begin
      mbist_run <= test_launch;
      if (test_launch) begin
        test_pending <= 1'b0;
        test_running <= 1'b1;
        test_done    <= 1'b0;
        test_fail    <= 1'b0;
      end else begin
        if (test_take) begin
          test_pending <= 1'b1;
        end
        if (test_end) begin
          test_running <= 1'b0;
          test_done    <= 1'b1;
          test_fail    <= fault_seen | fault_now;
        end
      end
    end
  end

  assign mbist_busy = test_pending | test_running;

  // First fault of both controllers; the record banks hold the lower numbers
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_seen  <= 1'b0;
      fault_macro <= 5'd0;
      fault_addr  <= 8'd0;
    end else if (test_launch) begin
      fault_seen  <= 1'b0;
      fault_macro <= 5'd0;
      fault_addr  <= 8'd0;
    end else if (fault_now && !fault_seen) begin
      fault_seen <= 1'b1;
      if (bank_fail) begin
        fault_macro <= bank_fail_macro;
        fault_addr  <= bank_fail_addr;
      end else begin
        fault_macro <= queue_fail_macro;
        fault_addr  <= queue_fail_addr;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read data and acknowledge
  // ------------------------------------------------------------------

  logic [17:0] status_value;
  logic [17:0] read_value;
  logic        ack_q;
  logic [17:0] rdata_q;
  logic        id_q;

  always_comb begin
    status_value     = 18'd0;
    status_value[0]  = job_busy;
    status_value[1]  = job_done_flag;
    status_value[4]  = err_count;
    status_value[5]  = err_busy;
    status_value[6]  = err_order;
    status_value[8]  = mbist_busy;
    status_value[9]  = test_done;
    status_value[10] = test_fail;
  end

  always_comb begin
    case (addr_q)
      ADDR_ID:         read_value = ID_VALUE[17:0];
      ADDR_STATUS:     read_value = status_value;
      ADDR_JOB_COUNT:  read_value = {6'd0, job_count};
      ADDR_JOB_CYCLES: read_value = {2'd0, job_cycles};
      ADDR_SPLIT_MAX:  read_value = {10'd0, split_max};
      ADDR_NODE_COUNT: read_value = {6'd0, node_count};
      ADDR_MBIST:      read_value = {test_done, test_fail, 3'd0, fault_macro, fault_addr};
      default:         read_value = 18'd0;
    endcase
  end

  // Only ID has bits above 17, so they need no register of their own
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q   <= 1'b0;
      rdata_q <= 18'd0;
      id_q    <= 1'b0;
    end else begin
      ack_q   <= access;
      rdata_q <= (access && !write_q) ? read_value : 18'd0;
      id_q    <= access && !write_q && (addr_q == ADDR_ID);
    end
  end

  // ------------------------------------------------------------------
  // Port outputs
  // ------------------------------------------------------------------
  // Gated with rst so that the ports are low one edge after rst_n is
  // sampled low, before the registers themselves clear.

  assign reg_ack    = ack_q & ~port_rst;
  assign reg_rdata  = {ID_VALUE[31:18] & {14{id_q}}, rdata_q} & {32{~port_rst}};
  assign mbist_done = test_done & ~port_rst;
  assign mbist_fail = test_fail & ~port_rst;

endmodule
