--- a/tb/README.rst
+++ b/tb/README.rst
@@ -54,20 +54,27 @@
 cube is not valid), and a CUBE_Q read that follows its CUBE_I read must give the Q
 captured with that I, which is 0 after an I read while the cube is not valid.
 
-The ``reset_edges`` and ``test_mode`` runs raise a request as ``rst_reg_n`` rises and take
-R0 at the edge that the interface gives for it. Any other request offered at once after a
-reset has no known R0, and its acknowledge is allowed four more clk_reg cycles. An access
-that a core reset finds not yet performed, or that falls due within six clk_core cycles
-of the reset's end, is applied when its acknowledge rises. A write that a register port
-reset cuts is applied at the third clk_core edge after R0 if a clk_core edge has come
-since R0 when the reset falls, and dropped if not. Only a reset within 0.5 ns of that
-first edge may give either, and the register is then read to see which.
-
-The testbench never raises ``reg_req`` while ``rst_reg_n`` is low. In the released design
-the held address and data load whenever the port is idle and ``reg_req`` is high, also
-during a register port reset, and the core applies a cut write from them up to four
-clk_core cycles after R0. A request raised in the reset can thus change the address and
-data of a write that the reset cut.
+The ``reset_edges`` and ``test_mode`` runs raise a request as ``rst_reg_n`` rises, and the
+runs of revision 2 below raise one while ``rst_reg_n`` is low or in a clk_reg cycle of the
+synchronizer's release. Each takes R0 at the edge that the interface gives for it, in
+functional mode the third clk_reg edge after ``rst_reg_n`` rises, or the first edge after
+the request if that comes later. Any other request offered at once after a reset has no
+known R0, and its acknowledge is allowed four more clk_reg cycles. An access that a core
+reset finds not yet performed, or that falls due within six clk_core cycles of the reset's
+end, is applied when its acknowledge rises. A write that a register port reset cuts is
+applied at the third clk_core edge after R0 if a clk_core edge has come since R0 when the
+reset falls, and dropped if not. Only a reset within 0.5 ns of that first edge may give
+either, and the register is then read to see which.
+
+This testbench is for the parts of revision 2, whose register port takes nothing while it
+is in reset. The held write flag, address and data load only once the synchronizer has
+released the port, so a write that the reset cuts is dropped or applied whole with the
+values held at its R0, whatever the MCU drives during the reset. In earlier releases the
+held registers also load during the reset, and a request raised in it can change the
+address and data of a cut write, which the core applies up to four clk_core cycles after
+R0 (design review, B1). On those releases ``cut_request`` and ``cut_crossing`` fail and
+``REVISION`` reads 1 or 0, so they are checked with their own testbench, which never raises
+``reg_req`` while ``rst_reg_n`` is low.
 
 Checks at the ports:
 
@@ -83,9 +90,12 @@
 * No unknown value on ``smp_ready``, ``rpt_valid``, ``rpt_first``, ``rpt_last``,
   ``reg_ack``, on ``rpt_data`` while offered or ``reg_rdata`` of a read. ``scan_out`` is 0
   outside test mode.
-* The testbench checks itself (``bench:`` in the message): ``reg_req`` never rises while
-  ``rst_reg_n`` is low, and every reset release of ``reset_edges`` lies at least 1.0 ns
-  from each rising edge of its clock.
+* The testbench checks itself (``bench:`` in the message): every reset release of
+  ``reset_edges``, and every release of ``rst_reg_n`` in a run that raises a request in the
+  reset, lies at least 1.0 ns from each rising edge of its clock. A cut of ``cut_request``
+  or ``cut_crossing`` comes before ``reg_ack`` rises, lies at least 0.5 ns before the first
+  clk_core edge after R0 if it is meant to drop the write, and leaves the model's
+  ``THRESHOLD`` at the old value if so and at the written one otherwise.
 * A watchdog ends every run.
 
 Loops in the testbench carry ``/*verilator unroll_disable*/``, and one process carries
