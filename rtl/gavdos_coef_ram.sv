// Coefficient table of one phase, 256 words of 64 bits, with registered ports.

module gavdos_coef_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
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

  // READ REGISTER
  // A_DOUT settles late in the cycle, so it feeds these flops with no logic
  // between. It changes only after a read, so the flops are clocked at the
  // edge after each read and hold the same word as A_DOUT otherwise.
  logic read_q;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= en_q & ~we_q;
    end
  end

  gavdos_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
