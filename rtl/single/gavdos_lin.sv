// Linearizer for the four-way interleaved ADC, with the residual tables of all phases in one SRAM.
module gavdos_lin #(
  parameter int KERNEL_TERMS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [47:0] adc_samples,
  input  logic        adc_frame,
  output logic [63:0] corr_samples,
  output logic        corr_frame,

  input  logic [71:0] wave_in,
  output logic [71:0] wave_out,

  output logic        ref_start,
  output logic [1:0]  ref_phase,
  input  logic        ref_valid,
  input  logic [15:0] ref_sample,
  output logic        ref_ready,

  input  logic        sens_valid,
  input  logic [11:0] sens_temp,
  input  logic [7:0]  sens_supply,
  output logic        sens_ready,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_side_rst_n;

  gavdos_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // One registered copy per region, so that no reset net spans the die. The
  // copies delay entry and release by one clk edge.
  logic interp_rst_n;
  logic table_rst_n;
  logic lms_rst_n;
  logic io_rst_n;

  gavdos_reset_copy u_interp_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (interp_rst_n)
  );

  gavdos_reset_copy u_table_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (table_rst_n)
  );

  gavdos_reset_copy u_lms_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (lms_rst_n)
  );

  gavdos_reset_copy u_io_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (io_rst_n)
  );

  gavdos_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_side_rst_n)
  );

  // ADC INPUT REGISTER R0
  logic [47:0] adc_word_r0;
  logic        frame_r0;

  always_ff @(posedge clk) begin
    adc_word_r0 <= adc_samples;
  end

  always_ff @(posedge clk or negedge io_rst_n) begin
    if (!io_rst_n) begin
      frame_r0 <= 1'b0;
    end else begin
      frame_r0 <= adc_frame;
    end
  end

  // WAVEFORM FEED-THROUGH
  // No reset, so a core reset does not interrupt the waveform to the DAC.
  logic [71:0] wave_stage1;
  logic [71:0] wave_stage2;

  always_ff @(posedge clk) begin
    wave_stage1 <= wave_in;
    wave_stage2 <= wave_stage1;
  end

  assign wave_out = wave_stage2;

  // BROADCAST BUS AND STATUS
  logic        bc_valid;
  logic        bc_last;
  logic        bc_clear;
  logic [1:0]  bc_phase;
  logic [1:0]  bc_term;
  logic [15:0] bc_data;

  logic        complete;
  logic        swap;
  logic        skip;
  logic        update_busy;
  logic        code_received;
  logic [19:0] sens_code;
  logic [19:0] active_code;
  logic        active_identity;

  // LANES
  logic [11:0]  sample_r1 [4];
  logic [255:0] terms_r3;
  logic [63:0]  y_r6;
  logic [3:0]   frame_r6;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [11:0] prev_sample;
    logic        lane_rst_n;

    gavdos_reset_copy u_reset (
      .clk       (clk),
      .rst_n_in  (core_rst_n),
      .rst_n_pin (rst_n),
      .test_mode (test_mode),
      .rst_n     (lane_rst_n)
    );

    if (lane == 0) begin : g_wrap
      assign prev_sample = sample_r1[3];
    end else begin : g_next
      assign prev_sample = adc_word_r0[12*lane-1 -: 12];
    end

    gavdos_lane #(
      .PHASE        (lane),
      .KERNEL_TERMS (KERNEL_TERMS)
    ) u_lane (
      .clk         (clk),
      .rst_n       (lane_rst_n),
      .test_mode   (test_mode),
      .sample      (adc_word_r0[12*lane+11 -: 12]),
      .prev_sample (prev_sample),
      .frame       (frame_r0),
      .bc_valid    (bc_valid),
      .bc_last     (bc_last),
      .bc_clear    (bc_clear),
      .bc_phase    (bc_phase),
      .bc_term     (bc_term),
      .bc_data     (bc_data),
      .sample_r1   (sample_r1[lane]),
      .terms_r3    (terms_r3[64*lane+63 -: 64]),
      .y_r6        (y_r6[16*lane+15 -: 16]),
      .frame_r6    (frame_r6[lane])
    );
  end

  assign corr_samples = y_r6;
  assign corr_frame = frame_r6[0];

  // TABLE ACCESS
  logic         interp_req;
  logic         interp_grant;
  logic         interp_coef_en;
  logic [7:0]   interp_coef_addr;
  logic         interp_resid_en;
  logic [7:0]   interp_resid_addr;

  logic         lms_req;
  logic         lms_grant;
  logic         lms_resid_en;
  logic         lms_resid_we;
  logic [7:0]   lms_resid_addr;
  logic [63:0]  lms_resid_wdata;
  logic         lms_apply_pending;

  logic         ring_req;
  logic         ring_grant;
  logic         ring_en;
  logic         ring_we;
  logic [2:0]   ring_table;
  logic [7:0]   ring_addr;
  logic [63:0]  ring_wdata;
  logic         table_write;

  logic [3:0]   coef_en;
  logic [3:0]   coef_we;
  logic [31:0]  coef_addr;
  logic [255:0] coef_wdata;
  logic [255:0] coef_rdata;
  logic         resid_en;
  logic         resid_we;
  logic [7:0]   resid_addr;
  logic [63:0]  resid_wdata;
  logic [255:0] resid_rdata;

  gavdos_table_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (table_rst_n),
    .req_lms           (lms_req),
    .req_interp        (interp_req),
    .req_ring          (ring_req),
    .grant_lms         (lms_grant),
    .grant_interp      (interp_grant),
    .grant_ring        (ring_grant),
    .interp_coef_en    (interp_coef_en),
    .interp_coef_addr  (interp_coef_addr),
    .interp_resid_en   (interp_resid_en),
    .interp_resid_addr (interp_resid_addr),
    .lms_resid_en      (lms_resid_en),
    .lms_resid_we      (lms_resid_we),
    .lms_resid_addr    (lms_resid_addr),
    .lms_resid_wdata   (lms_resid_wdata),
    .ring_en           (ring_en),
    .ring_we           (ring_we),
    .ring_table        (ring_table),
    .ring_addr         (ring_addr),
    .ring_wdata        (ring_wdata),
    .coef_en           (coef_en),
    .coef_we           (coef_we),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .resid_en          (resid_en),
    .resid_we          (resid_we),
    .resid_addr        (resid_addr),
    .resid_wdata       (resid_wdata)
  );

  // TABLES
  for (genvar phase = 0; phase < 4; phase++) begin : g_table
    gavdos_coef_ram u_coef (
      .clk     (clk),
      .rst_n   (table_rst_n),
      .scan_en (scan_en),
      .en      (coef_en[phase]),
      .we      (coef_we[phase]),
      .addr    (coef_addr[8*phase+7 -: 8]),
      .wdata   (coef_wdata[64*phase+63 -: 64]),
      .rdata   (coef_rdata[64*phase+63 -: 64])
    );
  end

  gavdos_resid_table u_resid (
    .clk     (clk),
    .rst_n   (table_rst_n),
    .scan_en (scan_en),
    .en      (resid_en),
    .we      (resid_we),
    .addr    (resid_addr),
    .wdata   (resid_wdata),
    .rdata   (resid_rdata)
  );

  // INTERPOLATOR
  logic interp_en;

  gavdos_interp u_interp (
    .clk               (clk),
    .rst_n             (interp_rst_n),
    .scan_en           (scan_en),
    .interp_en         (interp_en),
    .sens_valid        (sens_valid),
    .sens_temp         (sens_temp),
    .sens_supply       (sens_supply),
    .sens_ready        (sens_ready),
    .frame_r0          (frame_r0),
    .table_write       (table_write),
    .lms_apply_pending (lms_apply_pending),
    .req               (interp_req),
    .grant             (interp_grant),
    .coef_en           (interp_coef_en),
    .coef_addr         (interp_coef_addr),
    .resid_en          (interp_resid_en),
    .resid_addr        (interp_resid_addr),
    .coef_rdata        (coef_rdata),
    .resid_rdata       (resid_rdata),
    .bc_valid          (bc_valid),
    .bc_last           (bc_last),
    .bc_clear          (bc_clear),
    .bc_phase          (bc_phase),
    .bc_term           (bc_term),
    .bc_data           (bc_data),
    .complete          (complete),
    .swap              (swap),
    .skip              (skip),
    .update_busy       (update_busy),
    .code_received     (code_received),
    .sens_code         (sens_code),
    .active_code       (active_code),
    .active_identity   (active_identity)
  );

  // REFERENCE INPUT REGISTER
  // The reference is taken at the port, so the LMS arithmetic does not start
  // from a pin a millimetre away.
  logic        ref_taken;
  logic [15:0] ref_sample_r0;

  always_ff @(posedge clk) begin
    ref_sample_r0 <= ref_sample;
  end

  always_ff @(posedge clk or negedge io_rst_n) begin
    if (!io_rst_n) begin
      ref_taken <= 1'b0;
    end else begin
      ref_taken <= ref_valid & ref_ready;
    end
  end

  // LMS
  logic        lms_en;
  logic [3:0]  step_shift;
  logic [2:0]  avg_log2;
  logic [7:0]  ref_delay;
  logic [11:0] ref_timeout;
  logic [11:0] ref_quiet;
  logic        pair_pulse;
  logic        miss_pulse;
  logic        drop_pulse;
  logic        lms_busy;

  gavdos_lms #(
    .KERNEL_TERMS (KERNEL_TERMS)
  ) u_lms (
    .clk             (clk),
    .rst_n           (lms_rst_n),
    .scan_en         (scan_en),
    .lms_en          (lms_en),
    .step_shift      (step_shift),
    .avg_log2        (avg_log2),
    .ref_delay       (ref_delay),
    .ref_timeout     (ref_timeout),
    .ref_quiet       (ref_quiet),
    .ref_start       (ref_start),
    .ref_phase       (ref_phase),
    .ref_ready       (ref_ready),
    .ref_valid       (ref_taken),
    .ref_sample      (ref_sample_r0),
    .terms_r3        (terms_r3),
    .y_r6            (y_r6),
    .swap            (swap),
    .active_bin      (active_code[11:6]),
    .active_identity (active_identity),
    .apply_pending   (lms_apply_pending),
    .req             (lms_req),
    .grant           (lms_grant),
    .resid_en        (lms_resid_en),
    .resid_we        (lms_resid_we),
    .resid_addr      (lms_resid_addr),
    .resid_wdata     (lms_resid_wdata),
    .resid_rdata     (resid_rdata),
    .pair_pulse      (pair_pulse),
    .miss_pulse      (miss_pulse),
    .drop_pulse      (drop_pulse),
    .lms_busy        (lms_busy)
  );

  // REGISTER RING
  logic        xreq;
  logic        xreq_write;
  logic [15:0] xreq_addr;
  logic [31:0] xreq_data;
  logic        xack;
  logic [1:0]  xrsp_status;
  logic [31:0] xrsp_data;

  gavdos_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_rst_n     (io_rst_n),
    .xreq           (xreq),
    .xreq_write     (xreq_write),
    .xreq_addr      (xreq_addr),
    .xreq_data      (xreq_data),
    .xack           (xack),
    .xrsp_status    (xrsp_status),
    .xrsp_data      (xrsp_data)
  );

  gavdos_ring_core u_ring_core (
    .clk             (clk),
    .rst_n           (io_rst_n),
    .scan_en         (scan_en),
    .xreq            (xreq),
    .xreq_write      (xreq_write),
    .xreq_addr       (xreq_addr),
    .xreq_data       (xreq_data),
    .xack            (xack),
    .xrsp_status     (xrsp_status),
    .xrsp_data       (xrsp_data),
    .interp_en       (interp_en),
    .lms_en          (lms_en),
    .step_shift      (step_shift),
    .avg_log2        (avg_log2),
    .ref_delay       (ref_delay),
    .ref_timeout     (ref_timeout),
    .ref_quiet       (ref_quiet),
    .complete        (complete),
    .active_identity (active_identity),
    .code_received   (code_received),
    .update_busy     (update_busy),
    .lms_busy        (lms_busy),
    .sens_code       (sens_code),
    .active_code     (active_code),
    .swap            (swap),
    .skip            (skip),
    .pair_pulse      (pair_pulse),
    .miss_pulse      (miss_pulse),
    .drop_pulse      (drop_pulse),
    .req             (ring_req),
    .grant           (ring_grant),
    .ring_en         (ring_en),
    .ring_we         (ring_we),
    .ring_table      (ring_table),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .coef_rdata      (coef_rdata),
    .resid_rdata     (resid_rdata),
    .table_write     (table_write)
  );

  // SCAN
  // The layout flow stitches the chains and drives scan_out through a gate on scan_en.
  assign scan_out = '0;

endmodule
