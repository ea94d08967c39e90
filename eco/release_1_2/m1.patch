diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -100,7 +100,7 @@
      - north
      - clk
      - 3.2
-     - four corrected samples, lane p in [16p+15:16p], 7 cycles after the word
+     - four corrected samples, lane p in [16p+15:16p], 7 cycles after the word, each in -32767 to 32767
    * - corr_frame
      - out
      - north
@@ -309,7 +309,7 @@
    * - 0x0000
      - ID
      - read
-     - 0x4C494E01
+     - 0x4C494E02
      - constant
    * - 0x0001
      - CTRL
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -73,11 +73,14 @@
 ::
 
    s = c1*t1 + c2*t2 + c3*t3 + c4*t4        (exact, 34 bits)
-   y = sat16((s + 8192) >>> 14)
+   y = sym16((s + 8192) >>> 14)
 
-so the sum is rounded half up to Q1.15 and then saturated. The identity set
-(c1 = 16384, the others 0) returns y = x exactly. Metal revision M1 clips y
-symmetrically instead (see *Metal revision M1*).
+so the sum is rounded half up to Q1.15 and then clipped symmetrically, where
+``sym16(v)`` clips v to -32767 and 32767. A corrected sample is never -32768,
+so a stage downstream can negate it without overflow. The terms, the
+interpolated coefficients and the residuals keep ``sat16``. The identity set
+(c1 = 16384, the others 0) returns y = x for every code but 0x800 (x = -32768),
+which returns -32767.
 
 The RTL parameter ``KERNEL_TERMS`` is 3 or 4. With 3 the square product is left
 out (``c2*t2`` is taken as 0), because a differential front end suppresses even
@@ -163,7 +166,8 @@
 
 Every lane holds an active set (its four coefficients, used in R4) and a
 shadow set of the same size. After reset the active set is the identity, so the
-block passes samples through unchanged until the first swap.
+block passes samples through unchanged until the first swap (code 0x800
+becomes -32767, see *Kernel*).
 
 An update computes all 16 coefficients (four phases by four fields) for one
 sensor code and writes them into the lanes' shadow sets over one registered
diff -ruN a/rtl/gavdos_lane.sv b/rtl/gavdos_lane.sv
--- a/rtl/gavdos_lane.sv
+++ b/rtl/gavdos_lane.sv
@@ -246,13 +246,14 @@
   end
 
   // R6 SATURATION AND OUTPUT
