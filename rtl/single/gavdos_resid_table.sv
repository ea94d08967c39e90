// Residual tables of all four phases in one SRAM of 256 words of 64 bits, addressed by phase and bin.

module gavdos_resid_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,           // {phase, bin}
  input  logic [63:0]  wdata,
  output logic [255:0] rdata           // one word per phase, phase 3's from the read register
);

  // INPUT REGISTERS
  // The enables clear synchronously, so the macro pins never change between clock edges.
  logic        en_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      en_q <= en;
      we_q <= we;
    end
  end

  // The macro reads its address only in an access and its data only in a
  // write, so these registers are clocked only then. They may differ from
  // the request bus between accesses.
  logic address_clk;
  logic data_clk;

  gavdos_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  gavdos_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (en && we),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge address_clk) begin
    addr_q <= addr;
  end

  always_ff @(posedge data_clk) begin
    wdata_q <= wdata;
  end

  // MACRO
  logic [63:0] dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (en_q),
    .A_WEN       (we_q),
    .A_REN       (en_q & ~we_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ FLAGS
  // The address register may already hold the next access when a read
  // returns, so the phase of each read travels with its flag.
  logic       read_q;
  logic [2:0] hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      hold_q <= '0;
    end else begin
      read_q <= en_q & ~we_q;
      for (int p = 0; p < 3; p++) begin
        hold_q[p] <= en_q & ~we_q & (addr_q[7:6] == 2'(p));
      end
    end
  end

  // READ REGISTER
  // A_DOUT settles late in the cycle, so it feeds these flops with no logic
  // between. The read register takes every word read and stands for phase 3.
  logic read_clk;

  gavdos_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata[255:192] <= dout;
  end

  // HOLDING REGISTERS
  // Phases 0 to 2 keep their last word here, loaded at the same edge as the
  // read register, so a reader sees every phase's word as with one table per
  // phase. Each reader reads phase 3 last.
  for (genvar p = 0; p < 3; p++) begin : g_hold
    logic hold_clk;

    gavdos_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_q[p]),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      rdata[64*p +: 64] <= dout;
    end
  end

endmodule
