`timescale 1ns/1ps

module grillet_tb;
  import grillet_model::*;
  import grillet_scene::*;

  localparam realtime REG_PERIOD = 20.83;
  localparam realtime REG_PHASE = 3.217;
  localparam realtime CORE_SKEW = 1.0;
  localparam realtime REG_SKEW = 2.5;
  localparam realtime RESET_MIN = 62.5;
  localparam int SEARCH_LIMIT = 55000;
  localparam int SETTLE_CYCLES = 6;
  localparam int ACK_TIMEOUT = 4000;
  localparam int MAX_ERRORS = 20;
  localparam int DRAIN_LIMIT = 400000;
  localparam real DECIMATOR_BEAT_NS = 4.0e9 / (32.0 * 480.0e3);
  localparam int PORT_IDLE_EDGES = 4;
  localparam realtime TEST_PERIOD = 40.0;
  localparam realtime CUT_MARGIN = 0.5;
  localparam realtime RELEASE_MARGIN = 1.0;

  typedef enum int {
    SINK_READY,
    SINK_RANDOM,
    SINK_HEADER_STALL,
    SINK_HOLD,
    SINK_PULSE
  } sink_mode_t;

  typedef enum int {
    GAP_NONE,
    GAP_FULL_RATE,
    GAP_RANDOM
  } gap_mode_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
    int          gap;
  } sample_t;

  typedef struct {
    config_t staging;
    config_t active;
    bit      pending;
    bit      busy;
    int      cube_valid;
    int      frame;
    int      last_pens;
    int      framing_errors;
  } view_t;

  // ports
  logic        clk_core = 0;
  logic        rst_core_n = 1;
  logic        smp_valid = 0;
  wire         smp_ready;
  logic [63:0] smp_data = '0;
  logic        smp_last = 0;
  wire         rpt_valid;
  logic        rpt_ready = 0;
  wire  [63:0] rpt_data;
  wire         rpt_first;
  wire         rpt_last;
  logic        clk_reg = 0;
  logic        rst_reg_n = 1;
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  grillet dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_last   (smp_last),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .rpt_first  (rpt_first),
    .rpt_last   (rpt_last),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run control
  string       test_name = "workload";
  string       test_names[$];
  int unsigned seed = 1;
  realtime     core_period = 8.68;
  realtime     reg_period = REG_PERIOD;
  int          beat_spacing = 3000;
  int          errors;
  bit          checks_on;
  longint      core_cycle;
  longint      reg_cycle;
  event        core_tick;
  event        reg_tick;
  bit          core_clock_on = 1;
  bit          reg_clock_on = 1;
  bit          core_phase;
  bit          reg_phase;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $error("%0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("BENCH %0.3f ns %s: %s", $realtime, test_name, message);
  endfunction

  // expected state of the block
  beat_t  expected[$];
  int     frame_count;
  int     frame_reg;
  int     last_pens_reg;
  int     framing_errors;
  bit     framing_flag;
  bit     busy;
  int     cube_valid;
  bit     last_cube_ok;
  int     last_cube_i[ENTRIES];
  int     last_cube_q[ENTRIES];
  bit     survey_running;
  int     survey_pass_count;
  int     survey_pen_count;
  longint last_beat_cycle;
  longint summary_cycle;
  longint busy_end_cycle = -100;
  longint core_release_cycle;
  longint beat0_cycle;
  bit     prev_rst_core_n;
  logic   ready_sampled;
  int     core_reset_reg_edges;
  view_t  prev_view;
  longint view_change_cycle = -100;

  // counters for the runs
  int     packet_beats;
  int     beats_moved;
  int     headers_moved;
  int     summaries_moved;
  int     reset_summaries;
  int     windows_started;
  int     windows_complete;
  int     windows_skipped;
  int     beats_dropped;
  int     core_resets;
  int     reg_resets;
  int     cube_reads;
  int     torn_checks;
  int     late_acks;

  // sample sender
  sample_t plan[$];
  sample_t current_sample;
  bit      have_sample;
  int      gap_left;
  bit      smp_gate = 1;
  int      gate_release_at = -1;
  bit      smp_accepted;

  // report sink
  sink_mode_t sink_mode = SINK_READY;
  int         ready_percent = 100;
  int         stall_left;
  int         stall_min = 1000;
  int         stall_max = 4000;
  int         tail_stall = 0;
  bit         hold_armed;
  logic [63:0] hold_data;
  logic        hold_first;
  logic        hold_last;

  // register access in flight
  bit          acc_busy;
  bit          acc_pending;
  bit          acc_started;
  bit          acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  int          acc_countdown;
  bit          acc_performed;
  bit          acc_deferred;
  bit          acc_acked;
  bit          acc_aborted;
  bit          acc_uncertain;
  bit          acc_reset_seen;
  bit          acc_no_check;
  bit          acc_alt_after_reset;
  realtime     acc_r0_time;
  longint      acc_r0_cycle;
  bit          acc_cut_lands;
  bit          acc_cut_either;
  realtime     acc_t3_time;
  realtime     acc_ack_time;
  longint      acc_t3_cycle;
  logic [31:0] acc_expect;
  logic [31:0] acc_alt;
  logic [31:0] acc_mask;
  logic [31:0] acc_rdata;
  int          cand_i[$];
  int          cand_q[$];
  bit          capture_valid;
  int          capture_entry;
  int          capture_q[$];
  bit          reg_offer_now;
  bit          prev_ack;
  bit          prev_req;
  bit          prev_rst_reg_n;
  bit          acc_start_uncertain;
  bit          traffic_stop;
  realtime     last_reg_edge_time;
  realtime     last_core_edge_time;
  int          port_quiet_edges = 0;
  int          release_start_edge = 0;

  // views of the readable state
  function automatic view_t current_view();
    view_t v;
    v.staging = staging;
    v.active = active;
    v.pending = commit_pending;
    v.busy = busy;
    v.cube_valid = cube_valid;
    v.frame = frame_reg;
    v.last_pens = last_pens_reg;
    v.framing_errors = framing_errors;
    return v;
  endfunction

  function automatic void note_change();
    if (view_change_cycle != core_cycle)
      prev_view = current_view();
    view_change_cycle = core_cycle;
  endfunction

  function automatic logic [31:0] view_read(view_t v, logic [15:0] addr, output logic [31:0] mask);
    mask = '1;
    if (addr == ADDR_ID)
      return ID_VALUE;
    if (addr == ADDR_STATUS) begin
      if (v.cube_valid == 2)
        mask[1] = 0;
      return {28'b0, v.active.enable, v.pending, v.cube_valid == 1, v.busy};
    end
    if (addr == ADDR_FRAME)
      return 32'(v.frame & 16'hFFFF);
    if (addr == ADDR_LAST_PENS)
      return 32'(v.last_pens);
    if (addr == ADDR_FRAMING_ERRORS)
      return 32'(v.framing_errors & 16'hFFFF);
    if (addr == ADDR_COMMIT)
      return 32'(v.pending);
    if (addr >= ADDR_BIN && addr <= ADDR_ENABLE)
      return config_read(v.staging, addr - ADDR_BIN);
    if (addr >= ADDR_ACTIVE_BIN && addr <= ADDR_ACTIVE_ENABLE)
      return config_read(v.active, addr - ADDR_ACTIVE_BIN);
    return 0;
  endfunction

  function automatic string register_name(logic [15:0] addr);
    if (addr == ADDR_ID) return "ID";
    if (addr == ADDR_STATUS) return "STATUS";
    if (addr == ADDR_FRAME) return "FRAME";
    if (addr == ADDR_LAST_PENS) return "LAST_PENS";
    if (addr == ADDR_FRAMING_ERRORS) return "FRAMING_ERRORS";
    if (addr >= ADDR_BIN && addr < ADDR_BIN + 8) return $sformatf("BIN%0d", addr - ADDR_BIN);
    if (addr >= ADDR_CODE && addr < ADDR_CODE + 8) return $sformatf("CODE%0d", addr - ADDR_CODE);
    if (addr == ADDR_THRESHOLD) return "THRESHOLD";
    if (addr == ADDR_PEN_LIMIT) return "PEN_LIMIT";
    if (addr == ADDR_ENABLE) return "ENABLE";
    if (addr == ADDR_COMMIT) return "COMMIT";
    if (addr >= ADDR_ACTIVE_BIN && addr < ADDR_ACTIVE_BIN + 8) return $sformatf("ACTIVE_BIN%0d", addr - ADDR_ACTIVE_BIN);
    if (addr >= ADDR_ACTIVE_CODE && addr < ADDR_ACTIVE_CODE + 8) return $sformatf("ACTIVE_CODE%0d", addr - ADDR_ACTIVE_CODE);
    if (addr == ADDR_ACTIVE_THRESHOLD) return "ACTIVE_THRESHOLD";
    if (addr == ADDR_ACTIVE_PEN_LIMIT) return "ACTIVE_PEN_LIMIT";
    if (addr == ADDR_ACTIVE_ENABLE) return "ACTIVE_ENABLE";
    if (is_cube(addr)) return $sformatf("CUBE_%s[%0d]", addr[0] ? "Q" : "I", (addr - ADDR_CUBE) >> 1);
    return $sformatf("unmapped 0x%04h", addr);
  endfunction

  function automatic string describe(logic [63:0] data, logic first, logic last);
    if (first && last)
      return $sformatf("summary frame %0d reset %0d framing %0d pens %0d (%016h)", data[63:48], data[47], data[46], data[34:32], data);
    if (first)
      return $sformatf("header frame %0d slot %0d freq %0d code %0d electrode %0d mag %0d (%016h)", data[63:48], data[47:46], data[45:43], data[42:40], data[39:35], data[32:0], data);
    return $sformatf("data I %0d Q %0d first %0d last %0d (%016h)", $signed(data[63:32]), $signed(data[31:0]), first, last, data);
  endfunction

  // cube read candidates
  function automatic void add_candidate(int i_value, int q_value);
    cand_i.push_back(i_value);
    cand_q.push_back(q_value);
  endfunction

  function automatic void add_survey_candidates();
    int entry;
    entry = (acc_addr - ADDR_CUBE) >> 1;
    /*verilator unroll_disable*/ for (int p = 0; p < survey_pass_count; p++)
      add_candidate(pass_i[p][entry], pass_q[p][entry]);
  endfunction

  function automatic void start_candidates();
    int entry;
    entry = (acc_addr - ADDR_CUBE) >> 1;
    cand_i.delete();
    cand_q.delete();
    if (cube_valid != 1)
      add_candidate(0, 0);
    if (last_cube_ok && cube_valid != 0)
      add_candidate(last_cube_i[entry], last_cube_q[entry]);
    if (survey_running)
      add_survey_candidates();
  endfunction

  function automatic bit cube_read_in_flight();
    return acc_busy && !acc_acked && !acc_we && is_cube(acc_addr);
  endfunction

  // model events
  function automatic void core_reset_asserted();
    expected.delete();
    expected.push_back(reset_summary());
    config_reset();
    fill_reset();
    frame_count = 0;
    frame_reg = 0;
    last_pens_reg = 0;
    framing_errors = 0;
    framing_flag = 0;
    busy = 0;
    cube_valid = 0;
    last_cube_ok = 0;
    survey_running = 0;
    capture_valid = 0;
    hold_armed = 0;
    prev_view = current_view();
    view_change_cycle = core_cycle;
    core_resets++;
    prev_rst_core_n = 0;
    if (acc_busy && !acc_acked && (acc_pending || acc_started)) begin
      acc_reset_seen = 1;
      if (acc_countdown > 0) begin
        acc_countdown = 0;
        acc_deferred = 1;
      end else if (acc_performed) begin
        acc_alt_after_reset = 1;
        if (acc_we)
          acc_uncertain = 1;
      end
      if (is_cube(acc_addr) && !acc_we)
        add_candidate(0, 0);
    end
  endfunction

  function automatic void reg_reset_asserted();
    realtime since;
    reg_resets++;
    reg_req = 0;
    port_quiet_edges = 0;
    if (acc_busy) begin
      acc_aborted = 1;
      if (is_cube(acc_addr))
        capture_valid = 0;
    end

    // a cut access stands once the first clk_core edge after R0 has taken its request
    if (acc_busy && acc_started && acc_countdown > 0) begin
      since = $realtime - last_core_edge_time;
      if ((core_cycle == acc_r0_cycle + 1 && since < CUT_MARGIN) || (core_cycle == acc_r0_cycle && core_period - since < CUT_MARGIN))
        acc_cut_either = 1;
      else
        acc_cut_lands = core_cycle > acc_r0_cycle;
    end
  endfunction

  function automatic void start_survey();
    note_change();
    survey(active, frame_count, framing_flag);
    framing_flag = 0;
    frame_count = (frame_count + 1) & 16'hFFFF;
    foreach (survey_beats[k])
      expected.push_back(survey_beats[k]);
    busy = 1;
    last_beat_cycle = core_cycle;
    survey_running = 1;
    survey_pass_count = survey_passes;
    survey_pen_count = survey_pens;
    if (survey_passes > 0 && cube_valid == 0)
      cube_valid = 2;
    if (cube_read_in_flight() && acc_started)
      add_survey_candidates();
  endfunction

  function automatic void sample_taken(logic [63:0] data, logic last);
    fill_event_t event_kind;
    int index;
    event_kind = fill_beat(last, index);
    if (event_kind == FILL_DROPPED) begin
      beats_dropped++;
      return;
    end
    if (index == 0) begin
      beat0_cycle = core_cycle;
      windows_started++;
      if (commit_pending) begin
        note_change();
        void'(window_start());
      end
    end
    store_beat(index, data);
    case (event_kind)
      FILL_COMPLETE: begin
        windows_complete++;
        if (active.enable)
          start_survey();
        else
          windows_skipped++;
      end
      FILL_EARLY_LAST, FILL_MISSING_LAST: begin
        note_change();
        framing_errors++;
        framing_flag = 1;
      end
      default: ;
    endcase
  endfunction

  function automatic void summary_moved();
    note_change();
    busy = 0;
    busy_end_cycle = core_cycle;
    summary_cycle = core_cycle;
    frame_reg = (frame_reg + 1) & 16'hFFFF;
    last_pens_reg = survey_pen_count;
    if (survey_pass_count > 0) begin
      last_cube_i = pass_i[survey_pass_count - 1];
      last_cube_q = pass_q[survey_pass_count - 1];
      last_cube_ok = 1;
      cube_valid = 1;
    end
    survey_running = 0;
    summaries_moved++;
  endfunction

  function automatic void report_moved();
    beat_t beat;
    beats_moved++;
    packet_beats = rpt_first ? 1 : packet_beats + 1;
    if (expected.size() == 0) begin
      fail($sformatf("report beat that no packet holds: %s", describe(rpt_data, rpt_first, rpt_last)));
      return;
    end
    beat = expected.pop_front();
    if (rpt_data !== beat.data || rpt_first !== beat.first || rpt_last !== beat.last)
      fail($sformatf("report beat %0d: expected %s, got %s", beats_moved, describe(beat.data, beat.first, beat.last), describe(rpt_data, rpt_first, rpt_last)));
    case (beat.kind)
      BEAT_HEADER: begin
        headers_moved++;
        if (sink_mode == SINK_HEADER_STALL)
          stall_left = rand_range(stall_min, stall_max);
      end
      BEAT_DATA: begin
        if (sink_mode == SINK_HEADER_STALL && tail_stall > 0 && packet_beats == 32) begin
          stall_left = tail_stall;
          tail_stall = 0;
        end
      end
      BEAT_SUMMARY: summary_moved();
      BEAT_RESET_SUMMARY: reset_summaries++;
      default: ;
    endcase
  endfunction

  // register access performed by the core
  function automatic void perform_access();
    logic [31:0] mask;
    acc_performed = 1;
    acc_t3_time = $realtime;
    acc_t3_cycle = core_cycle;
    if (acc_aborted) begin
      if (acc_we && acc_cut_either)
        acc_uncertain = 1;
      if (!acc_we || !acc_cut_lands)
        return;
    end
    if (acc_we) begin
      if (is_staging(acc_addr) || acc_addr == ADDR_COMMIT)
        note_change();
      register_write(acc_addr, acc_wdata);
    end else if (!is_cube(acc_addr)) begin
      acc_expect = view_read(current_view(), acc_addr, acc_mask);
      acc_alt = acc_expect;
      if (core_cycle - view_change_cycle <= 2) begin
        acc_alt = view_read(prev_view, acc_addr, mask);
        acc_mask &= mask;
      end
    end
  endfunction

  function automatic bit in_queue(int value, int values[$]);
    foreach (values[k])
      if (values[k] == value)
        return 1;
    return 0;
  endfunction

  function automatic string list_text(int values[$]);
    string text;
    text = "";
    foreach (values[k])
      text = {text, $sformatf(" %0d", values[k])};
    return text;
  endfunction

  function automatic void check_cube_read();
    int entry;
    int value;
    entry = (acc_addr - ADDR_CUBE) >> 1;
    value = int'(acc_rdata);
    cube_reads++;
    if (!acc_addr[0]) begin
      capture_q.delete();
      foreach (cand_i[k])
        if (cand_i[k] == value)
          capture_q.push_back(cand_q[k]);
      if (capture_q.size() == 0)
        fail($sformatf("%s returned %0d, expected one of%s", register_name(acc_addr), value, list_text(cand_i)));
      capture_valid = 1;
      capture_entry = entry;
    end else begin
      if (capture_valid && capture_entry == entry) begin
        torn_checks++;
        if (!in_queue(value, capture_q))
          fail($sformatf("%s after its I returned %0d, a torn pair; the captured Q is one of%s", register_name(acc_addr), value, list_text(capture_q)));
      end else if (!in_queue(value, cand_q)) begin
        fail($sformatf("%s returned %0d, expected one of%s", register_name(acc_addr), value, list_text(cand_q)));
      end
      capture_valid = 0;
    end
  endfunction

  function automatic void check_read();
    logic [31:0] mask;
    logic [31:0] after_reset;
    if (acc_we || acc_no_check)
      return;
    if ($isunknown(reg_rdata))
      fail($sformatf("read of %s returned unknown bits %h", register_name(acc_addr), reg_rdata));
    if (is_cube(acc_addr)) begin
      check_cube_read();
      return;
    end
    if (acc_alt_after_reset) begin
      after_reset = view_read(current_view(), acc_addr, mask);
      if (acc_rdata !== acc_expect && acc_rdata !== after_reset)
        fail($sformatf("read of %s across a core reset returned %h, expected %h or %h", register_name(acc_addr), acc_rdata, acc_expect, after_reset));
      return;
    end
    if (((acc_rdata ^ acc_expect) & acc_mask) != 0 && ((acc_rdata ^ acc_alt) & acc_mask) != 0)
      fail($sformatf("read of %s returned %h, expected %h", register_name(acc_addr), acc_rdata, acc_expect));
  endfunction

  function automatic void ack_rose();
    if (!acc_busy || !acc_started || acc_acked) begin
      fail("reg_ack rose with no access waiting for it");
      return;
    end
    if (reg_req !== 1'b1)
      fail("reg_ack rose after reg_req fell");
    if (!rst_core_n && core_reset_reg_edges > 3)
      fail($sformatf("reg_ack rose in clk_reg cycle %0d of a core reset", core_reset_reg_edges));
    if (!rst_core_n && !acc_performed)
      fail("reg_ack rose during a core reset for an access that the core had not performed");
    if (!acc_performed && !acc_deferred)
      fail($sformatf("reg_ack for %s rose before the core could perform the access", register_name(acc_addr)));
    if (acc_performed && !acc_deferred && !acc_reset_seen && !acc_aborted && !is_cube(acc_addr) && $realtime - acc_t3_time > (acc_start_uncertain ? 9.0 : 5.0) * reg_period + 0.5)
    begin
      late_acks++;
      if (late_acks == 1)
        fail($sformatf("reg_ack for %s seen %0.2f ns after the access was performed, more than four clk_reg cycles before it rose (later ones counted at the end)", register_name(acc_addr), $realtime - acc_t3_time));
    end
    if (acc_deferred && !acc_performed)
      perform_access();
    acc_acked = 1;
    acc_ack_time = $realtime;
    acc_rdata = reg_rdata;
    check_read();
  endfunction

  // clk_core side
  function automatic void core_checks();
    if ($isunknown({smp_ready, rpt_valid, rpt_first, rpt_last}))
      fail($sformatf("unknown control output: smp_ready %b rpt_valid %b rpt_first %b rpt_last %b", smp_ready, rpt_valid, rpt_first, rpt_last));
    if (rpt_valid === 1'b1 && $isunknown(rpt_data))
      fail($sformatf("rpt_data unknown while offered: %h", rpt_data));
    if (!test_mode && scan_out !== 8'h00)
      fail($sformatf("scan_out %h in functional mode", scan_out));
    if (!rst_core_n) begin
      if (smp_ready !== 1'b0)
        fail("smp_ready high while rst_core_n is low");
      if (rpt_valid !== 1'b0)
        fail("rpt_valid high while rst_core_n is low");
    end
    if (hold_armed && rst_core_n) begin
      if (rpt_valid !== 1'b1)
        fail($sformatf("rpt_valid fell before the beat moved: %s", describe(hold_data, hold_first, hold_last)));
      else if (rpt_data !== hold_data || rpt_first !== hold_first || rpt_last !== hold_last)
        fail($sformatf("stalled beat changed from %s to %s", describe(hold_data, hold_first, hold_last), describe(rpt_data, rpt_first, rpt_last)));
    end
    if (busy && core_cycle > last_beat_cycle && smp_ready === 1'b1)
      fail($sformatf("smp_ready high %0d cycles after the last beat of a surveyed window, before its summary moved", core_cycle - last_beat_cycle));
    if (!busy && rst_core_n && core_cycle - core_release_cycle > SETTLE_CYCLES + 2 && core_cycle - busy_end_cycle >= 2 && smp_ready !== 1'b1)
      fail("smp_ready low while no window is surveyed");
  endfunction

  function automatic void core_edge();
    bit accepted;
    bit moved;
    core_cycle++;
    last_core_edge_time = $realtime;
    if (rst_core_n && !prev_rst_core_n)
      core_release_cycle = core_cycle;
    prev_rst_core_n = rst_core_n;
    ready_sampled = smp_ready;
    accepted = smp_valid === 1'b1 && smp_ready === 1'b1;
    moved = rpt_valid === 1'b1 && rpt_ready === 1'b1;
    if (checks_on)
      core_checks();
    smp_accepted = accepted;
    if (accepted)
      sample_taken(smp_data, smp_last);
    if (moved)
      report_moved();
    hold_armed = rpt_valid === 1'b1 && rpt_ready !== 1'b1 && rst_core_n;
    hold_data = rpt_data;
    hold_first = rpt_first;
    hold_last = rpt_last;
    if (acc_countdown > 0) begin
      acc_countdown--;
      if (gate_release_at >= 0 && acc_countdown == gate_release_at) begin
        smp_gate = 1;
        gate_release_at = -1;
      end
      if (acc_countdown == 0) begin
        if (!rst_core_n || core_cycle - core_release_cycle < SETTLE_CYCLES)
          acc_deferred = 1;
        else
          perform_access();
      end
    end
  endfunction

  function automatic void sample_drive();
    if (smp_accepted) begin
      smp_valid = 0;
      have_sample = 0;
      smp_accepted = 0;
    end
    if (!have_sample && plan.size() > 0 && smp_gate) begin
      current_sample = plan.pop_front();
      have_sample = 1;
      gap_left = current_sample.gap;
    end
    if (have_sample && !smp_valid) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        smp_valid = 1;
        smp_data = current_sample.data;
        smp_last = current_sample.last;
      end
    end
  endfunction

  function automatic void sink_drive();
    case (sink_mode)
      SINK_READY: rpt_ready = 1;
      SINK_HOLD: rpt_ready = 0;
      // one beat moves at the edge before the access is performed
      SINK_PULSE: rpt_ready = acc_busy && acc_started && acc_countdown == 2;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          rpt_ready = 0;
        end else begin
          rpt_ready = rand_range(0, 99) < ready_percent;
        end
      end
    endcase
  endfunction

  always @(posedge clk_core) begin
    core_edge();
    ->core_tick;
    #(CORE_SKEW);
    sample_drive();
    sink_drive();
  end

  // clk_reg side
  function automatic void reg_edge();
    reg_cycle++;
    last_reg_edge_time = $realtime;
    if (!rst_core_n)
      core_reset_reg_edges++;
    else
      core_reset_reg_edges = 0;
    if (checks_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (!rst_reg_n && reg_ack !== 1'b0)
        fail("reg_ack high while rst_reg_n is low");
      if (prev_ack && reg_ack === 1'b0 && prev_req && reg_req === 1'b1 && rst_reg_n && prev_rst_reg_n)
        fail("reg_ack fell while reg_req was high");
      if (!prev_ack && reg_ack === 1'b1)
        ack_rose();
    end

    // edges since reg_ack fell or rst_reg_n rose
    if (!rst_reg_n || reg_ack === 1'b1)
      port_quiet_edges = 0;
    else if (prev_ack)
      port_quiet_edges = 1;
    else if (port_quiet_edges < PORT_IDLE_EDGES)
      port_quiet_edges++;

    if (acc_pending && rst_reg_n && reg_req === 1'b1 && port_quiet_edges >= release_start_edge) begin
      acc_pending = 0;
      acc_started = 1;
      acc_r0_time = $realtime;
      acc_r0_cycle = core_cycle;
      acc_countdown = 3;
      acc_start_uncertain = port_quiet_edges < PORT_IDLE_EDGES && release_start_edge == 0;
      if (!acc_we && is_cube(acc_addr))
        start_candidates();
    end
    prev_ack = reg_ack === 1'b1;
    prev_req = reg_req === 1'b1;
    prev_rst_reg_n = rst_reg_n;
  endfunction

  always @(posedge clk_reg) begin
    reg_edge();
    ->reg_tick;
  end

  // a request raised in a register port reset can reload the held access of a cut write
  always @(posedge reg_req)
    if (rst_reg_n !== 1'b1)
      fail("bench: reg_req raised while rst_reg_n is low");

  // register port tasks
  // one process carries every access, so its body is elaborated once
  bit          agent_request;
  bit          agent_we;
  logic [15:0] agent_addr;
  logic [31:0] agent_wdata;
  logic [31:0] agent_rdata;
  bit          agent_done;

  initial forever begin
    wait (agent_request);
    port_access(agent_we, agent_addr, agent_wdata, agent_rdata, agent_done);
    agent_request = 0;
  end

  task automatic reg_access(bit we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit done);
    wait (!agent_request);
    agent_we = we;
    agent_addr = addr;
    agent_wdata = wdata;
    agent_request = 1;
    wait (!agent_request);
    rdata = agent_rdata;
    done = agent_done;
  endtask

  task automatic port_access(bit we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit done);
    int edges;
    edges = 0;
    // the first edge that samples the request must find the port idle, so R0 is known
    forever begin
      while (!(rst_reg_n && reg_ack === 1'b0 && !acc_busy && (reg_offer_now || port_quiet_edges >= PORT_IDLE_EDGES - 1))) begin
        @(reg_tick);
        if (++edges > ACK_TIMEOUT) begin
          fail("register port never became idle");
          done = 0;
          return;
        end
      end
      if (!reg_offer_now || $realtime - last_reg_edge_time < 0.5)
        #(REG_SKEW);

      // a register port reset that fell in the skew is waited out
      if (rst_reg_n)
        break;
    end
    reg_offer_now = 0;
    acc_busy = 1;
    acc_pending = 1;
    acc_started = 0;
    acc_we = we;
    acc_addr = addr;
    acc_wdata = wdata;
    acc_countdown = 0;
    acc_performed = 0;
    acc_deferred = 0;
    acc_acked = 0;
    acc_aborted = 0;
    acc_uncertain = 0;
    acc_cut_lands = 0;
    acc_cut_either = 0;
    acc_reset_seen = 0;
    acc_alt_after_reset = 0;
    acc_expect = 0;
    acc_alt = 0;
    acc_mask = '1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    edges = 0;
    while (!acc_acked && !acc_aborted) begin
      @(reg_tick);
      if (++edges > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s %s within %0d clk_reg cycles", we ? "write of" : "read of", register_name(addr), ACK_TIMEOUT));
        break;
      end
    end
    done = acc_acked && !acc_aborted;
    rdata = acc_rdata;
    if (acc_acked && !acc_aborted) begin
      #(REG_SKEW);
      if (!acc_aborted)
        reg_req = 0;
      edges = 0;
      while (reg_ack !== 1'b0 && !acc_aborted) begin
        @(reg_tick);
        if (++edges > ACK_TIMEOUT) begin
          fail($sformatf("reg_ack for %s never fell", register_name(addr)));
          break;
        end
      end
    end
    acc_busy = 0;
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1, addr, data, unused, done);
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    bit done;
    reg_access(0, addr, 0, data, done);
  endtask

  task automatic check_reg(logic [15:0] addr);
    logic [31:0] data;
    read_reg(addr, data);
  endtask

  // reads a register that a reset may or may not have let a write reach
  task automatic resolve_write(logic [15:0] addr, logic [31:0] written);
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] modelled;
    logic [31:0] target;
    bit done;
    modelled = view_read(current_view(), addr, mask);
    acc_no_check = 1;
    reg_access(0, addr, 0, data, done);
    acc_no_check = 0;
    register_write(addr, written);
    target = view_read(current_view(), addr, mask);
    if (data === target) begin
      note_change();
      note($sformatf("%s took the write cut by the reset", register_name(addr)));
    end else begin
      register_write(addr, modelled);
      if (data !== modelled)
        fail($sformatf("read of %s after a reset returned %h, expected %h or %h", register_name(addr), data, modelled, target));
    end
  endtask

  task automatic configure(config_t cfg, bit commit);
    /*verilator unroll_disable*/ for (int f = 0; f < 8; f++)
      write_reg(ADDR_BIN + 16'(f), 32'(cfg.bin[f]));
    /*verilator unroll_disable*/ for (int c = 0; c < 8; c++)
      write_reg(ADDR_CODE + 16'(c), 32'(cfg.code[c]));
    write_reg(ADDR_THRESHOLD, cfg.threshold);
    write_reg(ADDR_PEN_LIMIT, 32'(cfg.pen_limit));
    write_reg(ADDR_ENABLE, 32'(cfg.enable));
    if (commit)
      write_reg(ADDR_COMMIT, 1);
  endtask

  task automatic check_config_registers();
    /*verilator unroll_disable*/ for (logic [15:0] a = ADDR_BIN; a <= ADDR_COMMIT; a++)
      check_reg(a);
    /*verilator unroll_disable*/ for (logic [15:0] a = ADDR_ACTIVE_BIN; a <= ADDR_ACTIVE_ENABLE; a++)
      check_reg(a);
  endtask

  task automatic check_status_registers();
    check_reg(ADDR_ID);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_FRAME);
    check_reg(ADDR_LAST_PENS);
    check_reg(ADDR_FRAMING_ERRORS);
  endtask

  task automatic read_cube_pair(int entry);
    logic [31:0] data;
    read_reg(ADDR_CUBE + 16'(2 * entry), data);
    read_reg(ADDR_CUBE + 16'(2 * entry + 1), data);
  endtask

  // a cube read outside a survey, where the entry has a single value
  task automatic expect_cube(int entry, bit q_half, int value, string what);
    logic [31:0] data;
    logic [15:0] addr;
    addr = ADDR_CUBE + 16'(2 * entry + int'(q_half));
    if (busy || survey_running)
      fail($sformatf("bench: %s read while a survey runs", what));
    read_reg(addr, data);
    if (data !== 32'(value))
      fail($sformatf("%s: %s returned %h, expected %h", what, register_name(addr), data, 32'(value)));
  endtask

  // resets
  task automatic pulse_core_reset(realtime length);
    rst_core_n = 0;
    core_reset_asserted();
    #(length);
    rst_core_n = 1;
  endtask

  task automatic pulse_reg_reset(realtime length);
    rst_reg_n = 0;
    reg_reset_asserted();
    #(length);
    rst_reg_n = 1;
  endtask

  task automatic pulse_both_resets(realtime length);
    rst_core_n = 0;
    rst_reg_n = 0;
    core_reset_asserted();
    reg_reset_asserted();
    #(length);
    rst_core_n = 1;
    rst_reg_n = 1;
  endtask

  // offers a sample beat, a report slot and a register access at once
  task automatic offer_after_reset(logic [15:0] addr);
    sample_t beat;
    beat.data = scene_beat(7);
    beat.last = 1;
    beat.gap = 0;
    plan.push_front(beat);
    if (!have_sample)
      sample_drive();
    sink_mode = SINK_READY;
    rpt_ready = 1;
    reg_offer_now = 1;
    check_reg(addr);
  endtask

  // both clocks held low, each restarted on its own edges
  task automatic stop_clocks();
    core_clock_on = 0;
    reg_clock_on = 0;
    wait (clk_core === 1'b0 && clk_reg === 1'b0);
  endtask

  task automatic start_clocks();
    core_clock_on = 1;
    reg_clock_on = 1;
  endtask

  // a reset released in functional mode must clear every rising edge of its clock by RELEASE_MARGIN
  function automatic void check_release(string name, realtime last_edge, realtime period);
    realtime since;
    since = $realtime - last_edge;
    if (since < RELEASE_MARGIN - 0.001 || period - since < RELEASE_MARGIN - 0.001)
      fail($sformatf("bench: %s released %0.3f ns after a rising edge of its clock, inside the release margin", name, since));
  endfunction

  // waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(reg_tick);
  endtask

  task automatic wait_sent();
    int cycles;
    cycles = 0;
    while (plan.size() > 0 || have_sample) begin
      @(core_tick);
      if (++cycles > DRAIN_LIMIT) begin
        fail($sformatf("sample stream stuck with %0d beats left", plan.size()));
        break;
      end
    end
  endtask

  task automatic wait_drain();
    int cycles;
    cycles = 0;
    while (plan.size() > 0 || have_sample || expected.size() > 0 || busy) begin
      @(core_tick);
      if (++cycles > DRAIN_LIMIT) begin
        if (expected.size() > 0)
          fail($sformatf("%0d expected report beats never moved, next %s", expected.size(), describe(expected[0].data, expected[0].first, expected[0].last)));
        else
          fail($sformatf("stream did not drain: %0d beats to send, busy %0d", plan.size(), busy));
        break;
      end
    end
    wait_core(20);
  endtask

  task automatic wait_rpt_offered();
    int cycles;
    cycles = 0;
    while (rpt_valid !== 1'b1) begin
      @(core_tick);
      if (++cycles > DRAIN_LIMIT) begin
        fail("no report beat was offered");
        break;
      end
    end
  endtask

  task automatic wait_packet_beats(int count);
    int cycles;
    cycles = 0;
    while (!(headers_moved > 0 && packet_beats == count)) begin
      @(core_tick);
      if (++cycles > DRAIN_LIMIT) begin
        fail($sformatf("beat %0d of a pen report never moved", count));
        break;
      end
    end
  endtask

  // stimulus
  // At the decimator's rate beat k is offered k * beat_spacing / 100 cycles after beat 0, so
  // the spacing is exact on average at any clk_core period (32 and 33 cycles at 8.0 ns).
  function automatic int gap_for(gap_mode_t mode, int k);
    case (mode)
      GAP_FULL_RATE: return (k == 0) ? 0 : (k * beat_spacing) / 100 - ((k - 1) * beat_spacing) / 100 - 1;
      GAP_RANDOM: return (rand_range(0, 3) == 0) ? rand_range(1, 6) : 0;
      default: return 0;
    endcase
  endfunction

  // count beats of the scene from beat first_beat, smp_last on beat last_at (-1 for none)
  task automatic queue_beats(int first_beat, int count, int last_at, gap_mode_t mode);
    sample_t beat;
    /*verilator unroll_disable*/ for (int k = first_beat; k < first_beat + count; k++) begin
      beat.data = scene_beat(k);
      beat.last = k == last_at;
      beat.gap = gap_for(mode, k - first_beat);
      plan.push_back(beat);
    end
  endtask

  task automatic queue_window(gap_mode_t mode);
    queue_beats(0, WINDOW_BEATS, WINDOW_BEATS - 1, mode);
  endtask

  function automatic config_t base_config(int pen_limit, logic [31:0] threshold);
    config_t cfg;
    int bin_values[8];
    int rows[8];
    bin_values = '{5, 12, 24, 48, 32, 64, 93, 18};
    rows = '{3, 5, 6, 9, 10, 12, 15, 7};
    cfg = '0;
    /*verilator unroll_disable*/ for (int f = 0; f < 8; f++)
      cfg.bin[f] = 7'(bin_values[f]);
    /*verilator unroll_disable*/ for (int c = 0; c < 8; c++)
      cfg.code[c] = walsh(rows[c]);
    cfg.threshold = threshold;
    cfg.pen_limit = 3'(pen_limit);
    cfg.enable = 1;
    return cfg;
  endfunction

  // runs the model on the scene, so a run can confirm what its scene is for
  function automatic int dry_run(config_t cfg);
    if (survey_running)
      fail("bench: scene checked while a survey is modelled");
    scene_to_model();
    survey(cfg, 0, 0);
    return survey_pens;
  endfunction

  function automatic void expect_pens(config_t cfg, int pens, string what);
    int found;
    found = dry_run(cfg);
    if (found != pens)
      fail($sformatf("scene for %s gives %0d pens in the model, not %0d", what, found, pens));
    /*verilator unroll_disable*/ for (int p = 0; p < survey_pens; p++)
      note($sformatf("%s: pen %0d entry %0d (freq %0d code %0d electrode %0d) mag %0d", what, p, peak_entry[p], peak_entry[p] / 256, (peak_entry[p] / 32) % 8, peak_entry[p] % 32, peak_value[p]));
  endfunction

  function automatic void pen_scene(int pens, real scale, int noise);
    int centres[6];
    int freqs[6];
    int codes[6];
    real amps[6];
    config_t cfg;
    cfg = base_config(4, 0);
    centres = '{6, 19, 27, 11, 2, 15};
    freqs = '{1, 3, 6, 0, 4, 7};
    codes = '{2, 5, 0, 7, 3, 1};
    amps = '{9000.0, 7000.0, 5000.0, 3500.0, 2500.0, 1800.0};
    scene_clear();
    /*verilator unroll_disable*/ for (int p = 0; p < pens; p++)
      add_pen(centres[p], cfg.bin[freqs[p]], cfg.code[codes[p]], amps[p] * scale, 0.4 + 1.3 * p);
    add_noise(noise);
  endfunction

  // runs
  task automatic power_up();
    #(0.5);
    rst_core_n = 0;
    rst_reg_n = 0;
    core_reset_asserted();
    reg_reset_asserted();
    core_resets = 0;
    reg_resets = 0;
    #(50.0);
    checks_on = 1;
    #(70.3);
    rst_reg_n = 1;
    #(11.4);
    rst_core_n = 1;
    wait_core(12);

    // the block drops beats up to the first smp_last after a reset
    queue_beats(0, 1, 0, GAP_NONE);
    wait_drain();
  endtask

  task automatic run_workload();
    config_t cfg;
    longint cycles;
    cfg = base_config(4, 32'd8_000_000);
    pen_scene(4, 1.0, 6);
    expect_pens(cfg, 4, "workload");
    configure(cfg, 1);
    check_config_registers();
    queue_window(GAP_FULL_RATE);
    wait_drain();
    cycles = summary_cycle - last_beat_cycle;
    $display("FIGURE search_cycles %0d", cycles);
    if (summaries_moved != 1 || headers_moved != 4)
      fail($sformatf("workload sent %0d pen reports and %0d summaries, expected 4 and 1", headers_moved, summaries_moved));
    if (cycles > SEARCH_LIMIT)
      fail($sformatf("search took %0d cycles, over the bound of %0d", cycles, SEARCH_LIMIT));
    check_status_registers();
    read_cube_pair(peak_entry[3]);
    read_cube_pair(2047);
  endtask

  task automatic run_cancel();
    config_t cfg;
    int bin_values[3];
    int faults;
    faults = self_check(1);
    if (faults != 0)
      fail($sformatf("model self-check found %0d faults", faults));

    // a full-scale pen on electrode 0, four chips off its code, so the rebuilt pen overshoots
    // and the subtraction saturates. Electrode 0 is fetched first by every cancellation, so
    // stale state in the amplitude fetch shows here.
    cfg = base_config(2, 32'd1_500_000);
    scene_clear();
    add_pen(0, cfg.bin[1], cfg.code[3] ^ 16'h0A06, 32000.0, 0.4);
    add_noise(3);
    expect_pens(cfg, 2, "saturated cancellation");
    note($sformatf("saturated cancellation: %0d samples clipped in the model", cancel_clipped));
    if (cancel_clipped < 20)
      fail($sformatf("saturation scene clips only %0d samples in the model", cancel_clipped));
    if (peak_entry[0] % 32 != 0)
      fail("saturation scene: the first pen is not on electrode 0");
    configure(cfg, 1);
    queue_window(GAP_NONE);
    wait_drain();

    bin_values = '{37, 32, 64};
    /*verilator unroll_disable*/ for (int w = 0; w < 3; w++) begin
      cfg = base_config(4, 32'd1_500_000);
      /*verilator unroll_disable*/ for (int f = 0; f < 8; f++)
        if (cfg.bin[f] == bin_values[w])
          cfg.bin[f] = 7'(bin_values[w] + 8);
      cfg.bin[2] = 7'(bin_values[w]);
      scene_clear();
      add_pen(14 + w, bin_values[w], cfg.code[3], 24000.0, 0.9 + w);
      add_pen(21 - w, bin_values[w], cfg.code[6], 240.0, -0.6 + w);
      add_noise(3);
      expect_pens(cfg, 2, $sformatf("cancel bin %0d", bin_values[w]));
      /*verilator unroll_disable*/ for (int p = 0; p < 2; p++)
        if (peak_entry[p] / 256 != 2 || (peak_entry[p] / 32) % 8 != (p == 0 ? 3 : 6))
          fail($sformatf("cancel bin %0d: model pen %0d is not the planted one", bin_values[w], p));
      configure(cfg, 1);
      queue_window(GAP_NONE);
      wait_drain();
      check_reg(ADDR_LAST_PENS);
    end

    check_status_registers();
  endtask

  task automatic run_sweep_reset();
    config_t cfg;
    int headers_before;
    int resets_before;
    cfg = base_config(1, 32'd1_000_000);

    // large noise on every electrode, so the chip sums that the reset cuts are far from 0
    scene_clear();
    add_pen(0, cfg.bin[0], cfg.code[2], 20000.0, 0.3);
    add_noise(8000);
    expect_pens(cfg, 1, "reset in a sweep");
    if (peak_entry[0] != entry_index(0, 2, 0))
      fail("sweep reset scene: the pen is not at frequency 0, code 2, electrode 0");
    configure(cfg, 1);
    headers_before = headers_moved;
    resets_before = reset_summaries;
    queue_window(GAP_NONE);

    // The reset falls between clk_core edges, inside the first pass, where the pass has mixed
    // part of a chip.
    wait (busy);
    wait_core(401);
    #(core_period / 2.0);
    note("core reset 401.5 cycles after the last beat of a surveyed window");
    pulse_core_reset(RESET_MIN);

    // the first sweep after the reset
    reconfigure_after_reset(cfg);
    queue_window(GAP_NONE);
    wait_drain();
    /*verilator unroll_disable*/ for (int c = 0; c < 8; c++)
      read_cube_pair(entry_index(0, c, 0));
    read_cube_pair(entry_index(7, 7, 31));
    check_status_registers();
    if (headers_moved != headers_before + 1 || reset_summaries != resets_before + 1)
      fail($sformatf("sweep reset: %0d pen reports and %0d reset summaries, expected 1 and 1", headers_moved - headers_before, reset_summaries - resets_before));
  endtask

  task automatic run_gain_64();
    config_t cfg;
    logic [15:0] codes[8];
    int second;
    cfg = base_config(2, 32'd0);

    // no two of these codes are orthogonal
    codes = '{16'h2405, 16'h6A8A, 16'h580D, 16'h6048, 16'h50EA, 16'h1EF3, 16'hD719, 16'h54D1};
    /*verilator unroll_disable*/ for (int f = 0; f < 8; f++)
      cfg.bin[f] = 7'd64;
    /*verilator unroll_disable*/ for (int c = 0; c < 8; c++)
      cfg.code[c] = codes[c];

    // Every frequency sees the pen at its own bin, so the pairs of the other seven frequencies
    // carry the cancellation's residual into the second pass.
    scene_clear();
    add_pen(5, 64, cfg.code[4], 24000.0, 0.7);
    add_noise(2);
    expect_pens(cfg, 2, "gain of bin 64");
    second = peak_entry[1];
    if (peak_entry[0] != entry_index(0, 4, 5))
      fail("gain 64 scene: the first pen is not at frequency 0, code 4, electrode 5");

    // a gain 0.1% off would leave more than the second pen
    note($sformatf("gain 64 scene: second pen at %0.4f%% of the first", 100.0 * real'(peak_value[1]) / real'(peak_value[0])));
    if (peak_value[1] * 2000 > peak_value[0])
      fail("gain 64 scene: the second pen is over 0.05% of the first");
    configure(cfg, 1);
    queue_window(GAP_NONE);
    wait_drain();
    /*verilator unroll_disable*/ for (int c = 0; c < 8; c++)
      read_cube_pair(entry_index(0, c, 5));
    /*verilator unroll_disable*/ for (int f = 1; f < 8; f++)
      read_cube_pair(entry_index(f, 4, 5));
    read_cube_pair(second);
    read_cube_pair(entry_index(0, 4, 0));
    check_status_registers();
  endtask

  task automatic run_stalls();
    config_t cfg;
    config_t second;
    logic [31:0] data;
    cfg = base_config(6, 32'd3_000_000);
    second = base_config(2, 32'd2_000_000);
    pen_scene(3, 1.4, 9);
    expect_pens(second, 2, "stalls, limit 2");
    save_scene();
    pen_scene(5, 1.0, 6);
    expect_pens(cfg, 4, "stalls, limit 6");
    configure(cfg, 1);
    sink_mode = SINK_HEADER_STALL;
    ready_percent = 70;
    stall_min = 1500;
    stall_max = 4000;

    // the last beat of the first pen report waits until the next pass has found and cancelled its pen
    tail_stall = 25000;

    // the second window waits behind the survey of the first
    queue_window(GAP_RANDOM);
    restore_scene();
    queue_window(GAP_RANDOM);
    wait (windows_started >= 1);
    configure(second, 1);
    wait (summaries_moved >= 1);
    ready_percent = 40;
    stall_min = 200;
    stall_max = 3000;
    wait_drain();
    if (headers_moved != 6 || summaries_moved != 2)
      fail($sformatf("stalls sent %0d pen reports and %0d summaries, expected 6 and 2", headers_moved, summaries_moved));
    sink_mode = SINK_READY;
    check_status_registers();
    read_reg(ADDR_CUBE + 16'h0101, data);
  endtask

  task automatic run_framing();
    config_t cfg;
    cfg = base_config(1, 32'd2_000_000);
    pen_scene(2, 1.0, 5);
    expect_pens(cfg, 1, "framing");
    configure(cfg, 1);

    // core reset in mid-window
    queue_beats(0, 1001, -1, GAP_NONE);
    wait_sent();
    pulse_core_reset(RESET_MIN);
    queue_beats(1001, WINDOW_BEATS - 1001, WINDOW_BEATS - 1, GAP_NONE);
    configure(cfg, 1);
    wait_sent();
    pen_scene(2, 0.8, 5);
    queue_window(GAP_NONE);
    wait_drain();
    check_status_registers();

    // early smp_last, then a good window straight after
    queue_beats(0, 2047, 2046, GAP_NONE);
    pen_scene(3, 0.9, 5);
    queue_window(GAP_NONE);
    wait_drain();
    check_status_registers();

    // beat 2,047 without smp_last, then the rest dropped up to the next smp_last
    queue_beats(0, WINDOW_BEATS, -1, GAP_NONE);
    queue_beats(0, 300, 299, GAP_NONE);
    pen_scene(2, 1.1, 5);
    queue_window(GAP_NONE);
    wait_drain();
    check_status_registers();
    if (summaries_moved != 3 || framing_errors != 2)
      fail($sformatf("framing: %0d summaries and %0d framing errors, expected 3 and 2", summaries_moved, framing_errors));
  endtask

  // one register access with a reset placed at a time after R0
  task automatic access_with_reset(bit we, logic [15:0] addr, logic [31:0] data, realtime offset, int which);
    logic [31:0] unused;
    bit done;
    fork
      reg_access(we, addr, data, unused, done);
      begin
        wait (acc_busy);
        wait (acc_started || acc_aborted);
        #(offset);
        case (which)
          0: pulse_core_reset(RESET_MIN);
          1: pulse_reg_reset(RESET_MIN);
          default: pulse_both_resets(RESET_MIN);
        endcase
      end
    join
  endtask

  task automatic reconfigure_after_reset(config_t cfg);
    queue_beats(0, 1, 0, GAP_NONE);
    configure(cfg, 1);
    wait_drain();
  endtask

  // waits until a cube read is held behind the engine, then resets
  task automatic reset_waiting_cube_read(int which);
    logic [31:0] unused;
    bit done;
    bit waited;
    int tries;
    waited = 0;
    tries = 0;
    while (!waited && tries < 3000 && (busy || plan.size() > 0 || have_sample)) begin
      tries++;
      fork
        reg_access(0, ADDR_CUBE + 16'(2 * rand_range(0, 2047)), 0, unused, done);
        begin
          wait_reg(24);
          if (acc_busy && acc_started && !acc_acked) begin
            waited = 1;
            note($sformatf("cube read of %s waiting %0d clk_reg cycles, resetting", register_name(acc_addr), 24));
            case (which)
              0: pulse_core_reset(RESET_MIN);
              default: pulse_reg_reset(RESET_MIN);
            endcase
          end
        end
      join
    end
    if (!waited)
      fail("no cube read was seen waiting behind the engine");
  endtask

  task automatic run_core_reset();
    config_t cfg;
    logic [31:0] value;
    realtime offset;
    cfg = base_config(1, 32'd2_000_000);
    pen_scene(2, 1.0, 5);
    expect_pens(cfg, 1, "core reset");
    configure(cfg, 1);

    // reset 0.1 ns before each clk_reg edge of a write and of a read
    for (int k = 1; k <= 9; k++) begin
      offset = k * REG_PERIOD - 0.1;
      value = 32'h0100_0000 + 32'(k);
      access_with_reset(1, ADDR_THRESHOLD, value, offset, 0);
      if (acc_uncertain)
        resolve_write(ADDR_THRESHOLD, value);
      reg_offer_now = 1;
      check_reg(ADDR_THRESHOLD);
      check_reg(ADDR_ID);
      write_reg(ADDR_CODE + 16'(k % 8), 32'h5A00 + 32'(k));
      access_with_reset(0, ADDR_CODE + 16'(k % 8), 0, offset, 0);
      check_reg(ADDR_CODE + 16'(k % 8));
      check_reg(ADDR_STATUS);
    end

    // reset at mid-cycle offsets, half a cycle apart
    for (int k = 0; k < 16; k++) begin
      offset = 0.5 * REG_PERIOD * k + 3.1;
      value = 32'h0200_0000 + 32'(k);
      access_with_reset(1, ADDR_PEN_LIMIT, 32'(k % 8), offset, 0);
      if (acc_uncertain)
        resolve_write(ADDR_PEN_LIMIT, 32'(k % 8));
      reg_offer_now = 1;
      check_reg(ADDR_PEN_LIMIT);
    end

    // an access offered while the reset is held
    fork
      pulse_core_reset(8.0 * REG_PERIOD);
      begin
        wait_reg(1);
        write_reg(ADDR_THRESHOLD, 32'h0300_0001);
      end
    join
    check_reg(ADDR_THRESHOLD);

    // a cube read waiting behind the engine
    reconfigure_after_reset(cfg);
    queue_window(GAP_NONE);
    reset_waiting_cube_read(0);
    check_status_registers();
    reconfigure_after_reset(cfg);
    pen_scene(2, 0.7, 5);
    queue_window(GAP_NONE);
    wait_drain();
    check_status_registers();
    if (reset_summaries < 20)
      fail($sformatf("only %0d reset summaries moved", reset_summaries));
  endtask

  task automatic run_reg_reset();
    config_t cfg;
    realtime offset;
    bit cut;
    cfg = base_config(2, 32'd2_000_000);
    pen_scene(2, 1.0, 5);
    expect_pens(cfg, 2, "register port reset");
    configure(cfg, 1);

    /*verilator unroll_disable*/ for (int k = 0; k < 12; k++) begin
      offset = (k % 2 == 0) ? (k / 2 + 1) * REG_PERIOD - 0.1 : (k / 2) * REG_PERIOD + 7.3;
      access_with_reset(1, ADDR_CODE + 16'(k % 8), 32'h1100 + 32'(k), offset, 1);
      cut = acc_uncertain;
      reg_offer_now = 1;
      check_reg(ADDR_THRESHOLD);
      if (cut)
        resolve_write(ADDR_CODE + 16'(k % 8), 32'h1100 + 32'(k));
      check_reg(ADDR_CODE + 16'(k % 8));
      access_with_reset(0, ADDR_CODE + 16'((k + 3) % 8), 0, offset, 1);
      reg_offer_now = 1;
      check_reg(ADDR_ENABLE);
    end
    configure(cfg, 1);

    // a cube read waiting behind the engine, while the survey runs on
    queue_window(GAP_NONE);
    reset_waiting_cube_read(1);
    reg_offer_now = 1;
    check_reg(ADDR_THRESHOLD);
    check_reg(ADDR_ID);
    wait_drain();
    check_status_registers();
    if (headers_moved != 2)
      fail($sformatf("register port resets changed the survey: %0d pen reports", headers_moved));
  endtask

  task automatic run_resets();
    config_t cfg;
    realtime offset;
    int which;
    int summaries_before;
    cfg = base_config(1, 32'd2_000_000);
    pen_scene(2, 1.0, 5);
    expect_pens(cfg, 1, "resets");
    configure(cfg, 1);

    // both resets in mid-traffic
    sink_mode = SINK_RANDOM;
    ready_percent = 50;
    queue_window(GAP_NONE);
    wait_sent();
    wait_core(rand_range(1000, 9000));
    traffic_stop = 0;
    fork
      begin
        logic [31:0] data;
        while (!traffic_stop)
          read_reg(ADDR_CUBE + 16'(rand_range(0, 4095)), data);
      end
      begin
        wait_reg(rand_range(20, 200));
        #(rand_range(5, 2082) * 0.01);
        traffic_stop = 1;
        pulse_both_resets(RESET_MIN);
        offer_after_reset(ADDR_FRAME);
      end
    join
    wait_drain();
    summaries_before = summaries_moved;

    // each reset alone, started in each clk_reg cycle of a transfer
    for (int k = 0; k < 12; k++) begin
      /*verilator unroll_disable*/ for (which = 0; which < 3; which++) begin
        offset = k * REG_PERIOD + 0.37 * REG_PERIOD;
        fork
          access_with_reset(1, ADDR_THRESHOLD, 32'h0400_0000 + 32'(k * 4 + which), offset, which);
          begin
            sample_t beat;
            wait (acc_busy);
            wait (!rst_core_n || !rst_reg_n);
            wait (rst_core_n && rst_reg_n);
            beat.data = scene_beat(k);
            beat.last = 1;
            beat.gap = 0;
            plan.push_front(beat);
            if (!have_sample)
              sample_drive();
            sink_mode = SINK_READY;
            rpt_ready = 1;
          end
        join
        if (acc_uncertain)
          resolve_write(ADDR_THRESHOLD, 32'h0400_0000 + 32'(k * 4 + which));
        check_reg(ADDR_THRESHOLD);
        wait_drain();
      end
    end

    // the block still surveys
    reconfigure_after_reset(cfg);
    pen_scene(2, 0.9, 5);
    queue_window(GAP_NONE);
    wait_drain();
    check_status_registers();
    if (summaries_moved != summaries_before + 1)
      fail("resets: the last window sent no summary");
  endtask

  // core reset alone, released 1.0 ns after a clk_core edge or with both clocks stopped;
  // smp_ready is sampled low until edge high_edge
  task automatic check_core_release(int high_edge, bit stopped);
    realtime start;
    sink_mode = SINK_READY;
    @(core_tick);
    #(CORE_SKEW);
    if (stopped)
      stop_clocks();
    start = $realtime;
    rst_core_n = 0;
    core_reset_asserted();
    if (stopped) begin
      #(RESET_MIN);
      rst_core_n = 1;
      #(RESET_MIN);
      start_clocks();
    end else begin
      while ($realtime - start < RESET_MIN * reg_period / REG_PERIOD)
        @(core_tick);
      #(CORE_SKEW);
      check_release("rst_core_n", last_core_edge_time, core_period);
      rst_core_n = 1;
    end
    /*verilator unroll_disable*/ for (int k = 1; k <= high_edge; k++) begin
      @(core_tick);
      if (k < high_edge && ready_sampled !== 1'b0)
        fail($sformatf("smp_ready high at clk_core edge %0d after rst_core_n rose, expected low until edge %0d", k, high_edge));
      if (k == high_edge && ready_sampled !== 1'b1)
        fail($sformatf("smp_ready low at clk_core edge %0d after rst_core_n rose, expected high", k));
    end
    queue_beats(0, 1, 0, GAP_NONE);
    wait_drain();
  endtask

  // register port reset alone with a commit raised as rst_reg_n rises, and beat 0 placed
  // offset cycles after the core cycle that the stated start edge gives; with stopped set
  // the reset moves with both clocks stopped and the port idle
  task automatic commit_after_reg_reset(int start_edge, int offset, logic [31:0] threshold, bit stopped);
    write_reg(ADDR_THRESHOLD, threshold);
    smp_gate = 0;
    queue_window(GAP_NONE);
    if (stopped) begin
      wait_reg(PORT_IDLE_EDGES);
      stop_clocks();
    end else begin
      @(reg_tick);
      #(REG_SKEW);
    end
    rst_reg_n = 0;
    reg_reset_asserted();
    if (stopped) begin
      #(RESET_MIN);
    end else begin
      wait_reg(4);
      #(REG_SKEW);
      check_release("rst_reg_n", last_reg_edge_time, reg_period);
    end
    gate_release_at = 1 - offset;
    release_start_edge = start_edge;
    rst_reg_n = 1;
    reg_offer_now = 1;
    fork
      write_reg(ADDR_COMMIT, 1);
      if (stopped) begin
        wait (reg_req === 1'b1);
        start_clocks();
      end
    join
    release_start_edge = 0;
    wait_core(4);
    if (beat0_cycle != acc_t3_cycle + offset)
      fail($sformatf("beat 0 was taken %0d cycles after the commit, not %0d", beat0_cycle - acc_t3_cycle, offset));
    check_reg(ADDR_STATUS);
    check_reg(ADDR_ACTIVE_THRESHOLD);
    wait_drain();
  endtask

  task automatic run_reset_edges();
    wait_drain();

    // the core leaves reset at the second clk_core edge and sets smp_ready at the third
    check_core_release(4, 0);

    // a request waiting for a register port reset starts at the third clk_reg edge
    commit_after_reg_reset(3, 0, 32'h0012_3400, 0);
    commit_after_reg_reset(3, 1, 32'h0012_3401, 0);
  endtask

  // moves clk_core to a new period with its rising edges at origin + k * period
  task automatic move_core_clock(realtime period, realtime origin);
    realtime fall;
    realtime rise;
    @(posedge clk_core);
    fall = $realtime + core_period / 2.0;
    rise = origin + period * $ceil((fall + period / 2.0 - origin) / period);
    core_period = 2.0 * (rise - fall);
    @(negedge clk_core);
    core_period = period;
  endtask

  task automatic move_reg_clock(realtime period, realtime origin);
    realtime fall;
    realtime rise;
    @(posedge clk_reg);
    fall = $realtime + reg_period / 2.0;
    rise = origin + period * $ceil((fall + period / 2.0 - origin) / period);
    reg_period = 2.0 * (rise - fall);
    @(negedge clk_reg);
    reg_period = period;
  endtask

  task automatic run_test_mode();
    realtime period;
    logic [31:0] unused;
    bit done;
    period = core_period;
    wait_drain();

    // tester clocks, with every clk_reg edge half a period from the clk_core edges
    move_core_clock(TEST_PERIOD, 0.0);
    move_reg_clock(TEST_PERIOD, TEST_PERIOD / 2.0);
    test_mode = 1;
    note($sformatf("test mode, scan_en low, both clocks at %0.1f ns", TEST_PERIOD));

    // register accesses acknowledged in time
    /*verilator unroll_disable*/ for (int k = 0; k < 3; k++) begin
      fork
        reg_access(k == 1, k == 0 ? ADDR_ID : ADDR_THRESHOLD, 32'h0055_AA00, unused, done);
        begin
          wait (acc_busy && acc_performed);
          wait_reg(5);
          if (!acc_acked)
            fail($sformatf("no reg_ack for %s within four clk_reg cycles of the core's access in test mode", register_name(acc_addr)));
        end
      join
    end

    // with the synchronizers bypassed each domain leaves reset as its reset rises, and
    // the tester moves a reset only with both clocks stopped
    check_core_release(2, 1);
    commit_after_reg_reset(1, 0, 32'h0012_3402, 1);
    commit_after_reg_reset(1, 1, 32'h0012_3403, 1);

    test_mode = 0;
    move_core_clock(period, period / 2.0);
    move_reg_clock(REG_PERIOD, REG_PHASE + REG_PERIOD / 2.0);
    note($sformatf("functional mode, clk_core at %0.3f ns and clk_reg at %0.3f ns on their own edges again", core_period, reg_period));
  endtask

  task automatic run_tie();
    config_t cfg;
    int pairs[2][2];
    logic [15:0] split;
    int taken;
    cfg = base_config(1, 32'd1_000_000);
    pairs = '{'{3, 4}, '{12, 13}};

    // electrodes in different macros and addresses hold the same samples
    for (int w = 0; w < 2; w++) begin
      scene_clear();
      add_pen(pairs[w][0], cfg.bin[5], cfg.code[4], 8000.0, 0.3 + w);
      add_pen(27, cfg.bin[1], cfg.code[1], 3000.0, 1.1);
      add_noise(4);
      copy_electrode(pairs[w][1], pairs[w][0]);
      /*verilator unroll_disable*/ for (int d = 1; d <= 4; d++)
        if (pairs[w][1] + d < CHANNELS && pairs[w][1] + d != pairs[w][0])
          for (int n = 0; n < SAMPLES; n++)
            scene_x[pairs[w][1] + d][n] = scene_x[pairs[w][1] + d][n] / 4;
      expect_pens(cfg, 1, $sformatf("tie of electrodes %0d and %0d", pairs[w][0], pairs[w][1]));
      if (peak_entry[0] != entry_index(5, 4, pairs[w][0]) || magnitude(pass_i[0][entry_index(5, 4, pairs[w][1])], pass_q[0][entry_index(5, 4, pairs[w][1])]) != peak_value[0])
        fail("tie scene does not give an exact tie at the planted electrodes");
      configure(cfg, 1);
      queue_window(GAP_NONE);
      wait_drain();
    end

    // one chip pattern that matches codes 2 and 6 equally, at a bin whose chips all see the same phases
    cfg.bin[3] = 7'd16;
    split = 16'h0;
    taken = 0;
    /*verilator unroll_disable*/ for (int k = 0; k < 16; k++) begin
      if (cfg.code[2][k] == cfg.code[6][k])
        split[k] = cfg.code[2][k];
      else begin
        split[k] = (taken < 4) ? cfg.code[2][k] : cfg.code[6][k];
        taken++;
      end
    end
    scene_clear();
    add_pen(17, 16, split, 9000.0, 0.8);
    add_noise(0);
    expect_pens(cfg, 1, "tie of codes 2 and 6");
    if (peak_entry[0] != entry_index(3, 2, 17) || magnitude(pass_i[0][entry_index(3, 6, 17)], pass_q[0][entry_index(3, 6, 17)]) != peak_value[0])
      fail("code tie scene does not give an exact tie between codes 2 and 6");
    configure(cfg, 1);
    queue_window(GAP_NONE);
    wait_drain();
    check_status_registers();
  endtask

  // a register write whose core cycle is placed against beat 0 of a queued window
  task automatic write_against_beat0(logic [15:0] addr, logic [31:0] data, int release_at, int offset);
    smp_gate = 0;
    queue_window(GAP_NONE);
    wait_core(3);
    gate_release_at = release_at;
    write_reg(addr, data);
    wait_core(4);
    if (beat0_cycle != acc_t3_cycle + offset)
      fail($sformatf("beat 0 was taken %0d cycles after the write, not %0d", beat0_cycle - acc_t3_cycle, offset));
  endtask

  function automatic config_t commit_set(int slot, int code_slot, int bin, logic [31:0] threshold);
    config_t cfg;
    cfg = base_config(1, threshold);
    /*verilator unroll_disable*/ for (int f = 0; f < 8; f++)
      if (cfg.bin[f] == bin)
        cfg.bin[f] = 7'(bin + 2);
    cfg.bin[slot] = 7'(bin);
    cfg.code[code_slot] = walsh(11);
    /*verilator unroll_disable*/ for (int c = 0; c < 8; c++)
      if (c != code_slot && cfg.code[c] == walsh(11))
        cfg.code[c] = walsh(13);
    return cfg;
  endfunction

  task automatic run_commit();
    config_t set_a;
    config_t set_b;
    config_t set_c;
    config_t set_d;
    config_t partial;
    logic [31:0] data;
    set_a = commit_set(2, 4, 21, 32'd2_000_000);
    set_b = commit_set(5, 1, 21, 32'd2_500_000);
    set_c = commit_set(7, 6, 21, 32'd3_000_000);
    set_d = commit_set(0, 3, 21, 32'd1_800_000);
    scene_clear();
    add_pen(10, 21, walsh(11), 9000.0, 0.5);
    add_pen(25, 5, walsh(6), 2000.0, 1.5);
    add_noise(4);
    expect_pens(set_a, 1, "set A");
    if (peak_entry[0] / 32 != 2 * 8 + 4)
      fail("set A scene misplaced");

    // set A committed well ahead
    configure(set_a, 1);
    queue_window(GAP_NONE);
    wait_drain();
    check_config_registers();

    // commit performed in the cycle of beat 0: the window keeps A, B waits
    configure(set_b, 0);
    write_against_beat0(ADDR_COMMIT, 1, 1, 0);
    check_reg(ADDR_COMMIT);
    check_config_registers();
    wait_drain();

    // the next window copies B
    queue_window(GAP_NONE);
    wait_drain();
    check_config_registers();

    // commit performed in the cycle before beat 0: the window takes C
    configure(set_c, 0);
    write_against_beat0(ADDR_COMMIT, 1, 0, 1);
    check_config_registers();
    wait_drain();

    // staging write performed in the cycle of the copy: the copy takes D, the write stays staged
    configure(set_d, 1);
    write_against_beat0(ADDR_BIN + 16'd0, 32'd77, 1, 0);
    check_config_registers();
    wait_drain();

    // set D written again and committed, then four bin_values of another set: D stays whole
    configure(set_d, 1);
    partial = set_b;
    /*verilator unroll_disable*/ for (int f = 0; f < 4; f++)
      write_reg(ADDR_BIN + 16'(f), 32'(partial.bin[f] ^ 7'h0C));
    check_reg(ADDR_STATUS);
    queue_window(GAP_NONE);
    wait_drain();
    check_config_registers();
    if (headers_moved != 6)
      fail($sformatf("commit: %0d pen reports, expected 6", headers_moved));
    read_reg(ADDR_ACTIVE_BIN, data);
  endtask

  // writes that are not staging writes, made while a commit waits for beat 0
  task automatic run_commit_write();
    write_reg(ADDR_THRESHOLD, 32'h0000_1234);
    write_reg(ADDR_COMMIT, 1);
    write_reg(ADDR_ID, 32'h0000_1234);
    check_reg(ADDR_STATUS);
    check_reg(ADDR_ACTIVE_THRESHOLD);
    write_reg(ADDR_COMMIT, 0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    check_reg(ADDR_COMMIT);
    check_reg(ADDR_ACTIVE_THRESHOLD);
    write_reg(ADDR_COMMIT, 1);
    check_reg(ADDR_STATUS);

    // a staging write clears the mark and leaves the active set
    write_reg(ADDR_PEN_LIMIT, 32'd3);
    check_config_registers();
  endtask

  // A register port reset cuts a write after the first clk_core edge after R0, and the MCU
  // moves the data bus with the reset. The write lands whole, with the data held at R0.
  task automatic run_cut_write();
    logic [15:0] addr[2];
    logic [31:0] unused;
    bit done;
    bit taken;
    addr = '{ADDR_THRESHOLD, ADDR_CODE + 16'd5};
    /*verilator unroll_disable*/ for (int k = 0; k < 2; k++) begin
      fork
        reg_access(1, addr[k], 32'h1111_2222 + 32'(k), unused, done);
        begin
          wait (acc_busy);
          wait (acc_started);
          wait_core(k + 1);
          #(CORE_SKEW);
          rst_reg_n = 0;
          reg_reset_asserted();
          reg_wdata = 32'h3333_4444 + 32'(k);
          #(RESET_MIN);
          rst_reg_n = 1;
        end
      join
      check_reg(addr[k]);
    end

    // a cut before that edge drops the write
    taken = 0;
    /*verilator unroll_disable*/ for (int tries = 0; tries < 20 && !taken; tries++) begin
      fork
        reg_access(1, ADDR_THRESHOLD, 32'h5555_0000 + 32'(tries), unused, done);
        begin
          wait (acc_busy);
          wait (acc_started);
          #(0.3);
          if (core_cycle == acc_r0_cycle && core_period - ($realtime - last_core_edge_time) >= CUT_MARGIN) begin
            taken = 1;
            rst_reg_n = 0;
            reg_reset_asserted();
            reg_wdata = 32'h3333_4446;
            #(RESET_MIN);
            rst_reg_n = 1;
          end
        end
      join
    end
    if (!taken)
      fail("bench: no write found whose first clk_core edge came later than 0.8 ns after R0");
    check_reg(ADDR_THRESHOLD);
  endtask

  task automatic run_cube_read();
    config_t cfg;
    logic [31:0] data;
    int entry;
    cfg = base_config(2, 32'd2_000_000);
    pen_scene(2, 1.0, 5);
    expect_pens(cfg, 2, "cube read");

    // before the first pass
    check_reg(ADDR_STATUS);
    /*verilator unroll_disable*/ for (int k = 0; k < 6; k++)
      read_cube_pair(rand_range(0, 2047));
    read_reg(ADDR_CUBE + 16'h0FFF, data);
    configure(cfg, 1);

    // during the passes
    queue_window(GAP_NONE);
    wait_sent();
    while (busy) begin
      entry = rand_range(0, 2047);
      case (rand_range(0, 4))
        0: begin
          read_reg(ADDR_CUBE + 16'(2 * entry), data);
          check_reg(ADDR_STATUS);
          read_reg(ADDR_CUBE + 16'(2 * entry + 1), data);
        end
        1: begin
          read_reg(ADDR_CUBE + 16'(2 * entry), data);
          read_reg(ADDR_CUBE + 16'(2 * ((entry + 1) % 2048)), data);
          read_reg(ADDR_CUBE + 16'(2 * entry + 1), data);
        end
        2: read_reg(ADDR_CUBE + 16'(2 * entry + 1), data);
        default: read_cube_pair(entry);
      endcase
    end
    wait_drain();
    note($sformatf("%0d cube reads, %0d pairs checked for tearing", cube_reads, torn_checks));

    // after the survey
    for (int k = 0; k < 16; k++)
      read_cube_pair(rand_range(0, 2047));
    read_cube_pair(peak_entry[1]);
    check_status_registers();

    // reads performed in the cycle in which the report fetches its next entry. The report
    // moves on by one macro per read, so four reads of one macro meet it once, whatever its phase.
    cfg.pen_limit = 1;
    configure(cfg, 1);
    sink_mode = SINK_HOLD;
    queue_window(GAP_NONE);
    wait_sent();
    wait_rpt_offered();
    wait_core(40);
    sink_mode = SINK_PULSE;
    /*verilator unroll_disable*/ for (int k = 0; k < 8; k++)
      read_reg(ADDR_CUBE + 16'(2 * ((5 + k % 2) * 256 + 32 * (k % 4) + 8 + k / 4)), data);
    sink_mode = SINK_READY;
    wait_drain();

    // a window with pen limit 0 leaves the cube alone
    cfg.pen_limit = 0;
    configure(cfg, 1);
    queue_window(GAP_NONE);
    wait_drain();
    /*verilator unroll_disable*/ for (int k = 0; k < 8; k++)
      read_cube_pair(rand_range(0, 2047));
    check_status_registers();
  endtask

  task automatic run_pair_capture();
    config_t cfg;
    int first;
    int second;
    int other;
    int held;
    first = 5;
    second = entry_index(3, 5, 19);
    other = entry_index(6, 0, 27);
    cfg = base_config(1, 32'hFFFF_FFFF);

    // a zero pair before the first pass, broken by a Q read of another entry
    pulse_core_reset(RESET_MIN);
    reconfigure_after_reset(cfg);
    expect_cube(first, 0, 0, "I before the first pass");
    expect_cube(other, 1, 0, "Q of another entry before the first pass");
    pen_scene(2, 1.0, 5);
    queue_window(GAP_NONE);
    wait_drain();
    if (last_cube_q[other] == 0 || last_cube_q[first] == 0)
      fail("pair scene: a Q read after the first pass would read 0");
    expect_cube(other, 1, last_cube_q[other], "Q read before the first pass and again after it");
    expect_cube(first, 1, last_cube_q[first], "Q after its I and another entry's Q");

    // a pair held across a survey, with writes and a register read between
    held = last_cube_q[second];
    expect_cube(second, 0, last_cube_i[second], "I before a survey");
    write_reg(ADDR_CUBE + 16'(2 * second + 1), 32'hFFFF_FFFF);
    write_reg(ADDR_THRESHOLD, cfg.threshold);
    check_reg(ADDR_STATUS);
    pen_scene(2, 0.7, 5);
    queue_window(GAP_NONE);
    wait_drain();
    if (last_cube_q[second] == held)
      fail("pair scene: the survey leaves the held Q unchanged");
    expect_cube(second, 1, held, "Q after its I and a survey");
    expect_cube(second, 1, last_cube_q[second], "second Q after a pair");

    // a core reset between I and Q drops the pair
    held = last_cube_q[first];
    expect_cube(first, 0, last_cube_i[first], "I before a core reset");
    pulse_core_reset(RESET_MIN);
    reconfigure_after_reset(cfg);
    pen_scene(2, 1.0, 5);
    queue_window(GAP_NONE);
    wait_drain();
    if (last_cube_q[first] == held)
      fail("pair scene: the survey after the reset leaves Q unchanged");
    expect_cube(first, 1, last_cube_q[first], "Q after its I and a core reset");

    // a zero pair held until the first pass has run. It replaces a pair read from the macro
    // before the reset, of another entry and with a Q other than 0, so a half-loaded pair shows.
    if (last_cube_q[second] == 0)
      fail("pair scene: the last macro read before the reset would read 0");
    expect_cube(second, 1, last_cube_q[second], "Q of another entry before a core reset");
    pulse_core_reset(RESET_MIN);
    reconfigure_after_reset(cfg);
    expect_cube(first, 0, 0, "I after a core reset");
    write_reg(ADDR_CUBE + 16'(2 * first + 1), 32'hFFFF_FFFF);
    check_reg(ADDR_STATUS);
    pen_scene(2, 0.7, 5);
    queue_window(GAP_NONE);
    wait_drain();
    if (last_cube_q[first] == 0)
      fail("pair scene: the macro's Q is 0");
    expect_cube(first, 1, 0, "Q after its I before the first pass");
    check_status_registers();
  endtask

  task automatic run_report_reset();
    config_t cfg;
    int cut[2];
    cfg = base_config(1, 32'd2_000_000);
    cut = '{10, 32};
    configure(cfg, 1);
    /*verilator unroll_disable*/ for (int w = 0; w < 2; w++) begin
      pen_scene(2, 1.0 - 0.2 * w, 5);
      expect_pens(cfg, 1, $sformatf("report cut after %0d beats", cut[w]));
      headers_moved = 0;
      queue_window(GAP_NONE);
      wait_packet_beats(cut[w]);
      #(CORE_SKEW);
      note($sformatf("core reset after beat %0d of a pen report", packet_beats));
      pulse_core_reset(RESET_MIN);
      reconfigure_after_reset(cfg);
      if (reset_summaries != w + 2)
        fail($sformatf("%0d reset summaries moved, expected %0d", reset_summaries, w + 2));
    end
    pen_scene(2, 0.9, 5);
    queue_window(GAP_NONE);
    wait_drain();
    check_status_registers();
  endtask

  task automatic run_limits();
    config_t cfg;
    config_t second;
    int started;
    logic [31:0] data;

    // pen limit 1 with two pens present
    cfg = base_config(1, 32'd2_000_000);
    pen_scene(2, 1.0, 5);
    expect_pens(cfg, 1, "pen limit 1");
    configure(cfg, 1);
    queue_window(GAP_NONE);
    wait_drain();
    check_status_registers();

    // a threshold that no pen reaches, with the next window streamed as soon as its summary moves
    cfg = base_config(4, 32'hFFFF_FFFF);
    second = base_config(2, 32'd2_000_000);
    expect_pens(second, 2, "window behind a survey without pens");
    expect_pens(cfg, 0, "threshold out of reach");
    configure(cfg, 1);
    started = windows_started;
    queue_window(GAP_NONE);
    queue_window(GAP_NONE);
    wait (windows_started > started);
    configure(second, 1);
    wait_drain();
    check_status_registers();
    read_cube_pair(peak_entry[0]);

    // an empty window at threshold 0, whose lowest entries are reported with magnitude 0
    cfg = base_config(2, 32'd0);
    scene_clear();
    expect_pens(cfg, 2, "empty window");
    if (peak_entry[0] != 0 || peak_value[0] != 0 || peak_entry[1] != 32)
      fail("empty window: the model did not report entries 0 and 32 with magnitude 0");
    configure(cfg, 1);
    queue_window(GAP_NONE);
    wait_drain();
    check_status_registers();

    // pen limit 0
    cfg = base_config(0, 32'd1);
    configure(cfg, 1);
    queue_window(GAP_NONE);
    wait_drain();
    check_status_registers();
    read_cube_pair(peak_entry[0]);

    // enable 0
    cfg = base_config(2, 32'd1);
    cfg.enable = 0;
    configure(cfg, 1);
    queue_window(GAP_NONE);
    wait_drain();
    check_status_registers();

    // a frequency with bin 0 holds the strongest entry but is left out
    cfg = base_config(7, 32'd4_000_000);
    cfg.bin[4] = 0;
    scene_clear();
    /*verilator unroll_disable*/ for (int e = 8; e < 14; e++)
      add_coded_level(e, cfg.code[5], 9000);
    add_pen(24, cfg.bin[2], cfg.code[1], 4000.0, 0.2);
    add_noise(5);
    void'(dry_run(cfg));
    /*verilator unroll_disable*/ for (int p = 0; p < survey_pens; p++)
      if (peak_entry[p] / 256 == 4)
        fail("bin 0 scene: the model reported the frequency with bin 0");
    if (survey_pens < 1)
      fail("bin 0 scene: the model found no pen");
    note($sformatf("bin 0 scene: %0d pens in the model, first at entry %0d", survey_pens, peak_entry[0]));
    if (magnitude(pass_i[0][entry_index(4, 5, 10)], pass_q[0][entry_index(4, 5, 10)]) <= peak_value[0])
      fail("bin 0 scene does not put the strongest entry at the frequency with bin 0");
    configure(cfg, 1);
    queue_window(GAP_NONE);
    wait_drain();
    check_status_registers();
    check_config_registers();
    read_reg(16'h0005, data);
    read_reg(16'h2000, data);
    write_reg(ADDR_ID, 32'h0);
    write_reg(16'h0044, 32'hFFFF_FFFF);
    write_reg(ADDR_COMMIT, 0);
    check_reg(ADDR_ID);
    check_reg(ADDR_COMMIT);
    if (summaries_moved != 6)
      fail($sformatf("limits: %0d summaries, expected 6", summaries_moved));
  endtask

  function automatic realtime watchdog_ns(string name);
    if (name == "workload")
      return 2.0e6;
    return 4.0e6;
  endfunction

  function automatic realtime watchdog_total_ns();
    realtime total;
    total = 0;
    foreach (test_names[k])
      total += watchdog_ns(test_names[k]);
    return total;
  endfunction

  // +test takes a list such as framing,error_count, run in order after one power-up
  function automatic void split_test_names(string text);
    int from;
    from = 0;
    /*verilator unroll_disable*/ for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == ",") begin
        test_names.push_back(text.substr(from, k - 1));
        from = k + 1;
      end
    end
  endfunction

  task automatic finish_run();
    wait_drain();
    if (rpt_valid === 1'b1)
      fail($sformatf("a report beat is offered after the run: %s", describe(rpt_data, rpt_first, rpt_last)));
    note($sformatf("%0d report beats, %0d pen reports, %0d summaries, %0d reset summaries, %0d windows complete, %0d beats dropped, %0d core resets, %0d register resets",
                   beats_moved, headers_moved, summaries_moved, reset_summaries, windows_complete, beats_dropped, core_resets, reg_resets));
    if (late_acks > 0)
      note($sformatf("%0d acknowledges came later than four clk_reg cycles", late_acks));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    string period_text;
    void'($value$plusargs("test=%s", test_name));
    split_test_names(test_name);
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", period_text))
      core_period = period_text.atoreal();
    beat_spacing = int'(DECIMATOR_BEAT_NS * 100.0 / core_period);
    seed_rng(seed);
    note($sformatf("seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns, full-rate beats %0.2f cycles apart", seed, core_period, REG_PERIOD, beat_spacing / 100.0));
    if (self_check(0) != 0)
      fail("model tables disagree with the specification");
    fork
      forever begin
        #(core_period / 2.0);
        core_phase = !core_phase;
        clk_core = core_phase && core_clock_on;
      end
      begin
        #(REG_PHASE);
        forever begin
          #(reg_period / 2.0);
          reg_phase = !reg_phase;
          clk_reg = reg_phase && reg_clock_on;
        end
      end
      begin
        #(watchdog_total_ns());
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL %s: watchdog", test_name);
        $error("watchdog");
        $finish;
      end
    join_none
    power_up();
    foreach (test_names[k]) begin
      test_name = test_names[k];
      case (test_name)
        "workload": run_workload();
        "cancel": run_cancel();
        "sweep_reset": run_sweep_reset();
        "gain_64": run_gain_64();
        "stalls": run_stalls();
        "framing": run_framing();
        "core_reset": run_core_reset();
        "reg_reset": run_reg_reset();
        "resets": run_resets();
        "reset_edges": run_reset_edges();
        "test_mode": run_test_mode();
        "tie": run_tie();
        "commit": run_commit();
        "commit_write": run_commit_write();
        "cut_write": run_cut_write();
        "cube_read": run_cube_read();
        "pair_capture": run_pair_capture();
        "report_reset": run_report_reset();
        "limits": run_limits();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_run();
  end

endmodule
