module pass_miter (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 scan_en,
    input logic                 window_end,
    input logic [2:0]           pen_limit,
    input logic [31:0]          threshold,
    input logic                 peak_done,
    input logic                 peak_found,
    input logic [32:0]          peak_magnitude,
    input logic [10:0]          peak_index,
    input logic                 cancel_done,
    input logic                 framing_error,
    input logic                 command_ready,
    input logic                 report_fetching,
    input logic                 summary_moved,
    input logic [7:0][6:0]      frequency_bins,
    input logic [7:0][15:0]     codes,
    input logic [3:0][63:0]     fb_data,
    input logic [31:0]          chip_i,
    input logic [31:0]          chip_q
);

    localparam int LANES = 6;

    typedef struct packed {
        logic                   active;
        logic                   fb_read;
        logic [8:0]             fb_address;
        logic                   lane_valid;
        logic [LANES-1:0][15:0] lane_sample;
        logic [LANES-1:0][7:0]  lane_phase;
        logic [LANES-1:0]       low_mask;
        logic [LANES-1:0]       high_mask;
        logic                   chip_complete;
        logic                   sweep_end;
        logic                   bank;
        logic [2:0]             frequency;
        logic [3:0]             chip;
    } outputs_t;

    outputs_t original;
    outputs_t mutant;

    // sequencer
    logic       start_pass;
    logic [8:0] sweeps_despread;

    survey_ctrl u_ctrl (
        .clk, .rst_n, .window_end, .pen_limit, .threshold, .sweeps_despread, .peak_done,
        .peak_found, .peak_magnitude, .peak_index, .cancel_done, .framing_error, .command_ready,
        .report_fetching, .summary_moved, .start_pass,
        .start_peak (), .start_cancel (), .excluded (), .excluded_valid (), .command_valid (),
        .command_summary (), .command_frame (), .command_slot (), .command_frequency (),
        .command_code (), .command_electrode (), .command_magnitude (), .command_pens (),
        .command_framing (), .frame (), .last_pens (), .cube_valid ()
    );

    // Both aligners read the same despreader count. The pass behind them is driven by the
    // original, which the mutant follows until its outputs first differ.
    logic mix_active;
    logic original_clock;
    logic mutant_clock;

