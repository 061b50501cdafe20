--- a/tb/README.rst
+++ b/tb/README.rst
@@ -36,7 +36,9 @@
 For its part in test mode the ``test_mode`` run moves both clocks to 40 ns, the tester's
 rate, with every clk_reg edge 20 ns from a clk_core edge, and afterwards back onto the
 edges that they would have had. It stops both clocks (held low) before it moves a reset
-and restarts each on its own edges afterwards.
+and restarts each on its own edges afterwards. The ``cut_read`` run moves clk_core to
+13.02 ns, the sky130 reference's period, for its second half, and then back onto its own
+edges.
 
 Every accepted sample beat is passed to the model's framing rules. A window that completes
 with its active enable set is surveyed by the model at once, and its pen reports and
@@ -65,15 +67,19 @@
 within six clk_core cycles of the reset's end, is applied when its acknowledge rises. An
 access acknowledged before a core reset is complete, however long ``reg_req`` stays high
 after ``reg_ack``, so the reset returns its register to the reset value and nothing applies
-it again. A write that a register port reset cuts is applied at the third clk_core edge
+it again. A cube read whose acknowledge the core has raised and a clk_reg edge has taken
+when a core reset starts returns the entry in the first three clk_reg cycles of the reset.
+If the reset starts before that edge, the read is performed again after the reset and
+returns 0, because the cube is no longer valid. A reset less than 0.5 ns after the edge may
+give either. A write that a register port reset cuts is applied at the third clk_core edge
 after R0 if a clk_core edge has come since R0 when the reset falls, and dropped if not.
 Only a reset within 0.5 ns of that first edge may give either, and the register is then
 read to see which.
 
-This testbench is for the parts of revision 2, whose register port takes nothing while it
+This testbench is for the parts of revision 3, whose register port takes nothing while it
 is in reset. The held write flag, address and data load only once the synchronizer has
 released the port, so a write that the reset cuts is dropped or applied whole with the
-values held at its R0, whatever the MCU drives during the reset. In earlier releases the
+values held at its R0, whatever the MCU drives during the reset. Before revision 2 the
 held registers also load during the reset, and a request raised in it can change the
 address and data of a cut write, which the core applies up to four clk_core cycles after
 R0 (design review, B1). On those releases ``cut_request`` and ``cut_crossing`` fail and
@@ -87,6 +93,13 @@
 data, or has its own address written with its own ``reg_wdata`` by the held write (design
 review, P1). ``held_request`` fails on them.
 
+Revisions 0 to 2 also clear the data of a cube read that the core has served with the core
+reset. A read whose acknowledge has reached the clk_reg synchronizer when a core reset
+starts, before the clk_core edge after the core's acknowledge, is then acknowledged in the
+reset with the previous read's data, 0x4752_4C54 after a read of ``ID`` (design review,
+A1). ``cut_read`` fails on them, and ``revision`` and ``error_clear`` fail on their
+``REVISION``.
+
 Checks at the ports:
 
 * ``reg_ack`` never falls while ``reg_req`` is high, is 0 during a register port reset,
@@ -108,6 +121,10 @@
   cut of ``cut_request`` or ``cut_crossing`` comes before ``reg_ack`` rises, lies at least
   0.5 ns before the first clk_core edge after R0 if it is meant to drop the write, and
   leaves the model's ``THRESHOLD`` at the old value if so and at the written one otherwise.
+  Each reset of ``cut_read`` starts in the clk_core cycle after the core's acknowledge,
+  before ``reg_ack`` rises, and after a clk_reg edge that follows the acknowledge edge, or
+  at least 0.5 ns before that edge for the read meant to be performed again. No cube entry
+  of the model holds the ``ID`` value.
 * A watchdog ends every run.
 
 Loops in the testbench carry ``/*verilator unroll_disable*/``, and one process carries
@@ -212,7 +229,7 @@
                   by early and missing ``smp_last`` and still setting the framing flag;
                   cleared at 0xFFFF, counted up again to 0xFFFE and saturated by two
                   errors in a row; a clear at 0xFFFF in the cycle of an error reads 1
