// Seeded stimulus for gavdos_lin that reacts only to the ports and prints every output at every clock edge.
`timescale 1ns/100fs

module lockstep_tb;

  // Both clocks keep their own grid. clk changes on whole picoseconds, and every ring_clk edge falls half a
  // picosecond off them, so no edge of one clock ever meets an edge of the other in the same time step.
  localparam real CLK_HALF  = 2.941;
  localparam real RING_HALF = 10.0;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [47:0] adc_samples = '0;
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

  gavdos_lin dut (.*);

  // RANDOM NUMBERS
  // Each clock domain draws from its own generator, so the order in which the simulator wakes the two domains
  // cannot change the stimulus.
  longint unsigned core_state;
  longint unsigned ring_state;

  function automatic longint unsigned mix64(longint unsigned z);
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int unsigned core_draw();
    core_state += 64'h9E37_79B9_7F4A_7C15;
    return 32'(mix64(core_state) >> 32);
  endfunction

  function automatic int core_pick(int low, int high);
    return low + int'(core_draw() % (high - low + 1));
  endfunction

  function automatic bit core_chance(int one_in);
    return core_draw() % one_in == 0;
  endfunction

  function automatic int unsigned ring_draw();
    ring_state += 64'h9E37_79B9_7F4A_7C15;
    return 32'(mix64(ring_state) >> 32);
  endfunction

  function automatic int ring_pick(int low, int high);
    return low + int'(ring_draw() % (high - low + 1));
  endfunction

  function automatic bit ring_chance(int one_in);
    return ring_draw() % one_in == 0;
  endfunction

  // RUN SETTINGS AND CLOCKS
  int unsigned seed;
  int unsigned cycle_limit;
  int          scan_busy;          // scan_en may rise while the tables are in use
  real         ring_offset;

  int unsigned edge_count;
  real         edge_time;
  int unsigned ring_edge_count;
  real         ring_edge_time;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 100000;
    if (!$value$plusargs("scan_busy=%d", scan_busy))
      scan_busy = 0;
    core_state = mix64(64'(seed) * 2 + 1);
    ring_state = mix64(64'(seed) * 2 + 2);
    ring_offset = 1.0 + real'((seed * 7919) % 19000) / 1000.0 + 0.0005;

    $display("H T edge time in:stimulus corr_samples corr_frame wave_out ref_start ref_phase ref_ready sens_ready scan_out");
    $display("H R edge time in:ring_rst_n in:ring_in_valid in:ring_in_data ring_out_valid ring_out_data");
    $display("lockstep: seed %0d, %0d cycles, ring_clk offset %0.4f ns, scan while busy %0d", seed, cycle_limit,
             ring_offset, scan_busy);

    fork
      forever #(CLK_HALF) clk = ~clk;
      begin
        #(ring_offset);
        forever #(RING_HALF) ring_clk = ~ring_clk;
      end
      ring_master();
    join_none
  end

  always @(posedge clk) begin
    edge_count++;
    edge_time = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge_count++;
    ring_edge_time = $realtime;
  end

  // SHARED BETWEEN THE DOMAINS
  // The ring master writes these at ring_clk falling edges and the core driver reads them at clk falling edges,
  // or the other way round, which never share a time step.
  int          core_reset_requests;
  int          core_reset_count;
  int          scan_requests;
  int          ref_delay_setting = 0;
  int          ref_timeout_setting = 256;
  int          recent_bins [8] = '{0, 9, 18, 27, 36, 45, 54, 63};
  bit          scan_hold;          // markers, sensor codes and ring accesses held back for a shift
  bit          ring_paused;        // the ring master has seen scan_hold and has no access open
  int          recent_next;
  bit          learned [4][64];    // residual words that an apply changed and no read-back has shown yet

  // EVENT COUNTS
  int unsigned markers;
  int unsigned marker_gaps [8];    // 0, 1, 2, 3, 4-15, 16-63, 64-511, 512 and more
  int unsigned codes_offered;
  int unsigned codes_accepted;
  int unsigned codes_top_bin;
  int unsigned codes_top_point;
  int unsigned answers_planned;
  int unsigned stray_references;
  int unsigned floods;
  int unsigned updates;
  int unsigned updates_in_test_mode;
  int unsigned swaps;
  int unsigned skips;
  int unsigned applies;
  int unsigned applied_phases;
  int unsigned apply_writes;
  int unsigned learned_sets;        // updates that read a residual word an apply had changed
  int unsigned pairs;
  int unsigned accumulated;
  int unsigned misses;
  int unsigned drops;
  int unsigned core_resets;
  int unsigned resets_in_update;
  int unsigned resets_in_apply;
  int unsigned resets_in_learned_apply;
  int unsigned resets_in_test_mode;
  int unsigned scan_episodes;
  int unsigned settle_timeouts;
  int unsigned scan_cycles;
  int unsigned scan_busy_cycles;
  int unsigned test_mode_cycles;

  int unsigned ring_writes;
  int unsigned ring_reads;
  int unsigned table_words_written;
  int unsigned table_low_halves;
  int unsigned table_reads;
  int unsigned residual_reads;
  int unsigned learned_read_back;
  int unsigned status_reset_answers;
  int unsigned status_address_answers;
  int unsigned overruns;
  int unsigned unanswered;
  int unsigned ring_resets;
  int unsigned ring_resets_in_access;
  int unsigned both_resets;
  int unsigned core_resets_in_access;

  // TRACE
  function automatic logic [31:0] stimulus_hash();
    logic [191:0] inputs;
    logic [63:0]  hash;
    inputs = {22'd0, adc_samples, adc_frame, wave_in, ref_valid, ref_sample, sens_valid, sens_temp, sens_supply,
              rst_n, test_mode, scan_en, scan_in};
    hash = '0;
    for (int i = 0; i < 3; i++)
      hash = mix64(hash ^ inputs[64*i +: 64]);
    return hash[31:0];
  endfunction

  function automatic void trace_core();
    $display("T %0d %0.4f %h %h %b %h %b %h %b %b %h", edge_count, edge_time, stimulus_hash(), corr_samples,
             corr_frame, wave_out, ref_start, ref_phase, ref_ready, sens_ready, scan_out);
  endfunction

  function automatic void trace_ring();
    $display("R %0d %0.4f %b %b %h %b %h", ring_edge_count, ring_edge_time, ring_rst_n, ring_in_valid, ring_in_data,
             ring_out_valid, ring_out_data);
  endfunction

  // EVENT MONITOR
  // Internal signals are read here for the event counts alone. They exist under the same names in both RTL sets,
  // and nothing that is driven depends on them.
  bit         last_interp_rst_n;
  bit         last_lms_rst_n;
  bit         last_update_busy;
  bit         last_apply_active;
  bit         last_apply_pending;
  bit         update_learned;

  function automatic void watch_events();
    if (dut.bc_last === 1'b1) begin
      updates++;
      if (test_mode)
        updates_in_test_mode++;
      if (update_learned)
        learned_sets++;
      update_learned = 0;
    end
    if (dut.u_interp.req === 1'b1 && dut.u_interp.grant === 1'b1 && dut.u_interp.step == 0)
      for (int p = 0; p < 4; p++)
        if (learned[p][dut.u_interp.bin])
          update_learned = 1;
    if (dut.swap === 1'b1)
      swaps++;
    if (dut.skip === 1'b1)
      skips++;
    if (dut.u_lms.read_issue === 1'b1) begin
      applies++;
      applied_phases += $countones(dut.u_lms.apply_mask);
    end
    if (dut.u_lms.write_enable !== 4'b0000 && dut.lms_rst_n === 1'b1) begin
      apply_writes++;
      for (int p = 0; p < 4; p++)
        if (dut.u_lms.write_enable[p] === 1'b1)
          learned[p][dut.u_lms.apply_bin] = 1;
    end
    if (dut.pair_pulse === 1'b1)
      pairs++;
    if (dut.u_lms.accumulate === 1'b1)
      accumulated++;
    if (dut.miss_pulse === 1'b1)
      misses++;
    if (dut.drop_pulse === 1'b1)
      drops++;

    if (last_interp_rst_n && dut.interp_rst_n !== 1'b1 && last_update_busy)
      resets_in_update++;
    if (last_lms_rst_n && dut.lms_rst_n !== 1'b1 && last_apply_active) begin
      resets_in_apply++;
      if (last_apply_pending)
        resets_in_learned_apply++;
    end
    last_interp_rst_n  = dut.interp_rst_n === 1'b1;
    last_lms_rst_n     = dut.lms_rst_n === 1'b1;
    last_update_busy   = dut.update_busy === 1'b1;
    last_apply_active  = dut.u_lms.apply_state != 0;
    last_apply_pending = dut.u_lms.apply_pending === 1'b1;

    if (test_mode)
      test_mode_cycles++;
    if (scan_en) begin
      scan_cycles++;
      if (dut.update_busy === 1'b1 || dut.u_lms.apply_state != 0)
        scan_busy_cycles++;
    end
  endfunction

  // CORE RESET
  int  core_reset_left;
  int  core_reset_requests_seen;
  int  release_edge;
  bit  update_trap;
  int  update_trap_run;
  int  low_ready_run;
  bit  apply_trap;
  int  apply_trap_left;

  function automatic void start_core_reset();
    rst_n = 1'b0;
    core_reset_left = core_pick(16, 60);
    core_reset_count++;
    core_resets++;
    if (test_mode)
      resets_in_test_mode++;
    ref_delay_setting = 0;
    ref_timeout_setting = 256;
  endfunction

  // A reset is started on the ring master's request, a number of cycles into a run of sens_ready low (an update),
  // a number of cycles after a marker (the apply after a swap), or at any cycle.
  function automatic void drive_reset();
    bit fire;
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1'b1;
        release_edge = edge_count;
      end
      return;
    end

    fire = 0;
    if (core_reset_requests != core_reset_requests_seen) begin
      core_reset_requests_seen = core_reset_requests;
      fire = 1;
    end

    if (!update_trap && core_chance(20000)) begin
      update_trap = 1;
      update_trap_run = core_pick(3, 42);
      low_ready_run = 0;
    end
    if (update_trap && edge_count > release_edge + 8) begin
      low_ready_run = (sens_ready === 1'b0) ? low_ready_run + 1 : 0;
      if (low_ready_run == update_trap_run) begin
        fire = 1;
        update_trap = 0;
      end
    end

    if (!apply_trap && apply_trap_left == 0 && core_chance(15000))
      apply_trap = 1;
    if (apply_trap_left > 0) begin
      apply_trap_left--;
      if (apply_trap_left == 0)
        fire = 1;
    end

    if (core_chance(200000))
      fire = 1;
    if (fire)
      start_core_reset();
  endfunction

  // TEST MODE AND SCAN SHIFT
  // An episode raises test_mode with scan_en low, shifts one to three times with scan_in toggling, and ends with
  // the core reset that test mode requires. Unless +scan_busy=1, markers, sensor codes and ring accesses stop, and
  // the shift waits until sens_ready has been high for 64 cycles with the ring master paused, so that no update
  // or apply holds the tables while scan_en is high. In shift the table wrappers' registers load at every edge,
  // and the single table's holding registers then all take the last word read.
  int scan_requests_seen;
  int scan_state;
  int scan_left;
  int scan_shifts;
  int ready_run;

  localparam int SCAN_OFF     = 0;
  localparam int SCAN_FUNC    = 1;
  localparam int SCAN_SETTLE  = 2;
  localparam int SCAN_SHIFT   = 3;
  localparam int SCAN_CAPTURE = 4;
  localparam int SCAN_TAIL    = 5;
  localparam int SCAN_EXIT    = 6;

  function automatic void drive_test_mode();
    ready_run = (sens_ready === 1'b1 && ring_paused) ? ready_run + 1 : 0;
    case (scan_state)
      SCAN_OFF: begin
        if (scan_requests != scan_requests_seen && core_reset_left == 0) begin
          scan_requests_seen = scan_requests;
          scan_episodes++;
          test_mode = 1'b1;
          scan_state = SCAN_FUNC;
          scan_left = core_chance(2) ? core_pick(1, 400) : core_pick(400, 3000);
        end
      end
      SCAN_FUNC: begin
        if (--scan_left <= 0) begin
          scan_state = SCAN_SETTLE;
          scan_hold = !scan_busy;
          scan_left = 20000;
          scan_shifts = core_pick(1, 3);
        end
      end
      SCAN_SETTLE: begin
        scan_left--;
        if (scan_left <= 0)
          settle_timeouts++;
        if (scan_busy || ready_run >= 64 || scan_left <= 0) begin
          scan_state = SCAN_SHIFT;
          scan_en = 1'b1;
          scan_left = core_pick(8, 120);
        end
      end
      SCAN_SHIFT: begin
        if (--scan_left <= 0) begin
          scan_en = 1'b0;
          scan_shifts--;
          scan_state = (scan_shifts > 0) ? SCAN_CAPTURE : SCAN_TAIL;
          scan_left = core_pick(1, 12);
        end
      end
      SCAN_CAPTURE: begin
        if (--scan_left <= 0) begin
          scan_state = scan_busy ? SCAN_SHIFT : SCAN_SETTLE;
          scan_en = scan_busy;
          scan_left = scan_busy ? core_pick(8, 120) : 20000;
        end
      end
      SCAN_TAIL: begin
        if (--scan_left <= 0) begin
          if (core_chance(2)) begin
            test_mode = 1'b0;
            scan_state = SCAN_OFF;
            scan_hold = 0;
            if (core_reset_left == 0)
              start_core_reset();
          end
          else begin
            if (core_reset_left == 0)
              start_core_reset();
            scan_state = SCAN_EXIT;
            scan_left = core_pick(1, 12);
          end
        end
      end
      SCAN_EXIT: begin
        if (--scan_left <= 0 || core_reset_left <= 1) begin
          test_mode = 1'b0;
          scan_state = SCAN_OFF;
          scan_hold = 0;
        end
      end
      default: scan_state = SCAN_OFF;
    endcase
  endfunction

  // ADC WORDS AND MARKERS
  int frame_gap;
  int frame_gap_drawn;

  function automatic int draw_gap();
    int r;
    r = core_pick(0, 99);
    if (r < 20)
      return core_pick(0, 3);
    else if (r < 40)
      return core_pick(4, 63);
    else if (r < 75)
      return core_pick(64, 700);
    else
      return core_pick(700, 4000);
  endfunction

  function automatic void count_gap(int gap);
    if (gap < 4)
      marker_gaps[gap]++;
    else if (gap < 16)
      marker_gaps[4]++;
    else if (gap < 64)
      marker_gaps[5]++;
    else if (gap < 512)
      marker_gaps[6]++;
    else
      marker_gaps[7]++;
  endfunction

  function automatic void drive_adc();
    for (int lane = 0; lane < 4; lane++) begin
      int r;
      r = core_pick(0, 99);
      if (r < 4)
        adc_samples[12*lane +: 12] = 12'h800;
      else if (r < 8)
        adc_samples[12*lane +: 12] = 12'h7FF;
      else if (r < 14)
        adc_samples[12*lane +: 12] = 12'(core_pick(0, 63) - 32);
      else
        adc_samples[12*lane +: 12] = 12'(core_draw());
    end

    adc_frame = 1'b0;
    if (scan_hold)
      return;
    if (frame_gap > 0) begin
      frame_gap--;
      return;
    end
    adc_frame = 1'b1;
    markers++;
    if (markers > 1)
      count_gap(frame_gap_drawn);
    frame_gap_drawn = draw_gap();
    frame_gap = frame_gap_drawn;
    if (apply_trap) begin
      apply_trap = 0;
      apply_trap_left = core_pick(3, 32);
    end
  endfunction

  // SENSOR CODES
  localparam int SENSOR_IDLE   = 0;
  localparam int SENSOR_OFFER  = 1;
  localparam int SENSOR_CHURN  = 2;
  localparam int SENSOR_REPEAT = 3;

  int          sensor_mode;
  int          sensor_left;
  logic [19:0] sensor_code;
  logic [19:0] last_accepted = '0;

  function automatic logic [19:0] new_code();
    int r;
    logic [5:0] bin;
    logic [5:0] ft;
    logic [1:0] point;
    logic [5:0] fv;
    r = core_pick(0, 99);
    if (r < 10)
      bin = 6'd63;
    else if (r < 14)
      bin = 6'd62;
    else if (r < 18)
      bin = 6'd0;
    else if (r < 60)
      bin = last_accepted[11:6];
    else
      bin = 6'(core_draw());
    r = core_pick(0, 99);
    ft = (r < 15) ? 6'd0 : (r < 20) ? 6'd63 : 6'(core_draw());
    point = core_chance(4) ? 2'd3 : 2'(core_draw());
    fv = core_chance(7) ? 6'd0 : 6'(core_draw());
    return {point, fv, bin, ft};
  endfunction

  function automatic void code_taken(logic [19:0] code);
    codes_accepted++;
    if (code[11:6] == 6'd63)
      codes_top_bin++;
    if (code[19:18] == 2'd3)
      codes_top_point++;
    last_accepted = code;
    recent_bins[recent_next] = code[11:6];
    recent_next = (recent_next + 1) % 8;
  endfunction

  function automatic void drive_sensor();
    if (sensor_left <= 0) begin
      int r;
      r = core_pick(0, 99);
      if (r < 35) begin
        sensor_mode = SENSOR_IDLE;
        sensor_left = core_chance(3) ? core_pick(500, 6000) : core_pick(1, 400);
      end
      else if (r < 80) begin
        sensor_mode = SENSOR_OFFER;
        sensor_code = new_code();
        sensor_left = 3000;
        codes_offered++;
      end
      else if (r < 90) begin
        sensor_mode = SENSOR_CHURN;
        sensor_left = core_pick(2, 120);
      end
      else begin
        sensor_mode = SENSOR_REPEAT;
        sensor_code = last_accepted;
        sensor_left = 3000;
        codes_offered++;
      end
    end

    sens_valid = 1'b0;
    {sens_supply, sens_temp} = 20'(core_draw());
    if (scan_hold && sensor_mode != SENSOR_IDLE) begin
      sensor_left = 0;
      return;
    end
    case (sensor_mode)
      SENSOR_IDLE: sensor_left--;
      SENSOR_OFFER, SENSOR_REPEAT: begin
        sens_valid = 1'b1;
        {sens_supply, sens_temp} = sensor_code;
        sensor_left--;
        if (sens_ready === 1'b1) begin
          code_taken(sensor_code);
          sensor_left = 0;
        end
      end
      SENSOR_CHURN: begin
        logic [19:0] code;
        code = new_code();
        codes_offered++;
        sens_valid = 1'b1;
        {sens_supply, sens_temp} = code;
        sensor_left--;
        if (sens_ready === 1'b1)
          code_taken(code);
      end
      default: sensor_left = 0;
    endcase
  endfunction

  // REFERENCE CONVERTER
  // Each ref_start is answered in its window, at a window edge, just before or after it, twice, much later, or
  // not at all. Half of the answers lie near the corrected sample that the pick takes, so that the learned steps
  // stay small, and the others are random.
  typedef struct {
    int unsigned answer_edge;
    int unsigned sample_edge;
    int          phase;
    bit          near;
    int          noise;
  } answer_t;

  answer_t     answers [$];
  logic [63:0] corr_history [512];
  int          flood_left;

  function automatic void plan_answer(int unsigned edge_number, int unsigned sample_edge, int phase);
    answer_t item;
    item.answer_edge = edge_number;
    item.sample_edge = sample_edge;
    item.phase = phase;
    item.near = core_chance(2);
    item.noise = core_pick(0, 12);
    answers.push_back(item);
    answers_planned++;
  endfunction

  function automatic void plan_answers(int unsigned start_edge, int phase);
    int unsigned first;
    int unsigned last;
    int unsigned sample_edge;
    int          timeout;
    int          span;
    int          r;
    timeout = (ref_timeout_setting == 0) ? 1 : ref_timeout_setting;
    first = start_edge + ref_delay_setting + 7;
    last = start_edge + ref_delay_setting + 6 + timeout;
    sample_edge = start_edge + ref_delay_setting + 6;
    span = (timeout < 48) ? timeout : 48;
    r = core_pick(0, 99);
    if (r < 10)
      plan_answer(first, sample_edge, phase);
    else if (r < 18)
      plan_answer(last, sample_edge, phase);
    else if (r < 55)
      plan_answer(first + core_pick(0, span - 1), sample_edge, phase);
    else if (r < 65)
      ;
    else if (r < 72)
      plan_answer(first - core_pick(1, 3), sample_edge, phase);
    else if (r < 79)
      plan_answer(last + core_pick(1, 3), sample_edge, phase);
    else if (r < 90) begin
      plan_answer(first + core_pick(0, span - 1), sample_edge, phase);
      plan_answer(first + core_pick(0, span + 8) - 4, sample_edge, phase);
    end
    else
      plan_answer(last + core_pick(4, 600), sample_edge, phase);
  endfunction

  function automatic void drive_reference();
    bit answered;
    corr_history[edge_count % 512] = corr_samples;
    if (ref_start === 1'b1)
      plan_answers(edge_count, ref_phase);

    ref_valid = 1'b0;
    ref_sample = 16'(core_draw());
    if (flood_left > 0) begin
      flood_left--;
      ref_valid = 1'b1;
    end
    else if (core_chance(40000)) begin
      flood_left = core_pick(10, 300);
      floods++;
    end
    else if (core_chance(500)) begin
      ref_valid = 1'b1;
      stray_references++;
    end

    answered = 0;
    for (int i = 0; i < answers.size(); i++) begin
      if (answers[i].answer_edge == edge_count + 1 && !answered) begin
        ref_valid = 1'b1;
        answered = 1;
        if (answers[i].near && answers[i].sample_edge <= edge_count && answers[i].sample_edge + 500 > edge_count)
          ref_sample = corr_history[answers[i].sample_edge % 512][16 * answers[i].phase +: 16]
                       + 16'(int'(core_draw() % (2 << answers[i].noise)) - (1 << answers[i].noise));
      end
      if (answers[i].answer_edge <= edge_count + 1) begin
        answers.delete(i);
        i--;
      end
    end
  endfunction

  // CORE DRIVER
  function automatic void finish_run();
    $display("C markers %0d", markers);
    $display("C marker_gaps 0:%0d 1:%0d 2:%0d 3:%0d 4-15:%0d 16-63:%0d 64-511:%0d 512+:%0d", marker_gaps[0],
             marker_gaps[1], marker_gaps[2], marker_gaps[3], marker_gaps[4], marker_gaps[5], marker_gaps[6],
             marker_gaps[7]);
    $display("C codes offered %0d accepted %0d top_bin %0d top_point %0d", codes_offered, codes_accepted,
             codes_top_bin, codes_top_point);
    $display("C updates %0d in_test_mode %0d with_learned_residual %0d", updates, updates_in_test_mode, learned_sets);
    $display("C swaps %0d skips %0d", swaps, skips);
    $display("C references planned %0d stray %0d floods %0d", answers_planned, stray_references, floods);
    $display("C pairs %0d accumulated %0d misses %0d drops %0d", pairs, accumulated, misses, drops);
    $display("C applies %0d learned_phases %0d residual_writes %0d", applies, applied_phases, apply_writes);
    $display("C core_resets %0d in_update %0d in_apply %0d in_learned_apply %0d in_test_mode %0d", core_resets,
             resets_in_update, resets_in_apply, resets_in_learned_apply, resets_in_test_mode);
    $display("C ring_resets %0d in_access %0d both %0d core_resets_in_access %0d", ring_resets,
             ring_resets_in_access, both_resets, core_resets_in_access);
    $display("C ring writes %0d reads %0d table_words_written %0d low_halves %0d table_reads %0d residual_reads %0d",
             ring_writes, ring_reads, table_words_written, table_low_halves, table_reads, residual_reads);
    $display("C learned_words_read_back %0d", learned_read_back);
    $display("C ring_status reset %0d no_address %0d overruns %0d unanswered %0d", status_reset_answers,
             status_address_answers, overruns, unanswered);
    $display("C scan episodes %0d shift_cycles %0d shift_cycles_busy %0d test_mode_cycles %0d settle_timeouts %0d",
             scan_episodes, scan_cycles, scan_busy_cycles, test_mode_cycles, settle_timeouts);
    $display("LOCKSTEP END seed %0d cycles %0d ring_edges %0d", seed, edge_count, ring_edge_count);
    $finish;
  endfunction

  always @(negedge clk) begin
    if (edge_count > 0) begin
      trace_core();
      watch_events();
    end
    if (edge_count >= cycle_limit)
      finish_run();
    else begin
      drive_reset();
      drive_test_mode();
      drive_adc();
      drive_sensor();
      drive_reference();
      wave_in = {core_draw(), core_draw(), 8'(core_draw())};
      scan_in = 8'(core_draw());
    end
  end

  // RING MASTER
  // Every ring_clk falling edge passes through ring_tick, which prints the trace line and collects response
  // words, so the master never waits on anything else.
  logic [31:0] response_words [$];
  int          ring_reset_left;
  int          ring_reset_fuse;
  int          core_reset_fuse;
  int          ring_reset_epoch;
  int unsigned ring_release_edge;
  bit          ring_busy;
  int          core_reset_seen;
  int          mood;
  int          mood_left;

  localparam int STATUS_DONE  = 0;
  localparam int STATUS_RESET = 1;
  localparam int NO_RESPONSE  = -1;
  localparam int ABORTED      = -2;

  task automatic start_ring_reset();
    ring_rst_n = 1'b0;
    ring_reset_left = ring_pick(4, 12);
    ring_reset_epoch++;
    ring_resets++;
    if (ring_busy)
      ring_resets_in_access++;
  endtask

  task automatic ring_tick();
    @(negedge ring_clk);
    trace_ring();
    if (ring_out_valid === 1'b1)
      response_words.push_back(ring_out_data);

    if (ring_reset_left > 0) begin
      if (--ring_reset_left == 0) begin
        ring_rst_n = 1'b1;
        ring_release_edge = ring_edge_count;
      end
    end
    else if (ring_reset_fuse > 0) begin
      if (--ring_reset_fuse == 0)
        start_ring_reset();
    end
    if (core_reset_fuse > 0) begin
      if (--core_reset_fuse == 0) begin
        core_reset_requests++;
        if (ring_busy)
          core_resets_in_access++;
      end
    end
  endtask

  // A ring word is taken from the third rising edge after the release on.
  task automatic wait_ring_ready();
    int unsigned after;
    after = ring_chance(4) ? 2 : ring_pick(3, 8);
    while (ring_rst_n !== 1'b1 || ring_edge_count < ring_release_edge + after)
      ring_tick();
  endtask

  task automatic ring_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output int status, output logic [31:0] value);
    int epoch;
    int waited;
    status = ABORTED;
    value = '0;
    wait_ring_ready();
    epoch = ring_reset_epoch;
    response_words.delete();
    ring_busy = 1;
    if (ring_chance(300))
      ring_reset_fuse = ring_pick(1, 14);
    if (ring_chance(600))
      core_reset_fuse = ring_pick(1, 14);
    if (write)
      ring_writes++;
    else
      ring_reads++;

    // REQUEST
    ring_in_valid = 1'b1;
    ring_in_data = {write, 15'(ring_draw()), address};
    ring_tick();
    if (write && ring_reset_epoch == epoch) begin
      if (ring_chance(8)) begin
        ring_in_valid = 1'b0;
        ring_in_data = ring_draw();
        repeat (ring_pick(1, 3))
          ring_tick();
      end
      ring_in_valid = 1'b1;
      ring_in_data = data;
      ring_tick();
    end
    ring_in_valid = 1'b0;
    ring_in_data = ring_draw();

    // RESPONSE
    waited = 0;
    while (response_words.size() < 2 && ring_reset_epoch == epoch && waited < 400) begin
      ring_tick();
      waited++;
    end
    if (ring_reset_epoch != epoch)
      status = ABORTED;
    else if (response_words.size() < 2) begin
      status = NO_RESPONSE;
      unanswered++;
    end
    else begin
      status = response_words[0][17:16];
      value = response_words[1];
      if (status == STATUS_RESET)
        status_reset_answers++;
      else if (status == 2)
        status_address_answers++;
    end
    ring_busy = 0;
    ring_reset_fuse = 0;

    // The next header may come from the second cycle after the second response word on.
    repeat (ring_chance(4) ? 1 : ring_pick(2, 4))
      ring_tick();
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, output int status);
    logic [31:0] value;
    ring_transfer(1, address, data, status, value);
  endtask

  task automatic ring_read(input logic [15:0] address, output int status, output logic [31:0] value);
    ring_transfer(0, address, 32'h0, status, value);
  endtask

  // A setting written just after a core reset can meet the ring node's copy of the reset, so it is tried again.
  task automatic write_setting(input logic [15:0] address, input logic [31:0] data);
    int status;
    for (int attempt = 0; attempt < 6; attempt++) begin
      ring_write(address, data, status);
      if (status == STATUS_DONE) begin
        if (address == 16'h0008)
          ref_delay_setting = data[7:0];
        if (address == 16'h0009)
          ref_timeout_setting = data[11:0];
        return;
      end
      repeat (ring_pick(2, 10))
        ring_tick();
    end
  endtask

  // TABLE WORDS
  function automatic logic [15:0] table_address(bit residual, int phase, int index);
    return residual ? 16'h2000 + 16'(128 * phase) + 16'(2 * index) : 16'h1000 + 16'(512 * phase) + 16'(2 * index);
  endfunction

  function automatic logic [15:0] large_field();
    return ring_chance(2) ? 16'(ring_pick(30000, 32767)) : 16'(-ring_pick(30000, 32768));
  endfunction

  // c1 lies near 1.0 and the other fields near 0, with a few large fields so that the sum with the residual
  // saturates.
  function automatic logic [63:0] coefficient_word();
    logic [63:0] word;
    word[15:0] = ring_chance(24) ? large_field() : 16'(16384 + ring_pick(-4000, 4000));
    for (int k = 1; k < 4; k++)
      word[16*k +: 16] = ring_chance(24) ? large_field() : 16'(ring_pick(-3000, 3000));
    return word;
  endfunction

  function automatic logic [63:0] residual_word();
    logic [63:0] word;
    for (int k = 0; k < 4; k++)
      word[16*k +: 16] = ring_chance(16) ? large_field() : 16'(ring_pick(-2000, 2000));
    return word;
  endfunction

  // halves: 3 writes the word, 1 the low half alone, 2 the high half alone
  task automatic write_table(input bit residual, input int phase, input int index, input logic [63:0] word,
                             input int halves);
    logic [15:0] address;
    int status;
    address = table_address(residual, phase, index);
    if (halves & 1) begin
      ring_write(address, word[31:0], status);
      if (status == STATUS_DONE)
        table_low_halves++;
    end
    if (halves & 2) begin
      ring_write(address | 16'h1, word[63:32], status);
      if (status == STATUS_DONE)
        table_words_written++;
    end
  endtask

  task automatic read_table(input bit residual, input int phase, input int index, input int halves);
    logic [15:0] address;
    logic [31:0] value;
    int status;
    int done;
    address = table_address(residual, phase, index);
    done = 0;
    for (int half = 0; half < 2; half++) begin
      if (halves & (1 << half)) begin
        ring_read(address | 16'(half), status, value);
        if (status == STATUS_DONE) begin
          table_reads++;
          done++;
          if (residual)
            residual_reads++;
        end
      end
    end
    if (residual && done > 0 && learned[phase][index]) begin
      learned_read_back++;
      learned[phase][index] = 0;
    end
  endtask

  // A half that meets a reset is written again, and a word again from its low half, so that no word is left
  // unwritten.
  task automatic load_word(input bit residual, input int phase, input int index, input logic [63:0] word);
    logic [15:0] address;
    int status;
    address = table_address(residual, phase, index);
    forever begin
      ring_write(address, word[31:0], status);
      if (status != STATUS_DONE)
        continue;
      table_low_halves++;
      ring_write(address | 16'h1, word[63:32], status);
      if (status == STATUS_DONE)
        break;
    end
    table_words_written++;
  endtask

  task automatic load_tables();
    for (int phase = 0; phase < 4; phase++)
      for (int index = 0; index < 256; index++)
        load_word(0, phase, index, coefficient_word());
    for (int phase = 0; phase < 4; phase++)
      for (int bin = 0; bin < 64; bin++)
        load_word(1, phase, bin, residual_word());
  endtask

  // SETTINGS
  task automatic write_ctrl();
    write_setting(16'h0001, {30'd0, !ring_chance(5), !ring_chance(10)});
  endtask

  task automatic write_lms_cfg();
    logic [2:0] average;
    logic [3:0] step;
    average = ring_chance(5) ? 3'(ring_draw()) : 3'(ring_pick(0, 2));
    step = ring_chance(5) ? 4'(ring_draw()) : 4'(ring_pick(0, 6));
    write_setting(16'h0007, {25'd0, average, step});
  endtask

  task automatic write_reference_settings();
    int r;
    r = ring_pick(0, 2);
    if (r == 0)
      write_setting(16'h0008, ring_chance(6) ? 32'(ring_pick(0, 255)) : 32'(ring_pick(0, 12)));
    else if (r == 1)
      write_setting(16'h0009, ring_chance(20) ? 32'd0 : ring_chance(4) ? 32'(ring_pick(41, 600)) : 32'(ring_pick(1, 40)));
    else
      write_setting(16'h000A, ring_chance(4) ? 32'(ring_pick(41, 400)) : 32'(ring_pick(0, 40)));
  endtask

  task automatic configure();
    write_lms_cfg();
    write_setting(16'h0008, ring_chance(6) ? 32'(ring_pick(0, 255)) : 32'(ring_pick(0, 12)));
    write_setting(16'h0009, ring_chance(4) ? 32'(ring_pick(41, 600)) : 32'(ring_pick(1, 40)));
    write_setting(16'h000A, ring_chance(4) ? 32'(ring_pick(41, 400)) : 32'(ring_pick(0, 40)));
    write_ctrl();
  endtask

  // After a core reset the settings are at their reset values again.
  task automatic reconfigure();
    core_reset_seen = core_reset_count;
    while (rst_n !== 1'b1)
      ring_tick();
    repeat (ring_chance(3) ? 0 : ring_pick(1, 40))
      ring_tick();
    configure();
  endtask

  // RING ACTIONS
  task automatic write_random_table_word();
    int r;
    int halves;
    r = ring_pick(0, 99);
    halves = (r < 5) ? 1 : (r < 10) ? 2 : 3;
    r = ring_pick(0, 99);
    if (r < 45)
      write_table(1, ring_pick(0, 3), recent_bins[ring_pick(0, 7)], residual_word(), halves);
    else if (r < 70)
      write_table(1, ring_pick(0, 3), ring_pick(0, 63), residual_word(), halves);
    else
      write_table(0, ring_pick(0, 3), ring_pick(0, 255), coefficient_word(), halves);
  endtask

  task automatic rewrite_run();
    int phase;
    int first;
    phase = ring_pick(0, 3);
    if (ring_chance(2)) begin
      first = ring_pick(0, 63);
      for (int bin = first; bin < first + ring_pick(2, 16) && bin < 64; bin++)
        write_table(1, phase, bin, residual_word(), 3);
    end
    else begin
      first = ring_pick(0, 62);
      for (int index = 4 * first; index < 4 * first + 8; index++)
        write_table(0, phase, index, coefficient_word(), 3);
    end
  endtask

  task automatic read_back();
    int r;
    int halves;
    logic [5:0] bin;
    r = ring_pick(0, 99);
    halves = ring_chance(3) ? ring_pick(1, 2) : 3;
    if (r < 45) begin
      bin = recent_bins[ring_pick(0, 7)];
      if (ring_chance(2))
        for (int phase = 0; phase < 4; phase++)
          read_table(1, phase, bin, halves);
      else
        read_table(1, ring_pick(0, 3), bin, halves);
    end
    else if (r < 70)
      read_table(1, ring_pick(0, 3), ring_pick(0, 63), halves);
    else
      read_table(0, ring_pick(0, 3), ring_pick(0, 255), halves);
  endtask

  task automatic read_register();
    logic [31:0] value;
    int status;
    ring_read(16'(ring_pick(0, 13)), status, value);
  endtask

  task automatic clear_counter();
    int status;
    logic [15:0] counters [5] = '{16'h0003, 16'h0004, 16'h000B, 16'h000C, 16'h000D};
    ring_write(counters[ring_pick(0, 4)], ring_draw(), status);
  endtask

  task automatic bad_address();
    logic [15:0] addresses [8] = '{16'h000E, 16'h000F, 16'h00FF, 16'h0800, 16'h1800, 16'h2200, 16'h3000, 16'hFF01};
    logic [31:0] value;
    int status;
    ring_transfer(ring_chance(2), addresses[ring_pick(0, 7)], ring_draw(), status, value);
  endtask

  task automatic ring_status_access();
    logic [31:0] value;
    int status;
    ring_transfer(ring_chance(3), 16'hFF00, ring_draw(), status, value);
  endtask

  // A second header while the first request is outstanding is discarded, with the data word of a write.
  task automatic overrun();
    int epoch;
    int waited;
    bit write;
    logic [15:0] second;
    wait_ring_ready();
    epoch = ring_reset_epoch;
    response_words.delete();
    ring_busy = 1;
    overruns++;
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 15'(ring_draw()), 16'(ring_pick(0, 13))};
    ring_tick();
    ring_in_valid = 1'b0;
    repeat (ring_pick(0, 2))
      ring_tick();
    write = ring_chance(2);
    second = ring_chance(2) ? table_address(1, ring_pick(0, 3), ring_pick(0, 63)) | 16'h1 : 16'h0001;
    ring_in_valid = 1'b1;
    ring_in_data = {write, 15'(ring_draw()), second};
    ring_tick();
    if (write) begin
      ring_in_valid = 1'b0;
      repeat (ring_pick(0, 12))
        ring_tick();
      ring_in_valid = 1'b1;
      ring_in_data = ring_draw();
      ring_tick();
    end
    ring_in_valid = 1'b0;
    waited = 0;
    while (waited < 80 && ring_reset_epoch == epoch) begin
      ring_tick();
      waited++;
    end
    response_words.delete();
    ring_busy = 0;
    ring_status_access();
  endtask

  task automatic idle(input int ticks);
    repeat (ticks) begin
      ring_paused = scan_hold;
      ring_tick();
    end
    ring_paused = 0;
  endtask

  // The master changes its pace now and then: busy with little idle time, normal, or quiet for long stretches
  // in which updates, swaps and the LMS unit run undisturbed.
  task automatic ring_action();
    int r;
    if (scan_hold) begin
      ring_paused = 1;
      while (scan_hold)
        ring_tick();
      ring_paused = 0;
    end
    if (core_reset_seen != core_reset_count)
      reconfigure();
    if (mood_left <= 0) begin
      mood = ring_pick(0, 9);
      mood_left = ring_pick(20, 200);
    end
    mood_left--;

    r = ring_pick(0, 999);
    if (r < 180)
      write_random_table_word();
    else if (r < 400)
      read_back();
    else if (r < 500)
      read_register();
    else if (r < 540)
      clear_counter();
    else if (r < 600)
      write_ctrl();
    else if (r < 630)
      write_lms_cfg();
    else if (r < 670)
      write_reference_settings();
    else if (r < 690)
      bad_address();
    else if (r < 710)
      ring_status_access();
    else if (r < 720)
      overrun();
    else if (r < 735) begin
      wait_ring_ready();
      start_ring_reset();
    end
    else if (r < 742) begin
      wait_ring_ready();
      start_ring_reset();
      core_reset_requests++;
      both_resets++;
    end
    else if (r < 752)
      core_reset_requests++;
    else if (r < 760)
      scan_requests++;
    else if (r < 780)
      rewrite_run();

    if (mood < 2)
      idle(ring_pick(0, 8));
    else if (mood < 7)
      idle(ring_pick(5, 60));
    else
      idle(ring_pick(60, 600));
  endtask

  task automatic ring_master();
    ring_rst_n = 1'b0;
    repeat (6)
      ring_tick();
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge_count;
    while (rst_n !== 1'b1)
      ring_tick();
    core_reset_seen = core_reset_count;
    idle(8);

    // TABLE LOAD
    // Every word of every table is written before the interpolator is enabled, so no read finds an unwritten word.
    write_setting(16'h0001, 32'h0);
    load_tables();
    configure();
    forever
      ring_action();
  endtask

  // POWER-UP RESET
  initial begin
    core_reset_left = 40;
    core_reset_count = 1;
    core_reset_seen = 1;
  end

endmodule
