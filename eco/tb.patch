--- a/tb/README.rst
+++ b/tb/README.rst
@@ -14,7 +14,8 @@
 File                          Contents
 ============================  ==============================================================
 ``grillet_model.sv``          package ``grillet_model``: tables, gains, cube, magnitude, peak
-                              search, cancellation, packet beats, framing, register file
+                              search, cancellation, packet beats, framing, framing error
+                              count, register file
 ``grillet_scene.sv``          package ``grillet_scene``: pen scenes, noise and beat packing,
                               with its own random generator so every simulator draws the
                               same scenes
@@ -184,6 +185,16 @@
                   threshold 0 (entries 0 and 32 reported with magnitude 0), pen limit 0,
                   enable 0, and a frequency with bin 0 that holds the strongest entry;
                   unmapped and read-only writes
+``error_count``   FRAMING_ERRORS from 0 to 0xFFFE by 65,534 one-beat windows with           rev 1     1.8 s
+                  ``smp_last`` back to back, then saturated by one error, held at 0xFFFF
+                  by early and missing ``smp_last`` and still setting the framing flag;
+                  cleared at 0xFFFF, counted up again to 0xFFFE and saturated by two
+                  errors in a row; a clear at 0xFFFF in the cycle of an error reads 1
+``error_clear``   REVISION reads 1; writes to 16 read-only and unmapped addresses leave     rev 1     0.7 s
+                  FRAMING_ERRORS and their own registers; clears with the error beat
+                  taken one cycle before (reads 0), in, one and two cycles after the
+                  clear's cycle (reads 1), for early and for missing ``smp_last``; the
+                  framing flag survives a clear; a core reset clears the count
 ================  ======================================================================  ========  ======
 
 The twelve entries take 14.4 s together on ``rtl/`` and 17.1 s on the release 1.3 RTL with
--- a/tb/grillet_model.sv
+++ b/tb/grillet_model.sv
@@ -11,6 +11,8 @@
   localparam int WINDOW_BEATS = 2048;
   localparam int MAX_PENS = 4;
   localparam logic [31:0] ID_VALUE = 32'h4752_4C54;
+  localparam logic [31:0] REVISION_VALUE = 32'd1;
+  localparam int FRAMING_ERRORS_MAX = 16'hFFFF;
 
   // register map
   localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -18,6 +20,7 @@
   localparam logic [15:0] ADDR_FRAME = 16'h0002;
   localparam logic [15:0] ADDR_LAST_PENS = 16'h0003;
   localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h0004;
+  localparam logic [15:0] ADDR_REVISION = 16'h0005;
   localparam logic [15:0] ADDR_BIN = 16'h0010;
   localparam logic [15:0] ADDR_CODE = 16'h0018;
   localparam logic [15:0] ADDR_THRESHOLD = 16'h0020;
@@ -400,6 +403,16 @@
     return FILL_TAKEN;
   endfunction
 
+  // framing error count over one clk_core cycle. A write clears it first, so an error in
+  // the write's own cycle is counted from 0.
+  function automatic int framing_errors_next(int count, bit error, bit clear);
+    int next;
+    next = clear ? 0 : count;
+    if (error && next < FRAMING_ERRORS_MAX)
+      next++;
+    return next;
+  endfunction
+
   // register file
   config_t staging;
   config_t active;
--- a/tb/grillet_tb.sv
+++ b/tb/grillet_tb.sv
@@ -140,6 +140,7 @@
   int     frame_reg;
   int     last_pens_reg;
   int     framing_errors;
+  longint framing_error_cycle = -100;
   bit     framing_flag;
   bit     busy;
   int     cube_valid;
@@ -274,7 +275,9 @@
     if (addr == ADDR_LAST_PENS)
       return 32'(v.last_pens);
     if (addr == ADDR_FRAMING_ERRORS)
-      return 32'(v.framing_errors & 16'hFFFF);
+      return 32'(v.framing_errors);
+    if (addr == ADDR_REVISION)
+      return REVISION_VALUE;
     if (addr == ADDR_COMMIT)
       return 32'(v.pending);
     if (addr >= ADDR_BIN && addr <= ADDR_ENABLE)
@@ -290,6 +293,7 @@
     if (addr == ADDR_FRAME) return "FRAME";
     if (addr == ADDR_LAST_PENS) return "LAST_PENS";
     if (addr == ADDR_FRAMING_ERRORS) return "FRAMING_ERRORS";
+    if (addr == ADDR_REVISION) return "REVISION";
     if (addr >= ADDR_BIN && addr < ADDR_BIN + 8) return $sformatf("BIN%0d", addr - ADDR_BIN);
     if (addr >= ADDR_CODE && addr < ADDR_CODE + 8) return $sformatf("CODE%0d", addr - ADDR_CODE);
     if (addr == ADDR_THRESHOLD) return "THRESHOLD";
@@ -445,7 +449,8 @@
       end
       FILL_EARLY_LAST, FILL_MISSING_LAST: begin
         note_change();
