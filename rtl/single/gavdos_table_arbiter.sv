// Grants the coefficient tables and the residual table to the LMS unit, the interpolator or the ring.

module gavdos_table_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_lms,
  input  logic         req_interp,
  input  logic         req_ring,
  output logic         grant_lms,
  output logic         grant_interp,
  output logic         grant_ring,
  input  logic         interp_coef_en,
  input  logic [7:0]   interp_coef_addr,
  input  logic         interp_resid_en,
  input  logic [7:0]   interp_resid_addr,
  input  logic         lms_resid_en,
  input  logic         lms_resid_we,
  input  logic [7:0]   lms_resid_addr,
  input  logic [63:0]  lms_resid_wdata,
  input  logic         ring_en,
  input  logic         ring_we,
  input  logic [2:0]   ring_table,
  input  logic [7:0]   ring_addr,
  input  logic [63:0]  ring_wdata,
  output logic [3:0]   coef_en,
  output logic [3:0]   coef_we,
  output logic [31:0]  coef_addr,
  output logic [255:0] coef_wdata,
  output logic         resid_en,
  output logic         resid_we,
  output logic [7:0]   resid_addr,     // {phase, bin}
  output logic [63:0]  resid_wdata
);

  // GRANTS
  logic holding;

  assign holding = (grant_lms & req_lms) | (grant_interp & req_interp) | (grant_ring & req_ring);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_lms    <= 1'b0;
      grant_interp <= 1'b0;
      grant_ring   <= 1'b0;
    end else if (!holding) begin
      grant_lms    <= req_lms;
      grant_interp <= req_interp & ~req_lms;
      grant_ring   <= req_ring & ~req_lms & ~req_interp;
    end
  end

  // RING DECODE
  logic       ring_access;
  logic [3:0] ring_phase;

  assign ring_access = grant_ring & ring_en;

  always_comb begin
    ring_phase = '0;
    ring_phase[ring_table[1:0]] = 1'b1;
  end

  // COEFFICIENT TABLES
  for (genvar p = 0; p < 4; p++) begin : g_coef
    logic ring_hit;

    assign ring_hit = ring_access & ~ring_table[2] & ring_phase[p];

    assign coef_en[p]             = (grant_interp & interp_coef_en) | ring_hit;
    assign coef_we[p]             = ring_hit & ring_we;
    assign coef_addr[8*p +: 8]    = grant_ring ? ring_addr : interp_coef_addr;
    assign coef_wdata[64*p +: 64] = ring_wdata;
  end

  // RESIDUAL TABLE
  // One port for all phases. Only the granted requester drives it, and each
  // requester issues at most one access per cycle.
  logic resid_ring_hit;
  logic resid_lms_hit;

  assign resid_ring_hit = ring_access & ring_table[2];
  assign resid_lms_hit  = grant_lms & lms_resid_en;

  assign resid_en    = resid_lms_hit | (grant_interp & interp_resid_en) | resid_ring_hit;
  assign resid_we    = (resid_lms_hit & lms_resid_we) | (resid_ring_hit & ring_we);
  assign resid_wdata = grant_lms ? lms_resid_wdata : ring_wdata;

  always_comb begin
    if (grant_lms) begin
      resid_addr = lms_resid_addr;
    end else if (grant_interp) begin
      resid_addr = interp_resid_addr;
    end else begin
      resid_addr = {ring_table[1:0], ring_addr[5:0]};
    end
  end

endmodule
