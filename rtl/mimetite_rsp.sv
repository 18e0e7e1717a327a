// ============================================================================
// mimetite_rsp.sv    MFSK radar baseband processor, top level
// ============================================================================

module mimetite_rsp #(
  parameter int BUTTERFLY_UNITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [1:0]  smp_tag,
  input  logic [63:0] smp_data,

  output logic        tgt_valid,
  output logic [63:0] tgt_data,
  input  logic        tgt_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam logic [1:0] PHASE_DETECT = 2'd2;

  // ==========================================================================
  // Test modes and scan ports
  // ==========================================================================

  logic scan_mode;
  logic mbist_bit;
  logic scan_en_gated;

  sg13g2_and2_1 u_scan_en_and (
    .A (scan_en),
    .B (scan_mode),
    .X (scan_en_gated)
  );

  // Each chain is stitched from scan_in[i] to pin A of its output gate, so
  // that scan_out stays low whenever the gated scan enable is low.
  sg13g2_and2_1 u_scan_out_and_0 (
    .A (scan_in[0]),
    .B (scan_en_gated),
    .X (scan_out[0])
  );

  sg13g2_and2_1 u_scan_out_and_1 (
    .A (scan_in[1]),
    .B (scan_en_gated),
    .X (scan_out[1])
  );

  sg13g2_and2_1 u_scan_out_and_2 (
    .A (scan_in[2]),
    .B (scan_en_gated),
    .X (scan_out[2])
  );

  sg13g2_and2_1 u_scan_out_and_3 (
    .A (scan_in[3]),
    .B (scan_en_gated),
    .X (scan_out[3])
  );

  sg13g2_and2_1 u_scan_out_and_4 (
    .A (scan_in[4]),
    .B (scan_en_gated),
    .X (scan_out[4])
  );

  sg13g2_and2_1 u_scan_out_and_5 (
    .A (scan_in[5]),
    .B (scan_en_gated),
    .X (scan_out[5])
  );

  sg13g2_and2_1 u_scan_out_and_6 (
    .A (scan_in[6]),
    .B (scan_en_gated),
    .X (scan_out[6])
  );

  sg13g2_and2_1 u_scan_out_and_7 (
    .A (scan_in[7]),
    .B (scan_en_gated),
    .X (scan_out[7])
  );

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic rst_core_n;
  logic mem_enable;

  rsp_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .mem_enable (mem_enable),
    .rst_sync_n (rst_core_n)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       abort_next;
  logic       abort;
  logic       busy;
  logic       fft_start;
  logic       fft_done;
  logic       cfar_start;
  logic       cfar_done_a;
  logic       cfar_done_b;
  logic       pair_start;
  logic       pair_done;
  logic       backend_idle;
  logic       meas_done;
  logic       input_done;
  logic       meas_is_open;
  logic       mbist_request;
  logic       bist_active;
  logic       bist_allowed;
  logic       mbist_abort_event;

  rsp_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .input_done        (input_done),
    .fft_done          (fft_done),
    .cfar_done_a       (cfar_done_a),
    .cfar_done_b       (cfar_done_b),
    .pair_done         (pair_done),
    .backend_idle      (backend_idle),
    .open              (meas_is_open),
    .mbist_request     (mbist_request),
    .bist_active       (bist_active),
    .phase             (phase),
    .phase_next        (phase_next),
    .abort_next        (abort_next),
    .fft_start         (fft_start),
    .cfar_start        (cfar_start),
    .pair_start        (pair_start),
    .meas_done         (meas_done),
    .busy              (busy),
    .abort             (abort),
    .bist_allowed      (bist_allowed),
    .mbist_abort_event (mbist_abort_event)
  );

  // ==========================================================================
  // APB bridge and registers
  // ==========================================================================

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        irq_level;

  rsp_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_mode   (scan_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .clk         (clk),
    .rst_n       (rst_core_n),
    .irq_level   (irq_level),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err)
  );

  logic        run;
  logic        run_clear;
  logic        mbist_active;
  logic        meas_open;
  logic        meas_open_next;
  logic [8:0]  scale;
  logic [7:0]  cfar_factor;
  logic [16:0] cfar_floor;
  logic [15:0] range_bin;
  logic [15:0] range_phase;
  logic [15:0] velocity_bin;
  logic [15:0] velocity_phase;
  logic [15:0] azimuth_gain;

  logic        overrun;
  logic        early_start;
  logic        excess;
  logic        drop;
  logic        fft_overflow;
  logic        peaks_a_overflow;
  logic        peaks_b_overflow;
  logic        discard_event;
  logic [6:0]  discard_count;
  logic [6:0]  pair_count;

  logic        win_rd_en;
  logic [7:0]  win_rd_addr;
  logic        window_rd_en;
  logic        window_wr_en;
  logic [7:0]  window_addr;
  logic [15:0] window_wr_data;
  logic [15:0] window_rd_data;

  rsp_registers u_registers (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .mem_enable       (mem_enable),
    .scan_en_gated    (scan_en_gated),
    .phase            (phase),
    .req              (reg_req),
    .write            (reg_write),
    .addr             (reg_addr),
    .wdata            (reg_wdata),
    .ack              (reg_ack),
    .rdata            (reg_rdata),
    .err              (reg_err),
    .win_rd_en        (win_rd_en),
    .win_rd_addr      (win_rd_addr),
    .mbist_active     (mbist_active),
    .window_rd_en     (window_rd_en),
    .window_wr_en     (window_wr_en),
    .window_addr      (window_addr),
    .window_wr_data   (window_wr_data),
    .window_rd_data   (window_rd_data),
    .meas_open        (meas_open),
    .meas_open_next   (meas_open_next),
    .run_clear        (run_clear),
    .run              (run),
    .scale            (scale),
    .cfar_factor      (cfar_factor),
    .cfar_floor       (cfar_floor),
    .range_bin        (range_bin),
    .range_phase      (range_phase),
    .velocity_bin     (velocity_bin),
    .velocity_phase   (velocity_phase),
    .azimuth_gain     (azimuth_gain),
    .done             (meas_done),
    .overrun          (overrun),
    .early_start      (early_start),
    .excess           (excess),
    .fft_overflow     (fft_overflow),
    .peaks_a_overflow (peaks_a_overflow),
    .peaks_b_overflow (peaks_b_overflow),
    .mbist_abort      (mbist_abort_event),
    .drop             (drop),
    .discard_event    (discard_event),
    .discard_count    (discard_count),
    .target_count     (pair_count),
    .busy             (busy),
    .open             (meas_is_open),
    .irq_level        (irq_level)
  );

  // ==========================================================================
  // TAP and MBIST
  // ==========================================================================

  logic        bist_en;
  logic        bist_rd;
  logic        bist_wr;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_expect;
  logic [11:0] bist_fail;
  logic        mbist_done;
  logic        mbist_running;
  logic        mbist_fail;
  logic [11:0] mbist_fail_vector;
  logic [3:0]  mbist_first_macro;
  logic [7:0]  mbist_first_address;

  rsp_tap u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .scan_mode           (scan_mode),
    .mbist_bit           (mbist_bit),
    .mbist_done          (mbist_done),
    .mbist_running       (mbist_running),
    .mbist_fail          (mbist_fail),
    .mbist_fail_vector   (mbist_fail_vector),
    .mbist_first_macro   (mbist_first_macro),
    .mbist_first_address (mbist_first_address)
  );

  rsp_mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .mbist_bit     (mbist_bit),
    .scan_mode     (scan_mode),
    .scan_en_gated (scan_en_gated),
    .mbist_request (mbist_request),
    .bist_allowed  (bist_allowed),
    .bist_active   (bist_active),
    .mbist_active  (mbist_active),
    .run_clear     (run_clear),
    .bist_en       (bist_en),
    .bist_rd       (bist_rd),
    .bist_wr       (bist_wr),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail),
    .done          (mbist_done),
    .running       (mbist_running),
    .fail          (mbist_fail),
    .fail_vector   (mbist_fail_vector),
    .first_macro   (mbist_first_macro),
    .first_address (mbist_first_address)
  );

  // ==========================================================================
  // Input unit and window
  // ==========================================================================

  logic [3:0]  in_wr_en;
  logic [8:0]  in_wr_point;
  logic [31:0] in_wr_data0;
  logic [31:0] in_wr_data1;

  rsp_input u_input (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .abort          (abort),
    .abort_next     (abort_next),
    .scan_en_gated  (scan_en_gated),
    .run            (run),
    .busy           (busy),
    .accept         (phase == 2'd0),
    .accept_next    (phase_next == 2'd0),
    .smp_valid      (smp_valid),
    .smp_tag        (smp_tag),
    .smp_data       (smp_data),
    .win_rd_en      (win_rd_en),
    .win_rd_addr    (win_rd_addr),
    .win_rd_data    (window_rd_data),
    .in_wr_en       (in_wr_en),
    .in_wr_point    (in_wr_point),
    .in_wr_data0    (in_wr_data0),
    .in_wr_data1    (in_wr_data1),
    .open           (meas_is_open),
    .meas_open      (meas_open),
    .meas_open_next (meas_open_next),
    .input_done     (input_done),
    .drop           (drop),
    .overrun        (overrun),
    .early_start    (early_start),
    .excess         (excess)
  );

  rsp_sram_1p_256x16 u_mem_window (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .mem_enable   (mem_enable),
    .scan_mode    (scan_mode),
    .rd_en        (window_rd_en),
    .wr_en        (window_wr_en),
    .addr         (window_addr),
    .wr_data      (window_wr_data),
    .rd_data      (window_rd_data),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[8])
  );

  // ==========================================================================
  // FFT engine
  // ==========================================================================

  logic [3:0]       fft_rd_en;
  logic [7:0]       fft_rd_row_even;
  logic [7:0]       fft_rd_row_odd;
  logic [3:0][31:0] fft_rd_data_even;
  logic [3:0][31:0] fft_rd_data_odd;
  logic [3:0]       fft_wr_en;
  logic [7:0]       fft_wr_row_even;
  logic [7:0]       fft_wr_row_odd;
  logic [3:0][31:0] fft_wr_data_even;
  logic [3:0][31:0] fft_wr_data_odd;

  rsp_fft #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_fft (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .abort            (abort),
    .scan_en_gated    (scan_en_gated),
    .start            (fft_start),
    .done             (fft_done),
    .scale            (scale),
    .overflow         (fft_overflow),
    .fft_rd_en        (fft_rd_en),
    .fft_rd_row_even  (fft_rd_row_even),
    .fft_rd_row_odd   (fft_rd_row_odd),
    .fft_rd_data_even (fft_rd_data_even),
    .fft_rd_data_odd  (fft_rd_data_odd),
    .fft_wr_en        (fft_wr_en),
    .fft_wr_row_even  (fft_wr_row_even),
    .fft_wr_row_odd   (fft_wr_row_odd),
    .fft_wr_data_even (fft_wr_data_even),
    .fft_wr_data_odd  (fft_wr_data_odd)
  );

  // ==========================================================================
  // Spectrum buffers
  // ==========================================================================

  logic        cfar_a_rd_en;
  logic [8:0]  cfar_a_rd_point;
  logic        cfar_b_rd_en;
  logic [8:0]  cfar_b_rd_point;
  logic        pair_rd_en_a;
  logic [8:0]  pair_rd_point_a;
  logic        pair_rd_en_b;
  logic [8:0]  pair_rd_point_b;
  logic [31:0] ch0a_point_rd_data;
  logic [31:0] ch1a_point_rd_data;
  logic [31:0] ch0b_point_rd_data;
  logic [31:0] ch1b_point_rd_data;

  // Buffer ch0a
  logic        ch0a_even_rd_en;
  logic [7:0]  ch0a_even_rd_addr;
  logic [31:0] ch0a_even_rd_data;
  logic        ch0a_even_wr_en;
  logic [7:0]  ch0a_even_wr_addr;
  logic [31:0] ch0a_even_wr_data;
  logic        ch0a_odd_rd_en;
  logic [7:0]  ch0a_odd_rd_addr;
  logic [31:0] ch0a_odd_rd_data;
  logic        ch0a_odd_wr_en;
  logic [7:0]  ch0a_odd_wr_addr;
  logic [31:0] ch0a_odd_wr_data;

  rsp_buffer_port u_port_ch0a (
    .clk              (clk),
    .phase            (phase),
    .in_wr_en         (in_wr_en[0]),
    .in_wr_point      (in_wr_point),
    .in_wr_data       (in_wr_data0),
    .cfar_rd_en       (cfar_a_rd_en),
    .cfar_rd_point    (cfar_a_rd_point),
    .pair_rd_en       (pair_rd_en_a),
    .pair_rd_point    (pair_rd_point_a),
    .point_rd_data    (ch0a_point_rd_data),
    .fft_rd_en        (fft_rd_en[0]),
    .fft_rd_row_even  (fft_rd_row_even),
    .fft_rd_row_odd   (fft_rd_row_odd),
    .fft_rd_data_even (fft_rd_data_even[0]),
    .fft_rd_data_odd  (fft_rd_data_odd[0]),
    .fft_wr_en        (fft_wr_en[0]),
    .fft_wr_row_even  (fft_wr_row_even),
    .fft_wr_row_odd   (fft_wr_row_odd),
    .fft_wr_data_even (fft_wr_data_even[0]),
    .fft_wr_data_odd  (fft_wr_data_odd[0]),
    .even_rd_en       (ch0a_even_rd_en),
    .even_rd_addr     (ch0a_even_rd_addr),
    .even_rd_data     (ch0a_even_rd_data),
    .even_wr_en       (ch0a_even_wr_en),
    .even_wr_addr     (ch0a_even_wr_addr),
    .even_wr_data     (ch0a_even_wr_data),
    .odd_rd_en        (ch0a_odd_rd_en),
    .odd_rd_addr      (ch0a_odd_rd_addr),
    .odd_rd_data      (ch0a_odd_rd_data),
    .odd_wr_en        (ch0a_odd_wr_en),
    .odd_wr_addr      (ch0a_odd_wr_addr),
    .odd_wr_data      (ch0a_odd_wr_data)
  );

  rsp_sram_2p_256x32 u_mem_ch0a_even (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .mem_enable   (mem_enable),
    .scan_mode    (scan_mode),
    .rd_en        (ch0a_even_rd_en),
    .rd_addr      (ch0a_even_rd_addr),
    .rd_data      (ch0a_even_rd_data),
    .wr_en        (ch0a_even_wr_en),
    .wr_addr      (ch0a_even_wr_addr),
    .wr_data      (ch0a_even_wr_data),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[0])
  );

  rsp_sram_2p_256x32 u_mem_ch0a_odd (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .mem_enable   (mem_enable),
    .scan_mode    (scan_mode),
    .rd_en        (ch0a_odd_rd_en),
    .rd_addr      (ch0a_odd_rd_addr),
    .rd_data      (ch0a_odd_rd_data),
    .wr_en        (ch0a_odd_wr_en),
    .wr_addr      (ch0a_odd_wr_addr),
    .wr_data      (ch0a_odd_wr_data),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[1])
  );

  // Buffer ch1a
  logic        ch1a_even_rd_en;
  logic [7:0]  ch1a_even_rd_addr;
  logic [31:0] ch1a_even_rd_data;
  logic        ch1a_even_wr_en;
  logic [7:0]  ch1a_even_wr_addr;
  logic [31:0] ch1a_even_wr_data;
  logic        ch1a_odd_rd_en;
  logic [7:0]  ch1a_odd_rd_addr;
  logic [31:0] ch1a_odd_rd_data;
  logic        ch1a_odd_wr_en;
  logic [7:0]  ch1a_odd_wr_addr;
  logic [31:0] ch1a_odd_wr_data;

  rsp_buffer_port u_port_ch1a (
    .clk              (clk),
    .phase            (phase),
    .in_wr_en         (in_wr_en[1]),
    .in_wr_point      (in_wr_point),
    .in_wr_data       (in_wr_data1),
    .cfar_rd_en       (cfar_a_rd_en),
    .cfar_rd_point    (cfar_a_rd_point),
    .pair_rd_en       (pair_rd_en_a),
    .pair_rd_point    (pair_rd_point_a),
    .point_rd_data    (ch1a_point_rd_data),
    .fft_rd_en        (fft_rd_en[1]),
    .fft_rd_row_even  (fft_rd_row_even),
    .fft_rd_row_odd   (fft_rd_row_odd),
    .fft_rd_data_even (fft_rd_data_even[1]),
    .fft_rd_data_odd  (fft_rd_data_odd[1]),
    .fft_wr_en        (fft_wr_en[1]),
    .fft_wr_row_even  (fft_wr_row_even),
    .fft_wr_row_odd   (fft_wr_row_odd),
    .fft_wr_data_even (fft_wr_data_even[1]),
    .fft_wr_data_odd  (fft_wr_data_odd[1]),
    .even_rd_en       (ch1a_even_rd_en),
    .even_rd_addr     (ch1a_even_rd_addr),
    .even_rd_data     (ch1a_even_rd_data),
    .even_wr_en       (ch1a_even_wr_en),
    .even_wr_addr     (ch1a_even_wr_addr),
    .even_wr_data     (ch1a_even_wr_data),
    .odd_rd_en        (ch1a_odd_rd_en),
    .odd_rd_addr      (ch1a_odd_rd_addr),
    .odd_rd_data      (ch1a_odd_rd_data),
    .odd_wr_en        (ch1a_odd_wr_en),
    .odd_wr_addr      (ch1a_odd_wr_addr),
    .odd_wr_data      (ch1a_odd_wr_data)
  );

  rsp_sram_2p_256x32 u_mem_ch1a_even (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .mem_enable   (mem_enable),
    .scan_mode    (scan_mode),
    .rd_en        (ch1a_even_rd_en),
    .rd_addr      (ch1a_even_rd_addr),
    .rd_data      (ch1a_even_rd_data),
    .wr_en        (ch1a_even_wr_en),
    .wr_addr      (ch1a_even_wr_addr),
    .wr_data      (ch1a_even_wr_data),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[2])
  );

  rsp_sram_2p_256x32 u_mem_ch1a_odd (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .mem_enable   (mem_enable),
    .scan_mode    (scan_mode),
    .rd_en        (ch1a_odd_rd_en),
    .rd_addr      (ch1a_odd_rd_addr),
    .rd_data      (ch1a_odd_rd_data),
    .wr_en        (ch1a_odd_wr_en),
    .wr_addr      (ch1a_odd_wr_addr),
    .wr_data      (ch1a_odd_wr_data),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[3])
  );

  // Buffer ch0b
  logic        ch0b_even_rd_en;
  logic [7:0]  ch0b_even_rd_addr;
  logic [31:0] ch0b_even_rd_data;
  logic        ch0b_even_wr_en;
  logic [7:0]  ch0b_even_wr_addr;
  logic [31:0] ch0b_even_wr_data;
  logic        ch0b_odd_rd_en;
  logic [7:0]  ch0b_odd_rd_addr;
  logic [31:0] ch0b_odd_rd_data;
  logic        ch0b_odd_wr_en;
  logic [7:0]  ch0b_odd_wr_addr;
  logic [31:0] ch0b_odd_wr_data;

  rsp_buffer_port u_port_ch0b (
    .clk              (clk),
    .phase            (phase),
    .in_wr_en         (in_wr_en[2]),
    .in_wr_point      (in_wr_point),
    .in_wr_data       (in_wr_data0),
    .cfar_rd_en       (cfar_b_rd_en),
    .cfar_rd_point    (cfar_b_rd_point),
    .pair_rd_en       (pair_rd_en_b),
    .pair_rd_point    (pair_rd_point_b),
    .point_rd_data    (ch0b_point_rd_data),
    .fft_rd_en        (fft_rd_en[2]),
    .fft_rd_row_even  (fft_rd_row_even),
    .fft_rd_row_odd   (fft_rd_row_odd),
    .fft_rd_data_even (fft_rd_data_even[2]),
    .fft_rd_data_odd  (fft_rd_data_odd[2]),
    .fft_wr_en        (fft_wr_en[2]),
    .fft_wr_row_even  (fft_wr_row_even),
    .fft_wr_row_odd   (fft_wr_row_odd),
    .fft_wr_data_even (fft_wr_data_even[2]),
    .fft_wr_data_odd  (fft_wr_data_odd[2]),
    .even_rd_en       (ch0b_even_rd_en),
    .even_rd_addr     (ch0b_even_rd_addr),
    .even_rd_data     (ch0b_even_rd_data),
    .even_wr_en       (ch0b_even_wr_en),
    .even_wr_addr     (ch0b_even_wr_addr),
    .even_wr_data     (ch0b_even_wr_data),
    .odd_rd_en        (ch0b_odd_rd_en),
    .odd_rd_addr      (ch0b_odd_rd_addr),
    .odd_rd_data      (ch0b_odd_rd_data),
    .odd_wr_en        (ch0b_odd_wr_en),
    .odd_wr_addr      (ch0b_odd_wr_addr),
    .odd_wr_data      (ch0b_odd_wr_data)
  );

  rsp_sram_2p_256x32 u_mem_ch0b_even (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .mem_enable   (mem_enable),
    .scan_mode    (scan_mode),
    .rd_en        (ch0b_even_rd_en),
    .rd_addr      (ch0b_even_rd_addr),
    .rd_data      (ch0b_even_rd_data),
    .wr_en        (ch0b_even_wr_en),
    .wr_addr      (ch0b_even_wr_addr),
    .wr_data      (ch0b_even_wr_data),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[4])
  );

  rsp_sram_2p_256x32 u_mem_ch0b_odd (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .mem_enable   (mem_enable),
    .scan_mode    (scan_mode),
    .rd_en        (ch0b_odd_rd_en),
    .rd_addr      (ch0b_odd_rd_addr),
    .rd_data      (ch0b_odd_rd_data),
    .wr_en        (ch0b_odd_wr_en),
    .wr_addr      (ch0b_odd_wr_addr),
    .wr_data      (ch0b_odd_wr_data),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[5])
  );

  // Buffer ch1b
  logic        ch1b_even_rd_en;
  logic [7:0]  ch1b_even_rd_addr;
  logic [31:0] ch1b_even_rd_data;
  logic        ch1b_even_wr_en;
  logic [7:0]  ch1b_even_wr_addr;
  logic [31:0] ch1b_even_wr_data;
  logic        ch1b_odd_rd_en;
  logic [7:0]  ch1b_odd_rd_addr;
  logic [31:0] ch1b_odd_rd_data;
  logic        ch1b_odd_wr_en;
  logic [7:0]  ch1b_odd_wr_addr;
  logic [31:0] ch1b_odd_wr_data;

  rsp_buffer_port u_port_ch1b (
    .clk              (clk),
    .phase            (phase),
    .in_wr_en         (in_wr_en[3]),
    .in_wr_point      (in_wr_point),
    .in_wr_data       (in_wr_data1),
    .cfar_rd_en       (cfar_b_rd_en),
    .cfar_rd_point    (cfar_b_rd_point),
    .pair_rd_en       (pair_rd_en_b),
    .pair_rd_point    (pair_rd_point_b),
    .point_rd_data    (ch1b_point_rd_data),
    .fft_rd_en        (fft_rd_en[3]),
    .fft_rd_row_even  (fft_rd_row_even),
    .fft_rd_row_odd   (fft_rd_row_odd),
    .fft_rd_data_even (fft_rd_data_even[3]),
    .fft_rd_data_odd  (fft_rd_data_odd[3]),
    .fft_wr_en        (fft_wr_en[3]),
    .fft_wr_row_even  (fft_wr_row_even),
    .fft_wr_row_odd   (fft_wr_row_odd),
    .fft_wr_data_even (fft_wr_data_even[3]),
    .fft_wr_data_odd  (fft_wr_data_odd[3]),
    .even_rd_en       (ch1b_even_rd_en),
    .even_rd_addr     (ch1b_even_rd_addr),
    .even_rd_data     (ch1b_even_rd_data),
    .even_wr_en       (ch1b_even_wr_en),
    .even_wr_addr     (ch1b_even_wr_addr),
    .even_wr_data     (ch1b_even_wr_data),
    .odd_rd_en        (ch1b_odd_rd_en),
    .odd_rd_addr      (ch1b_odd_rd_addr),
    .odd_rd_data      (ch1b_odd_rd_data),
    .odd_wr_en        (ch1b_odd_wr_en),
    .odd_wr_addr      (ch1b_odd_wr_addr),
    .odd_wr_data      (ch1b_odd_wr_data)
  );

  rsp_sram_2p_256x32 u_mem_ch1b_even (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .mem_enable   (mem_enable),
    .scan_mode    (scan_mode),
    .rd_en        (ch1b_even_rd_en),
    .rd_addr      (ch1b_even_rd_addr),
    .rd_data      (ch1b_even_rd_data),
    .wr_en        (ch1b_even_wr_en),
    .wr_addr      (ch1b_even_wr_addr),
    .wr_data      (ch1b_even_wr_data),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[6])
  );

  rsp_sram_2p_256x32 u_mem_ch1b_odd (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .mem_enable   (mem_enable),
    .scan_mode    (scan_mode),
    .rd_en        (ch1b_odd_rd_en),
    .rd_addr      (ch1b_odd_rd_addr),
    .rd_data      (ch1b_odd_rd_data),
    .wr_en        (ch1b_odd_wr_en),
    .wr_addr      (ch1b_odd_wr_addr),
    .wr_data      (ch1b_odd_wr_data),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[7])
  );

  // ==========================================================================
  // CFAR detectors and peak lists
  // ==========================================================================

  logic        cfar_a_list_wr_en;
  logic [5:0]  cfar_a_list_addr;
  logic [63:0] cfar_a_list_wr_data;
  logic [6:0]  peak_count_a;
  logic        list_a_rd_en;
  logic [5:0]  list_a_addr;
  logic [63:0] list_a_rd_data;

  rsp_cfar u_cfar_a (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .abort         (abort),
    .scan_en_gated (scan_en_gated),
    .start         (cfar_start),
    .done          (cfar_done_a),
    .factor        (cfar_factor),
    .floor         (cfar_floor),
    .cfar_rd_en    (cfar_a_rd_en),
    .cfar_rd_point (cfar_a_rd_point),
    .rd_data_ch0   (ch0a_point_rd_data),
    .rd_data_ch1   (ch1a_point_rd_data),
    .list_wr_en    (cfar_a_list_wr_en),
    .list_addr     (cfar_a_list_addr),
    .list_wr_data  (cfar_a_list_wr_data),
    .peak_count    (peak_count_a),
    .overflow      (peaks_a_overflow)
  );

  // The detector writes in DETECT and pairing reads in PAIR
  logic peak_list_wake;

  assign peak_list_wake = (phase_next >= PHASE_DETECT) | abort_next;

  rsp_sram_1p_64x64 u_mem_peaks_a (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .mem_enable    (mem_enable),
    .scan_mode     (scan_mode),
    .scan_en_gated (scan_en_gated),
    .enable_next   (peak_list_wake),
    .mbist_active  (mbist_active),
    .rd_en         (list_a_rd_en),
    .wr_en         (cfar_a_list_wr_en),
    .addr          ((phase == PHASE_DETECT) ? cfar_a_list_addr : list_a_addr),
    .wr_data       (cfar_a_list_wr_data),
    .rd_data       (list_a_rd_data),
    .bist_en       (bist_en),
    .bist_rd       (bist_rd),
    .bist_wr       (bist_wr),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[9])
  );

  logic        cfar_b_list_wr_en;
  logic [5:0]  cfar_b_list_addr;
  logic [63:0] cfar_b_list_wr_data;
  logic [6:0]  peak_count_b;
  logic        list_b_rd_en;
  logic [5:0]  list_b_addr;
  logic [63:0] list_b_rd_data;

  rsp_cfar u_cfar_b (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .abort         (abort),
    .scan_en_gated (scan_en_gated),
    .start         (cfar_start),
    .done          (cfar_done_b),
    .factor        (cfar_factor),
    .floor         (cfar_floor),
    .cfar_rd_en    (cfar_b_rd_en),
    .cfar_rd_point (cfar_b_rd_point),
    .rd_data_ch0   (ch0b_point_rd_data),
    .rd_data_ch1   (ch1b_point_rd_data),
    .list_wr_en    (cfar_b_list_wr_en),
    .list_addr     (cfar_b_list_addr),
    .list_wr_data  (cfar_b_list_wr_data),
    .peak_count    (peak_count_b),
    .overflow      (peaks_b_overflow)
  );

  // The detector writes in DETECT and pairing reads in PAIR
  rsp_sram_1p_64x64 u_mem_peaks_b (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .mem_enable    (mem_enable),
    .scan_mode     (scan_mode),
    .scan_en_gated (scan_en_gated),
    .enable_next   (peak_list_wake),
    .mbist_active  (mbist_active),
    .rd_en         (list_b_rd_en),
    .wr_en         (cfar_b_list_wr_en),
    .addr          ((phase == PHASE_DETECT) ? cfar_b_list_addr : list_b_addr),
    .wr_data       (cfar_b_list_wr_data),
    .rd_data       (list_b_rd_data),
    .bist_en       (bist_en),
    .bist_rd       (bist_rd),
    .bist_wr       (bist_wr),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[10])
  );

  // ==========================================================================
  // Pairing, CORDIC and solver
  // ==========================================================================

  logic        pair_valid;
  logic        pair_ready;
  logic [8:0]  pair_a;
  logic [8:0]  pair_b;
  logic [5:0]  pair_index;
  logic        pair_last;
  logic [31:0] pair_x0a;
  logic [31:0] pair_x1a;
  logic [31:0] pair_x0b;
  logic [31:0] pair_x1b;

  rsp_pairing u_pairing (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .abort           (abort),
    .scan_en_gated   (scan_en_gated),
    .phase_next      (phase_next),
    .abort_next      (abort_next),
    .start           (pair_start),
    .done            (pair_done),
    .peak_count_a    (peak_count_a),
    .peak_count_b    (peak_count_b),
    .pair_count      (pair_count),
    .list_a_rd_en    (list_a_rd_en),
    .list_a_addr     (list_a_addr),
    .list_a_rd_data  (list_a_rd_data),
    .list_b_rd_en    (list_b_rd_en),
    .list_b_addr     (list_b_addr),
    .list_b_rd_data  (list_b_rd_data),
    .pair_rd_en_a    (pair_rd_en_a),
    .pair_rd_point_a (pair_rd_point_a),
    .rd_data_ch0a    (ch0a_point_rd_data),
    .rd_data_ch1a    (ch1a_point_rd_data),
    .pair_rd_en_b    (pair_rd_en_b),
    .pair_rd_point_b (pair_rd_point_b),
    .rd_data_ch0b    (ch0b_point_rd_data),
    .rd_data_ch1b    (ch1b_point_rd_data),
    .pair_valid      (pair_valid),
    .pair_ready      (pair_ready),
    .pair_a          (pair_a),
    .pair_b          (pair_b),
    .pair_index      (pair_index),
    .pair_last       (pair_last),
    .pair_x0a        (pair_x0a),
    .pair_x1a        (pair_x1a),
    .pair_x0b        (pair_x0b),
    .pair_x1b        (pair_x1b)
  );

  logic        angle_valid;
  logic        angle_ready;
  logic [8:0]  angle_a;
  logic [8:0]  angle_b;
  logic [5:0]  angle_index;
  logic        angle_last;
  logic [15:0] phase_ab;
  logic [15:0] phase_ch;
  logic        cordic_idle;

  rsp_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .abort         (abort),
    .scan_en_gated (scan_en_gated),
    .phase_next    (phase_next),
    .abort_next    (abort_next),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_a        (pair_a),
    .pair_b        (pair_b),
    .pair_index    (pair_index),
    .pair_last     (pair_last),
    .pair_x0a      (pair_x0a),
    .pair_x1a      (pair_x1a),
    .pair_x0b      (pair_x0b),
    .pair_x1b      (pair_x1b),
    .angle_valid   (angle_valid),
    .angle_ready   (angle_ready),
    .angle_a       (angle_a),
    .angle_b       (angle_b),
    .angle_index   (angle_index),
    .angle_last    (angle_last),
    .phase_ab      (phase_ab),
    .phase_ch      (phase_ch),
    .idle          (cordic_idle)
  );

  logic        word_valid;
  logic [63:0] word;
  logic        word_ready;
  logic        solver_idle;

  rsp_solver u_solver (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .abort          (abort),
    .scan_en_gated  (scan_en_gated),
    .phase_next     (phase_next),
    .abort_next     (abort_next),
    .meas_open      (meas_open),
    .angle_valid    (angle_valid),
    .angle_ready    (angle_ready),
    .angle_a        (angle_a),
    .angle_b        (angle_b),
    .angle_index    (angle_index),
    .angle_last     (angle_last),
    .phase_ab       (phase_ab),
    .phase_ch       (phase_ch),
    .range_bin      (range_bin),
    .range_phase    (range_phase),
    .velocity_bin   (velocity_bin),
    .velocity_phase (velocity_phase),
    .azimuth_gain   (azimuth_gain),
    .word_valid     (word_valid),
    .word           (word),
    .word_ready     (word_ready),
    .idle           (solver_idle)
  );

  assign backend_idle = cordic_idle & solver_idle;

  // ==========================================================================
  // Target list and output
  // ==========================================================================

  logic        target_list_enable;
  logic        target_list_rd_en;
  logic        target_list_wr_en;
  logic [5:0]  target_list_addr;
  logic [63:0] target_list_wr_data;
  logic [63:0] target_list_rd_data;

  rsp_output u_output (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .abort         (abort),
    .scan_en_gated (scan_en_gated),
    .phase_next    (phase_next),
    .abort_next    (abort_next),
    .word_valid    (word_valid),
    .word          (word),
    .word_ready    (word_ready),
    .list_enable   (target_list_enable),
    .list_rd_en    (target_list_rd_en),
    .list_wr_en    (target_list_wr_en),
    .list_addr     (target_list_addr),
    .list_wr_data  (target_list_wr_data),
    .list_rd_data  (target_list_rd_data),
    .tgt_valid     (tgt_valid),
    .tgt_data      (tgt_data),
    .tgt_ready     (tgt_ready),
    .list_empty    (),
    .discard_event (discard_event),
    .discard_count (discard_count)
  );

  rsp_sram_1p_64x64 u_mem_targets (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .mem_enable    (mem_enable),
    .scan_mode     (scan_mode),
    .scan_en_gated (scan_en_gated),
    .enable_next   (target_list_enable),
    .mbist_active  (mbist_active),
    .rd_en         (target_list_rd_en),
    .wr_en         (target_list_wr_en),
    .addr          (target_list_addr),
    .wr_data       (target_list_wr_data),
    .rd_data       (target_list_rd_data),
    .bist_en       (bist_en),
    .bist_rd       (bist_rd),
    .bist_wr       (bist_wr),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[11])
  );

endmodule