-        framing_errors++;
+        framing_errors = framing_errors_next(framing_errors, 1, 0);
+        framing_error_cycle = core_cycle;
         framing_flag = 1;
       end
       default: ;
@@ -511,9 +516,13 @@
         return;
     end
     if (acc_we) begin
-      if (is_staging(acc_addr) || acc_addr == ADDR_COMMIT)
+      if (is_staging(acc_addr) || acc_addr == ADDR_COMMIT || acc_addr == ADDR_FRAMING_ERRORS)
         note_change();
       register_write(acc_addr, acc_wdata);
+
+      // the error of this cycle, if any, is already counted and lands after the clear
+      if (acc_addr == ADDR_FRAMING_ERRORS)
+        framing_errors = framing_errors_next(framing_errors, framing_error_cycle == core_cycle, 1);
     end else if (!is_cube(acc_addr)) begin
       acc_expect = view_read(current_view(), acc_addr, acc_mask);
       acc_alt = acc_expect;
@@ -1103,6 +1112,17 @@
     queue_beats(0, WINDOW_BEATS, WINDOW_BEATS - 1, mode);
   endtask
 
+  // one-beat windows back to back, each an early smp_last once the stream is aligned
+  task automatic queue_early_lasts(int count, int gap);
+    sample_t beat;
+    beat.last = 1;
+    /*verilator unroll_disable*/ for (int k = 0; k < count; k++) begin
+      beat.data = scene_beat(k);
+      beat.gap = (k == 0) ? gap : 0;
+      plan.push_back(beat);
+    end
+  endtask
+
   function automatic config_t base_config(int pen_limit, logic [31:0] threshold);
     config_t cfg;
     int bin_values[8];
@@ -2234,6 +2254,162 @@
       fail($sformatf("limits: %0d summaries, expected 6", summaries_moved));
   endtask
 