-``error_clear``   REVISION reads 2; writes to 16 read-only and unmapped addresses leave     rev 1     0.7 s
+``error_clear``   REVISION reads 3; writes to 16 read-only and unmapped addresses leave     rev 1     0.7 s
                   FRAMING_ERRORS and their own registers; clears with the error beat
                   taken one cycle before (reads 0), in, one and two cycles after the
                   clear's cycle (reads 1), for early and for missing ``smp_last``; the
@@ -244,7 +261,7 @@
                   the reset, of the release and after it; a register port reset inside a
                   core reset of ten clk_reg cycles, whose raised write starts while the
                   core is in reset and is performed after it
-``revision``      REVISION reads 2 after power-up, after a register port reset and after  rev 2     0.1 s
+``revision``      REVISION reads 3 after power-up, after a register port reset and after  rev 3     0.1 s
                   a core reset
 ``held_request``  a read of ID, and a write of THRESHOLD after a read of ID, held after   P1        0.7 s
                   ``reg_ack`` across a core reset of 62.5 to 160 ns (six lengths, four
@@ -255,6 +272,18 @@
                   as ``reg_ack`` is low. That read is acknowledged after its own perform
                   with 0, and BIN3 and THRESHOLD read 0 afterwards, so the write does
                   not stand and no read writes
+``cut_read``      a read of ID, then a CUBE_I read with the cube valid and the engine     A1        7.5 s
+                  idle, cut by a core reset of 62.5 ns at 0.5 ns steps across the
+                  clk_core cycle after the core's acknowledge edge (the fifth clk_core
+                  edge after R0), from 0.4 ns after that edge. R0 is chosen so that a
+                  clk_reg edge follows the acknowledge edge by 0.1 to 0.3 ns in every
+                  other read and comes 0.6 to 0.8 ns before the reset in the rest, or
+                  as near as R0 can bring it while it keeps 0.5 ns from the clk_core
+                  edges. Each read returns the entry in the first three clk_reg cycles
+                  of the reset. A first read, cut 0.6 to 0.8 ns before that clk_reg
+                  edge, is performed again after the reset and returns 0. 18 reads at
+                  the run's period and 27 at 13.02 ns, each after a survey of one pass.
+                  The first wrong read at each period fails, and the others are noted
 ================  ======================================================================  ========  ======
 
 The twelve entries take 14.4 s together on ``rtl/`` and 17.1 s on the release 1.3 RTL with
@@ -262,8 +291,11 @@
 40 s. The runs of revision 2 add 0.1 to 0.9 s each, and the twelve entries took 23.0 s with
 them on the changed RTL, against 20.8 s without them, in one build of the same kind on a
 loaded machine. ``held_request`` took 0.65 s in another such build, in which ``core_reset``
-took 0.36 s and ``reset_length`` 0.37 s. Each run prints its scene's pens as the model
-finds them, so a run whose scene no longer serves its purpose fails before it starts.
+took 0.36 s and ``reset_length`` 0.37 s. ``cut_read`` took 7.5 to 8.5 s in a third build on a
+loaded machine, about 5.4 s of it at 13.02 ns, because each of its 45 reads follows a survey
+of its own, and ``held_request`` took 0.7 to 1.2 s there. Each run prints its scene's pens
+as the model finds them, so a run whose scene no longer serves its purpose fails before it
+starts.
 
 The model's own check prints the table energies and gains and compares them with the
 specification's table (2,066,570 and 33,253 for t = 0, and so on). It also checks that
--- a/tb/grillet_model.sv
+++ b/tb/grillet_model.sv
@@ -11,7 +11,7 @@
   localparam int WINDOW_BEATS = 2048;
   localparam int MAX_PENS = 4;
   localparam logic [31:0] ID_VALUE = 32'h4752_4C54;
-  localparam logic [31:0] REVISION_VALUE = 32'd2;
+  localparam logic [31:0] REVISION_VALUE = 32'd3;
   localparam int FRAMING_ERRORS_MAX = 16'hFFFF;
 
   // register map
--- a/tb/grillet_tb.sv
+++ b/tb/grillet_tb.sv
@@ -22,6 +22,11 @@
   localparam realtime RAISE_DELAY = 0.5;
   localparam logic [31:0] HELD_WRITE = 32'hA401_8E07;
   localparam logic [31:0] NEXT_WDATA = 32'h26EE_B32A;
