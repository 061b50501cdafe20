module align_miter (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 start,
    input logic [7:0][6:0]      frequency_bins,
    input logic [8:0]           sweeps_despread,
    input logic [3:0][63:0]     fb_data
);

    typedef struct packed {
        logic            active;
        logic            fb_read;
        logic [8:0]      fb_address;
        logic            lane_valid;
        logic [5:0][15:0] lane_sample;
        logic [5:0][7:0] lane_phase;
        logic [5:0]      low_mask;
        logic [5:0]      high_mask;
        logic            chip_complete;
        logic            sweep_end;
        logic            bank;
        logic [2:0]      frequency;
        logic [3:0]      chip;
    } outputs_t;

    outputs_t original;
    outputs_t mutant;

    // both copies on the same inputs
    sample_align_original u_original (
        .clk, .rst_n, .start, .frequency_bins, .sweeps_despread, .fb_data,
        .active (original.active), .fb_read (original.fb_read), .fb_address (original.fb_address),
        .lane_valid (original.lane_valid), .lane_sample (original.lane_sample),
        .lane_phase (original.lane_phase), .low_mask (original.low_mask),
        .high_mask (original.high_mask), .chip_complete (original.chip_complete),
        .sweep_end (original.sweep_end), .bank (original.bank), .frequency (original.frequency),
        .chip (original.chip)
    );

    sample_align_mutant u_mutant (
        .clk, .rst_n, .start, .frequency_bins, .sweeps_despread, .fb_data,
        .active (mutant.active), .fb_read (mutant.fb_read), .fb_address (mutant.fb_address),
        .lane_valid (mutant.lane_valid), .lane_sample (mutant.lane_sample),
        .lane_phase (mutant.lane_phase), .low_mask (mutant.low_mask),
        .high_mask (mutant.high_mask), .chip_complete (mutant.chip_complete),
        .sweep_end (mutant.sweep_end), .bank (mutant.bank), .frequency (mutant.frequency),
        .chip (mutant.chip)
    );

    // outputs, and every register but the sweep count
`define SAME(name) same_``name: assert (u_original.name == u_mutant.name);

    always_comb begin
        outputs: assert (original == mutant);
        `SAME(state)
        `SAME(cycle)
        `SAME(position)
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
        // The mutant clears sweep bit 6 while idle, and the sweep is reloaded on leaving idle.
        sweep_low: assert (u_original.sweep[5:0] == u_mutant.sweep[5:0]);
        sweep_high: assert (u_original.sweep[7] == u_mutant.sweep[7]);
        sweep_idle: assert (u_original.state == 3'd0 || u_original.sweep[6] == u_mutant.sweep[6]);
    end

endmodule
