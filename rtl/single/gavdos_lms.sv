// LMS unit that learns the residual tables from the reference converter.

module gavdos_lms #(
  parameter int KERNEL_TERMS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lms_en,
  input  logic [3:0]   step_shift,
  input  logic [2:0]   avg_log2,
  input  logic [7:0]   ref_delay,
  input  logic [11:0]  ref_timeout,
  input  logic [11:0]  ref_quiet,
  output logic         ref_start,
  output logic [1:0]   ref_phase,
  output logic         ref_ready,
  input  logic         ref_valid,
  input  logic [15:0]  ref_sample,
  input  logic [255:0] terms_r3,
  input  logic [63:0]  y_r6,
  input  logic         swap,
  input  logic [5:0]   active_bin,
  input  logic         active_identity,
  output logic         apply_pending,
  output logic         req,
  input  logic         grant,
  output logic         resid_en,
  output logic         resid_we,
  output logic [7:0]   resid_addr,     // {phase, bin}
  output logic [63:0]  resid_wdata,
  input  logic [255:0] resid_rdata,
  output logic         pair_pulse,
  output logic         miss_pulse,
  output logic         drop_pulse,
  output logic         lms_busy
);

  // STATE ENCODINGS
  typedef enum logic [1:0] {
    PICK_IDLE,
    PICK_WAIT,
    PICK_OPEN
  } pick_state_t;

  typedef enum logic [2:0] {
    APPLY_IDLE,
    APPLY_FLUSH,
    APPLY_REQUEST,
    APPLY_WAIT,
    APPLY_SHIFT,
    APPLY_DRAIN
  } apply_state_t;

  // DECLARATIONS
  pick_state_t  pick_state;
  apply_state_t apply_state;

  logic [8:0]  pick_age;          // cycles since the edge that raised ref_start
  logic [11:0] pick_left;         // cycles left before the open pick times out
  logic [3:0]  start_gap;         // saturates at 15
  logic [11:0] quiet_left;
  logic        pick_swapped;

  logic [63:0]        pick_terms;
  logic [15:0]        pick_y;
  logic signed [16:0] error;
  logic [1:0]         mac_phase;
  logic [2:0]         multiply_left;
  logic               add_valid;
  logic signed [32:0] product;

  logic signed [39:0] acc [16];   // index 4 * phase + field
  logic [7:0]         count [4];

  logic [3:0]  apply_mask;
  logic [5:0]  apply_bin;
  logic [3:0]  shift_index;
  logic        stage1_valid;
  logic [3:0]  stage1_index;
  logic signed [24:0] stage1_value;
  logic        stage2_valid;
  logic [3:0]  stage2_index;
  logic signed [16:0] stage2_delta;
  logic [63:0] write_word;
  logic [3:0]  write_enable;

  // PICK CONTROL
  logic       quiet;
  logic       start_now;
  logic       take_terms;
  logic       open_now;
  logic       reference;
  logic       paired;
  logic       dropped;
  logic       missed;
  logic [8:0] terms_age;
  logic [8:0] open_age;

  assign quiet      = quiet_left != '0;
  assign start_now  = lms_en && pick_state == PICK_IDLE && !apply_pending && !quiet && start_gap == 4'd15;
  assign terms_age  = {1'b0, ref_delay} + 9'd3;
  assign open_age   = {1'b0, ref_delay} + 9'd6;
  assign take_terms = pick_state == PICK_WAIT && pick_age == terms_age;
  assign open_now   = pick_state == PICK_WAIT && pick_age == open_age;
  assign reference  = ref_valid && ref_ready;
  assign paired     = reference && pick_state == PICK_OPEN;
  assign dropped    = reference && pick_state != PICK_OPEN;
  assign missed     = !reference && pick_state == PICK_OPEN && pick_left <= 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_state   <= PICK_IDLE;
      pick_age     <= '0;
      pick_left    <= '0;
      start_gap    <= 4'd15;
      quiet_left   <= 12'd256;
      pick_swapped <= 1'b0;
      ref_start    <= 1'b0;
      ref_phase    <= '0;
      ref_ready    <= 1'b0;
      pair_pulse   <= 1'b0;
      miss_pulse   <= 1'b0;
      drop_pulse   <= 1'b0;
    end else begin
      ref_ready  <= 1'b1;
      ref_start  <= start_now;
      pair_pulse <= paired;
      miss_pulse <= missed;
      drop_pulse <= dropped;

      if (start_now)
        start_gap <= '0;
      else if (start_gap != 4'd15)
        start_gap <= start_gap + 4'd1;

      if (missed)
        quiet_left <= ref_quiet;
      else if (quiet)
        quiet_left <= quiet_left - 12'd1;

      if (start_now)
        pick_swapped <= 1'b0;
      else if (swap && pick_state != PICK_IDLE)
        pick_swapped <= 1'b1;

      if (paired)
        ref_phase <= ref_phase + 2'd1;

      unique case (pick_state)
        PICK_IDLE: begin
          if (start_now) begin
            pick_state <= PICK_WAIT;
            pick_age   <= '0;
          end
        end
        PICK_WAIT: begin
          pick_age <= pick_age + 9'd1;
          if (open_now) begin
            pick_state <= PICK_OPEN;
            pick_left  <= ref_timeout;
          end
        end
        PICK_OPEN: begin
          pick_left <= pick_left - 12'd1;
          if (paired || missed)
            pick_state <= PICK_IDLE;
        end
        default: pick_state <= PICK_IDLE;
      endcase
    end
  end

  // PICKED WORD
  logic pick_load;
  logic pick_clk;

  assign pick_load = take_terms || open_now || multiply_left != '0;

  gavdos_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_load),
    .test_enable (scan_en),
    .gclk        (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (take_terms)
      pick_terms <= terms_r3[64 * ref_phase +: 64];
    else if (multiply_left != '0)
      pick_terms <= pick_terms >> 16;

    if (open_now)
      pick_y <= y_r6[16 * ref_phase +: 16];
  end

  // PAIR ACCUMULATION
  // One field per cycle through a single multiplier and adder. The fields of
  // the phase rotate by one place per add, so four adds restore their order.
  logic       accumulate;
  logic [7:0] average_count;

  assign average_count = 8'd1 << avg_log2;
  assign accumulate    = paired && !active_identity && !pick_swapped && !swap && count[ref_phase] < average_count;

  // The error and product registers load only while a pair is multiplied.
  logic multiply_load;
  logic multiply_clk;

  assign multiply_load = accumulate || multiply_left != '0;

  gavdos_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_load),
    .test_enable (scan_en),
    .gclk        (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (accumulate)
      error <= $signed({ref_sample[15], ref_sample}) - $signed({pick_y[15], pick_y});

    // The square field learns nothing with three terms, since c2 does not
    // reach the output and its residual would only drift.
    if (multiply_left != '0 && KERNEL_TERMS == 3 && multiply_left == 3'd3)
      product <= '0;
    else if (multiply_left != '0)
      product <= error * $signed(pick_terms[15:0]);
  end

  // A pair accumulated while an apply empties the accumulators waits with its
  // error until the last shift, since its adds belong to the new set. A swap
  // that applies nothing clears the accumulators at once and drops the adds
  // still running for the replaced set.
  logic clear_now;
  logic acc_busy;
  logic multiply_wait;
  logic multiply_start;

  assign acc_busy       = apply_state inside {APPLY_FLUSH, APPLY_REQUEST, APPLY_WAIT, APPLY_SHIFT};
  assign multiply_start = (accumulate || multiply_wait) && !acc_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_left <= '0;
      multiply_wait <= 1'b0;
      add_valid     <= 1'b0;
      mac_phase     <= '0;
    end else if (clear_now) begin
      multiply_left <= '0;
      multiply_wait <= 1'b0;
      add_valid     <= 1'b0;
    end else begin
      add_valid     <= multiply_left != '0;
      multiply_wait <= (accumulate || multiply_wait) && acc_busy;
      if (accumulate)
        mac_phase <= ref_phase;
      if (multiply_start)
        multiply_left <= 3'd4;
      else if (multiply_left != '0)
        multiply_left <= multiply_left - 3'd1;
    end
  end

  logic               clear_shift;
  logic signed [39:0] acc_sum;
  logic               acc_load;
  logic               acc_clk;

  assign acc_sum  = acc[4 * mac_phase] + 40'(product);
  assign acc_load = clear_shift || clear_now || add_valid || !rst_n;

  // One gate serves all 16 accumulators. Each phase keeps its own hold
  // condition, because an add loads one phase alone. The gate is open in
  // reset, as for every gated register with a reset, so that the reset value
  // is also loaded at a clock edge and the group does not depend on a reset
  // edge alone.
  gavdos_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_load),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++)
        acc[i] <= '0;
    end else if (clear_now) begin
      for (int i = 0; i < 16; i++)
        acc[i] <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (clear_shift || (add_valid && mac_phase == 2'(p))) begin
          for (int k = 0; k < 3; k++)
            acc[4 * p + k] <= acc[4 * p + k + 1];
          if (clear_shift)
            acc[4 * p + 3] <= (p == 3) ? '0 : acc[4 * p + 4];
          else
            acc[4 * p + 3] <= acc_sum;
        end
      end
    end
  end

  // PAIR COUNTS
  logic [3:0] full_mask;
  logic       count_load;
  logic       count_clk;

  always_comb begin
    for (int p = 0; p < 4; p++)
      full_mask[p] = count[p] == average_count;
  end

  assign count_load = swap || accumulate || !rst_n;

  gavdos_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++)
        count[p] <= '0;
    end else if (swap) begin
      for (int p = 0; p < 4; p++)
        count[p] <= '0;
    end else if (accumulate) begin
      count[ref_phase] <= count[ref_phase] + 8'd1;
    end
  end

  // APPLY SEQUENCE
  // A swap that replaces a learned set with a phase at N empties the
  // accumulators by shifting all 16 of them out through acc[0], in phase and
  // field order, and reads, updates and writes the residual words on the way.
  logic apply_now;
  logic multiply_busy;
  logic read_issue;

  assign apply_now     = swap && apply_state == APPLY_IDLE && !active_identity && full_mask != '0;
  assign clear_now     = swap && !apply_now;
  assign multiply_busy = multiply_left != '0 || add_valid;
  assign clear_shift   = apply_state == APPLY_SHIFT;
  assign read_issue    = apply_state == APPLY_REQUEST && grant;
  assign req           = apply_pending && apply_state != APPLY_FLUSH;
  assign apply_pending = apply_state != APPLY_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_state   <= APPLY_IDLE;
      apply_mask    <= '0;
      apply_bin     <= '0;
      shift_index   <= '0;
    end else begin
      unique case (apply_state)
        APPLY_IDLE: begin
          if (apply_now) begin
            apply_state <= APPLY_FLUSH;
            apply_mask  <= full_mask;
            apply_bin   <= active_bin;
          end
        end
        APPLY_FLUSH: begin
          shift_index <= '0;
          if (!multiply_busy)
            apply_state <= APPLY_REQUEST;
        end
        APPLY_REQUEST: begin
          if (grant)
            apply_state <= APPLY_WAIT;
        end
        APPLY_WAIT: begin
          apply_state <= APPLY_SHIFT;
        end
        APPLY_SHIFT: begin
          shift_index <= shift_index + 4'd1;
          if (shift_index == 4'd15)
            apply_state <= APPLY_DRAIN;
        end
        APPLY_DRAIN: begin
          if (!stage1_valid && !stage2_valid)
            apply_state <= APPLY_IDLE;
        end
        default: apply_state <= APPLY_IDLE;
      endcase
    end
  end

  // APPLY PIPELINE
  // The rounded quotient (acc + 2^(sh-1)) >>> sh is formed as
  // ((acc >>> (sh-1)) + 1) >>> 1, which is exact and keeps the adder at 25 bits.
  logic [4:0]         shift_amount;
  logic signed [24:0] shifted;
  logic signed [24:0] rounded;
  logic signed [17:0] field_sum;
  logic [15:0]        field_old;   // residual field, taken one stage early
  logic [15:0]        field_new;

  assign shift_amount = 5'(avg_log2) + 5'(step_shift);
  assign shifted      = 25'((acc[0] >>> 15) >>> shift_amount);
  assign rounded      = (stage1_value + 25'sd1) >>> 1;
  assign field_sum    = 18'($signed(field_old)) + 18'(stage2_delta);

  always_comb begin
    if (field_sum > 18'sd32767)
      field_new = 16'h7FFF;
    else if (field_sum < -18'sd32768)
      field_new = 16'h8000;
    else
      field_new = field_sum[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      write_enable <= '0;
    end else begin
      stage1_valid <= clear_shift;
      stage2_valid <= stage1_valid;
      write_enable <= '0;
      if (stage2_valid && stage2_index[1:0] == 2'd3)
        write_enable <= apply_mask & (4'b0001 << stage2_index[3:2]);
    end
  end

  // A delta beyond 17 bits saturates the residual anyway, so it is clipped
  // here to keep the final adder short.
  always_ff @(posedge clk) begin
    stage1_value <= shifted;
    stage1_index <= shift_index;
    field_old    <= resid_rdata[16 * stage1_index +: 16];
    stage2_index <= stage1_index;
    if (rounded > 25'sd65535)
      stage2_delta <= 17'sd65535;
    else if (rounded < -25'sd65536)
      stage2_delta <= -17'sd65536;
    else
      stage2_delta <= rounded[16:0];
  end

  // WRITE WORD
  logic write_clk;

  gavdos_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (stage2_valid)
      write_word <= {field_new, write_word[63:16]};
  end

  // TABLE PORT
  // The learned phases are read one per cycle from the grant edge on, phase
  // p in slot p, all before the first write. Phase 0's word reaches the
  // table's registers at the last edge before field_old takes it.
  logic [3:0] read_slot;
  logic [3:0] read_enable;
  logic [1:0] read_phase;
  logic [1:0] write_phase;

  assign read_slot[0] = read_issue;
  assign read_slot[1] = apply_state == APPLY_WAIT;
  assign read_slot[2] = clear_shift && shift_index == 4'd0;
  assign read_slot[3] = clear_shift && shift_index == 4'd1;
  assign read_enable  = read_slot & apply_mask;
  assign read_phase   = {read_slot[3] | read_slot[2], read_slot[3] | read_slot[1]};
  assign write_phase  = {write_enable[3] | write_enable[2], write_enable[3] | write_enable[1]};

  assign resid_en    = (read_enable != '0) || (write_enable != '0);
  assign resid_we    = write_enable != '0;
  assign resid_addr  = {resid_we ? write_phase : read_phase, apply_bin};
  assign resid_wdata = write_word;

  assign lms_busy = pick_state != PICK_IDLE || apply_pending;

endmodule