@@ -190,17 +200,48 @@
                   by early and missing ``smp_last`` and still setting the framing flag;
                   cleared at 0xFFFF, counted up again to 0xFFFE and saturated by two
                   errors in a row; a clear at 0xFFFF in the cycle of an error reads 1
-``error_clear``   REVISION reads 1; writes to 16 read-only and unmapped addresses leave     rev 1     0.7 s
+``error_clear``   REVISION reads 2; writes to 16 read-only and unmapped addresses leave     rev 1     0.7 s
                   FRAMING_ERRORS and their own registers; clears with the error beat
                   taken one cycle before (reads 0), in, one and two cycles after the
                   clear's cycle (reads 1), for early and for missing ``smp_last``; the
                   framing flag survives a clear; a core reset clears the count
+``cut_request``   a write of THRESHOLD cut 1.0 ns after the first and after the second    B1        0.1 s
+                  clk_core edge after R0, with a read of CODE5 and ``reg_wdata`` 0xBAD5
+                  raised 0.5 ns into the reset, before the clk_reg edge after R0, which
+                  comes between the write's third and fourth clk_core edges: THRESHOLD
+                  takes the write, and CODE5 keeps its value and is read back
+``cut_crossing``  a write of THRESHOLD cut in each clk_core cycle from R0 until           B1, B2    0.2 s
+                  ``reg_ack`` would rise, with R0 0.8 to 1.4 ns (8 cycles) and 4.4 to
+                  5.0 ns (10 cycles) before a clk_core edge, and a read of CODE5 or a
+                  write of CODE6 raised 0.5 ns into the reset: the write is dropped if
+                  cut before the first clk_core edge after R0 and lands whole otherwise,
+                  and the raised access starts at the third clk_reg edge after
+                  ``rst_reg_n`` rises
+``reset_raise``   register port resets of four clk_reg cycles with a COMMIT, a read and   B1        0.6 s
+                  a write raised in each clk_reg cycle of the reset, as ``rst_reg_n``
+                  rises, in the two cycles of the synchronizer's release and after it;
+                  beat 0 placed in the commit's core cycle and in the one after fixes R0
+                  at the third clk_reg edge after ``rst_reg_n`` rises, and at the next
+                  edge for the last request. A COMMIT cut before its first clk_core edge
+                  with ``reg_req`` held high through the reset is dropped and taken
+                  again at that edge, against beat 0 in the same way, and reads and
+                  writes cut after it and held are performed and taken again
+``reset_length``  register port resets of 62.5 ns, alone and together with a core reset   B1, R4    0.9 s
+                  of 62.5 ns released with them, with a COMMIT against beat 0 as in
+                  ``reset_raise``, a write and a read raised in each clk_reg cycle of
+                  the reset, of the release and after it; a register port reset inside a
+                  core reset of ten clk_reg cycles, whose raised write starts while the
+                  core is in reset and is performed after it
+``revision``      REVISION reads 2 after power-up, after a register port reset and after  rev 2     0.1 s
+                  a core reset
 ================  ======================================================================  ========  ======
 
 The twelve entries take 14.4 s together on ``rtl/`` and 17.1 s on the release 1.3 RTL with
 its bench (timed from sign-off's builds of mut1-rtl-s0 and mut1-eco-s0), against sign-off's
-40 s. Each run prints its scene's pens as the model finds them, so a run whose scene no
-longer serves its purpose fails before it starts.
+40 s. The runs of revision 2 add 0.1 to 0.9 s each, and the twelve entries took 23.0 s with
+them on the changed RTL, against 20.8 s without them, in one build of the same kind on a
+loaded machine. Each run prints its scene's pens as the model finds them, so a run whose
+scene no longer serves its purpose fails before it starts.
 
 The model's own check prints the table energies and gains and compares them with the
 specification's table (2,066,570 and 33,253 for t = 0, and so on). It also checks that
@@ -558,3 +599,9 @@
 script changes both, and the run still fails at the intended check. Release 1.3's and the
 grade's sign-off runs repeat the same checks on the release 1.3 sources, the grade's at
 8.0 ns.
+
+The two lines that revision 2 changes have mutants of their own (``b1_*`` in
+``tests/mutants/``), repeated in the same way on the sources with every patch applied.
+Without the reset term the held registers load in the reset again, as in releases 1.3 and
+1.6, and ``cut_request`` fails. With the term turned into a load while the port is in
+reset, ``cut_crossing`` fails, and with ``REVISION`` back at 1, ``revision`` fails.
--- a/tb/grillet_model.sv
+++ b/tb/grillet_model.sv
@@ -11,7 +11,7 @@
   localparam int WINDOW_BEATS = 2048;
   localparam int MAX_PENS = 4;
   localparam logic [31:0] ID_VALUE = 32'h4752_4C54;
-  localparam logic [31:0] REVISION_VALUE = 32'd1;
+  localparam logic [31:0] REVISION_VALUE = 32'd2;
   localparam int FRAMING_ERRORS_MAX = 16'hFFFF;
 
   // register map
--- a/tb/grillet_tb.sv
+++ b/tb/grillet_tb.sv
@@ -19,6 +19,7 @@
   localparam realtime TEST_PERIOD = 40.0;
   localparam realtime CUT_MARGIN = 0.5;
   localparam realtime RELEASE_MARGIN = 1.0;
+  localparam realtime RAISE_DELAY = 0.5;
 
   typedef enum int {
     SINK_READY,
@@ -240,6 +241,10 @@
   realtime     last_core_edge_time;
   int          port_quiet_edges = 0;
   int          release_start_edge = 0;
+  bit          request_raised;
+  bit          keep_request;
+  realtime     r0_gap_min = -1.0;
+  realtime     r0_gap_max = -1.0;
 
   // views of the readable state
   function automatic view_t current_view();
@@ -386,7 +391,8 @@
   function automatic void reg_reset_asserted();
     realtime since;
     reg_resets++;
-    reg_req = 0;
+    if (!keep_request)
+      reg_req = 0;
     port_quiet_edges = 0;
     if (acc_busy) begin
       acc_aborted = 1;
@@ -780,11 +786,6 @@
     ->reg_tick;
   end
 
-  // a request raised in a register port reset can reload the held access of a cut write
-  always @(posedge reg_req)
-    if (rst_reg_n !== 1'b1)
-      fail("bench: reg_req raised while rst_reg_n is low");
-
   // register port tasks
   // one process carries every access, so its body is elaborated once
   bit          agent_request;
@@ -800,6 +801,17 @@
     agent_request = 0;
   end
 
+  // distance from R0 to the next clk_core edge for a request raised REG_SKEW from now
+  function automatic bit r0_phase_ok();
+    realtime r0;
+    realtime gap;
+    if (r0_gap_max < 0)
+      return 1;
+    r0 = last_reg_edge_time + reg_period * $ceil(($realtime + REG_SKEW - last_reg_edge_time) / reg_period);
+    gap = last_core_edge_time + core_period * $ceil((r0 - last_core_edge_time) / core_period) - r0;
+    return gap >= r0_gap_min && gap <= r0_gap_max;
+  endfunction
+
   task automatic reg_access(bit we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit done);
     wait (!agent_request);
     agent_we = we;
@@ -815,11 +827,15 @@
     int edges;
     edges = 0;
     // the first edge that samples the request must find the port idle, so R0 is known
-    forever begin
-      while (!(rst_reg_n && reg_ack === 1'b0 && !acc_busy && (reg_offer_now || port_quiet_edges >= PORT_IDLE_EDGES - 1))) begin
+    // A request that the run raised itself in a register port reset is taken as it stands.
+    while (!request_raised) begin
+      while (!(rst_reg_n && reg_ack === 1'b0 && !acc_busy && (reg_offer_now || port_quiet_edges >= PORT_IDLE_EDGES - 1) && r0_phase_ok())) begin
         @(reg_tick);
         if (++edges > ACK_TIMEOUT) begin
-          fail("register port never became idle");
+          if (r0_gap_max >= 0)
+            fail($sformatf("bench: no R0 found with the next clk_core edge %0.1f to %0.1f ns after it", r0_gap_min, r0_gap_max));
+          else
+            fail("register port never became idle");
           done = 0;
           return;
         end
@@ -831,6 +847,7 @@
       if (rst_reg_n)
         break;
     end
+    request_raised = 0;
     reg_offer_now = 0;
     acc_busy = 1;
     acc_pending = 1;
@@ -2001,6 +2018,304 @@
     check_reg(ADDR_THRESHOLD);
   endtask
 
+  // a beat with smp_last offered at once, past the gate, so the block realigns after a core reset
+  function automatic void offer_align_beat();
+    sample_t beat;
+    bit gate;
+    beat.data = scene_beat(7);
+    beat.last = 1;
+    beat.gap = 0;
+    plan.push_front(beat);
+    gate = smp_gate;
+    smp_gate = 1;
+    if (!have_sample)
+      sample_drive();
+    smp_gate = gate;
+  endfunction
+
+  // Register port reset with an access raised in it. The reset falls now and rises 2.5 ns
+  // after clk_reg edge number cycles counted from the fall, or RESET_MIN after the fall with
+  // cycles 0. The access rises 0.5 ns after the fall with raise_at 0, otherwise 2.5 ns after
+  // edge raise_at, and the model starts it at the third clk_reg edge after rst_reg_n rises
+  // at the earliest.
+  task automatic request_in_reset(int cycles, bit with_core, int raise_at, bit we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
+    bit done;
+    if (with_core) begin
+      rst_core_n = 0;
+      core_reset_asserted();
+      offer_align_beat();
+    end
+    rst_reg_n = 0;
+    reg_reset_asserted();
+    fork
+      begin
+        if (cycles == 0) begin
+          #(RESET_MIN);
+        end else begin
+          wait_reg(cycles);
+          #(REG_SKEW);
+        end
+        check_release("rst_reg_n", last_reg_edge_time, reg_period);
+        rst_reg_n = 1;
+        if (with_core)
+          rst_core_n = 1;
+      end
+      begin
+        if (raise_at == 0) begin
+          #(RAISE_DELAY);
+        end else begin
+          wait_reg(raise_at);
+          #(REG_SKEW);
+        end
+        reg_we = we;
+        reg_addr = addr;
+        reg_wdata = wdata;
+        reg_req = 1;
+      end
+    join
+    request_raised = 1;
+    release_start_edge = 3;
+    reg_access(we, addr, wdata, rdata, done);
+    release_start_edge = 0;
+  endtask
+
+  // the next register port reset falls 2.5 ns after a clk_reg edge, with the port idle
+  task automatic wait_port_quiet();
+    wait_reg(PORT_IDLE_EDGES);
+    #(REG_SKEW);
+  endtask
+
+  // a COMMIT raised in a register port reset, with beat 0 placed offset cycles after the
+  // core cycle that the commit's R0 gives
+  task automatic commit_in_reset(int cycles, bit with_core, int raise_at, int offset, logic [31:0] threshold);
+    logic [31:0] unused;
+    write_reg(ADDR_THRESHOLD, threshold);
+    smp_gate = 0;
+    queue_window(GAP_NONE);
+    wait_port_quiet();
+    gate_release_at = 1 - offset;
+    request_in_reset(cycles, with_core, raise_at, 1, ADDR_COMMIT, 1, unused);
+    wait_core(4);
+    if (beat0_cycle != acc_t3_cycle + offset)
+      fail($sformatf("beat 0 was taken %0d cycles after the commit raised in the reset, not %0d", beat0_cycle - acc_t3_cycle, offset));
+    check_reg(ADDR_STATUS);
+    check_reg(ADDR_ACTIVE_THRESHOLD);
+    wait_drain();
+  endtask
+
+  // A THRESHOLD write cut by a register port reset 1.0 ns after clk_core edge cut_edge after
+  // R0 (0.3 ns after R0 with cut_edge 0), and a second access raised 0.5 ns after the reset
+  // fell. R0 is taken gap_min to gap_max before the next clk_core edge. With early set the
+  // second access must rise before the clk_reg edge after R0, where a held register that
+  // loaded in the reset would still reach the cut write.
+  task automatic cut_with_request(realtime gap_min, realtime gap_max, int cut_edge, bit early, logic [31:0] value,
+                                  bit we, logic [15:0] addr, logic [31:0] wdata);
+    logic [31:0] unused;
+    logic [31:0] previous;
+    logic [31:0] landed;
+    bit done;
+    previous = staging.threshold;
+    r0_gap_min = gap_min;
+    r0_gap_max = gap_max;
+    fork
+      reg_access(1, ADDR_THRESHOLD, value, unused, done);
+      begin
+        wait (acc_busy);
+        wait (acc_started);
+        r0_gap_min = -1.0;
+        r0_gap_max = -1.0;
+        if (cut_edge == 0) begin
+          #(0.3);
+          if (core_cycle != acc_r0_cycle || core_period - ($realtime - last_core_edge_time) < CUT_MARGIN)
+            fail("bench: the cut before the first clk_core edge lies within 0.5 ns of it");
+        end else begin
+          wait_core(cut_edge);
+          #(CORE_SKEW);
+        end
+        if (acc_acked || reg_ack !== 1'b0)
+          fail($sformatf("bench: reg_ack rose before the cut at clk_core edge %0d", cut_edge));
+        if (early && $realtime + RAISE_DELAY > acc_r0_time + reg_period - CUT_MARGIN)
+          fail($sformatf("bench: the access raised in the reset at clk_core edge %0d misses the clk_reg edge after R0", cut_edge));
+        request_in_reset(4, 0, 0, we, addr, wdata, unused);
+      end
+    join
+
+    // dropped before the first clk_core edge after R0, whole after it
+    landed = cut_edge == 0 ? previous : value;
+    if (staging.threshold != landed)
+      fail($sformatf("bench: the model holds THRESHOLD %h after the cut at clk_core edge %0d, not %h", staging.threshold, cut_edge, landed));
+  endtask
+
+  // An access cut by a register port reset 1.0 ns after clk_core edge cut_edge after R0, or
+  // 0.3 ns after R0 with cut_edge 0, with reg_req held high through the reset. The request
+  // is taken again at the third clk_reg edge after rst_reg_n rises, with the sample gate
+  // set to open at gate_at of its countdown (none if negative).
+  task automatic held_through_reset(int cut_edge, int gate_at, bit we, logic [15:0] addr, logic [31:0] wdata);
+    logic [31:0] unused;
+    bit done;
+    r0_gap_min = 0.8;
+    r0_gap_max = 8.0;
+    fork
+      reg_access(we, addr, wdata, unused, done);
+      begin
+        wait (acc_busy);
+        wait (acc_started);
+        r0_gap_min = -1.0;
+        r0_gap_max = -1.0;
+        if (cut_edge == 0) begin
+          #(0.3);
+        end else begin
+          wait_core(cut_edge);
+          #(CORE_SKEW);
+        end
+        if (acc_acked || reg_ack !== 1'b0)
+          fail($sformatf("bench: reg_ack rose before the cut at clk_core edge %0d", cut_edge));
+        keep_request = 1;
+        rst_reg_n = 0;
+        reg_reset_asserted();
+        keep_request = 0;
+        wait_reg(4);
+        #(REG_SKEW);
+        check_release("rst_reg_n", last_reg_edge_time, reg_period);
+        rst_reg_n = 1;
+      end
+    join
+    if (reg_req !== 1'b1)
+      fail("bench: reg_req fell in the reset");
+    gate_release_at = gate_at;
+    request_raised = 1;
+    release_start_edge = 3;
+    reg_access(we, addr, wdata, unused, done);
+    release_start_edge = 0;
+  endtask
+
+  // Review B1's case: a read of CODE5 with reg_wdata 0xBAD5 raised in the reset that cuts a
+  // THRESHOLD write after its first and its second clk_core edge. The clk_reg edge after R0
+  // falls between the write's third and fourth clk_core edges.
+  task automatic run_cut_request();
+    write_reg(ADDR_CODE + 16'd5, 32'h5A5A);
+    write_reg(ADDR_THRESHOLD, 32'h0000_7777);
+    /*verilator unroll_disable*/ for (int cut_edge = 1; cut_edge <= 2; cut_edge++) begin
+      cut_with_request(0.8, 1.4, cut_edge, 1, 32'h1111_2222 + 32'(cut_edge), 0, ADDR_CODE + 16'd5, 32'h0000_BAD5);
+      check_reg(ADDR_THRESHOLD);
+      check_reg(ADDR_CODE + 16'd5);
+    end
+  endtask
+
+  // A THRESHOLD write cut in each clk_core cycle from R0 until reg_ack would rise, with a read
+  // of CODE5 or a write of CODE6 raised in the reset. In the first phase the clk_reg edge after
+  // R0 falls between the write's third and fourth clk_core edges and reg_ack rises in its
+  // eighth cycle, in the second between the second and third edges and in its tenth cycle.
+  task automatic run_cut_crossing();
+    realtime gap_min[2];
+    realtime gap_max[2];
+    int cycles[2];
+    int early_edges[2];
+    gap_min = '{0.8, 4.4};
+    gap_max = '{1.4, 5.0};
+    cycles = '{8, 10};
+    early_edges = '{3, 2};
+    write_reg(ADDR_CODE + 16'd5, 32'h5A5A);
+    write_reg(ADDR_CODE + 16'd6, 32'h6A6A);
+    /*verilator unroll_disable*/ for (int phase = 0; phase < 2; phase++) begin
+      /*verilator unroll_disable*/ for (int cut_edge = 0; cut_edge < cycles[phase]; cut_edge++) begin
+        cut_with_request(gap_min[phase], gap_max[phase], cut_edge, cut_edge <= early_edges[phase],
+                         32'h0600_0000 + 32'(16 * phase + cut_edge), 0, ADDR_CODE + 16'd5, 32'h0000_BA00 + 32'(16 * phase + cut_edge));
+        check_reg(ADDR_THRESHOLD);
+        check_reg(ADDR_CODE + 16'd5);
+        cut_with_request(gap_min[phase], gap_max[phase], cut_edge, cut_edge <= early_edges[phase],
+                         32'h0700_0000 + 32'(16 * phase + cut_edge), 1, ADDR_CODE + 16'd6, 32'h0000_6600 + 32'(cut_edge));
+        check_reg(ADDR_THRESHOLD);
+        check_reg(ADDR_CODE + 16'd5);
+        check_reg(ADDR_CODE + 16'd6);
+      end
+    end
+  endtask
+
+  // Accesses raised in each clk_reg cycle of a four-cycle register port reset and of its
+  // release. raise_at 4 raises reg_req as rst_reg_n rises, 5 and 6 in the synchronizer's
+  // release, all starting at the third clk_reg edge, and 7 after the port left reset.
+  task automatic run_reset_raise();
+    logic [31:0] data;
+    write_reg(ADDR_ENABLE, 0);
+    /*verilator unroll_disable*/ for (int raise_at = 0; raise_at < 8; raise_at++) begin
+      commit_in_reset(4, 0, raise_at, 0, 32'h0013_0000 + 32'(2 * raise_at));
+      commit_in_reset(4, 0, raise_at, 1, 32'h0013_0001 + 32'(2 * raise_at));
+      wait_port_quiet();
+      request_in_reset(4, 0, raise_at, 0, ADDR_ACTIVE_THRESHOLD, 32'hBAD0_0000 + 32'(raise_at), data);
+      wait_port_quiet();
+      request_in_reset(4, 0, raise_at, 1, ADDR_BIN + 16'(raise_at), 32'(40 + raise_at), data);
+      check_reg(ADDR_BIN + 16'(raise_at));
+    end
+
+    // A COMMIT cut before its first clk_core edge is dropped, and its request, held high
+    // through the reset, is placed against beat 0 as above. Reads and writes cut later are
+    // performed and then taken again.
+    /*verilator unroll_disable*/ for (int offset = 0; offset < 2; offset++) begin
+      write_reg(ADDR_THRESHOLD, 32'h0013_0100 + 32'(offset));
+      smp_gate = 0;
+      queue_window(GAP_NONE);
+      held_through_reset(0, 1 - offset, 1, ADDR_COMMIT, 1);
+      wait_core(4);
+      if (beat0_cycle != acc_t3_cycle + offset)
+        fail($sformatf("beat 0 was taken %0d cycles after the commit held through the reset, not %0d", beat0_cycle - acc_t3_cycle, offset));
+      check_reg(ADDR_STATUS);
+      check_reg(ADDR_ACTIVE_THRESHOLD);
+      wait_drain();
+    end
+    /*verilator unroll_disable*/ for (int cut_edge = 1; cut_edge < 4; cut_edge++) begin
+      held_through_reset(cut_edge, -1, 0, ADDR_ACTIVE_THRESHOLD, 32'hBAD0_0000);
+      held_through_reset(cut_edge, -1, 1, ADDR_CODE + 16'(cut_edge), 32'h0000_3C00 + 32'(cut_edge));
+      check_reg(ADDR_CODE + 16'(cut_edge));
+    end
+  endtask
+
+  // Resets of the minimum length with accesses raised in them, the register port reset
+  // alone and with the core reset. A reset that falls 2.5 ns after clk_reg edge 0 rises
+  // 0.01 ns after raise_at 3, so raise_at 3 to 5 cover the release and 6 comes after it.
+  task automatic run_reset_length();
+    logic [31:0] data;
+    write_reg(ADDR_ENABLE, 0);
+    /*verilator unroll_disable*/ for (int with_core = 0; with_core < 2; with_core++) begin
+      /*verilator unroll_disable*/ for (int raise_at = 0; raise_at < 7; raise_at++) begin
+        commit_in_reset(0, with_core == 1, raise_at, 0, 32'h0014_0000 + 32'(16 * with_core + 2 * raise_at));
+        commit_in_reset(0, with_core == 1, raise_at, 1, 32'h0014_0001 + 32'(16 * with_core + 2 * raise_at));
+        wait_port_quiet();
+        request_in_reset(0, with_core == 1, raise_at, 1, ADDR_CODE + 16'd1, 32'h0000_1D00 + 32'(16 * with_core + raise_at), data);
+        check_reg(ADDR_CODE + 16'd1);
+        wait_port_quiet();
+        request_in_reset(0, with_core == 1, raise_at, 0, ADDR_CODE + 16'd1, 32'hBAD0_0000 + 32'(raise_at), data);
+      end
+    end
+
+    // a register port reset inside a longer core reset: R0 comes while the core is in reset,
+    // and the access waits for its end
+    wait_port_quiet();
+    fork
+      pulse_core_reset(10.0 * REG_PERIOD);
+      begin
+        wait_reg(1);
+        #(REG_SKEW);
+        request_in_reset(0, 0, 1, 1, ADDR_CODE + 16'd2, 32'h0000_2D2D, data);
+      end
+    join
+    check_reg(ADDR_CODE + 16'd2);
+    check_reg(ADDR_CODE + 16'd1);
+    align_stream();
+  endtask
+
+  // REVISION after power-up and after each reset
+  task automatic run_revision();
+    check_reg(ADDR_REVISION);
+    wait_port_quiet();
+    pulse_reg_reset(RESET_MIN);
+    check_reg(ADDR_REVISION);
+    pulse_core_reset(RESET_MIN);
+    wait_core(20);
+    check_reg(ADDR_REVISION);
+    align_stream();
+  endtask
+
   task automatic run_cube_read();
     config_t cfg;
     logic [31:0] data;
@@ -2512,6 +2827,11 @@
         "limits": run_limits();
         "error_count": run_error_count();
         "error_clear": run_error_clear();
+        "cut_request": run_cut_request();
+        "cut_crossing": run_cut_crossing();
+        "reset_raise": run_reset_raise();
+        "reset_length": run_reset_length();
+        "revision": run_revision();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
