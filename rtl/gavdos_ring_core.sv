// Core side of the ring crossing with the register file and ring table access.

module gavdos_ring_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         xreq,
  input  logic         xreq_write,
  input  logic [15:0]  xreq_addr,
  input  logic [31:0]  xreq_data,
  output logic         xack,
  output logic [1:0]   xrsp_status,
  output logic [31:0]  xrsp_data,
  output logic         interp_en,
  output logic         lms_en,
  output logic [3:0]   step_shift,
  output logic [2:0]   avg_log2,
  output logic [7:0]   ref_delay,
  output logic [11:0]  ref_timeout,
  output logic [11:0]  ref_quiet,
  input  logic         complete,
  input  logic         active_identity,
  input  logic         code_received,
  input  logic         update_busy,
  input  logic         lms_busy,
  input  logic [19:0]  sens_code,
  input  logic [19:0]  active_code,
  input  logic         swap,
  input  logic         skip,
  input  logic         pair_pulse,
  input  logic         miss_pulse,
  input  logic         drop_pulse,
  output logic         req,
  input  logic         grant,
  output logic         ring_en,
  output logic         ring_we,
  output logic [2:0]   ring_table,
  output logic [7:0]   ring_addr,
  output logic [63:0]  ring_wdata,
  input  logic [255:0] coef_rdata,
  input  logic [255:0] resid_rdata,
  output logic         table_write
);

  localparam logic [31:0] ID_VALUE = 32'h4C49_4E02;

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_NO_ENTRY = 2'd2;

  localparam int COUNTER_SWAP = 0;
  localparam int COUNTER_SKIP = 1;
  localparam int COUNTER_PAIR = 2;
  localparam int COUNTER_MISS = 3;
  localparam int COUNTER_DROP = 4;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_TABLE,
    CORE_READ,
    CORE_ACK
  } core_state_t;

  // REQUEST SYNCHRONIZER
  // Resets to 1, so a request that is already high at release is not taken.
  logic xreq_sync;

  gavdos_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_xreq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xreq),
    .q     (xreq_sync)
  );

  // REQUEST COPY
  core_state_t state;
  logic        armed;             // request seen low since the last copy
  logic        withdrawn;         // request dropped before the acknowledge
  logic        accept;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_data;

  assign accept = state == CORE_IDLE && armed && xreq_sync;

  logic access_clk;

  gavdos_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (accept) begin
      access_write <= xreq_write;
      access_addr  <= xreq_addr;
      access_data  <= xreq_data;
    end
  end

  // ADDRESS DECODE
  logic register_address;
  logic coef_address;
  logic resid_address;
  logic table_address;
  logic [1:0] table_phase;

  assign register_address = access_addr[15:4] == 12'h000 && access_addr[3:0] <= 4'hD;
  assign coef_address     = access_addr[15:11] == 5'b00010;
  assign resid_address    = access_addr[15:9] == 7'b0010000;
  assign table_address    = coef_address || resid_address;
  assign table_phase      = resid_address ? access_addr[8:7] : access_addr[10:9];

  // REGISTER FILE
  logic [15:0] counter [5];
  logic [4:0]  counter_increment;
  logic        register_write;
  logic [31:0] register_value;

  assign register_write    = state == CORE_ACCESS && access_write && register_address;
  assign counter_increment = {drop_pulse, miss_pulse, pair_pulse, skip, swap};

  logic setting_clk;

  gavdos_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (register_write || !rst_n),
    .test_enable (scan_en),
    .gclk        (setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_en   <= 1'b0;
      lms_en      <= 1'b0;
      step_shift  <= 4'd4;
      avg_log2    <= 3'd4;
      ref_delay   <= '0;
      ref_timeout <= 12'd256;
      ref_quiet   <= 12'd256;
    end else if (register_write) begin
      unique case (access_addr[3:0])
        4'h1: {lms_en, interp_en} <= access_data[1:0];
        4'h7: {avg_log2, step_shift} <= access_data[6:0];
        4'h8: ref_delay <= access_data[7:0];
        4'h9: ref_timeout <= access_data[11:0];
        4'hA: ref_quiet <= access_data[11:0];
        default: ;
      endcase
    end
  end

  // COUNTERS
  logic [3:0] counter_address [5];

  assign counter_address[COUNTER_SWAP] = 4'h3;
  assign counter_address[COUNTER_SKIP] = 4'h4;
  assign counter_address[COUNTER_PAIR] = 4'hB;
  assign counter_address[COUNTER_MISS] = 4'hC;
  assign counter_address[COUNTER_DROP] = 4'hD;

  // One gate serves the five counters, each of which keeps its own hold
  // condition. The gate opens only where some counter loads, so a write to
  // another register or an increment of a full counter leaves it closed.
  logic [4:0] counter_loads;
  logic       counter_load;
  logic       counter_clk;

  always_comb begin
    for (int i = 0; i < 5; i++)
      counter_loads[i] = (register_write && access_addr[3:0] == counter_address[i]) || (counter_increment[i] && counter[i] != 16'hFFFF);
  end

  assign counter_load = counter_loads != '0 || !rst_n;

  gavdos_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_load),
    .test_enable (scan_en),
    .gclk        (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++)
        counter[i] <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (register_write && access_addr[3:0] == counter_address[i])
          counter[i] <= '0;
        else if (counter_increment[i] && counter[i] != 16'hFFFF)
          counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  always_comb begin
    unique case (access_addr[3:0])
      4'h0: register_value = ID_VALUE;
      4'h1: register_value = {30'd0, lms_en, interp_en};
      4'h2: register_value = {27'd0, lms_busy, update_busy, code_received, active_identity, complete};
      4'h3: register_value = {16'd0, counter[COUNTER_SWAP]};
      4'h4: register_value = {16'd0, counter[COUNTER_SKIP]};
      4'h5: register_value = {12'd0, sens_code};
      4'h6: register_value = {12'd0, active_code};
      4'h7: register_value = {25'd0, avg_log2, step_shift};
      4'h8: register_value = {24'd0, ref_delay};
      4'h9: register_value = {20'd0, ref_timeout};
      4'hA: register_value = {20'd0, ref_quiet};
      4'hB: register_value = {16'd0, counter[COUNTER_PAIR]};
      4'hC: register_value = {16'd0, counter[COUNTER_MISS]};
      4'hD: register_value = {16'd0, counter[COUNTER_DROP]};
      default: register_value = '0;
    endcase
  end

  // STAGING REGISTER
  logic [31:0] staging;
  logic        staging_load;
  logic        staging_clk;

  assign staging_load = state == CORE_ACCESS && access_write && table_address && !access_addr[0];

  gavdos_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gclk        (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (staging_load)
      staging <= access_data;
  end

  // TABLE PORT
  // One access per grant. The request drops at the edge after the access is
  // issued, so the arbiter releases the tables one cycle later.
  logic [63:0] read_word;
  logic [31:0] read_half;         // registered near the tables, since their read registers are far away
  logic [1:0]  read_wait;

  assign req         = state == CORE_TABLE;
  assign ring_en     = state == CORE_TABLE && grant;
  assign ring_we     = access_write;
  assign ring_table  = {resid_address, table_phase};
  assign ring_addr   = resid_address ? {2'b00, access_addr[6:1]} : access_addr[8:1];
  assign ring_wdata  = {access_data, staging};
  assign table_write = ring_en && access_write;
  assign read_word   = resid_address ? resid_rdata[64 * table_phase +: 64] : coef_rdata[64 * table_phase +: 64];

  // CONTROL
  logic        finish;
  logic [1:0]  finish_status;
  logic [31:0] finish_data;

  always_comb begin
    finish        = 1'b0;
    finish_status = STATUS_DONE;
    finish_data   = '0;
    unique case (state)
      CORE_ACCESS: begin
        if (register_address) begin
          finish = 1'b1;
          if (!access_write)
            finish_data = register_value;
        end else if (table_address) begin
          finish = access_write && !access_addr[0];
        end else begin
          finish        = 1'b1;
          finish_status = STATUS_NO_ENTRY;
        end
      end
      CORE_TABLE: begin
        finish = ring_en && access_write;
      end
      CORE_READ: begin
        finish      = read_wait == 2'd3;
        finish_data = read_half;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    read_half <= access_addr[0] ? read_word[63:32] : read_word[31:0];
  end

  logic response_clk;

  gavdos_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (finish)
      xrsp_data <= finish_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= CORE_IDLE;
      armed       <= 1'b0;
      withdrawn   <= 1'b0;
      xack        <= 1'b0;
      xrsp_status <= STATUS_DONE;
      read_wait   <= '0;
    end else begin
      if (!xreq_sync)
        armed <= 1'b1;
      else if (accept)
        armed <= 1'b0;

      if (accept)
        withdrawn <= 1'b0;
      else if (!xreq_sync && state != CORE_IDLE)
        withdrawn <= 1'b1;

      if (finish)
        xrsp_status <= finish_status;

      unique case (state)
        CORE_IDLE: begin
          if (accept)
            state <= CORE_ACCESS;
        end
        CORE_ACCESS: begin
          state <= finish ? CORE_ACK : CORE_TABLE;
        end
        CORE_TABLE: begin
          read_wait <= '0;
          if (ring_en)
            state <= access_write ? CORE_ACK : CORE_READ;
        end
        CORE_READ: begin
          read_wait <= read_wait + 2'd1;
          if (finish)
            state <= CORE_ACK;
        end
        CORE_ACK: begin
          xack <= !withdrawn && xreq_sync;
          if (withdrawn || !xreq_sync)
            state <= CORE_IDLE;
        end
        default: state <= CORE_IDLE;
      endcase
    end
  end

endmodule
