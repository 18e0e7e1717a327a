// ============================================================================
// rsp_registers.sv    Register file, status and window arbiter
// ============================================================================

module rsp_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_enable,
  input  logic        scan_en_gated,
  input  logic [1:0]  phase,

  input  logic        req,
  input  logic        write,
  input  logic [11:0] addr,
  // Upper write data bits belong to no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack,
  output logic [31:0] rdata,
  output logic        err,

  input  logic        win_rd_en,
  input  logic [7:0]  win_rd_addr,
  input  logic        mbist_active,
  output logic        window_rd_en,
  output logic        window_wr_en,
  output logic [7:0]  window_addr,
  output logic [15:0] window_wr_data,
  input  logic [15:0] window_rd_data,

  input  logic        meas_open,
  input  logic        meas_open_next,
  input  logic        run_clear,
  output logic        run,
  output logic [8:0]  scale,
  output logic [7:0]  cfar_factor,
  output logic [16:0] cfar_floor,
  output logic [15:0] range_bin,
  output logic [15:0] range_phase,
  output logic [15:0] velocity_bin,
  output logic [15:0] velocity_phase,
  output logic [15:0] azimuth_gain,

  input  logic        done,
  input  logic        overrun,
  input  logic        early_start,
  input  logic        excess,
  input  logic        fft_overflow,
  input  logic        peaks_a_overflow,
  input  logic        peaks_b_overflow,
  input  logic        mbist_abort,
  input  logic        drop,
  input  logic        discard_event,
  input  logic [6:0]  discard_count,
  input  logic [6:0]  target_count,
  input  logic        busy,
  input  logic        open,
  output logic        irq_level
);

  localparam logic [31:0] ID_VALUE   = 32'h4D52_5350;
  localparam logic [1:0]  PHASE_PAIR = 2'd3;

  // ==========================================================================
  // Decode
  // ==========================================================================

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_PENDING,
    ACCESS_READ
  } access_state_t;

  access_state_t access_q;
  logic          serve;
  logic          in_register_space;
  logic          in_window_space;
  logic          register_write;

  assign serve             = req & mem_enable & (access_q == ACCESS_IDLE);
  assign in_register_space = (addr[11:6] == 6'd0) & (addr[1:0] == 2'd0);
  assign in_window_space   = (addr[11:10] == 2'b01) & (addr[1:0] == 2'd0);
  assign register_write    = serve & write & in_register_space;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The working copy loads only when a measurement opens, and the result
  // counters only on done, which follows a cycle of the pairing phase.
  logic clock_enable_q;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable_q <= 1'b1;
    end else begin
      clock_enable_q <= meas_open_next | (phase == PHASE_PAIR);
    end
  end

  rsp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable_q),
    .test_enable (scan_en_gated),
    .gclk        (gated_clk)
  );

  // ==========================================================================
  // Control and configuration
  // ==========================================================================

  logic        run_q;
  logic [7:0]  irq_enable_q;
  logic [8:0]  scale_q;
  logic [7:0]  cfar_factor_q;
  logic [16:0] cfar_floor_q;
  logic [15:0] range_bin_q;
  logic [15:0] range_phase_q;
  logic [15:0] velocity_bin_q;
  logic [15:0] velocity_phase_q;
  logic [15:0] azimuth_gain_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q            <= 1'b0;
      irq_enable_q     <= 8'd0;
      scale_q          <= 9'h1FF;
      cfar_factor_q    <= 8'h30;
      cfar_floor_q     <= 17'h100;
      range_bin_q      <= 16'd0;
      range_phase_q    <= 16'd0;
      velocity_bin_q   <= 16'd0;
      velocity_phase_q <= 16'd0;
      azimuth_gain_q   <= 16'd0;
    end else begin
      if (run_clear) begin
        run_q <= 1'b0;
      end else if (register_write && addr[5:2] == 4'h1) begin
        run_q <= wdata[0];
      end

      if (register_write) begin
        case (addr[5:2])
          4'h3:    irq_enable_q     <= wdata[7:0];
          4'h8:    scale_q          <= wdata[8:0];
          4'h9:    cfar_factor_q    <= wdata[7:0];
          4'hA:    cfar_floor_q     <= wdata[16:0];
          4'hB:    range_bin_q      <= wdata[15:0];
          4'hC:    range_phase_q    <= wdata[15:0];
          4'hD:    velocity_bin_q   <= wdata[15:0];
          4'hE:    velocity_phase_q <= wdata[15:0];
          4'hF:    azimuth_gain_q   <= wdata[15:0];
          default: ;
        endcase
      end
    end
  end

  // Working copy, taken when a measurement opens
  always_ff @(posedge gated_clk) begin
    if (meas_open) begin
      scale          <= scale_q;
      cfar_factor    <= cfar_factor_q;
      cfar_floor     <= cfar_floor_q;
      range_bin      <= range_bin_q;
      range_phase    <= range_phase_q;
      velocity_bin   <= velocity_bin_q;
      velocity_phase <= velocity_phase_q;
      azimuth_gain   <= azimuth_gain_q;
    end
  end

  assign run = run_q;

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  logic [7:0]  sticky_q;
  logic [7:0]  sticky_set;
  logic [7:0]  sticky_clear;
  logic [15:0] drop_count_q;
  logic [15:0] discard_count_q;
  logic [16:0] discard_sum;
  logic [6:0]  target_count_q;
  logic [15:0] meas_count_q;
  logic        irq_level_q;

  assign sticky_set = {mbist_abort | (discard_event & (discard_count != 7'd0)),
                       peaks_b_overflow,
                       peaks_a_overflow,
                       fft_overflow,
                       excess,
                       early_start,
                       overrun,
                       done};

  assign sticky_clear = (register_write && addr[5:2] == 4'h2) ? wdata[7:0] : 8'd0;
  assign discard_sum  = {1'b0, discard_count_q} + {10'd0, discard_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q        <= 8'd0;
      drop_count_q    <= 16'd0;
      discard_count_q <= 16'd0;
      irq_level_q     <= 1'b0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;

      if (register_write && addr[5:2] == 4'h4) begin
        drop_count_q <= 16'd0;
      end else if (drop && drop_count_q != 16'hFFFF) begin
        drop_count_q <= drop_count_q + 16'd1;
      end

      if (register_write && addr[5:2] == 4'h6) begin
        discard_count_q <= 16'd0;
      end else if (discard_event) begin
        discard_count_q <= discard_sum[16] ? 16'hFFFF : discard_sum[15:0];
      end

      irq_level_q <= |(sticky_q & irq_enable_q);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_count_q <= 7'd0;
      meas_count_q   <= 16'd0;
    end else if (done) begin
      target_count_q <= target_count;
      meas_count_q   <= meas_count_q + 16'd1;
    end
  end

  assign irq_level = irq_level_q;

  // ==========================================================================
  // Window arbiter
  // ==========================================================================

  // The input unit's read always wins. An APB access that meets one waits
  // in PENDING and goes out in the next cycle, which the input unit's word
  // spacing keeps free.
  logic       window_request;
  logic       window_go;
  logic       window_abandon;
  logic [1:0] read_cycles_q;

  assign window_request = (serve & in_window_space & ~mbist_active)
                        | ((access_q == ACCESS_PENDING) & mem_enable & ~mbist_active);
  assign window_go      = window_request & ~win_rd_en;
  assign window_abandon = (access_q == ACCESS_PENDING) & mem_enable & mbist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q      <= ACCESS_IDLE;
      read_cycles_q <= 2'd0;
    end else begin
      case (access_q)
        ACCESS_IDLE,
        ACCESS_PENDING: begin
          read_cycles_q <= 2'd0;
          if (window_abandon) begin
            access_q <= ACCESS_IDLE;
          end else if (window_go && write) begin
            access_q <= ACCESS_IDLE;
          end else if (window_go) begin
            access_q <= ACCESS_READ;
          end else if (window_request) begin
            access_q <= ACCESS_PENDING;
          end
        end

        default: begin
          read_cycles_q <= read_cycles_q + 2'd1;
          if (read_cycles_q == 2'd2 && mem_enable) begin
            access_q <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign window_rd_en   = win_rd_en | (window_go & ~write);
  assign window_wr_en   = window_go & write;
  assign window_addr    = win_rd_en ? win_rd_addr : addr[9:2];
  assign window_wr_data = wdata[15:0];

  // ==========================================================================
  // Response
  // ==========================================================================

  logic        read_return;
  logic [31:0] register_value;

  assign read_return = (access_q == ACCESS_READ) & (read_cycles_q == 2'd2) & mem_enable;

  always_comb begin
    case (addr[5:2])
      4'h0:    register_value = ID_VALUE;
      4'h1:    register_value = {31'd0, run_q};
      4'h2:    register_value = {14'd0, open, busy, 8'd0, sticky_q};
      4'h3:    register_value = {24'd0, irq_enable_q};
      4'h4:    register_value = {16'd0, drop_count_q};
      4'h5:    register_value = {25'd0, target_count_q};
      4'h6:    register_value = {16'd0, discard_count_q};
      4'h7:    register_value = {16'd0, meas_count_q};
      4'h8:    register_value = {23'd0, scale_q};
      4'h9:    register_value = {24'd0, cfar_factor_q};
      4'hA:    register_value = {15'd0, cfar_floor_q};
      4'hB:    register_value = {16'd0, range_bin_q};
      4'hC:    register_value = {16'd0, range_phase_q};
      4'hD:    register_value = {16'd0, velocity_bin_q};
      4'hE:    register_value = {16'd0, velocity_phase_q};
      default: register_value = {16'd0, azimuth_gain_q};
    endcase
  end

  always_comb begin
    ack   = 1'b0;
    err   = 1'b0;
    rdata = register_value;

    if (serve && in_register_space) begin
      ack = 1'b1;
    end else if (serve && (!in_window_space || mbist_active)) begin
      ack = 1'b1;
      err = 1'b1;
    end else if (window_abandon) begin
      ack = 1'b1;
      err = 1'b1;
    end else if ((window_go && write) || read_return) begin
      ack   = 1'b1;
      rdata = {16'd0, window_rd_data};
    end
  end

endmodule
