// ============================================================================
// rsp_apb_bridge.sv    APB3 slave crossing from pclk to clk
// ============================================================================

module rsp_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_mode,
  input  logic        apb_psel,
  // The request starts in the setup phase and pready can only rise in the
  // access phase after it, so penable carries nothing the bridge needs.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        clk,
  // The core reset is also sampled as data, to make it visible in pclk
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        irq_level,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  logic        preset_sync_n;
  logic        request_q;
  logic        ack_pclk;
  logic        core_ready_pclk;
  logic        request_clk;
  logic        ack_q;
  logic        err_hold_q;
  logic [31:0] rdata_hold_q;

  // ==========================================================================
  // pclk side
  // ==========================================================================

  /* verilator lint_off PINCONNECTEMPTY */
  rsp_reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_reset_sync_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .mem_enable (),
    .rst_sync_n (preset_sync_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  rsp_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk   (pclk),
    .rst_n (preset_sync_n),
    .d     (ack_q),
    .q     (ack_pclk)
  );

  rsp_sync #(
    .WIDTH (1)
  ) u_sync_core_ready (
    .clk   (pclk),
    .rst_n (preset_sync_n),
    .d     (rst_n),
    .q     (core_ready_pclk)
  );

  rsp_sync #(
    .WIDTH (1)
  ) u_sync_irq (
    .clk   (pclk),
    .rst_n (preset_sync_n),
    .d     (irq_level),
    .q     (irq)
  );

  // The acknowledge and core-ready synchronizers restart from 0 after
  // presetn, so no access starts until both have been refilled. With the
  // minimum presetn length this also gives the clk side time to finish a
  // request that presetn cut off.
  typedef enum logic [1:0] {
    BUS_SETTLE_FIRST,
    BUS_SETTLE_SECOND,
    BUS_IDLE,
    BUS_REQUEST
  } bus_state_t;

  bus_state_t  bus_q;
  logic        start;
  logic        pready_q;
  logic        pslverr_q;
  logic        write_hold_q;
  logic [11:0] addr_hold_q;
  logic [31:0] wdata_hold_q;
  logic [31:0] prdata_q;

  assign start = (bus_q == BUS_IDLE) & apb_psel & ~pready_q & ~ack_pclk;

  always_ff @(posedge pclk or negedge preset_sync_n) begin
    if (!preset_sync_n) begin
      bus_q     <= BUS_SETTLE_FIRST;
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;

      case (bus_q)
        BUS_SETTLE_FIRST: begin
          bus_q <= BUS_SETTLE_SECOND;
        end

        BUS_SETTLE_SECOND: begin
          bus_q <= BUS_IDLE;
        end

        BUS_IDLE: begin
          if (start && !core_ready_pclk) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (start) begin
            bus_q     <= BUS_REQUEST;
            request_q <= 1'b1;
          end
        end

        default: begin
          if (ack_pclk) begin
            bus_q     <= BUS_IDLE;
            request_q <= 1'b0;
            pready_q  <= 1'b1;
            pslverr_q <= err_hold_q;
          end
        end
      endcase
    end
  end

  // Held words carry no reset and load only for a new request
  always_ff @(posedge pclk) begin
    if (start && core_ready_pclk) begin
      write_hold_q <= apb_pwrite;
      addr_hold_q  <= apb_paddr;
      wdata_hold_q <= apb_pwdata;
    end

    if (bus_q == BUS_REQUEST && ack_pclk) begin
      prdata_q <= rdata_hold_q;
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // ==========================================================================
  // clk side
  // ==========================================================================

  rsp_sync #(
    .WIDTH (1)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (reg_ack) begin
      ack_q <= 1'b1;
    end else if (!request_clk) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_ack) begin
      rdata_hold_q <= reg_rdata;
      err_hold_q   <= reg_err;
    end
  end

  assign reg_req   = request_clk & ~ack_q;
  assign reg_write = write_hold_q;
  assign reg_addr  = addr_hold_q;
  assign reg_wdata = wdata_hold_q;

endmodule
