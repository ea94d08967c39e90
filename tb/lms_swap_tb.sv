// Directed tests of LMS picks that meet a swap, driven and checked at the ports of gavdos_lin.
`timescale 1ns/100fs

`ifndef KERNEL_TERMS
`define KERNEL_TERMS 3
`endif

module lms_swap_tb;

  localparam int TERMS = `KERNEL_TERMS;

  // Both clocks keep their own grid. Every ring_clk edge falls half a picosecond off the clk grid, so no edge of
  // one clock meets an edge of the other in the same time step.
  localparam real CLK_HALF   = 2.941;
  localparam real RING_HALF  = 10.0;
  localparam real RING_START = 3.0005;
  localparam int  EDGE_LIMIT = 150000;

  // LMS_CFG 0x00 gives N = 1 and STEP_SHIFT 0
  localparam int AVG_LOG2   = 0;
  localparam int STEP_SHIFT = 0;
  localparam int AVERAGE    = 1 << AVG_LOG2;
  localparam int SHIFT      = 16 + AVG_LOG2 + STEP_SHIFT;

  // A reference lies ERROR_STEP plus a multiple of ERROR_SPREAD from its corrected sample, towards zero, so it
  // never clips. The multiple follows the pick's number, so every pair of a phase has its own error and the
  // residual word shows which pair was applied. An odd step makes the rounding of every delta matter.
  localparam int ERROR_STEP   = 15999;
  localparam int ERROR_SPREAD = 211;

  // Every word carries the same four codes, so every word has the same terms and a set gives every word the same
  // corrected samples. The sensor codes sit at the top supply point with zero fractions, so each coefficient is
  // sat16 of the table word plus the residual, and only the corners T[bin][3] and T[bin+1][3] are read.
  localparam logic [47:0] ADC_WORD = {12'h1F1, 12'hC5B, 12'h2C3, 12'h3A5};
  localparam logic [7:0]  SUPPLY   = 8'hC0;

  localparam int BIN_A = 10;
  localparam int BIN_B = 20;
  localparam int BIN_C = 30;
  localparam int BIN_D = 40;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [47:0] adc_samples = ADC_WORD;
  logic        adc_frame = 1'b0;
  logic [63:0] corr_samples;
  logic        corr_frame;
  logic [71:0] wave_in = '0;
  logic [71:0] wave_out;
  logic        ref_start;
  logic [1:0]  ref_phase;
  logic        ref_valid = 1'b0;
  logic [15:0] ref_sample = '0;
  logic        ref_ready;
  logic        sens_valid = 1'b0;
  logic [11:0] sens_temp = '0;
  logic [7:0]  sens_supply = '0;
  logic        sens_ready;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  gavdos_lin #(.KERNEL_TERMS(TERMS)) dut (.*);

  string test_name;
  int    errors;

  // ARITHMETIC
  function automatic longint clip(longint value, longint low, longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic longint sat16(longint value);
    return clip(value, -32768, 32767);
  endfunction

  function automatic longint field(logic [63:0] word, int k);
    return longint'($signed(word[16*k +: 16]));
  endfunction

  function automatic logic [63:0] add_fields(logic [63:0] first, logic [63:0] second);
    logic [63:0] sum;
    for (int k = 0; k < 4; k++)
      sum[16*k +: 16] = 16'(sat16(field(first, k) + field(second, k)));
    return sum;
  endfunction

  function automatic longint sample_term(logic [47:0] word, int phase);
    return longint'($signed(word[12*phase +: 12])) * 16;
  endfunction

  // t1 to t4 of one phase of the constant word, whose previous word is the same
  function automatic void word_terms(int phase, output longint terms [4]);
    longint x;
    longint x_prev;
    x = sample_term(ADC_WORD, phase);
    x_prev = sample_term(ADC_WORD, (phase + 3) % 4);
    terms[0] = x;
    terms[1] = sat16((x * x) >>> 15);
    terms[2] = sat16((terms[1] * x) >>> 15);
    terms[3] = sat16((x * x_prev) >>> 15);
  endfunction

  function automatic longint kernel(logic [63:0] coefficients, int phase);
    longint terms [4];
    longint sum;
    word_terms(phase, terms);
    sum = field(coefficients, 0) * terms[0] + field(coefficients, 2) * terms[2] + field(coefficients, 3) * terms[3];
    if (TERMS == 4)
      sum += field(coefficients, 1) * terms[1];
    return clip((sum + 8192) >>> 14, -32767, 32767);
  endfunction

  // TABLE CONTENTS
  // The residual fields differ from bin to bin and phase to phase. Where (bin / 10 + phase) is odd, the cross field
  // lies near the rail towards which its delta will push, so the sum saturates there. The table word's cross field
  // cancels most of it, which keeps the coefficient small.
  function automatic bit near_rail(int bin, int phase);
    return (bin / 10 + phase) % 2 == 1;
  endfunction

  function automatic logic [63:0] first_residual(int bin, int phase);
    logic [63:0] word;
    int          cross_value;
    cross_value = near_rail(bin, phase) ? 32200 : 1000 + 20 * bin;
    word[15:0]  = 16'(-7844 + 16 * bin + 100 * phase);
    word[31:16] = 16'(-77 + bin);
    word[47:32] = 16'(1500 - 40 * bin + 50 * phase);
    word[63:48] = 16'(phase == 3 ? cross_value : -cross_value);
    return word;
  endfunction

  function automatic logic [63:0] table_word(int bin, int phase);
    logic [63:0] word;
    word[15:0]  = 16'(16384 + 7844 + 30 * bin - 200 * phase);
    word[31:16] = 16'(400 - 10 * bin);
    word[47:32] = 16'(-600 + 25 * bin);
    word[63:48] = 16'(200 + 5 * bin - field(first_residual(bin, phase), 3));
    return word;
  endfunction

  function automatic logic [19:0] code_of(int bin);
    return {SUPPLY, 6'(bin), 6'd0};
  endfunction

  // MODEL OF THE LEARNED STATE
  // Set 0 is the identity that a reset loads. Later sets are numbered in the order in which their updates were
  // seen complete over the ring.
  localparam int SETS = 8;

  int          set_bin [SETS];
  bit          set_identity [SETS];
  logic [63:0] set_coefficients [SETS][4];
  int          set_count [SETS][4];
  longint      set_acc [SETS][4][4];
  int          set_pair_edge [SETS][4];      // ref_start edge of the pair accumulated for the phase
  longint      set_error [SETS][4];
  int          sets_made;
  int          active_set;
  int          shadow_set = -1;

  logic [63:0] resid_model [4][64];
  bit          resid_known [4][64];
  logic [63:0] resid_before [4][64];         // word before its last apply
  int          resid_apply_edge [4][64];     // swap edge of its last apply
  int          resid_set [4][64];            // set whose pair moved it last

  // CORE SIDE
  int unsigned edge_count;

  always @(posedge clk)
    edge_count++;

  typedef struct {
    int     start_edge;
    int     number;
    int     phase;
    int     set;
    bit     answered;
    longint y;
    longint reference;
  } pick_t;

  localparam int MARKER_NONE      = 0;
  localparam int MARKER_NOW       = 1;
  localparam int MARKER_AFTER_REF = 2;

  // Requests from the ring side
  bit          offer_pending;
  logic [19:0] offer_code;
  int          accept_edge;
  int          marker_mode;
  int          marker_offset;                // edges from a ref_start to the edge at which the marker enters R3
  int          marker_apply;                 // 1 the swap must apply, 0 it must not, -1 either
  int          answer_from;                  // picks whose ref_start rose before this edge are not answered
  bit          answer_at_swap;               // answer from the swap edge of the next marker on
  bit          spacing_check;

  // Marker in flight
  int          marker_edge = -10;            // edge that captures the marker word into R0
  int          swap_edge = -10;              // edge at which it enters R3
  bit          swap_on_pick;
  int          swap_old_set;
  int          swaps_done;
  int          last_swap_edge = -100;

  // Picks
  pick_t       picks [$];
  int          last_pick_edge = -1;
  int          first_pick_edge = -1;
  int          pick_total;
  int          gap_errors;
  int          busy_errors;
  int          key_set = -1;                 // the pick whose ref_start rose at the swap edge
  int          key_phase;
  int          key_edge;

  bit          ready_before;

  function automatic void fail(string message);
    errors++;
    $error("%s: %s", test_name, message);
  endfunction

  // A fault of the bench's own sequence ends the run without a FAIL line, so it never counts as a finding.
  function automatic void bench_fault(string message);
    $fatal(1, "%s: bench: %s", test_name, message);
  endfunction

  function automatic logic [63:0] set_samples(int set);
    logic [63:0] samples;
    for (int phase = 0; phase < 4; phase++)
      samples[16*phase +: 16] = 16'(kernel(set_coefficients[set][phase], phase));
    return samples;
  endfunction

  function automatic void apply_set(int set, int edge_number);
    int bin;
    bin = set_bin[set];
    for (int phase = 0; phase < 4; phase++) begin
      logic [63:0] word;
      if (set_count[set][phase] != AVERAGE)
        continue;
      word = resid_model[phase][bin];
      for (int k = 0; k < 4; k++) begin
        longint delta;
        delta = (set_acc[set][phase][k] + (longint'(1) <<< (SHIFT - 1))) >>> SHIFT;
        word[16*k +: 16] = 16'(sat16(field(word, k) + delta));
      end
      resid_before[phase][bin] = resid_model[phase][bin];
      resid_model[phase][bin] = word;
      resid_apply_edge[phase][bin] = edge_number;
      resid_set[phase][bin] = set;
      $display("apply at swap edge %0d: phase %0d bin %0d, pair of ref_start edge %0d, err %0d, 0x%h -> 0x%h",
               edge_number, phase, bin, set_pair_edge[set][phase], set_error[set][phase],
               resid_before[phase][bin], word);
    end
  endfunction

  function automatic void swap_sets(int edge_number);
    bit applies;
    applies = 1'b0;
    for (int phase = 0; phase < 4; phase++)
      if (set_count[active_set][phase] == AVERAGE)
        applies = !set_identity[active_set];
    if (marker_apply >= 0 && applies != marker_apply)
      bench_fault($sformatf("the swap at edge %0d was to apply %0d, but the replaced set %0d gives %0d",
                            edge_number, marker_apply, active_set, applies));
    if (shadow_set < 0)
      bench_fault($sformatf("marker at edge %0d with no complete set", edge_number));
    if (applies)
      apply_set(active_set, edge_number);
    swap_old_set = active_set;
    active_set = shadow_set;
    shadow_set = -1;
    $display("swap at edge %0d: set %0d (bin %0d) replaces set %0d, %s", edge_number, active_set,
             set_bin[active_set], swap_old_set, applies ? "apply pending" : "nothing to apply");
  endfunction

  // A pair is accumulated unless its set is the identity, its phase is full, or a swap came at an edge after its
  // ref_start, up to and including the edge after its reference.
  function automatic void close_pairs(int edge_number);
    while (picks.size() > 0 && picks[0].start_edge + 8 <= edge_number) begin
      pick_t pick;
      longint terms [4];
      longint error;
      pick = picks.pop_front();
      if (pick.start_edge + 8 != edge_number || !pick.answered)
        continue;
      if (last_swap_edge > pick.start_edge && last_swap_edge <= pick.start_edge + 8)
        continue;
      if (set_identity[pick.set] || set_count[pick.set][pick.phase] >= AVERAGE)
        continue;
      word_terms(pick.phase, terms);
      error = pick.reference - pick.y;
      for (int k = 0; k < 4; k++)
        if (!(k == 1 && TERMS == 3))
          set_acc[pick.set][pick.phase][k] += error * terms[k];
      set_count[pick.set][pick.phase]++;
      set_pair_edge[pick.set][pick.phase] = pick.start_edge;
      set_error[pick.set][pick.phase] = error;
    end
  endfunction

  function automatic void watch_picks(int edge_number);
    if (edge_number == swap_edge && swap_on_pick && ref_start !== 1'b1)
      fail($sformatf("the marker word entered R3 at edge %0d, but ref_start did not rise there (last at edge %0d)",
                     edge_number, last_pick_edge));
    if (ref_start !== 1'b1)
      return;

    if (last_pick_edge >= 0 && edge_number - last_pick_edge != 16 && spacing_check) begin
      gap_errors++;
      fail($sformatf("ref_start at edge %0d came %0d edges after the one at edge %0d (last swap at edge %0d)",
                     edge_number, edge_number - last_pick_edge, last_pick_edge, last_swap_edge));
    end
    if (first_pick_edge < 0)
      first_pick_edge = edge_number;
    last_pick_edge = edge_number;
    picks.push_back('{edge_number, pick_total, int'(ref_phase), active_set, 1'b0, 0, 0});
    pick_total++;

    if (edge_number == swap_edge && swap_on_pick) begin
      key_set = active_set;
      key_phase = ref_phase;
      key_edge = edge_number;
      $display("ref_start at edge %0d, the swap edge, phase %0d", edge_number, key_phase);
    end

    if (marker_mode == MARKER_AFTER_REF) begin
      swap_edge = edge_number + marker_offset;
      marker_edge = swap_edge - 3;
      swap_on_pick = marker_offset == 16;
      marker_mode = MARKER_NONE;
      if (answer_at_swap) begin
        answer_from = swap_edge;
        answer_at_swap = 1'b0;
      end
    end
  endfunction

  // The word before the marker must still show the old set, and the marker word the new one.
  function automatic void watch_marker_word(int edge_number);
    logic [63:0] expected;
    if (edge_number == marker_edge + 5) begin
      expected = set_samples(swap_old_set);
      if (corr_frame !== 1'b0 || corr_samples !== expected)
        fail($sformatf("word before the marker: corr_samples 0x%h corr_frame %b, expected 0x%h of set %0d",
                       corr_samples, corr_frame, expected, swap_old_set));
    end
    if (edge_number == marker_edge + 6) begin
      expected = set_samples(active_set);
      if (corr_frame !== 1'b1 || corr_samples !== expected)
        fail($sformatf("marker word: corr_samples 0x%h corr_frame %b, expected 0x%h of set %0d",
                       corr_samples, corr_frame, expected, active_set));
      swaps_done++;
    end
  endfunction

  // LMS_BUSY is watched at the LMS unit, since a register read cannot be placed on an exact edge. A pick keeps it
  // high from its ref_start edge through the edge of its miss, 7 edges later with REF_TIMEOUT 1. A wrong value is
  // reported once for each run of edges.
  bit busy_wrong;
  bit busy_wrong_value;
  int busy_wrong_from;
  int busy_wrong_pick;

  function automatic void report_busy(int edge_number);
    busy_errors++;
    fail($sformatf("LMS busy %b after edges %0d to %0d, expected %b (last ref_start at edge %0d, last swap at edge %0d)",
                   busy_wrong_value, busy_wrong_from, edge_number - 1, !busy_wrong_value, busy_wrong_pick,
                   last_swap_edge));
    busy_wrong = 1'b0;
  endfunction

  function automatic void watch_busy(int edge_number);
    bit expected;
    if (!spacing_check)
      return;
    expected = last_pick_edge >= 0 && edge_number - last_pick_edge <= 7;
    if (dut.u_lms.lms_busy !== expected && !busy_wrong) begin
      busy_wrong = 1'b1;
      busy_wrong_value = dut.u_lms.lms_busy;
      busy_wrong_from = edge_number;
      busy_wrong_pick = last_pick_edge;
    end
    else if (dut.u_lms.lms_busy === expected && busy_wrong)
      report_busy(edge_number);
  endfunction

  function automatic void drive_reference(int edge_number);
    ref_valid = 1'b0;
    ref_sample = '0;
    foreach (picks[i]) begin
      if (picks[i].start_edge + 6 == edge_number && picks[i].start_edge >= answer_from) begin
        longint step;
        step = ERROR_STEP + ERROR_SPREAD * (picks[i].number % 32);
        picks[i].y = longint'($signed(corr_samples[16 * picks[i].phase +: 16]));
        picks[i].reference = picks[i].y >= 0 ? picks[i].y - step : picks[i].y + step;
        picks[i].answered = 1'b1;
        ref_valid = 1'b1;
        ref_sample = 16'(picks[i].reference);
      end
    end
  endfunction

  function automatic void drive_sensor(int edge_number);
    if (sens_valid === 1'b1 && ready_before) begin
      offer_pending = 1'b0;
      accept_edge = edge_number;
      sens_valid = 1'b0;
    end
    else if (offer_pending) begin
      sens_valid = 1'b1;
      {sens_supply, sens_temp} = offer_code;
    end
    ready_before = sens_ready === 1'b1;
  endfunction

  function automatic void drive_adc(int edge_number);
    if (marker_mode == MARKER_NOW) begin
      marker_edge = edge_number + 1;
      swap_edge = marker_edge + 3;
      swap_on_pick = 1'b0;
      marker_mode = MARKER_NONE;
    end
    adc_samples = ADC_WORD;
    adc_frame = edge_number + 1 == marker_edge;
  endfunction

  always @(negedge clk) begin
    int edge_number;
    edge_number = edge_count;
    if (edge_number > EDGE_LIMIT)
      $fatal(1, "%s: no end after %0d edges", test_name, edge_number);
    if (edge_number == swap_edge)
      last_swap_edge = edge_number;
    close_pairs(edge_number);
    if (edge_number == swap_edge)
      swap_sets(edge_number);
    watch_picks(edge_number);
    watch_marker_word(edge_number);
    watch_busy(edge_number);
    drive_reference(edge_number);
    drive_sensor(edge_number);
    drive_adc(edge_number);
  end

  // RING MASTER
  logic [31:0] response_words [$];

  task automatic ring_tick();
    @(negedge ring_clk);
    if (ring_out_valid === 1'b1)
      response_words.push_back(ring_out_data);
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    int waited;
    response_words.delete();
    ring_in_valid = 1'b1;
    ring_in_data = {write, 15'd0, address};
    ring_tick();
    if (write) begin
      ring_in_data = data;
      ring_tick();
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (response_words.size() < 2 && waited < 400) begin
      ring_tick();
      waited++;
    end
    if (response_words.size() < 2)
      $fatal(1, "%s: no ring response to address 0x%h", test_name, address);
    if (response_words[0][17:16] != 2'd0)
      $fatal(1, "%s: ring status %0d at address 0x%h", test_name, response_words[0][17:16], address);
    value = response_words[1];

    // The next header may come from the second cycle after the second response word on.
    repeat (2)
      ring_tick();
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_access(1'b1, address, data, value);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    ring_access(1'b0, address, '0, value);
  endtask

  // REGISTERS AND TABLES
  localparam logic [15:0] CTRL        = 16'h0001;
  localparam logic [15:0] STATUS      = 16'h0002;
  localparam logic [15:0] SWAP_COUNT  = 16'h0003;
  localparam logic [15:0] SKIP_COUNT  = 16'h0004;
  localparam logic [15:0] SENS_CODE   = 16'h0005;
  localparam logic [15:0] LMS_CFG     = 16'h0007;
  localparam logic [15:0] REF_DELAY   = 16'h0008;
  localparam logic [15:0] REF_TIMEOUT = 16'h0009;
  localparam logic [15:0] REF_QUIET   = 16'h000A;
  localparam logic [15:0] RING_STATUS = 16'hFF00;

  function automatic logic [15:0] coefficient_address(int phase, int word);
    return 16'h1000 + 16'(512 * phase) + 16'(2 * word);
  endfunction

  function automatic logic [15:0] residual_address(int phase, int bin);
    return 16'h2000 + 16'(128 * phase) + 16'(2 * bin);
  endfunction

  task automatic write_word(input logic [15:0] address, input logic [63:0] word);
    ring_write(address, word[31:0]);
    ring_write(address | 16'h1, word[63:32]);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [63:0] word);
    ring_read(address, word[31:0]);
    ring_read(address | 16'h1, word[63:32]);
  endtask

  task automatic load_tables();
    int bin_list [4] = '{BIN_A, BIN_B, BIN_C, BIN_D};
    foreach (bin_list[i]) begin
      for (int phase = 0; phase < 4; phase++) begin
        write_word(coefficient_address(phase, 4 * bin_list[i] + 3), table_word(bin_list[i], phase));
        write_word(coefficient_address(phase, 4 * (bin_list[i] + 1) + 3), table_word(bin_list[i], phase));
        write_word(residual_address(phase, bin_list[i]), first_residual(bin_list[i], phase));
        resid_model[phase][bin_list[i]] = first_residual(bin_list[i], phase);
        resid_known[phase][bin_list[i]] = 1'b1;
      end
    end
  endtask

  task automatic write_settings(input int timeout);
    ring_write(LMS_CFG, {25'd0, 3'(AVG_LOG2), 4'(STEP_SHIFT)});
    ring_write(REF_DELAY, 32'd0);
    ring_write(REF_TIMEOUT, 32'(timeout));
    ring_write(REF_QUIET, 32'd0);
  endtask

  // SEQUENCE STEPS
  task automatic reset_block();
    fork
      begin
        repeat (24)
          @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (6)
          ring_tick();
        ring_rst_n = 1'b1;
        repeat (4)
          ring_tick();
      end
    join
    for (int poll = 0; ; poll++) begin
      logic [31:0] value;
      ring_read(RING_STATUS, value);
      if (value[1] == 1'b0)
        break;
      if (poll > 50)
        $fatal(1, "%s: RING_STATUS still shows the core in reset", test_name);
    end
    set_identity[0] = 1'b1;
    set_bin[0] = 0;
    for (int phase = 0; phase < 4; phase++)
      set_coefficients[0][phase] = 64'h0000_0000_0000_4000;
  endtask

  task automatic offer(input logic [19:0] code);
    offer_code = code;
    offer_pending = 1'b1;
    while (offer_pending)
      ring_tick();
    while (edge_count < accept_edge + 3)
      ring_tick();
  endtask

  // The update is seen complete once COMPLETE is set for the offered code and no update runs. The set's
  // coefficients are the table word plus the residual that the model holds at that time.
  task automatic wait_complete(input int bin);
    logic [31:0] status;
    logic [31:0] code;
    int          set;
    for (int poll = 0; ; poll++) begin
      ring_read(STATUS, status);
      if (status[0] && !status[3]) begin
        ring_read(SENS_CODE, code);
        if (code[19:0] == code_of(bin))
          break;
      end
      if (poll > 200)
        $fatal(1, "%s: the update for bin %0d did not complete (STATUS 0x%h)", test_name, bin, status);
    end
    set = ++sets_made;
    set_bin[set] = bin;
    set_identity[set] = 1'b0;
    for (int phase = 0; phase < 4; phase++)
      set_coefficients[set][phase] = add_fields(table_word(bin, phase), resid_model[phase][bin]);
    shadow_set = set;
  endtask

  // Updates run with LMS_EN low, and ctrl_after is written once the set is complete.
  task automatic prepare_set(input int bin, input logic [31:0] ctrl_after);
    ring_write(CTRL, 32'd0);
    offer(code_of(bin));
    ring_write(CTRL, 32'd1);
    wait_complete(bin);
    ring_write(CTRL, ctrl_after);
  endtask

  task automatic place_marker(input int mode, input int offset, input int apply);
    int target;
    target = swaps_done + 1;
    marker_apply = apply;
    marker_offset = offset;
    marker_mode = mode;
    while (swaps_done < target)
      ring_tick();
  endtask

  task automatic wait_full(input int set);
    bit full;
    do begin
      ring_tick();
      full = 1'b1;
      for (int phase = 0; phase < 4; phase++)
        if (set_count[set][phase] < AVERAGE)
          full = 1'b0;
    end while (!full);
  endtask

  task automatic wait_picks(input int count);
    int target;
    target = pick_total + count;
    while (pick_total < target)
      ring_tick();
  endtask

  task automatic wait_lms_idle();
    logic [31:0] status;
    for (int poll = 0; ; poll++) begin
      ring_read(STATUS, status);
      if (!status[4])
        break;
      if (poll > 50)
        $fatal(1, "%s: LMS_BUSY stays set (STATUS 0x%h)", test_name, status);
    end
  endtask

  // Every residual word the bench wrote is read back and compared with the model, and the swap counter with the
  // markers.
  task automatic check_tables(input int swaps);
    logic [31:0] value;
    for (int phase = 0; phase < 4; phase++) begin
      for (int bin = 0; bin < 64; bin++) begin
        logic [63:0] word;
        if (!resid_known[phase][bin])
          continue;
        read_word(residual_address(phase, bin), word);
        if (word === resid_model[phase][bin])
          continue;
        if (resid_apply_edge[phase][bin] == 0)
          fail($sformatf("residual phase %0d bin %0d read 0x%h, expected 0x%h unchanged", phase, bin, word,
                         resid_model[phase][bin]));
        else
          fail($sformatf({"residual phase %0d bin %0d read 0x%h, expected 0x%h (0x%h moved by the pair of the ",
                          "ref_start at edge %0d, err %0d, applied at the swap at edge %0d)"}, phase, bin, word,
                         resid_model[phase][bin], resid_before[phase][bin],
                         set_pair_edge[resid_set[phase][bin]][phase], set_error[resid_set[phase][bin]][phase],
                         resid_apply_edge[phase][bin]));
      end
    end
    ring_read(SWAP_COUNT, value);
    if (value != 32'(swaps))
      fail($sformatf("SWAP_COUNT reads %0d after %0d markers", value, swaps));
    ring_read(SKIP_COUNT, value);
    if (value != 0)
      fail($sformatf("SKIP_COUNT reads %0d", value));
  endtask

  // TESTS
  // The pick whose ref_start rose at the swap edge must have been accumulated into the new set.
  task automatic check_key_pick(input int set);
    if (key_set != set)
      fail($sformatf("no ref_start at the swap edge %0d", swap_edge));
    else if (set_pair_edge[set][key_phase] != key_edge)
      bench_fault($sformatf("the pick at the swap edge %0d was not accumulated", key_edge));
  endtask

  task automatic show_key_pick(input int set);
    logic [63:0] samples;
    samples = set_samples(set);
    $display("pick at the swap edge %0d: phase %0d, bin %0d, y %0d, err %0d, word 0x%h, expected 0x%h", key_edge,
             key_phase, set_bin[set], $signed(samples[16*key_phase +: 16]), set_error[set][key_phase],
             resid_before[key_phase][set_bin[set]], resid_model[key_phase][set_bin[set]]);
  endtask

  // A pick whose ref_start rises at the edge at which the marker word enters R3 belongs to the new set, and the
  // next apply must move its phase's residual word by its pair. Here the swap replaces a set whose four phases are
  // full, so it also makes an apply pending.
  task automatic pick_at_swap_apply();
    int set;
    write_settings(4);
    load_tables();

    prepare_set(BIN_A, 32'd0);
    place_marker(MARKER_NOW, 0, 0);
    ring_write(CTRL, 32'd2);
    wait_full(active_set);

    prepare_set(BIN_B, 32'd2);
    place_marker(MARKER_AFTER_REF, 16, 1);
    set = active_set;
    wait_full(set);
    check_key_pick(set);

    prepare_set(BIN_C, 32'd0);
    place_marker(MARKER_NOW, 0, 1);
    wait_lms_idle();
    show_key_pick(set);
    check_tables(3);
  endtask

  // The same with swaps at the pick's edge that apply nothing: the first replaces the identity, the second a
  // learned set none of whose phases had a pair. Before the second, every pick misses, and references are given
  // again from the pick at the swap edge on.
  task automatic pick_at_swap_no_apply();
    int set;
    write_settings(4);
    load_tables();

    prepare_set(BIN_B, 32'd2);
    place_marker(MARKER_AFTER_REF, 16, 0);
    set = active_set;
    wait_full(set);
    check_key_pick(set);
    prepare_set(BIN_C, 32'd0);
    place_marker(MARKER_NOW, 0, 1);
    wait_lms_idle();
    show_key_pick(set);

    answer_from = EDGE_LIMIT;
    prepare_set(BIN_A, 32'd2);
    wait_picks(2);
    answer_at_swap = 1'b1;
    place_marker(MARKER_AFTER_REF, 16, 0);
    set = active_set;
    wait_full(set);
    check_key_pick(set);
    prepare_set(BIN_D, 32'd0);
    place_marker(MARKER_NOW, 0, 1);
    wait_lms_idle();
    show_key_pick(set);
    check_tables(4);
  endtask

  // With no reference every pick misses, so ref_start rises every 16 edges. Swaps that apply nothing must keep
  // that spacing and leave LMS_BUSY low outside the picks. The first swap replaces the identity, the second a set
  // with no pair, in the middle of a gap, and the third comes at a ref_start edge.
  task automatic swap_no_apply_spacing();
    answer_from = EDGE_LIMIT;
    write_settings(1);
    load_tables();
    spacing_check = 1'b1;

    offer(code_of(BIN_A));
    ring_write(CTRL, 32'd3);
    wait_complete(BIN_A);
    wait_picks(2);
    place_marker(MARKER_NOW, 0, 0);

    offer(code_of(BIN_B));
    wait_complete(BIN_B);
    place_marker(MARKER_AFTER_REF, 10, 0);

    offer(code_of(BIN_C));
    wait_complete(BIN_C);
    place_marker(MARKER_AFTER_REF, 16, 0);
    wait_picks(4);

    spacing_check = 1'b0;
    if (busy_wrong)
      report_busy(edge_count + 1);
    $display("ref_start from edge %0d to edge %0d: %0d picks, %0d gaps other than 16, %0d runs of a wrong LMS busy",
             first_pick_edge, last_pick_edge, pick_total, gap_errors, busy_errors);
    ring_write(CTRL, 32'd0);
    check_tables(3);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "lms_swap_tb: no +test given");
    $display("lms_swap_tb: %s, KERNEL_TERMS %0d", test_name, TERMS);

    fork
      forever #(CLK_HALF) clk = ~clk;
      begin
        #(RING_START);
        forever #(RING_HALF) ring_clk = ~ring_clk;
      end
    join_none

    reset_block();
    case (test_name)
      "pick_at_swap_apply":    pick_at_swap_apply();
      "pick_at_swap_no_apply": pick_at_swap_no_apply();
      "swap_no_apply_spacing": swap_no_apply_spacing();
      default:                 $fatal(1, "lms_swap_tb: unknown test %s", test_name);
    endcase

    if (errors == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end
    $display("FAIL %s: %0d errors", test_name, errors);
    $fatal(1, "%s failed", test_name);
  end

endmodule
