module cube_miter (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 scan_en,
    input logic [63:0]          macro_word,
    input logic                 despread_write,
    input logic [1:0]           despread_bank,
    input logic [8:0]           despread_address,
    input logic [63:0]          despread_data,
    input logic                 start_peak,
    input logic [7:0][6:0]      frequency_bins,
    input logic [2:0][5:0]      excluded,
    input logic [2:0]           excluded_valid,
    input logic                 start_cancel,
    input logic [5:0]           pen,
    input logic [7:0][15:0]     codes,
    input logic [3:0][63:0]     fb_data,
    input logic                 command_valid,
    input logic                 command_summary,
    input logic [15:0]          command_frame,
    input logic [1:0]           command_slot,
    input logic [2:0]           command_frequency,
    input logic [2:0]           command_code,
    input logic [4:0]           command_electrode,
    input logic [32:0]          command_magnitude,
    input logic [2:0]           command_pens,
    input logic                 command_framing,
    input logic                 rpt_ready,
    input logic                 request,
    input logic                 hold_write,
    input logic [15:0]          hold_address,
    input logic [31:0]          hold_data,
    input logic                 busy,
    input logic [15:0]          frame,
    input logic [2:0]           last_pens,
    input logic [15:0]          framing_errors,
    input logic                 cube_valid,
    input logic                 copy_start
);

    // cube and its four readers, each reader behind its clock gate
    logic             peak_read;
    logic [8:0]       peak_address;
    logic             cancel_read;
    logic [1:0]       cancel_bank;
    logic [8:0]       cancel_address;
    logic             report_read;
    logic [1:0]       report_bank;
    logic [8:0]       report_address;
    logic             report_grant;
    logic             host_read;
    logic [1:0]       host_bank;
    logic [8:0]       host_address;
    logic             host_grant;
    logic [3:0][63:0] cube_data;

    cube u_cube (
        .clk, .rst_n, .despread_write, .despread_bank, .despread_address, .despread_data,
        .peak_read, .peak_address, .cancel_read, .cancel_bank, .cancel_address, .report_read,
        .report_bank, .report_address, .report_grant, .host_read, .host_bank, .host_address,
        .host_grant, .read_data (cube_data)
    );

    logic peak_active;
    logic peak_clock;

    clock_gate u_peak_gate (.clk, .enable (peak_active), .scan_en, .gclk (peak_clock));

    peak_search u_peak (
        .clk (peak_clock), .rst_n, .start (start_peak), .frequency_bins, .excluded,
        .excluded_valid, .active (peak_active), .cube_read (peak_read),
        .cube_address (peak_address), .cube_data, .done (), .found (), .peak_magnitude (),
        .peak_index ()
    );

    logic cancel_active;
    logic cancel_clock;

    clock_gate u_cancel_gate (.clk, .enable (cancel_active), .scan_en, .gclk (cancel_clock));

    cancel_unit u_cancel (
        .clk (cancel_clock), .rst_n, .start (start_cancel), .pen, .frequency_bins, .codes,
        .active (cancel_active), .done (), .cube_read (cancel_read), .cube_bank (cancel_bank),
        .cube_address (cancel_address), .cube_data, .fb_read (), .fb_read_bank (),
        .fb_read_address (), .fb_write (), .fb_write_bank (), .fb_write_address (),
        .fb_write_data (), .fb_data
    );

    logic report_active;
    logic report_clock;

    clock_gate u_report_gate (.clk, .enable (report_active), .scan_en, .gclk (report_clock));

    report_tx u_report (
        .clk (report_clock), .rst_n, .command_valid, .command_summary, .command_frame,
        .command_slot, .command_frequency, .command_code, .command_electrode, .command_magnitude,
        .command_pens, .command_framing, .command_ready (), .active (report_active),
        .cube_read (report_read), .cube_bank (report_bank), .cube_address (report_address),
        .cube_grant (report_grant), .cube_data, .rpt_valid (), .rpt_data (), .rpt_first (),
        .rpt_last (), .rpt_ready, .fetching (), .summary_moved ()
    );

    logic config_active;
    logic config_clock;

    clock_gate u_config_gate (.clk, .enable (config_active), .scan_en, .gclk (config_clock));

    reg_file u_regs (
        .clk, .clk_config (config_clock), .rst_n, .request, .hold_write, .hold_address,
        .hold_data, .acknowledge (), .read_data (), .busy, .frame, .last_pens, .framing_errors,
        .cube_valid, .copy_start, .config_active, .active_bins (), .active_codes (),
        .active_threshold (), .active_pen_limit (), .active_enable (), .host_read, .host_bank,
        .host_address, .host_grant, .cube_data
    );

    // The mutated bank 3 beside the original one, on the same inputs. Its read data goes
    // nowhere, and the readers are driven by the original.
    logic [63:0] mutant_data;

    mem_1p_512x64_mutant u_mutant (
        .clk, .rst_n, .read (u_cube.bank[3].read), .write (u_cube.bank[3].despread_here),
        .address (u_cube.bank[3].address), .write_data (despread_data), .byte_mask (8'hff),
        .read_data (mutant_data)
    );

    // the same macro pins, but the read enable while the macro is disabled
`define BANK u_cube.bank[3].u_mem

    always_comb begin
        pins: assert (`BANK.enable_q == u_mutant.enable_q && `BANK.write_q == u_mutant.write_q
                      && (`BANK.read_q == u_mutant.read_q || !`BANK.enable_q)
                      && `BANK.address_q == u_mutant.address_q && `BANK.data_q == u_mutant.data_q
                      && `BANK.mask_q == u_mutant.mask_q);
        macro: assert (`BANK.macro_data == u_mutant.macro_data);
        read_flag: assert (!`BANK.read_q || u_mutant.read_q);
        pending_flag: assert (!`BANK.pending_q || u_mutant.pending_q);
    end

    // Each reader takes bank 3's data three cycles after its own read of bank 3, after the
    // read register has loaded it in both copies.
    logic       same_data;
    logic [2:0] peak_tags;
    logic [2:0] cancel_tags;
    logic [2:0] report_tags;
    logic [2:0] host_tags;
    logic       cancel_waits;
    logic       consumes;

    assign same_data = `BANK.read_data == mutant_data;

    assign peak_tags = u_peak.tag_valid;

    assign cancel_waits = u_cancel.amplitude_state == 3'd2;
    assign cancel_tags  = u_cancel.fetch_electrode[1:0] == 2'd3 ? u_cancel.fetch_tag : 3'd0;

    for (genvar k = 0; k < 3; k++) begin : report_stage
        assign report_tags[k] = u_report.tag_valid[k] && u_report.tag_bank[k] == 2'd3;
    end

    assign host_tags = u_regs.served_bank == 2'd3 ? {u_regs.served_q, u_regs.served} : 3'd0;

    assign consumes = peak_tags[2] || (cancel_waits && cancel_tags[2]) || report_tags[2]
                   || host_tags[2];

    always_comb begin
        consumed: assert (!consumes || same_data);
        peak_requested: assert (!peak_tags[0] || `BANK.read_q);
        peak_pending: assert (!peak_tags[1] || `BANK.pending_q);
        peak_loaded: assert (!peak_tags[2] || same_data);
        cancel_requested: assert (!cancel_tags[0] || `BANK.read_q);
        cancel_pending: assert (!cancel_tags[1] || `BANK.pending_q);
        cancel_loaded: assert (!cancel_tags[2] || same_data);
        report_requested: assert (!report_tags[0] || `BANK.read_q);
        report_pending: assert (!report_tags[1] || `BANK.pending_q);
        report_loaded: assert (!report_tags[2] || same_data);
        host_requested: assert (!host_tags[0] || `BANK.read_q);
        host_pending: assert (!host_tags[1] || `BANK.pending_q);
        host_loaded: assert (!host_tags[2] || same_data);
    end

    // The cancellation keeps its electrode while its fetch tags run, and the register file
    // keeps its bank while a host read runs.
    always_comb begin
        cancel_tag_0: assert (!(u_cancel.fetch_tag[0] && !cancel_waits));
        cancel_tag_1: assert (!(u_cancel.fetch_tag[1] && !cancel_waits));
        cancel_tag_2: assert (!(u_cancel.fetch_tag[2] && !cancel_waits));
        cancel_tags_0_1: assert (!(u_cancel.fetch_tag[0] && u_cancel.fetch_tag[1]));
        cancel_tags_0_2: assert (!(u_cancel.fetch_tag[0] && u_cancel.fetch_tag[2]));
        cancel_tags_1_2: assert (!(u_cancel.fetch_tag[1] && u_cancel.fetch_tag[2]));
        host_data: assert (u_regs.served == 2'd0 || u_regs.state == 2'd2);
        host_single: assert (u_regs.served != 2'b11);
        host_done: assert (!u_regs.served_q || u_regs.state == 2'd3);
    end

endmodule
