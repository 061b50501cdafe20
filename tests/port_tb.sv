`timescale 1ns/1ps

module port_tb;

  localparam realtime REG_PERIOD = 20.83;
  localparam realtime RESET_TIME = 100.0;
  localparam int BEATS = 2048;
  localparam real DECIMATOR_BEAT_NS = 4.0e9 / (32.0 * 480.0e3);
  localparam int PENS = 4;
  localparam int SEARCH_LIMIT = 55000;
  localparam int ACK_TIMEOUT = 2000;
  localparam logic [31:0] THRESHOLD = 32'd2_000_000;

  logic        clk_core = 0;
  logic        rst_core_n = 0;
  logic        smp_valid = 0;
  wire         smp_ready;
  logic [63:0] smp_data = '0;
  logic        smp_last = 0;
  wire         rpt_valid;
  logic        rpt_ready = 1;
  wire  [63:0] rpt_data;
  wire         rpt_first;
  wire         rpt_last;
  logic        clk_reg = 0;
  logic        rst_reg_n = 0;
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

  // clk_core period from +period_ns, each kit's own; beats follow at the decimator's rate, in
  // hundredths of a cycle (30 cycles at 8.68 ns, 20 at the reference's 13.02 ns)
  function automatic realtime period_argument();
    string text;
    if ($value$plusargs("period_ns=%s", text))
      return text.atoreal();
    return 8.68;
  endfunction

  realtime core_period = period_argument();
  int beat_spacing = int'(DECIMATOR_BEAT_NS * 100.0 / core_period);

  function automatic int beat_cycles(int k);
    return ((k + 1) * beat_spacing) / 100 - (k * beat_spacing) / 100;
  endfunction

  always #(core_period / 2) clk_core = !clk_core;

  initial begin
    #3.2;
    forever #(REG_PERIOD / 2) clk_reg = !clk_reg;
  end

  // scene: four coded pens, strongest first
  int cos_table[256];
  int frequency_bins[8] = '{5, 12, 19, 26, 40, 47, 54, 3};
  int walsh_rows[8] = '{3, 5, 6, 9, 10, 12, 15, 7};
  logic [15:0] codes[8];
  int pen_freq[PENS] = '{1, 4, 6, 2};
  int pen_code[PENS] = '{2, 5, 0, 7};
  int pen_amplitude[PENS] = '{60, 50, 40, 30};
  int pen_electrode[PENS] = '{3, 12, 20, 28};
  int pen_phase[PENS] = '{16, 48, 80, 112};

  function automatic int round_away(real value);
    return value >= 0.0 ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
  endfunction

  function automatic int amplitude(int pen, int electrode);
    int distance = electrode > pen_electrode[pen] ? electrode - pen_electrode[pen]
                                                  : pen_electrode[pen] - electrode;
    return distance >= 8 ? 0 : pen_amplitude[pen] * (8 - distance) / 8;
  endfunction

  logic [31:0] noise_state = 32'hace1_2468;

  function automatic int noise();
    noise_state = {noise_state[30:0], noise_state[31] ^ noise_state[21] ^ noise_state[1] ^ noise_state[0]};
    return int'(noise_state[6:0]) - 64;
  endfunction

  function automatic logic [15:0] sample(int electrode, int n);
    int value = noise();
    for (int pen = 0; pen < PENS; pen++) begin
      int phase = (frequency_bins[pen_freq[pen]] * n + pen_phase[pen]) % 256;
      int term = amplitude(pen, electrode) * cos_table[phase];
      value += codes[pen_code[pen]][n / 16] ? -term : term;
    end
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return value[15:0];
  endfunction

  initial begin
    for (int p = 0; p < 256; p++) begin
      cos_table[p] = round_away(127.0 * $cos(2.0 * 3.141592653589793 * p / 256.0));
    end
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 16; k++) begin
        codes[c][k] = ^(walsh_rows[c] & k);
      end
    end
  end

  // register port
  int failures;

  task automatic fail(string message);
    failures++;
    $display("PORT FAIL %0.3f ns: %s", $realtime, message);
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = 1;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (waited >= ACK_TIMEOUT) fail($sformatf("no acknowledge for address %h", address));
    @(negedge clk_reg);
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
  endtask

  // report sink, always ready
  longint core_cycle;
  longint last_beat_cycle = -1;
  longint summary_cycle = -1;
  int report_beats;
  int summaries;
  int pens_seen;

  always @(posedge clk_core) begin
    core_cycle++;
    if (smp_valid && smp_ready === 1'b1 && smp_last) begin
      last_beat_cycle = core_cycle;
    end
    if (rpt_valid === 1'b1) begin
      $display("REPORT %0d %b %b %h", report_beats, rpt_first, rpt_last, rpt_data);
      report_beats++;
      if (rpt_first && rpt_last) begin
        summaries++;
        if (summaries == 2) summary_cycle = core_cycle;
      end else if (rpt_first && summaries == 1) begin
        if (pens_seen < PENS && (rpt_data[45:43] != pen_freq[pens_seen] || rpt_data[42:40] != pen_code[pens_seen])) begin
          fail($sformatf("pen %0d at frequency %0d code %0d, planted at %0d and %0d", pens_seen,
                         rpt_data[45:43], rpt_data[42:40], pen_freq[pens_seen], pen_code[pens_seen]));
        end
        pens_seen++;
      end
    end else if ($isunknown(rpt_valid)) begin
      fail("rpt_valid is unknown");
    end
  end

  // sample sender, one beat every beat_cycles(k) cycles
  int stalls;

  task automatic send(logic [63:0] data, bit last);
    @(negedge clk_core);
    smp_valid = 1;
    smp_data = data;
    smp_last = last;
    @(posedge clk_core);
    while (smp_ready !== 1'b1) begin
      stalls++;
      @(posedge clk_core);
    end
    #1;
    smp_valid = 0;
    smp_last = 0;
  endtask

  initial begin
    logic [63:0] beat;
    longint search_cycles;

    #(RESET_TIME);
    @(negedge clk_reg);
    rst_core_n = 1;
    rst_reg_n = 1;

    for (int f = 0; f < 8; f++) write(16'h0010 + f, frequency_bins[f]);
    for (int c = 0; c < 8; c++) write(16'h0018 + c, codes[c]);
    write(16'h0020, THRESHOLD);
    write(16'h0021, PENS);
    write(16'h0022, 1);
    write(16'h0023, 1);

    // ends the drop that follows the reset
    send('0, 1);
    repeat (beat_cycles(0) - 1) @(posedge clk_core);

    stalls = 0;
    $display("PORT clk_core %0.3f ns, beats %0.2f cycles apart", core_period, beat_spacing / 100.0);
    for (int k = 0; k < BEATS; k++) begin
      for (int j = 0; j < 4; j++) beat[16 * j +: 16] = sample(4 * (k % 8) + j, k / 8);
      send(beat, k == BEATS - 1);
      if (k != BEATS - 1) repeat (beat_cycles(k + 1) - 1) @(posedge clk_core);
    end

    while (summaries < 2 && core_cycle - last_beat_cycle <= SEARCH_LIMIT + 1000) @(posedge clk_core);
    repeat (2) @(posedge clk_core);

    search_cycles = summary_cycle - last_beat_cycle;
    if (summaries < 2) begin
      fail($sformatf("no summary within %0d cycles of the last beat", SEARCH_LIMIT + 1000));
    end else begin
      $display("PORT search_cycles %0d", search_cycles);
      if (search_cycles > SEARCH_LIMIT) fail($sformatf("search took %0d cycles", search_cycles));
    end
    if (pens_seen != PENS) fail($sformatf("%0d pens reported", pens_seen));
    if (stalls != 0) fail($sformatf("the window stalled for %0d cycles", stalls));

    if (failures != 0) begin
      $error("PORT FAIL: %0d failures", failures);
    end else begin
      $display("PORT PASS: %0d report beats, %0d pens, search %0d cycles", report_beats, pens_seen, search_cycles);
    end
    $finish;
  end

  initial begin
    #((BEATS * (beat_spacing / 100 + 1) + SEARCH_LIMIT + 20000) * core_period);
    $error("PORT FAIL: watchdog");
    $finish;
  end

endmodule