+  // The clip is symmetric, so that a stage downstream can negate any sample.
   logic signed [15:0] y_next;
 
   always_comb begin
     if (rounded_r5 > 20'sd32767) begin
       y_next = 16'sh7fff;
-    end else if (rounded_r5 < -20'sd32768) begin
-      y_next = 16'sh8000;
+    end else if (rounded_r5 < -20'sd32767) begin
+      y_next = 16'sh8001;
     end else begin
       y_next = rounded_r5[15:0];
     end
diff -ruN a/rtl/gavdos_ring_core.sv b/rtl/gavdos_ring_core.sv
--- a/rtl/gavdos_ring_core.sv
+++ b/rtl/gavdos_ring_core.sv
@@ -41,7 +41,7 @@
   output logic         table_write
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C49_4E01;
+  localparam logic [31:0] ID_VALUE = 32'h4C49_4E02;
 
   localparam logic [1:0] STATUS_DONE     = 2'd0;
   localparam logic [1:0] STATUS_NO_ENTRY = 2'd2;
diff -ruN a/tb/four_state_tb.sv b/tb/four_state_tb.sv
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -231,7 +231,7 @@
     end
 
     // Register reads and one sensor code
-    ring_read(16'h0000, 32'h4c49_4e01);
+    ring_read(16'h0000, 32'h4c49_4e02);
     ring_read(16'h0002, 32'h0000_0002);
 
     @(negedge clk);
diff -ruN a/tb/gavdos_lin_model.sv b/tb/gavdos_lin_model.sv
--- a/tb/gavdos_lin_model.sv
+++ b/tb/gavdos_lin_model.sv
@@ -22,7 +22,7 @@
   localparam logic [15:0] ADDR_DROP_COUNT  = 16'h000D;
   localparam logic [15:0] ADDR_RING_STATUS = 16'hFF00;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C49_4E01;
+  localparam logic [31:0] ID_VALUE = 32'h4C49_4E02;
 
   // STATUS BITS
   localparam int STATUS_COMPLETE        = 0;
@@ -49,6 +49,15 @@
     return value;
   endfunction
 
+  // The corrected sample clips symmetrically, so -32768 never leaves the block.
+  function automatic longint clip_sample(longint value);
+    if (value > 32767)
+      return 32767;
+    if (value < -32767)
+      return -32767;
+    return value;
+  endfunction
+
   function automatic longint field(word_t word, int k);
     logic signed [15:0] value;
     value = word[16*k +: 16];
@@ -94,7 +103,7 @@
     s = field(coefficients, 0) * t[0] + field(coefficients, 2) * t[2] + field(coefficients, 3) * t[3];
     if (terms_used == 4)
       s += field(coefficients, 1) * t[1];
-    return sat16((s + 8192) >>> 14);
+    return clip_sample((s + 8192) >>> 14);
   endfunction
 
   function automatic logic [63:0] correct_word(set_t active, logic [47:0] adc_word, logic [47:0] previous_word,
diff -ruN a/tb/gavdos_lin_tb.sv b/tb/gavdos_lin_tb.sv
--- a/tb/gavdos_lin_tb.sv
+++ b/tb/gavdos_lin_tb.sv
@@ -236,6 +236,30 @@
   int         earliest_start;
   int         latest_start;
   bit         reference_flood;   // ref_valid in every cycle, with LMS_EN at 0
+  bit         reference_fixed;
+  longint     reference_fixed_value;
+
+  // FIXED WORDS
+  // Each fixed word carries the corrected word that it must give, worked out by hand and not by the model.
+  typedef struct {
+    logic [47:0] word;
+    logic [63:0] expected;
+  } fixed_word_t;
+
+  typedef struct {
+    int          capture;
+    logic [47:0] word;
+    logic [63:0] expected;
+  } fixed_check_t;
+
+  fixed_word_t  fixed_words [$];
+  fixed_word_t  fill_word;     // driven while fill_on is set and no fixed word waits
+  bit           fill_on;
+  fixed_check_t fixed_checks [$];
+  string        fixed_label;
+  int           fixed_lanes_checked;
+  int           fixed_errors;
+  int           fixed_shown;   // lines printed under the current label
 
   // COUNTER EVENTS
   localparam int COUNT_SWAP = 0;
@@ -614,6 +638,36 @@
     checked_words++;
   endfunction
 
+  // FIXED WORD CHECK
+  function automatic void check_fixed(int k);
+    while (fixed_checks.size() > 0 && fixed_checks[0].capture <= k - 7) begin
+      fixed_check_t item;
+      item = fixed_checks.pop_front();
+      for (int p = 0; p < 4; p++) begin
+        logic signed [15:0] read_value;
+        logic signed [15:0] expected_value;
+        read_value = corr_samples[16*p +: 16];
+        expected_value = item.expected[16*p +: 16];
+        fixed_lanes_checked++;
+        if (read_value !== expected_value) begin
+          error_count++;
+          fixed_errors++;
+          fixed_shown++;
+          if (fixed_shown <= 8)
+            $display("ERROR cycle %0d: %s, word captured at %0d, lane %0d, code %03h: read %0d, expected %0d",
+                     k, fixed_label, item.capture, p, item.word[12*p +: 12], read_value, expected_value);
+        end
+      end
+    end
+  endfunction
+
+  // The clip run's own lines are printed past the limit of fail, because on a wrong clip the words ahead of them
+  // fail in the hundreds.
+  function automatic void fail_always(string message);
+    error_count++;
+    $display("ERROR cycle %0d: %s", edges + 1, message);
+  endfunction
+
   // SENSOR READY TRACKING
   function automatic void track_sens_ready(int k);
     if (sens_ready === 1'b0) begin
@@ -732,7 +786,10 @@
   function automatic void plan_answers(int k);
     foreach (open_picks[i]) begin
       if (open_picks[i].answer_edge >= 0 && open_picks[i].value == 0 && k > open_picks[i].capture) begin
-        open_picks[i].value = reference_value(open_picks[i].capture, open_picks[i].phase);
+        if (reference_fixed)
+          open_picks[i].value = reference_fixed_value;
+        else
+          open_picks[i].value = reference_value(open_picks[i].capture, open_picks[i].phase);
         if (open_picks[i].value == 0)
           open_picks[i].value = 1;
         schedule_reference(open_picks[i].answer_edge, 16'(open_picks[i].value), 1, open_picks[i]);
@@ -772,6 +829,16 @@
 
     // ADC WORD AND MARKER
     word = random_word();
+    if (fixed_words.size() > 0 || fill_on) begin
+      fixed_word_t item;
+      fixed_check_t check;
+      item = (fixed_words.size() > 0) ? fixed_words.pop_front() : fill_word;
+      word = item.word;
+      check.capture = k;
+      check.word = item.word;
+      check.expected = item.expected;
+      fixed_checks.push_back(check);
+    end
     frame = 0;
     chased = 0;
     expectation = EXPECT_NONE;
@@ -932,6 +999,7 @@
     if (measuring)
       measure_cycles++;
     check_output(k);
+    check_fixed(k);
     track_sens_ready(k);
     process_pairs(k - 6);
     plan_answers(k);
@@ -2554,13 +2622,154 @@
     cycles(60);
   endtask
 
+  // TEST: CLIP
+  // c2 and c4 are 0 in every set here, so each lane's result depends on its own code alone and the same set serves
+  // all four lanes. Each list of four codes is rotated by one lane per word, so that every lane sees every code and
+  // neighbouring lanes see different ones.
+  typedef struct {
+    logic [11:0] code;
+    int          y;
+  } clip_case_t;
+
+  typedef clip_case_t clip_cases_t [4];
+
+  task automatic drive_cases(input string label, input clip_cases_t cases);
+    fixed_label = label;
+    fixed_shown = 0;
+    for (int round = 0; round < 2; round++)
+      for (int j = 0; j < 4; j++) begin
+        fixed_word_t item;
+        for (int p = 0; p < 4; p++) begin
+          item.word[12*p +: 12] = cases[(j + p) % 4].code;
+          item.expected[16*p +: 16] = 16'(cases[(j + p) % 4].y);
+        end
+        fixed_words.push_back(item);
+      end
+    while (fixed_words.size() > 0 || fixed_checks.size() > 0)
+      @(negedge clk);
+    cycles(4);
+  endtask
+
+  function automatic set_t flat_words(longint c1, longint c3);
+    set_t words;
+    for (int p = 0; p < 4; p++)
+      words[p] = with_field(with_field('0, 0, c1), 2, c3);
+    return words;
+  endfunction
+
+  task automatic test_clip();
+    logic [19:0] codes [3];
+    set_t        sets [3];
+    int          pairs_before;
+    int          applies_before;
+    int          residual_errors;
+    logic [31:0] id;
+
+    // IDENTITY SET
+    // Code 800 (x = -32768) is the one code that the identity set does not return unchanged.
+    cycles(20);
+    if (!active_identity)
+      fail_always("clip run started without the identity set");
+    drive_cases("identity set", '{'{12'h800, -32767}, '{12'h801, -32752}, '{12'h7FF, 32752}, '{12'h000, 0}});
+
+    // SETS NEXT TO THE CLIP LEVELS
+    // All three have c1 = 32767, and c3 is 0, 3 or 7. Codes C00 and 400 (x = -16384 and 16384, t3 = -4096 and
+    // 4096) then round to -32767 and 32767, to -32768 and 32768, and to -32769 and 32769. Codes BFF and 401
+    // (x = -16400 and 16400, t3 = -4109 and 4108) round to -32799 and 32799 on the first set and -32800 on the second.
+    sets[0] = flat_words(32767, 0);
+    sets[1] = flat_words(32767, 3);
+    sets[2] = flat_words(32767, 7);
+    for (int i = 0; i < 3; i++) begin
+      codes[i] = {8'($urandom()), 6'(12 * (i + 1)), 6'($urandom())};
+      load_flat_set(codes[i], sets[i]);
+    end
+
+    send_code(codes[0]);
+    ring_write(ADDR_CTRL, 32'h1);
+    send_safe_markers(1, 0);
+    drive_cases("set c3 = 0", '{'{12'hC00, -32767}, '{12'h400, 32767}, '{12'hBFF, -32767}, '{12'h401, 32767}});
+
+    send_code(codes[1]);
+    send_safe_markers(1, 0);
+    drive_cases("set c3 = 3", '{'{12'hC00, -32767}, '{12'h400, 32767}, '{12'hBFF, -32767}, '{12'hC01, -32736}});
+
+    // LMS PAIRS ON CLIPPED SAMPLES
+    // Every lane gets code C00, so each pick sees y = -32767 and the terms -16384, 8192, -4096 and 8192. The
+    // reference is 3, so err = 32770, and with N = 1 and STEP_SHIFT = 0 each phase's residual at the set's bin
+    // moves from 0 to -8192, 4096 (square, four terms only), -2048 and 4096. An error taken from -32768 would
+    // give -8193 in c1.
+    ring_write(ADDR_LMS_CFG, 32'h00);
+    ring_write(ADDR_REF_DELAY, 0);
+    ring_write(ADDR_REF_TIMEOUT, 60);
+    ring_write(ADDR_REF_QUIET, 40);
+    answer_spread = 10;
+    fixed_label = "LMS words on set c3 = 3";
+    fixed_shown = 0;
+    fill_word.word = {4{12'hC00}};
+    fill_word.expected = {4{16'sh8001}};
+    fill_on = 1;
+    reference_fixed = 1;
+    reference_fixed_value = 3;
+    pairs_before = accumulated_pairs;
+    ring_write(ADDR_CTRL, 32'h3);
+    wait_pairs(4, 3000);
+    ring_write(ADDR_CTRL, 32'h1);
+    wait_lms_idle(600);
+    cycles(20);
+    fill_on = 0;
+    reference_fixed = 0;
+    for (int p = 0; p < 4; p++)
+      if (lms.count[p] != 1)
+        fail_always($sformatf("phase %0d took %0d pairs on clipped samples, expected 1", p, lms.count[p]));
+    if (accumulated_pairs - pairs_before != 4)
+      fail_always($sformatf("%0d pairs on clipped samples accumulated, expected 4", accumulated_pairs - pairs_before));
+
+    applies_before = applies;
+    send_code(codes[2]);
+    send_safe_markers(1, 0);
+    if (applies == applies_before)
+      fail_always("no apply after the pairs on clipped samples");
+    cycles(30);
+    for (int p = 0; p < 4; p++) begin
+      word_t value;
+      word_t expected;
+      word_t mask;
+      read_table(KIND_RESIDUAL, p, codes[1][11:6], value);
+      expected = {16'sd4096, -16'sd2048, (terms_used == 4) ? 16'sd4096 : 16'sd0, -16'sd8192};
+      mask = (terms_used == 0) ? 64'hFFFF_FFFF_0000_FFFF : '1;
+      if ((value & mask) !== (expected & mask)) begin
+        fail_always($sformatf("phase %0d residual after pairs on clipped samples reads %h, expected %h", p, value,
+                              expected));
+        residual_errors++;
+      end
+      if ((tables.residual[p][codes[1][11:6]] & mask) !== (expected & mask))
+        fail_always($sformatf("phase %0d residual in the model is %h, expected %h", p,
+                              tables.residual[p][codes[1][11:6]], expected));
+      tables.write_word(KIND_RESIDUAL, p, codes[1][11:6], value);
+    end
+    drive_cases("set c3 = 7", '{'{12'hC00, -32767}, '{12'h400, 32767}, '{12'hC01, -32737}, '{12'h3FF, 32737}});
+
+    // ID
+    ring_read(ADDR_ID, id);
+    if (id !== 32'h4C49_4E02)
+      fail_always($sformatf("ID reads %h, expected 4c494e02", id));
+    $display("clip run: %0d lanes checked against hand-worked values, %0d wrong, %0d residual words wrong, ID %h",
+             fixed_lanes_checked, fixed_errors, residual_errors, id);
+    check_counters();
+  endtask
+
   // TESTS
   initial begin
     start_bench();
     case (test_name)
       "workload":    test_workload();
       "swap":        test_swap();
-      "tables":      test_tables();
+      "tables": begin
+        test_tables();
+        core_reset_pulse(16);
+        test_clip();
+      end
+      "clip":        test_clip();
       "lms":         test_lms();
       "ring":        test_ring();
       "core_reset":  test_core_reset();
