`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int MARGIN = 64;

  logic        shift_clock = 0;
  logic        rst_core_n = 1;
  logic        rst_reg_n = 1;
  logic        scan_en = 1;
  logic        test_mode = 1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         smp_ready;
  wire         rpt_valid;
  wire  [63:0] rpt_data;
  wire         rpt_first;
  wire         rpt_last;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // both clocks run at the shift clock
  grillet dut (
    .clk_core   (shift_clock),
    .rst_core_n (rst_core_n),
    .smp_valid  (1'b0),
    .smp_ready  (smp_ready),
    .smp_data   (64'd0),
    .smp_last   (1'b0),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (1'b0),
    .rpt_data   (rpt_data),
    .rpt_first  (rpt_first),
    .rpt_last   (rpt_last),
    .clk_reg    (shift_clock),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int lengths[CHAINS];
  bit inverted[CHAINS];
  bit pattern[CHAINS][$];
  int matched[CHAINS];
  int mismatched[CHAINS];
  int early[CHAINS];
  int longest;
  int failures;

  initial begin
    int value;
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] <= 0) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        failures++;
      end
      if ($value$plusargs($sformatf("inverted%0d=%%d", chain), value)) inverted[chain] = value != 0;
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    if (failures != 0) begin
      $error("SCAN FAIL: chain lengths missing");
      $finish;
    end

    // a different pseudo-random pattern on each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 * (chain + 1);
      for (int bit_index = 0; bit_index < longest + MARGIN; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain].push_back(state[0]);
      end
    end

    // Bit k goes in ahead of rising edge k + 1 and must appear after edge k + length.
    scan_in = '0;
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(SHIFT_PERIOD / 2) shift_clock = 1;
      #(SHIFT_PERIOD / 2) shift_clock = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int shifted = cycle + 1 - lengths[chain];
        if (shifted >= 0 && shifted < pattern[chain].size()) begin
          if (scan_out[chain] === (pattern[chain][shifted] ^ inverted[chain])) matched[chain]++;
          else mismatched[chain]++;
        end else if (shifted == -1 && !$isunknown(scan_out[chain])) begin
          // The flops start unknown, so a known bit one cycle early means a short chain.
          early[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatched[chain] != 0 || early[chain] != 0 || matched[chain] < MARGIN) begin
        $display("SCAN FAIL: chain %0d of %0d flops: %0d bits matched, %0d mismatched, %0d early",
                 chain, lengths[chain], matched[chain], mismatched[chain], early[chain]);
        failures++;
      end else begin
        $display("SCAN chain %0d: %0d flops, %0d bits out after exactly %0d cycles",
                 chain, lengths[chain], matched[chain], lengths[chain]);
      end
    end
    if (failures != 0) $error("SCAN FAIL: %0d chains", failures);
    else $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
