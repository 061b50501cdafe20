module summary_miter (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 scan_en,
    input logic                 window_end,
    input logic [2:0]           pen_limit,
    input logic [31:0]          threshold,
    input logic [8:0]           sweeps_despread,
    input logic                 peak_done,
    input logic                 peak_found,
    input logic [32:0]          peak_magnitude,
    input logic [10:0]          peak_index,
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
        logic [1:0]      command_slot;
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

    outputs_t original;
    outputs_t mutant;
    logic     original_clock;
    logic     mutant_clock;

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
        .command_frame (side.command_frame), .command_slot (side.command_slot), \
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
        .command_slot (side.command_slot), .command_frequency (side.command_frequency), \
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

    // outputs and every register
`define SAME(unit, name) same_``unit``_``name: assert (u_original_``unit.name == u_mutant_``unit.name);

    always_comb begin
        outputs: assert (original == mutant);
        `SAME(ctrl, state)
        `SAME(ctrl, limit)
        `SAME(ctrl, pass)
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

    // A window summary is queued as the sequencer enters SUMMARY_SENT, and it is the only
    // beat with the summary mark until it moves.
    logic sent;
    logic at_port;

    assign sent    = u_original_ctrl.state == 3'd7;
    assign at_port = u_original_report.rpt_valid && u_original_report.out_summary;

    always_comb begin
        queue_count: assert (u_original_report.count != 2'd3);
        queue_size: assert (4'(u_original_report.count) + 4'(u_original_report.rpt_valid)
                            + 4'(u_original_report.tag_valid[0]) + 4'(u_original_report.tag_valid[1])
                            + 4'(u_original_report.tag_valid[2]) <= 4'd3);
        reset_beat: assert (u_original_report.reset_sent || (u_original_report.count == 2'd0
                            && !u_original_report.rpt_valid && u_original_report.tag_valid == 3'd0
                            && !u_original_report.fetching));
        port_summary: assert (!at_port || sent);
        head_summary: assert (!(u_original_report.count != 2'd0 && u_original_report.queue[0].summary)
                              || (sent && !at_port));
        tail_summary: assert (!(u_original_report.count == 2'd2 && u_original_report.queue[1].summary)
                              || (sent && !at_port && !u_original_report.queue[0].summary));
    end

endmodule
