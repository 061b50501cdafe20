`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CORE_PERIOD = 8.68;
  localparam realtime REG_PERIOD = 20.83;
  localparam realtime RESET_TIME = 100.0;
  localparam int RUN_CYCLES = 1500;
  localparam int ACK_TIMEOUT = 2000;

  logic        clk_core = 0;
  logic        rst_core_n = 0;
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

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #3.2;
    forever #(REG_PERIOD / 2) clk_reg = !clk_reg;
  end

  // checks
  bit checking;
  int core_checks;
  int reg_checks;
  int unknowns;
  longint core_cycle;
  int beats_taken;
  int beats_moved;
  int accesses;

  function automatic void report_unknown(string name, logic [7:0] value);
    unknowns++;
    if (unknowns <= 10) begin
      $display("XPROP FAIL %0.3f ns: %s is %b", $realtime, name, value);
    end
  endfunction

  // Outputs are sampled mid-cycle, after the zero-delay netlist has settled.
  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(smp_ready)) report_unknown("smp_ready", {7'd0, smp_ready});
      if ($isunknown(rpt_valid)) report_unknown("rpt_valid", {7'd0, rpt_valid});
      if ($isunknown(rpt_first)) report_unknown("rpt_first", {7'd0, rpt_first});
      if ($isunknown(rpt_last)) report_unknown("rpt_last", {7'd0, rpt_last});
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      reg_checks++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", {7'd0, reg_ack});
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
    end
  end

  // report sink, ready three cycles in four
  always @(posedge clk_core) begin
    core_cycle++;
    if (rpt_valid === 1'b1 && rpt_ready) begin
      beats_moved++;
    end
    rpt_ready <= #1 (core_cycle % 4 != 3);
  end

  // sample sender
  logic [31:0] lfsr = 32'h1234_5678;

  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task automatic send_beats(int count, bit last_at_end, int gap);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk_core);
      lfsr = step(lfsr);
      smp_valid = 1;
      smp_data = {lfsr, step(lfsr)};
      smp_last = last_at_end && beat == count - 1;
      do @(posedge clk_core); while (smp_ready !== 1'b1);
      beats_taken++;
      #1;
      smp_valid = 0;
      smp_last = 0;
      repeat (gap) @(posedge clk_core);
    end
  endtask

  // register port
  task automatic access(bit write, logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (waited >= ACK_TIMEOUT) begin
      $display("XPROP FAIL %0.3f ns: no acknowledge for address %h", $realtime, address);
      unknowns++;
    end
    @(negedge clk_reg);
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    accesses++;
  endtask

  task automatic configure();
    access(0, 16'h0000, 0);
    for (int f = 0; f < 8; f++) access(1, 16'h0010 + f, 7 + 13 * f);
    for (int c = 0; c < 8; c++) access(1, 16'h0018 + c, 16'h9a3c ^ (c * 16'h1111));
    access(1, 16'h0020, 32'h0001_0000);
    access(1, 16'h0021, 2);
    access(1, 16'h0022, 1);
    access(1, 16'h0023, 1);
    access(0, 16'h0001, 0);
    access(0, 16'h1000, 0);
    access(0, 16'h1001, 0);
    access(0, 16'h0777, 0);
  endtask

  task automatic reset_core();
    @(negedge clk_reg);
    rst_core_n = 0;
    #(RESET_TIME);
    @(negedge clk_core);
    rst_core_n = 1;
  endtask

  initial begin
    #(RESET_TIME);
    checking = 1;
    @(negedge clk_reg);
    rst_core_n = 1;
    rst_reg_n = 1;

    fork
      configure();
      begin
        send_beats(6, 1, 0);
        send_beats(200, 0, 0);
        send_beats(40, 1, 2);
        send_beats(120, 0, 1);
      end
    join

    reset_core();
    fork
      configure();
      send_beats(300, 1, 0);
    join

    while (core_cycle < RUN_CYCLES) @(posedge clk_core);
    repeat (4) @(posedge clk_reg);

    if (core_checks == 0 || reg_checks == 0 || beats_taken == 0 || beats_moved == 0) begin
      $display("XPROP FAIL: no traffic (%0d core checks, %0d register checks, %0d beats in, %0d out)",
               core_checks, reg_checks, beats_taken, beats_moved);
      unknowns++;
    end
    if (unknowns != 0) begin
      $display("XPROP FAIL: %0d unknown control outputs", unknowns);
      $error("unknown control outputs");
    end else begin
      $display("XPROP PASS: %0d core cycles, %0d register cycles, %0d beats in, %0d beats out, %0d accesses",
               core_checks, reg_checks, beats_taken, beats_moved, accesses);
    end
    $finish;
  end

  initial begin
    #(RUN_CYCLES * CORE_PERIOD * 20);
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