`define SIDE(side) \
    clock_gate u_``side``_gate ( \
        .clk, .enable (side.active || mix_active), .scan_en, .gclk (side``_clock) \
    ); \
    sample_align_``side #(.LANES (LANES)) u_``side ( \
        .clk (side``_clock), .rst_n, .start (start_pass), .frequency_bins, .sweeps_despread, \
        .fb_data, .active (side.active), .fb_read (side.fb_read), .fb_address (side.fb_address), \
        .lane_valid (side.lane_valid), .lane_sample (side.lane_sample), \
        .lane_phase (side.lane_phase), .low_mask (side.low_mask), .high_mask (side.high_mask), \
        .chip_complete (side.chip_complete), .sweep_end (side.sweep_end), .bank (side.bank), \
        .frequency (side.frequency), .chip (side.chip) \
    );

    `SIDE(original)
    `SIDE(mutant)

    // mixer, integrator and despreader behind their clock gates
    logic                          product_valid;
    logic signed [LANES-1:0][23:0] product_i;
    logic signed [LANES-1:0][23:0] product_q;
    logic [LANES-1:0]              product_low;
    logic [LANES-1:0]              product_high;
    logic                          product_complete;
    logic                          product_sweep_end;
    logic                          product_bank;
    logic [2:0]                    product_frequency;
    logic [3:0]                    product_chip;

    mixer_array #(.LANES (LANES)) u_mix (
        .clk (original_clock), .rst_n, .lane_valid (original.lane_valid),
        .lane_sample (original.lane_sample), .lane_phase (original.lane_phase),
        .low_mask (original.low_mask), .high_mask (original.high_mask),
        .chip_complete (original.chip_complete), .sweep_end (original.sweep_end),
        .bank (original.bank), .frequency (original.frequency), .chip (original.chip),
        .active (mix_active), .product_valid, .product_i, .product_q, .product_low, .product_high,
        .product_complete, .product_sweep_end, .product_bank, .product_frequency, .product_chip
    );

    logic integrator_active;
    logic integrator_clock;
    logic sweep_done;

    clock_gate u_integrator_gate (
        .clk, .enable (integrator_active), .scan_en, .gclk (integrator_clock)
    );

    chip_integrator #(.LANES (LANES)) u_integrator (
        .clk (integrator_clock), .rst_n, .product_valid, .product_i, .product_q, .product_low,
        .product_high, .product_complete, .product_sweep_end, .product_bank, .product_frequency,
        .product_chip, .active (integrator_active), .chip_write (), .chip_address (), .chip_i (),
        .chip_q (), .sweep_done
    );

    logic despread_active;
    logic despread_clock;

    clock_gate u_despread_gate (
        .clk, .enable (despread_active), .scan_en, .gclk (despread_clock)
    );

    despreader u_despread (
        .clk (despread_clock), .rst_n, .start (start_pass), .sweep_done, .codes,
        .active (despread_active), .chip_read (), .chip_address (), .chip_i, .chip_q,
        .cube_write (), .cube_bank (), .cube_address (), .cube_data (), .sweeps_despread
    );

    // outputs and every register of the aligners
`define SAME(name) same_``name: assert (u_original.name == u_mutant.name);

    always_comb begin
        outputs: assert (original == mutant);
        `SAME(state)
        `SAME(cycle)
        `SAME(position)
        `SAME(sweep)
        `SAME(request_sweep)
        `SAME(request_block)
        `SAME(requests_done)
        `SAME(halted)
        `SAME(issued_1)
        `SAME(issued_2)
        `SAME(rotation_1)
        `SAME(rotation_2)
        `SAME(data_rotation)
        `SAME(current)
        `SAME(phase_step)
        `SAME(lane_phase)
    end

    // The mutant changes only the step into the wait state, which the original takes only
    // when it has halted.
    always_comb begin
        never_halted: assert (!u_original.halted);
    end

    // Aligner requests. A sweep takes 43 cycles, and the first block of a sweep is requested
    // in cycle 36 or 37 of the sweep before it. The table gives the block for each cycle,
    // cycle 42 first.
    localparam logic [42:0][3:0] BLOCKS = {
        4'd2, 4'd2, 4'd1, 4'd1, 4'd1, 4'd0, 4'd0, 4'd15, 4'd15, 4'd15, 4'd14, 4'd14, 4'd14,
        4'd13, 4'd13, 4'd12, 4'd12, 4'd12, 4'd11, 4'd11, 4'd11, 4'd10, 4'd10, 4'd9, 4'd9, 4'd9,
        4'd8, 4'd8, 4'd8, 4'd7, 4'd7, 4'd6, 4'd6, 4'd6, 4'd5, 4'd5, 4'd5, 4'd4, 4'd4, 4'd3,
        4'd3, 4'd3, 4'd2
    };

    logic [2:0] state;
    logic [7:0] sweep;
    logic [5:0] cycle;
    logic       run;
    logic       lead;
    logic       in_pass;

    assign state   = u_original.state;
    assign sweep   = u_original.sweep;
    assign cycle   = u_original.cycle;
    assign run     = state == 3'd5;
    assign lead    = state inside {3'd1, 3'd2, 3'd3, 3'd4};
    assign in_pass = u_ctrl.state == 3'd2;

    always_comb begin
        known_state: assert (state <= 3'd5);
        pass_only: assert (state == 3'd0 || in_pass);
        lead_sweep: assert (!lead || (sweep == 8'd0 && u_original.request_sweep == 8'd0
                                      && !u_original.requests_done));
        lead_block: assert (!lead || u_original.request_block == (state == 3'd1 ? 4'd0
                                                                 : state == 3'd2 ? 4'd1 : 4'd2));
        run_cycle: assert (!run || (cycle <= 6'd42 && u_original.position == 8'(cycle) * 8'd6));
        run_sweep: assert (!run || u_original.request_sweep == sweep + 8'(cycle >= 6'd36));
        run_done: assert (!run || u_original.requests_done
                                  == (sweep == 8'd255 && cycle >= 6'd36));
        run_block: assert (!run || u_original.request_block
                                   == (u_original.requests_done ? 4'd0 : BLOCKS[cycle]));
        drain_sweep: assert (!(in_pass && state == 3'd0) || sweep == 8'd255);
    end

    // The end of a sweep travels as a mark through the mixer and integrator into the
    // despreader, which has written the sweep to the cube 33 cycles after the aligner
    // finished it. The aligner is then 33 cycles into the next sweep, or idle after the last.
    logic       mark_sample;
    logic       mark_product;
    logic       mark_group;
    logic       mark_total;
    logic       sweep_mark;
    logic       draining;
    logic       pending;
    logic [5:0] drain_cycle;
    logic [5:0] age;
    logic [8:0] base;

    assign mark_sample  = u_mix.sample_valid && u_mix.sample_sweep_end && u_mix.sample_complete;
    assign mark_product = u_mix.product_valid && u_mix.product_sweep_end
                       && u_mix.product_complete;
    assign mark_group   = u_integrator.group_valid && u_integrator.group_sweep_end
                       && u_integrator.group_complete;
    assign mark_total   = u_integrator.total_valid && u_integrator.total_sweep_end
                       && u_integrator.total_complete;
    assign sweep_mark   = u_integrator.sweep_done;

    assign draining    = in_pass && state == 3'd0;
    assign drain_cycle = mark_sample ? 6'd0 : mark_product ? 6'd1 : mark_group ? 6'd2
                       : mark_total ? 6'd3 : sweep_mark ? 6'd4
                       : u_despread.sweeps_written != u_despread.sweeps_started ? 6'd5
                       : u_despread.holdoff != 5'd0 ? 6'd29 - 6'(u_despread.holdoff)
                       : u_despread.writing ? 6'd25 + 6'(u_despread.write_code) : 6'd33;
    assign pending     = draining || (run && sweep != 8'd0);
    assign age         = draining ? drain_cycle : cycle;
    assign base        = draining ? 9'd255 : 9'(sweep) - 9'd1;

    always_comb begin
        if (pending) begin
            sample_mark: assert (mark_sample == (age == 6'd0));
            product_mark: assert (mark_product == (age == 6'd1));
            group_mark: assert (mark_group == (age == 6'd2));
            total_mark: assert (mark_total == (age == 6'd3));
            done_mark: assert (sweep_mark == (age == 6'd4));
            written: assert (u_despread.sweeps_written == base + 9'(age >= 6'd5));
            started: assert (u_despread.sweeps_started == base + 9'(age >= 6'd6));
            despread: assert (u_despread.sweeps_despread == base + 9'(age >= 6'd33));
            holdoff: assert (u_despread.holdoff
                             == (age >= 6'd6 && age <= 6'd29 ? 5'(6'd29 - age) : 5'd0));
            reading: assert (u_despread.reading == (age >= 6'd6 && age <= 6'd21));
            read_chip: assert (u_despread.read_chip
                               == (u_despread.reading ? 4'(age - 6'd6) : 4'd0));
            tag_0: assert (u_despread.tag_valid[0] == (age >= 6'd7 && age <= 6'd22));
            tag_1: assert (u_despread.tag_valid[1] == (age >= 6'd8 && age <= 6'd23));
            tag_2: assert (u_despread.tag_valid[2] == (age >= 6'd9 && age <= 6'd24));
            chip_0: assert (!u_despread.tag_valid[0] || u_despread.tag_chip[0] == 4'(age - 6'd7));
            chip_1: assert (!u_despread.tag_valid[1] || u_despread.tag_chip[1] == 4'(age - 6'd8));
            chip_2: assert (!u_despread.tag_valid[2] || u_despread.tag_chip[2] == 4'(age - 6'd9));
            writing: assert (u_despread.writing == (age >= 6'd25 && age <= 6'd32));
            write_code: assert (u_despread.write_code
                                == (u_despread.writing ? 3'(age - 6'd25) : 3'd0));
        end else begin
            no_marks: assert (!mark_sample && !mark_product && !mark_group && !mark_total
                              && !sweep_mark);
            quiet: assert (u_despread.holdoff == 5'd0 && !u_despread.reading
                           && u_despread.read_chip == 4'd0 && u_despread.tag_valid == 3'd0
                           && !u_despread.writing && u_despread.write_code == 3'd0);
            counts: assert (u_despread.sweeps_written == u_despread.sweeps_started
                            && u_despread.sweeps_started == u_despread.sweeps_despread
                            && (!in_pass || u_despread.sweeps_written == 9'd0));
        end
    end

endmodule