+  // framing errors and their register
+  task automatic align_stream();
+    if (fill_dropping) begin
+      queue_beats(0, 1, 0, GAP_NONE);
+      wait_drain();
+    end
+  endtask
+
+  // the bench holds the model to the value that the step must leave, then reads the register
+  task automatic check_framing_errors(int value, string step);
+    note($sformatf("%s: FRAMING_ERRORS 0x%04h", step, value));
+    if (framing_errors != value)
+      fail($sformatf("%s: the model counts 0x%04h framing errors, not 0x%04h", step, framing_errors, value));
+    check_reg(ADDR_FRAMING_ERRORS);
+  endtask
+
+  task automatic count_errors(int count, int value, string step);
+    queue_early_lasts(count, 0);
+    wait_drain();
+    check_framing_errors(value, step);
+  endtask
+
+  // a clear whose core cycle is placed against the framing error of the next beat. The beat
+  // is taken 1 - release_at + gap cycles after the write's cycle.
+  task automatic clear_against_error(bit missing_last, logic [31:0] data, int release_at, int gap, int value, string step);
+    sample_t beat;
+    int offset;
+    offset = 1 - release_at + gap;
+    smp_gate = 0;
+    beat.data = scene_beat(WINDOW_BEATS - 1);
+    beat.last = !missing_last;
+    beat.gap = gap;
+    plan.push_back(beat);
+    if (missing_last)
+      queue_beats(0, 4, 3, GAP_NONE);
+    wait_core(3);
+    gate_release_at = release_at;
+    write_reg(ADDR_FRAMING_ERRORS, data);
+    wait_drain();
+    if (framing_error_cycle != acc_t3_cycle + offset)
+      fail($sformatf("%s: the framing error came %0d cycles after the clear, not %0d", step, framing_error_cycle - acc_t3_cycle, offset));
+    check_framing_errors(value, step);
+  endtask
+
+  task automatic run_error_count();
+    config_t cfg;
+    cfg = base_config(1, 32'd2_000_000);
+    pen_scene(2, 1.0, 5);
+    expect_pens(cfg, 1, "error count");
+    configure(cfg, 1);
+    align_stream();
+    write_reg(ADDR_FRAMING_ERRORS, 32'h0);
+    check_framing_errors(0, "cleared");
+
+    // one error from 0xFFFE saturates, and later errors of either kind leave it there
+    count_errors(FRAMING_ERRORS_MAX - 1, 16'hFFFE, "65,534 early smp_last");
+    count_errors(1, 16'hFFFF, "one error from 0xFFFE");
+    count_errors(3, 16'hFFFF, "three errors at 0xFFFF");
+    queue_beats(0, WINDOW_BEATS, -1, GAP_NONE);
+    queue_beats(0, 4, 3, GAP_NONE);
+    wait_drain();
+    check_framing_errors(16'hFFFF, "missing smp_last at 0xFFFF");
+
+    // an error at 0xFFFF still sets the framing flag
+    queue_window(GAP_NONE);
+    wait_drain();
+    count_errors(1, 16'hFFFF, "one error at 0xFFFF between windows");
+    queue_window(GAP_NONE);
+    wait_drain();
+    check_status_registers();
+
+    // clear at 0xFFFF, then a count from 0
+    write_reg(ADDR_FRAMING_ERRORS, 32'hFFFF_FFFF);
+    check_framing_errors(0, "clear at 0xFFFF");
+    count_errors(1, 1, "one error after the clear");
+    count_errors(2, 3, "two more errors");
+
+    // 0xFFFE again, then two errors back to back
+    count_errors(FRAMING_ERRORS_MAX - 4, 16'hFFFE, "back at 0xFFFE");
+    count_errors(2, 16'hFFFF, "two errors in a row from 0xFFFE");
+
+    // clear at 0xFFFF in the cycle of an error
+    clear_against_error(0, 32'h0, 1, 0, 1, "clear at 0xFFFF in the cycle of an error");
+    check_status_registers();
+  endtask
+
+  task automatic run_error_clear();
+    config_t cfg;
+    logic [15:0] read_only[16];
+    string when[3];
+    cfg = base_config(1, 32'd2_000_000);
+    pen_scene(2, 0.9, 5);
+    expect_pens(cfg, 1, "error clear");
+    configure(cfg, 1);
+    align_stream();
+    check_reg(ADDR_REVISION);
+    queue_window(GAP_NONE);
+    wait_drain();
+
+    // writes to read-only and unmapped addresses, some of which share the low bits of 0x0004
+    write_reg(ADDR_FRAMING_ERRORS, 32'h0);
+    count_errors(5, 5, "five errors");
+    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_FRAME, ADDR_LAST_PENS, ADDR_REVISION, 16'h0006, 16'h0007, 16'h000C,
+                  16'h0204, 16'h0024, 16'h0044, 16'h0104, 16'h8004, ADDR_ACTIVE_THRESHOLD, ADDR_ACTIVE_ENABLE, ADDR_CUBE + 16'h0004};
+    /*verilator unroll_disable*/ for (int k = 0; k < 16; k++) begin
+      write_reg(read_only[k], (k % 2 == 0) ? 32'hFFFF_FFFF : 32'h0);
+      check_reg(read_only[k]);
+      check_framing_errors(5, $sformatf("write to %s", register_name(read_only[k])));
+    end
+    check_status_registers();
+    check_config_registers();
+
+    // early smp_last taken one cycle before, in, and one and two cycles after the clear's cycle
+    count_errors(3, 8, "three more errors");
+    clear_against_error(0, 32'h0, 2, 0, 0, "early smp_last one cycle before the clear");
+    count_errors(3, 3, "three errors");
+    clear_against_error(0, 32'hFFFF_FFFF, 1, 0, 1, "early smp_last in the clear's cycle");
+    count_errors(3, 4, "three errors");
+    clear_against_error(0, 32'h0001_0000, 0, 0, 1, "early smp_last one cycle after the clear");
+    count_errors(3, 4, "three errors");
+    clear_against_error(0, 32'h8000_0000, 0, 1, 1, "early smp_last two cycles after the clear");
+
+    // the same with beat 2,047 without smp_last
+    when = '{"one cycle after", "in", "one cycle before"};
+    /*verilator unroll_disable*/ for (int release_at = 2; release_at >= 0; release_at--) begin
+      count_errors(2, (release_at == 1) ? 2 : 3, "two errors");
+      queue_beats(0, WINDOW_BEATS - 1, -1, GAP_NONE);
+      wait_drain();
+      clear_against_error(1, 32'h0000_0004, release_at, 0, (release_at == 2) ? 0 : 1,
+                          $sformatf("missing smp_last %s the clear's cycle", when[release_at]));
+    end
+
+    // the clear leaves the framing flag of the next summary
+    queue_window(GAP_NONE);
+    wait_drain();
+    count_errors(2, 3, "two errors");
+    write_reg(ADDR_FRAMING_ERRORS, 32'h0);
+    check_framing_errors(0, "clear between windows");
+    if (!framing_flag)
+      fail("bench: no framing flag is pending for the next summary");
+    queue_window(GAP_NONE);
+    wait_drain();
+    queue_window(GAP_NONE);
+    wait_drain();
+    check_status_registers();
+
+    // core reset, after which the first smp_last realigns and is no error
+    count_errors(4, 4, "four errors");
+    pulse_core_reset(RESET_MIN);
+    wait_core(20);
+    check_framing_errors(0, "core reset");
+    check_reg(ADDR_REVISION);
+    count_errors(1, 0, "first smp_last after the reset");
+    count_errors(2, 2, "two errors after the reset");
+  endtask
+
   function automatic realtime watchdog_ns(string name);
     if (name == "workload")
       return 2.0e6;
@@ -2334,6 +2510,8 @@
         "pair_capture": run_pair_capture();
         "report_reset": run_report_reset();
         "limits": run_limits();
+        "error_count": run_error_count();
+        "error_clear": run_error_clear();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