+  localparam realtime REFERENCE_PERIOD = 13.02;
+  localparam realtime CUT_STEP = 0.5;
+  localparam realtime ACK_EDGE_NEAR = 0.1;
+  localparam realtime ACK_EDGE_SPREAD = 0.2;
+  localparam realtime RESET_LEAD = 0.6;
 
   typedef enum int {
     SINK_READY,
@@ -252,6 +257,13 @@
   realtime     release_reg_max;
   realtime     r0_gap_min = -1.0;
   realtime     r0_gap_max = -1.0;
+  int          cut_faults;
+  int          cut_in_reset;
+  int          cut_again;
+  realtime     cut_edge_min;
+  realtime     cut_edge_max;
+  realtime     cut_margin_min;
+  realtime     cut_margin_max;
 
   // views of the readable state
   function automatic view_t current_view();
@@ -2440,6 +2452,228 @@
     align_stream();
   endtask
 
+  // the first wrong read of a sweep fails, and later ones are noted and counted
+  function automatic void cut_read_fault(string message);
+    cut_faults++;
+    if (cut_faults == 1)
+      fail(message);
+    else
+      note(message);
+  endfunction
+
+  function automatic bit cube_holds(logic [31:0] value);
+    /*verilator unroll_disable*/ for (int i = 0; i < ENTRIES; i++)
+      if (32'(last_cube_i[i]) == value || 32'(last_cube_q[i]) == value)
+        return 1;
+    return 0;
+  endfunction
+
+  // R0 window that puts the first clk_reg edge after P+2, the fifth clk_core edge after R0,
+  // edge_first to edge_first + ACK_EDGE_SPREAD after it. R0 keeps 0.5 ns from the clk_core
+  // edges, so not every place can be reached, and the nearest one is taken.
+  task automatic place_ack_edge(realtime wanted, output realtime edge_first, output realtime gap_min, output realtime gap_max);
+    realtime lowest;
+    realtime highest;
+    realtime place;
+    realtime distance;
+    realtime best;
+    bit found;
+    found = 0;
+    best = 0;
+    /*verilator unroll_disable*/ for (int edges = 1; edges * reg_period < 5.0 * core_period + reg_period; edges++) begin
+      lowest = edges * reg_period - 5.0 * core_period + CUT_MARGIN;
+      if (lowest < ACK_EDGE_NEAR)
+        lowest = ACK_EDGE_NEAR;
+      highest = edges * reg_period - 4.0 * core_period - CUT_MARGIN - ACK_EDGE_SPREAD;
+      if (highest < lowest)
+        continue;
+      place = wanted < lowest ? lowest : wanted > highest ? highest : wanted;
+      distance = place > wanted ? place - wanted : wanted - place;
+      if (!found || distance < best) begin
+        found = 1;
+        best = distance;
+        edge_first = place;
+        gap_max = edges * reg_period - 4.0 * core_period - place;
+      end
+    end
+    if (!found)
+      fail("bench: no R0 0.5 ns or more from a clk_core edge brings a clk_reg edge into the cycle after the acknowledge edge");
+    gap_min = gap_max - ACK_EDGE_SPREAD;
+  endtask
+
+  // A read of ID, then a CUBE_I read of entry with the engine idle. The core serves it at its
+  // perform edge P, the third clk_core edge after R0, and acknowledges it at P+2. A core reset
+  // starts offset after P+2, before P+3. With after_edge set a clk_reg edge lies between P+2
+  // and the reset, and otherwise the reset comes at least 0.5 ns before that edge.
+  task automatic cut_read_trial(int entry, realtime offset, realtime gap_min, realtime gap_max, bit after_edge);
+    logic [15:0] addr;
+    logic [31:0] value;
+    logic [31:0] data;
+    realtime ack_edge;
+    realtime start;
+    realtime reg_edge_seen;
+    realtime margin;
+    int reset_cycle;
+    bit done;
+    string what;
+    addr = ADDR_CUBE + 16'(2 * entry);
+    value = 32'(last_cube_i[entry]);
+    if (busy || survey_running || cube_valid != 1)
+      fail("bench: cube read cut while the cube is not valid or a survey runs");
+
+    // the previous read returns a value that no entry holds
+    check_reg(ADDR_ID);
+
+    r0_gap_min = gap_min;
+    r0_gap_max = gap_max;
+    acc_no_check = 1;
+    fork
+      reg_access(0, addr, 0, data, done);
+      begin
+        wait (acc_busy);
+        wait (acc_started);
+        r0_gap_min = -1.0;
+        r0_gap_max = -1.0;
+        while (core_cycle < acc_r0_cycle + 5)
+          @(core_tick);
+        ack_edge = $realtime;
+        #(offset);
+        start = $realtime;
+        reg_edge_seen = last_reg_edge_time;
+        if (!acc_performed || acc_t3_cycle != acc_r0_cycle + 3)
+          fail($sformatf("bench: %s was not performed at the third clk_core edge after R0", register_name(addr)));
+        if (core_cycle != acc_r0_cycle + 5)
+          fail($sformatf("bench: the reset %0.2f ns after the acknowledge edge of %s is not before the next clk_core edge", offset, register_name(addr)));
+        if (after_edge && reg_edge_seen <= ack_edge)
+          fail($sformatf("bench: no clk_reg edge between the acknowledge edge of %s and the reset %0.2f ns after it", register_name(addr), offset));
+        if (!after_edge && (reg_edge_seen > ack_edge || reg_edge_seen + reg_period - start < CUT_MARGIN))
+          fail($sformatf("bench: the reset %0.2f ns after the acknowledge edge of %s is not %0.1f ns or more before the next clk_reg edge", offset, register_name(addr), CUT_MARGIN));
+        if (acc_acked || reg_ack !== 1'b0)
+          fail($sformatf("bench: reg_ack for %s rose before the reset", register_name(addr)));
+        pulse_core_reset(RESET_MIN);
+      end
+    join
+    acc_no_check = 0;
+
+    if (after_edge) begin
+      margin = start - reg_edge_seen;
+      if (reg_edge_seen - ack_edge < cut_edge_min)
+        cut_edge_min = reg_edge_seen - ack_edge;
+      if (reg_edge_seen - ack_edge > cut_edge_max)
+        cut_edge_max = reg_edge_seen - ack_edge;
+      if (margin < cut_margin_min)
+        cut_margin_min = margin;
+      if (margin > cut_margin_max)
+        cut_margin_max = margin;
+      what = $sformatf("%s cut %0.2f ns after the core's acknowledge edge and %0.2f ns after the clk_reg edge that followed it", register_name(addr), offset, margin);
+    end else begin
+      margin = reg_edge_seen + reg_period - start;
+      what = $sformatf("%s cut %0.2f ns after the core's acknowledge edge and %0.2f ns before the next clk_reg edge", register_name(addr), offset, margin);
+      value = 0;
+    end
+    if (!done) begin
+      cut_read_fault($sformatf("%s got no reg_ack, expected %h", what, value));
+      return;
+    end
+    if ($isunknown(data)) begin
+      cut_read_fault($sformatf("%s returned unknown bits %h, expected %h", what, data, value));
+      return;
+    end
+
+    // Within 0.5 ns after the clk_reg edge the reset may also clear the acknowledge, and the
+    // read is then performed again after the reset, where the cube is no longer valid.
+    reset_cycle = int'($floor((acc_ack_time - reg_edge_seen) / reg_period + 0.5));
+    if (reset_cycle <= 3) begin
+      cut_in_reset++;
+      if (!after_edge)
+        cut_read_fault($sformatf("%s was acknowledged in clk_reg cycle %0d of the reset with %h, expected to be performed again after it and return 00000000", what, reset_cycle, data));
+      else if (data !== value)
+        cut_read_fault($sformatf("%s returned %h in clk_reg cycle %0d of the reset, expected %h", what, data, reset_cycle, value));
+    end else begin
+      cut_again++;
+      if (after_edge && margin >= CUT_MARGIN)
+        cut_read_fault($sformatf("%s was performed again after the reset and returned %h, expected %h in the first three clk_reg cycles of the reset", what, data, value));
+      else if (data !== 32'h0)
+        cut_read_fault($sformatf("%s was performed again after the reset and returned %h, expected 00000000", what, data));
+    end
+  endtask
+
+  // One read cut before the clk_reg edge that follows the core's acknowledge edge, then reads
+  // cut after it at offsets CUT_STEP apart up to the next clk_core edge. That clk_reg edge comes
+  // just after the acknowledge edge in every other read, and RESET_LEAD to RESET_LEAD +
+  // ACK_EDGE_SPREAD before the reset in the rest. Each read follows a survey of one pass, which
+  // leaves the cube valid and the engine idle.
+  task automatic cut_read_sweep();
+    config_t cfg;
+    realtime near_edge;
+    realtime near_gap_min;
+    realtime near_gap_max;
+    realtime edge_first;
+    realtime gap_min;
+    realtime gap_max;
+    realtime first_offset;
+    realtime offset;
+    int entry;
+    int trials;
+    cfg = base_config(1, 32'hFFFF_FFFF);
+    pen_scene(2, 1.0, 5);
+    expect_pens(cfg, 0, "cut read");
+    cut_faults = 0;
+    cut_in_reset = 0;
+    cut_again = 0;
+    cut_edge_min = core_period;
+    cut_edge_max = 0;
+    cut_margin_min = core_period;
+    cut_margin_max = 0;
+    place_ack_edge(ACK_EDGE_NEAR, near_edge, near_gap_min, near_gap_max);
+    first_offset = near_edge + ACK_EDGE_SPREAD + 0.1;
+    trials = 0;
+    /*verilator unroll_disable*/ for (int k = -1; k < 0 || first_offset + CUT_STEP * k < core_period - 0.05; k++) begin
+      if (k < 0) begin
+        place_ack_edge(first_offset + RESET_LEAD, edge_first, gap_min, gap_max);
+        offset = edge_first - RESET_LEAD;
+      end else begin
+        offset = first_offset + CUT_STEP * k;
+        edge_first = near_edge;
+        gap_min = near_gap_min;
+        gap_max = near_gap_max;
+        if (k % 2 == 1 && offset - RESET_LEAD - ACK_EDGE_SPREAD > near_edge)
+          place_ack_edge(offset - RESET_LEAD - ACK_EDGE_SPREAD, edge_first, gap_min, gap_max);
+      end
+      align_stream();
+      configure(cfg, 1);
+      queue_window(GAP_NONE);
+      wait_drain();
+      if (k < 0 && cube_holds(ID_VALUE))
+        fail("bench: a cube entry holds the ID value, so a stale read would pass");
+      do
+        entry = rand_range(0, ENTRIES - 1);
+      while (last_cube_i[entry] == 0 || 32'(last_cube_i[entry]) == ID_VALUE);
+      cut_read_trial(entry, offset, gap_min, gap_max, k >= 0);
+      trials++;
+    end
+    note($sformatf("clk_core %0.3f ns: %0d reads cut %0.2f to %0.2f ns after the acknowledge edge and %0.2f to %0.2f ns after a clk_reg edge %0.2f to %0.2f ns after that edge, one cut before the clk_reg edge; %0d acknowledged in the reset, %0d performed again",
+                   core_period, trials - 1, first_offset, offset, cut_margin_min, cut_margin_max, cut_edge_min, cut_edge_max, cut_in_reset, cut_again));
+    if (cut_faults > 1)
+      fail($sformatf("%0d of %0d cube reads cut at clk_core %0.3f ns were wrong, the first above and the others noted", cut_faults, trials, core_period));
+  endtask
+
+  // at the run's clk_core period and at the sky130 reference's
+  task automatic run_cut_read();
+    realtime period;
+    period = core_period;
+    cut_read_sweep();
+    if (period != REFERENCE_PERIOD) begin
+      align_stream();
+      move_core_clock(REFERENCE_PERIOD, REFERENCE_PERIOD / 2.0);
+      note($sformatf("clk_core moved to %0.3f ns", core_period));
+      cut_read_sweep();
+      align_stream();
+      move_core_clock(period, period / 2.0);
+      note($sformatf("clk_core back at %0.3f ns on its own edges", core_period));
+    end
+  endtask
+
   task automatic run_cube_read();
     config_t cfg;
     logic [31:0] data;
@@ -2852,6 +3086,8 @@
   function automatic realtime watchdog_ns(string name);
     if (name == "workload")
       return 2.0e6;
+    if (name == "cut_read")
+      return 1.2e7;
     return 4.0e6;
   endfunction
 
@@ -2957,6 +3193,7 @@
         "reset_length": run_reset_length();
         "revision": run_revision();
         "held_request": run_held_request();
+        "cut_read": run_cut_read();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
