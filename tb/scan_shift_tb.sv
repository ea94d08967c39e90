// Shift testbench that flushes every scan chain of the netlist with two patterns.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int  MARGIN = 256;       // shifts beyond the longest chain in each pattern
  localparam int  MAX_LENGTH = 2048;
  localparam int  MIN_OVERLAP = 64;   // pseudo-random bits needed to measure a length

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [47:0] adc_samples;
  logic        adc_frame;
  logic [63:0] corr_samples;
  logic        corr_frame;
  logic [71:0] wave_in;
  logic [71:0] wave_out;
  logic        ref_start;
  logic [1:0]  ref_phase;
  logic        ref_valid;
  logic [15:0] ref_sample;
  logic        ref_ready;
  logic        sens_valid;
  logic [11:0] sens_temp;
  logic [7:0]  sens_supply;
  logic        sens_ready;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  gavdos_lin dut (.*);

  // SHIFT CLOCKS
  // Both domains shift at 25 MHz on the same edges.
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  assign ring_clk = clk;

  // CHAIN STATE
  int   length [CHAINS];
  int   longest;
  int   half;
  int   shifts;
  bit   stream [CHAINS][];
  logic observed [CHAINS][];

  // Shifts after which the pseudo-random part of the stream leaves scan_out, in either polarity, or -1.
  function automatic int measured_length(input int chain);
    for (int delay = 1; delay + half + MIN_OVERLAP <= shifts; delay++) begin
      logic polarity;
      bit   fits;

      polarity = observed[chain][half + delay] ^ stream[chain][half];
      fits = !$isunknown(polarity);
      for (int shift = half + delay; fits && shift <= shifts; shift++)
        fits = observed[chain][shift] === (stream[chain][shift - delay] ^ polarity);
      if (fits)
        return delay;
    end
    return -1;
  endfunction

  // SHIFT
  initial begin
    logic [31:0] random_state;
    int          failures;

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    adc_samples = '0;
    adc_frame = 1'b0;
    wave_in = '0;
    ref_valid = 1'b0;
    ref_sample = '0;
    sens_valid = 1'b0;
    sens_temp = '0;
    sens_supply = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_in = '0;

    // Chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +chain_length%0d given", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
    end
    half = longest + MARGIN;
    shifts = 2 * half;

    // Patterns
    // The first half of each stream is 0011 repeated, the second a xorshift sequence seeded per chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[shifts + 1];
      observed[chain] = new[shifts + 1];
      random_state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int shift = 0; shift <= shifts; shift++) begin
        if (shift < half) begin
          stream[chain][shift] = shift[1];
        end else begin
          random_state ^= random_state << 13;
          random_state ^= random_state >> 17;
          random_state ^= random_state << 5;
          stream[chain][shift] = random_state[0];
        end
      end
    end

    // Shift loop
    // observed[chain][n] is scan_out after n shifts, and stream[chain][n] is shifted in by shift n + 1.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream[chain][0];
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain] = stream[chain][shift];
      end
    end

    // Compare
    // Polarity is not traced through the netlist. It is taken from the first flush bit that reaches
    // scan_out, and every later bit of both patterns must then match it exactly.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int       first_unknown;
      int       first_mismatch;
      logic     polarity;
      int       delay;

      first_unknown = -1;
      first_mismatch = -1;
      polarity = observed[chain][length[chain]] ^ stream[chain][0];
      for (int shift = length[chain]; shift <= shifts; shift++) begin
        if ($isunknown(observed[chain][shift])) begin
          if (first_unknown < 0)
            first_unknown = shift;
        end else if (first_mismatch < 0 && !$isunknown(polarity) &&
                     observed[chain][shift] !== (stream[chain][shift - length[chain]] ^ polarity)) begin
          first_mismatch = shift;
        end
      end

      if (first_unknown >= 0 || first_mismatch >= 0) begin
        delay = measured_length(chain);
        if (delay >= 0 && delay != length[chain])
          $error("chain %0d: data leaves after %0d shifts, the chain list gives length %0d", chain, delay,
                 length[chain]);
        else if (first_unknown >= 0)
          $error("chain %0d: scan_out unknown after %0d shifts", chain, first_unknown);
        else
          $error("chain %0d: scan_out differs from scan_in after %0d shifts", chain, first_mismatch);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d shifts checked, %s", chain, length[chain],
                 shifts - length[chain] + 1, polarity ? "inverted" : "true");
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, shifts);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  // WATCHDOG
  initial begin
    #((4 * MAX_LENGTH + 4 * MARGIN + 16) * PERIOD_NS);
    $fatal(1, "time-out");
  end

endmodule
