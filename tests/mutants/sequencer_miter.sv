module sequencer_miter (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 scan_en,
    input logic                 window_end,
    input logic [2:0]           pen_limit,
    input logic [31:0]          threshold,
    input logic [8:0]           sweeps_despread,
    input logic [7:0][6:0]      frequency_bins,
    input logic                 cancel_done,
    input logic                 framing_error,
    input logic                 cube_grant,
    input logic [3:0][63:0]     cube_data,
    input logic                 rpt_ready
);

    typedef struct packed {
        logic            start_pass;
        logic            start_peak;
        logic            start_cancel;
        logic [2:0][5:0] excluded;
        logic [2:0]      excluded_valid;
        logic [15:0]     frame;
        logic [2:0]      last_pens;
        logic            cube_valid;
        logic            command_valid;
        logic            command_summary;
        logic [15:0]     command_frame;
        logic [2:0]      command_frequency;
        logic [2:0]      command_code;
        logic [4:0]      command_electrode;
        logic [32:0]     command_magnitude;
        logic [2:0]      command_pens;
        logic            command_framing;
        logic            command_ready;
        logic            active;
        logic            cube_read;
        logic [1:0]      cube_bank;
        logic [8:0]      cube_address;
        logic            rpt_valid;
        logic [63:0]     rpt_data;
        logic            rpt_first;
        logic            rpt_last;
        logic            fetching;
        logic            summary_moved;
    } outputs_t;

    outputs_t    original;
    outputs_t    mutant;
    logic [1:0]  original_slot;
    logic [1:0]  mutant_slot;
    logic        original_clock;
    logic        mutant_clock;

    // peak search behind its clock gate, started by the original sequencer
    logic        peak_active;
    logic        peak_clock;
    logic        peak_read;
    logic [8:0]  peak_address;
    logic        peak_done;
    logic        peak_found;
    logic [32:0] peak_magnitude;
    logic [10:0] peak_index;

    clock_gate u_peak_gate (
        .clk, .enable (peak_active), .scan_en, .gclk (peak_clock)
    );

    peak_search u_peak (
        .clk (peak_clock), .rst_n, .start (original.start_peak), .frequency_bins,
        .excluded (original.excluded), .excluded_valid (original.excluded_valid),
        .active (peak_active), .cube_read (peak_read), .cube_address (peak_address), .cube_data,
        .done (peak_done), .found (peak_found), .peak_magnitude, .peak_index
    );

    // sequencer and report output of each copy, the report behind its clock gate
`define SIDE(side) \
    survey_ctrl_``side u_``side``_ctrl ( \
        .clk, .rst_n, .window_end, .pen_limit, .threshold, .sweeps_despread, .peak_done, \
        .peak_found, .peak_magnitude, .peak_index, .cancel_done, .framing_error, \
        .command_ready (side.command_ready), .report_fetching (side.fetching), \
        .summary_moved (side.summary_moved), .start_pass (side.start_pass), \
        .start_peak (side.start_peak), .start_cancel (side.start_cancel), \
        .excluded (side.excluded), .excluded_valid (side.excluded_valid), \
        .command_valid (side.command_valid), .command_summary (side.command_summary), \
        .command_frame (side.command_frame), .command_slot (side``_slot), \
        .command_frequency (side.command_frequency), .command_code (side.command_code), \
        .command_electrode (side.command_electrode), .command_magnitude (side.command_magnitude), \
        .command_pens (side.command_pens), .command_framing (side.command_framing), \
        .frame (side.frame), .last_pens (side.last_pens), .cube_valid (side.cube_valid) \
    ); \
    clock_gate u_``side``_gate ( \
        .clk, .enable (side.active), .scan_en, .gclk (side``_clock) \
    ); \
    report_tx u_``side``_report ( \
        .clk (side``_clock), .rst_n, .command_valid (side.command_valid), \
        .command_summary (side.command_summary), .command_frame (side.command_frame), \
        .command_slot (side``_slot), .command_frequency (side.command_frequency), \
        .command_code (side.command_code), .command_electrode (side.command_electrode), \
        .command_magnitude (side.command_magnitude), .command_pens (side.command_pens), \
        .command_framing (side.command_framing), .command_ready (side.command_ready), \
        .active (side.active), .cube_read (side.cube_read), .cube_bank (side.cube_bank), \
        .cube_address (side.cube_address), .cube_grant, .cube_data, \
        .rpt_valid (side.rpt_valid), .rpt_data (side.rpt_data), .rpt_first (side.rpt_first), \
        .rpt_last (side.rpt_last), .rpt_ready, .fetching (side.fetching), \
        .summary_moved (side.summary_moved) \
    );

    `SIDE(original)
    `SIDE(mutant)

    // outputs and every register but the pass number
`define SAME(unit, name) same_``unit``_``name: assert (u_original_``unit.name == u_mutant_``unit.name);

    logic idle;

    assign idle = u_original_ctrl.state == 3'd0;

    always_comb begin
        // the pass number reaches the report output only with a pen command, never offered in IDLE
        outputs: assert (original == mutant && (idle || original_slot == mutant_slot));
        `SAME(ctrl, state)
        `SAME(ctrl, limit)
        `SAME(ctrl, pens)
        `SAME(ctrl, cancel_finished)
        `SAME(ctrl, pen_pending)
        `SAME(ctrl, pen_index)
        `SAME(ctrl, pen_magnitude)
        `SAME(ctrl, framing_flag)
        `SAME(report, reset_sent)
        `SAME(report, fetch_electrode)
        `SAME(report, tag_valid)
        `SAME(report, pen_frequency)
        `SAME(report, pen_code)
        `SAME(report, tag_bank)
        `SAME(report, tag_last)
        `SAME(report, count)
        `SAME(report, queue)
        `SAME(report, out_summary)
    end

    // The pass number leaves IDLE only as 0, and a pen command is offered only in CANCEL
    // and SUMMARY. The peak search runs only in PEAK, and its done pulse ends that state.
    logic       peaking;
    logic [2:0] tags;
    logic [8:0] address;

    assign peaking = u_original_ctrl.state == 3'd4;
    assign tags    = u_peak.tag_valid;
    assign address = u_peak.address;

    always_comb begin
        pen_state: assert (!u_original_ctrl.pen_pending || u_original_ctrl.state inside {3'd5, 3'd6});
        peak_state: assert (peaking || (!u_peak.reading && tags == 3'd0 && u_peak.finish == 4'd0));
        finish_alone: assert (u_peak.finish == 4'd0 || (!u_peak.reading && tags == 3'd0
                              && u_peak.finish inside {4'b0001, 4'b0010, 4'b0100, 4'b1000}));
        tags_reading: assert (!u_peak.reading || tags == (address == 9'd0 ? 3'b000
                              : address == 9'd1 ? 3'b001 : address == 9'd2 ? 3'b011 : 3'b111));
        tags_drain: assert (u_peak.reading || tags inside {3'b000, 3'b100, 3'b110, 3'b111});
    end

endmodule
