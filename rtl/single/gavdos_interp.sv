// Interpolates the tables at the sensor code and broadcasts the shadow set to the lanes.

module gavdos_interp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         interp_en,
  input  logic         sens_valid,
  input  logic [11:0]  sens_temp,
  input  logic [7:0]   sens_supply,
  output logic         sens_ready,
  input  logic         frame_r0,
  input  logic         table_write,
  input  logic         lms_apply_pending,
  output logic         req,
  input  logic         grant,
  output logic         coef_en,
  output logic [7:0]   coef_addr,
  output logic         resid_en,
  output logic [7:0]   resid_addr,     // {phase, bin}
  input  logic [255:0] coef_rdata,
  input  logic [255:0] resid_rdata,
  output logic         bc_valid,
  output logic         bc_last,
  output logic         bc_clear,
  output logic [1:0]   bc_phase,
  output logic [1:0]   bc_term,
  output logic [15:0]  bc_data,
  output logic         complete,
  output logic         swap,
  output logic         skip,
  output logic         update_busy,
  output logic         code_received,
  output logic [19:0]  sens_code,
  output logic [19:0]  active_code,
  output logic         active_identity
);

  // Steps count the granted cycles of an update. Field k, corner j is read
  // at step 8k+2j and reaches the read registers three steps later. Each
  // corner takes two steps in the multiplier, one per half of its weight.
  // Phase p's residual word is read at step p and first used at step 12.
  localparam int READ_STEPS  = 32;
  localparam int SELECT_STEP = 3;
  localparam int MAC_STEP    = SELECT_STEP + 1;
  localparam int SATURATE_STEP  = MAC_STEP + 8;
  localparam int SEND_STEP   = SATURATE_STEP + 1;
  localparam int LAST_STEP   = SEND_STEP + 27;

  // MARKER COPIES
  logic m1;
  logic m2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1 <= 1'b0;
      m2 <= 1'b0;
    end else begin
      m1 <= frame_r0;
      m2 <= m1;
    end
  end

  // CENTRAL COMPLETE FLAG
  // The flag reads its own copy of stage B2, so it changes at the same edge as the lanes' flags.
  logic b2_last;
  logic b2_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b2_last  <= 1'b0;
      b2_clear <= 1'b0;
    end else begin
      b2_last  <= bc_last;
      b2_clear <= bc_clear;
    end
  end

  assign swap = m2 & complete;
  assign skip = m2 & ~complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (swap || b2_clear) begin
      complete <= 1'b0;
    end else if (b2_last) begin
      complete <= 1'b1;
    end
  end

  // SENSOR CODES
  logic [19:0] sens_input;
  logic        accept;
  logic [19:0] sens_code_next;
  logic [19:0] set_code;        // code of the set in the shadow registers
  logic        clear_launch;
  logic        start;

  assign sens_input     = {sens_supply, sens_temp};
  assign accept         = sens_valid & sens_ready;
  assign sens_code_next = accept ? sens_input : sens_code;
  assign clear_launch   = table_write | (accept & (sens_input != set_code));
  assign start          = ~update_busy & interp_en & code_received & ~complete & ~lms_apply_pending;

  // A code accepted at the start edge is the last one before the update, so
  // the set takes the next value of the code register.
  // The received code follows sens_valid, an input, so it stays on the
  // open clock. A gate enable from a port would have to be set up at the
  // gate's early clock pin within the port budget. The set and active codes
  // load from register decodes and are gated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sens_code     <= '0;
      code_received <= 1'b0;
    end else begin
      sens_code     <= sens_code_next;
      code_received <= code_received | accept;
    end
  end

  logic code_load;
  logic code_clk;

  assign code_load = start || swap || !rst_n;

  gavdos_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (code_load),
    .test_enable (scan_en),
    .gclk        (code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_code        <= '0;
      active_code     <= '0;
      active_identity <= 1'b1;
    end else begin
      if (start) begin
        set_code <= sens_code_next;
      end
      if (swap) begin
        active_code     <= set_code;
        active_identity <= 1'b0;
      end
    end
  end

  // UPDATE CONTROL
  logic       granted;
  logic       busy_next;
  logic [5:0] step;

  assign granted   = req & grant;
  assign busy_next = start | (update_busy & ~b2_last);

  // The request is held one step past the last word, so no ring write can
  // send a clear ahead of that word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_busy <= 1'b0;
      req         <= 1'b0;
      step        <= '0;
      sens_ready  <= 1'b0;
    end else begin
      update_busy <= busy_next;
      if (start) begin
        req <= 1'b1;
      end else if (granted && step == 6'(LAST_STEP + 1)) begin
        req <= 1'b0;
      end
      step       <= granted ? step + 6'd1 : 6'd0;
      sens_ready <= ~busy_next & ~clear_launch & ~bc_clear;
    end
  end

  // CORNERS AND WEIGHTS
  // At the top bin or point the upper corner reads the lower word again. The
  // two weights then add up to 64, which equals taking the fraction as 0.
  logic [5:0] bin;
  logic [5:0] bin_upper;
  logic [5:0] ft;
  logic [1:0] point;
  logic [1:0] point_upper;
  logic [5:0] fv;

  assign bin         = set_code[11:6];
  assign bin_upper   = (bin == 6'd63) ? bin : bin + 6'd1;
  assign ft          = set_code[5:0];
  assign point       = set_code[19:18];
  assign point_upper = (point == 2'd3) ? point : point + 2'd1;
  assign fv          = set_code[17:12];

  // TABLE READS
  logic [1:0] read_corner;

  assign read_corner = step[2:1];

  assign coef_en    = granted && step < 6'(READ_STEPS) && !step[0];
  assign coef_addr  = {read_corner[0] ? bin_upper : bin, read_corner[1] ? point_upper : point};
  assign resid_en   = granted && step < 6'd4;
  assign resid_addr = {step[1:0], bin};

  // FIELD SELECT
  logic [4:0]         select_index;
  logic               select_load;
  logic [1:0]         select_field;
  logic [1:0]         select_corner;
  logic [6:0]         weight_temp;
  logic [6:0]         weight_supply;
  logic [12:0]        weight;         // up to 4096
  logic signed [15:0] corner_value [4];
  logic [6:0]         weight_high;
  logic [6:0]         mac_digit;
  logic               mac_high;

  assign select_index  = 5'(step - 6'(SELECT_STEP));
  assign select_load   = granted && !select_index[0];
  assign select_field  = select_index[4:3];
  assign select_corner = select_index[2:1];
  assign weight_temp   = select_corner[0] ? {1'b0, ft} : 7'd64 - {1'b0, ft};
  assign weight_supply = select_corner[1] ? {1'b0, fv} : 7'd64 - {1'b0, fv};
  assign weight        = weight_temp * weight_supply;

  // The weight is taken in two halves, low six bits first, to halve the
  // multipliers. The high half is at most 64. The half in use is chosen a
  // cycle ahead to keep the step decode out of the multiplier path, and the
  // operands hold between updates so the multipliers stay quiet.
  logic operand_clk;

  gavdos_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (select_load) begin
      for (int p = 0; p < 4; p++) begin
        corner_value[p] <= coef_rdata[64*p + 16*select_field +: 16];
      end
      weight_high <= weight[12:6];
      mac_digit   <= {1'b0, weight[5:0]};
      mac_high    <= 1'b0;
    end else if (granted) begin
      mac_digit <= weight_high;
      mac_high  <= 1'b1;
    end
  end

  // MULTIPLY-ACCUMULATE
  // Each field starts from 2048, so the shift by 12 at the end gives the
  // rounded sum. The residual is added after the shift, which gives the same
  // number as starting from R * 4096 + 2048, because R * 4096 is a multiple
  // of 4096. Phases 2 and 3 are not in the table's registers by step 4.
  logic [4:0]         mac_index;
  logic               mac_active;
  logic               mac_first;
  logic signed [22:0] mac_product [4];
  logic signed [28:0] mac_base [4];
  logic signed [28:0] accumulator [4];

  assign mac_index  = 5'(step - 6'(MAC_STEP));
  assign mac_active = granted && step >= 6'(MAC_STEP) && step < 6'(MAC_STEP + READ_STEPS);
  assign mac_first  = mac_index[2:0] == 3'd0;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      mac_product[p] = corner_value[p] * $signed({1'b0, mac_digit});
      if (mac_first) begin
        mac_base[p] = 29'sd2048;
      end else begin
        mac_base[p] = accumulator[p];
      end
    end
  end

  logic accumulator_clk;

  gavdos_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (mac_active),
    .test_enable (scan_en),
    .gclk        (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (mac_active) begin
      for (int p = 0; p < 4; p++) begin
        accumulator[p] <= mac_base[p] + (mac_high ? 29'(mac_product[p]) <<< 6 : 29'(mac_product[p]));
      end
    end
  end

  // SATURATION
  // The residual words stay in the table's registers until step 36, because
  // the grant keeps other readers away.
  logic [2:0]         saturate_index;
  logic               saturate_active;
  logic [1:0]         saturate_field;
  logic signed [17:0] corrected [4];
  logic signed [15:0] coefficient [4];

  assign saturate_index  = 3'(step - 6'(SATURATE_STEP));
  assign saturate_active = granted && step >= 6'(SATURATE_STEP) && step <= 6'(SATURATE_STEP + 24) && saturate_index == 3'd0;
  assign saturate_field  = 2'((step - 6'(SATURATE_STEP)) >> 3);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      corrected[p] = 18'(accumulator[p] >>> 12) + 18'($signed(resid_rdata[64*p + 16*saturate_field +: 16]));
    end
  end

  logic coefficient_clk;

  gavdos_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (saturate_active),
    .test_enable (scan_en),
    .gclk        (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    if (saturate_active) begin
      for (int p = 0; p < 4; p++) begin
        if (corrected[p] > 18'sd32767) begin
          coefficient[p] <= 16'sh7fff;
        end else if (corrected[p] < -18'sd32768) begin
          coefficient[p] <= 16'sh8000;
        end else begin
          coefficient[p] <= corrected[p][15:0];
        end
      end
    end
  end

  // BROADCAST STAGE B1
  // Each field goes out as four words, phase 0 first, while the next field
  // is still in the multipliers.
  logic [4:0] send_index;
  logic       send_active;

  assign send_index  = 5'(step - 6'(SEND_STEP));
  assign send_active = granted && step >= 6'(SEND_STEP) && step <= 6'(LAST_STEP) && !send_index[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_last  <= 1'b0;
      bc_clear <= 1'b0;
    end else begin
      bc_valid <= send_active;
      bc_last  <= send_active && step == 6'(LAST_STEP);
      bc_clear <= clear_launch;
    end
  end

  always_ff @(posedge clk) begin
    bc_phase <= send_index[1:0];
    bc_term  <= send_index[4:3];
    bc_data  <= coefficient[send_index[1:0]];
  end

endmodule
