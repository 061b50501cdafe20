module frame_miter (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 scan_en,
    input logic [63:0]          macro_word,
    input logic [3:0]           fill_write,
    input logic [3:0][8:0]      fill_address,
    input logic [3:0][63:0]     fill_data,
    input logic [3:0][7:0]      fill_mask,
    input logic                 start_pass,
    input logic [7:0][6:0]      frequency_bins,
    input logic [8:0]           sweeps_despread,
    input logic                 mix_active,
    input logic                 start_cancel,
    input logic [5:0]           pen,
    input logic [7:0][15:0]     codes,
    input logic [3:0][63:0]     cube_data
);

    // frame buffer and its two readers, each reader behind its clock gate
    logic             align_read;
    logic [8:0]       align_address;
    logic             cancel_read;
    logic [1:0]       cancel_read_bank;
    logic [8:0]       cancel_read_address;
    logic             cancel_write;
    logic [1:0]       cancel_write_bank;
    logic [8:0]       cancel_write_address;
    logic [63:0]      cancel_write_data;
    logic [3:0][63:0] fb_data;

    frame_buffer u_fb (
        .clk, .rst_n, .fill_write, .fill_address, .fill_data, .fill_mask, .align_read,
        .align_address, .cancel_read, .cancel_read_bank, .cancel_read_address, .cancel_write,
        .cancel_write_bank, .cancel_write_address, .cancel_write_data, .read_data (fb_data)
    );

    logic align_active;
    logic align_clock;

    clock_gate u_align_gate (
        .clk, .enable (align_active || mix_active), .scan_en, .gclk (align_clock)
    );

    sample_align #(.LANES (6)) u_align (
        .clk (align_clock), .rst_n, .start (start_pass), .frequency_bins, .sweeps_despread,
        .active (align_active), .fb_read (align_read), .fb_address (align_address), .fb_data,
        .lane_valid (), .lane_sample (), .lane_phase (), .low_mask (), .high_mask (),
        .chip_complete (), .sweep_end (), .bank (), .frequency (), .chip ()
    );

    logic cancel_active;
    logic cancel_clock;

    clock_gate u_cancel_gate (.clk, .enable (cancel_active), .scan_en, .gclk (cancel_clock));

    cancel_unit u_cancel (
        .clk (cancel_clock), .rst_n, .start (start_cancel), .pen, .frequency_bins, .codes,
        .active (cancel_active), .done (), .cube_read (), .cube_bank (), .cube_address (),
        .cube_data, .fb_read (cancel_read), .fb_read_bank (cancel_read_bank),
        .fb_read_address (cancel_read_address), .fb_write (cancel_write),
        .fb_write_bank (cancel_write_bank), .fb_write_address (cancel_write_address),
        .fb_write_data (cancel_write_data), .fb_data
    );

    // The mutated bank 3 beside the original one, on the same inputs. Its read data goes
    // nowhere, and the readers are driven by the original.
    logic [63:0] mutant_data;

    mem_1p_512x64_mutant u_mutant (
        .clk, .rst_n, .read (u_fb.bank[3].read), .write (u_fb.bank[3].write),
        .address (u_fb.bank[3].address), .write_data (u_fb.bank[3].data),
        .byte_mask (u_fb.bank[3].mask), .read_data (mutant_data)
    );

    // the same macro pins, but the read enable while the macro is disabled
`define BANK u_fb.bank[3].u_mem

    logic same_data;
    logic same_read;
    logic same_pending;

    assign same_data    = `BANK.read_data == mutant_data;
    assign same_read    = `BANK.read_q == u_mutant.read_q;
    assign same_pending = `BANK.pending_q == u_mutant.pending_q;

    always_comb begin
        pins: assert (`BANK.enable_q == u_mutant.enable_q && `BANK.write_q == u_mutant.write_q
                      && (same_read || !`BANK.enable_q)
                      && `BANK.address_q == u_mutant.address_q && `BANK.data_q == u_mutant.data_q
                      && `BANK.mask_q == u_mutant.mask_q);
        macro: assert (`BANK.macro_data == u_mutant.macro_data);
        read_flag: assert (!`BANK.read_q || u_mutant.read_q);
        pending_flag: assert (!`BANK.pending_q || u_mutant.pending_q);
    end

    // The aligner takes read data into its window at an advance and hands it to the mixer
    // while its lanes are valid. The cancellation takes the word of its stage 3.
    logic [3:0] cancel_tags;
    logic       consumes;

    for (genvar s = 0; s < 4; s++) begin : cancel_stage
        assign cancel_tags[s] = u_cancel.stage_valid[s]
                             && u_cancel.stage_word[s][1:0] + u_cancel.stage_word[s][7:6] == 2'd3;
    end

    assign consumes = u_align.advance || u_align.lane_valid || cancel_tags[3];

    always_comb begin
        consumed: assert (!consumes || same_data);
    end

    // After a start the aligner reads all banks in LEAD0, and the word has reached both read
    // registers by TAIL1. Any other LEAD0 follows a wait, with the read data equal.
    logic [2:0] state;
    logic       fresh;

    assign state = u_align.state;
    assign fresh = u_align.request_sweep == 8'd0 && u_align.request_block == 4'd0
                && !u_align.requests_done && !u_align.halted;

    always_comb begin
        known_state: assert (state != 3'd7);
        align_read_flag: assert (state == 3'd0 || same_read);
        align_pending_flag: assert (state inside {3'd0, 3'd1} || same_pending);
        lead_0: assert (state != 3'd1 || fresh || (same_pending && same_data));
        lead_1: assert (state != 3'd2 || `BANK.read_q || same_data);
        tail_0: assert (state != 3'd3 || `BANK.pending_q || same_data);
        align_loaded: assert (!(state inside {3'd4, 3'd5, 3'd6}) || same_data);
    end

    // Each cancellation word of bank 3 is in both read registers three cycles after its
    // read, and stays there until the stage takes it.
    always_comb begin
        cancel_read_flag: assert (!(u_cancel.reading || u_cancel.stage_valid != 6'd0) || same_read);
        cancel_pending_flag: assert (u_cancel.stage_valid == 6'd0 || same_pending);
        cancel_requested: assert (!cancel_tags[0] || `BANK.read_q);
        cancel_pending: assert (!cancel_tags[1] || `BANK.pending_q);
        cancel_loaded: assert (!cancel_tags[2] || same_data);
    end

endmodule
