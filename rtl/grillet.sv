module grillet #(
    parameter int LANES = 6
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [63:0] smp_data,
    input  logic        smp_last,
    output logic        rpt_valid,
    input  logic        rpt_ready,
    output logic [63:0] rpt_data,
    output logic        rpt_first,
    output logic        rpt_last,
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        scan_en,
    input  logic        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out
);

    // chains are stitched in the layout
    assign scan_out = 8'd0;

    // resets
    logic core_rst_n;
    logic reg_rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_reg_reset (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_n)
    );

    // unit clock gates
    logic fill_active;
    logic align_active;
    logic mix_active;
    logic integrator_active;
    logic despread_active;
    logic peak_active;
    logic cancel_active;
    logic report_active;
    logic config_active;
    logic clk_fill;
    logic clk_mix;
    logic clk_integrator;
    logic clk_despread;
    logic clk_peak;
    logic clk_cancel;
    logic clk_report;
    logic clk_config;

    clock_gate u_fill_gate (
        .clk     (clk_core),
        .enable  (fill_active),
        .scan_en (scan_en),
        .gclk    (clk_fill)
    );

    clock_gate u_mix_gate (
        .clk     (clk_core),
        .enable  (align_active || mix_active),
        .scan_en (scan_en),
        .gclk    (clk_mix)
    );

    clock_gate u_integrator_gate (
        .clk     (clk_core),
        .enable  (integrator_active),
        .scan_en (scan_en),
        .gclk    (clk_integrator)
    );

    clock_gate u_despread_gate (
        .clk     (clk_core),
        .enable  (despread_active),
        .scan_en (scan_en),
        .gclk    (clk_despread)
    );

    clock_gate u_peak_gate (
        .clk     (clk_core),
        .enable  (peak_active),
        .scan_en (scan_en),
        .gclk    (clk_peak)
    );

    clock_gate u_cancel_gate (
        .clk     (clk_core),
        .enable  (cancel_active),
        .scan_en (scan_en),
        .gclk    (clk_cancel)
    );

    clock_gate u_report_gate (
        .clk     (clk_core),
        .enable  (report_active),
        .scan_en (scan_en),
        .gclk    (clk_report)
    );

    clock_gate u_config_gate (
        .clk     (clk_core),
        .enable  (config_active),
        .scan_en (scan_en),
        .gclk    (clk_config)
    );

    // configuration and status
    logic [7:0][6:0]  active_bins;
    logic [7:0][15:0] active_codes;
    logic [31:0]      active_threshold;
    logic [2:0]       active_pen_limit;
    logic             active_enable;
    logic             busy;
    logic [15:0]      frame;
    logic [2:0]       last_pens;
    logic [15:0]      framing_errors;
    logic             cube_valid;

    // sample input
    logic             window_end;
    logic             copy_start;
    logic             framing_error;
    logic             summary_moved;
    logic [3:0]       fill_write;
    logic [3:0][8:0]  fill_address;
    logic [3:0][63:0] fill_data;
    logic [3:0][7:0]  fill_mask;

    frame_fill u_fill (
        .clk            (clk_core),
        .clk_fill       (clk_fill),
        .rst_n          (core_rst_n),
        .smp_valid      (smp_valid),
        .smp_data       (smp_data),
        .smp_last       (smp_last),
        .smp_ready      (smp_ready),
        .active_enable  (active_enable),
        .summary_moved  (summary_moved),
        .busy           (busy),
        .fill_active    (fill_active),
        .window_end     (window_end),
        .copy_start     (copy_start),
        .framing_error  (framing_error),
        .framing_errors (framing_errors),
        .fb_write       (fill_write),
        .fb_address     (fill_address),
        .fb_data        (fill_data),
        .fb_mask        (fill_mask)
    );

    // frame buffer
    logic             align_read;
    logic [8:0]       align_address;
    logic             cancel_fb_read;
    logic [1:0]       cancel_fb_read_bank;
    logic [8:0]       cancel_fb_read_address;
    logic             cancel_fb_write;
    logic [1:0]       cancel_fb_write_bank;
    logic [8:0]       cancel_fb_write_address;
    logic [63:0]      cancel_fb_write_data;
    logic [3:0][63:0] fb_data;

    frame_buffer u_fb (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .fill_write           (fill_write),
        .fill_address         (fill_address),
        .fill_data            (fill_data),
        .fill_mask            (fill_mask),
        .align_read           (align_read),
        .align_address        (align_address),
        .cancel_read          (cancel_fb_read),
        .cancel_read_bank     (cancel_fb_read_bank),
        .cancel_read_address  (cancel_fb_read_address),
        .cancel_write         (cancel_fb_write),
        .cancel_write_bank    (cancel_fb_write_bank),
        .cancel_write_address (cancel_fb_write_address),
        .cancel_write_data    (cancel_fb_write_data),
        .read_data            (fb_data)
    );

    // survey pass
    logic                          start_pass;
    logic [8:0]                    sweeps_despread;
    logic                          lane_valid;
    logic [LANES-1:0][15:0]        lane_sample;
    logic [LANES-1:0][7:0]         lane_phase;
    logic [LANES-1:0]              low_mask;
    logic [LANES-1:0]              high_mask;
    logic                          chip_complete;
    logic                          sweep_end;
    logic                          bank;
    logic [2:0]                    frequency;
    logic [3:0]                    chip;

    sample_align #(
        .LANES (LANES)
    ) u_align (
        .clk             (clk_mix),
        .rst_n           (core_rst_n),
        .start           (start_pass),
        .frequency_bins (active_bins),
        .sweeps_despread (sweeps_despread),
        .active          (align_active),
        .fb_read         (align_read),
        .fb_address      (align_address),
        .fb_data         (fb_data),
        .lane_valid      (lane_valid),
        .lane_sample     (lane_sample),
        .lane_phase      (lane_phase),
        .low_mask        (low_mask),
        .high_mask       (high_mask),
        .chip_complete   (chip_complete),
        .sweep_end       (sweep_end),
        .bank            (bank),
        .frequency       (frequency),
        .chip            (chip)
    );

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

    mixer_array #(
        .LANES (LANES)
    ) u_mix (
        .clk               (clk_mix),
        .rst_n             (core_rst_n),
        .lane_valid        (lane_valid),
        .lane_sample       (lane_sample),
        .lane_phase        (lane_phase),
        .low_mask          (low_mask),
        .high_mask         (high_mask),
        .chip_complete     (chip_complete),
        .sweep_end         (sweep_end),
        .bank              (bank),
        .frequency         (frequency),
        .chip              (chip),
        .active            (mix_active),
        .product_valid     (product_valid),
        .product_i         (product_i),
        .product_q         (product_q),
        .product_low       (product_low),
        .product_high      (product_high),
        .product_complete  (product_complete),
        .product_sweep_end (product_sweep_end),
        .product_bank      (product_bank),
        .product_frequency (product_frequency),
        .product_chip      (product_chip)
    );

    logic        chip_write;
    logic [7:0]  chip_write_address;
    logic [31:0] chip_write_i;
    logic [31:0] chip_write_q;
    logic        sweep_done;

    chip_integrator #(
        .LANES (LANES)
    ) u_integrator (
        .clk               (clk_integrator),
        .rst_n             (core_rst_n),
        .product_valid     (product_valid),
        .product_i         (product_i),
        .product_q         (product_q),
        .product_low       (product_low),
        .product_high      (product_high),
        .product_complete  (product_complete),
        .product_sweep_end (product_sweep_end),
        .product_bank      (product_bank),
        .product_frequency (product_frequency),
        .product_chip      (product_chip),
        .active            (integrator_active),
        .chip_write        (chip_write),
        .chip_address      (chip_write_address),
        .chip_i            (chip_write_i),
        .chip_q            (chip_write_q),
        .sweep_done        (sweep_done)
    );

    logic        chip_read;
    logic [7:0]  chip_read_address;
    logic [31:0] chip_read_i;
    logic [31:0] chip_read_q;

    chip_buffer u_chip (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .write         (chip_write),
        .write_address (chip_write_address),
        .write_i       (chip_write_i),
        .write_q       (chip_write_q),
        .read          (chip_read),
        .read_address  (chip_read_address),
        .read_i        (chip_read_i),
        .read_q        (chip_read_q)
    );

    logic        despread_write;
    logic [1:0]  despread_bank;
    logic [8:0]  despread_address;
    logic [63:0] despread_data;

    despreader u_despread (
        .clk             (clk_despread),
        .rst_n           (core_rst_n),
        .start           (start_pass),
        .sweep_done      (sweep_done),
        .codes           (active_codes),
        .active          (despread_active),
        .chip_read       (chip_read),
        .chip_address    (chip_read_address),
        .chip_i          (chip_read_i),
        .chip_q          (chip_read_q),
        .cube_write      (despread_write),
        .cube_bank       (despread_bank),
        .cube_address    (despread_address),
        .cube_data       (despread_data),
        .sweeps_despread (sweeps_despread)
    );

    // correlation cube
    logic             peak_read;
    logic [8:0]       peak_address;
    logic             cancel_cube_read;
    logic [1:0]       cancel_cube_bank;
    logic [8:0]       cancel_cube_address;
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
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .despread_write   (despread_write),
        .despread_bank    (despread_bank),
        .despread_address (despread_address),
        .despread_data    (despread_data),
        .peak_read        (peak_read),
        .peak_address     (peak_address),
        .cancel_read      (cancel_cube_read),
        .cancel_bank      (cancel_cube_bank),
        .cancel_address   (cancel_cube_address),
        .report_read      (report_read),
        .report_bank      (report_bank),
        .report_address   (report_address),
        .report_grant     (report_grant),
        .host_read        (host_read),
        .host_bank        (host_bank),
        .host_address     (host_address),
        .host_grant       (host_grant),
        .read_data        (cube_data)
    );

    // peak search and cancellation
    logic            start_peak;
    logic            start_cancel;
    logic [2:0][5:0] excluded;
    logic [2:0]      excluded_valid;
    logic            peak_done;
    logic            peak_found;
    logic [32:0]     peak_magnitude;
    logic [10:0]     peak_index;
    logic            cancel_done;

    peak_search u_peak (
        .clk            (clk_peak),
        .rst_n          (core_rst_n),
        .start          (start_peak),
        .frequency_bins (active_bins),
        .excluded       (excluded),
        .excluded_valid (excluded_valid),
        .active         (peak_active),
        .cube_read      (peak_read),
        .cube_address   (peak_address),
        .cube_data      (cube_data),
        .done           (peak_done),
        .found          (peak_found),
        .peak_magnitude (peak_magnitude),
        .peak_index     (peak_index)
    );

    cancel_unit u_cancel (
        .clk              (clk_cancel),
        .rst_n            (core_rst_n),
        .start            (start_cancel),
        .pen              (peak_index[10:5]),
        .frequency_bins (active_bins),
        .codes            (active_codes),
        .active           (cancel_active),
        .done             (cancel_done),
        .cube_read        (cancel_cube_read),
        .cube_bank        (cancel_cube_bank),
        .cube_address     (cancel_cube_address),
        .cube_data        (cube_data),
        .fb_read          (cancel_fb_read),
        .fb_read_bank     (cancel_fb_read_bank),
        .fb_read_address  (cancel_fb_read_address),
        .fb_write         (cancel_fb_write),
        .fb_write_bank    (cancel_fb_write_bank),
        .fb_write_address (cancel_fb_write_address),
        .fb_write_data    (cancel_fb_write_data),
        .fb_data          (fb_data)
    );

    // report output
    logic        command_valid;
    logic        command_summary;
    logic [15:0] command_frame;
    logic [1:0]  command_slot;
    logic [2:0]  command_frequency;
    logic [2:0]  command_code;
    logic [4:0]  command_electrode;
    logic [32:0] command_magnitude;
    logic [2:0]  command_pens;
    logic        command_framing;
    logic        command_ready;
    logic        report_fetching;

    report_tx u_report (
        .clk               (clk_report),
        .rst_n             (core_rst_n),
        .command_valid     (command_valid),
        .command_summary   (command_summary),
        .command_frame     (command_frame),
        .command_slot      (command_slot),
        .command_frequency (command_frequency),
        .command_code      (command_code),
        .command_electrode (command_electrode),
        .command_magnitude (command_magnitude),
        .command_pens      (command_pens),
        .command_framing   (command_framing),
        .command_ready     (command_ready),
        .active            (report_active),
        .cube_read         (report_read),
        .cube_bank         (report_bank),
        .cube_address      (report_address),
        .cube_grant        (report_grant),
        .cube_data         (cube_data),
        .rpt_valid         (rpt_valid),
        .rpt_data          (rpt_data),
        .rpt_first         (rpt_first),
        .rpt_last          (rpt_last),
        .rpt_ready         (rpt_ready),
        .fetching          (report_fetching),
        .summary_moved     (summary_moved)
    );

    // sequencer
    survey_ctrl u_ctrl (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .window_end        (window_end),
        .pen_limit         (active_pen_limit),
        .threshold         (active_threshold),
        .sweeps_despread   (sweeps_despread),
        .peak_done         (peak_done),
        .peak_found        (peak_found),
        .peak_magnitude    (peak_magnitude),
        .peak_index        (peak_index),
        .cancel_done       (cancel_done),
        .framing_error     (framing_error),
        .command_ready     (command_ready),
        .report_fetching   (report_fetching),
        .summary_moved     (summary_moved),
        .start_pass        (start_pass),
        .start_peak        (start_peak),
        .start_cancel      (start_cancel),
        .excluded          (excluded),
        .excluded_valid    (excluded_valid),
        .command_valid     (command_valid),
        .command_summary   (command_summary),
        .command_frame     (command_frame),
        .command_slot      (command_slot),
        .command_frequency (command_frequency),
        .command_code      (command_code),
        .command_electrode (command_electrode),
        .command_magnitude (command_magnitude),
        .command_pens      (command_pens),
        .command_framing   (command_framing),
        .frame             (frame),
        .last_pens         (last_pens),
        .cube_valid        (cube_valid)
    );

    // register port
    logic        request;
    logic        hold_write;
    logic [15:0] hold_address;
    logic [31:0] hold_data;
    logic        acknowledge;
    logic [31:0] core_data;

    reg_front u_front (
        .clk          (clk_reg),
        .rst_n        (reg_rst_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .request      (request),
        .hold_write   (hold_write),
        .hold_address (hold_address),
        .hold_data    (hold_data),
        .acknowledge  (acknowledge),
        .core_data    (core_data)
    );

    reg_file u_regs (
        .clk              (clk_core),
        .clk_config       (clk_config),
        .rst_n            (core_rst_n),
        .request          (request),
        .hold_write       (hold_write),
        .hold_address     (hold_address),
        .hold_data        (hold_data),
        .acknowledge      (acknowledge),
        .read_data        (core_data),
        .busy             (busy),
        .frame            (frame),
        .last_pens        (last_pens),
        .framing_errors   (framing_errors),
        .cube_valid       (cube_valid),
        .copy_start       (copy_start),
        .config_active    (config_active),
        .active_bins      (active_bins),
        .active_codes     (active_codes),
        .active_threshold (active_threshold),
        .active_pen_limit (active_pen_limit),
        .active_enable    (active_enable),
        .host_read        (host_read),
        .host_bank        (host_bank),
        .host_address     (host_address),
        .host_grant       (host_grant),
        .cube_data        (cube_data)
    );

endmodule
